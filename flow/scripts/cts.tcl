# ==============================================================================
# cts.tcl -- clock trees and the SRAM clock taps
# ==============================================================================

source $::env(FLOW_DIR)/scripts/setup.tcl

read_stage place
read_constraints $flow_dir/brambling_func_layout.sdc

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
source $flow_dir/scripts/clock_balance.tcl

# ------------------------------------------------------------------------------
# SRAM clock pins
# ------------------------------------------------------------------------------

# The tree builder would give the SRAMs a macro tree of their own, with an
# arrival that nothing balances. Their clock pins are taken off and hung on
# the register tree afterwards.
set srams {}
foreach inst [$block getInsts] {
  if {[string match RM_IHPSG13_* [[$inst getMaster] getName]]} {
    set pin [$inst findITerm A_CLK]
    lappend srams [list $inst [[$pin getNet] getName]]
    $pin disconnect
  }
}

# The forwarded clock pad is left out of the tree too (see below).
set drv_clk_pin [[$block findInst pad_drv_clk] findITerm c2p]
$drv_clk_pin disconnect

# ------------------------------------------------------------------------------
# Trees
# ------------------------------------------------------------------------------

repair_clock_inverters

# The library's fanout limit of 8 holds on clock nets too, so leaf clusters
# take at most 8 sinks. Clock nets are routed on Metal4 and Metal5 only, and
# their wires are estimated there; the platform's clock wire is five times
# as resistive and gave a trunk of 25 buffers and 4.7 ns of insertion.
clock_tree_synthesis -buf_list {sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16} -root_buf sg13g2_buf_16 \
  -sink_clustering_enable -sink_clustering_size 8 -sink_clustering_max_diameter 60 \
  -distance_between_buffers 400 -repair_clock_nets

# ------------------------------------------------------------------------------
# Clock mux outputs
# ------------------------------------------------------------------------------

# The SPI clock mux (a mux2_2) drove the 400 um to the register tree's root
# itself: 0.73 ns and 560 ps of slew at the slow corner, which put the SPI
# registers 1.3 ns after the mean of the clk registers in shift mode (run
# m3-01). A buffer beside each clock mux now drives its tree roots.
set mux_buffers 0
foreach inst [$block getInsts] {
  if {![string match sg13g2_mux2* [[$inst getMaster] getName]]} {
    continue
  }
  set output [[$inst findITerm X] getNet]
  if {$output eq "NULL" || [$output getSigType] ne "CLOCK"} {
    continue
  }
  set loads {}
  foreach iterm [$output getITerms] {
    if {[$iterm isInputSignal]} {
      lappend loads "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
    }
  }
  lassign [$inst getLocation] x y
  insert_buffer -buffer_cell sg13g2_buf_16 -load_pins [pin_objects $loads] \
    -location [list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]] \
    -buffer_name clkbuf_mux_[incr mux_buffers]
}
puts "buffers behind clock muxes: $mux_buffers"

# ------------------------------------------------------------------------------
# Tree buffers over the SRAMs
# ------------------------------------------------------------------------------

# The tree builder puts branch points over the SRAMs, and legalization then
# moves those buffers past the macro column, up to 1 mm from their loads:
# the read-data branches reached 300 ps of clock slew at the typical corner
# (run m2-05). Every tree buffer over 100 um from the centre of its loads
# is moved there, in three passes so that parents follow their children.
set moved_buffers 0
for {set pass 0} {$pass < 3} {incr pass} {
  foreach inst [$block getInsts] {
    if {![string match clk* [$inst getName]] || ![string match sg13g2_buf_* [[$inst getMaster] getName]]} {
      continue
    }
    set net [[$inst findITerm X] getNet]
    if {$net eq "NULL"} {
      continue
    }
    set sum_x 0
    set sum_y 0
    set loads 0
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal]} {
        lassign [$iterm getAvgXY] found x y
        incr sum_x $x
        incr sum_y $y
        incr loads
      }
    }
    if {$loads == 0} {
      continue
    }
    set centre_x [expr {$sum_x / $loads}]
    set centre_y [expr {$sum_y / $loads}]
    lassign [$inst getLocation] x y
    if {abs($centre_x - $x) + abs($centre_y - $y) > 100 * $dbu} {
      $inst setLocation $centre_x $centre_y
      incr moved_buffers
    }
  }
}
detailed_placement
puts "tree buffers moved to their loads: $moved_buffers"

