# ==============================================================================
# strap_widen.tcl -- top-metal straps widened over the core
# ==============================================================================

# Sourced by pdn.tcl once the pad straps are drawn. pdngen draws the
# TopMetal1 and TopMetal2 straps 2.2 um wide, as narrow pairs that the pad
# straps can pass, and the grid dropped up to 15.4 mV on VDD and 16.4 mV on
# VSS, 2.65% at the clock cells with both rails against 1.2% (run m3-01).
# The same database with the straps 20 um wide read 1.27% (Brambling power,
# IR section). Neither layer carries a signal, so each strap is widened
# over the core away from its pair, VSS towards lower and VDD towards higher
# coordinates, to at most 28 um and by as much as keeps 5 um from every
# other shape on its layer (TopMetal2 lines over 5 um wide need 5 um beside
# each other over 50 um; TopMetal1 keeps the same; lines over 30 um need
# slits). The via stacks to the rows stay
# where pdngen put them, so the signal layers see no new blockage. Where a
# widened TopMetal1 strap meets a widened TopMetal2 strap of its net, a
# TopVia2 array to the kit's rules joins them beside the crossing's own
# cut.

proc widen_top_straps {target_width} {
  global dbu block tech
  set narrow   [expr {round(2.2 * $dbu)}]
  set clear    [expr {5 * $dbu}]
  set grow_max [expr {round($target_width * $dbu) - $narrow}]
  set core     [$block getCoreArea]
  set core_box [list [$core xMin] [$core yMin] [$core xMax] [$core yMax]]
  set added    {}
  set widened  0
  set grown    {}

  # Vertical straps on TopMetal1 (axis 0 across), horizontal on TopMetal2
  foreach {layer_name axis} {TopMetal1 0 TopMetal2 1} {
    set layer [$tech findLayer $layer_name]
    set grown  {}
    set shapes {}
    foreach name {VDD VSS} {
      foreach box [shapes_on [$block findNet $name] $layer] {
        lappend shapes [list $name {*}$box]
      }
    }
    set candidates {}
    foreach name {VDD VSS} {
      foreach swire [[$block findNet $name] getSWires] {
        foreach box [$swire getWires] {
          if {[$box isVia] || [$box getTechLayer] ne $layer} {
            continue
          }
          set box [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
          set across [expr {[lindex $box [expr {$axis + 2}]] - [lindex $box $axis]}]
          set along  [expr {[lindex $box [expr {3 - $axis}]] - [lindex $box [expr {1 - $axis}]]}]
          if {$across == $narrow && $along > 100 * $dbu} {
            lappend candidates [list $name {*}$box]
          }
        }
      }
    }
    foreach candidate [lsort -integer -index [expr {1 + $axis}] $candidates] {
      lassign $candidate name x0 y0 x1 y1
      set box [list $x0 $y0 $x1 $y1]
      # Extent along the strap, inside the core
      set a0 [expr {max([lindex $box [expr {1 - $axis}]], [lindex $core_box [expr {1 - $axis}]])}]
      set a1 [expr {min([lindex $box [expr {3 - $axis}]], [lindex $core_box [expr {3 - $axis}]])}]
      if {$a1 - $a0 < 50 * $dbu} {
        continue
      }
      set c0 [lindex $box $axis]
      set c1 [lindex $box [expr {$axis + 2}]]
      set up [expr {$name eq "VDD"}]
      set grow $grow_max
      # Room to the nearest other-net shape on the growing side, and to the
      # core's edge
      if {$up} {
        set grow [expr {min($grow, [lindex $core_box [expr {$axis + 2}]] - $c1)}]
      } else {
        set grow [expr {min($grow, $c0 - [lindex $core_box $axis])}]
      }
      foreach shape [concat $shapes $grown] {
        lassign $shape other s0 t0 s1 t1
        set shape_box [list $s0 $t0 $s1 $t1]
        set b0 [lindex $shape_box [expr {1 - $axis}]]
        set b1 [lindex $shape_box [expr {3 - $axis}]]
        if {$b1 <= $a0 - $clear || $b0 >= $a1 + $clear} {
          continue
        }
        set d0 [lindex $shape_box $axis]
        set d1 [lindex $shape_box [expr {$axis + 2}]]
        # The strap itself and its vias. Shapes of its own net keep their
        # distance too, so that no merged line reaches the 30 um at which
        # the kit asks for slits.
        if {$other eq $name && $d0 >= $c0 && $d1 <= $c1} {
          continue
        }
        # A narrow strap of the other net grows towards this one: each
        # takes half of the room between them.
        set share [expr {$other ne $name && $d1 - $d0 == $narrow ? 2 : 1}]
        if {$up && $d1 > $c1} {
          set grow [expr {min($grow, ($d0 - $c1 - $clear) / $share)}]
        } elseif {!$up && $d0 < $c0} {
          set grow [expr {min($grow, ($c0 - $d1 - $clear) / $share)}]
        }
      }
      # On a 10 nm grid, so that the pieces and the arrays' cuts stay on
      # the kit's 5 nm manufacturing grid
      set grow [expr {($grow / 10) * 10}]
      if {$grow < 2 * $dbu} {
        continue
      }
      if {$up} {
        set n0 $c1
        set n1 [expr {$c1 + $grow}]
      } else {
        set n0 [expr {$c0 - $grow}]
        set n1 $c0
      }
      if {$axis == 0} {
        set piece [list $n0 $a0 $n1 $a1]
      } else {
        set piece [list $a0 $n0 $a1 $n1]
      }
      lappend grown [list $name {*}$piece]
      dict lappend added $layer_name [list $name {*}$piece $c0 $c1]
      incr widened
    }
  }

  # Draw the added pieces
  set swires {}
  foreach name {VDD VSS} {
    dict set swires $name [odb::dbSWire_create [$block findNet $name] ROUTED]
  }
  dict for {layer_name pieces} $added {
    set layer [$tech findLayer $layer_name]
    foreach piece $pieces {
      lassign $piece name x0 y0 x1 y1
      odb::dbSBox_create [dict get $swires $name] $layer $x0 $y0 $x1 $y1 STRIPE
    }
  }

  # TopVia2 arrays where an added TopMetal1 piece meets an added TopMetal2
  # piece of its net, 0.5 um clear of the pieces' original straps, so that
  # the crossing's own cut keeps its spacing.
  set margin [expr {round(0.5 * $dbu)}]
  set arrays 0
  if {[dict exists $added TopMetal1] && [dict exists $added TopMetal2]} {
    foreach vertical [dict get $added TopMetal1] {
      lassign $vertical name vx0 vy0 vx1 vy1
      foreach horizontal [dict get $added TopMetal2] {
        lassign $horizontal other hx0 hy0 hx1 hy1
        if {$other ne $name} {
          continue
        }
        set x0 [expr {max($vx0, $hx0)}]
        set x1 [expr {min($vx1, $hx1)}]
        set y0 [expr {max($vy0, $hy0)}]
        set y1 [expr {min($vy1, $hy1)}]
        if {$name eq "VDD"} {
          set x0 [expr {$x0 + $margin}]
          set y0 [expr {$y0 + $margin}]
        } else {
          set x1 [expr {$x1 - $margin}]
          set y1 [expr {$y1 - $margin}]
        }
        if {$x1 - $x0 < 2 * $dbu || $y1 - $y0 < 2 * $dbu} {
          continue
        }
        # An array spans 1.96 um a cut less 0.06 um, a multiple of 20 nm, so
        # a centre on the 10 nm grid keeps every cut on it.
        set via [tv2_array [expr {$x1 - $x0 - 20}] [expr {$y1 - $y0 - 20}]]
        if {$via eq "NULL"} {
          continue
        }
        set cx [expr {(($x0 + $x1) / 20) * 10}]
        set cy [expr {(($y0 + $y1) / 20) * 10}]
        odb::dbSBox_create [dict get $swires $name] $via $cx $cy STRIPE
        incr arrays
      }
    }
  }
  puts "top straps widened: $widened, TopVia2 arrays added: $arrays"
  return $widened
}
