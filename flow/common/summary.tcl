# Stage figures

proc write_summary {stage} {
  global report_dir corner_names
  set block [ord::get_db_block]

  # Areas: cells with taps, without fill; macros and blocks apart
  set cell_area 0.0
  set macro_area 0.0
  set cells 0
  set flavor_cells [dict create R 0 L 0 SL 0]
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {[microns [$master getWidth]] * [microns [$master getHeight]]}]
    if {[$master isBlock]} {
      set macro_area [expr {$macro_area + $area}]
      continue
    }
    if {[$master getType] in {CORE_SPACER}} {
      continue
    }
    set cell_area [expr {$cell_area + $area}]
    incr cells
    if {[regexp {_ASAP7_75t_(R|L|SL)$} [$master getName] -> flavor]} {
      dict incr flavor_cells $flavor
    }
  }
  set core [$block getCoreArea]
  set core_area [expr {[microns [$core dx]] * [microns [$core dy]]}]

  set figures [list \
    stage $stage \
    cells $cells \
    cell_area_um2 [format %.1f $cell_area] \
    macro_area_um2 [format %.1f $macro_area] \
    core_area_um2 [format %.1f $core_area] \
    utilization_plan_pct [format %.1f [expr {100 * $cell_area / ($core_area - $macro_area)}]] \
    utilization_with_macros_pct [format %.1f [expr {100 * ($cell_area + $macro_area) / $core_area}]] \
    slvt_pct [format %.1f [expr {100.0 * [dict get $flavor_cells SL] / max($cells, 1)}]]]

  # Slack: setup at the slow corner, hold at the fast one
  if {"slow" in $corner_names} {
    lappend figures setup_wns_ps [format %.1f [worst_slack -max -corner slow]]
    lappend figures setup_tns_ps [format %.1f [total_negative_slack -max -corner slow]]
  }
  if {"fast" in $corner_names} {
    lappend figures hold_wns_ps [format %.1f [worst_slack -min -corner fast]]
    lappend figures hold_tns_ps [format %.1f [total_negative_slack -min -corner fast]]
  }

  set summary [open $report_dir/${stage}_summary.txt w]
  foreach {key value} $figures {
    puts $summary "$key $value"
    puts [format "%-28s %s" $key $value]
  }
  close $summary
}
