# Power grid

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

if {$supply_style eq "partition"} {

  # Rails and M5 straps, which are the partition's supply pins
  define_pdn_grid -name core -voltage_domains CORE -pins M5
  add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
  add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
  add_pdn_stripe -grid core -layer M5 -width [dict get $supply_strap width] \
    -spacing [dict get $supply_strap spacing] -pitch [dict get $supply_strap pitch] \
    -offset [dict get $supply_strap offset]
  add_pdn_connect -grid core -layers {M1 M2}
  add_pdn_connect -grid core -layers {M2 M5}

  # Macros' M4 supply bars to the straps above
  define_pdn_grid -name macros -voltage_domains CORE -macro -cells $macro_masters \
    -halo [concat $macro_halo $macro_halo]
  add_pdn_connect -grid macros -layers {M4 M5}

} else {

  # Rails, M5 straps for the top's own cells, M6 and M7 straps; the M7 straps are the
  # block's supply pins
  define_pdn_grid -name core -voltage_domains CORE -pins M7
  add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
  add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
  foreach layer {M5 M6 M7} {
    set strap [dict get $supply_strap $layer]
    add_pdn_stripe -grid core -layer $layer -width [dict get $strap width] \
      -spacing [dict get $strap spacing] -pitch [dict get $strap pitch] \
      -offset [dict get $strap offset]
  }
  add_pdn_connect -grid core -layers {M1 M2}
  add_pdn_connect -grid core -layers {M2 M5}
  add_pdn_connect -grid core -layers {M5 M6}

  # Vias between M6 and M7 straps at 34 nm break the V6 spacing of the deck
  add_pdn_connect -grid core -layers {M6 M7} -cut_pitch {0.078 0.078}

  # Partitions' M5 straps joined from M6
  define_pdn_grid -name partitions -voltage_domains CORE -macro -cells $partitions \
    -halo {0 0 0 0}
  add_pdn_connect -grid partitions -layers {M5 M6}

  # Keep the M5 and M6 straps clear of the partitions' north and south edges, where the
  # router reaches their M5 pins from M6. Straps there shorted the pin vias. Obstructions
  # in a band along each edge cut the straps, and are removed once the grid is built.
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set clearance [expr {round(1.5 * $dbu)}]
  set bands {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ni $partitions} {
      continue
    }
    set box [$inst getBBox]
    foreach edge [list [$box yMin] [$box yMax]] {
      foreach layer {M5 M6} {
        lappend bands [odb::dbObstruction_create $block [[ord::get_db_tech] findLayer $layer] \
          [$box xMin] [expr {$edge - $clearance}] [$box xMax] [expr {$edge + $clearance}]]
      }
    }
  }
}

pdngen

