# ==============================================================================
# counters_eco.tcl -- saturating counters from spare cells, metal only
# ==============================================================================

source $::env(FLOW_DIR)/scripts/setup.tcl

# Routing results repeat at a fixed thread count.
set_thread_count 8

# The start database is read in place, with the settings of read_stage.
read_db $::env(CNT_START)
source $platform_dir/setRC.tcl
set_extraction_rc
set_dont_use [get_lib_cells {*/sg13g2_IOPad* */sg13g2_lgcp_1 */sg13g2_slgcp_1 */sg13g2_sighold */sg13g2_dfrbp_2}]
set ::clock_tree_built 1
read_constraints $flow_dir/brambling_func_layout.sdc
set_routing_layers -signal Metal2-Metal5 -clock Metal4-Metal5

set block   [ord::get_db_block]
set dbu     [$block getDbUnitsPerMicron]
set reports $build_dir/reports
file mkdir $reports $build_dir/logs
source $flow_dir/scripts/eco_common.tcl
source $::env(ECO_DIR)/crc_wires.tcl
source $::env(ECO_DIR)/counters_logic.tcl

# The held route of release 1.1's routing stage. Its file also runs that
# stage, so only its procedures are taken.
proc source_procs {path} {
  set channel [open $path]
  set text [read $channel]
  close $channel
  set command ""
  set count 0
  foreach line [split $text "\n"] {
    append command $line "\n"
    if {[info complete $command]} {
      if {[regexp {^\s*proc\s} $command]} {
        uplevel #0 $command
        incr count
      }
      set command ""
    }
  }
  return $count
}
puts "procedures from crc_route.tcl: [source_procs $::env(ECO_DIR)/crc_route.tcl]"
foreach name {open_nets write_open_guides held_route held_nets_near} {
  if {[info procs $name] eq ""} {
    utl::error FLW 201 "crc_route.tcl has no procedure $name"
  }
}

# ------------------------------------------------------------------------------
# Start state
# ------------------------------------------------------------------------------

set start_cells {}
foreach inst [$block getInsts] {
  dict set start_cells [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
}
set open [llength [open_nets]]
if {$open} {
  utl::error FLW 202 "the start database has $open nets without wires"
}

# ------------------------------------------------------------------------------
# Netlist helpers
# ------------------------------------------------------------------------------

proc inst_xy {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc find_inst {name} {
  set inst [[ord::get_db_block] findInst $name]
  if {$inst eq "NULL"} {
    utl::error FLW 203 "$name is not in release 1.1's database"
  }
  return $inst
}

proc find_net {name} {
  set net [[ord::get_db_block] findNet $name]
  if {$net eq "NULL"} {
    utl::error FLW 203 "net $name is not in release 1.1's database"
  }
  return $net
}

proc pin_net {inst pin} {
  set net [[$inst findITerm $pin] getNet]
  if {$net eq "NULL"} {
    utl::error FLW 204 "[$inst getName]/$pin is not connected"
  }
  return $net
}

# ------------------------------------------------------------------------------
# Nets of the counters
# ------------------------------------------------------------------------------

# SYNC_RESTARTS is event counter 1 and LIST_ERRORS event counter 4. The
# incrementer's carry into bit 15 already holds NAND(count[14:0]): it is the
# other input of the XNOR that gives bit 15 its next value.
set counters {restarts 1 errors 4}
set plan {}
dict for {label index} $counters {
  set prefix "u_core.u_regs.g_event\\\[$index\\\]"
  set gate [find_inst "$prefix.u_event_gate"]
  set top_flop [find_inst "$prefix.count\\\[15\\\]\$_DFF_PN0_"]
  set top [pin_net $top_flop Q]
  set next_top [pin_net $top_flop D]
  set xnor [[driver_of $next_top] getInst]
  if {[[$xnor getMaster] getName] ne "sg13g2_xnor2_1"} {
    utl::error FLW 206 "$label: bit 15's next value comes from [$xnor getName], no XNOR"
  }
  set carry NULL
  foreach pin {A B} {
    if {[pin_net $xnor $pin] ne $top} {
      set carry [pin_net $xnor $pin]
    }
  }
  set bits {}
  for {set bit 0} {$bit < 16} {incr bit} {
    lappend bits [find_net "$prefix.count\\\[$bit\\\]"]
  }

  if {![is_low_carry $carry $bits]} {
    utl::error FLW 207 "$label: [$carry getName] is not NAND(count\[14:0\])"
  }

  # The gate's enable must be the event strobe, through buffers at most.
  set strobe [pin_net $gate GATE]
  set source $strobe
  while {1} {
    set inst [[driver_of $source] getInst]
    set master [[$inst getMaster] getName]
    if {[string first "u_core.u_regs.event_strobe\\\[$index\\\]" [$inst getName]] == 0} {
      break
    }
    if {[lindex [cell_function $master] 1] ne {$v(A)}} {
      utl::error FLW 208 "$label: the enable [$strobe getName] comes from [$inst getName] ($master)"
    }
    set source [pin_net $inst A]
  }
  dict set plan $label [dict create index $index gate $gate strobe $strobe carry $carry top $top bits $bits]
  puts "$label: carry [$carry getName], bit 15 [$top getName], enable [$strobe getName]"
}

# ------------------------------------------------------------------------------
# Spare clusters
# ------------------------------------------------------------------------------

# enable = strobe & ~(carry_low & count[15]), with carry_low = ~carry:
#   inv   A = carry              Y = low_ones
#   nand2 A = low_ones, B = bit 15  Y = not_full
#   mux2  S = strobe, A1 = not_full, A0 tied low  X = enable
# The mux's A0 stays on its tie net. A cluster serves one counter, since it
# has one mux.
set spare_kinds {inv nand2 mux2}

proc spare_free {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
      return 0
    }
  }
  return 1
}

