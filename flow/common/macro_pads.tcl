# Supply via pads on macros

# The grid's M4 to M5 vias on a macro's M4 supply bars have pads exactly as tall as the bar and
# as wide as the M5 strap (0.216 x 0.096 um). Inside the macro's own layout each pad merges
# with its bar, but where a layout check sees the pad without the macro's metal (the top's
# check, for the memories inside a partition), a pad under 0.481 um wide breaks M4.W.3. Each
# pad is widened along its bar to 0.504 um, and shifted inward at a bar's end so that it never
# leaves the bar.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set m4 [[ord::get_db_tech] findLayer M4]
set pad_width [expr {round(0.504 * $dbu)}]

# Macros and their M4 supply bars
set macros {}
set bars {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  lappend macros $inst
  set transform [$inst getTransform]
  foreach mterm [[$inst getMaster] getMTerms] {
    if {[$mterm getSigType] ni {POWER GROUND}} {
      continue
    }
    foreach mpin [$mterm getMPins] {
      foreach geometry [$mpin getGeometry] {
        if {[$geometry getTechLayer] ne $m4} {
          continue
        }
        set rect [odb::Rect [$geometry xMin] [$geometry yMin] [$geometry xMax] [$geometry yMax]]
        $transform apply $rect
        lappend bars [list [$mterm getName] [$rect xMin] [$rect yMin] [$rect xMax] [$rect yMax]]
      }
    }
  }
}

# Supply vias from M4 that stand on a bar, with the pad's shift that keeps it on the bar
proc pad_shift {net_name center_x center_y half_width enclosure bars} {
  foreach bar $bars {
    lassign $bar pin x0 y0 x1 y1
    if {$pin ne $net_name || $center_y <= $y0 || $center_y >= $y1 || $center_x <= $x0 || $center_x >= $x1} {
      continue
    }
    foreach shift [list 0 $enclosure [expr {-$enclosure}]] {
      if {$center_x + $shift - $half_width >= $x0 && $center_x + $shift + $half_width <= $x1} {
        return $shift
      }
    }
    error "the supply via at [expr {double($center_x) / 1000}] [expr {double($center_y) / 1000}] stands too near its bar's end for a wide pad"
  }
  return ""
}

set widened {}
set moved {}
foreach net_name {VDD VSS} {
  foreach swire [[$block findNet $net_name] getSWires] {
    foreach sbox [$swire getWires] {
      if {![$sbox isVia] || [$sbox getBlockVia] eq "NULL"} {
        continue
      }
      set via [$sbox getBlockVia]
      if {[$via getBottomLayer] ne $m4} {
        continue
      }
      set center_x [expr {([$sbox xMin] + [$sbox xMax]) / 2}]
      set center_y [expr {([$sbox yMin] + [$sbox yMax]) / 2}]
      set params [$via getViaParams]
      set cut_span [expr {[$params getXCutSize] * [$params getNumCutCols] \
                          + [$params getXCutSpacing] * ([$params getNumCutCols] - 1)}]
      set enclosure [expr {($pad_width - $cut_span) / 2}]
      set shift [pad_shift $net_name $center_x $center_y [expr {$pad_width / 2}] $enclosure $bars]
      if {$shift eq ""} {
        continue
      }

      # One wide copy of each via for each shift
      set key [list [$via getName] $shift]
      if {![dict exists $widened $key]} {
        $params setXBottomEnclosure $enclosure
        $params setXBottomOffset $shift
        set name [format "%s_pad%s" [$via getName] [expr {$shift < 0 ? "w" : ($shift > 0 ? "e" : "")}]]
        set wide [odb::dbVia_create $block $name]
        $wide setViaGenerateRule [$via getViaGenerateRule]
        $wide setViaParams $params
        dict set widened $key $wide
      }
      lappend moved [list $swire [dict get $widened $key] $center_x $center_y [$sbox getWireShapeType] $sbox]
    }
  }
}

# Swap each via for its wide copy
foreach entry $moved {
  lassign $entry swire wide center_x center_y shape sbox
  odb::dbSBox_destroy $sbox
  odb::dbSBox_create $swire $wide $center_x $center_y $shape
}
puts "Supply via pads widened on macros' bars: [llength $moved] vias, [dict size $widened] via kinds"
