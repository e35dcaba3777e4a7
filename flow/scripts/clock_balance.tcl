# ==============================================================================
# clock_balance.tcl -- latency balancing of the clk tree
# ==============================================================================

set step_ns    0.13
set delay_master sg13g2_buf_4

# STA pins of a list of pin names. get_pins reads a Tcl list of names with
# its braces, so a name with escaped brackets (a bus register) in a list of
# several matched nothing: 102 split and balance insertions of run m3-01
# found no loads (STA-0363, RSZ-3015), and 50 wide leaves kept registers up
# to 530 um apart.
proc pin_objects {names} {
  set pins {}
  foreach name $names {
    lappend pins {*}[get_pins $name]
  }
  if {[llength $pins] != [llength $names]} {
    utl::error FLW 41 "[llength $names] pin names matched [llength $pins] pins"
  }
  return $pins
}

proc clock_children {net} {
  set children {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst   [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {[string match sg13g2_buf_* $master] || [string match sg13g2_slgcp* $master]} {
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          lappend children [list $iterm [$output getNet]]
        }
      }
    }
  }
  return $children
}

proc sink_arrivals {net} {
  set arrivals {}
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    set pin  [[$iterm getMTerm] getName]
    if {[string match sg13g2_sdf* [[$inst getMaster] getName]] && $pin eq "CLK"} {
      lappend arrivals [get_property [get_pins "[$inst getName]/CLK"] arrival_max_rise]
    }
  }
  return $arrivals
}

# Latest sink arrival below each net, and the input pin that leads to it
proc latest_below {net} {
  global latest
  set worst -1.0
  foreach arrival [sink_arrivals $net] {
    set worst [expr {max($worst, $arrival)}]
  }
  foreach child [clock_children $net] {
    lassign $child input output
    if {[string match clkbuf_sram_* [[$input getInst] getName]]} {
      continue
    }
    set worst [expr {max($worst, [latest_below $output])}]
  }
  dict set latest [$net getName] $worst
  return $worst
}

proc balance {net target added} {
  global latest step_ns delay_master inserted balance_prefix
  foreach child [clock_children $net] {
    lassign $child input output
    set inst [$input getInst]
    if {[string match clkbuf_sram_* [$inst getName]]} {
      continue
    }
    set below [dict get $latest [$output getName]]
    if {$below < 0} {
      continue
    }
    set missing [expr {$target - $below - $added}]
    set count   [expr {max(0, int($missing / $step_ns))}]
    set pin_name "[$inst getName]/[[$input getMTerm] getName]"
    lassign [$inst getLocation] x y
    set dbu [[ord::get_db_block] getDbUnitsPerMicron]
    for {set i 0} {$i < $count} {incr i} {
      insert_buffer -buffer_cell $delay_master -load_pins [get_pins $pin_name] \
        -location [list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]] \
        -buffer_name ${balance_prefix}_[incr inserted]
    }
    balance $output $target [expr {$added + $count * $step_ns}]
  }

  # Registers hung on a net that also feeds tree buffers arrive a few levels
  # early (2.82 ns against 3.05 ns for the first percentile in run m2-07), so
  # they get their own buffers, grouped by count.
  if {![llength [clock_children $net]]} {
    return
  }
  set groups {}
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {![string match sg13g2_sdf* [[$inst getMaster] getName]] || [[$iterm getMTerm] getName] ne "CLK"} {
      continue
    }
    set arrival [get_property [get_pins "[$inst getName]/CLK"] arrival_max_rise]
    set count [expr {max(0, int(($target - $arrival - $added) / $step_ns))}]
    if {$count > 0} {
      dict lappend groups $count "[$inst getName]/CLK"
    }
  }
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  dict for {count pins} $groups {
    set first [[ord::get_db_block] findInst [lindex [split [lindex $pins 0] /] 0]]
    lassign [$first getLocation] x y
    set load_pins [pin_objects $pins]
    for {set i 0} {$i < $count} {incr i} {
      insert_buffer -buffer_cell $delay_master -load_pins $load_pins \
        -location [list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]] \
        -buffer_name ${balance_prefix}_[incr inserted]
    }
  }
}
