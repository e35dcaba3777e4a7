# ==============================================================================
# crc_route.tcl -- detailed route, antennas and fill of the ECO
# ==============================================================================

source $::env(FLOW_DIR)/scripts/setup.tcl

# Routing results repeat at a fixed thread count.
set_thread_count 8

read_stage crc_eco
set ::clock_tree_built 1
read_constraints $flow_dir/brambling_func_layout.sdc
set_routing_layers -signal Metal2-Metal5 -clock Metal4-Metal5

set block   [ord::get_db_block]
set reports $build_dir/reports
source $flow_dir/scripts/clock_balance.tcl
source $flow_dir/scripts/eco_common.tcl
source $::env(ECO_DIR)/crc_wires.tcl

# As in the eco stages: with both corners in one session the forwarded
# drv_clk mixes the corners' latencies, so repair leaves the driver link alone.
set_false_path -to [get_ports {drv_sync drv_latch drv_data[*]}]

# Pins over their slew or load limit, the pads' board loads left out
proc electrical_violators {label} {
  global reports
  report_check_types -max_slew -max_capacitance -violators > $reports/${label}_electrical.rpt
  set channel [open $reports/${label}_electrical.rpt]
  set count 0
  foreach line [split [read $channel] "\n"] {
    if {[string match *VIOLATED* $line] && ![string match pad_* [string trim $line]]} {
      incr count
    }
  }
  close $channel
  puts "$label: $count slew and capacitance violators off the pads"
  return $count
}

# ------------------------------------------------------------------------------
# Detailed route around the held wiring
# ------------------------------------------------------------------------------

# Nets without wires: the new nets and the start nets whose pins changed,
# which the ECO stage unrouted. Every other net keeps release 1.0's wiring.
proc open_nets {} {
  set open {}
  foreach net [[ord::get_db_block] getNets] {
    if {![$net isSpecial] && [$net getWire] eq "NULL" && [$net getITermCount] + [$net getBTermCount] > 1} {
      lappend open $net
    }
  }
  return $open
}

# Global route guides of the open nets, in the format of write_guides. They
# are the incremental global route's, which saw every net's usage; a global
# route in the scratch session would not count the held wiring.
proc write_open_guides {nets path} {
  set channel [open $path w]
  foreach net $nets {
    set guides [$net getGuides]
    if {![llength $guides]} {
      utl::error FLW 121 "[$net getName] has neither wires nor guides"
    }
    puts $channel [$net getName]
    puts $channel "("
    foreach guide $guides {
      set box [$guide getBox]
      puts $channel "[$box xMin] [$box yMin] [$box xMax] [$box yMax] [[$guide getLayer] getName]"
    }
    puts $channel ")"
  }
  close $channel
}