set clusters {}
foreach inst [$block getInsts] {
  if {[regexp {^spare_(\d+)_(inv|nand2|mux2)$} [$inst getName] -> cluster kind] && [spare_free $inst]} {
    dict set clusters $cluster $kind $inst
  }
}
foreach cluster [dict keys $clusters] {
  if {[dict size [dict get $clusters $cluster]] != [llength $spare_kinds]} {
    dict unset clusters $cluster
  }
}
puts "clusters with a free inverter, NAND and mux: [dict size $clusters]"

# Manhattan distance from a point to the nearest pin of a net
proc reach {net point {skip ""}} {
  lassign $point x y
  set best ""
  foreach iterm [$net getITerms] {
    if {[$iterm getInst] eq $skip} {
      continue
    }
    lassign [inst_xy [$iterm getInst]] px py
    set distance [expr {abs($px - $x) + abs($py - $y)}]
    if {$best eq "" || $distance < $best} {
      set best $distance
    }
  }
  return $best
}

# The wires of one counter from one cluster: each new pin's distance to the
# net that it joins, and the new enable's length to the gate
proc cluster_wires {counter cells} {
  set inv   [inst_xy [dict get $cells inv]]
  set nand  [inst_xy [dict get $cells nand2]]
  set mux   [inst_xy [dict get $cells mux2]]
  set gate  [dict get $counter gate]
  lassign [inst_xy $gate] gx gy
  lassign $mux mx my
  return [dict create \
    carry    [reach [dict get $counter carry] $inv] \
    top      [reach [dict get $counter top] $nand] \
    strobe   [reach [dict get $counter strobe] $mux $gate] \
    enable   [expr {abs($gx - $mx) + abs($gy - $my)}] \
    low_ones [expr {abs([lindex $inv 0] - [lindex $nand 0]) + abs([lindex $inv 1] - [lindex $nand 1])}] \
    not_full [expr {abs([lindex $nand 0] - $mx) + abs([lindex $nand 1] - $my)}]]
}

proc wires_total {wires} {
  return [tcl::mathop::+ {*}[dict values $wires]]
}

