# Finishing stage

source [file join [file dirname [info script]] setup.tcl]
source $flow_dir/common/procs.tcl
source $flow_dir/common/summary.tcl

read_db $build_dir/routed.odb

# Widen the supply via pads on macros' M4 bars
source $flow_dir/common/macro_pads.tcl

# Fill the rows; decaps only before routing, so fillers alone here
filler_placement $fill_cells
global_connect
check_placement

# Write the layout before extraction, which drops the router's patches
write_db $build_dir/final.odb
write_def $build_dir/final.def
write_verilog $build_dir/final.v
write_verilog -include_pwr_gnd $build_dir/final_power.v

# Extract and time on the extracted wires, then read the constraints, whose port budgets
# count from the extracted tree
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $build_dir/final.spef
read_spef $build_dir/final.spef
set ::clock_tree_built 1
source $flow_dir/common/constraints.tcl
set_propagated_clock [all_clocks]
write_sdc $build_dir/final.sdc

# Both corners on the extracted wires
write_summary final
report_checks -path_delay max -group_path_count 10 -scenes slow > $report_dir/final_setup.rpt
report_checks -path_delay min -group_path_count 10 -scenes fast > $report_dir/final_hold.rpt
report_clock_skew > $report_dir/final_skew.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $report_dir/final_limits.rpt
