# Late change on the routed pair slice

source [file join [file dirname [file dirname [file normalize [info script]]]] flow common setup.tcl]
source $flow_dir/common/procs.tcl
source $flow_dir/$level/clock.tcl

# Slew and capacitance margin, in percent, of the drive repair on the new cells' nets
set eco_slew_margin 30

# With ECO_NETLIST the same change is made on the base synthesized netlist alone, which then
# serves as the revision's reference netlist; nothing is placed or routed
set golden [info exists ::env(ECO_NETLIST)]
set db [ord::get_db]
if {$golden} {
  set start_db $::env(ECO_NETLIST)
  read_verilog $start_db
  link_design $design
} else {
  set start_db $::env(ECO_START)
  read_db $start_db
}
set block [ord::get_db_block]
source $platform_dir/setRC.tcl
set ::clock_tree_built 1
source $flow_dir/common/constraints.tcl
set_propagated_clock [all_clocks]
if {!$golden} {
  set_routing_layers -signal [join $signal_layers -] -clock [join $clock_layers -]
}
puts "eco: read $start_db, [llength [$block getInsts]] cells"

# Instance by netlist name, whose brackets the database keeps escaped
proc find_instance {name} {
  set inst [$::block findInst $name]
  if {$inst eq "NULL"} {
    set inst [$::block findInst [string map {[ \\[ ] \\]} $name]]
  }
  if {$inst eq "NULL"} {
    error "eco: no instance $name"
  }
  return $inst
}

# Net of a list reference: new:NAME, port:NAME or reg:INSTANCE/PIN
proc reference_net {reference} {
  lassign [split $reference :] kind name
  switch $kind {
    new {
      set net_name eco[string trim $name _]
      set net [$::block findNet $net_name]
      if {$net eq "NULL"} {
        set net [odb::dbNet_create $::block $net_name]
      }
      return $net
    }
    port {
      set bterm [$::block findBTerm $name]
      if {$bterm eq "NULL"} {
        error "eco: no port $name"
      }
      set net [$bterm getNet]
      # Take the input buffer's output where the port has one, to leave the port's load alone
      set loads [$net getITerms]
      if {[llength $loads] == 1 && [string match BUF* [[[[lindex $loads 0] getInst] getMaster] getName]]} {
        set net [[[[lindex $loads 0] getInst] findITerm Y] getNet]
      }
      return $net
    }
    reg {
      # Tap the register through a buffer of its own beside it, so that the new logic adds one
      # pin's load to the register's timed paths and not its wires
      if {[info exists ::tap_net($name)]} {
        return $::tap_net($name)
      }
      set pin [lindex [split $name /] end]
      set inst [find_instance [string range $name 0 end-[expr {[string length $pin] + 1}]]]
      set index [array size ::tap_net]
      set tap [odb::dbInst_create $::block [$::db findMaster BUFx2_ASAP7_75t_R] eco_tap_$index]
      set tap_net [odb::dbNet_create $::block eco_tap_net_$index]
      connect_pin $tap A [[$inst findITerm $pin] getNet]
      connect_pin $tap Y $tap_net
      $tap setLocation {*}[$inst getLocation]
      lappend ::new_insts $tap
      lappend ::located $tap
      set ::tap_net($name) $tap_net
      return $tap_net
    }
  }
  error "eco: bad reference $reference"
}

proc connect_pin {inst pin net} {
  set iterm [$inst findITerm $pin]
  if {$iterm eq "NULL"} {
    error "eco: [$inst getName] has no pin $pin"
  }
  $iterm connect $net
  lappend ::touched_nets $net
}

# Functional loads of a net, leaving out scan inputs and the buffers that feed only them
proc functional_loads {net} {
  set loads {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal] || [[$iterm getMTerm] getName] eq "SI"} {
      continue
    }
    set inst [$iterm getInst]
    if {[regexp {^(BUF|INV|CKINV|HB)} [[$inst getMaster] getName]]
        && [llength [functional_loads [[$inst findITerm Y] getNet]]] == 0} {
      continue
    }
    lappend loads $iterm
  }
  return $loads
}