# The pair of clusters with the least wire in all, among those whose every
# wire is within the unbuffered reach of Brambling floorplan, section 11
set reach_limit [expr {500 * $dbu}]
proc within_reach {wires} {
  global reach_limit
  return [expr {[tcl::mathfunc::max {*}[dict values $wires]] <= $reach_limit}]
}
set best ""
set nearest ""
foreach first [dict keys $clusters] {
  set wires_first [cluster_wires [dict get $plan restarts] [dict get $clusters $first]]
  foreach second [dict keys $clusters] {
    if {$second eq $first} {
      continue
    }
    set wires_second [cluster_wires [dict get $plan errors] [dict get $clusters $second]]
    set total [expr {[wires_total $wires_first] + [wires_total $wires_second]}]
    set pair [list $total $first $second $wires_first $wires_second]
    if {$nearest eq "" || $total < [lindex $nearest 0]} {
      set nearest $pair
    }
    if {[within_reach $wires_first] && [within_reach $wires_second] && ($best eq "" || $total < [lindex $best 0])} {
      set best $pair
    }
  }
}
if {$best eq ""} {
  lassign $nearest total first second wires_first wires_second
  utl::error FLW 209 "no pair of spare clusters reaches both counters within 500 um: the nearest, $first and\
    $second, need wires of up to [expr {max([tcl::mathfunc::max {*}[dict values $wires_first]],\
    [tcl::mathfunc::max {*}[dict values $wires_second]]) / double($dbu)}] um"
}
lassign $best total first second wires_first wires_second
dict set plan restarts cluster $first
dict set plan restarts wires $wires_first
dict set plan errors cluster $second
dict set plan errors wires $wires_second

set channel [open $reports/counters_plan.rpt w]
dict for {label counter} $plan {
  puts $channel [format "%-10s cluster %-3s" $label [dict get $counter cluster]]
  dict for {wire length} [dict get $counter wires] {
    puts $channel [format "  %-10s %8.1f um" $wire [expr {$length / double($dbu)}]]
  }
}
close $channel
puts [exec cat $reports/counters_plan.rpt]

# ------------------------------------------------------------------------------
# Rewiring
# ------------------------------------------------------------------------------

# The incremental global route starts on the unchanged netlist, so that its
# end routes only the nets whose pins change.
global_route -start_incremental

set changed {}
proc mark {net kind} {
  global changed
  if {![dict exists $changed [$net getName]]} {
    dict set changed [$net getName] $kind
  }
}

proc make_net {name} {
  set net [odb::dbNet_create [ord::get_db_block] $name]
  if {$net eq "NULL"} {
    utl::error FLW 210 "net $name exists already"
  }
  $net setSigType SIGNAL
  mark $net new
  return $net
}

# Move a spare's input from its tie net to a net. Spares and their tie nets
# are dont_touch, which is lifted for the edit alone.
proc rewire {inst pin net} {
  set iterm [$inst findITerm $pin]
  set tie [$iterm getNet]
  if {$tie eq "NULL" || ![string match sg13g2_tielo [[[[driver_of $tie] getInst] getMaster] getName]]} {
    utl::error FLW 211 "[$inst getName]/$pin is not tied low"
  }
  mark $tie tie
  set held [$tie isDoNotTouch]
  $tie setDoNotTouch 0
  $iterm disconnect
  $iterm connect $net
  $tie setDoNotTouch $held
  mark $net tapped
}

proc spare_output {inst pin net} {
  [$inst findITerm $pin] connect $net
}

