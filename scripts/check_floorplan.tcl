# ==============================================================================
# check_floorplan.tcl -- placed design against the floorplan and scan plan
# ==============================================================================

# Usage: openroad -no_init -exit -db build/flow/stitch.odb scripts/check_floorplan.tcl

set block [ord::get_db_block]
if {$block eq "NULL"} {
  puts "FAIL database: no block loaded"
  exit 1
}
set tech [ord::get_db_tech]
set dbu  [$block getDbUnitsPerMicron]

set failures 0
proc result {name passed detail} {
  global failures
  if {$passed} {
    puts [format "PASS %-14s %s" $name $detail]
  } else {
    puts [format "FAIL %-14s %s" $name $detail]
    incr failures
  }
}

proc microns {value} {
  global dbu
  return [expr {$value / double($dbu)}]
}

proc overlaps {box x0 y0 x1 y1} {
  return [expr {[$box xMin] < $x1 && [$box xMax] > $x0 && [$box yMin] < $y1 && [$box yMax] > $y0}]
}

# ------------------------------------------------------------------------------
# Plan
# ------------------------------------------------------------------------------

set utilization_max  52.0
set utilization_min  40.0
set halo             20.0
set playback_margin  150.0

set orientations {
  u_fb0  R0  u_fb1  MX  u_fb2  R0  u_fb3  MX  u_lst0 R0
  u_lst1 MX  u_lst2 R0  u_gain R0  u_evr0 MX  u_evf0 R0  u_evr1 MX  u_evf1 R0
}

# ------------------------------------------------------------------------------
# Outline and notch
# ------------------------------------------------------------------------------

set core    [$block getCoreArea]
set points  [[$block getCoreAreaPolygon] getPoints]
set corners {}
for {set index 0} {$index < [$points size]} {incr index} {
  set point [$points get $index]
  lappend corners [list [$point x] [$point y]]
}

# The notch is the north-west quarter of the core's bounding box, and the
# core polygon must leave exactly that out.
set x0 [$core xMin]
set y0 [$core yMin]
set x1 [$core xMax]
set y1 [$core yMax]
set xm [expr {($x0 + $x1) / 2}]
set ym [expr {($y0 + $y1) / 2}]

set twice_area 0
set count [llength $corners]
for {set index 0} {$index < $count} {incr index} {
  lassign [lindex $corners $index] ax ay
  lassign [lindex $corners [expr {($index + 1) % $count}]] bx by
  set twice_area [expr {$twice_area + double($ax) * $by - double($bx) * $ay}]
}
set core_area  [expr {abs($twice_area) / 2.0 / $dbu / $dbu}]
set notch_area [expr {double($xm - $x0) * ($y1 - $ym) / $dbu / $dbu}]
set box_area   [expr {double($x1 - $x0) * ($y1 - $y0) / $dbu / $dbu}]
result outline [expr {abs($box_area - $notch_area - $core_area) < 0.01 * $box_area}] \
  [format "core %.2f x %.2f um, L %.3f mm2, notch %.3f mm2" \
    [microns [expr {$x1 - $x0}]] [microns [expr {$y1 - $y0}]] [expr {$core_area / 1e6}] [expr {$notch_area / 1e6}]]

# The notch's south edge carries the top rail of the rows below, so the
# interior starts 1 um above it.
set notch_x0 $x0
set notch_y0 [expr {$ym + $dbu}]
set notch_x1 $xm
set notch_y1 $y1

set rows_in_notch 0
foreach row [$block getRows] {
  if {[overlaps [$row getBBox] $notch_x0 $notch_y0 $notch_x1 $notch_y1]} {
    incr rows_in_notch
  }
}

set cells_in_notch 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isPad] || [[$inst getMaster] getType] in {PAD PAD_SPACER COVER}} {
    continue
  }
  if {[$inst isPlaced] && [overlaps [$inst getBBox] $notch_x0 $notch_y0 $notch_x1 $notch_y1]} {
    incr cells_in_notch
  }
}