# Route the open nets in a scratch session that holds every other net's
# wiring (crc_held.tcl), and encode the routes that it returns here. Where
# markers are left, the nets that they name are freed for the next pass:
# each keeps its wire, but the router may change it. A net that this stage
# routed is freed at once; a held net only when a marker names it a second
# time, or when a pass has no other net to free, since every held net freed
# counts against the ECO's nets_rerouted goal (run m5-07 freed 117, 88 of
# them after the first pass). The last pass must leave no marker. Freed
# start nets are counted.
proc held_route {label} {
  global block build_dir held_released routed_here
  set folder $build_dir/held
  file mkdir $folder
  set passes {12 12 12 12 12 12 12 12 12 30}
  set free {}
  set named {}
  for {set pass 1} {$pass <= [llength $passes]} {incr pass} {
    set name ${label}_$pass
    set nets [concat [open_nets] [lmap net_name [dict keys $free] {$block findNet $net_name}]]
    puts "$name: [llength $nets] nets to route around the held wiring, [dict size $free] of them routed"
    write_def $folder/$name.def
    write_open_guides $nets $folder/$name.guide
    set channel [open $folder/${name}_free.txt w]
    foreach net_name [dict keys $free] {
      puts $channel [list $net_name]
    }
    close $channel
    set ::env(HELD_DEF)        $folder/$name.def
    set ::env(HELD_GUIDES)     $folder/$name.guide
    set ::env(HELD_FREE)       $folder/${name}_free.txt
    set ::env(HELD_WIRES)      $folder/${name}_wires.txt
    set ::env(HELD_REPORT)     $build_dir/reports/${name}_violations.rpt
    set ::env(HELD_ITERATIONS) [lindex $passes [expr {$pass - 1}]]
    set ::env(HELD_THREADS)    8
    file delete $::env(HELD_WIRES) $::env(HELD_REPORT)
    if {[catch {exec openroad -no_init -no_splash -exit -threads 8 $::env(ECO_DIR)/crc_held.tcl \
                  >& $build_dir/logs/${name}_held.log} message]} {
      utl::error FLW 126 "$name: the scratch route failed ($message); see $build_dir/logs/${name}_held.log"
    }
    set wanted {}
    foreach net $nets {
      dict set wanted [$net getName] 1
      if {![dict exists $routed_here [$net getName]]} {
        dict set routed_here [$net getName] 1
        if {[$net getWire] ne "NULL"} {
          dict set held_released [$net getName] 1
        }
      }
    }
    set channel [open $::env(HELD_WIRES)]
    set count 0
    while {[gets $channel line] >= 0} {
      lassign $line net_name ops
      if {![dict exists $wanted $net_name]} {
        utl::error FLW 128 "$name: the scratch route returned $net_name, which it was not to route"
      }
      dict unset wanted $net_name
      set net [$block findNet $net_name]
      if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
      }
      encode_checked $net $ops
      incr count
    }
    close $channel
    if {[dict size $wanted]} {
      utl::error FLW 129 "$name: [dict size $wanted] nets came back unrouted, first [lindex [dict keys $wanted] 0]"
    }
    lassign [marker_nets $::env(HELD_REPORT)] markers marked
    puts "$name: $count nets routed around the held wiring, $markers markers left"
    if {!$markers} {
      # The router's checker then runs on the whole die, where every net is
      # a net of its own again, as sign-off's routing check runs it; in a
      # session of its own (eco/crc_check.tcl), since the router's checker
      # keeps the design that it read first in a session.
      set report $build_dir/reports/${name}_check.rpt
      set ::env(CHECK_ODB)    $folder/${name}_check.odb
      set ::env(CHECK_REPORT) $report
      set ::env(CHECK_COUNT)  $folder/${name}_check.count
      file delete $report $::env(CHECK_COUNT)
      write_db $::env(CHECK_ODB)
      if {[catch {exec openroad -no_init -no_splash -exit -threads 8 $::env(ECO_DIR)/crc_check.tcl \
                    >& $build_dir/logs/${name}_check.log} message]} {
        utl::error FLW 146 "$name: the whole-die check failed ($message); see $build_dir/logs/${name}_check.log"
      }
      file delete $::env(CHECK_ODB)
      lassign [marker_nets $report] markers marked
      set channel [open $::env(CHECK_COUNT)]
      set made [string trim [read $channel]]
      close $channel
      if {![string is integer -strict $made] || $made != $markers} {
        utl::error FLW 140 "$name: the checker's report ($markers markers) and its count ($made) disagree"
      }
      puts "$name: the router's checker finds $markers markers on the whole die"
      if {!$markers} {
        return
      }
    }
    if {$pass == [llength $passes]} {
      utl::error FLW 127 "$name: $markers detailed route markers left, see $build_dir/reports"
    }
    set freed 0
    set added 0
    set deferred {}
    foreach net_name $marked {
      set net [$block findNet $net_name]
      if {$net eq "NULL"} {
        utl::error FLW 136 "$name: a marker names $net_name, which is not in the design"
      }
      if {[$net isSpecial] || [dict exists $free $net_name]} {
        continue
      }
      if {![dict exists $routed_here $net_name] && ![dict exists $named $net_name]} {
        dict set named $net_name 1
        lappend deferred $net_name
        continue
      }
      dict set free $net_name 1
      incr added
      if {![dict exists $routed_here $net_name]} {
        incr freed
      }
    }
    if {$added == 0} {
      foreach net_name $deferred {
        dict set free $net_name 1
        incr added
        incr freed
      }
      set deferred {}
    }
    puts "$name: [llength $marked] nets in markers, $added free for the next pass, $freed of them held until now;\
          [llength $deferred] held nets named for the first time stay held"
    # Markers that name no net left to free (a supply wire and a freed net)
    # need room: the held nets with a shape within 1 um of them are freed.
    if {!$freed && $added == 0} {
      set report $::env(HELD_REPORT)
      if {[file size $report] == 0} {
        set report $build_dir/reports/${name}_check.rpt
      }
      set near [held_nets_near [marker_boxes $report [$block getDbUnitsPerMicron]] 1000 $free]
      foreach net_name $near {
        dict set free $net_name 1
      }
      puts "$name: [llength $near] held nets within 1 um of the markers freed"
    }
  }
}

# Held nets (with wires, not free yet) that have a shape within a margin of
# any of the boxes
proc held_nets_near {boxes margin free} {
  set ::near_boxes [lmap box $boxes {
    lassign $box x1 y1 x2 y2
    list [expr {$x1 - $margin}] [expr {$y1 - $margin}] [expr {$x2 + $margin}] [expr {$y2 + $margin}]
  }]
  set near {}
  foreach net [[ord::get_db_block] getNets] {
    if {[$net isSpecial] || [$net getWire] eq "NULL" || [dict exists $free [$net getName]]} {
      continue
    }
    set ::near_hit 0
    wire_shapes [$net getWire] near_segment near_via
    if {$::near_hit} {
      lappend near [$net getName]
    }
  }
  return $near
}
proc near_segment {layer x1 y1 x2 y2} {
  foreach box $::near_boxes {
    lassign $box a1 b1 a2 b2
    if {$x1 < $a2 && $x2 > $a1 && $y1 < $b2 && $y2 > $b1} {
      set ::near_hit 1
    }
  }
}
proc near_via {via x y} {
  near_segment {} $x $y $x $y
}

