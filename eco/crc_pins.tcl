# ==============================================================================
# crc_pins.tcl -- new cells' pins clear of the held wiring
# ==============================================================================
#
# Sourced by crc_eco.tcl at its top level when the routing stage holds
# release 1.0's wiring (ECO_ROUTE=held), after the new cells are legalized:
# it reads the stage's block, placed, obstacles, row_height, dbu, reports and
# build_dir.

# ------------------------------------------------------------------------------
# Pins clear of the held wiring
# ------------------------------------------------------------------------------

# The routing stage keeps release 1.0's wiring and routes only the open nets
# around it (eco/crc_held.tcl). The router reaches a pin at the access point
# that it chose once for the cell's master and orientation, blind to wires,
# so a pin of a new cell whose access point lies under held Metal2 can be
# reached only by moving that wire: with the cells where the legalizer put
# them, the router's markers met 1,139 pins of 660 cells (run m5-06). Each
# new cell with such a pin moves to the nearest free place where every
# access point is clear. Its nets are all open, so the move disturbs no held
# wire; the IR clearances and blockages above still hold.
set metal2 [[[ord::get_db] getTech] findLayer Metal2]
set m2_grid [$block findTrackGrid $metal2]
set m2_xs [$m2_grid getGridX]
set m2_origin [lindex $m2_xs 0]
set m2_step [expr {[lindex $m2_xs 1] - $m2_origin}]
# A via's Metal2 pad reaches 0.1 um across and 0.145 um along a track from
# its centre, and Metal2 keeps 0.21 um apart.
set m2_reach_x 310
set m2_reach_y 355
set bin 5000

# Held Metal2 and Metal3: every segment, patch and via pad of the nets that
# kept their wires, binned on a 5 um grid for each layer
set metal3 [[[ord::get_db] getTech] findLayer Metal3]
set held_rects {}
set held_bins {}
proc add_held_rect {layer net x1 y1 x2 y2} {
  global held_rects held_bins bin
  set index [llength $held_rects]
  lappend held_rects [list $x1 $y1 $x2 $y2 $net]
  for {set bx [expr {$x1 / $bin}]} {$bx <= $x2 / $bin} {incr bx} {
    for {set by [expr {$y1 / $bin}]} {$by <= $y2 / $bin} {incr by} {
      dict lappend held_bins [$layer getName],$bx,$by $index
    }
  }
}
# A clock net's shapes grow by its non-default rule's extra spacing, as in
# the routing stage.
proc held_segment {net grow layer x1 y1 x2 y2} {
  if {$layer eq $::metal2 || $layer eq $::metal3} {
    set g [expr {[dict exists $grow [$layer getName]] ? [dict get $grow [$layer getName]] : 0}]
    add_held_rect $layer $net [expr {$x1 - $g}] [expr {$y1 - $g}] [expr {$x2 + $g}] [expr {$y2 + $g}]
  }
}
proc held_via {net grow via x y} {
  foreach box [$via getBoxes] {
    set layer [$box getTechLayer]
    if {$layer eq $::metal2 || $layer eq $::metal3} {
      set g [expr {[dict exists $grow [$layer getName]] ? [dict get $grow [$layer getName]] : 0}]
      add_held_rect $layer $net [expr {$x + [$box xMin] - $g}] [expr {$y + [$box yMin] - $g}] \
        [expr {$x + [$box xMax] + $g}] [expr {$y + [$box yMax] + $g}]
    }
  }
}
foreach net [$block getNets] {
  if {![$net isSpecial] && [$net getWire] ne "NULL"} {
    set grow [rule_growth $net]
    wire_shapes [$net getWire] [list held_segment [$net getName] $grow] [list held_via [$net getName] $grow]
  }
}
set held_shapes [llength $held_rects]
# The supply grid's shapes (via stacks on the rails) are fixed as well; they
# are marked with a '!' before the net's name, since no pass of the routing
# stage can free them. They count a micron wider on every side: a tie
# cell's access point 0.55 um below such a stack's Metal2 pad passed the
# pad and exit rules, and the router's wire from it ran 0.02 um beside the
# pad through five passes (run m5-06).
set supply_growth {Metal2 1000 Metal3 1000}
foreach net [$block getNets] {
  if {![$net isSpecial]} {
    continue
  }
  foreach swire [$net getSWires] {
    foreach sbox [$swire getWires] {
      if {[$sbox isVia]} {
        set via [$sbox getBlockVia]
        if {$via eq "NULL"} {
          set via [$sbox getTechVia]
        }
        held_via ![$net getName] $supply_growth $via {*}[$sbox getViaXY]
      } else {
        held_segment ![$net getName] $supply_growth [$sbox getTechLayer] [$sbox xMin] [$sbox yMin] [$sbox xMax] [$sbox yMax]
      }
    }
  }
}
puts "held Metal2 and Metal3 shapes: $held_shapes of signal nets, [expr {[llength $held_rects] - $held_shapes}] of the supply grid"

