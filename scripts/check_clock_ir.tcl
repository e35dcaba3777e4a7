# ==============================================================================
# check_clock_ir.tcl -- static IR drop at clock-tree cells
# ==============================================================================

# Usage: make check-clock-ir (scripts/layout_checks.mk)

proc setting {variable default} {
  if {[info exists ::env($variable)] && $::env($variable) ne ""} {
    return $::env($variable)
  }
  return $default
}

set name check_clock_ir

proc fail {reason} {
  global name
  puts "FAIL $name: $reason"
  exit 1
}

set odb         [setting LAYOUT_ODB build/flow/final.odb]
set ir_dir      [setting CLOCK_IR_DIR build/signoff/brambling/ir]
set limit_pct   [setting CLOCK_IR_LIMIT 1.2]
set clock_ports [setting CLOCK_PORTS {clk beam_clk spi_sclk}]
set supply      [setting SUPPLY_VOLTS 1.2]
set limit       [expr {$supply * $limit_pct / 100.0}]

foreach path [list $odb $ir_dir/VDD.voltage.csv $ir_dir/VSS.voltage.csv] {
  if {![file exists $path]} {
    fail "$path does not exist"
  }
}

read_db $odb
set block [ord::get_db_block]
if {$block eq "NULL"} {
  fail "$odb holds no block"
}

# ------------------------------------------------------------------------------
# Clock-tree cells
# ------------------------------------------------------------------------------

# The trace starts at each clock port, passes the input pad and follows every
# cell that the clock enters until it reaches a register, an SRAM or a pad.
# It takes no case analysis, so the test paths through the clock muxes and
# the forwarded drv_clk are part of the tree.
proc kind {inst} {
  set master [$inst getMaster]
  set cell   [$master getName]
  if {[$master isPad] || [regexp {^(PAD|COVER)} [$master getType]]} {
    return pad
  }
  if {[$master getType] eq "CORE_ANTENNACELL"} {
    return diode
  }
  if {[$master isBlock]} {
    return sink
  }
  if {[regexp {^sg13g2_s?(df|dl[hl])} $cell]} {
    return sink
  }
  return tree
}

proc outputs {inst} {
  set nets {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$iterm getIoType] eq "OUTPUT" && [$net getSigType] ni {POWER GROUND}} {
      lappend nets $net
    }
  }
  return $nets
}

# Clock ports
array set tree {}
set sinks 0
set pending {}
foreach port $clock_ports {
  set bterm [$block findBTerm $port]
  if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} {
    fail "clock port $port not found"
  }
  lappend pending [$bterm getNet]
}

# Trace
array set visited {}
while {[llength $pending]} {
  set net     [lindex $pending 0]
  set pending [lrange $pending 1 end]
  if {[info exists visited([$net getName])]} {
    continue
  }
  set visited([$net getName]) 1
  foreach iterm [$net getITerms] {
    if {[$iterm getIoType] eq "OUTPUT"} {
      continue
    }
    set inst [$iterm getInst]
    switch [kind $inst] {
      sink {
        incr sinks
      }
      pad {
        if {[[$inst getMaster] getName] eq "sg13g2_IOPadIn"} {
          lappend pending {*}[outputs $inst]
        }
      }
      tree {
        set tree([$inst getName]) [[$inst getMaster] getName]
        lappend pending {*}[outputs $inst]
      }
    }
  }
}

if {![array size tree]} {
  fail "no clock-tree cell found behind the ports {$clock_ports}"
}
# Cell families
array set kinds {}
foreach {inst cell} [array get tree] {
  regsub {_[0-9]+$} $cell {} family
  incr kinds($family)
}
set families {}
foreach family [lsort [array names kinds]] {
  lappend families "$kinds($family) $family"
}
puts "database     $odb"
puts "clock tree   [array size tree] cells behind {$clock_ports}, $sinks sink pins: [join $families {, }]"

# ------------------------------------------------------------------------------
# Voltages
# ------------------------------------------------------------------------------