# Update condition fed by a register: follow buffers and inverters from its output to the
# first gate with more inputs, and return that gate, its input pin and the value on that pin
# while the register holds 0 (its QN is 1)
proc update_gate {register} {
  set net [[[find_instance $register] findITerm QN] getNet]
  set value 1
  while 1 {
    set loads [functional_loads $net]
    if {[llength $loads] != 1} {
      set names [lmap load $loads {string cat [[$load getInst] getName] / [[$load getMTerm] getName]}]
      error "eco: $register reaches [llength $loads] loads on [$net getName] ([join $names {, }]), expected one"
    }
    set inst [[lindex $loads 0] getInst]
    set master [[$inst getMaster] getName]
    if {![regexp {^(BUF|INV|CKINV|HB)} $master]} {
      return [list $inst [[[lindex $loads 0] getMTerm] getName] $value]
    }
    if {[regexp {^(INV|CKINV)} $master]} {
      set value [expr {1 - $value}]
    }
    set net [[$inst findITerm Y] getNet]
  }
}

# Whether a gate's output is the update condition (true) or its complement, from its Liberty
# function: with the register at 0 the condition is 0, so the output must be constant over
# every value of the other inputs
proc gate_polarity {inst pin value} {
  set master [[$inst getMaster] getName]
  set function [get_property [lindex [get_lib_pins */$master/Y] 0] function]
  set inputs {}
  foreach mterm [[$inst getMaster] getMTerms] {
    set name [$mterm getName]
    if {[$mterm getIoType] eq "INPUT" && [$mterm getSigType] eq "SIGNAL" && $name ne $pin} {
      lappend inputs $name
    }
  }
  set expression [string map {* " && " + " || " ^ " ^ " ! " !"} $function]
  set expression [regsub -all {\m([A-Z][A-Z0-9]*)\M} $expression {$pins(\1)}]
  set outputs {}
  for {set code 0} {$code < (1 << [llength $inputs])} {incr code} {
    array unset pins
    set pins($pin) $value
    set bit 0
    foreach name $inputs {
      set pins($name) [expr {($code >> $bit) & 1}]
      incr bit
    }
    lappend outputs [expr "([subst -nocommands -nobackslashes $expression]) ? 1 : 0"]
  }
  set outputs [lsort -unique $outputs]
  if {$outputs eq {0}} {
    return true
  } elseif {$outputs eq {1}} {
    return complement
  }
  error "eco: [$inst getName] ($master, $function) does not hold with $pin at $value"
}

# Track the edits for the incremental router
if {!$golden} {
  global_route -start_incremental
}

# Read the list of new cells
set touched_nets {}
set new_insts {}
set located {}
set anchors {}
set gates {}
set cell_list $::env(ECO_CELLS)
set list_file [open $cell_list]
while {[gets $list_file line] >= 0} {
  if {[string match "#*" $line] || [string trim $line] eq ""} {
    continue
  }
  set fields [regexp -all -inline {\S+} $line]
  switch [lindex $fields 0] {
    cell {
      lassign $fields kind name master_name anchor
      set master [$db findMaster $master_name]
      if {$master eq "NULL"} {
        error "eco: no master $master_name"
      }
      if {$anchor eq ""} {
        set name eco[string trim $name _]
      }
      set inst [odb::dbInst_create $block $master $name]
      lappend new_insts $inst
      if {$anchor ne ""} {
        lappend anchors $inst [find_instance $anchor]
      }
      set list_name([lindex $fields 1]) $inst
    }
    pin {
      lassign $fields kind name pin reference
      connect_pin $list_name($name) $pin [reference_net $reference]
    }
    gate {
      lappend gates [lrange $fields 1 end]
    }
  }
}
close $list_file
puts "eco: [llength $new_insts] cells created from $cell_list"

# Put each new flop on its neighbor's clock leaf, scan enable and chain, just ahead of it. The
# synthesized netlist has no scan, so there the new flops' scan inputs are tied low.
if {$golden} {
  set tie [odb::dbInst_create $block [$db findMaster TIELOx1_ASAP7_75t_R] eco_scan_tie]
  set scan_low [odb::dbNet_create $block eco_scan_low]
  [$tie findITerm L] connect $scan_low
  foreach {inst anchor} $anchors {
    connect_pin $inst CLK [[$anchor findITerm CLK] getNet]
    connect_pin $inst SE $scan_low
    connect_pin $inst SI $scan_low
    puts "eco: [$inst getName] on [[[$anchor findITerm CLK] getNet] getName], scan inputs tied low"
  }
  set anchors {}
}
foreach {inst anchor} $anchors {
  foreach pin {CLK SE} {
    connect_pin $inst $pin [[$anchor findITerm $pin] getNet]
  }
  set anchor_si [$anchor findITerm SI]
  set chain_net [$anchor_si getNet]
  $anchor_si disconnect
  connect_pin $inst SI $chain_net
  connect_pin $anchor SI [[$inst findITerm QN] getNet]
  lassign [$anchor getLocation] x y
  $inst setLocation $x $y
  lappend located $inst
  puts "eco: [$inst getName] on [[[$anchor findITerm CLK] getNet] getName], ahead of [$anchor getName] in its chain"
}

