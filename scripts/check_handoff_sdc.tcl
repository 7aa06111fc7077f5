# Hand-off constraints read alone

set level $::env(LEVEL)
set tag "check_handoff_sdc: $::env(SESSION)"
set problems 0

proc note {text} {
  puts "$::tag: $text"
}

proc problem {text} {
  incr ::problems
  puts "$::tag: problem: $text"
}

# A warning of check_setup, with the first few objects that it lists. Spare flops have their
# clock pin tied off the tree, so their pins are dropped from the unclocked ones, and the
# warning with them when they are all that it counts.
proc setup_problem {message objects} {
  if {$message eq ""} {
    return
  }
  if {[regexp {There are (\d+) unclocked register/latch pins} $message -> count]} {
    set others [lsearch -all -inline -not -regexp $objects {^spare_\d+_\w+/CLK$}]
    set spares [expr {[llength $objects] - [llength $others]}]
    if {$spares > 0} {
      note "$spares spare flops unclocked, their clock pins tied"
    }
    if {[llength $others] == 0 && $count == $spares} {
      return
    }
    set objects $others
  }
  if {[llength $objects] > 5} {
    set more [expr {[llength $objects] - 5}]
    set objects [lrange $objects 0 4]
    lappend objects "and $more more"
  }
  problem "check_setup: $message[expr {[llength $objects] ? ": [join $objects {, }]" : ""}]"
}

# Read the hand-off files and nothing else
foreach file $::env(LIBERTY) {
  read_liberty $file
}
read_verilog $::env(NETLIST)
link_design $level
read_spef $::env(SPEF)

# Refuse any file that the constraints would source or read, since the hand-off holds no other
rename read_sdc read_shipped_sdc
foreach command {source read_sdc} {
  proc $command {args} {
    problem "the constraints read [lindex $args end]"
    error "the hand-off constraints may read no other file"
  }
}
read_shipped_sdc $::env(SDC)
note "read [llength $::env(LIBERTY)] Liberty files, $::env(NETLIST), $::env(SPEF) and $::env(SDC)"

# Check that every clock is propagated, since the port budgets count from the built tree
set clocks [all_clocks]
if {[llength $clocks] == 0} {
  problem "no clock"
}
foreach clock $clocks {
  if {![$clock is_propagated]} {
    problem "clock [get_name $clock] is ideal"
  }
}

# Run the timer's own setup checks, which must report nothing
set report_file $::env(WORK).check_setup.rpt
check_setup -verbose -no_input_delay -no_output_delay -unconstrained_endpoints -multiple_clock \
  -no_clock -loops -generated_clocks > $report_file
set stream [open $report_file]
set report [read $stream]
close $stream
set message ""
set objects {}
foreach line [split $report "\n"] {
  if {[string match "Warning*" $line] || [string match "Error*" $line]} {
    setup_problem $message $objects
    set message [string trimright [string trim $line] .]
    set objects {}
  } elseif {[string trim $line] ne ""} {
    lappend objects [string trim $line]
  }
}
setup_problem $message $objects

# Collect the port delays that the session holds, from its own writing of its constraints, in
# which each port delay stands on a line of its own. An exception can release a port's min or
# max side, so timing alone would not show a missing delay there.
set held_file $::env(WORK).held.sdc
write_sdc -no_timestamp $held_file
set stream [open $held_file]
set held [dict create]
foreach line [split [read $stream] "\n"] {
  if {![regexp {^set_(input|output)_delay .* -clock \[get_clocks \{[^\}]+\}\].* \[get_ports \{([^\}]+)\}\]$} $line -> kind names]} {
    continue
  }
  set sides [expr {[string match "* -min *" $line] ? "min" : [string match "* -max *" $line] ? "max" : "min max"}]
  set edges [expr {[string match "* -rise *" $line] ? "rise" : [string match "* -fall *" $line] ? "fall" : "rise fall"}]
  foreach name $names {
    foreach side $sides {
      foreach edge $edges {
        dict set held $kind $name "$side $edge" 1
      }
    }
  }
}
close $stream

# Check that every input but the clocks, and every output, has a delay against a clock at min
# and max, rising and falling
proc check_delays {kind ports} {
  foreach port $ports {
    set name [get_full_name $port]
    set missing {}
    foreach case {{min rise} {min fall} {max rise} {max fall}} {
      if {![dict exists $::held $kind $name $case]} {
        lappend missing $case
      }
    }
    if {[llength $missing]} {
      problem "$kind [get_full_name $port] has no $kind delay at [join $missing {, }]"
    }
  }
}
set inputs [all_inputs -no_clocks]
set outputs [all_outputs]
check_delays input $inputs
check_delays output $outputs

# Check that no path ends unconstrained at an output. The timer lists an end as unconstrained
# only where no constrained one reaches it, so each output is asked alone.
set slacks [list [worst_slack -max] [worst_slack -min]]
foreach port $outputs {
  foreach side {min max} {
    foreach end [find_timing_paths -to $port -path_delay $side -unconstrained] {
      if {[$end is_unconstrained]} {
        problem "a path reaches output [get_full_name $port] unconstrained at $side"
      }
    }
  }
}

note "[llength $clocks] clocks propagated, [llength $inputs] inputs and [llength $outputs] outputs checked,\
  worst slack [format %.1f [lindex $slacks 0]] ps setup and [format %.1f [lindex $slacks 1]] ps hold, $problems problems"
note "done"
