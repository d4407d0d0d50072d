# STRAP ENDS
# pdngen places a landing wherever a strap crosses a rail, and ends a strap flush with
# its last cut. Two kinds of end break the deck's rules, so the ends are set here,
# before placement, and the router sees the grid as it is taped out.
# - A strap that lands on the rail along a tile's edge ends one landing inside the
#   tile, and can face one of the tile's own M5 shapes end to end at 30 nm (M5.S.2,
#   40 nm). Such a strap stops at its last landing outside the tile instead. Only the
#   straps that face a shape of the tile's abstract stop short: stopping every strap
#   that enters a tile leaves the edge rails fed only from the channels, and the top's
#   VSS drop rose from 1.29% to 4.31% (top-r5, second sign-off run).
# - Minimum-width M5 straps meet the M6 straps through bar cuts of the strap's width,
#   so M5 encloses a cut only along the strap. A strap that ends flush with a cut
#   leaves it without enclosure on two opposite sides (V5.M5.EN.1, 11 nm), so it runs
#   12 nm past its last cut.
set strap_layer [[$block getTech] findLayer M5]
set cut_enclosure [expr {round(0.011 * [$block getDbUnitsPerMicron])}]
set extension [expr {$cut_enclosure + 1}]
set end_spacing [expr {round(0.040 * [$block getDbUnitsPerMicron])}]
set hard_blocks {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getType] ne "BLOCK"} continue
  if {[$inst getOrient] ne "R0"} {
    utl::error FLW 147 "grid: [$inst getName] is placed [$inst getOrient], and only R0 is handled"
  }
  lassign [$inst getLocation] x0 y0
  set shapes {}
  foreach shape [$master getObstructions] {
    if {[$shape getTechLayer] ne $strap_layer} continue
    lappend shapes [list [expr {[$shape xMin] + $x0}] [expr {[$shape yMin] + $y0}] \
      [expr {[$shape xMax] + $x0}] [expr {[$shape yMax] + $y0}]]
  }
  lappend hard_blocks [list [$inst getBBox] $shapes]
}

# Whether a block shape lies within the end-to-end spacing of a strap end, from y_lo
# to y_hi, across the strap's width widened by the same spacing.
proc faces_shape {shapes x_lo x_hi y_lo y_hi} {
  foreach shape $shapes {
    lassign $shape sx1 sy1 sx2 sy2
    if {$sx2 <= $x_lo - $::end_spacing || $sx1 >= $x_hi + $::end_spacing} continue
    if {$sy2 <= $y_lo || $sy1 >= $y_hi} continue
    return 1
  }
  return 0
}

proc via_layers {box} {
  set via [$box getTechVia]
  if {$via eq "NULL"} { set via [$box getBlockVia] }
  return [list [[$via getBottomLayer] getName] [[$via getTopLayer] getName]]
}

proc remake_strap {swire strap y_min y_max} {
  set made [odb::dbSBox_create $swire [$strap getTechLayer] [$strap xMin] $y_min [$strap xMax] $y_max \
    [$strap getWireShapeType]]
  odb::dbSBox_destroy $strap
  return $made
}

set cut_back 0
set extended 0
foreach net_name {VDD VSS} {
  set net [$block findNet $net_name]
  foreach swire [$net getSWires] {
    set straps {}
    set others {}
    foreach box [$swire getWires] {
      if {![$box isVia] && [$box getTechLayer] eq $strap_layer && [$box getWireShapeType] eq "STRIPE"} {
        lappend straps $box
      } else {
        lappend others $box
      }
    }
    foreach strap $straps {
      set x_lo [$strap xMin]
      set x_hi [$strap xMax]
      set on_strap {}
      foreach box $others {
        set x [expr {([$box xMin] + [$box xMax]) / 2}]
        if {$x >= $x_lo && $x <= $x_hi && [$box xMax] - [$box xMin] <= 100} { lappend on_strap $box }
      }
      set y_min [$strap yMin]
      set y_max [$strap yMax]

      # Ends inside a hardened block.
      foreach hard_block $hard_blocks {
        lassign $hard_block outline shapes
        if {$x_hi <= [$outline xMin] || $x_lo >= [$outline xMax]} continue
        if {$y_max > [$outline yMin] && $y_max < [$outline yMin] + 100 && $y_min < [$outline yMin]
            && [faces_shape $shapes $x_lo $x_hi $y_max [expr {$y_max + $end_spacing}]]} {
          set end $y_min
          foreach box $on_strap {
            if {[$box isVia] && [via_layers $box] eq {M4 M5} && [$box yMax] <= [$outline yMin]} {
              set end [expr {max($end, [$box yMax])}]
            }
          }
          foreach box $on_strap {
            set y [expr {([$box yMin] + [$box yMax]) / 2}]
            if {$y > $end && $y <= $y_max} { odb::dbSBox_destroy $box }
          }
          set y_max $end
          set strap [remake_strap $swire $strap $y_min $y_max]
          incr cut_back
        }
        if {$y_min < [$outline yMax] && $y_min > [$outline yMax] - 100 && $y_max > [$outline yMax]
            && [faces_shape $shapes $x_lo $x_hi [expr {$y_min - $end_spacing}] $y_min]} {
          set end $y_max
          foreach box $on_strap {
            if {[$box isVia] && [via_layers $box] eq {M4 M5} && [$box yMin] >= [$outline yMax]} {
              set end [expr {min($end, [$box yMin])}]
            }
          }
          foreach box $on_strap {
            set y [expr {([$box yMin] + [$box yMax]) / 2}]
            if {$y >= $y_min && $y < $end} { odb::dbSBox_destroy $box }
          }
          set y_min $end
          set strap [remake_strap $swire $strap $y_min $y_max]
          incr cut_back
        }
      }

      # Ends on a bar cut to the M6 straps, for straps too narrow to enclose a cut across.
      set new_min $y_min
      set new_max $y_max
      foreach box [$swire getWires] {
        if {![$box isVia] || [via_layers $box] ne {M5 M6}} continue
        if {[$box xMin] < $x_lo || [$box xMax] > $x_hi} continue
        if {$x_hi - $x_lo >= [$box xMax] - [$box xMin] + 2 * $cut_enclosure} continue
        if {[$box yMax] > $y_max - $cut_enclosure && [$box yMax] <= $y_max} {
          set new_max [expr {[$box yMax] + $extension}]
        }
        if {[$box yMin] < $y_min + $cut_enclosure && [$box yMin] >= $y_min} {
          set new_min [expr {[$box yMin] - $extension}]
        }
      }
      if {$new_min != $y_min || $new_max != $y_max} {
        remake_strap $swire $strap $new_min $new_max
        incr extended
      }
    }
  }
}
utl::info FLW 146 "grid: $cut_back straps stop at their last landing outside a hardened block, $extended straps run past their end cuts"