# Gate the update conditions with their clip flags
foreach gate $gates {
  lassign $gate group register clip
  lassign [update_gate $register] driver pin value
  set polarity [gate_polarity $driver $pin $value]
  set output [$driver findITerm Y]
  set update_net [$output getNet]
  set clip_net [[[find_instance $clip] findITerm QN] getNet]
  set earlier_net [odb::dbNet_create $block eco_${group}_update]
  $output disconnect
  $output connect $earlier_net
  lappend touched_nets $earlier_net $update_net
  lassign [$driver getLocation] x y
  if {$polarity eq "true"} {
    set inst [odb::dbInst_create $block [$db findMaster AND2x2_ASAP7_75t_R] eco_${group}_gate]
    connect_pin $inst A $earlier_net
    connect_pin $inst B $clip_net
    connect_pin $inst Y $update_net
  } else {
    set invert [odb::dbInst_create $block [$db findMaster INVx1_ASAP7_75t_R] eco_${group}_clip]
    # Name the net apart from the inverter, since a netlist reader refuses a cell and a wire of one name
    set clip_true [odb::dbNet_create $block eco_${group}_clipped]
    connect_pin $invert A $clip_net
    connect_pin $invert Y $clip_true
    $invert setLocation $x $y
    lappend new_insts $invert
    lappend located $invert
    set inst [odb::dbInst_create $block [$db findMaster OR2x2_ASAP7_75t_R] eco_${group}_gate]
    connect_pin $inst A $earlier_net
    connect_pin $inst B $clip_true
    connect_pin $inst Y $update_net
  }
  $inst setLocation $x $y
  lappend new_insts $inst
  lappend located $inst
  puts "eco: $group update [$update_net getName] from [$driver getName] ([[$driver getMaster] getName], $polarity) gated by [$clip_net getName]"
}

# Write the reference netlist and stop, in the netlist-only run
if {$golden} {
  write_verilog $build_dir/golden.v
  puts "eco: [llength $new_insts] cells added to $start_db, written to $build_dir/golden.v"
  exit
}

# Start the other new cells at the middle of the placed cells that they reach, in passes
# until every cell has a place, since some reach only other new cells
set pending {}
foreach inst $new_insts {
  if {$inst ni $located} {
    lappend pending $inst
  }
}
while {[llength $pending] > 0} {
  set still {}
  set placed_now {}
  foreach inst $pending {
    set sum_x 0
    set sum_y 0
    set count 0
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$iterm getSigType] in {POWER GROUND}} {
        continue
      }
      foreach other [$net getITerms] {
        set other_inst [$other getInst]
        if {$other_inst ne $inst && ($other_inst ni $new_insts || $other_inst in $located)} {
          lassign [$other_inst getLocation] x y
          incr sum_x $x
          incr sum_y $y
          incr count
        }
      }
    }
    if {$count > 0} {
      $inst setLocation [expr {$sum_x / $count}] [expr {$sum_y / $count}]
      lappend placed_now $inst
    } else {
      lappend still $inst
    }
  }
  if {[llength $placed_now] == 0} {
    error "eco: [llength $still] new cells reach no placed cell"
  }
  lappend located {*}$placed_now
  set pending $still
}
foreach inst $new_insts {
  $inst setPlacementStatus PLACED
}
global_connect

