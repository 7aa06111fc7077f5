# Timing view of the top, one mode and one corner

source [file join [file dirname [file dirname [file normalize [info script]]]] common setup.tcl]

set mode $::env(VIEW_MODE)
read_db $build_dir/final.odb
file mkdir $build_dir/views

# Wires first, since the port budgets count from the mean clock arrival
source $platform_dir/setRC.tcl
read_spef $build_dir/final.spef
set ::clock_tree_built 1

# Read the mode's constraints without the driving cell, which would count in every arc. The
# view keeps the mode's case analysis and its exceptions that start at a port, but not those
# that name -through or -to, so each chip mode needs the view of its own mode.
read_sdc $::env(VIEW_SDC)
set_propagated_clock [all_clocks]

set corner [lindex $corner_names 0]
set name ${design}_${mode}_$corner
write_timing_model -corner $corner -library_name $name $build_dir/views/$name.lib