# One row per supply pin. Names carry backslashes before brackets, which the
# database names do not.
proc read_voltages {path side} {
  upvar $side voltages
  set channel [open $path]
  gets $channel header
  if {[string trim $header] ne "Instance,Terminal,Layer,X location,Y location,Voltage"} {
    close $channel
    fail "$path: unexpected header '$header'"
  }
  set rows 0
  while {[gets $channel line] >= 0} {
    set fields [split $line ,]
    if {[llength $fields] != 6 || ![string is double -strict [lindex $fields 5]]} {
      close $channel
      fail "$path: cannot parse '$line'"
    }
    set inst  [string map {\\ {}} [lindex $fields 0]]
    set value [lindex $fields 5]
    if {$side eq "vdd"} {
      if {![info exists voltages($inst)] || $value < $voltages($inst)} {
        set voltages($inst) $value
      }
    } elseif {![info exists voltages($inst)] || $value > $voltages($inst)} {
      set voltages($inst) $value
    }
    incr rows
  }
  close $channel
  if {!$rows} {
    fail "$path holds no voltage"
  }
  return $rows
}

array set vdd {}
array set vss {}
set vdd_rows [read_voltages $ir_dir/VDD.voltage.csv vdd]
set vss_rows [read_voltages $ir_dir/VSS.voltage.csv vss]
puts "voltages     $ir_dir, $vdd_rows VDD and $vss_rows VSS pins"

# Run at the nominal supply
set highest [tcl::mathfunc::max {*}[lmap {inst value} [array get vdd] {set value}]]
if {$highest > $supply + 1e-6 || $highest < $supply - $limit} {
  fail [format "VDD pins reach %.4f V, which is no run at the nominal %.2f V" $highest $supply]
}

# ------------------------------------------------------------------------------
# Drop at each clock-tree cell
# ------------------------------------------------------------------------------

set drops {}
set missing {}
foreach inst [array names tree] {
  set key [string map {\\ {}} $inst]
  if {![info exists vdd($key)] || ![info exists vss($key)]} {
    lappend missing $key
    continue
  }
  set drop [expr {($supply - $vdd($key)) + $vss($key)}]
  lappend drops [list $drop $key $tree($inst) [expr {$supply - $vdd($key)}] $vss($key) $inst]
}
if {[llength $missing]} {
  fail "[llength $missing] clock-tree cells have no voltage, first [lindex $missing 0]"
}

# Drop at each cell, for the map
set csv_path [setting CLOCK_IR_CSV ""]
if {$csv_path ne ""} {
  set block   [ord::get_db_block]
  set dbu     [$block getDbUnitsPerMicron]
  set channel [open $csv_path w]
  puts $channel "Instance,X location,Y location,Drop"
  foreach entry $drops {
    lassign $entry drop inst - - - db_name
    set found [$block findInst $db_name]
    if {$found eq "NULL"} {
      fail "clock-tree cell $inst is not in $odb"
    }
    lassign [$found getLocation] x y
    puts $channel [format "%s,%.3f,%.3f,%.6f" $inst [expr {$x / double($dbu)}] [expr {$y / double($dbu)}] $drop]
  }
  close $channel
}

# Worst ten
set drops [lsort -real -decreasing -index 0 $drops]
set over  0
foreach entry $drops {
  if {[lindex $entry 0] > $limit} {
    incr over
  }
}

puts [format "%-6s %8s %8s %8s  %-20s %s" rank "drop mV" "VDD mV" "VSS mV" cell instance]
set rank 0
foreach entry [lrange $drops 0 9] {
  lassign $entry drop inst cell vdd_drop vss_rise
  puts [format "%-6d %8.2f %8.2f %8.2f  %-20s %s" [incr rank] [expr {$drop * 1e3}] \
    [expr {$vdd_drop * 1e3}] [expr {$vss_rise * 1e3}] $cell $inst]
}

# Verdict
lassign [lindex $drops 0] worst worst_inst
set worst_pct [expr {100.0 * $worst / $supply}]
puts [format "over limit   %d of %d cells above %.1f mV (%g%% of %g V)" \
  $over [llength $drops] [expr {$limit * 1e3}] $limit_pct $supply]

if {$over} {
  fail [format "%d of %d clock-tree cells over %.1f mV, worst %.2f mV (%.2f%%) at %s" \
    $over [llength $drops] [expr {$limit * 1e3}] [expr {$worst * 1e3}] $worst_pct $worst_inst]
}
puts [format "PASS %s: worst %.2f mV (%.2f%%) at %s, limit %g%%" \
  $name [expr {$worst * 1e3}] $worst_pct $worst_inst $limit_pct]
