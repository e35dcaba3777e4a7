# ==============================================================================
# clock_trim.tcl -- balance buffers taken off the late clk branches
# ==============================================================================

# The balancing of the grt stage works on the global-route estimate. On the
# sign-off extraction of run m3-03 the gated branches that it had padded
# came out late: clk insertion 3.000 to 3.568 ns at the registers against
# the 3.5 ns limit, the latest at u_fb0's read-data registers behind three
# balance buffers. The procedures here measure insertion on the extraction,
# and take off the balance buffers inside chains closest to each late
# register, as long as no register below such a buffer then comes earlier
# than the earliest register of the tree, so that the spread of the
# registers only shrinks.

# Insertion of each clk sink at the slow corner, counted from the pad cell's
# input as check_clock_tree counts it. Every cell and net delay carries the
# SDC's late derate, so the derated difference is divided by it.
proc trim_insertion {pin_name} {
  global trim_pad_arrival trim_derate
  set arrival [get_property [get_pins $pin_name] arrival_max_rise]
  return [expr {($arrival - $trim_pad_arrival) / $trim_derate}]
}

# Only a buffer inside a chain is taken off: its input net is driven by
# another buffer and has no other load, so the net that takes over its loads
# drives nothing else, and only a few microns of wire between two buffers of
# one spot are routed again. A first try in run m3-04 also took off buffers
# hung on a branch root beside other loads: the root's net was routed again
# as a whole, came back with 0.226 pF more wire (0.152 to 0.378 pF on the
# nominal extraction at u_regs' read-data gate), and every other branch of
# that root came 0.15 to 0.42 ns later (u_regs.spi_rdata at 3.785 ns).
proc trim_chained {iterm} {
  set net [$iterm getNet]
  set loads 0
  set driver_ok 0
  foreach other [$net getITerms] {
    if {[$other isInputSignal]} {
      incr loads
    } elseif {[$other isOutputSignal]} {
      set driver_ok [string match sg13g2_buf_* [[[$other getInst] getMaster] getName]]
    }
  }
  return [expr {$loads == 1 && $driver_ok && [llength [$net getBTerms]] == 0}]
}

# Walk the tree below a net. Each clk sink is recorded with the balance
# buffers on its way from the root; each balance buffer with its delay.
proc trim_walk {net above} {
  global trim_sinks trim_buffers trim_pins
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst   [$iterm getInst]
    set master [[$inst getMaster] getName]
    set pin    "[$inst getName]/[[$iterm getMTerm] getName]"
    if {[string match sg13g2_buf_* $master] || [string match sg13g2_slgcp* $master]} {
      set output ""
      foreach candidate [$inst getITerms] {
        if {[$candidate isOutputSignal] && [$candidate getNet] ne "NULL"} {
          set output $candidate
        }
      }
      if {$output eq ""} {
        continue
      }
      set path $above
      if {[string match clkbal* [$inst getName]] && [string match sg13g2_buf_* $master] && [trim_chained $iterm]} {
        set out_pin "[$inst getName]/[[$output getMTerm] getName]"
        dict set trim_buffers [$inst getName] \
          [expr {[trim_insertion $out_pin] - [trim_insertion $pin]}]
        set path [linsert $above 0 [$inst getName]]
      }
      if {[string match sg13g2_slgcp* $master]} {
        dict set trim_sinks $pin [list gate $path]
      }
      trim_walk [$output getNet] $path
    } elseif {[string match RM_IHPSG13_* $master]} {
      dict set trim_sinks $pin [list sram $above]
    } elseif {[dict exists $trim_pins $pin]} {
      dict set trim_sinks $pin [list register $above]
    }
  }
}

# Plan the removals. Returns the buffer names, latest first.
proc trim_plan {root_net target} {
  global trim_sinks trim_buffers trim_insertions
  global trim_pins trim_pad_arrival trim_derate
  set trim_sinks   {}
  set trim_buffers {}
  set trim_pins    {}
  foreach pin [all_registers -clock_pins] {
    set iterm [sta::sta_to_db_pin $pin]
    dict set trim_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]" 1
  }
  set trim_pad_arrival [get_property [get_pins pad_clk/pad] arrival_max_rise]
  set trim_derate 1.05
  trim_walk $root_net {}

  set trim_insertions {}
  set below {}
  set earliest 1e9
  dict for {pin entry} $trim_sinks {
    lassign $entry kind path
    set value [trim_insertion $pin]
    dict set trim_insertions $pin $value
    if {$kind eq "register"} {
      set earliest [expr {min($earliest, $value)}]
    }
    foreach buffer $path {
      dict lappend below $buffer $pin
    }
  }

  set reduced  {}
  set removed  {}
  set order {}
  dict for {pin value} $trim_insertions {
    lappend order [list $value $pin]
  }
  foreach item [lsort -real -decreasing -index 0 $order] {
    lassign $item value pin
    if {$value <= $target} {
      break
    }
    set path [lindex [dict get $trim_sinks $pin] 1]
    foreach buffer $path {
      set now [expr {$value - ([dict exists $reduced $pin] ? [dict get $reduced $pin] : 0.0)}]
      if {$now <= $target} {
        break
      }
      if {$buffer in $removed} {
        continue
      }
      set delay [dict get $trim_buffers $buffer]
      set lowest 1e9
      foreach other [dict get $below $buffer] {
        if {[lindex [dict get $trim_sinks $other] 0] ne "register"} {
          continue
        }
        set other_now [expr {[dict get $trim_insertions $other] - \
                             ([dict exists $reduced $other] ? [dict get $reduced $other] : 0.0)}]
        set lowest [expr {min($lowest, $other_now - $delay)}]
      }
      if {$lowest < $earliest} {
        continue
      }
      lappend removed $buffer
      foreach other [dict get $below $buffer] {
        dict set reduced $other [expr {([dict exists $reduced $other] ? [dict get $reduced $other] : 0.0) + $delay}]
      }
    }
  }

  set latest 0.0
  set latest_after 0.0
  dict for {pin value} $trim_insertions {
    set after [expr {$value - ([dict exists $reduced $pin] ? [dict get $reduced $pin] : 0.0)}]
    set latest       [expr {max($latest, $value)}]
    set latest_after [expr {max($latest_after, $after)}]
  }
  puts [format "clock trim: %d sinks, %d balance buffers, earliest register %.3f ns, latest sink %.3f ns" \
          [dict size $trim_sinks] [dict size $trim_buffers] $earliest $latest]
  puts [format "clock trim: %d buffers to take off, latest sink then %.3f ns by their delays" \
          [llength $removed] $latest_after]
  return $removed
}
