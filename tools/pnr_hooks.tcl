# Router options beyond OpenROAD's

# Bound the skew that the tree builder may otherwise spend on timing
if {[info exists ::clock_max_skew]} {
  lappend ::cts_tool_options -max_skew $::clock_max_skew
}

# Aim the tree's leaves at the level's clock slew
if {[info exists ::clock_max_slew]} {
  lappend ::cts_tool_options -max_slew $::clock_max_slew
}

# Price the workload's power in placement and repair, from the trace of the level's ports
if {[info exists ::env(POWER_TRACE)] && [info exists ::power_trace_scope]} {
  set_power_test -input_vcd $::env(POWER_TRACE) -scope $::power_trace_scope
  set_opt_config -area_per_power $::power_price
}

# Repair setup on the extracted wires of the routed layout, rerouting what changes, and give
# slack beyond the margin to power. Hold was repaired on the global routes with its margin, so
# this step pads no hold.
proc repair_routed {setup_margin} {
  global platform_dir signal_layers
  repair_routed_timing -setup_margin $setup_margin -skip_hold -recover \
    -extract_args [list -ext_model_file $platform_dir/rcx_patterns.rules] \
    -route_args [list -bottom_routing_layer [lindex $signal_layers 0] \
                   -top_routing_layer [lindex $signal_layers 1] -or_seed $::env(SEED)]
}
