# Clock tree stage

source [file join [file dirname [info script]] setup.tcl]
source $flow_dir/common/procs.tcl
source $flow_dir/common/summary.tcl

read_db $build_dir/placed.odb
source $flow_dir/common/constraints.tcl
set_routing_layers -signal [join $signal_layers -] -clock [join $clock_layers -]
source $flow_dir/$level/clock.tcl
set cts_tool_options {}
if {[info exists ::env(PNR_HOOKS)]} {
  source $::env(PNR_HOOKS)
}

# Take the memory clock pins off the clock nets. The tree builder would give the memories
# a tree of their own, clocked well ahead of the registers.
set block [ord::get_db_block]
set held_macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ni $macro_masters} {
    continue
  }
  set pins {}
  foreach pin $macro_clock_pins {
    set iterm [$inst findITerm $pin]
    if {$iterm ne "NULL" && [$iterm getNet] ne "NULL"} {
      lappend pins $iterm
      set root_net [$iterm getNet]
      $iterm disconnect
    }
  }
  if {[llength $pins] > 0} {
    lappend held_macros [list $inst $root_net $pins]
  }
}

# Build the tree
clock_tree_synthesis -buf_list $clock_buffers -root_buf $clock_root_buffer {*}$cts_tool_options

# Leaf buffers of the register tree, with the net that feeds them
set leaf_buffers {}
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK"} {
    continue
  }
  set driver ""
  set feeds_registers 0
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver [$iterm getInst]
    } elseif {[[$iterm getMTerm] getName] eq "CLK"} {
      set feeds_registers 1
    }
  }
  if {$driver ne "" && $feeds_registers && [$driver findITerm A] ne "NULL"} {
    lappend leaf_buffers [list $driver [[$driver findITerm A] getNet] {*}[$driver getLocation]]
  }
}

# Give each memory a buffer of its own, fed from a tree net some levels above the nearest
# leaf of the same clock. Its two clock pins would load a leaf net by 50 fF and clock it late,
# and an early memory clock saves hold buffers at its 50 ps hold checks.
set index 0
foreach held $held_macros {
  lassign $held inst root_net pins
  lassign [[lindex $pins 0] getAvgXY] found x y
  set best ""
  set best_distance 1e30
  foreach leaf $leaf_buffers {
    lassign $leaf buffer parent_net leaf_x leaf_y
    if {[clock_root_net $parent_net] ne $root_net} {
      continue
    }
    set distance [expr {abs($leaf_x - $x) + abs($leaf_y - $y)}]
    if {$distance < $best_distance} {
      set best $leaf
      set best_distance $distance
    }
  }
  if {$best eq ""} {
    error "no leaf of the register tree for [$inst getName]"
  }
  lassign $best buffer parent_net
  for {set level 0} {$level < $macro_clock_levels_up} {incr level} {
    set upper [clock_driver_input $parent_net]
    if {$upper eq "NULL"} {
      break
    }
    set parent_net $upper
  }
  set macro_buffer [odb::dbInst_create $block [[ord::get_db] findMaster $macro_clock_buffer] \
    macro_clock_buffer_$index]
  set macro_net [odb::dbNet_create $block macro_clock_$index]
  $macro_net setSigType CLOCK
  [$macro_buffer findITerm A] connect $parent_net
  [$macro_buffer findITerm Y] connect $macro_net
  foreach iterm $pins {
    $iterm connect $macro_net
  }
  $macro_buffer setLocation $x $y
  $macro_buffer setPlacementStatus PLACED
  incr index
}
puts "Memory clock buffers beside the register tree's leaves: $index"
detailed_placement

# Read the constraints again, so that port budgets count from the built tree, with its wires
# estimated first, since the budgets count from the mean arrival at the registers
estimate_parasitics -placement
set ::clock_tree_built 1
source $flow_dir/common/constraints.tcl
set_propagated_clock [all_clocks]
estimate_parasitics -placement
report_clock_skew > $report_dir/cts_skew.rpt

# Repair setup at the slow corner, give the slack left to power, and repair hold at the fast one
repair_timing -setup -setup_margin $setup_margin
repair_timing -recover_power 100 -setup_margin $setup_margin
repair_timing -hold -hold_margin $hold_margin
detailed_placement
global_connect
check_placement

# Reports
estimate_parasitics -placement
write_summary cts
report_clock_skew >> $report_dir/cts_skew.rpt
report_checks -path_delay max -group_path_count 10 -scenes slow > $report_dir/cts_setup.rpt
report_checks -path_delay min -group_path_count 10 -scenes fast > $report_dir/cts_hold.rpt

write_db $build_dir/cts.odb
