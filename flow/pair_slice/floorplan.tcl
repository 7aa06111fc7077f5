# Pair slice floorplan

set site_width 0.054
set row_height 0.27

# Coefficient macros in mirrored pairs, by macro number; with an odd count the last stands alone
set macros [instances_of fakeregfile_64x64]
set pairs {}
for {set index 0} {$index < [llength $macros]} {incr index 2} {
  lappend pairs [lrange $macros $index [expr {$index + 1}]]
}

# Width from the cell area at the target utilization over the core less the macros, at
# the height that the top gives a slice row. Taps, the clock tree and the repair and hold
# buffers of the routed layout add about 12% to the netlist's area. With the present
# netlist: (5,666 x 1.12 / 0.52 + 2,107) / 92.88 = 154.1 um, against 129.2 um of macro row.
set cell_area [expr {[standard_cell_area] * $layout_growth}]
set core_width [expr {($cell_area / $target_utilization + [macro_area $macros]) / $core_height}]
set row_width [macro_pairs_width $pairs $macro_channel_width]
set core_width [snap_up [expr {max($core_width, $row_width)}] $site_width]
set die_width [expr {$core_width + 2 * $core_margin}]
set die_height [expr {$core_height + 2 * $core_margin}]
puts [format "Outline: core %.3f x %.3f um, die %.3f x %.3f um, cell area %.0f um2 before layout" \
  $core_width $core_height $die_width $die_height [standard_cell_area]]

initialize_floorplan -site asap7sc7p5t \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $core_margin $core_margin \
                [expr {$die_width - $core_margin}] [expr {$die_height - $core_margin}]]
source $platform_dir/openRoad/make_tracks.tcl

# Macro row across the middle, the spare width shared out between the pairs
set pair_gap [snap_down [expr {($core_width - $row_width) / [llength $pairs]}] $site_width]
set row_center [expr {$core_margin + $core_height / 2}]
lassign [place_macro_pairs $pairs [expr {$core_margin + $pair_gap / 2}] $row_center \
           $macro_channel_width $channel_mouth $pair_gap] west_span east_span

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
