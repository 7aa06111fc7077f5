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
}
