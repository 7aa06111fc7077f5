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
  foreach pair $pairs {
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
    set x [expr {$x - $channel + $gap}]
    lappend spans [list $low $high]

    # Clear mouths
    set right [expr {$channel_left + $channel}]
    foreach {bottom top} [list [expr {$low - $mouth}] $low $high [expr {$high + $mouth}]] {
      set box [lmap value [list $channel_left $bottom $right $top] {expr {round($value * $dbu)}}]
      [odb::dbBlockage_create $block {*}$box] setSoft
    }
  }
  return [list [lindex $spans 0] [lindex $spans end]]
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