set wires_in_notch 0
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} {
    continue
  }
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    continue
  }
  foreach shape [odb::getWireShapes $wire] {
    if {[overlaps $shape $notch_x0 $notch_y0 $notch_x1 $notch_y1]} {
      incr wires_in_notch
    }
  }
}

set blocked_layers {}
foreach obstruction [$block getObstructions] {
  set box [$obstruction getBBox]
  if {[$box xMin] <= $notch_x0 && [$box yMin] <= $notch_y0 && [$box xMax] >= $notch_x1 && [$box yMax] >= $notch_y1} {
    lappend blocked_layers [[$box getTechLayer] getName]
  }
}
set notch_placement_blocked 0
foreach blockage [$block getBlockages] {
  set box [$blockage getBBox]
  if {![$blockage isSoft] && [$box xMin] <= $notch_x0 && [$box yMin] <= $ym \
        && [$box xMax] >= $notch_x1 && [$box yMax] >= $notch_y1} {
    set notch_placement_blocked 1
  }
}
set missing_layers {}
foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5} {
  if {$layer ni $blocked_layers} {
    lappend missing_layers $layer
  }
}

result notch [expr {!$rows_in_notch && !$cells_in_notch && !$wires_in_notch \
                     && $notch_placement_blocked && ![llength $missing_layers]}] \
  "rows $rows_in_notch, cells $cells_in_notch, signal wire shapes $wires_in_notch, placement blockage $notch_placement_blocked, layers without obstruction {$missing_layers}"

# ------------------------------------------------------------------------------
# Macros
# ------------------------------------------------------------------------------

set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros $inst
  }
}
result macro_count [expr {[llength $macros] == 12}] "[llength $macros] macros"

set wrong_orient {}
set found_wrappers {}
foreach inst $macros {
  set name [$inst getName]
  if {![regexp {u_core[./](u_[a-z0-9]+)[./]u_macro$} $name -> wrapper]} {
    lappend wrong_orient "$name (unknown wrapper)"
    continue
  }
  lappend found_wrappers $wrapper
  if {![dict exists $orientations $wrapper] || [$inst getOrient] ne [dict get $orientations $wrapper]} {
    lappend wrong_orient "$wrapper [$inst getOrient]"
  }
}
foreach wrapper [dict keys $orientations] {
  if {$wrapper ni $found_wrappers} {
    lappend wrong_orient "$wrapper missing"
  }
}
result orientation [expr {![llength $wrong_orient]}] \
  "R0 pins south, MX pins north; off plan: {$wrong_orient}"

set misplaced {}
set halo_dbu [expr {round($halo * $dbu)}]
foreach inst $macros {
  set box  [$inst getBBox]
  set name [$inst getName]
  if {[overlaps $box $notch_x0 $ym $notch_x1 $notch_y1]} {
    lappend misplaced "$name in the notch"
  }
  if {[$box xMin] - $halo_dbu < $x0 || [$box yMin] - $halo_dbu < $y0 || [$box xMax] + $halo_dbu > $x1 \
        || [$box yMax] + $halo_dbu > $y1} {
    lappend misplaced "$name halo outside the core"
  }
  set margin [expr {round($playback_margin * $dbu)}]
  if {[$box xMax] > $x1 - $margin || ([$box xMax] > $xm && [$box yMin] < $y0 + $margin)} {
    lappend misplaced "$name between playback and the driver pads"
  }
  if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
    lappend misplaced "$name not fixed"
  }
  set reach [expr {2 * $halo_dbu - $dbu / 2}]
  foreach other $macros {
    if {$other ne $inst && [overlaps [$other getBBox] \
          [expr {[$box xMin] - $reach}] [expr {[$box yMin] - $reach}] \
          [expr {[$box xMax] + $reach}] [expr {[$box yMax] + $reach}]]} {
      lappend misplaced "$name within two halos of [$other getName]"
    }
  }
}
result macro_place [expr {![llength $misplaced]}] "problems {[lrange $misplaced 0 5]}"

