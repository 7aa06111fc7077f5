# Placement stage

source [file join [file dirname [info script]] setup.tcl]
source $flow_dir/common/procs.tcl

read_db $build_dir/floorplan.odb
source $flow_dir/common/constraints.tcl
set_routing_layers -signal [join $signal_layers -] -clock [join $clock_layers -]
if {[info exists ::env(PNR_HOOKS)]} {
  source $::env(PNR_HOOKS)
}

# Place once for the scan order, then stitch
global_placement -density $placement_density -random_seed $::env(SEED)
source $flow_dir/common/scan_stitch.tcl

# Give every tied pin its own tie cell beside it, since the memories' write masks hang
# 64 pins on one tie
set tie_pins {}
foreach inst [[ord::get_db_block] getInsts] {
  set master [[$inst getMaster] getName]
  if {[regexp {^TIE(HI|LO)} $master -> kind]} {
    lappend tie_pins $master/[expr {$kind eq "HI" ? "H" : "L"}]
  }
}
foreach tie_pin [lsort -unique $tie_pins] {
  repair_tie_fanout -separation 0.3 [lindex [get_lib_pins */$tie_pin] 0]
}

# Buffer every port, so that no port meets logic directly
buffer_ports -inputs -outputs

# Place again by timing, with the chains in
global_placement -timing_driven -routability_driven -density $placement_density \
  -random_seed $::env(SEED)

# Lay the spare-cell groups on their grid, among the placed cells
source $flow_dir/common/spares.tcl

# Repair slew, load and fanout, then legalize, and hold the spares where they landed
estimate_parasitics -placement
repair_design
detailed_placement
foreach inst [$block getInsts] {
  if {[string match spare_* [$inst getName]]} {
    $inst setPlacementStatus LOCKED
  }
}
improve_placement -random_seed $::env(SEED)
global_connect

# Reports
estimate_parasitics -placement
source $flow_dir/common/summary.tcl
write_summary place
report_checks -path_delay max -group_path_count 10 -scenes slow > $report_dir/place_setup.rpt
report_cell_usage > $report_dir/place_cells.rpt

write_db $build_dir/placed.odb
write_def $build_dir/placed.def
write_verilog $build_dir/placed.v

# Checks last, so that a failed layout can still be looked at
source $flow_dir/common/checks.tcl