# Held shapes on a layer that meet a box: the lower and upper edge and the
# net of each
proc held_shapes {layer x1 y1 x2 y2} {
  global held_rects held_bins bin
  set found {}
  for {set bx [expr {$x1 / $bin}]} {$bx <= $x2 / $bin} {incr bx} {
    for {set by [expr {$y1 / $bin}]} {$by <= $y2 / $bin} {incr by} {
      if {![dict exists $held_bins $layer,$bx,$by]} {
        continue
      }
      foreach index [dict get $held_bins $layer,$bx,$by] {
        lassign [lindex $held_rects $index] a1 b1 a2 b2 net
        if {$a1 < $x2 && $a2 > $x1 && $b1 < $y2 && $b2 > $y1} {
          dict set found $index [list $b1 $b2 $net]
        }
      }
    }
  }
  return [dict values $found]
}
proc m2_shapes {x1 y1 x2 y2} {
  return [held_shapes Metal2 $x1 $y1 $x2 $y2]
}

# The router's access points: the router's pin access, run on every cell
# in a scratch session (eco/crc_access.tcl, since it clears the wires of the
# database that it runs on), gives each cell's pins the points of its master
# and orientation (relative to the lower left corner; the site and the row
# height are whole Metal2 and Metal3 pitches, so each place has the same
# points). Where cells of one master and orientation disagree, the most
# common set stands.
write_db $build_dir/crc_access.odb
set ::env(ACCESS_ODB) $build_dir/crc_access.odb
set ::env(ACCESS_OUT) $reports/crc_access_points.txt
file delete $::env(ACCESS_OUT)
if {[catch {exec openroad -no_init -no_splash -exit -threads 8 $::env(ECO_DIR)/crc_access.tcl \
              >& $build_dir/logs/crc_access.log} message]} {
  utl::error FLW 141 "pin access failed ($message); see $build_dir/logs/crc_access.log"
}
file delete $build_dir/crc_access.odb
set ap_sets {}
set channel [open $::env(ACCESS_OUT)]
while {[gets $channel line] >= 0} {
  lassign $line master orient pin x y
  dict update ap_sets "$master $orient" by_pin {
    dict lappend by_pin $pin [list $x $y]
  }
}
close $channel
if {![dict size $ap_sets]} {
  utl::error FLW 142 "no access points were read from $::env(ACCESS_OUT)"
}
set unrouted_now 0
foreach net [$block getNets] {
  if {![$net isSpecial] && [$net getWire] eq "NULL" && [$net getITermCount] + [$net getBTermCount] > 1} {
    incr unrouted_now
  }
}
puts "access points of [dict size $ap_sets] masters and orientations; nets without wires: $unrouted_now"

# Pins of a cell in an orientation, relative to its lower left corner: the
# router's access points where known ({point X Y}), else the pin's box
# ({box X1 Y1 X2 Y2}, mirrored for the other orientation)
proc cell_pins {inst orient} {
  global ap_sets
  set box [$inst getBBox]
  set height [expr {[$box yMax] - [$box yMin]}]
  set key "[[$inst getMaster] getName] $orient"
  set pins {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net isSpecial]} {
      continue
    }
    set name [[$iterm getMTerm] getName]
    if {[dict exists $ap_sets $key] && [dict exists [dict get $ap_sets $key] $name]} {
      foreach point [dict get [dict get $ap_sets $key] $name] {
        lappend pins [list point {*}$point]
      }
      continue
    }
    set pin [$iterm getBBox]
    set x1 [expr {[$pin xMin] - [$box xMin]}]
    set y1 [expr {[$pin yMin] - [$box yMin]}]
    set x2 [expr {[$pin xMax] - [$box xMin]}]
    set y2 [expr {[$pin yMax] - [$box yMin]}]
    if {$orient ne [$inst getOrient]} {
      lassign [list [expr {$height - $y2}] [expr {$height - $y1}]] y1 y2
    }
    lappend pins [list box $x1 $y1 $x2 $y2]
  }
  return $pins
}