if {$supply_style ne "partition"} {
  foreach band $bands {
    odb::dbObstruction_destroy $band
  }

  # Centre straps. The partitions' M5 straps reach the top at their pins alone, and the
  # static drop analysis loads each partition at the middle of every pin, so a pair of M6
  # straps crosses each partition's middle, joined to its M5 pins below and to the M7 straps
  # above by the vias that the grid already uses at those crossings.
  set block [ord::get_db_block]
  set tech [ord::get_db_tech]
  set m5 [$tech findLayer M5]
  set m6 [$tech findLayer M6]
  set m7 [$tech findLayer M7]
  set width [expr {round(0.544 * $dbu)}]
  set gap [expr {round($centre_strap_gap * $dbu)}]

  # Find the grid's vias for M5 pin to M6 strap and M6 to M7 strap
  set via_count {}
  foreach net_name {VDD VSS} {
    foreach swire [[$block findNet $net_name] getSWires] {
      foreach sbox [$swire getWires] {
        if {[$sbox isVia]} {
          set via [expr {[$sbox getBlockVia] ne "NULL" ? [$sbox getBlockVia] : [$sbox getTechVia]}]
          dict incr via_count [list [[$via getBottomLayer] getName] [$via getName] $via]
        }
      }
    }
  }
  foreach bottom {M5 M6} {
    set best 0
    dict for {key count} $via_count {
      lassign $key layer name via
      if {$layer eq $bottom && $count > $best} {
        set best $count
        set centre_via($bottom) $via
      }
    }
    if {$best == 0} {
      error "no grid via from $bottom to the layer above"
    }
  }

  set centre_vias 0
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ni $partitions} {
      continue
    }
    set box [$inst getBBox]
    set middle [expr {([$box yMin] + [$box yMax]) / 2}]

    # The grid's own M6 straps cross the partition too. The pair goes into the free gap
    # between them nearest the middle, a strap width clear of each: a pair laid over a grid
    # strap of the other net shorts the supplies and breaks the M6 and via spacing rules.
    set taken {}
    foreach net_name {VDD VSS} {
      foreach swire [[$block findNet $net_name] getSWires] {
        foreach sbox [$swire getWires] {
          if {[$sbox isVia] || [$sbox getTechLayer] ne $m6} {
            continue
          }
          if {[$sbox xMax] <= [$box xMin] || [$sbox xMin] >= [$box xMax]} {
            continue
          }
          lappend taken [list [$sbox yMin] [$sbox yMax]]
        }
      }
    }
    set half_pair [expr {$gap / 2 + $width}]
    set best_centre {}
    set previous_end [$box yMin]
    foreach interval [concat [lsort -integer -index 0 $taken] [list [list [$box yMax] [$box yMax]]]] {
      lassign $interval start end
      if {$start - $previous_end >= 2 * ($half_pair + $width)} {
        set centre [expr {(($previous_end + $start) / 4) * 2}]
        if {$best_centre eq {} || abs($centre - $middle) < abs($best_centre - $middle)} {
          set best_centre $centre
        }
      }
      set previous_end [expr {max($previous_end, $end)}]
    }
    if {$best_centre eq {}} {
      error "no gap between the grid's M6 straps over [$inst getName] for the centre straps"
    }
    puts [format "Centre straps of %s at y = %.3f um, %.3f um from its middle" [$inst getName] \
      [expr {double($best_centre) / $dbu}] [expr {double($best_centre - $middle) / $dbu}]]
    set middle $best_centre
    foreach net_name {VDD VSS} {
      set net [$block findNet $net_name]
      set swire [lindex [$net getSWires] 0]
      if {$net_name eq "VDD"} {
        set y0 [expr {$middle - $gap / 2 - $width}]
      } else {
        set y0 [expr {$middle + $gap / 2}]
      }
      set y1 [expr {$y0 + $width}]
      set strap_y [expr {($y0 + $y1) / 2}]
      odb::dbSBox_create $swire $m6 [$box xMin] $y0 [$box xMax] $y1 STRIPE

      # Vias down to the partition's M5 pins of the net
      set origin_x [$box xMin]
      set origin_y [$box yMin]
      foreach mterm [[$inst getMaster] getMTerms] {
        if {[$mterm getName] ne $net_name} {
          continue
        }
        foreach mpin [$mterm getMPins] {
          foreach geometry [$mpin getGeometry] {
            if {[$geometry getTechLayer] ne $m5} {
              continue
            }
            if {[$geometry yMin] + $origin_y > $y0 || [$geometry yMax] + $origin_y < $y1} {
              continue
            }
            set pin_x [expr {$origin_x + ([$geometry xMin] + [$geometry xMax]) / 2}]
            odb::dbSBox_create $swire $centre_via(M5) $pin_x $strap_y STRIPE
            incr centre_vias
          }
        }
      }

      # Vias up to the net's M7 straps over the partition
      foreach strap_wire [$net getSWires] {
        foreach sbox [$strap_wire getWires] {
          if {[$sbox isVia] || [$sbox getTechLayer] ne $m7} {
            continue
          }
          if {[$sbox xMin] < [$box xMin] || [$sbox xMax] > [$box xMax] || [$sbox yMin] > $y0 || [$sbox yMax] < $y1} {
            continue
          }
          odb::dbSBox_create $swire $centre_via(M6) [expr {([$sbox xMin] + [$sbox xMax]) / 2}] $strap_y STRIPE
          incr centre_vias
        }
      }
    }
  }
  puts "Centre straps over [llength $partitions] partition masters, $centre_vias vias"
}
