# ==============================================================================
# crc_held.tcl -- route open nets around release 1.0's held wiring
# ==============================================================================
#
# A scratch session, started by crc_route.tcl. The detailed router moves the
# wires of untouched nets and the clock trunks to clear room for new nets,
# whatever their wire type or dont_touch setting. Here every routed net of
# the DEF becomes a special net whose shapes are special wires, so that the
# router sees them as fixed; only the nets without wires are routed. Their
# wiring is written out as the opcodes of each net's wire, which crc_route.tcl
# encodes again in the ECO's database.
#
# The design is read from a DEF, since a database read from its .odb and
# changed so crashes the router.
#
#   HELD_DEF     DEF written by crc_route.tcl
#   HELD_GUIDES  global route guides of the nets to route
#   HELD_FREE    routed nets that are not held but routed again
#   HELD_WIRES   wiring of the routed nets (out): one Tcl list per line,
#                the net's name and its opcodes
#   HELD_REPORT  detailed route markers (out)
#   HELD_ITERATIONS  detailed route iterations at most
#   HELD_THREADS thread count

set platform_dir $::env(PLATFORM_DIR)

# Routing results repeat at a fixed thread count.
set_thread_count $::env(HELD_THREADS)

# The libraries of the flow's configuration, in its order
read_lef $platform_dir/lef/sg13g2_tech.lef
read_lef $platform_dir/lef/sg13g2_stdcell.lef
foreach lef {RM_IHPSG13_1P_512x64_c2_bm_bist RM_IHPSG13_1P_1024x64_c2_bm_bist sg13g2_io bondpad_70x70} {
  read_lef $platform_dir/lef/$lef.lef
}
read_def $::env(HELD_DEF)

set block [ord::get_db_block]
source $::env(ECO_DIR)/crc_wires.tcl

# ------------------------------------------------------------------------------
# Held nets
# ------------------------------------------------------------------------------

# Each segment becomes the rectangle of its wire shape (the end extensions
# included), each via a via of the special wire at its point, and each patch
# its rectangle. A net with a non-default rule (the clock tree's) keeps its
# rule's wider spacing from the new wires, which the router checks only
# against a net that it routes: on each layer where the rule's spacing
# exceeds the layer's, the net's shapes and via pads grow by the difference,
# so that the layer's spacing from the grown shape is the rule's from the
# wire. The grown shapes stand only in this session.
proc held_segment {swire grow layer x1 y1 x2 y2} {
  set g [expr {[dict exists $grow [$layer getName]] ? [dict get $grow [$layer getName]] : 0}]
  odb::dbSBox_create $swire $layer [expr {$x1 - $g}] [expr {$y1 - $g}] [expr {$x2 + $g}] [expr {$y2 + $g}] NONE
  incr ::shapes
}
proc held_via {swire grow via x y} {
  odb::dbSBox_create $swire $via $x $y NONE
  incr ::shapes
  foreach box [$via getBoxes] {
    set layer [$box getTechLayer]
    if {[dict exists $grow [$layer getName]]} {
      set g [dict get $grow [$layer getName]]
      odb::dbSBox_create $swire $layer [expr {$x + [$box xMin] - $g}] [expr {$y + [$box yMin] - $g}] \
        [expr {$x + [$box xMax] + $g}] [expr {$y + [$box yMax] + $g}] NONE
      incr ::grown
    }
  }
}
proc hold_net {net} {
  set wire  [$net getWire]
  set swire [odb::dbSWire_create $net ROUTED]
  set grow  [rule_growth $net]
  if {[dict size $grow]} {
    incr ::ruled
  }
  wire_shapes $wire [list held_segment $swire $grow] [list held_via $swire $grow]
  odb::dbWire_destroy $wire
  $net setSpecial
}

# Nets freed by crc_route.tcl keep their wires and are routed with the
# open nets.
set free {}
set channel [open $::env(HELD_FREE)]
while {[gets $channel line] >= 0} {
  set net [$block findNet [lindex $line 0]]
  if {$net eq "NULL" || [$net getWire] eq "NULL"} {
    utl::error FLW 138 "freed net [lindex $line 0] is not a routed net of the DEF"
  }
  dict set free [lindex $line 0] 1
}
close $channel

set held 0
set shapes 0
set grown 0
set ruled 0
set open {}
foreach net [$block getNets] {
  if {[$net isSpecial]} {
    continue
  }
  if {[dict exists $free [$net getName]]} {
    lappend open $net
  } elseif {[$net getWire] ne "NULL"} {
    hold_net $net
    incr held
  } elseif {[$net getITermCount] + [$net getBTermCount] > 1} {
    lappend open $net
  }
}
puts "held nets: $held with $shapes shapes, $ruled with a non-default rule and $grown grown via pads; nets to route: [llength $open], [dict size $free] of them with wires"
if {![llength $open]} {
  utl::error FLW 132 "no net to route"
}

# ------------------------------------------------------------------------------
# Route
# ------------------------------------------------------------------------------

# The open nets' guides come from the ECO's incremental global route, which
# counted the usage of every net; a global route here would not see the
# held nets, which are special now.
set_routing_layers -signal Metal2-Metal5 -clock Metal4-Metal5
read_guides $::env(HELD_GUIDES)
# Markers left are written out for crc_route.tcl, which decides.
detailed_route -droute_end_iter $::env(HELD_ITERATIONS) -verbose 1 -output_drc $::env(HELD_REPORT)

# ------------------------------------------------------------------------------
# Wiring of the routed nets
# ------------------------------------------------------------------------------

set channel [open $::env(HELD_WIRES) w]
set unrouted {}
foreach net $open {
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    lappend unrouted [$net getName]
    continue
  }
  set ops [wire_ops $wire]
  puts $channel [list [$net getName] $ops]
}
close $channel
if {[llength $unrouted]} {
  utl::error FLW 135 "[llength $unrouted] nets were left unrouted, first [lindex $unrouted 0]"
}
puts "routed nets written: [llength $open]"