# Legalize the new cells alone, with every other cell locked
set new_names [lmap inst $new_insts {$inst getName}]
array unset status_of
foreach inst [$block getInsts] {
  if {[$inst getName] ni $new_names} {
    set status_of([$inst getName]) [$inst getPlacementStatus]
    if {[$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
    }
  }
}
detailed_placement
foreach inst [$block getInsts] {
  if {[info exists status_of([$inst getName])]} {
    $inst setPlacementStatus $status_of([$inst getName])
  }
}
check_placement
puts "eco: [llength $new_insts] new cells placed"

# Drive of the new logic. Its cells come from the synthesis of the patched slice, sized for
# wires that the base layout does not give them: a decode gate beside the sample registers
# drives the output stage's update gate 100 um away, and broke the slew limit at the slow
# corner. Repair slew, capacitance and fanout on the new cells' nets alone, every base cell
# and net held, with a margin for the wires that routing adds to the placement estimate.
estimate_parasitics -placement
array unset is_new
foreach inst $new_insts {
  set is_new(inst,[$inst getName]) 1
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
      set is_new(net,[[$iterm getNet] getName]) 1
    }
  }
}
set held {}
foreach inst [$block getInsts] {
  if {![info exists is_new(inst,[$inst getName])] && ![$inst isDoNotTouch]} {
    $inst setDoNotTouch 1
    lappend held $inst
  }
}
foreach net [$block getNets] {
  if {![info exists is_new(net,[$net getName])] && ![$net isDoNotTouch]} {
    $net setDoNotTouch 1
    lappend held $net
  }
}
set before [llength [$block getInsts]]
set masters_before [lmap inst $new_insts {[$inst getMaster] getName}]
repair_design -slew_margin $eco_slew_margin -cap_margin $eco_slew_margin
foreach object $held {
  $object setDoNotTouch 0
}
set resized 0
foreach inst $new_insts master $masters_before {
  if {[[$inst getMaster] getName] ne $master} {
    puts "eco: [$inst getName] resized from $master to [[$inst getMaster] getName]"
    incr resized
  }
}
set added {}
foreach inst [$block getInsts] {
  if {![info exists is_new(inst,[$inst getName])] && ![info exists status_of([$inst getName])]} {
    lappend added $inst
  }
}
if {[llength [$block getInsts]] - $before != [llength $added]} {
  error "eco: repair_design removed cells of the base"
}
foreach inst $added {
  foreach iterm [$inst getITerms] {
    if {[$iterm getNet] ne "NULL" && [$iterm getSigType] ni {POWER GROUND}} {
      lappend touched_nets [$iterm getNet]
    }
  }
}
lappend new_insts {*}$added
puts "eco: drive repair resized $resized new cells and added [llength $added] buffers"

# Legalize the resized and added cells, with every base cell locked again
if {$resized > 0 || [llength $added] > 0} {
  global_connect
  foreach inst [$block getInsts] {
    if {[info exists status_of([$inst getName])] && [$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
    }
  }
  detailed_placement
  foreach inst [$block getInsts] {
    if {[info exists status_of([$inst getName])]} {
      $inst setPlacementStatus $status_of([$inst getName])
    }
  }
  check_placement
  estimate_parasitics -placement
}
set worst_slew 0
foreach inst $new_insts {
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
      set pin_name [string map {[ \\[ ] \\]} [$inst getName]]/[[$iterm getMTerm] getName]
      set slew [get_property [get_pins $pin_name] slew_max]
      set worst_slew [expr {max($worst_slew, $slew)}]
    }
  }
}
puts [format "eco: worst slew at an input of the new cells %.1f ps by the placement estimate" $worst_slew]

# Report hold at the new flops, which follow each other through one inverter
estimate_parasitics -placement
foreach {inst anchor} $anchors {
  report_checks -path_delay min -to [get_pins [$inst getName]/D] -format end
}

# Route the touched nets again
foreach net [lsort -unique $touched_nets] {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
global_route -end_incremental
detailed_route -bottom_routing_layer [lindex $signal_layers 0] -top_routing_layer [lindex $signal_layers 1] \
  -or_seed $::env(SEED)
check_antennas
puts "eco: [llength [lsort -unique $touched_nets]] nets routed again"

# Write the chains again, from each scan-in port along QN to SI through buffers and
# inverter pairs
proc next_stage {net} {
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    if {[[$iterm getMTerm] getName] eq "SI"} {
      return $inst
    }
    if {[regexp {^(BUF|INV|CKINV|HB)} [[$inst getMaster] getName]]} {
      set stage [next_stage [[$inst findITerm Y] getNet]]
      if {$stage ne ""} {
        return $stage
      }
    }
  }
  return ""
}

set chain_file [open $build_dir/scan_chains.txt w]
puts $chain_file "# chain position instance clock scan_in scan_out (every stage inverts, QN to SI)"
foreach chain $scan_chains {
  lassign $chain scan_in scan_out clock
  set stage [next_stage [[$block findBTerm $scan_in] getNet]]
  set position 0
  while {$stage ne ""} {
    puts $chain_file "$scan_out $position [$stage getName] $clock $scan_in $scan_out"
    incr position
    set stage [next_stage [[$stage findITerm QN] getNet]]
  }
  puts "eco: chain $scan_in to $scan_out holds $position flops"
}
close $chain_file

write_db $build_dir/routed.odb
write_def $build_dir/routed.def
write_verilog $build_dir/routed.v