set intruders 0
set unguarded {}
foreach inst $macros {
  set box [$inst getBBox]
  set hx0 [expr {[$box xMin] - $halo_dbu}]
  set hy0 [expr {[$box yMin] - $halo_dbu}]
  set hx1 [expr {[$box xMax] + $halo_dbu}]
  set hy1 [expr {[$box yMax] + $halo_dbu}]
  set guarded 0
  foreach blockage [$block getBlockages] {
    set area [$blockage getBBox]
    if {![$blockage isSoft] && [$area xMin] <= $hx0 && [$area yMin] <= $hy0 \
          && [$area xMax] >= $hx1 && [$area yMax] >= $hy1} {
      set guarded 1
    }
  }
  if {!$guarded} {
    lappend unguarded [$inst getName]
  }
  foreach cell [$block getInsts] {
    set master [$cell getMaster]
    if {[$master getType] eq "CORE" && [$cell isPlaced] && [overlaps [$cell getBBox] $hx0 $hy0 $hx1 $hy1]} {
      incr intruders
    }
  }
}
result keep_out [expr {!$intruders && ![llength $unguarded]}] \
  "$halo um halos: cells inside $intruders, without a blockage {$unguarded}"

# ------------------------------------------------------------------------------
# Utilization by the 52% rule
# ------------------------------------------------------------------------------

set cell_area  0.0
set cell_count 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getType] eq "CORE" && ![string match sg13g2_fill* [$master getName]] \
        && ![string match sg13g2_decap* [$master getName]]} {
    set cell_area [expr {$cell_area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    incr cell_count
  }
}
set macro_area 0.0
foreach inst $macros {
  set box [$inst getBBox]
  set macro_area [expr {$macro_area + double([$box getDX] + 2 * $halo_dbu) * ([$box getDY] + 2 * $halo_dbu) / $dbu / $dbu}]
}
set free_area   [expr {$core_area - $macro_area}]
set utilization [expr {100.0 * $cell_area / $free_area}]
result utilization [expr {$utilization >= $utilization_min && $utilization <= $utilization_max}] \
  [format "%d cells, %.3f mm2 over %.3f mm2 free = %.1f%% (%.0f to %.0f%%)" \
    $cell_count [expr {$cell_area / 1e6}] [expr {$free_area / 1e6}] $utilization $utilization_min $utilization_max]

# ------------------------------------------------------------------------------
# Pads
# ------------------------------------------------------------------------------

set die [$block getDieArea]
proc side {inst} {
  global die
  set box [$inst getBBox]
  set distances [list \
    west  [expr {[$box xMin] - [$die xMin]}] \
    east  [expr {[$die xMax] - [$box xMax]}] \
    south [expr {[$box yMin] - [$die yMin]}] \
    north [expr {[$die yMax] - [$box yMax]}]]
  set best ""
  foreach {name distance} $distances {
    if {$best eq "" || $distance < $nearest} {
      set best    $name
      set nearest $distance
    }
  }
  return $best
}

set pad_errors {}
set pad_count  0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![string match pad_* $name] || ![[$inst getMaster] isPad]} {
    continue
  }
  incr pad_count
  set box    [$inst getBBox]
  set side   [side $inst]
  set centre_x [expr {([$box xMin] + [$box xMax]) / 2}]
  set centre_y [expr {([$box yMin] + [$box yMax]) / 2}]
  switch -glob $name {
    pad_beam_* {
      set ok [expr {$side eq "west" && $centre_y < $ym}]
    }
    pad_drv_* - pad_iovdd_* - pad_iovss_* {
      set ok [expr {$side eq "east" || ($side eq "south" && $centre_x > $xm)}]
    }
    pad_spi_* - pad_rst_n - pad_test_mode - pad_scan_en {
      set ok [expr {$side eq "north" && $centre_x > $xm && $centre_x < $xm + ($x1 - $xm) * 2 / 3}]
    }
    pad_clk {
      set ok [expr {$side eq "south" && abs($centre_x - $xm) < 100 * $dbu}]
    }
    pad_vdd_* - pad_vss_* {
      set at_notch [expr {($side eq "west" && $centre_y > $ym) || ($side eq "north" && $centre_x < $xm)}]
      set ok [expr {!$at_notch}]
    }
    default {
      set ok 0
    }
  }
  if {!$ok} {
    lappend pad_errors "$name ($side)"
  }
}
result pad_sides [expr {$pad_count == 73 && ![llength $pad_errors]}] \
  "$pad_count pads, off plan: {[lrange $pad_errors 0 5]}"