# ------------------------------------------------------------------------------
# Buffer pairs
# ------------------------------------------------------------------------------

# The tree builder leaves buffers that drive a single tree buffer beside
# them: the register root behind the clock pad and some level-1 buffers
# drove 16 fF each and cost 0.21 to 0.23 ns at the slow corner, on the way to
# every sink (run m2-07). Such a buffer is taken out and its load joins the
# buffer's input net.
set collapsed 0
foreach inst [$block getInsts] {
  if {![string match clkbuf_* [$inst getName]] || ![string match sg13g2_buf_* [[$inst getMaster] getName]]} {
    continue
  }
  set input  [[$inst findITerm A] getNet]
  set output [[$inst findITerm X] getNet]
  if {$input eq "NULL" || $output eq "NULL" || [llength [$output getBTerms]]} {
    continue
  }
  set loads {}
  foreach iterm [$output getITerms] {
    if {[$iterm isInputSignal]} {
      lappend loads $iterm
    }
  }
  if {[llength $loads] != 1} {
    continue
  }
  set load [[lindex $loads 0] getInst]
  if {![string match clkbuf_* [$load getName]] || ![string match sg13g2_buf_* [[$load getMaster] getName]]} {
    continue
  }
  lassign [$inst getLocation] x y
  lassign [$load getLocation] load_x load_y
  if {abs($load_x - $x) + abs($load_y - $y) > 150 * $dbu} {
    continue
  }
  set pin [lindex $loads 0]
  $pin disconnect
  [$inst findITerm A] disconnect
  [$inst findITerm X] disconnect
  $pin connect $input
  odb::dbInst_destroy $inst
  odb::dbNet_destroy $output
  incr collapsed
}
puts "tree buffers driving one adjacent tree buffer, removed: $collapsed"

# ------------------------------------------------------------------------------
# Clock gates and the forwarded clock
# ------------------------------------------------------------------------------

# The tree builder puts the root buffer of a gated branch where the branch
# needs it, and leaves the gate where the placer put it, up to 520 um away.
# The gate (only a _1 size exists) then drives that wire itself: the SRAM
# read-data branches arrived 0.42 ns after every other sink (run m2-06). Each
# gate whose only load is over 30 um away is moved beside it, so that a tree
# buffer drives the long wire instead.
set moved_gates 0
foreach inst [$block getInsts] {
  if {![string match sg13g2_slgcp* [[$inst getMaster] getName]]} {
    continue
  }
  set loads {}
  foreach iterm [[[$inst findITerm GCLK] getNet] getITerms] {
    if {[$iterm isInputSignal]} {
      lappend loads [$iterm getInst]
    }
  }
  if {[llength $loads] != 1} {
    continue
  }
  lassign [$inst getLocation] gate_x gate_y
  lassign [[lindex $loads 0] getLocation] load_x load_y
  if {abs($load_x - $gate_x) + abs($load_y - $gate_y) > 30 * $dbu} {
    $inst setLocation $load_x $load_y
    incr moved_gates
  }
}
puts "clock gates moved beside their branch root: $moved_gates"

