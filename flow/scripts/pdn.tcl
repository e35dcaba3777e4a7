# ==============================================================================
# pdn.tcl -- core ring, straps and SRAM grid
# ==============================================================================

source $::env(FLOW_DIR)/scripts/setup.tcl

read_stage scan

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

# ------------------------------------------------------------------------------
# Supply connections
# ------------------------------------------------------------------------------

add_global_connection -net VDD   -pin_pattern {^VDD$}       -power
add_global_connection -net VSS   -pin_pattern {^VSS$}       -ground
add_global_connection -net VDD   -pin_pattern {^VDD!$}      -power
add_global_connection -net VDD   -pin_pattern {^VDDARRAY!$} -power
add_global_connection -net VSS   -pin_pattern {^VSS!$}      -ground
add_global_connection -net VDD   -pin_pattern {^vdd$}       -power
add_global_connection -net VSS   -pin_pattern {^vss$}       -ground
add_global_connection -net IOVDD -pin_pattern {^iovdd$}     -power
add_global_connection -net IOVSS -pin_pattern {^iovss$}     -ground
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

# ------------------------------------------------------------------------------
# Core grid
# ------------------------------------------------------------------------------

# The notch is the Metal1 obstruction that the floorplan left.
set core    [$block getCoreArea]
set core_x0 [expr {[$core xMin] / double($dbu)}]
set core_y0 [expr {[$core yMin] / double($dbu)}]
set core_x1 [expr {[$core xMax] / double($dbu)}]
foreach obstruction [$block getObstructions] {
  set box [$obstruction getBBox]
  if {[[$box getTechLayer] getName] eq "Metal1"} {
    set notch_x [expr {[$box xMax] / double($dbu)}]
    set notch_y [expr {[$box yMin] / double($dbu) - 1}]
  }
}

# pdngen rings and straps only a rectangle. TopMetal obstructions over the
# notch, 50 um back from its inner edges, cut the ring and the straps there,
# and a pair of 10 um straps along each inner edge closes the ring round the L.
set tech      [ord::get_db_tech]
set die       [$block getDieArea]
set ring_band 50
set notch_obstructions {}
foreach layer {TopMetal1 TopMetal2} {
  lappend notch_obstructions [odb::dbObstruction_create $block [$tech findLayer $layer] \
    [$die xMin] [expr {round(($notch_y + $ring_band) * $dbu)}] \
    [expr {round(($notch_x - $ring_band) * $dbu)}] [$die yMax]]
}

define_pdn_grid -name core -voltage_domains CORE
add_pdn_ring -grid core -layers {TopMetal1 TopMetal2} -widths 10.0 -spacings 5.0 \
  -core_offsets 5.0
add_pdn_stripe -grid core -layer TopMetal1 -width 10.0 -spacing 5.0 -pitch 100.0 \
  -offset [expr {$notch_x - $core_x0 - 25}] -number_of_straps 2 -extend_to_core_ring
add_pdn_stripe -grid core -layer TopMetal2 -width 10.0 -spacing 5.0 -pitch 100.0 \
  -offset [expr {$notch_y - $core_y0 + 10}] -number_of_straps 2 -extend_to_core_ring

# Straps run as power and ground pairs every 75.6 um, set off so that none
# comes within 18 um of the inner ring legs. The ring legs along the notch's
# east edge also feed the rows of the spine. The Metal5 pairs lie inside rows,
# clear of the Metal1 rails, so that the rails' via stacks pass beside them.
set pitch   75.60
set spacing 10.00
set offset_x [expr {fmod($notch_x - $core_x0 - 17.5 - $pitch / 2, $pitch) - 6.1}]
set offset_y [expr {fmod($notch_y - $core_y0 + 17.5 - $pitch / 2, $pitch) - 6.1}]

add_pdn_stripe -grid core -layer Metal1    -width 0.44 -followpins -extend_to_core_ring
add_pdn_stripe -grid core -layer Metal5    -width 2.00 -spacing 9.34 -pitch $pitch \
  -offset 20.79 -extend_to_core_ring
add_pdn_stripe -grid core -layer TopMetal1 -width 2.20 -spacing $spacing -pitch $pitch \
  -offset $offset_x -extend_to_core_ring
