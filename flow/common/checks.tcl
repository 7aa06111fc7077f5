# Placement checks

set block [ord::get_db_block]
set faults {}

# Every endpoint constrained, every register clocked. Time the design first, so that
# the library warnings of the first update stay out of the check's own output.
tee -quiet -variable timing_messages "report_worst_slack -max"
tee -variable setup_messages "check_setup -verbose"

# Spare flops have their clock pin tied, so they are listed as unclocked: drop their pins, and
# the count line when they are all that it counts
set spare_flops 0
foreach inst [$block getInsts] {
  if {[string match spare_* [$inst getName]] && [[$inst getMaster] isSequential]} {
    incr spare_flops
  }
}
set kept {}
foreach line [split $setup_messages "\n"] {
  if {[regexp {^\s+spare_\d+_\w+/CLK$} $line]} {
    continue
  }
  if {[regexp {There are (\d+) unclocked register/latch pins} $line -> count] && $count == $spare_flops} {
    continue
  }
  lappend kept $line
}
set setup_messages [join $kept "\n"]
if {[string trim $setup_messages] ne ""} {
  lappend faults "constraints leave gaps:\n$setup_messages"
}

# Macros fixed inside the core, never turned by 90 degrees, apart from each other
set core [$block getCoreArea]
set macro_boxes {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set name [$inst getName]
  set box [$inst getBBox]
  if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
    lappend faults "macro $name is not fixed"
  }
  if {[$inst getOrient] ni {R0 MX MY R180}} {
    lappend faults "macro $name is turned ([$inst getOrient])"
  }
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] ||
      [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    lappend faults "macro $name lies outside the core"
  }
  foreach other $macro_boxes {
    lassign $other other_name x0 y0 x1 y1
    if {[$box xMin] < $x1 && [$box xMax] > $x0 && [$box yMin] < $y1 && [$box yMax] > $y0} {
      lappend faults "macros $name and $other_name overlap"
    }
  }
  lappend macro_boxes [list $name [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}

# Every supply pin on a supply net of its kind
set unconnected 0
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    set kind [$iterm getSigType]
    if {$kind ni {POWER GROUND}} {
      continue
    }
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne $kind} {
      incr unconnected
      if {$unconnected <= 10} {
        lappend faults "supply pin [$inst getName]/[[$iterm getMTerm] getName] is not on a $kind net"
      }
    }
  }
}
if {$unconnected > 10} {
  lappend faults "[expr {$unconnected - 10}] more supply pins are not connected"
}
foreach net {VDD VSS} {
  if {[catch {check_power_grid -net $net -error_file $report_dir/grid_$net.rpt} message]} {
    lappend faults "supply net $net is not whole: $message"
  }
}

# Legal placement
if {[catch {check_placement -verbose -report_file_name $report_dir/placement_faults.rpt} message]} {
  lappend faults "placement is not legal: $message"
}

if {[llength $faults] > 0} {
  foreach fault $faults {
    puts "FAIL $fault"
  }
  error "[llength $faults] placement checks failed"
}
puts "Placement checks passed"
