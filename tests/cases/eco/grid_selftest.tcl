# ==============================================================================
# grid_selftest.tcl -- the clearance and marker checks of the crc_grid stage
# ==============================================================================
#
# Runs the procedures of eco/crc_grid.tcl on grid.def: a Metal1 rail under a
# 10 um TopMetal1 strap of VDD, crossed at x = 24 um by a Metal2 wire of
# another net. A stack centred on the wire must be found blocked by that net
# (bad input), so must one whose Metal2 comes 0.15 um from it, under the
# 0.21 um spacing, and one 4 um clear of it must be found free. Drawn, the
# first must give the router's checker markers, on which the stage fails
# (FLW 155), and the second none.
#
#   openroad -no_init -exit tests/cases/eco/grid_selftest.tcl
#   (PLATFORM_DIR: the kit's platform folder of the flow)

set cases [file dirname [info script]]
source $cases/../../../eco/crc_wires.tcl

read_lef $::env(PLATFORM_DIR)/lef/sg13g2_tech.lef
read_def $cases/grid.def
set block [ord::get_db_block]
set tech  [ord::get_db_tech]
set dbu   [$block getDbUnitsPerMicron]
set failures 0

# The stage's procedures and the settings that they read, not the stage
# itself: its 'proc' commands and its top-level settings of the via list,
# the cut clearance and the layers checked.
set channel [open $cases/../../../eco/crc_grid.tcl]
set command ""
foreach line [split [read $channel] "\n"] {
  append command $line "\n"
  if {[info complete $command]} {
    if {[regexp {^\s*(proc\s|set\s+(stack_vias|cut_clearance|checked_layers)\s)} $command]} {
      eval $command
    }
    set command ""
  }
}
close $channel
foreach name {stack_shapes obstacles blocked_by metal_space} {
  if {[info procs $name] eq ""} {
    puts "FAIL procedures: eco/crc_grid.tcl gave no procedure $name"
    exit 1
  }
}

set y 10000
set found [obstacles 0 [expr {$y - 2000}] 60000 [expr {$y + 2000}] VDD]

# Bad: a stack on the crossing wire
set reason [blocked_by 24000 $y $found]
if {$reason eq "crossing on Metal2"} {
  puts "PASS blocked: a stack on the crossing wire is blocked by $reason"
} else {
  puts "FAIL blocked: a stack on the crossing wire gave '$reason'"
  incr failures
}

# Bad: a stack whose Metal2 is 0.15 um from the wire, under the 0.21 um
# spacing
set reason [blocked_by 25170 $y $found]
if {$reason eq "crossing on Metal2"} {
  puts "PASS spacing: a stack 0.15 um from the wire is blocked by $reason"
} else {
  puts "FAIL spacing: a stack 0.15 um from the wire gave '$reason'"
  incr failures
}

# Good: a stack 4 um from the wire
set reason [blocked_by 28000 $y $found]
if {$reason eq ""} {
  puts "PASS clear: a stack 4 um from the wire is clear"
} else {
  puts "FAIL clear: a stack 4 um from the wire is blocked by $reason"
  incr failures
}

# The stack drawn on the wire, as the stage draws a chosen one, and one at
# the clear place: the router's checker must mark the first and not the
# second. Both are drawn before its first call, since the checker keeps the
# design that it read then.
proc draw_stack {x y} {
  global block tech stack_vias
  set swire [odb::dbSWire_create [$block findNet VDD] ROUTED]
  foreach via_name $stack_vias {
    odb::dbSBox_create $swire [$block findVia $via_name] $x $y STRIPE
  }
  odb::dbSBox_create $swire [$tech findLayer Metal5] [expr {$x - 965}] [expr {$y - 310}] \
    [expr {$x + 965}] [expr {$y + 310}] STRIPE
}
draw_stack 24000 $y
draw_stack 28000 $y
proc markers {name x1 x2} {
  global block y
  drt::check_drc -box [list $x1 [expr {$y - 5000}] $x2 [expr {$y + 5000}]] -output_file /dev/null -marker_name $name
  set category [$block findMarkerCategory $name]
  return [expr {$category eq "NULL" ? 0 : [$category getMarkerCount]}]
}
set bad  [markers grid_selftest_wire 21000 25500]
set good [markers grid_selftest_clear 26500 31000]
if {$bad > 0} {
  puts "PASS markers: the stack on the wire gives $bad router markers (the stage fails, FLW 155)"
} else {
  puts "FAIL markers: the stack on the wire gives no router marker"
  incr failures
}
if {$good == 0} {
  puts "PASS no markers: the stack at the clear place gives none"
} else {
  puts "FAIL no markers: the stack at the clear place gives $good router markers"
  incr failures
}

if {$failures} {
  puts "FAIL grid_selftest: $failures of 5 cases"
  exit 1
}
puts "PASS grid_selftest: 5 of 5 cases"
