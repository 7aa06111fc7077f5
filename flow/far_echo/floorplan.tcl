# Far echo floorplan

set site_width 0.054
set row_height 0.27

# Each pair's coefficient macros face each other, and the history memories of pairs A and B,
# and of C and D, stand between their coefficient pairs
foreach name [instances_of fakeregfile_64x64] {
  regexp {g_pair\\?\[(\d)\\?\]} $name -> pair
  lappend coefficients($pair) $name
}
foreach name [instances_of fakeram7_256x32] {
  regexp {g_pair\\?\[(\d)\\?\]} $name -> pair
  set history($pair) $name
}
set pairs [list $coefficients(0) [list $history(0) $history(1)] $coefficients(1) \
                $coefficients(2) [list $history(2) $history(3)] $coefficients(3)]
set macros [concat {*}$pairs]

# Width from the cell area at the target utilization over the core less the macros, at
# the height that the space above the keep-out allows, and at least the macro row. Taps,
# the clock tree and the repair and hold buffers add about 12% to the netlist's area. Where
# the macro row sets the width, the height shrinks to hold the utilization. With the
# present netlist: (4,383 x 1.12 / 0.53 + 3,277) / 165.1 = 75.9 um of height.
set cell_area [expr {[standard_cell_area] * $layout_growth}]
set core_width [expr {($cell_area / $target_utilization + [macro_area $macros]) / $core_height}]
set row_width [macro_pairs_width $pairs $macro_channel_width]
set core_width [snap_up [expr {max($core_width, $row_width)}] $site_width]
set core_height [snap_up [expr {min($core_height, \
  ($cell_area / $target_utilization + [macro_area $macros]) / $core_width)}] $row_height]
set die_width [expr {$core_width + 2 * $core_margin}]
set die_height [expr {$core_height + 2 * $core_margin}]
puts [format "Outline: core %.3f x %.3f um, die %.3f x %.3f um, cell area %.0f um2 before layout" \
  $core_width $core_height $die_width $die_height [standard_cell_area]]

initialize_floorplan -site asap7sc7p5t \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $core_margin $core_margin \
                [expr {$die_width - $core_margin}] [expr {$die_height - $core_margin}]]
source $platform_dir/openRoad/make_tracks.tcl

# Macro row across the middle, any spare width shared out between the pairs
set pair_gap [snap_down [expr {($core_width - $row_width) / [llength $pairs]}] $site_width]
set row_center [expr {$core_margin + $core_height / 2}]
lassign [place_macro_pairs $pairs [expr {$core_margin + $pair_gap / 2}] $row_center \
           $macro_channel_width $channel_mouth $pair_gap] west_span east_span

# Keep side pins off the macro row, whose M4 blocks them
exclude_io_pin_region -region left:[expr {[lindex $west_span 0] - 1}]-[expr {[lindex $west_span 1] + 1}]
exclude_io_pin_region -region right:[expr {[lindex $east_span 0] - 1}]-[expr {[lindex $east_span 1] + 1}]

# Clock on the south edge, toward the clock entry beside the keep-out
place_pin -pin_name core_clk -layer M5 \
  -location [list [expr {$die_width / 2}] 0] -force_to_die_boundary

# Pin edges: errors and estimates toward the slices, settings toward the top logic region,
# which lies below the west third of the partition, beside the keep-out
set settings_span [snap_down [expr {$die_width / 3}] 1.0]
constrain_pin_sides [list \
  top                   {sym_*} \
  left                  {err_* far_data*} \
  bottom:0-$settings_span {cfg_* sts_* scan_* core_rst_n test_mode} \
] {core_clk}