# Detailed route, then antenna rounds until none is left (at most three).
# A diode's net loses its wire and is routed again around the rest.
proc held_eco_route {label} {
  global reports placed block
  filler_placement {sg13g2_fill_2 sg13g2_fill_1}
  global_connect
  held_route $label
  set round 0
  set violations [check_antennas -report_file $reports/${label}_antennas_0.rpt]
  while {$violations > 0 && $round < 3} {
    incr round
    set before {}
    foreach inst [$block getInsts] {
      dict set before [$inst getName] 1
    }
    remove_fillers
    repair_antennas sg13g2_antennanp -iterations 1 -ratio_margin 20
    set diodes {}
    foreach inst [$block getInsts] {
      if {![dict exists $before [$inst getName]]} {
        lappend diodes $inst
      }
    }
    eco_place_and_unroute [eco_snapshot_without $diodes] {} ${label}_antenna_$round
    filler_placement {sg13g2_fill_2 sg13g2_fill_1}
    global_connect
    held_route ${label}_antenna_$round
    set violations [check_antennas -report_file $reports/${label}_antennas_$round.rpt]
    puts "$label antenna round $round: $violations nets left"
  }
  if {$violations > 0} {
    utl::error FLW 130 "$label: $violations nets over the antenna ratio after three rounds"
  }
}

# The cells placed now, less the ones given, as eco_snapshot gives them
proc eco_snapshot_without {insts} {
  set placed [eco_snapshot]
  foreach inst $insts {
    dict unset placed [$inst getName]
  }
  return $placed
}

# Nets that this stage routed, and start nets whose held wiring a marker
# made it give up
set routed_here {}
set held_released {}
# ECO_ROUTE selects the detailed route: 'incremental' (the detailed router
# on the whole database, which may rewire release 1.0's nets beside the new
# ones; runs m5-03 and m5-04) or 'held' (the passes above, which keep
# release 1.0's wiring; developed in runs m5-06 and m5-07, the default since
# run m5-08, and the route of the release 1.1 records m5-10 and m5-11).
if {$::env(ECO_ROUTE) eq "held"} {
  puts "nets to route: [llength [open_nets]]"
  held_eco_route crc_route
} else {
  # The incremental global route ran in the ECO stage's own session, where it
  # saw the netlist change, and its guides come with the database.
  set unrouted 0
  foreach net [$block getNets] {
    if {![$net isSpecial] && [$net getWire] eq "NULL" && [$net getITermCount] > 1} {
      incr unrouted
      if {![llength [$net getGuides]]} {
        utl::error FLW 121 "[$net getName] has neither wires nor guides"
      }
    }
  }
  puts "nets to route: $unrouted"
  eco_route crc_route
}

# ------------------------------------------------------------------------------
# Repair on the extraction
# ------------------------------------------------------------------------------

# The placement estimate misses the router's detours round the SRAMs and
# the coupling of the new wires, so the routed patch is extracted as
# sign-off extracts it. Any pin then over its limit gets one repair round as
# in the eco stages. Start cells may gain buffers on their nets but never
# change size.
extract_corners crc_route_check
if {[electrical_violators crc_route_check]} {
  set placed [eco_snapshot]
  remove_fillers
  global_route -start_incremental
  repair_design -slew_margin 20 -cap_margin 20
  repair_sram_input_slew 0.95
  dict for {name master} $placed {
    set inst [$block findInst $name]
    if {$inst ne "NULL" && [[$inst getMaster] getName] ne $master && ![regexp {(^|\.)crc_} $name]} {
      utl::error FLW 122 "repair resized the start cell $name to [[$inst getMaster] getName]"
    }
  }
  eco_place_and_unroute $placed {} crc_route_repair
  global_route -end_incremental -congestion_report_file $reports/crc_route_repair_congestion.rpt
  if {$::env(ECO_ROUTE) eq "held"} {
    held_eco_route crc_route_repair
  } else {
    eco_route crc_route_repair
  }
  extract_corners crc_route_repaired
  electrical_violators crc_route_repaired
}

# Start nets whose held wiring was given up for a marker
set channel [open $reports/crc_route_released.rpt w]
foreach name [lsort [dict keys $held_released]] {
  puts $channel $name
}
close $channel
puts "nets routed by this stage: [dict size $routed_here]; start nets released from the hold: [dict size $held_released]"

global_connect
check_supplies

write_stage crc_route
