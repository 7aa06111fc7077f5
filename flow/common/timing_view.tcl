# Timing view of one corner

source [file join [file dirname [info script]] setup.tcl]

set source $::env(VIEW_SOURCE)
read_db $build_dir/$source.odb
file mkdir $build_dir/views

# Wires first, since the port budgets count from the mean clock arrival
source $platform_dir/setRC.tcl
if {$source eq "final"} {
  read_spef $build_dir/final.spef
  set ::clock_tree_built 1
} else {
  estimate_parasitics -placement
}

# The view's constraints have no driving cell, which would count in every arc
read_sdc $::env(VIEW_SDC)
if {$source eq "final"} {
  set_propagated_clock [all_clocks]
}

set corner [lindex $corner_names 0]
write_timing_model -corner $corner -library_name ${design}_$corner \
  $build_dir/views/${design}_$corner.lib
