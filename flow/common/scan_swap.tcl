# Scan flop swap

set db [ord::get_db]
set block [ord::get_db_block]

# Scan twin of each flop, and whether the flop drives Q
array set scan_twin {
  DFFHQNx1 {SDFHx1 QN}
  DFFHQNx2 {SDFHx2 QN}
  DFFHQNx3 {SDFHx3 QN}
  DFFHQx4  {SDFHx4 Q}
}

set scan_enable_net [[$block findBTerm scan_en] getNet]
if {$scan_enable_net eq "NULL"} {
  set scan_enable_net [odb::dbNet_create $block scan_en]
  [$block findBTerm scan_en] connect $scan_enable_net
}

set swapped 0
set excluded 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  set master_name [[$inst getMaster] getName]
  if {![regexp {^(DFFHQN?x[0-9])_ASAP7_75t_(\w+)$} $master_name -> flop vt]} {
    continue
  }
  if {![info exists scan_twin($flop)]} {
    continue
  }
  set skip 0
  foreach pattern $scan_exclude {
    if {[string match $pattern $name]} {
      set skip 1
    }
  }
  if {$skip} {
    incr excluded
    continue
  }

  # Create the twin beside the old flop and move its nets over
  lassign $scan_twin($flop) twin output
  set twin_master [$db findMaster ${twin}_ASAP7_75t_$vt]
  set twin_inst [odb::dbInst_create $block $twin_master ${name}__scan]
  foreach pin {CLK D} {
    [$twin_inst findITerm $pin] connect [[$inst findITerm $pin] getNet]
  }
  set output_net [[$inst findITerm $output] getNet]
  if {$output_net eq "NULL"} {
    set output_net [odb::dbNet_create $block ${name}__out]
  }

  # SDFH has QN only, so a Q flop gets an inverter behind it
  if {$output eq "Q"} {
    set inverted_net [odb::dbNet_create $block ${name}__qn]
    [$twin_inst findITerm QN] connect $inverted_net
    set inverter [odb::dbInst_create $block [$db findMaster INVx2_ASAP7_75t_$vt] ${name}__q]
    [$inverter findITerm A] connect $inverted_net
    [$inverter findITerm Y] connect $output_net
  } else {
    [$twin_inst findITerm QN] connect $output_net
  }
  [$twin_inst findITerm SE] connect $scan_enable_net

  odb::dbInst_destroy $inst
  $twin_inst rename $name
  incr swapped
}

puts "Scan swap: $swapped flops swapped, $excluded kept out of the chains"