add_pdn_stripe -grid core -layer TopMetal2 -width 2.20 -spacing $spacing -pitch $pitch \
  -offset $offset_y -extend_to_core_ring

# Playback fills the band along the east side and the south-east corner. A
# second set of pairs between the regular ones halves the pitch over the last
# 300 um of the width and the first 300 um of the height.
set playback_band 300
set core_width    [expr {$core_x1 - $core_x0}]
set band_x [expr {$offset_x + $pitch / 2 + $pitch * ceil(($core_width - $playback_band - $offset_x - $pitch / 2) / $pitch)}]
set pairs_x [expr {int(($core_width - $band_x - 2 * 2.20 - $spacing) / $pitch) + 1}]
set pairs_y [expr {int(($playback_band - $offset_y - $pitch / 2) / $pitch) + 1}]

add_pdn_stripe -grid core -layer TopMetal1 -width 2.20 -spacing $spacing -pitch $pitch \
  -offset $band_x -number_of_straps [expr {2 * $pairs_x}] -extend_to_core_ring
add_pdn_stripe -grid core -layer TopMetal2 -width 2.20 -spacing $spacing -pitch $pitch \
  -offset [expr {$offset_y + $pitch / 2}] -number_of_straps [expr {2 * $pairs_y}] -extend_to_core_ring

# Five cuts a rail, as under the 2.2 um straps: full-width stacks under the
# 10 um ring legs took 40% of the spine's Metal2 and Metal4 tracks.
add_pdn_connect -grid core -layers {Metal1 TopMetal1} -max_columns 5
add_pdn_connect -grid core -layers {Metal5 TopMetal1}
add_pdn_connect -grid core -layers {TopMetal1 TopMetal2}

# ------------------------------------------------------------------------------
# SRAM grid
# ------------------------------------------------------------------------------

# The SRAMs bring VDD!, VDDARRAY! and VSS! up as upright Metal4 lines. Metal5
# lines across each macro pick them up and reach the TopMetal1 straps.
# The grid's halo is 1 um inside the 20 um keep-out. At 20 um a row rail
# that ends 0.06 um inside the keep-out lost its vias over 845 um.
define_pdn_grid -name sram -macro -cells $sram_masters -voltage_domains CORE \
  -grid_over_boundary -halo {19 19 19 19}
add_pdn_stripe -grid sram -layer Metal5 -width 3.00 -pitch 30.00 -offset 10.00
add_pdn_connect -grid sram -layers {Metal4 Metal5}
add_pdn_connect -grid sram -layers {Metal5 TopMetal1}

pdngen

foreach obstruction $notch_obstructions {
  odb::dbObstruction_destroy $obstruction
}

# ------------------------------------------------------------------------------
# Supply pads to the core ring
# ------------------------------------------------------------------------------

# pdngen's own pad connections (-connect_to_pads) reached two of the ten core
# supply pads here, because the straps' ends over the ring block its paths.
# Each pad's core-side pin (70 um wide, TopMetal1 and TopMetal2) gets a strap
# to its net's ring leg on the layer that crosses the leg, with vias onto it.
# The grid checker joins no shapes that merely overlap on one layer, so the
# leg's own layer is not used. Pieces that would touch another net's shapes
# on the strap layer are cut out with 5 um of spacing.
set top1 [$tech findLayer TopMetal1]
set top2 [$tech findLayer TopMetal2]
set gap  [expr {5 * $dbu}]

proc shapes_on {net layer} {
  set boxes {}
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {![$box isVia] && [$box getTechLayer] eq $layer} {
        lappend boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      }
    }
  }
  return $boxes
}

# Free intervals of [low, high] once the given intervals are taken out
proc free_intervals {low high taken} {
  set free {}
  set start $low
  foreach interval [lsort -integer -index 0 $taken] {
    lassign $interval a b
    if {$a > $start} {
      lappend free [list $start [expr {min($a, $high)}]]
    }
    set start [expr {max($start, $b)}]
  }
  if {$start < $high} {
    lappend free [list $start $high]
  }
  return $free
}

