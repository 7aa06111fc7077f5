# Flow helpers

proc snap_up {value step} {
  return [expr {ceil($value / $step - 1e-9) * $step}]
}

proc snap_down {value step} {
  return [expr {floor($value / $step + 1e-9) * $step}]
}

proc microns {dbu} {
  return [expr {double($dbu) / [[ord::get_db_block] getDbUnitsPerMicron]}]
}

# Instances of a master, by name
proc instances_of {master_name} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq $master_name} {
      lappend found [$inst getName]
    }
  }
  return [lsort -dictionary $found]
}

# Port names that match any of the patterns
proc port_names {patterns} {
  set found {}
  foreach bterm [[ord::get_db_block] getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} {
      continue
    }
    foreach pattern $patterns {
      if {[string match $pattern [$bterm getName]]} {
        lappend found [$bterm getName]
        break
      }
    }
  }
  return [lsort -dictionary $found]
}

# Standard-cell area in square microns, macros and blocks left out
proc standard_cell_area {} {
  set area 0.0
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} {
      continue
    }
    set area [expr {$area + [microns [$master getWidth]] * [microns [$master getHeight]]}]
  }
  return $area
}

# Pins of each edge, or of a span of it (bottom:0-50), and every signal port on some edge
proc constrain_pin_sides {pin_sides free_ports} {
  set placed $free_ports
  foreach {edge patterns} $pin_sides {
    set names [port_names $patterns]
    if {[llength $names] == 0} {
      error "no port matches $patterns"
    }
    if {![string match *:* $edge]} {
      set edge $edge:*
    }
    set_io_pin_constraint -pin_names $names -region $edge
    lappend placed {*}$names
  }
  set missing {}
  foreach name [port_names *] {
    if {$name ni $placed} {
      lappend missing $name
    }
  }
  if {[llength $missing] > 0} {
    error "ports without an edge: $missing"
  }
}

# Net at the input of a clock net's buffer, or NULL at a port or a gate
proc clock_driver_input {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set input [[$iterm getInst] findITerm A]
      if {$input ne "NULL"} {
        return [$input getNet]
      }
    }
  }
  return NULL
}

# Clock net at the head of a chain of tree buffers
proc clock_root_net {net} {
  while 1 {
    set upper [clock_driver_input $net]
    if {$upper eq "NULL"} {
      return $net
    }
    set net $upper
  }
}

# Mirrored macro pairs in a row from x, pin edges facing a shared channel, with a gap
# between pairs. A lone macro stands east of a channel of its own, its pins facing it. The
# bottom of each macro sits on a multiple of 2.16 um, where rows (0.27) and M4 tracks
# (0.048) meet, so that its pins stay on track. Soft blockages of the given height keep the
# channel's mouths clear for the nets that leave it, which else left hundreds of routing
# violations there. Returns the span in y of the first and of the last pair.
proc place_macro_pairs {pairs x row_center channel mouth gap} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set spans {}
  set extents {}
  foreach pair $pairs {
    set pair_left $x
    set first_width [microns [[[$block findInst [lindex $pair 0]] getMaster] getWidth]]
    if {[llength $pair] == 1} {
      set orientations {R0}
      set channel_left $x
      set x [expr {$x + $channel}]
    } else {
      set orientations {MY R0}
      set channel_left [expr {$x + $first_width}]
    }
    set low 1e30
    set high -1e30
    foreach name $pair orientation $orientations {
      set master [[$block findInst $name] getMaster]
      set width [microns [$master getWidth]]
      set height [microns [$master getHeight]]
      set y [snap_down [expr {$row_center - $height / 2}] 2.16]
      place_macro -macro_name $name -location [list $x $y] -orientation $orientation -exact
      set low [expr {min($low, $y)}]
      set high [expr {max($high, $y + $height)}]
      set x [expr {$x + $width + $channel}]
    }
    lappend extents [list $pair_left [expr {$x - $channel}] $low $high]
    set x [expr {$x - $channel + $gap}]
    lappend spans [list $low $high]

    # Clear mouths
    set right [expr {$channel_left + $channel}]
    foreach {bottom top} [list [expr {$low - $mouth}] $low $high [expr {$high + $mouth}]] {
      set box [lmap value [list $channel_left $bottom $right $top] {expr {round($value * $dbu)}}]
      [odb::dbBlockage_create $block {*}$box] setSoft
    }
  }
  block_macro_gaps $extents
  return [list [lindex $spans 0] [lindex $spans end]]
}