# ------------------------------------------------------------------------------
# Routing layers
# ------------------------------------------------------------------------------

set top_signal [$block getMaxRoutingLayer]
set top_clock  [$block getMaxLayerForClock]
set limit      [[$tech findLayer Metal5] getRoutingLevel]
result layers [expr {$top_signal >= 1 && $top_signal <= $limit && $top_clock >= 1 && $top_clock <= $limit}] \
  "top routing level for signals $top_signal, clocks $top_clock, Metal5 is $limit"

# ------------------------------------------------------------------------------
# Scan
# ------------------------------------------------------------------------------

set scan_flops  0
set plain_flops 0
set bare_gates  0
foreach inst [$block getInsts] {
  switch -glob [[$inst getMaster] getName] {
    sg13g2_sdf*   { incr scan_flops }
    sg13g2_df*    { incr plain_flops }
    sg13g2_lgcp*  { incr bare_gates }
    sg13g2_slgcp* {
      if {[[$inst findITerm SCE] getNet] eq "NULL"} {
        incr bare_gates
      }
    }
  }
}
result scan_flops [expr {$scan_flops > 0 && !$plain_flops && !$bare_gates}] \
  "$scan_flops scan flip-flops, $plain_flops without scan, $bare_gates clock gates without test enable"

# ------------------------------------------------------------------------------
# Scan chains
# ------------------------------------------------------------------------------

set chains 8

proc scan_flop {inst} {
  return [string match sg13g2_sdf* [[$inst getMaster] getName]]
}

proc latch {inst} {
  return [string match {sg13g2_dl[hl]*} [[$inst getMaster] getName]]
}

# Buffers and inverters, the cells with one signal input and one output
set relays {}
proc relay {master} {
  global relays
  set name [$master getName]
  if {![dict exists $relays $name]} {
    set pins {INPUT 0 OUTPUT 0 INOUT 0}
    foreach mterm [$master getMTerms] {
      if {[$mterm getSigType] ni {POWER GROUND}} {
        dict incr pins [$mterm getIoType]
      }
    }
    dict set relays $name [expr {![$master isPad] && [dict get $pins INPUT] == 1 && [dict get $pins OUTPUT] == 1
                                 && [dict get $pins INOUT] == 0}]
  }
  return [dict get $relays $name]
}

# Walk back from a net through buffers, inverters and input pads to the pin
# or port that drives it. The answer is {kind object inversions}, the kind
# being pin, port, none or many.
set sources {}
proc source_of {net} {
  global sources
  if {$net eq "NULL"} {
    return {none NULL 0}
  }
  if {[dict exists $sources $net]} {
    return [dict get $sources $net]
  }
  set start      $net
  set inversions 0
  set seen       {}
  set answer     {none NULL 0}
  while {$net ne "NULL" && ![dict exists $seen $net]} {
    dict set seen $net 1
    set drivers {}
    foreach iterm [$net getITerms] {
      if {[[$iterm getMTerm] getIoType] eq "OUTPUT"} {
        lappend drivers [list pin $iterm]
      }
    }
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        lappend drivers [list port $bterm]
      }
    }
    if {[llength $drivers] != 1} {
      set answer [list [expr {[llength $drivers] ? "many" : "none"}] NULL $inversions]
      break
    }
    lassign [lindex $drivers 0] kind driver
    if {$kind eq "port"} {
      set answer [list port $driver $inversions]
      break
    }
    set inst   [$driver getInst]
    set master [$inst getMaster]
    if {[$master isPad] && [[$driver getMTerm] getName] eq "p2c"} {
      set net [[$inst findITerm pad] getNet]
    } elseif {[relay $master]} {
      if {[string match sg13g2_inv* [$master getName]]} {
        incr inversions
      }
      set net NULL
      foreach iterm [$inst getITerms] {
        if {[[$iterm getMTerm] getIoType] eq "INPUT" && [[$iterm getMTerm] getSigType] ni {POWER GROUND}} {
          set net [$iterm getNet]
        }
      }
    } else {
      set answer [list pin $driver $inversions]
      break
    }
  }
  dict set sources $start $answer
  return $answer
}