# Held nets that cover a pin (absolute box): none when it has a via place
# clear of held Metal2, else the fewest that cover one place. A via
# (Via1_YY) has a Metal1 pad of 0.105 by 0.145 um about its centre, which
# must lie on the pin, and a Metal2 pad of 0.1 by 0.145 um, which must stand
# 0.21 um from held Metal2. Places are the Metal2 tracks over the pin and its
# centre; along each, any height of the pin will do.
proc pin_covers {x1 y1 x2 y2} {
  global m2_origin m2_step m2_reach_x m2_reach_y
  set places [list [expr {($x1 + $x2) / 2}]]
  set track [expr {$m2_origin + (($x1 + 105 - $m2_origin + $m2_step - 1) / $m2_step) * $m2_step}]
  for {} {$track <= $x2 - 105} {incr track $m2_step} {
    lappend places $track
  }
  if {$y2 - $y1 >= 290} {
    set low  [expr {$y1 + 145}]
    set high [expr {$y2 - 145}]
  } else {
    set low  [expr {($y1 + $y2) / 2}]
    set high $low
  }
  set fewest ""
  foreach x $places {
    set blocked [lsort -integer -index 0 [m2_shapes [expr {$x - $m2_reach_x}] [expr {$low - $m2_reach_y}] \
                                                  [expr {$x + $m2_reach_x}] [expr {$high + $m2_reach_y}]]]
    # Lowest via height not within reach of a held shape
    set y $low
    foreach span $blocked {
      lassign $span b1 b2
      if {$b1 - $m2_reach_y >= $y} {
        break
      }
      set y [expr {max($y, $b2 + $m2_reach_y)}]
    }
    if {$y <= $high} {
      return {}
    }
    set nets [lsort -unique [lmap span $blocked {lindex $span 2}]]
    if {$fewest eq "" || [llength $nets] < [llength $fewest]} {
      set fewest $nets
    }
  }
  return $fewest
}

# A route leaves an access point up through a via to Metal3 (whose pad
# reaches 0.145 um along and 0.1 um across a Metal3 track, 0.21 um from
# held Metal3), or along Metal2 for a micron either way. Gives the held
# nets that close the exits, none when one is open.
proc ap_exit {x y} {
  global m2_reach_x m2_reach_y
  set up [held_shapes Metal3 [expr {$x - 355}] [expr {$y - 310}] [expr {$x + 355}] [expr {$y + 310}]]
  if {![llength $up]} {
    return {}
  }
  set nets [lmap span $up {lindex $span 2}]
  foreach {low high} [list [expr {$y - 1000}] [expr {$y + $m2_reach_y}] [expr {$y - $m2_reach_y}] [expr {$y + 1000}]] {
    set along [m2_shapes [expr {$x - $m2_reach_x}] $low [expr {$x + $m2_reach_x}] $high]
    if {![llength $along]} {
      return {}
    }
    lappend nets {*}[lmap span $along {lindex $span 2}]
  }
  return [lsort -unique $nets]
}

# Held nets that cover a cell's pins at a place; with 'first' set, the
# first pin that is covered ends the search.
proc pins_cover {pins x y {first 0}} {
  global m2_reach_x m2_reach_y
  set nets {}
  foreach pin $pins {
    if {[lindex $pin 0] eq "point"} {
      # An access point is covered when held Metal2 comes within 0.21 um of
      # a via's Metal2 pad there (0.1 by 0.145 um about the point).
      lassign $pin kind px py
      set px [expr {$x + $px}]
      set py [expr {$y + $py}]
      set covers [lmap span [m2_shapes [expr {$px - $m2_reach_x}] [expr {$py - $m2_reach_y}] \
                                       [expr {$px + $m2_reach_x}] [expr {$py + $m2_reach_y}]] {lindex $span 2}]
      if {![llength $covers]} {
        set covers [ap_exit $px $py]
      }
    } else {
      lassign $pin kind x1 y1 x2 y2
      set covers [pin_covers [expr {$x + $x1}] [expr {$y + $y1}] [expr {$x + $x2}] [expr {$y + $y2}]]
    }
    if {[llength $covers]} {
      if {$first} {
        return $covers
      }
      lappend nets {*}$covers
    }
  }
  return [lsort -unique $nets]
}

