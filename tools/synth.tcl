# Gate-level synthesis

set top $env(SYNTH_TOP)
set results $env(SYNTH_RESULTS)
set_thread_count $env(SYNTH_THREADS)

# Read standard cells first, since the first library sets the units (ps, fF)
foreach library $env(SYNTH_CELL_LIBS) {
  read_liberty $library
}
foreach library $env(SYNTH_MACRO_LIBS) {
  read_liberty $library
}

# Bar flops without a scan twin, so that every flop maps to DFFHQNx1
set_dont_use $env(SYNTH_DONT_USE)

# Free the clock gate that the RTL instantiates
unset_dont_use ICGx1_ASAP7_75t_R

# Keep every register under its RTL name and polarity, for the equivalence checks
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# Gate no further clocks: an inferred gate would have no test enable and stop the scan shift
set_clock_gating -off

# Read the RTL, with the partitions as black boxes at the top
set read_options [list -top $top]
foreach module $env(SYNTH_BLACKBOXES) {
  lappend read_options -blackbox $module
}
read_rtl {*}$read_options $env(SYNTH_SOURCES)

# Read the functional constraints
read_sdc -read_dir /opt/signoff $env(SYNTH_SDC)

# Weigh leakage, so that SLVT goes only where timing needs it
synthesize -power 1 -stages $results/stages

# Report timing and cells
report_results
report_checks -path_count 5 > $results/synth_paths.txt
report_cell_usage > $results/synth_cells.txt

# Count cells by threshold voltage
set counts [dict create R 0 L 0 SL 0 other 0]
set total 0
foreach cell [get_cells *] {
  set master [get_property $cell ref_name]
  incr total
  if {[regexp {_ASAP7_75t_(R|L|SL)$} $master -> flavour]} {
    dict incr counts $flavour
  } else {
    dict incr counts other
  }
}
puts "SYNTH $top cells $total"
dict for {flavour count} $counts {
  puts [format "SYNTH %s %-5s %6d  %5.1f%%" $top $flavour $count [expr {100.0 * $count / max($total, 1)}]]
}

write_netlist $results/synth.v
