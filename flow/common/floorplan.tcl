# Floorplan stage

source [file join [file dirname [info script]] setup.tcl]
source $flow_dir/common/procs.tcl

# Netlist and constraints
read_verilog $::env(NETLIST)
link_design $design
source $flow_dir/common/constraints.tcl

# Scan flops before sizing, since they are larger
source $flow_dir/common/scan_swap.tcl

# Outline, macros and pin edges
source $flow_dir/$level/floorplan.tcl
set_routing_layers -signal [join $signal_layers -] -clock [join $clock_layers -]

# Taps
tapcell -tapcell_master $tap_master -endcap_master $tap_master -distance $tap_distance \
  -halo_width_x [lindex $macro_halo 0] -halo_width_y [lindex $macro_halo 1]

# Supply
source $flow_dir/common/power.tcl

# Pins
place_pins -hor_layers [lindex $pin_layers 0] -ver_layers [lindex $pin_layers 1]

# Save
report_design_area
write_db $build_dir/floorplan.odb
write_def $build_dir/floorplan.def
