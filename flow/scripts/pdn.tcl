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
# Each supply pad gets its own straps from its own net's rail to its net's
# ring leg, drawn from the pad master's pins in the pad's orientation:
#
# - Both pad masters carry their vss rail on TopMetal1 along the core-side
#   edge (2 to 20 um in) and the vdd rail behind it (22 to 40 um in). A VSS
#   pad's strap starts over its vss rail; a VDD pad's strap starts over the
#   pad's TopMetal2 vdd pin, crosses the vss rail on TopMetal2 and, where the
#   ring legs run on TopMetal2 (south and north), drops to TopMetal1 outside
#   the pad.
# - Each strap crosses its net's ring leg on the other top layer, with
#   TopVia2 arrays drawn to the kit's rules (cut 0.9 um, spacing 1.06 um,
#   enclosure 0.5 um) where the two layers overlap.
# - A strap is cut into pieces of at most 24 um across, 5 um apart, since
#   top metal wider than 30 um needs slits, and TopMetal2 lines wider than
#   5 um keep 5 um apart where they run side by side over 50 um (3 um gave
#   six such places in run m3-01).
# - Pieces keep 5 um from every other shape on their layer but the leg.
#
# The grid checker joins no shapes that merely overlap on one layer, so the
# leg's own layer is not used to reach it.
set top1 [$tech findLayer TopMetal1]
set top2 [$tech findLayer TopMetal2]
set cut2 [$tech findLayer TopVia2]
set gap  [expr {5 * $dbu}]
set piece_max [expr {24 * $dbu}]
set piece_gap [expr {5 * $dbu}]
# TopVia2 rules from the kit: TV2.a, TV2.b, TV2.c and TV2.d
set tv2_cut   [expr {round(0.90 * $dbu)}]
set tv2_space [expr {round(1.06 * $dbu)}]
set tv2_enc   [expr {round(0.50 * $dbu)}]

# Boxes of a special-wire via on one layer, in die coordinates
proc via_layer_boxes {box layer} {
  set via [$box getBlockVia]
  if {$via eq "NULL"} {
    set via [$box getTechVia]
  }
  lassign [$box getViaXY] ox oy
  set boxes {}
  foreach via_box [$via getBoxes] {
    if {[$via_box getTechLayer] eq $layer} {
      lappend boxes [list [expr {[$via_box xMin] + $ox}] [expr {[$via_box yMin] + $oy}] \
                          [expr {[$via_box xMax] + $ox}] [expr {[$via_box yMax] + $oy}]]
    }
  }
  return $boxes
}

