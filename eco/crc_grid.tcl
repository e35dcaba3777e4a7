# ==============================================================================
# crc_grid.tcl -- rail via stacks beside the worst clock cells
# ==============================================================================

source $::env(FLOW_DIR)/scripts/setup.tcl

set_thread_count 8

read_stage crc_fix

set block   [ord::get_db_block]
set tech    [ord::get_db_tech]
set dbu     [$block getDbUnitsPerMicron]
set reports $build_dir/reports
source $::env(ECO_DIR)/crc_wires.tcl

# Release 1.0's clock cells within 0.4 mV of the drop limit, unless
# CRC_GRID_CELLS names others
set cells [expr {[info exists ::env(CRC_GRID_CELLS)] && $::env(CRC_GRID_CELLS) ne "" ? $::env(CRC_GRID_CELLS) :
                 {clkbuf_2_3_0_pad_clk_in clkbuf_3_1_0_pad_clk_in_regs clkbal_grt_18732926}}]

# Clearance round each new shape. On Metal2 to Metal5, the technology LEF's
# spacing table at its longest parallel run: 0.21 um where both shapes are
# under 0.39 um wide, 0.24 um where one is wider, 0.60 um where one is 10 um
# wide or more. On the cuts, 0.30 um, over the cut spacing of the
# adjacent-cut rule (0.29 um). Window: how far from the cell a stack may
# stand.
set cut_clearance [expr {round(0.30 * $dbu)}]
proc metal_space {w1 w2} {
  global dbu
  set wide [expr {max($w1, $w2)}]
  if {$wide >= round(10.0 * $dbu)} {
    return [expr {round(0.60 * $dbu)}]
  }
  if {$wide >= round(0.39 * $dbu)} {
    return [expr {round(0.24 * $dbu)}]
  }
  return [expr {round(0.21 * $dbu)}]
}
set reach     [expr {round(40.0 * $dbu)}]
set step      [expr {round(0.05 * $dbu)}]

# The grid stage's stack, bottom up, by the names that pdngen gave its vias
set stack_vias {via1_2_2200_440_1_5_410_410 via2_3_2200_440_1_5_410_410 via3_4_2200_440_1_5_410_410
                via4_5_2200_440_1_5_410_410 via5_6_2200_440_1_2_840_840}
foreach name $stack_vias {
  if {[$block findVia $name] eq "NULL"} {
    utl::error FLW 150 "crc_grid: the grid's via $name is not in the database"
  }
}
set checked_layers {Metal2 Via1 Metal3 Via2 Metal4 Via3 Metal5 Via4 TopVia1 TopMetal1}

# Shapes of one stack centred on (x, y): {layer x1 y1 x2 y2}, the Metal5
# patch included (1.93 x 0.62 um, as the grid stage drew it).
proc stack_shapes {x y} {
  global block stack_vias dbu
  set shapes {}
  foreach name $stack_vias {
    foreach box [[$block findVia $name] getBoxes] {
      lappend shapes [list [[$box getTechLayer] getName] \
        [expr {$x + [$box xMin]}] [expr {$y + [$box yMin]}] [expr {$x + [$box xMax]}] [expr {$y + [$box yMax]}]]
    }
  }
  set half_w [expr {round(0.965 * $dbu)}]
  set half_h [expr {round(0.31 * $dbu)}]
  lappend shapes [list Metal5 [expr {$x - $half_w}] [expr {$y - $half_h}] [expr {$x + $half_w}] [expr {$y + $half_h}]]
  return $shapes
}

# ------------------------------------------------------------------------------
# Obstacles in a window
# ------------------------------------------------------------------------------