# The scan flip-flop behind an output pad, through buffers only
proc register_behind {port} {
  global block
  set bterm [$block findBTerm $port]
  if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} {
    return NULL
  }
  foreach iterm [[$bterm getNet] getITerms] {
    set pad [$iterm getInst]
    if {![[$pad getMaster] isPad] || [[$iterm getMTerm] getName] ne "pad" || [$pad findITerm c2p] eq "NULL"} {
      continue
    }
    lassign [source_of [[$pad findITerm c2p] getNet]] kind driver
    if {$kind eq "pin" && [scan_flop [$driver getInst]]} {
      return [$driver getInst]
    }
  }
  return NULL
}

proc cell_name {item} {
  global elements
  if {[dict exists $elements $item]} {
    return [$item getName]
  }
  return $item
}

# One name, or a count and the first name
proc summary {names} {
  if {[llength $names] == 1} {
    return [lindex $names 0]
  }
  return "[llength $names] cells, first [lindex $names 0]"
}

set problems {}

# The falling-edge spi_miso register is left off the chains with its scan
# inputs tied low. It is found from the port, and its clock must pass an odd
# number of inverters.
set exempt [register_behind spi_miso]
if {$exempt eq "NULL"} {
  lappend problems "no scan flip-flop drives spi_miso"
} else {
  lassign [source_of [[$exempt findITerm CLK] getNet]] kind driver inversions
  if {$inversions % 2 == 0} {
    lappend problems "spi_miso register [$exempt getName] on a rising edge"
  }
  foreach pin {SCD SCE} {
    lassign [source_of [[$exempt findITerm $pin] getNet]] kind driver
    if {$kind ne "pin" || ![string match sg13g2_tielo* [[[$driver getInst] getMaster] getName]]} {
      lappend problems "spi_miso register $pin not tied low"
    }
  }
}

# Predecessor of every chain element
set scan_enable [$block findBTerm scan_en]
set elements    {}
set pending     {}
foreach inst [$block getInsts] {
  if {[scan_flop $inst] && $inst ne $exempt} {
    dict set elements $inst flop
    lappend pending $inst
  }
}

set open_pins       {SCD {} SCE {} D {}}
set foreign_enables {}
set predecessor     {}
set successors      {}
while {[llength $pending]} {
  set pending [lassign $pending inst]
  if {[dict get $elements $inst] eq "flop"} {
    set input SCD
    set enable [[$inst findITerm SCE] getNet]
    if {$enable eq "NULL"} {
      dict lappend open_pins SCE [$inst getName]
    } else {
      lassign [source_of $enable] kind driver inversions
      if {$kind ne "port" || $driver ne $scan_enable || $inversions % 2} {
        lappend foreign_enables [$inst getName]
      }
    }
  } else {
    set input D
  }

  set net [[$inst findITerm $input] getNet]
  if {$net eq "NULL"} {
    dict lappend open_pins $input [$inst getName]
    set from "open [$inst getName]/$input"
  } else {
    lassign [source_of $net] kind driver
    switch $kind {
      port {
        set from [$driver getName]
      }
      pin {
        set from [$driver getInst]
        if {![dict exists $elements $from]} {
          if {[latch $from] && [[$driver getMTerm] getName] eq "Q"} {
            dict set elements $from latch
            lappend pending $from
          } else {
            set from "[$from getName]/[[$driver getMTerm] getName]"
          }
        }
      }
      default {
        set from "$kind driver of [$inst getName]/$input"
      }
    }
  }
  dict set predecessor $inst $from
  dict lappend successors $from $inst
}

