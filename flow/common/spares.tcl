# Spare cells

set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]

# Functions that a change in metal usually needs, with the count of each in one group. The kit
# has no two-input multiplexer, so AO22 with a spare inverter on the select stands in for one.
set spare_mix {
  INVx1_ASAP7_75t_R   2
  BUFx2_ASAP7_75t_R   2
  NAND2x1_ASAP7_75t_R 2
  NOR2x1_ASAP7_75t_R  2
  AND2x2_ASAP7_75t_R  1
  OR2x2_ASAP7_75t_R   1
  AOI21x1_ASAP7_75t_R 1
  OAI21x1_ASAP7_75t_R 1
  AOI22x1_ASAP7_75t_R 1
  OAI22x1_ASAP7_75t_R 1
  XOR2x1_ASAP7_75t_R  1
  XNOR2x1_ASAP7_75t_R 1
  AO22x1_ASAP7_75t_R  1
  SDFHx1_ASAP7_75t_R  2
}
set spare_tie TIELOx1_ASAP7_75t_R
set spare_min_free_share 0.25

# Width of one group, laid in one row
set group_width 0
foreach {master_name count} $spare_mix {
  set master [$db findMaster $master_name]
  if {$master eq "NULL"} {
    error "spares: no master $master_name"
  }
  incr group_width [expr {$count * [$master getWidth]}]
}
incr group_width [[$db findMaster $spare_tie] getWidth]

