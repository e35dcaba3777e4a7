# ==============================================================================
# write_pinout.tcl -- pad list of the routed database as CSV
# ==============================================================================

# Usage: make pinout (scripts/pinout.mk)

set name  write_pinout
set odb   [expr {[info exists ::env(PINOUT_ODB)] ? $::env(PINOUT_ODB) : "build/flow/final.odb"}]
set out   [expr {[info exists ::env(PINOUT_OUT)] ? $::env(PINOUT_OUT) : "build/flow/handoff/brambling_pinout.csv"}]
set expected_pads 73

proc fail {reason} {
  global name
  puts "FAIL $name: $reason"
  exit 1
}

if {![file exists $odb]} {
  fail "$odb does not exist"
}
read_db $odb
set block [ord::get_db_block]
if {$block eq "NULL"} {
  fail "$odb holds no block"
}
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]

# ------------------------------------------------------------------------------
# Pads and bond pads
# ------------------------------------------------------------------------------

set pads  {}
set bonds {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[string match sg13g2_IOPad* $master]} {
    lappend pads $inst
  } elseif {$master eq "bondpad_70x70"} {
    lappend bonds $inst
  }
}
if {[llength $pads] != $expected_pads} {
  fail "[llength $pads] pad cells in $odb, $expected_pads expected"
}

set unplaced {}
foreach pad $pads {
  if {![$pad isPlaced]} {
    lappend unplaced [$pad getName]
  }
}
if {[llength $unplaced]} {
  fail "[llength $unplaced] of $expected_pads pads are not placed, first [lindex $unplaced 0]"
}

# ------------------------------------------------------------------------------
# Side and net of each pad
# ------------------------------------------------------------------------------

# The side is the die edge nearest to the pad.
proc pad_side {box} {
  global die
  set gaps [list \
    north [expr {[$die yMax] - [$box yMax]}] \
    east  [expr {[$die xMax] - [$box xMax]}] \
    south [expr {[$box yMin] - [$die yMin]}] \
    west  [expr {[$box xMin] - [$die xMin]}]]
  set side  north
  set least [lindex $gaps 1]
  foreach {edge gap} $gaps {
    if {$gap < $least} {
      set side  $edge
      set least $gap
    }
  }
  return $side
}

# Signal pads face the bond pad with their pin pad. A supply pad has no such
# pin, and its own supply pin (vdd on sg13g2_IOPadVdd) is the one bonded out.
proc pad_terminal {pad} {
  set master [$pad getMaster]
  if {[$master findMTerm pad] ne "NULL"} {
    return [$pad findITerm pad]
  }
  set supply [string tolower [regsub {^sg13g2_IOPad} [$master getName] ""]]
  if {[$master findMTerm $supply] eq "NULL"} {
    fail "[$pad getName]: [$master getName] has neither pin pad nor pin $supply"
  }
  return [$pad findITerm $supply]
}

# ------------------------------------------------------------------------------
# Bond pad of each pad
# ------------------------------------------------------------------------------

# A pad's bond pad is the nearest one on its outer side whose centre lies
# within the pad's width.
proc find_bond {pad side} {
  global bonds
  set box [$pad getBBox]
  set pad_x [expr {([$box xMin] + [$box xMax]) / 2}]
  set pad_y [expr {([$box yMin] + [$box yMax]) / 2}]
  set found NULL
  set nearest {}
  foreach bond $bonds {
    set bond_box [$bond getBBox]
    set x [expr {([$bond_box xMin] + [$bond_box xMax]) / 2}]
    set y [expr {([$bond_box yMin] + [$bond_box yMax]) / 2}]
    switch $side {
      north { set along [expr {$x >= [$box xMin] && $x <= [$box xMax]}]; set outward [expr {$y - $pad_y}] }
      south { set along [expr {$x >= [$box xMin] && $x <= [$box xMax]}]; set outward [expr {$pad_y - $y}] }
      east  { set along [expr {$y >= [$box yMin] && $y <= [$box yMax]}]; set outward [expr {$x - $pad_x}] }
      west  { set along [expr {$y >= [$box yMin] && $y <= [$box yMax]}]; set outward [expr {$pad_x - $x}] }
    }
    if {!$along || $outward <= 0} {
      continue
    }
    if {$nearest eq "" || $outward < $nearest} {
      set found   $bond
      set nearest $outward
    }
  }
  return $found
}

set rows    {}
set missing {}
set claimed {}
foreach pad $pads {
  set pad_name [$pad getName]
  set side     [pad_side [$pad getBBox]]
  set terminal [pad_terminal $pad]
  set net      [$terminal getNet]
  if {$net eq "NULL"} {
    fail "$pad_name: pin [[$terminal getMTerm] getName] is not connected"
  }

  set bond [find_bond $pad $side]
  if {$bond eq "NULL"} {
    lappend missing $pad_name
    continue
  }
  set bond_name [$bond getName]
  if {[dict exists $claimed $bond_name]} {
    fail "bond pad $bond_name lies at both $pad_name and [dict get $claimed $bond_name]"
  }
  dict set claimed $bond_name $pad_name
  set bond_net [[$bond findITerm pad] getNet]
  if {$bond_net eq "NULL" || [$bond_net getName] ne [$net getName]} {
    set bond_net_name [expr {$bond_net eq "NULL" ? "no net" : [$bond_net getName]}]
    fail "bond pad $bond_name at $pad_name is on $bond_net_name, the pad on [$net getName]"
  }

  if {[$net getSigType] in {POWER GROUND}} {
    set direction supply
  } else {
    set bterm [$block findBTerm [$net getName]]
    if {$bterm eq "NULL"} {
      fail "$pad_name: net [$net getName] reaches no port"
    }
    set direction [string tolower [$bterm getIoType]]
  }

  set bond_box [$bond getBBox]
  set x [expr {([$bond_box xMin] + [$bond_box xMax]) / 2.0}]
  set y [expr {([$bond_box yMin] + [$bond_box yMax]) / 2.0}]
  lappend rows [list $pad_name [$net getName] $direction [[$pad getMaster] getName] $side $x $y]
}
if {[llength $missing]} {
  fail "[llength $missing] of $expected_pads pads have no bond pad, first [lindex $missing 0]"
}

# ------------------------------------------------------------------------------
# Order round the die
# ------------------------------------------------------------------------------

# Clockwise from the north-west corner: north west to east, east north to
# south, south east to west, west south to north.
set ordered {}
set counts  {}
foreach {side key direction} {north 5 -increasing east 6 -decreasing south 5 -decreasing west 6 -increasing} {
  set order 0
  foreach row [lsort -real -index $key $direction [lsearch -all -inline -index 4 $rows $side]] {
    incr order
    lappend ordered [linsert $row 5 $order]
  }
  lappend counts "$side $order"
}

# ------------------------------------------------------------------------------
# CSV
# ------------------------------------------------------------------------------

file mkdir [file dirname $out]
set stream [open $out w]
puts $stream "# generated by scripts/write_pinout.tcl from $odb; order on each side clockwise from the north-west corner"
puts $stream "pad,net,direction,cell,side,order,bond_x_um,bond_y_um"
foreach row $ordered {
  lassign $row pad_name net_name direction cell side order x y
  puts $stream [format "%s,%s,%s,%s,%s,%d,%.3f,%.3f" $pad_name $net_name $direction $cell $side $order \
    [expr {$x / $dbu}] [expr {$y / $dbu}]]
}
close $stream

puts "$name: [llength $ordered] pads ([join $counts {, }]) to $out"
