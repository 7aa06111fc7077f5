# Constraints and wire estimates

# Read the constraints, failing on any that match nothing
tee -variable constraint_messages "read_sdc $::env(FLOW_SDC)"
set unmatched {}
foreach line [split $constraint_messages "\n"] {
  if {[regexp {not found|does nothing} $line]} {
    lappend unmatched $line
  }
}
if {[llength $unmatched] > 0} {
  error "constraints that match nothing:\n[join $unmatched \n]"
}

# Estimate clock wires on M5, since the platform's figure is for thinner layers
source $platform_dir/setRC.tcl
set_wire_rc -clock -layer M5
