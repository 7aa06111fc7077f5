# Routing stage

source [file join [file dirname [info script]] setup.tcl]
source $flow_dir/common/procs.tcl
source $flow_dir/common/summary.tcl

read_db $build_dir/cts.odb
source $platform_dir/setRC.tcl
estimate_parasitics -placement
set ::clock_tree_built 1
source $flow_dir/common/constraints.tcl
set_propagated_clock [all_clocks]
set_routing_layers -signal [join $signal_layers -] -clock [join $clock_layers -]
source $flow_dir/$level/clock.tcl
if {[info exists ::env(PNR_HOOKS)]} {
  source $::env(PNR_HOOKS)
}

# Stop before routing when the routed-layout setup repair is expected and the router has no
# step for it, since the layout would reach sign-off with less slack and no word why
set routed_repair_available [expr {[llength [info procs repair_routed]] > 0}]
if {$routed_setup_repair && !$routed_repair_available} {
  error "route: the routed-layout setup repair is expected, and the router defines no step for it"
}

# Global route, leaving a quarter of each layer for the detailed router
set_global_routing_layer_adjustment [join $signal_layers -] 0.25
global_route -congestion_report_file $report_dir/congestion.rpt
estimate_parasitics -global_routing
write_summary global_route

# Repair on the global routes, then route the changes again
global_route -start_incremental
repair_design
repair_timing -setup -setup_margin $setup_margin
repair_timing -recover_power 100 -setup_margin $setup_margin
# Hold on global routes reads better than on the extracted wires, by the level's own figure
repair_timing -hold -hold_margin [expr {$hold_margin + $route_hold_extra}]
detailed_placement
global_route -end_incremental
repair_antennas

# Detailed route
detailed_route -output_drc $report_dir/route_drc.rpt \
  -bottom_routing_layer [lindex $signal_layers 0] -top_routing_layer [lindex $signal_layers 1] \
  -or_seed $::env(SEED)

# Repair setup that the extracted wires miss.
# Sign-off read setup about 6 ps better than this extraction in release 1.0, so 5 ps is kept.
if {$routed_setup_repair} {
  puts "Routed-layout setup repair: run, with a 5 ps margin"
  repair_routed 5
} else {
  puts "Routed-layout setup repair: not run, since the level does not ask for it"
}
check_antennas -report_file $report_dir/antennas.rpt

write_db $build_dir/routed.odb
write_def $build_dir/routed.def