proc tech_via_fit {width height} {
  global block top1 top2
  set best NULL
  set best_area 0
  foreach via [$block getVias] {
    if {[$via getBottomLayer] ne $top1 || [$via getTopLayer] ne $top2} {
      continue
    }
    set box [$via getBBox]
    set dx [expr {[$box xMax] - [$box xMin]}]
    set dy [expr {[$box yMax] - [$box yMin]}]
    if {$dx <= $width && $dy <= $height && $dx * $dy > $best_area} {
      set best $via
      set best_area [expr {$dx * $dy}]
    }
  }
  return $best
}

set core_box [$block getCoreArea]
set pad_report [open $build_dir/reports/pad_connections.rpt w]
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {$master ni {sg13g2_IOPadVdd sg13g2_IOPadVss}} {
    continue
  }
  set net   [$block findNet [expr {$master eq "sg13g2_IOPadVdd" ? "VDD" : "VSS"}]]
  set other [$block findNet [expr {$master eq "sg13g2_IOPadVdd" ? "VSS" : "VDD"}]]
  set pad [$inst getBBox]
  set inset [expr {5 * $dbu}]

  # Side, the pin's span along it and the pad's inner edge
  if {[$pad xMax] <= [$core_box xMin]} {
    set side west
  } elseif {[$pad xMin] >= [$core_box xMax]} {
    set side east
  } elseif {[$pad yMax] <= [$core_box yMin]} {
    set side south
  } else {
    set side north
  }
  set vertical_side [expr {$side in {west east}}]
  if {$vertical_side} {
    set span [list [expr {[$pad yMin] + $inset}] [expr {[$pad yMax] - $inset}]]
    set edge [expr {$side eq "west" ? [$pad xMax] : [$pad xMin]}]
    set leg_layer $top1
    set cross_layer $top2
  } else {
    set span [list [expr {[$pad xMin] + $inset}] [expr {[$pad xMax] - $inset}]]
    set edge [expr {$side eq "south" ? [$pad yMax] : [$pad yMin]}]
    set leg_layer $top2
    set cross_layer $top1
  }
  lassign $span span_low span_high

    # Ring legs of both nets along this side, as distances from the pad edge
  set legs {}
  foreach candidate [list $net $other] {
    foreach box [shapes_on $candidate $leg_layer] {
      lassign $box x0 y0 x1 y1
      if {$vertical_side} {
        set along [list $y0 $y1]
        set near [expr {$side eq "west" ? $x0 - $edge : $edge - $x1}]
        set far  [expr {$side eq "west" ? $x1 - $edge : $edge - $x0}]
      } else {
        set along [list $x0 $x1]
        set near [expr {$side eq "south" ? $y0 - $edge : $edge - $y1}]
        set far  [expr {$side eq "south" ? $y1 - $edge : $edge - $y0}]
      }
      lassign $along a0 a1
      set covered [expr {min($a1, $span_high) - max($a0, $span_low)}]
      if {$covered >= 20 * $dbu && $a1 - $a0 > 500 * $dbu && $near >= 0 && $near < 150 * $dbu} {
        lappend legs [list $near $far [$candidate getName] $a0 $a1]
      }
    }
  }
  set legs [lsort -integer -index 0 $legs]
  set own [lsearch -exact -index 2 $legs [$net getName]]
  if {$own < 0} {
    utl::error FLW 60 "[$inst getName]: no [$net getName] ring leg in front of the pad"
  }
  lassign [lindex $legs $own] leg_near leg_far leg_name leg_start leg_end
  set span_low  [expr {max($span_low, $leg_start)}]
  set span_high [expr {min($span_high, $leg_end)}]
  set layer $cross_layer

  # Strap pieces clear of the other net on the strap layer
  set taken {}
  foreach box [shapes_on $other $layer] {
    lassign $box x0 y0 x1 y1
    if {$vertical_side} {
      set reach [expr {$side eq "west" ? ($x0 < $edge + $leg_far + $gap && $x1 > $edge - 3 * $dbu - $gap) \
                                       : ($x1 > $edge - $leg_far - $gap && $x0 < $edge + 3 * $dbu + $gap)}]
      if {$reach} {
        lappend taken [list [expr {$y0 - $gap}] [expr {$y1 + $gap}]]
      }
    } else {
      set reach [expr {$side eq "south" ? ($y0 < $edge + $leg_far + $gap && $y1 > $edge - 3 * $dbu - $gap) \
                                        : ($y1 > $edge - $leg_far - $gap && $y0 < $edge + 3 * $dbu + $gap)}]
      if {$reach} {
        lappend taken [list [expr {$x0 - $gap}] [expr {$x1 + $gap}]]
      }
    }
  }

  set swire [odb::dbSWire_create $net ROUTED]
  set pieces 0
  set vias 0
  set feed {}
  set widest 0
  foreach piece [free_intervals $span_low $span_high $taken] {
    lassign $piece low high
    if {$high - $low < 10 * $dbu} {
      continue
    }
    if {$vertical_side} {
      set x0 [expr {$side eq "west" ? $edge - 3 * $dbu : $edge - $leg_far}]
      set x1 [expr {$side eq "west" ? $edge + $leg_far : $edge + 3 * $dbu}]
      odb::dbSBox_create $swire $layer $x0 $low $x1 $high STRIPE
      set via_x0 [expr {$side eq "west" ? $edge + $leg_near : $edge - $leg_far}]
      set via_x1 [expr {$side eq "west" ? $edge + $leg_far : $edge - $leg_near}]
      set via_y0 $low
      set via_y1 $high
    } else {
      set y0 [expr {$side eq "south" ? $edge - 3 * $dbu : $edge - $leg_far}]
      set y1 [expr {$side eq "south" ? $edge + $leg_far : $edge + 3 * $dbu}]
      odb::dbSBox_create $swire $layer $low $y0 $high $y1 STRIPE
      set via_x0 $low
      set via_x1 $high
      set via_y0 [expr {$side eq "south" ? $edge + $leg_near : $edge - $leg_far}]
      set via_y1 [expr {$side eq "south" ? $edge + $leg_far : $edge - $leg_near}]
    }
    incr pieces

    # Feed point for IR analysis: the middle of the widest piece, 1.5 um in
    # from the pad's edge
    if {$high - $low > $widest} {
      set widest [expr {$high - $low}]
      set middle [expr {($low + $high) / 2.0 / $dbu}]
      set inward [expr {($side in {west south} ? $edge - 1.5 * $dbu : $edge + 1.5 * $dbu) / double($dbu)}]
      if {$vertical_side} {
        set feed [list $inward $middle]
      } else {
        set feed [list $middle $inward]
      }
    }

    # Vias tile the crossing with 2 um between arrays
    if {$layer eq $cross_layer} {
      if {$vertical_side} {
        set via [tech_via_fit [expr {$via_x1 - $via_x0}] [expr {4 * $dbu}]]
      } else {
        set via [tech_via_fit [expr {4 * $dbu}] [expr {$via_y1 - $via_y0}]]
      }
      if {$via eq "NULL"} {
        utl::error FLW 61 "[$inst getName]: no TopVia2 array fits the crossing"
      }
      set box [$via getBBox]
      set dx [expr {[$box xMax] - [$box xMin]}]
      set dy [expr {[$box yMax] - [$box yMin]}]
      set step [expr {2 * $dbu}]
      for {set x $via_x0} {$x + $dx <= $via_x1} {incr x [expr {$vertical_side ? $dx : $dx + $step}]} {
        for {set y $via_y0} {$y + $dy <= $via_y1} {incr y [expr {$vertical_side ? $dy + $step : $dy}]} {
          odb::dbSBox_create $swire $via [expr {$x - [$box xMin]}] [expr {$y - [$box yMin]}] STRIPE
          incr vias
        }
        if {!$vertical_side} {
          continue
        }
      }
    }
  }
  if {!$pieces} {
    utl::error FLW 62 "[$inst getName]: every strap piece to the ring is blocked"
  }
  puts $pad_report [format "%-12s %-4s %-6s %-10s pieces %d vias %3d  feed %.2f %.2f" [$inst getName] \
    [$net getName] $side [$layer getName] $pieces $vias {*}$feed]
}
close $pad_report
puts [exec cat $build_dir/reports/pad_connections.rpt]

# ------------------------------------------------------------------------------
# Checks
# ------------------------------------------------------------------------------

check_supplies

check_core_grid -floorplanning

write_stage pdn
