# Pair slice floorplan

set site_width 0.054
set row_height 0.27

# Coefficient macros in mirrored pairs, by macro number
set macros [instances_of fakeregfile_64x64]
set pairs {}
foreach {west east} $macros {
  lappend pairs [list $west $east]
}

# Width from the macro row, height from the cell area at the target utilization over the
# core less the macros. Taps, the clock tree and the repair and hold buffers of the routed
# layout add about 15% to the netlist's area.
set core_width [snap_up [macro_pairs_width $pairs $macro_channel_width] $site_width]
set cell_area [expr {[standard_cell_area] * 1.15}]
set core_height [expr {($cell_area / $target_utilization + [macro_area $macros]) / $core_width}]
set core_height [snap_up $core_height $row_height]
if {[info exists frozen_core]} {
  lassign $frozen_core core_width core_height
}
set die_width [expr {$core_width + 2 * $core_margin}]
set die_height [expr {$core_height + 2 * $core_margin}]
puts [format "Outline: core %.3f x %.3f um, die %.3f x %.3f um" \
  $core_width $core_height $die_width $die_height]

initialize_floorplan -site asap7sc7p5t \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $core_margin $core_margin \
                [expr {$die_width - $core_margin}] [expr {$die_height - $core_margin}]]
source $platform_dir/openRoad/make_tracks.tcl

# Macro row across the middle
set row_center [expr {$core_margin + $core_height / 2}]
lassign [place_macro_pairs $pairs $core_margin $row_center $macro_channel_width $channel_mouth] \
  west_span east_span

# Keep side pins off the macro row, whose M4 blocks them
exclude_io_pin_region -region left:[expr {[lindex $west_span 0] - 1}]-[expr {[lindex $west_span 1] + 1}]
exclude_io_pin_region -region right:[expr {[lindex $east_span 0] - 1}]-[expr {[lindex $east_span 1] + 1}]

# Clock on the east edge just above the macro row, near the middle of the sinks
place_pin -pin_name core_clk -layer M4 \
  -location [list $die_width [expr {[lindex $east_span 1] + 1.5}]] -force_to_die_boundary

# Pin edges
constrain_pin_sides {
  top    {sym_* rx_*}
  bottom {adc_* dac_*}
  right  {far_data*}
  left   {cfg_* sts_* scan_* core_rst_n test_mode}
} {core_clk}