# The driver link's forwarded clock must leave the pad ring ahead of the data
# it strobes: its pad rises 0.7 ns slower than a data pad falls, and as a
# leaf sink of the tree it missed output hold by 0.37 ns at the fast corner
# with 3.1 ns of output setup to spare (run m2-05). It is taken from the
# trunk behind the first buffer after the clock pad, through a buffer of its
# own.
set root [[[$block findInst pad_clk] findITerm p2c] getNet]
foreach iterm [$root getITerms] {
  if {[$iterm isInputSignal] && [string match sg13g2_buf_* [[[$iterm getInst] getMaster] getName]]} {
    set trunk_buffer [$iterm getInst]
    break
  }
}
set drv_clk_buffer [odb::dbInst_create $block [[ord::get_db] findMaster sg13g2_buf_16] clkbuf_drv_clk]
set drv_clk_net    [odb::dbNet_create $block clkbuf_drv_clk_net]
$drv_clk_net setSigType CLOCK
[$drv_clk_buffer findITerm A] connect [[$trunk_buffer findITerm X] getNet]
[$drv_clk_buffer findITerm X] connect $drv_clk_net
$drv_clk_pin connect $drv_clk_net
lassign [$trunk_buffer getLocation] x y
$drv_clk_buffer setLocation $x $y
$drv_clk_buffer setPlacementStatus PLACED

# ------------------------------------------------------------------------------
# SRAM taps
# ------------------------------------------------------------------------------

# Each SRAM clock pin gets its own buffer on a trunk net of the clk tree,
# taken SRAM_TAP_LEVELS levels above the leaf buffer nearest to the pin. The
# SRAM is then clocked ahead of its registers, which adds hold margin at its
# inputs (up to 1.05 ns needed at the slow corner) and time to the read, and
# takes it from the address and data, which have 5 ns to spare.
set tap_levels [expr {[info exists ::env(SRAM_TAP_LEVELS)] ? $::env(SRAM_TAP_LEVELS) : 3}]

proc driver_inst {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  return NULL
}

proc is_tree_buffer {inst} {
  return [expr {$inst ne "NULL" && [string match sg13g2_buf_* [[$inst getMaster] getName]]}]
}

proc pin_location {iterm} {
  lassign [$iterm getAvgXY] found x y
  return [list $x $y]
}

# Leaf buffers drive register clock pins.
set leaves {}
foreach inst [$block getInsts] {
  if {![is_tree_buffer $inst]} {
    continue
  }
  set output [[$inst findITerm X] getNet]
  if {$output eq "NULL"} {
    continue
  }
  foreach iterm [$output getITerms] {
    if {[[$iterm getMTerm] getName] eq "CLK" && [string match sg13g2_sdf* [[[$iterm getInst] getMaster] getName]]} {
      lappend leaves $inst
      break
    }
  }
}
puts "clock tree leaf buffers: [llength $leaves]"

set buffer_master [[ord::get_db] findMaster sg13g2_buf_8]
set taps [open $build_dir/reports/sram_clock_taps.rpt w]
foreach item $srams {
  lassign $item sram root_name
  set pin [$sram findITerm A_CLK]
  lassign [pin_location $pin] pin_x pin_y

  set candidates {}
  foreach leaf $leaves {
    lassign [$leaf getLocation] x y
    lappend candidates [list [expr {abs($x - $pin_x) + abs($y - $pin_y)}] $leaf]
  }
  set chosen NULL
  foreach candidate [lsort -integer -index 0 $candidates] {
    set level [lindex $candidate 1]
    set climbed 0
    while {$climbed < $tap_levels} {
      set above [driver_inst [[$level findITerm A] getNet]]
      if {![is_tree_buffer $above]} {
        break
      }
      set level $above
      incr climbed
    }
    set trunk [[$level findITerm A] getNet]
    set root $trunk
    while {[is_tree_buffer [driver_inst $root]]} {
      set root [[[driver_inst $root] findITerm A] getNet]
    }
    if {[$root getName] ne $root_name || $climbed < $tap_levels} {
      continue
    }
    if {[llength [$trunk getITerms]] < 8} {
      set chosen $trunk
      break
    }
  }
  if {$chosen eq "NULL"} {
    foreach candidate [lrange [lsort -integer -index 0 $candidates] 0 2] {
      set level [lindex $candidate 1]
      set path [$level getName]
      while {[is_tree_buffer $level]} {
        set net [[$level findITerm A] getNet]
        append path " <- [$net getName] ([llength [$net getITerms]] pins)"
        set level [driver_inst $net]
      }
      puts "  $path"
    }
    utl::error FLW 40 "no trunk net with room for the clock of [$sram getName]"
  }

  set name  "clkbuf_sram_[regsub -all {[^A-Za-z0-9]} [$sram getName] _]"
  set tap   [odb::dbInst_create $block $buffer_master $name]
  set net   [odb::dbNet_create $block "${name}_net"]
  $net setSigType CLOCK
  [$tap findITerm A] connect $chosen
  [$tap findITerm X] connect $net
  $pin connect $net
  $tap setLocation [expr {int($pin_x)}] [expr {int($pin_y)}]
  $tap setPlacementStatus PLACED
  puts $taps [format "%-44s %-40s %s" [$sram getName] [$chosen getName] $name]
}
close $taps

