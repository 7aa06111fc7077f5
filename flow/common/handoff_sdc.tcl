# Plain constraints of one mode

source [file join [file dirname [info script]] setup.tcl]

read_db $build_dir/final.odb

# Read the parasitics first, since the port budgets count from the mean clock arrival
source $platform_dir/setRC.tcl
read_spef $::env(HANDOFF_SPEF)
set ::clock_tree_built 1

# Read the mode's constraints as sign-off does, failing on any that match nothing
tee -variable constraint_messages "read_sdc $::env(MODE_SDC)"
set unmatched {}
foreach line [split $constraint_messages "\n"] {
  if {[regexp {not found|does nothing} $line]} {
    lappend unmatched $line
  }
}
if {[llength $unmatched] > 0} {
  error "constraints that match nothing:\n[join $unmatched \n]"
}
set_propagated_clock [all_clocks]

# Write them back, each port delay as a number against the clock and the register pin that
# stands at the mean arrival
set output $::env(HANDOFF_SDC)
file mkdir [file dirname $output]
write_sdc -no_timestamp -digits 3 $output.tmp

# Drop the library that the writer names with the driving cell. It is that of the first corner
# loaded, which a session of another corner lacks, and the cell's name alone finds it in each.
set stream [open $output.tmp]
set text [read $stream]
close $stream
set dropped [regsub -all -line {^(set_driving_cell\M.*) -library \S+} $text {\1} text]
set stream [open $output w]
puts -nonewline $stream $text
close $stream
file delete $output.tmp

# Report what was written
set counts {}
foreach command {set_input_delay set_output_delay set_driving_cell} {
  lappend counts "[regexp -all -line "^$command " $text] $command"
}
puts "handoff_sdc: $output from $::env(MODE_SDC): [join $counts {, }], library dropped from $dropped driving cells"