dict for {label counter} $plan {
  set cells    [dict get $clusters [dict get $counter cluster]]
  set inv      [dict get $cells inv]
  set nand     [dict get $cells nand2]
  set mux      [dict get $cells mux2]
  set low_ones [make_net counters_${label}_low_ones]
  set not_full [make_net counters_${label}_not_full]
  set enable   [make_net counters_${label}_enable]

  foreach inst [list $inv $nand $mux] {
    $inst setDoNotTouch 0
  }
  rewire $inv A [dict get $counter carry]
  spare_output $inv Y $low_ones

  rewire $nand A $low_ones
  rewire $nand B [dict get $counter top]
  spare_output $nand Y $not_full

  rewire $mux S [dict get $counter strobe]
  rewire $mux A1 $not_full
  spare_output $mux X $enable
  foreach inst [list $inv $nand $mux] {
    $inst setDoNotTouch 1
  }

  set gate_pin [[dict get $counter gate] findITerm GATE]
  $gate_pin disconnect
  $gate_pin connect $enable
  dict set changed [[dict get $counter strobe] getName] cut

  if {![is_saturating_enable $enable [dict get $counter bits] [dict get $counter strobe]]} {
    utl::error FLW 212 "$label: the rewired enable is not strobe & ~(count == 0xFFFF)"
  }
  puts "$label: spare cluster [dict get $counter cluster] rewired, enable proved over 2^17 values"
}

# Spare inputs that now read a signal no longer sit on a tie, so the new
# nets' pins are all that change. Every changed net loses its wire.
set unrouted 0
dict for {name kind} $changed {
  set net [$block findNet $name]
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
    incr unrouted
  }
}
puts "changed nets: [dict size $changed], $unrouted of them unrouted"
global_route -end_incremental -congestion_report_file $reports/counters_eco_congestion.rpt

# ------------------------------------------------------------------------------
# Route around release 1.1's wiring
# ------------------------------------------------------------------------------

set routed_here {}
set held_released {}
held_route counters_route

set violations [check_antennas -report_file $reports/counters_antennas.rpt]
if {$violations > 0} {
  utl::error FLW 213 "$violations nets over the antenna ratio; a diode would change the base layers"
}

# Routed length of each net that this stage routed: the plan's distances
# are estimates, and a net over the unbuffered reach would need a buffer.
proc add_length {layer x1 y1 x2 y2} {
  set ::routed_length [expr {$::routed_length + max($x2 - $x1, $y2 - $y1)}]
}
proc skip_via {via x y} {
}
set channel [open $reports/counters_lengths.rpt w]
foreach name [lsort [dict keys $routed_here]] {
  set net [$block findNet $name]
  set ::routed_length 0
  wire_shapes [$net getWire] add_length skip_via
  puts $channel [format "%-48s %8.1f um" $name [expr {$::routed_length / double($dbu)}]]
  if {$::routed_length > $reach_limit} {
    close $channel
    utl::error FLW 217 "$name is routed over [expr {$::routed_length / double($dbu)}] um, beyond the unbuffered reach"
  }
}
close $channel
puts [exec cat $reports/counters_lengths.rpt]

# ------------------------------------------------------------------------------
# Base layers
# ------------------------------------------------------------------------------

# No cell is added, removed, moved, turned or resized.
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $start_cells $name]} {
    utl::error FLW 214 "cell $name was added"
  }
  if {[dict get $start_cells $name] ne [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]} {
    utl::error FLW 214 "cell $name was moved or resized"
  }
}
if {[llength [$block getInsts]] != [dict size $start_cells]} {
  utl::error FLW 214 "[expr {[dict size $start_cells] - [llength [$block getInsts]]}] cells were removed"
}

# ------------------------------------------------------------------------------
# Reports
# ------------------------------------------------------------------------------

# The changed nets by kind, and the held nets that markers freed
foreach name [dict keys $held_released] {
  if {![dict exists $changed $name]} {
    dict set changed $name freed
  }
}
set channel [open $reports/counters_nets.rpt w]
dict for {name kind} [lsort -stride 2 $changed] {
  puts $channel [format "%-8s %s" $kind $name]
}
close $channel
set kinds {}
dict for {name kind} $changed {
  dict incr kinds $kind
}
puts "nets rerouted by kind: $kinds, [dict size $changed] in all"

# The chains are release 1.1's: no scan pin changed.
file copy -force $::env(CNT_START_CHAINS) $reports/scan_chains.rpt

global_connect
check_supplies

write_stage counters_eco