proc pins_clear {pins x y} {
  return [expr {![llength [pins_cover $pins $x $y 1]]}]
}

# Rows by their lower edge: spans, orientation and site width; cells in
# each row on 5 um bins; the blockages and clock cell clearances met
set rows {}
foreach row [$block getRows] {
  set box [$row getBBox]
  dict lappend rows [$box yMin] [list [$box xMin] [$box xMax] [$row getOrient] [[$row getSite] getWidth]]
}
set row_cells {}
proc occupy {inst sign} {
  global row_cells bin
  set box [$inst getBBox]
  set entry [list [$box xMin] [$box xMax] [$inst getName]]
  for {set bx [expr {[$box xMin] / $bin}]} {$bx <= ([$box xMax] - 1) / $bin} {incr bx} {
    set key [$box yMin],$bx
    if {$sign > 0} {
      dict lappend row_cells $key $entry
    } else {
      set list [dict get $row_cells $key]
      dict set row_cells $key [lsearch -all -inline -not -exact $list $entry]
    }
  }
}
foreach inst [$block getInsts] {
  if {![string match {BLOCK*} [[$inst getMaster] getType]] && ![string match {PAD*} [[$inst getMaster] getType]]} {
    occupy $inst 1
  }
}
proc place_free {y x1 x2} {
  global rows row_cells bin obstacles row_height
  if {![dict exists $rows $y]} {
    return 0
  }
  set inside 0
  foreach span [dict get $rows $y] {
    if {$x1 >= [lindex $span 0] && $x2 <= [lindex $span 1]} {
      set inside 1
    }
  }
  if {!$inside} {
    return 0
  }
  for {set bx [expr {$x1 / $bin}]} {$bx <= ($x2 - 1) / $bin} {incr bx} {
    if {[dict exists $row_cells $y,$bx]} {
      foreach entry [dict get $row_cells $y,$bx] {
        if {[lindex $entry 0] < $x2 && [lindex $entry 1] > $x1} {
          return 0
        }
      }
    }
  }
  set y2 [expr {$y + $row_height}]
  foreach box $obstacles {
    lassign $box a1 b1 a2 b2
    if {$a1 < $x2 && $a2 > $x1 && $b1 < $y2 && $b2 > $y} {
      return 0
    }
  }
  return 1
}

# Places near a cell's corner in order of distance (rows first, then x, among
# equal ones): x steps of a site up to the reach, and rows up to the given
# count away, each with whether the cell is mirrored there (a row of the
# other orientation). Each is {distance x y mirror}.
proc nearby_places {x0 y0 site reach row_reach} {
  global rows row_height
  set candidates {}
  for {set dr -$row_reach} {$dr <= $row_reach} {incr dr} {
    set y [expr {$y0 + $dr * $row_height}]
    if {![dict exists $rows $y]} {
      continue
    }
    set mirror [expr {$dr % 2 != 0}]
    for {set ds [expr {-$reach / $site}]} {$ds <= $reach / $site} {incr ds} {
      lappend candidates [list [expr {abs($ds * $site) + abs($dr * $row_height)}] [expr {$x0 + $ds * $site}] $y $mirror]
    }
  }
  return [lsort -integer -index 0 $candidates]
}

# Move a cell whose pins are covered to the nearest place, x steps of a site
# up to the reach and rows up to the given count away, where they are
# clear; in a row of the other orientation the cell is mirrored. Gives the
# distance moved, 0 for a cell already clear, and -1 where no place serves.
proc clear_place {inst reach row_reach} {
  global rows row_height
  set pins [cell_pins $inst [$inst getOrient]]
  set box [$inst getBBox]
  set x0 [$box xMin]
  set y0 [$box yMin]
  if {[pins_clear $pins $x0 $y0]} {
    return 0
  }
  set width [expr {[$box xMax] - $x0}]
  set site [lindex [lindex [dict get $rows $y0] 0] 3]
  set flipped [dict get {R0 MX MX R0 MY R180 R180 MY} [$inst getOrient]]
  set flipped_pins [cell_pins $inst $flipped]
  occupy $inst -1
  set moved -1
  foreach candidate [nearby_places $x0 $y0 $site $reach $row_reach] {
    lassign $candidate distance x y mirror
    if {![place_free $y $x [expr {$x + $width}]]} {
      continue
    }
    if {$mirror} {
      set clear [pins_clear $flipped_pins $x $y]
    } else {
      set clear [pins_clear $pins $x $y]
    }
    if {$clear} {
      if {$mirror} {
        $inst setOrient $flipped
      }
      $inst setLocation $x $y
      set moved $distance
      break
    }
  }
  occupy $inst 1
  return $moved
}