# The gaps between macro pairs and the strips between the row's ends and the core's edges
# face only the macros' backs, whose obstruction reaches M4, so every net of a cell placed
# there leaves through a mouth a few microns wide. At release 1.2's netlist the slice put
# 600 cells in each 5 um gap and its global route overflowed at a mouth (137%). The rows
# there are cut, so the gaps hold no cells and their tracks carry nets across the row. A
# hard placement blockage would leave the taps and end caps there illegal.
proc block_macro_gaps {extents} {
  set block [ord::get_db_block]
  set core [$block getCoreArea]
  set edges [list [microns [$core xMin]]]
  foreach extent $extents {
    lappend edges {*}[lrange $extent 0 1]
  }
  lappend edges [microns [$core xMax]]
  set removed 0.0
  for {set index 0} {$index <= [llength $extents]} {incr index} {
    set left [lindex $edges [expr {2 * $index}]]
    set right [lindex $edges [expr {2 * $index + 1}]]
    set neighbours [lrange $extents [expr {max($index - 1, 0)}] [expr {min($index, [llength $extents] - 1)}]]
    set bottom [tcl::mathfunc::max {*}[lmap extent $neighbours {lindex $extent 2}]]
    set top [tcl::mathfunc::min {*}[lmap extent $neighbours {lindex $extent 3}]]
    if {$right - $left > 0.0 && $top > $bottom} {
      set removed [expr {$removed + [cut_rows_between $left $right $bottom $top]}]
    }
  }
  puts [format "Macro row gaps: %.1f um2 of rows removed" $removed]
}

# Remove the sites from left to right of the rows that lie within bottom to top, keeping
# the parts on either side. Returns the area removed.
proc cut_rows_between {left right bottom top} {
  set block [ord::get_db_block]
  set removed 0.0
  foreach row [$block getRows] {
    set box [$row getBBox]
    if {[microns [$box yMin]] < $bottom - 1e-3 || [microns [$box yMax]] > $top + 1e-3 ||
        [microns [$box xMax]] <= $left || [microns [$box xMin]] >= $right} {
      continue
    }
    set name [$row getName]
    set site [$row getSite]
    set spacing [$row getSpacing]
    set orient [$row getOrient]
    set direction [$row getDirection]
    lassign [$row getOrigin] origin_x origin_y
    set count [$row getSiteCount]
    set site_width [microns $spacing]
    set first_cut [expr {max(0, int(floor(($left - [microns $origin_x]) / $site_width + 1e-6)))}]
    set last_cut [expr {min($count, int(ceil(($right - [microns $origin_x]) / $site_width - 1e-6)))}]
    odb::dbRow_destroy $row
    if {$first_cut > 0} {
      odb::dbRow_create $block ${name}_west $site $origin_x $origin_y $orient $direction $first_cut $spacing
    }
    if {$last_cut < $count} {
      odb::dbRow_create $block ${name}_east $site [expr {$origin_x + $last_cut * $spacing}] $origin_y \
        $orient $direction [expr {$count - $last_cut}] $spacing
    }
    set removed [expr {$removed + ($last_cut - $first_cut) * $site_width * [microns [expr {[$box yMax] - [$box yMin]}]]}]
  }
  return $removed
}

# Width of a row of macro pairs, or lone macros, with their channels
proc macro_pairs_width {pairs channel} {
  set block [ord::get_db_block]
  set width 0.0
  foreach pair $pairs {
    foreach name $pair {
      set width [expr {$width + [microns [[[$block findInst $name] getMaster] getWidth]]}]
    }
    set width [expr {$width + $channel}]
  }
  return $width
}

# Core area of macros
proc macro_area {names} {
  set block [ord::get_db_block]
  set area 0.0
  foreach name $names {
    set master [[$block findInst $name] getMaster]
    set area [expr {$area + [microns [$master getWidth]] * [microns [$master getHeight]]}]
  }
  return $area
}
