# ==============================================================================
# check_pad_straps.tcl -- each core supply pad on its own net only
# ==============================================================================

# Usage: make check-pad-straps (scripts/layout_checks.mk), on LAYOUT_ODB; or
# with PAD_STRAPS_DEF and PAD_STRAPS_LEFS (a list) on a DEF case. The power
# grid stage sources this file with ::pad_straps_library set and calls
# pad_strap_faults itself.
#
# For each VDD and VSS pad (sg13g2_IOPadVdd, sg13g2_IOPadVss), every box of
# the core supply nets' special wires on TopMetal1 and TopMetal2 (wires and
# via enclosures) is laid over the pad's pins on the same layer, taken from
# the pad master through the instance's orientation:
# - a box of one net over a pin of another net is a short;
# - a pad with no box of its own net over a pin of that net is open.
# The grid checker does not join a pad pin to a strap, so this check stands
# for the pad end of each supply path; the core grid itself is checked by
# check_power_grid in the grid stage.

set name check_pad_straps

proc pad_pin_boxes {inst layer} {
  set boxes {}
  set transform [$inst getTransform]
  foreach mterm [[$inst getMaster] getMTerms] {
    foreach mpin [$mterm getMPins] {
      foreach geometry [$mpin getGeometry] {
        if {[$geometry getTechLayer] ne $layer} {
          continue
        }
        set p [odb::new_Point [$geometry xMin] [$geometry yMin]]
        set q [odb::new_Point [$geometry xMax] [$geometry yMax]]
        $transform apply $p
        $transform apply $q
        lappend boxes [list [string toupper [$mterm getName]] \
          [expr {min([$p getX], [$q getX])}] [expr {min([$p getY], [$q getY])}] \
          [expr {max([$p getX], [$q getX])}] [expr {max([$p getY], [$q getY])}]]
      }
    }
  }
  return $boxes
}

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

proc net_boxes {net layer} {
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

# Faults as a list of lines, and the pads checked in ::pad_straps_checked
proc pad_strap_faults {} {
  set block [ord::get_db_block]
  set tech  [ord::get_db_tech]
  set dbu   [$block getDbUnitsPerMicron]
  set faults {}
  set ::pad_straps_checked 0
  set layers [list [$tech findLayer TopMetal1] [$tech findLayer TopMetal2]]
  set nets {}
  foreach name {VDD VSS} {
    set net [$block findNet $name]
    if {$net eq "NULL"} {
      lappend faults "no net $name"
      continue
    }
    dict set nets $name $net
  }
  foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {$master ni {sg13g2_IOPadVdd sg13g2_IOPadVss}} {
      continue
    }
    incr ::pad_straps_checked
    set own [expr {$master eq "sg13g2_IOPadVdd" ? "VDD" : "VSS"}]
    set joined 0
    set pad [$inst getBBox]
    foreach layer $layers {
      set pins [pad_pin_boxes $inst $layer]
      dict for {net_name net} $nets {
        foreach box [net_boxes $net $layer] {
          lassign $box x0 y0 x1 y1
          if {$x1 <= [$pad xMin] || $x0 >= [$pad xMax] || $y1 <= [$pad yMin] || $y0 >= [$pad yMax]} {
            continue
          }
          foreach pin $pins {
            lassign $pin pin_net px0 py0 px1 py1
            if {$x1 <= $px0 || $x0 >= $px1 || $y1 <= $py0 || $y0 >= $py1} {
              continue
            }
            if {$pin_net eq $net_name} {
              if {$net_name eq $own} {
                set joined 1
              }
            } else {
              lappend faults [format "%s: %s on %s at (%.2f %.2f %.2f %.2f) over the pad's %s pin" \
                [$inst getName] $net_name [$layer getName] [expr {$x0 / double($dbu)}] \
                [expr {$y0 / double($dbu)}] [expr {$x1 / double($dbu)}] [expr {$y1 / double($dbu)}] \
                [string tolower $pin_net]]
            }
          }
        }
      }
    }
    if {!$joined} {
      lappend faults "[$inst getName]: no $own strap over the pad's [string tolower $own] pin"
    }
  }
  if {!$::pad_straps_checked} {
    lappend faults "no supply pad in the design"
  }
  return $faults
}

if {[info exists ::pad_straps_library]} {
  return
}

proc fail {reason} {
  global name
  puts "FAIL $name: $reason"
  exit 1
}

if {[info exists ::env(PAD_STRAPS_DEF)]} {
  foreach lef $::env(PAD_STRAPS_LEFS) {
    if {![file exists $lef]} {
      fail "$lef does not exist"
    }
    read_lef $lef
  }
  if {![file exists $::env(PAD_STRAPS_DEF)]} {
    fail "$::env(PAD_STRAPS_DEF) does not exist"
  }
  read_def $::env(PAD_STRAPS_DEF)
} else {
  set odb [expr {[info exists ::env(LAYOUT_ODB)] ? $::env(LAYOUT_ODB) : "build/flow/final.odb"}]
  if {![file exists $odb]} {
    fail "$odb does not exist"
  }
  read_db $odb
}
if {[ord::get_db_block] eq "NULL"} {
  fail "no block"
}

set faults [pad_strap_faults]
foreach fault $faults {
  puts "  $fault"
}
if {[llength $faults]} {
  fail "[llength $faults] faults at $::pad_straps_checked supply pads"
}
puts "PASS $name: $::pad_straps_checked supply pads, each joined to its own net only"