# Every shape on the checked layers within the window, as {layer x1 y1 x2 y2
# net}: signal wires, special wires (vias cut by cut), instance pins and
# obstructions. The stack's own net counts only with its cuts.
proc obstacles {x1 y1 x2 y2 own} {
  global block checked_layers
  set ::found {}
  set ::window [list $x1 $y1 $x2 $y2]
  proc keep {layer bx1 by1 bx2 by2 net} {
    global checked_layers
    lassign $::window x1 y1 x2 y2
    if {$bx2 < $x1 || $bx1 > $x2 || $by2 < $y1 || $by1 > $y2} {
      return
    }
    set name [$layer getName]
    if {$name ni $checked_layers} {
      return
    }
    lappend ::found [list $name $bx1 $by1 $bx2 $by2 $net]
  }
  proc keep_via {net via x y} {
    foreach box [$via getBoxes] {
      keep [$box getTechLayer] [expr {$x + [$box xMin]}] [expr {$y + [$box yMin]}] \
        [expr {$x + [$box xMax]}] [expr {$y + [$box yMax]}] $net
    }
  }
  foreach net [$block getNets] {
    set name [$net getName]
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      wire_shapes $wire [list keep_segment $name] [list keep_via $name]
    }
    foreach swire [$net getSWires] {
      foreach box [$swire getWires] {
        if {[$box xMax] < $x1 || [$box xMin] > $x2 || [$box yMax] < $y1 || [$box yMin] > $y2} {
          continue
        }
        if {[$box isVia]} {
          set via [$box getBlockVia]
          if {$via eq "NULL"} {
            set via [$box getTechVia]
          }
          lassign [$box getViaXY] vx vy
          keep_via $name $via $vx $vy
        } else {
          keep [$box getTechLayer] [$box xMin] [$box yMin] [$box xMax] [$box yMax] $name
        }
      }
    }
  }
  foreach inst [$block getInsts] {
    set bbox [$inst getBBox]
    if {[$bbox xMax] < $x1 || [$bbox xMin] > $x2 || [$bbox yMax] < $y1 || [$bbox yMin] > $y2} {
      continue
    }
    set transform [$inst getTransform]
    foreach mterm [[$inst getMaster] getMTerms] {
      set iterm [$inst getITerm $mterm]
      set net [expr {[$iterm getNet] eq "NULL" ? "[$inst getName]/[$mterm getName]" : [[$iterm getNet] getName]}]
      foreach mpin [$mterm getMPins] {
        foreach geometry [$mpin getGeometry] {
          if {[$geometry getTechLayer] eq "NULL"} {
            continue
          }
          keep_geometry $transform $geometry $net
        }
      }
    }
    foreach geometry [[$inst getMaster] getObstructions] {
      if {[$geometry getTechLayer] eq "NULL"} {
        continue
      }
      keep_geometry $transform $geometry [$inst getName]/OBS
    }
  }
  set kept {}
  foreach entry $::found {
    set net [lindex $entry 5]
    if {$net eq $own && ![string match *Via* [lindex $entry 0]]} {
      continue
    }
    lappend kept $entry
  }
  return $kept
}

# A master's box through the instance's transform
proc keep_geometry {transform geometry net} {
  set p [odb::new_Point [$geometry xMin] [$geometry yMin]]
  set q [odb::new_Point [$geometry xMax] [$geometry yMax]]
  $transform apply $p
  $transform apply $q
  keep [$geometry getTechLayer] [expr {min([$p getX], [$q getX])}] [expr {min([$p getY], [$q getY])}] \
    [expr {max([$p getX], [$q getX])}] [expr {max([$p getY], [$q getY])}] $net
}

proc keep_segment {net layer x1 y1 x2 y2} {
  keep $layer $x1 $y1 $x2 $y2 $net
}

