# ==============================================================================
# pad_vias.tcl -- supply pad strap vias clear of the grid's own cuts
# ==============================================================================

# A pad strap crosses its ring leg where a 2.2 um core strap of the same net
# may end on the leg with its own TopVia2 array. The strap's array, drawn over
# the whole crossing, then overlaps those cuts on another grid (TV2.a and
# TV2.b at seven of the ten pads on the grid stage's layout). Such an array
# is replaced by single cuts on its own grid, leaving out every cut within
# the TopVia2 spacing of another cut. The metal of strap and leg covers the
# gaps between the single cuts' enclosures.

proc tv2_cuts {via_box cut_layer} {
  set via [$via_box getBlockVia]
  if {$via eq "NULL"} {
    set via [$via_box getTechVia]
  }
  lassign [$via_box getViaXY] ox oy
  set cuts {}
  foreach box [$via getBoxes] {
    if {[$box getTechLayer] eq $cut_layer} {
      lappend cuts [list [expr {[$box xMin] + $ox}] [expr {[$box yMin] + $oy}] \
                         [expr {[$box xMax] + $ox}] [expr {[$box yMax] + $oy}]]
    }
  }
  return $cuts
}

proc split_pad_vias {} {
  set block [ord::get_db_block]
  set tech  [ord::get_db_tech]
  set dbu   [$block getDbUnitsPerMicron]
  set cut_layer [$tech findLayer TopVia2]
  set space [expr {round(1.06 * $dbu)}]
  set core  [$block getCoreArea]

  # Every TopVia2 cut of the core nets, with the via box that holds it
  set owners {}
  set all_cuts {}
  foreach name {VDD VSS} {
    foreach swire [[$block findNet $name] getSWires] {
      foreach box [$swire getWires] {
        if {![$box isVia]} {
          continue
        }
        foreach cut [tv2_cuts $box $cut_layer] {
          lappend all_cuts $cut
          lappend owners $box
        }
      }
    }
  }

  set single [$block findVia pad_tv2_1x1]
  set replaced 0
  set kept 0
  set dropped 0
  foreach name {VDD VSS} {
    foreach swire [[$block findNet $name] getSWires] {
      foreach box [$swire getWires] {
        if {![$box isVia] || [$box getBlockVia] eq "NULL" || ![string match pad_tv2_* [[$box getBlockVia] getName]]} {
          continue
        }
        # The pad straps end on the ring, outside the core; the arrays of
        # the same kind inside it join widened core straps (strap_widen.tcl)
        # and keep their own spacing.
        lassign [$box getViaXY] via_x via_y
        if {$via_x > [$core xMin] && $via_x < [$core xMax] && $via_y > [$core yMin] && $via_y < [$core yMax]} {
          continue
        }
        set own [tv2_cuts $box $cut_layer]
        set bound_x0 [tcl::mathfunc::min {*}[lmap cut $own {lindex $cut 0}]]
        set bound_y0 [tcl::mathfunc::min {*}[lmap cut $own {lindex $cut 1}]]
        set bound_x1 [tcl::mathfunc::max {*}[lmap cut $own {lindex $cut 2}]]
        set bound_y1 [tcl::mathfunc::max {*}[lmap cut $own {lindex $cut 3}]]
        set others {}
        foreach cut $all_cuts owner $owners {
          lassign $cut a0 b0 a1 b1
          if {$owner ne $box && $a0 < $bound_x1 + $space && $a1 > $bound_x0 - $space && \
              $b0 < $bound_y1 + $space && $b1 > $bound_y0 - $space} {
            lappend others $cut
          }
        }
        set clear {}
        foreach cut $own {
          lassign $cut x0 y0 x1 y1
          set near 0
          foreach other $others {
            lassign $other a0 b0 a1 b1
            if {$a0 < $x1 + $space && $a1 > $x0 - $space && $b0 < $y1 + $space && $b1 > $y0 - $space} {
              set near 1
              break
            }
          }
          if {!$near} {
            lappend clear $cut
          }
        }
        if {[llength $clear] == [llength $own]} {
          continue
        }
        if {$single eq "NULL"} {
          set single [odb::dbVia_create $block pad_tv2_1x1]
          set params [odb::dbViaParams]
          $params setBottomLayer [$tech findLayer TopMetal1]
          $params setCutLayer $cut_layer
          $params setTopLayer [$tech findLayer TopMetal2]
          $params setXCutSize [expr {round(0.90 * $dbu)}]
          $params setYCutSize [expr {round(0.90 * $dbu)}]
          foreach setter {setXTopEnclosure setYTopEnclosure setXBottomEnclosure setYBottomEnclosure} {
            $params $setter [expr {round(0.50 * $dbu)}]
          }
          $params setNumCutCols 1
          $params setNumCutRows 1
          $single setViaParams $params
        }
        foreach cut $clear {
          lassign $cut x0 y0 x1 y1
          odb::dbSBox_create $swire $single [expr {($x0 + $x1) / 2}] [expr {($y0 + $y1) / 2}] STRIPE
        }
        incr kept [llength $clear]
        incr dropped [expr {[llength $own] - [llength $clear]}]
        odb::dbSBox_destroy $box
        incr replaced
      }
    }
  }
  puts "pad strap vias: $replaced arrays redrawn as $kept single cuts, $dropped cuts left out"
  return $replaced
}
