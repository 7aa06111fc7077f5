# Scan chains by location

set db [ord::get_db]
set block [ord::get_db_block]

# Port or gate-free source of a clock pin's net, through buffers and clock gates
proc clock_source {net} {
  while {$net ne "NULL"} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return [$bterm getName]
      }
    }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      }
    }
    if {$driver eq ""} {
      return ""
    }
    set inst [$driver getInst]
    set clock_input [$inst findITerm CLK]
    if {$clock_input eq "NULL"} {
      set clock_input [$inst findITerm A]
    }
    if {$clock_input eq "NULL"} {
      return ""
    }
    set net [$clock_input getNet]
  }
  return ""
}

# Remove a cell that drives nothing, and the tie-offs and buffers before it
proc remove_unloaded {inst} {
  set input_nets {}
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] in {POWER GROUND}} {
      continue
    }
    set net [$iterm getNet]
    if {$net eq "NULL"} {
      continue
    }
    if {[$iterm isOutputSignal]} {
      if {[llength [$net getITerms]] > 1 || [llength [$net getBTerms]] > 0} {
        return
      }
    } else {
      lappend input_nets $net
    }
  }
  odb::dbInst_destroy $inst
  foreach net $input_nets {
    set terms [$net getITerms]
    if {[llength $terms] == 1 && [llength [$net getBTerms]] == 0} {
      remove_unloaded [[lindex $terms 0] getInst]
    }
    if {[llength [$net getITerms]] == 0 && [llength [$net getBTerms]] == 0} {
      odb::dbNet_destroy $net
    }
  }
}

# Scan flops of each clock
array unset flops_of
foreach inst [$block getInsts] {
  set si [$inst findITerm SI]
  if {$si eq "NULL" || [$si getNet] ne "NULL"} {
    continue
  }
  set clock [clock_source [[$inst findITerm CLK] getNet]]
  lappend flops_of($clock) $inst
}
foreach clock [array names flops_of] {
  set chain_count 0
  foreach chain $scan_chains {
    if {[lindex $chain 2] eq $clock} {
      incr chain_count
    }
  }
  if {$chain_count == 0} {
    error "[llength $flops_of($clock)] scan flops on clock '$clock' have no chain"
  }
}

# Order each clock's flops in rows 5.4 um high, west to east and back, south to north
set band_height 5.4
foreach clock [array names flops_of] {
  set keyed {}
  foreach inst $flops_of($clock) {
    lassign [$inst getLocation] x y
    set band [expr {int([microns $y] / $band_height)}]
    set along [expr {$band % 2 == 0 ? $x : -$x}]
    lappend keyed [list $band $along $inst]
  }
  set sorted [lsort -integer -index 0 [lsort -integer -index 1 $keyed]]
  set flops_of($clock) [lmap item $sorted {lindex $item 2}]
}

# Stitch the chains, splitting each clock's order into equal parts
set chain_file [open $build_dir/scan_chains.txt w]
puts $chain_file "# chain position instance clock scan_in scan_out (every stage inverts, QN to SI)"
set buffer_master [$db findMaster BUFx2_ASAP7_75t_R]
foreach clock [lsort [array names flops_of]] {
  set chains {}
  foreach chain $scan_chains {
    if {[lindex $chain 2] eq $clock} {
      lappend chains $chain
    }
  }
  set total [llength $flops_of($clock)]
  set start 0
  set index 0
  foreach chain $chains {
    lassign $chain scan_in scan_out
    incr index
    set end [expr {($total * $index) / [llength $chains]}]
    set members [lrange $flops_of($clock) $start [expr {$end - 1}]]
    set start $end

    # Scan-in port to the first flop
    set in_term [$block findBTerm $scan_in]
    set previous_net [$in_term getNet]
    if {$previous_net eq "NULL"} {
      set previous_net [odb::dbNet_create $block $scan_in]
      $in_term connect $previous_net
    }
    set position 0
    foreach inst $members {
      [$inst findITerm SI] connect $previous_net
      set previous_net [[$inst findITerm QN] getNet]
      puts $chain_file "$scan_out $position [$inst getName] $clock $scan_in $scan_out"
      incr position
    }

    # Replace the scan-out port's tie-off by a buffer from the last flop
    set out_term [$block findBTerm $scan_out]
    set out_net [$out_term getNet]
    if {$out_net eq "NULL"} {
      set out_net [odb::dbNet_create $block $scan_out]
      $out_term connect $out_net
    }
    foreach iterm [$out_net getITerms] {
      if {[$iterm isOutputSignal]} {
        set old_driver [$iterm getInst]
        $iterm disconnect
        remove_unloaded $old_driver
      }
    }
    # Name it without brackets, which the parasitics would read as a bus index
    set buffer_name [string map {[ _ ] ""} $scan_out]_buffer
    set buffer [odb::dbInst_create $block $buffer_master $buffer_name]
    [$buffer findITerm A] connect $previous_net
    [$buffer findITerm Y] connect $out_net
    lassign [[lindex $members end] getLocation] x y
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    puts "Scan chain $scan_in to $scan_out: [llength $members] flops on $clock"
  }
}
close $chain_file