# Boxes of a net's special wires on a layer, via enclosures included
proc shapes_on {net layer} {
  set boxes {}
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia]} {
        lappend boxes {*}[via_layer_boxes $box $layer]
      } elseif {[$box getTechLayer] eq $layer} {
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
    if {$start >= $high} {
      break
    }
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

# Die boxes of a pad's pin on a layer, through the instance's transform
proc pin_boxes {inst pin layer} {
  set boxes {}
  set transform [$inst getTransform]
  set mterm [[$inst getMaster] findMTerm $pin]
  if {$mterm eq "NULL"} {
    return {}
  }
  foreach mpin [$mterm getMPins] {
    foreach geometry [$mpin getGeometry] {
      if {[$geometry getTechLayer] ne $layer} {
        continue
      }
      set p [odb::new_Point [$geometry xMin] [$geometry yMin]]
      set q [odb::new_Point [$geometry xMax] [$geometry yMax]]
      $transform apply $p
      $transform apply $q
      lappend boxes [list [expr {min([$p getX], [$q getX])}] [expr {min([$p getY], [$q getY])}] \
                          [expr {max([$p getX], [$q getX])}] [expr {max([$p getY], [$q getY])}]]
    }
  }
  return $boxes
}

# A pad's frame: positions along its side, and reach from its core-side edge
# towards the core (negative inside the pad).
proc to_frame {side edge box} {
  lassign $box x0 y0 x1 y1
  switch $side {
    south { return [list $x0 $x1 [expr {$y0 - $edge}] [expr {$y1 - $edge}]] }
    north { return [list $x0 $x1 [expr {$edge - $y1}] [expr {$edge - $y0}]] }
    west  { return [list $y0 $y1 [expr {$x0 - $edge}] [expr {$x1 - $edge}]] }
    east  { return [list $y0 $y1 [expr {$edge - $x1}] [expr {$edge - $x0}]] }
  }
}

proc from_frame {side edge a0 a1 r0 r1} {
  switch $side {
    south { return [list $a0 [expr {$edge + $r0}] $a1 [expr {$edge + $r1}]] }
    north { return [list $a0 [expr {$edge - $r1}] $a1 [expr {$edge - $r0}]] }
    west  { return [list [expr {$edge + $r0}] $a0 [expr {$edge + $r1}] $a1] }
    east  { return [list [expr {$edge - $r1}] $a0 [expr {$edge - $r0}] $a1] }
  }
}

# Pieces of at most piece_max across (piece_max + 3 um where that takes in
# a narrow strap of their own net), 5 um apart, none under 10 um, over
# [low, high]; each narrow strap wholly inside a piece or 5 um clear of it
proc split_pieces {low high narrow} {
  global dbu piece_max piece_gap
  set stretch [expr {$piece_max + 3 * $dbu}]
  set least   [expr {10 * $dbu}]
  set pieces {}
  set start $low
  while {$high - $start >= $least} {
    set end [expr {min($start + $piece_max, $high)}]
    set moved 0
    foreach shape $narrow {
      lassign $shape s0 s1
      if {$s1 <= $start - $piece_gap || $s0 >= $end + $piece_gap} {
        continue
      }
      if {$s0 >= $start && $s1 <= $end} {
        continue
      }
      if {$s0 < $start} {
        set start [expr {$s1 + $piece_gap}]
        set moved 1
        break
      }
      if {$s1 <= $start + $stretch && $s1 <= $high} {
        set end $s1
      } else {
        set end [expr {$s0 - $piece_gap}]
        break
      }
    }
    if {$moved} {
      continue
    }
    if {$end - $start >= $least} {
      lappend pieces [list $start $end]
    }
    set start [expr {$end + $piece_gap}]
  }
  return $pieces
}

# A TopVia2 array that fills a box with the kit's cut, spacing and enclosure
proc tv2_array {width height} {
  global block top1 top2 cut2 tv2_cut tv2_space tv2_enc
  set pitch [expr {$tv2_cut + $tv2_space}]
  set cols [expr {($width - 2 * $tv2_enc + $tv2_space) / $pitch}]
  set rows [expr {($height - 2 * $tv2_enc + $tv2_space) / $pitch}]
  if {$cols < 1 || $rows < 1} {
    return NULL
  }
  set name "pad_tv2_${cols}x${rows}"
  set via [$block findVia $name]
  if {$via ne "NULL"} {
    return $via
  }
  set via [odb::dbVia_create $block $name]
  set params [odb::dbViaParams]
  $params setBottomLayer $top1
  $params setCutLayer $cut2
  $params setTopLayer $top2
  $params setXCutSize $tv2_cut
  $params setYCutSize $tv2_cut
  $params setXCutSpacing $tv2_space
  $params setYCutSpacing $tv2_space
  foreach setter {setXTopEnclosure setYTopEnclosure setXBottomEnclosure setYBottomEnclosure} {
    $params $setter $tv2_enc
  }
  $params setNumCutCols $cols
  $params setNumCutRows $rows
  $via setViaParams $params
  return $via
}

# The shape of a pin nearest the core edge, ignoring the pad's bond-side pin
# (within 10 um of the far edge) and short pieces
proc front_shape {inst pin layer side edge depth} {
  set best {}
  foreach box [pin_boxes $inst $pin $layer] {
    lassign [to_frame $side $edge $box] a0 a1 r0 r1
    if {$r0 < -($depth - 10 * [[ord::get_db_block] getDbUnitsPerMicron]) || $a1 - $a0 < 50 * [[ord::get_db_block] getDbUnitsPerMicron]} {
      continue
    }
    if {$best eq "" || $r1 > [lindex $best 3]} {
      set best [list $a0 $a1 $r0 $r1]
    }
  }
  return $best
}

set core_box [$block getCoreArea]
set pad_report [open $build_dir/reports/pad_connections.rpt w]
set pad_straps {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {$master ni {sg13g2_IOPadVdd sg13g2_IOPadVss}} {
    continue
  }
  set own_name   [expr {$master eq "sg13g2_IOPadVdd" ? "VDD" : "VSS"}]
  set other_name [expr {$master eq "sg13g2_IOPadVdd" ? "VSS" : "VDD"}]
  set own_pin    [string tolower $own_name]
  set other_pin  [string tolower $other_name]
  set net   [$block findNet $own_name]
  set other [$block findNet $other_name]
  set pad [$inst getBBox]
  set inset [expr {5 * $dbu}]

  # Side, the pad's span along it and its core-side edge. Legs run on
  # TopMetal2 along south and north, on TopMetal1 along west and east.
  if {[$pad xMax] <= [$core_box xMin]} {
    set side west
  } elseif {[$pad xMin] >= [$core_box xMax]} {
    set side east
  } elseif {[$pad yMax] <= [$core_box yMin]} {
    set side south
  } else {
    set side north
  }
  switch $side {
    west  { set edge [$pad xMax] }
    east  { set edge [$pad xMin] }
    south { set edge [$pad yMax] }
    north { set edge [$pad yMin] }
  }
  if {$side in {west east}} {
    set span [list [expr {[$pad yMin] + $inset}] [expr {[$pad yMax] - $inset}]]
    set depth [expr {[$pad xMax] - [$pad xMin]}]
    set leg_layer $top1
    set cross_layer $top2
  } else {
    set span [list [expr {[$pad xMin] + $inset}] [expr {[$pad xMax] - $inset}]]
    set depth [expr {[$pad yMax] - [$pad yMin]}]
    set leg_layer $top2
    set cross_layer $top1
  }
  lassign $span span_low span_high

  # The pad's rails: its own net's TopMetal1 rail, whether the other net's
  # rail lies in front of it, and its own TopMetal2 pin
  set own_rail [front_shape $inst $own_pin $top1 $side $edge $depth]
  set other_rail [front_shape $inst $other_pin $top1 $side $edge $depth]
  set own_top2 [front_shape $inst $own_pin $top2 $side $edge $depth]
  if {$own_rail eq ""} {
    utl::error FLW 63 "[$inst getName]: no $own_pin rail on TopMetal1 in $master"
  }
  set behind [expr {$other_rail ne "" && [lindex $other_rail 2] > [lindex $own_rail 3]}]
  if {$behind && $own_top2 eq ""} {
    utl::error FLW 64 "[$inst getName]: the $own_pin rail lies behind the $other_pin rail and has no TopMetal2 pin"
  }

  # Ring legs of both nets along this side, in the pad's frame
  set legs {}
  foreach candidate [list $net $other] {
    foreach box [shapes_on $candidate $leg_layer] {
      lassign [to_frame $side $edge $box] a0 a1 r0 r1
      set covered [expr {min($a1, $span_high) - max($a0, $span_low)}]
      if {$covered >= 20 * $dbu && $a1 - $a0 > 500 * $dbu && $r0 >= 0 && $r0 < 150 * $dbu} {
        lappend legs [list $r0 $r1 [$candidate getName] $a0 $a1]
      }
    }
  }
  set legs [lsort -integer -index 0 $legs]
  set own [lsearch -exact -index 2 $legs $own_name]
  if {$own < 0} {
    utl::error FLW 60 "[$inst getName]: no $own_name ring leg in front of the pad"
  }
  lassign [lindex $legs $own] leg_near leg_far leg_name leg_start leg_end
  set span_low  [expr {max($span_low, $leg_start)}]
  set span_high [expr {min($span_high, $leg_end)}]

  # A strap over the pad's TopMetal2 pin stays within the pin's length.
  if {$behind} {
    set span_low  [expr {max($span_low, [lindex $own_top2 0])}]
    set span_high [expr {min($span_high, [lindex $own_top2 1])}]
  }

  # The strap's segments (layer, reach from, reach to) and its via zones
  # (reach from, reach to), and the feed point's layer and reach
  lassign $own_rail - - rail_r0 rail_r1
  set zones [list [list $leg_near $leg_far]]
  if {!$behind} {
    set segments [list [list $cross_layer $rail_r0 $leg_far]]
    if {$cross_layer eq $top2} {
      lappend zones [list $rail_r0 $rail_r1]
    }
    set feed_layer $cross_layer
    set feed_r [expr {($rail_r0 + $rail_r1) / 2}]
  } else {
    lassign $own_top2 - - pin_r0 pin_r1
    if {$cross_layer eq $top2} {
      set segments [list [list $top2 $pin_r0 $leg_far]]
    } else {
      # Down to TopMetal1 between 5 and 12 um outside the pad
      set jog_near [expr {5 * $dbu}]
      set jog_far  [expr {12 * $dbu}]
      set segments [list [list $top2 $pin_r0 $jog_far] [list $top1 $jog_near $leg_far]]
      lappend zones [list $jog_near $jog_far]
    }
    set feed_layer $top2
    set feed_r [expr {($pin_r0 + $pin_r1) / 2}]
  }

  # Pieces keep 5 um from every shape on each segment's layer but the leg.
  # Their own net's narrow straps (2.2 um) lie either wholly inside a piece
  # or 5 um clear of it.
  set taken {}
  set narrow {}
  foreach segment $segments {
    lassign $segment layer seg_r0 seg_r1
    foreach candidate [list $net $other] {
      foreach box [shapes_on $candidate $layer] {
        lassign [to_frame $side $edge $box] a0 a1 r0 r1
        if {$candidate eq $net && $layer eq $leg_layer && $r0 == $leg_near && $r1 == $leg_far} {
          continue
        }
        if {$r0 >= $seg_r1 + $gap || $r1 <= $seg_r0 - $gap} {
          continue
        }
        if {$candidate ne $net} {
          lappend taken [list [expr {$a0 - $gap}] [expr {$a1 + $gap}]]
        } elseif {$a1 - $a0 > 5 * $dbu} {
          lappend taken [list [expr {$a0 - $piece_gap}] [expr {$a1 + $piece_gap}]]
        } else {
          lappend narrow [list $a0 $a1]
        }
      }
    }
  }
  if {[info exists ::env(PDN_DEBUG)]} {
    puts "[$inst getName] span $span_low $span_high taken [lsort -integer -index 0 $taken] narrow [lsort -integer -index 0 $narrow]"
  }
  set pieces {}
  foreach interval [free_intervals $span_low $span_high $taken] {
    lassign $interval low high
    lappend pieces {*}[split_pieces $low $high [lsort -integer -index 0 -unique $narrow]]
  }
  if {![llength $pieces]} {
    utl::error FLW 62 "[$inst getName]: every strap piece to the ring is blocked"
  }

  set swire [odb::dbSWire_create $net ROUTED]
  set vias 0
  set feed {}
  set widest 0
  foreach piece $pieces {
    lassign $piece low high
    foreach segment $segments {
      lassign $segment layer seg_r0 seg_r1
      odb::dbSBox_create $swire $layer {*}[from_frame $side $edge $low $high $seg_r0 $seg_r1] STRIPE
    }
    foreach zone $zones {
      lassign $zone z0 z1
      lassign [from_frame $side $edge $low $high $z0 $z1] x0 y0 x1 y1
      set via [tv2_array [expr {$x1 - $x0}] [expr {$y1 - $y0}]]
      if {$via eq "NULL"} {
        utl::error FLW 61 "[$inst getName]: no TopVia2 array fits the crossing"
      }
      odb::dbSBox_create $swire $via [expr {($x0 + $x1) / 2}] [expr {($y0 + $y1) / 2}] STRIPE
      incr vias
    }
    # Feed point for IR analysis: on the widest piece, over the pad's own
    # pin
    if {$high - $low > $widest} {
      set widest [expr {$high - $low}]
      lassign [from_frame $side $edge [expr {($low + $high) / 2}] [expr {($low + $high) / 2}] $feed_r $feed_r] fx fy
      set feed [list [expr {$fx / double($dbu)}] [expr {$fy / double($dbu)}]]
    }
  }
  lappend pad_straps [list $inst $swire]
  puts $pad_report [format "%-12s %-4s %-6s %-6s pieces %d arrays %2d  feed %-9s %.2f %.2f" [$inst getName] \
    $own_name $side [expr {$behind ? "behind" : "front"}] [llength $pieces] $vias [$feed_layer getName] {*}$feed]
}
close $pad_report
puts [exec cat $build_dir/reports/pad_connections.rpt]

# ------------------------------------------------------------------------------
# Top straps over the core
# ------------------------------------------------------------------------------

source $flow_dir/scripts/strap_widen.tcl
widen_top_straps 28.0

# ------------------------------------------------------------------------------
# Checks
# ------------------------------------------------------------------------------

check_supplies

# Each supply pad joined to its own net's strap and to no other net's, then
# each core net's grid in one piece: the build stops on either fault.
set ::pad_straps_library 1
source $flow_dir/../scripts/check_pad_straps.tcl
set faults [pad_strap_faults]
foreach fault $faults {
  puts "  $fault"
}
if {[llength $faults]} {
  utl::error FLW 65 "[llength $faults] faults at the supply pads' straps"
}
puts "pad straps: $::pad_straps_checked supply pads, each joined to its own net only"

check_core_grid -floorplanning

write_stage pdn