# ------------------------------------------------------------------------------
# Fanout limit on clock nets
# ------------------------------------------------------------------------------

# The tree builder gave the root buffers of the beam tree and of six SRAM
# read-data branches 16 loads, against the library's limit of 8 (run m2-05),
# and one leaf of the SPI read-data branch registers 440 um apart, with 180 ps
# of clock slew at the typical corner (run m2-07). The loads of such a net are
# split by position into groups of at most 8, each behind a buffer of its
# own.
set split_buffers 0
foreach inst [$block getInsts] {
  if {![string match clkbuf_* [$inst getName]] || ![string match sg13g2_buf_* [[$inst getMaster] getName]]} {
    continue
  }
  set loads {}
  set leaf 1
  foreach iterm [[[$inst findITerm X] getNet] getITerms] {
    if {[$iterm isInputSignal]} {
      lassign [$iterm getAvgXY] found x y
      lappend loads [list $x $y "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
      if {[string match sg13g2_buf_* [[[$iterm getInst] getMaster] getName]] || \
          [string match sg13g2_slgcp* [[[$iterm getInst] getMaster] getName]]} {
        set leaf 0
      }
    }
  }
  set xs {}
  set ys {}
  foreach load $loads {
    lappend xs [lindex $load 0]
    lappend ys [lindex $load 1]
  }
  set width  [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  set axis   [expr {$height > $width ? 1 : 0}]
  set loads  [lsort -integer -index $axis $loads]
  if {[llength $loads] <= 8 && (!$leaf || max($width, $height) <= 200 * $dbu)} {
    continue
  }
  if {[llength $loads] <= 8} {
    # A leaf whose registers lie in two places gets a buffer in each: the
    # loads are cut at the widest gap along the longer side.
    set cut 1
    set widest 0
    for {set i 1} {$i < [llength $loads]} {incr i} {
      set gap [expr {[lindex $loads $i $axis] - [lindex $loads [expr {$i - 1}] $axis]}]
      if {$gap > $widest} {
        set widest $gap
        set cut $i
      }
    }
    set size $cut
    set parts [list [lrange $loads 0 [expr {$cut - 1}]] [lrange $loads $cut end]]
  } else {
    set groups [expr {([llength $loads] + 7) / 8}]
    set size   [expr {([llength $loads] + $groups - 1) / $groups}]
    set parts  {}
    for {set first 0} {$first < [llength $loads]} {incr first $size} {
      lappend parts [lrange $loads $first [expr {$first + $size - 1}]]
    }
  }
  foreach group $parts {
    set sum_x 0
    set sum_y 0
    set pins {}
    foreach load $group {
      lassign $load x y pin
      incr sum_x $x
      incr sum_y $y
      lappend pins $pin
    }
    insert_buffer -buffer_cell sg13g2_buf_16 -load_pins [pin_objects $pins] \
      -location [list [expr {$sum_x / [llength $group] / double($dbu)}] [expr {$sum_y / [llength $group] / double($dbu)}]] \
      -buffer_name clkbuf_split_[incr split_buffers]
  }
}
puts "buffers added for the clock fanout limit: $split_buffers"

# ------------------------------------------------------------------------------
# Leaf buffers
# ------------------------------------------------------------------------------

# The tree builder made every leaf a buf_16: 1,027 leaves of at most eight
# registers took 46,600 um2, and with the long-wire and hold buffers the
# cells reached 52.5% of the free area against 52% (run m3-01). A buffer
# that drives only register clock pins, at most eight of them within 200 um,
# needs no more than a buf_8 (23.6 um2).
set leaf_master [[ord::get_db] findMaster sg13g2_buf_8]
set resized_leaves 0
foreach inst [$block getInsts] {
  if {![string match clkbuf_* [$inst getName]] || [[$inst getMaster] getName] ne "sg13g2_buf_16"} {
    continue
  }
  set output [[$inst findITerm X] getNet]
  if {$output eq "NULL" || [llength [$output getBTerms]]} {
    continue
  }
  set registers 0
  set others 0
  foreach iterm [$output getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    if {[[$iterm getMTerm] getName] eq "CLK" && [string match sg13g2_sdf* [[[$iterm getInst] getMaster] getName]]} {
      incr registers
    } else {
      incr others
    }
  }
  if {$others == 0 && $registers > 0 && $registers <= 8} {
    $inst swapMaster $leaf_master
    incr resized_leaves
  }
}
puts "leaf buffers resized to sg13g2_buf_8: $resized_leaves"

global_connect
detailed_placement
check_placement

# ------------------------------------------------------------------------------
# Propagated clocks
# ------------------------------------------------------------------------------

set ::clock_tree_built 1
read_constraints $flow_dir/brambling_func_layout.sdc
estimate_parasitics -placement

# ------------------------------------------------------------------------------
# Branch starts
# ------------------------------------------------------------------------------

# The tree builder hangs a clock gate or the SPI clock mux on the tree like
# a register, so the registers behind it arrive one gate or mux and up to
# three buffers late: the SRAM read-data registers set the clk insertion at
# 3.528 ns against a register mean of 3.24 ns, and the SPI registers the
# port skew in shift mode (run m3-01). Each branch start is moved up its
# path to the first tree net that arrives no later than the mean register
# arrival less the branch's own delay, with room under the fanout limit;
# the balancing below then adds what is missing. The mux's branch delay is
# timed from its SPI clock input, which this mode selects.
proc plain_arrivals {net} {
  set arrivals [sink_arrivals $net]
  foreach child [clock_children $net] {
    lassign $child input output
    if {[string match sg13g2_buf_* [[[$input getInst] getMaster] getName]]} {
      lappend arrivals {*}[plain_arrivals $output]
    }
  }
  return $arrivals
}

proc pin_arrival {iterm} {
  return [get_property [get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"] arrival_max_rise]
}

proc net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return NULL
}

proc tree_root {net} {
  while {[net_driver $net] ne "NULL" && [is_tree_buffer [[net_driver $net] getInst]]} {
    set net [[[[net_driver $net] getInst] findITerm A] getNet]
  }
  return $net
}

set clk_root [[[$block findInst pad_clk] findITerm p2c] getNet]
set register_arrivals [lsort -real [plain_arrivals $clk_root]]
set register_mean [expr {[tcl::mathop::+ {*}$register_arrivals] / [llength $register_arrivals]}]
puts [format "clk registers outside gated branches: %d, mean arrival %.3f ns" \
  [llength $register_arrivals] $register_mean]

set starts {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[string match sg13g2_slgcp* $master]} {
    set clock_pin [$inst findITerm CLK]
    set output    [[$inst findITerm GCLK] getNet]
    set timed_pin $clock_pin
  } elseif {[string match sg13g2_mux2* $master] && [[[$inst findITerm X] getNet] getSigType] eq "CLOCK"} {
    set clock_pin NULL
    set timed_pin NULL
    foreach name {A0 A1} {
      set iterm [$inst findITerm $name]
      set net   [$iterm getNet]
      if {$net eq "NULL"} {
        continue
      }
      if {[[tree_root $net] getName] eq [$clk_root getName]} {
        set clock_pin $iterm
      } else {
        set timed_pin $iterm
      }
    }
    set output [[$inst findITerm X] getNet]
    if {$clock_pin eq "NULL" || $timed_pin eq "NULL"} {
      continue
    }
  } else {
    continue
  }
  set net [$clock_pin getNet]
  if {$net eq "NULL"} {
    continue
  }
  if {[[tree_root $net] getName] ne [$clk_root getName]} {
    continue
  }
  set branch_latest [latest_below $output]
  if {$branch_latest < 0} {
    continue
  }
  set branch_delay [expr {$branch_latest - [pin_arrival $timed_pin]}]
  lappend starts [list $inst $clock_pin $branch_delay]
}

set moved_starts 0
foreach start $starts {
  lassign $start inst clock_pin branch_delay
  set wanted [expr {$register_mean - $branch_delay}]
  set chosen NULL
  set net [$clock_pin getNet]
  while {1} {
    set driver [net_driver $net]
    if {$driver eq "NULL" || ![is_tree_buffer [$driver getInst]]} {
      break
    }
    if {$net eq [$clock_pin getNet] || [llength [$net getITerms]] <= 8} {
      set chosen $net
      if {[pin_arrival $driver] <= $wanted} {
        break
      }
    }
    set net [[[$driver getInst] findITerm A] getNet]
  }
  if {$chosen eq "NULL" || $chosen eq [$clock_pin getNet]} {
    continue
  }
  set net    $chosen
  set driver [net_driver $net]
  puts [format "  %-44s branch %.3f ns, from %.3f to %.3f ns (%s)" [$inst getName] $branch_delay \
    [pin_arrival $clock_pin] [pin_arrival $driver] [$net getName]]
  $clock_pin disconnect
  $clock_pin connect $net
  incr moved_starts
}
puts "branch starts moved up the clk tree: $moved_starts"
estimate_parasitics -placement

# ------------------------------------------------------------------------------
# Latency balancing
# ------------------------------------------------------------------------------

# The tree builder balances each gated branch and the trunk on its own, and
# by levels rather than delay, so clk sinks arrived between 1.6 and 3.3 ns.
# Each node of the clk tree whose latest sink is early gets buffers at its
# input, from the top down, until every subtree ends near the latest sink.
# The SRAM taps are left early on purpose.

# The target stays at the first round's latest sink, and each round adds
# whole buffers only below it, so that no round moves the target.
set root [[[$block findInst pad_clk] findITerm p2c] getNet]
set inserted 0
set balance_prefix clkbal
for {set round 0} {$round < 3} {incr round} {
  estimate_parasitics -placement
  set latest {}
  set latest_sink [latest_below $root]
  if {$round == 0} {
    set target $latest_sink
  }
  set before $inserted
  balance $root $target 0.0
  puts "balancing round $round: latest clk sink [format %.3f $latest_sink] ns, target [format %.3f $target] ns,\
    [expr {$inserted - $before}] buffers"
  detailed_placement
  if {$inserted == $before} {
    break
  }
}
global_connect

set reports $build_dir/reports
report_clock_skew -setup > $reports/cts_skew.rpt
report_clock_min_period >> $reports/cts_skew.rpt
report_checks -scenes slow -path_delay max -group_path_count 10 -format full_clock_expanded > $reports/cts_setup_slow.rpt
report_checks -scenes fast -path_delay min -group_path_count 10 -format full_clock_expanded > $reports/cts_hold_fast.rpt
report_tns
report_worst_slack -max
report_worst_slack -min

write_stage cts