# The first obstacle within the clearance of a stack at (x, y), or "".
proc blocked_by {x y found} {
  global cut_clearance
  foreach shape [stack_shapes $x $y] {
    lassign $shape layer sx1 sy1 sx2 sy2
    set cut [string match *Via* $layer]
    set width [expr {min($sx2 - $sx1, $sy2 - $sy1)}]
    foreach entry $found {
      lassign $entry other ox1 oy1 ox2 oy2 net
      if {$other ne $layer} {
        continue
      }
      set space [expr {$cut ? $cut_clearance : [metal_space $width [expr {min($ox2 - $ox1, $oy2 - $oy1)}]]}]
      if {$ox1 < $sx2 + $space && $ox2 > $sx1 - $space && \
          $oy1 < $sy2 + $space && $oy2 > $sy1 - $space} {
        return "$net on $layer"
      }
    }
  }
  return ""
}

# ------------------------------------------------------------------------------
# A stack on each rail of each cell
# ------------------------------------------------------------------------------

set placed {}
set channel [open $reports/crc_grid.rpt w]
puts $channel "# Via stacks, Metal1 to TopMetal1, added beside clock cells (eco/crc_grid.tcl)"
puts $channel [format "%-32s %-4s %10s %10s %9s" cell net x_um y_um from_cell]
foreach name $cells {
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    utl::error FLW 151 "crc_grid: cell $name is not in the database"
  }
  set bbox [$inst getBBox]
  set centre_x [expr {([$bbox xMin] + [$bbox xMax]) / 2}]
  foreach net_name {VDD VSS} {
    set net [$block findNet $net_name]
    # The cell's rail of this net: a Metal1 special wire along its lower or
    # upper edge that spans the cell.
    set rail ""
    set tm1 {}
    foreach swire [$net getSWires] {
      foreach box [$swire getWires] {
        if {[$box isVia]} {
          continue
        }
        set layer [[$box getTechLayer] getName]
        if {$layer eq "Metal1" && [$box xMin] <= [$bbox xMin] && [$box xMax] >= [$bbox xMax] && \
            ([$box yMin] <= [$bbox yMin] && [$box yMax] >= [$bbox yMin] || \
             [$box yMin] <= [$bbox yMax] && [$box yMax] >= [$bbox yMax])} {
          set rail [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        }
        if {$layer eq "TopMetal1" && [$box xMax] > $centre_x - $reach && [$box xMin] < $centre_x + $reach} {
          lappend tm1 [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        }
      }
    }
    if {$rail eq ""} {
      utl::error FLW 152 "crc_grid: $name has no $net_name rail on Metal1"
    }
    lassign $rail rx1 ry1 rx2 ry2
    set y [expr {($ry1 + $ry2) / 2}]
    # A stack that this stage put on the same rail within reach serves the
    # cell too (a cell beside one named before it).
    set shared ""
    foreach entry $placed {
      lassign $entry other other_net px py
      if {$other_net eq $net_name && $py == $y && abs($px - $centre_x) <= $reach} {
        set shared $entry
        break
      }
    }
    if {$shared ne ""} {
      lassign $shared other - px py
      puts $channel [format "%-32s %-4s %10.3f %10.3f %9.3f  (the stack of %s)" $name $net_name [expr {$px / double($dbu)}] \
        [expr {$py / double($dbu)}] [expr {abs($px - $centre_x) / double($dbu)}] $other]
      puts [format "crc_grid: the %s stack of %s, %.3f um from its centre, serves %s" $net_name $other \
        [expr {abs($px - $centre_x) / double($dbu)}] $name]
      continue
    }
    # Centres under a TopMetal1 shape of the net, its via wholly inside it
    set tm1_half [expr {round(1.10 * $dbu)}]
    set tm1_half_y [expr {round(0.63 * $dbu)}]
    set candidates {}
    foreach box $tm1 {
      lassign $box tx1 ty1 tx2 ty2
      if {$ty1 > $y - $tm1_half_y || $ty2 < $y + $tm1_half_y} {
        continue
      }
      for {set x [expr {$tx1 + $tm1_half}]} {$x <= $tx2 - $tm1_half} {incr x $step} {
        if {$x - round(0.965 * $dbu) >= $rx1 && $x + round(0.965 * $dbu) <= $rx2 && abs($x - $centre_x) <= $reach} {
          lappend candidates [list [expr {abs($x - $centre_x)}] $x]
        }
      }
    }
    set found [obstacles [expr {$centre_x - $reach - 2 * $dbu}] [expr {$y - 2 * $dbu}] \
                         [expr {$centre_x + $reach + 2 * $dbu}] [expr {$y + 2 * $dbu}] $net_name]
    foreach entry $placed {
      lassign $entry - - px py
      foreach shape [stack_shapes $px $py] {
        lassign $shape layer sx1 sy1 sx2 sy2
        if {[string match *Via* $layer]} {
          lappend found [list $layer $sx1 $sy1 $sx2 $sy2 new_stack]
        }
      }
    }
    set chosen ""
    set first_block ""
    foreach candidate [lsort -integer -index 0 $candidates] {
      set x [lindex $candidate 1]
      set reason [blocked_by $x $y $found]
      if {$reason eq ""} {
        set chosen $x
        break
      }
      if {$first_block eq ""} {
        set first_block $reason
      }
    }
    # A rail without room keeps its grid as it is; the clock-cell drop check
    # judges the outcome.
    if {$chosen eq ""} {
      set why "no room within [expr {$reach / $dbu}] um: [llength $candidates] places, the nearest blocked by $first_block"
      puts $channel [format "%-32s %-4s %10s %10s %9s  (%s)" $name $net_name - [format %.3f [expr {$y / double($dbu)}]] - $why]
      utl::warn FLW 153 "crc_grid: no stack on the $net_name rail of $name, $why"
      continue
    }
    set swire [odb::dbSWire_create $net ROUTED]
    foreach via_name $stack_vias {
      odb::dbSBox_create $swire [$block findVia $via_name] $chosen $y STRIPE
    }
    set half_w [expr {round(0.965 * $dbu)}]
    set half_h [expr {round(0.31 * $dbu)}]
    odb::dbSBox_create $swire [$tech findLayer Metal5] [expr {$chosen - $half_w}] [expr {$y - $half_h}] \
      [expr {$chosen + $half_w}] [expr {$y + $half_h}] STRIPE
    lappend placed [list $name $net_name $chosen $y]
    puts $channel [format "%-32s %-4s %10.3f %10.3f %9.3f" $name $net_name [expr {$chosen / double($dbu)}] \
      [expr {$y / double($dbu)}] [expr {abs($chosen - $centre_x) / double($dbu)}]]
    puts [format "crc_grid: stack on the %s rail of %s at (%.3f, %.3f), %.3f um from its centre" \
      $net_name $name [expr {$chosen / double($dbu)}] [expr {$y / double($dbu)}] [expr {abs($chosen - $centre_x) / double($dbu)}]]
  }
}
close $channel

global_connect
check_supplies

# ------------------------------------------------------------------------------
# The router's checker round each stack
# ------------------------------------------------------------------------------

# One session, one check over the bounding box of all stacks would cover
# most of the die: each stack gets a box of its own, all in this session,
# which changes no wiring after the first check.
set markers 0
set index 0
foreach entry $placed {
  lassign $entry name net_name x y
  set margin [expr {5 * $dbu}]
  drt::check_drc -box [list [expr {$x - $margin}] [expr {$y - $margin}] [expr {$x + $margin}] [expr {$y + $margin}]] \
    -output_file $reports/crc_grid_drc_$index.rpt -marker_name crc_grid_$index
  set category [$block findMarkerCategory crc_grid_$index]
  if {$category eq "NULL"} {
    utl::error FLW 154 "crc_grid: the checker made no marker category for the stack of $name ($net_name)"
  }
  set count [$category getMarkerCount]
  puts "crc_grid: checker round the $net_name stack of $name: $count markers"
  incr markers $count
  incr index
}
if {$markers} {
  utl::error FLW 155 "crc_grid: $markers router markers round the new stacks, see $reports/crc_grid_drc_*.rpt"
}

write_stage crc_grid