# Areas that hold no cells: macros and partitions with their halos, and placement blockages
# such as the keep-out. In a partition the channels between macros and the rows at their
# mouths carry the macros' read and write registers and their nets, so no group stands within
# a channel's width beside a macro or a mouth's height above and below it.
set obstructions {}
set kept_clear {}
lassign $macro_halo halo_x halo_y
set clear_x $halo_x
set clear_y $halo_y
if {[info exists macro_channel_width]} {
  set clear_x [expr {max($halo_x, $macro_channel_width)}]
  set clear_y [expr {$halo_y + $channel_mouth}]
}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set box [$inst getBBox]
  foreach {list_name margin_x margin_y} [list obstructions $halo_x $halo_y kept_clear $clear_x $clear_y] {
    set margin_x [expr {round($margin_x * $dbu)}]
    set margin_y [expr {round($margin_y * $dbu)}]
    lappend $list_name [list [expr {[$box xMin] - $margin_x}] [expr {[$box yMin] - $margin_y}] \
      [expr {[$box xMax] + $margin_x}] [expr {[$box yMax] + $margin_y}]]
  }
}
foreach blockage [$block getBlockages] {
  set box [$blockage getBBox]
  lappend obstructions [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  lappend kept_clear [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}

proc spare_span_free {x0 y0 x1 y1 obstructions} {
  foreach box $obstructions {
    lassign $box bx0 by0 bx1 by1
    if {$x0 < $bx1 && $x1 > $bx0 && $y0 < $by1 && $y1 > $by0} {
      return 0
    }
  }
  return 1
}

# Grid of groups over the core at the level's pitch
set core [$block getCoreArea]
set core_width [expr {[$core xMax] - [$core xMin]}]
set core_height [expr {[$core yMax] - [$core yMin]}]
set pitch [expr {round($spare_pitch * $dbu)}]
set columns [expr {int(ceil(double($core_width) / $pitch))}]
set grid_rows [expr {int(ceil(double($core_height) / $pitch))}]
set step_x [expr {$core_width / $columns}]
set step_y [expr {$core_height / $grid_rows}]
set rows [$block getRows]
set site_step [expr {10 * [[[lindex $rows 0] getSite] getWidth]}]

# Find each group's place: the free stretch of row nearest the centre of its grid cell, in
# the cell's column
set places {}
for {set row_index 0} {$row_index < $grid_rows} {incr row_index} {
  for {set column 0} {$column < $columns} {incr column} {
    set cell_x0 [expr {[$core xMin] + $column * $step_x}]
    set cell_y0 [expr {[$core yMin] + $row_index * $step_y}]
    set cell_x1 [expr {$cell_x0 + $step_x}]
    set cell_y1 [expr {$cell_y0 + $step_y}]
    set centre_x [expr {($cell_x0 + $cell_x1) / 2}]
    set centre_y [expr {($cell_y0 + $cell_y1) / 2}]

    # Skip a grid cell that is mostly macro, partition or keep-out, such as the top's narrow
    # channels, which hold only port buffers and repeaters
    set free 0
    set row_levels {}
    foreach row $rows {
      set box [$row getBBox]
      if {[$box yMin] < $cell_y0 || [$box yMax] > $cell_y1} {
        continue
      }
      lappend row_levels [$box yMin]
      for {set x $cell_x0} {$x < $cell_x1} {incr x $dbu} {
        if {$x >= [$box xMin] && $x < [$box xMax] &&
            [spare_span_free $x [$box yMin] [expr {$x + 1}] [$box yMax] $obstructions]} {
          incr free
        }
      }
    }
    set samples [expr {[llength [lsort -unique $row_levels]] * (($cell_x1 - $cell_x0 + $dbu - 1) / $dbu)}]
    if {$samples == 0 || $free < $spare_min_free_share * $samples} {
      continue
    }

    # The group may move up or down by one grid cell, so that one in a macro row's grid
    # cell stands just clear of the macros' channels
    set best ""
    set best_distance 1e30
    foreach row $rows {
      set box [$row getBBox]
      if {[$box yMin] < $cell_y0 - $step_y || [$box yMax] > $cell_y1 + $step_y} {
        continue
      }
      set from [expr {max([$box xMin], $cell_x0)}]
      set to [expr {min([$box xMax], $cell_x1) - $group_width}]
      for {set x $from} {$x <= $to} {incr x $site_step} {
        set x_snapped [expr {[$box xMin] + (($x - [$box xMin]) / $site_step) * $site_step}]
        if {$x_snapped < $from} {
          continue
        }
        set distance [expr {abs($x_snapped + $group_width / 2 - $centre_x) + abs(([$box yMin] + [$box yMax]) / 2 - $centre_y)}]
        if {$distance >= $best_distance} {
          continue
        }
        if {[spare_span_free $x_snapped [$box yMin] [expr {$x_snapped + $group_width}] [$box yMax] $kept_clear]} {
          set best [list $x_snapped [$box yMin] [$row getOrient]]
          set best_distance $distance
        }
      }
    }
    if {$best ne ""} {
      lappend places $best
      lassign $best x y
      set row_height [[[lindex $rows 0] getSite] getHeight]
      lappend kept_clear [list $x $y [expr {$x + $group_width}] [expr {$y + $row_height}]]
    }
  }
}
if {[llength $places] == 0} {
  error "spares: no free row for any group"
}

# Create each group in one row, every input on the group's tie cell, every output open
set group 0
set spare_count 0
foreach place $places {
  lassign $place x y orient
  set tie [odb::dbInst_create $block [$db findMaster $spare_tie] spare_${group}_tie]
  set tie_net [odb::dbNet_create $block spare_${group}_tie_lo]
  [$tie findITerm L] connect $tie_net
  set members [list $tie]
  foreach {master_name count} $spare_mix {
    regexp {^([A-Z0-9]+x[0-9]+)_} $master_name -> kind
    for {set index 0} {$index < $count} {incr index} {
      set inst [odb::dbInst_create $block [$db findMaster $master_name] spare_${group}_${kind}_$index]
      foreach iterm [$inst getITerms] {
        if {[$iterm getSigType] in {POWER GROUND}} {
          continue
        }
        if {[$iterm isInputSignal]} {
          $iterm connect $tie_net
        }
      }
      lappend members $inst
      incr spare_count
    }
  }
  foreach inst $members {
    $inst setOrient $orient
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
    incr x [[$inst getMaster] getWidth]
    # Keep repair and power recovery off the spares. Flops stay free, since a flop held so
    # stops the tree builder.
    if {![[$inst getMaster] isSequential]} {
      $inst setDoNotTouch 1
    }
  }
  $tie_net setDoNotTouch 1
  incr group
}
puts [format "Spares: %d groups of %d cells on a %d x %d grid at %.1f um pitch, %d cells" \
  $group [expr {$spare_count / $group}] $columns $grid_rows $spare_pitch $spare_count]

# Farthest distance from a free stretch of row to the nearest group, on a 1 um sample
set centres {}
foreach place $places {
  lassign $place x y
  lappend centres [list [expr {$x + $group_width / 2}] $y]
}
set farthest 0
set farthest_at {}
set sample [expr {$dbu}]
foreach row $rows {
  set box [$row getBBox]
  for {set x [$box xMin]} {$x <= [$box xMax]} {incr x $sample} {
    if {![spare_span_free $x [$box yMin] [expr {$x + 1}] [$box yMax] $obstructions]} {
      continue
    }
    set nearest 1e30
    foreach centre $centres {
      lassign $centre group_x group_y
      set nearest [expr {min($nearest, abs($x - $group_x) + abs([$box yMin] - $group_y))}]
    }
    if {$nearest > $farthest} {
      set farthest $nearest
      set farthest_at [list $x [$box yMin]]
    }
  }
}
puts [format "Spares: farthest free row point from a group %.1f um, at (%.1f, %.1f)" \
  [expr {double($farthest) / $dbu}] {*}[lmap value $farthest_at {expr {double($value) / $dbu}}]]