dict for {pin names} $open_pins {
  if {[llength $names]} {
    lappend problems "$pin open at [summary $names]"
  }
}
if {[llength $foreign_enables]} {
  lappend problems "SCE not driven by scan_en at [summary $foreign_enables]"
}

# Heads are elements fed from outside the chains, not left open.
set heads   {}
set strays  {}
dict for {inst from} $predecessor {
  if {[dict exists $elements $from] || [string match "open *" $from]} {
    continue
  }
  lappend heads $inst
  if {![string match {beam_data\[[0-7]\]} $from]} {
    lappend strays "[$inst getName] from $from"
  }
}
if {[llength $heads] != $chains} {
  lappend problems "[llength $heads] chains"
}
if {[llength $strays]} {
  lappend problems "chain not from a scan-in port at [summary $strays]"
}

# Trace each chain from its scan-in port. Every element has one
# predecessor, so a walk from a head cannot close on itself.
set reached {}
set lengths {}
set lockups 0
for {set k 0} {$k < $chains} {incr k} {
  set port "beam_data\[$k\]"
  set flops 0
  set first [expr {[dict exists $successors $port] ? [dict get $successors $port] : {}}]
  if {[llength $first] != 1} {
    lappend problems "$port feeds [llength $first] chain elements"
    lappend lengths 0
    continue
  }

  set inst [lindex $first 0]
  while 1 {
    dict set reached $inst $k
    if {[dict get $elements $inst] eq "flop"} {
      incr flops
    } else {
      incr lockups
    }
    set next [expr {[dict exists $successors $inst] ? [dict get $successors $inst] : {}}]
    if {[llength $next] > 1} {
      lappend problems "chain $k branches at [cell_name $inst] to [llength $next] elements"
      break
    }
    if {![llength $next]} {
      set tail [register_behind "drv_data\[$k\]"]
      if {$tail eq "NULL"} {
        lappend problems "no scan flip-flop drives drv_data\[$k\]"
      } elseif {$inst ne $tail} {
        lappend problems "chain $k ends at [cell_name $inst], not at the drv_data\[$k\] register [cell_name $tail]"
      }
      break
    }
    set inst [lindex $next 0]
  }
  lappend lengths $flops
}

# Elements that no port reaches, and loops among them
set stranded {}
set looped   {}
set settled  {}
dict for {inst kind} $elements {
  if {[dict exists $reached $inst]} {
    continue
  }
  lappend stranded [$inst getName]
  set path {}
  while {[dict exists $elements $inst] && ![dict exists $reached $inst] && ![dict exists $settled $inst]
         && ![dict exists $path $inst]} {
    dict set path $inst 1
    set inst [dict get $predecessor $inst]
  }
  if {[dict exists $path $inst]} {
    set cycle [lrange [dict keys $path] [lsearch -exact [dict keys $path] $inst] end]
    lappend looped {*}[lmap member $cycle {$member getName}]
  }
  foreach inst [dict keys $path] {
    dict set settled $inst 1
  }
}
if {[llength $stranded]} {
  lappend problems "off the chains [summary $stranded]"
}
if {[llength $looped]} {
  lappend problems "loop through [summary $looped]"
}

set longest [tcl::mathfunc::max {*}$lengths]
set detail [format "%d chains, flip-flops {%s}, longest %d (chain %d), %d lockup latches" \
  [llength $heads] $lengths $longest [lsearch $lengths $longest] $lockups]
if {[llength $problems]} {
  append detail ", problems {[join [lrange $problems 0 3] {, }]}"
}
result scan_chains [expr {![llength $problems]}] $detail

# ------------------------------------------------------------------------------
# Verdict
# ------------------------------------------------------------------------------

if {$failures} {
  puts "FAIL $failures checks"
  exit 1
}
puts "PASS all checks"