# A cell with no clear place goes where the fewest held nets cover its pins,
# within 80 um and 20 rows, so that the routing stage gives up the fewest
# held wires; the supply grid, which no pass can free, counts as a thousand.
# Gives the held nets that still cover it.
proc cover_cost {covers} {
  set cost 0
  foreach net $covers {
    incr cost [expr {[string index $net 0] eq "!" ? 1000 : 1}]
  }
  return $cost
}
proc fewest_place {inst reach row_reach} {
  global rows row_height
  set box [$inst getBBox]
  set x0 [$box xMin]
  set y0 [$box yMin]
  set width [expr {[$box xMax] - $x0}]
  set site [lindex [lindex [dict get $rows $y0] 0] 3]
  set orient [$inst getOrient]
  set flipped [dict get {R0 MX MX R0 MY R180 R180 MY} $orient]
  set pin_sets [list 0 [cell_pins $inst $orient] 1 [cell_pins $inst $flipped]]
  occupy $inst -1
  set best [list [pins_cover [dict get $pin_sets 0] $x0 $y0] 0 $x0 $y0 0]
  foreach candidate [nearby_places $x0 $y0 $site $reach $row_reach] {
    lassign $candidate distance x y mirror
    if {![place_free $y $x [expr {$x + $width}]]} {
      continue
    }
    set covers [pins_cover [dict get $pin_sets $mirror] $x $y]
    lassign $best best_covers best_distance
    if {[cover_cost $covers] < [cover_cost $best_covers] ||
        ([cover_cost $covers] == [cover_cost $best_covers] && $distance < $best_distance)} {
      set best [list $covers $distance $x $y $mirror]
    }
  }
  lassign $best covers distance x y mirror
  if {$distance > 0} {
    if {$mirror} {
      $inst setOrient $flipped
    }
    $inst setLocation $x $y
  }
  occupy $inst 1
  return $covers
}

# First within 30 um and six rows; the cells left over within 80 um and 20
# rows; combinational cells still left within 120 um and 30 rows (flip-flops
# stay within 80 um of the clock leaf that they joined above); and then
# where the fewest held nets cover them. Each held net that still covers a
# pin is a net that the routing stage frees (run m5-07: 50 cells left,
# covered by 66 held nets).
set movable {}
foreach inst [$block getInsts] {
  if {![dict exists $placed [$inst getName]] && [string match {CORE*} [[$inst getMaster] getType]]} {
    lappend movable $inst
  }
}
set moved_cells 0
set moved_distance 0
foreach {reach row_reach flops} {30000 6 1 80000 20 1 120000 30 0} {
  set stuck_cells {}
  foreach inst $movable {
    if {!$flops && [regexp {^sg13g2_(s?df|dl)} [[$inst getMaster] getName]]} {
      lappend stuck_cells $inst
      continue
    }
    set distance [clear_place $inst $reach $row_reach]
    if {$distance > 0} {
      incr moved_cells
      incr moved_distance $distance
    } elseif {$distance < 0} {
      lappend stuck_cells $inst
    }
  }
  set movable $stuck_cells
  puts [format "pins clear of held Metal2 within %.0f um: %d new cells moved in all, %.1f um on average; %d left" \
          [expr {$reach / double($dbu)}] $moved_cells \
          [expr {$moved_cells ? $moved_distance / double($moved_cells) / $dbu : 0}] [llength $stuck_cells]]
}
# The supply grid's margin is a heuristic, so a cell left within it is
# only counted; the routing stage's markers and checker judge the wires.
set covering {}
set near_supply 0
set channel [open $reports/crc_pins_covered.rpt w]
foreach inst $stuck_cells {
  set covers [fewest_place $inst 80000 20]
  foreach net $covers {
    dict set covering $net 1
  }
  if {[cover_cost $covers] >= 1000} {
    incr near_supply
  }
  puts $channel "[$inst getName] [[$inst getMaster] getName] covered by [join $covers { }]"
}
close $channel
puts "cells with covered pins: [llength $stuck_cells], covered by [dict size $covering] held nets; $near_supply within the supply grid's margin"

check_placement

