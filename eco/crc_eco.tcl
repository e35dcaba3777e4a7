# ==============================================================================
# crc_eco.tcl -- frame CRC patch, spare cells and placement
# ==============================================================================

source $::env(FLOW_DIR)/scripts/setup.tcl

# Routing results repeat at a fixed thread count.
set_thread_count 8

# The start database is read in place, with the three settings that
# read_stage applies after its read_db.
read_db $::env(ECO_START)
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

set fanout_limit 8

# Centre of a cell
proc inst_xy {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Input pins on a net
proc net_loads {net} {
  set count 0
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      incr count
    }
  }
  return $count
}

proc net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  return NULL
}

proc make_inst {master name} {
  global block
  set inst [odb::dbInst_create $block [[ord::get_db] findMaster $master] $name]
  if {$inst eq "NULL"} {
    utl::error FLW 101 "cannot create $master $name"
  }
  return $inst
}

proc make_net {name} {
  global block
  set net [odb::dbNet_create $block $name]
  if {$net eq "NULL"} {
    utl::error FLW 102 "net $name exists already"
  }
  return $net
}

# Net on a pin of a start cell
proc pin_net {name pin} {
  global block
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    utl::error FLW 103 "$name is not in the start database"
  }
  set net [[$inst findITerm $pin] getNet]
  if {$net eq "NULL"} {
    utl::error FLW 104 "$name/$pin is unconnected"
  }
  return $net
}

# Start state
set placed [eco_snapshot]
set start_nets {}
foreach net [$block getNets] {
  dict set start_nets [$net getName] 1
}
set start_locations {}
foreach inst [$block getInsts] {
  dict set start_locations [$inst getName] [$inst getLocation]
}
remove_fillers
global_route -start_incremental

# Cells already unread, such as the tree's dummy loads
set unread_before {}
foreach inst [$block getInsts] {
  set read 0
  set outputs 0
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      incr outputs
      if {[$iterm getNet] ne "NULL" && ([net_loads [$iterm getNet]] || [llength [[$iterm getNet] getBTerms]])} {
        set read 1
      }
    }
  }
  if {$outputs && !$read} {
    dict set unread_before [$inst getName] 1
  }
}

# ------------------------------------------------------------------------------
# Netlist patch
# ------------------------------------------------------------------------------

# Registers keep their names through synthesis, so the cones of the new ones
# are copied from the resynthesized netlist down to start registers.
set libs {}
foreach file {sg13g2_stdcell_slow_1p08V_125C sg13g2_io_slow_1p08V_3p0V_125C} {
  lappend libs $platform_dir/lib/$file.lib
}
foreach master $sram_masters {
  lappend libs $platform_dir/lib/${master}_slow_1p08V_125C.lib
}
set cone_file $build_dir/crc_cone.txt
puts [exec python3 $::env(ECO_DIR)/crc_cone.py $::env(ECO_NETLIST) $::env(ECO_BASE_NETLIST) \
        --liberty {*}$libs -o $cone_file]

set channel [open $cone_file]
set cone_lines [split [read $channel] "\n"]
close $channel

set groups    {}
set registers {}
set gates     {}
set nets      {}
foreach line $cone_lines {
  switch [lindex $line 0] {
    group    { dict set groups [lindex $line 1] [lindex $line 2] }
    register { lappend registers [lrange $line 1 end] }
    cell     { lappend gates [lrange $line 1 end] }
    leaf     { dict set nets [lindex $line 1] [pin_net [lindex $line 2] [lindex $line 3]] }
    constant { utl::error FLW 105 "the patch ties [lindex $line 1] to [lindex $line 2], which is not handled" }
  }
}

# Net of the patch, made on first use
proc patch_net {name} {
  global nets
  if {![dict exists $nets $name]} {
    dict set nets $name [make_net $name]
  }
  return [dict get $nets $name]
}

# Every flop of the start database is an sg13g2_sdfrbpq_1 from scan_replace
# (the 119 of size 2 are repair's), so the new registers take that master.
set scan_master sg13g2_sdfrbpq_1
set new_flops   {}
set flop_clock  {}
set flop_reset  {}
foreach register $registers {
  lassign $register name master clock reset pins
  set inst [make_inst $scan_master $name]
  dict for {pin net} $pins {
    [$inst findITerm $pin] connect [patch_net $net]
  }
  lappend new_flops $inst
  dict set flop_clock $name $clock
  dict set flop_reset $name $reset
}

# Cone gates
set cone_cells {}
foreach gate $gates {
  lassign $gate name master pins
  set inst [make_inst $master $name]
  dict for {pin net} $pins {
    [$inst findITerm $pin] connect [patch_net $net]
  }
  lappend cone_cells $inst
}
puts "patch: [llength $new_flops] registers, [llength $cone_cells] cone cells"

# ------------------------------------------------------------------------------
# Register read of FRAME_CRC
# ------------------------------------------------------------------------------

# Address 0x0C read 0 in release 1.0, so each bit of the read register takes
# old D OR (select AND FRAME_CRC bit) and its read mux stays as it is. The
# select is the decode of the held command, register space 0 and address
# 0x000C, with no host read completing. command_space and command_address
# carry the names of the ports that they drive, host_space and host_addr.
proc held_bit {name index} {
  return [pin_net "u_core.u_regs.${name}\\\[$index\\\]\$_DFF_PN0_" Q]
}
set host_done [pin_net {u_core.u_pixel.host_done$_DFF_P_} Q]

# The 16 bits that must be 0 go to four nor4 by place, so that each nor4
# stands among its own registers: the register farthest from the rest and
# its three nearest each time.
set zero_bits {}
foreach index {0 1} {
  lappend zero_bits [list host_space $index]
}
foreach index {0 1 4 5 6 7 8 9 10 11 12 13 14 15} {
  lappend zero_bits [list host_addr $index]
}
set zero_points {}
foreach bit $zero_bits {
  lappend zero_points [list $bit {*}[inst_xy [net_driver [held_bit {*}$bit]]]]
}
set select_cells {}
set terms {}
while {[llength $zero_points]} {
  set sum_x 0
  set sum_y 0
  foreach item $zero_points {
    incr sum_x [lindex $item 1]
    incr sum_y [lindex $item 2]
  }
  set cx [expr {$sum_x / [llength $zero_points]}]
  set cy [expr {$sum_y / [llength $zero_points]}]
  set seed [lindex [lsort -integer -decreasing -index 3 [lmap item $zero_points {
    list {*}$item [expr {abs([lindex $item 1] - $cx) + abs([lindex $item 2] - $cy)}]
  }]] 0]
  lassign $seed - sx sy
  set ranked [lsort -integer -index 3 [lmap item $zero_points {
    list {*}$item [expr {abs([lindex $item 1] - $sx) + abs([lindex $item 2] - $sy)}]
  }]]
  set inst [make_inst sg13g2_nor4_1 crc_select_nor_[llength $terms]]
  foreach pin {A B C D} item [lrange $ranked 0 3] {
    [$inst findITerm $pin] connect [held_bit {*}[lindex $item 0]]
  }
  set zero_points [lmap item [lrange $ranked 4 end] {lrange $item 0 2}]
  set term [make_net crc_select_term_[llength $terms]]
  [$inst findITerm Y] connect $term
  lappend terms $term
  lappend select_cells $inst
}
set zeros [make_inst sg13g2_nand4_1 crc_select_nand_zeros]
foreach pin {A B C D} term $terms {
  [$zeros findITerm $pin] connect $term
}
set not_zeros [make_net crc_select_not_zeros]
[$zeros findITerm Y] connect $not_zeros
set ones [make_inst sg13g2_nand3b_1 crc_select_nand_ones]
[$ones findITerm A_N] connect $host_done
[$ones findITerm B] connect [held_bit host_addr 3]
[$ones findITerm C] connect [held_bit host_addr 2]
set not_ones [make_net crc_select_not_ones]
[$ones findITerm Y] connect $not_ones
set select [make_inst sg13g2_nor2_1 crc_select_nor]
[$select findITerm A] connect $not_zeros
[$select findITerm B] connect $not_ones
set select_net [make_net crc_select]
[$select findITerm Y] connect $select_net
lappend select_cells $zeros $ones $select

# One buffered select for each eight bits, for the fanout limit
set rdata_bits {}
for {set bit 0} {$bit < 32} {incr bit} {
  set flop [$block findInst "u_core.u_regs.spi_rdata\\\[$bit\\\]\$_DFF_PN0_"]
  if {$flop eq "NULL"} {
    utl::error FLW 106 "read register bit $bit not found"
  }
  lassign [inst_xy $flop] x y
  lappend rdata_bits [list $bit $flop $x $y]
}
set rdata_bits [lsort -integer -index 3 [lsort -integer -index 2 $rdata_bits]]
set rdata_cells {}
for {set group 0} {$group < 4} {incr group} {
  set buffer [make_inst sg13g2_buf_2 crc_select_buffer_$group]
  [$buffer findITerm A] connect $select_net
  set buffered [make_net crc_select_$group]
  [$buffer findITerm X] connect $buffered
  lappend select_cells $buffer
  foreach item [lrange $rdata_bits [expr {$group * 8}] [expr {$group * 8 + 7}]] {
    lassign $item bit flop
    set data [$flop findITerm D]
    set old_d [$data getNet]
    set gate [make_inst sg13g2_a21o_1 crc_rdata_or_$bit]
    $data disconnect
    [$gate findITerm B1] connect $old_d
    [$gate findITerm A1] connect $buffered
    [$gate findITerm A2] connect [patch_net "u_core.u_regs.crc_value\\\[$bit\\\]"]
    set new_d [make_net crc_rdata_d_$bit]
    [$gate findITerm X] connect $new_d
    $data connect $new_d
    lappend rdata_cells $gate
  }
}
puts "register read: select from [llength $select_cells] cells, [llength $rdata_cells] a21o at the read register"

# ------------------------------------------------------------------------------
# Dead gates
# ------------------------------------------------------------------------------

# Sweep until nothing is left unread
set swept 0
while 1 {
  set dead {}
  foreach inst [$block getInsts] {
    if {[dict exists $unread_before [$inst getName]]} {
      continue
    }
    set outputs 0
    set read 0
    foreach iterm [$inst getITerms] {
      if {[$iterm isOutputSignal]} {
        incr outputs
        set net [$iterm getNet]
        if {$net ne "NULL" && ([net_loads $net] || [llength [$net getBTerms]])} {
          set read 1
        }
      }
    }
    set master [$inst getMaster]
    if {$outputs && !$read && ![$master isPad] && ![$master isBlock]} {
      lappend dead $inst
    }
  }
  if {![llength $dead]} {
    break
  }
  foreach inst $dead {
    puts "swept: [$inst getName] ([[$inst getMaster] getName])"
    odb::dbInst_destroy $inst
    incr swept
  }
}
puts "swept: $swept cells left with no read output"

# ------------------------------------------------------------------------------
# Spare cells
# ------------------------------------------------------------------------------

# One cluster for each 300 um tile of the core that holds logic, at the
# centre of that logic. A metal-only fix then finds a cluster within about
# 250 um of the cells that it changes, so that its new nets stay under the
# 500 um that the flow's repair lets a net run without a buffer. The mix
# holds the gates of a small fix and a scan flop, with every input tied low
# through the cluster's tie cells (at most eight pins a tie).
set spare_pitch 300
set spare_mix {
  inv   sg13g2_inv_2     {A}                          0
  nand2 sg13g2_nand2_1   {A B}                        0
  nor2  sg13g2_nor2_1    {A B}                        0
  xnor2 sg13g2_xnor2_1   {A B}                        0
  a21oi sg13g2_a21oi_1   {A1 A2 B1}                   1
  o21ai sg13g2_o21ai_1   {A1 A2 B1}                   1
  mux2  sg13g2_mux2_1    {A0 A1 S}                    2
  flop  sg13g2_sdfrbpq_1 {D SCD SCE CLK RESET_B}      2
}

# Logic by tile
set core [$block getCoreArea]
set tiles {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$inst isPlaced] || [$master getType] ne "CORE" || [string match sg13g2_tie* [$master getName]]} {
    continue
  }
  lassign [inst_xy $inst] x y
  set key [list [expr {($x - [$core xMin]) / ($spare_pitch * $dbu)}] [expr {($y - [$core yMin]) / ($spare_pitch * $dbu)}]]
  dict lappend tiles $key [list $x $y]
}
set cluster_points {}
foreach key [lsort [dict keys $tiles]] {
  set points [dict get $tiles $key]
  set sum_x 0
  set sum_y 0
  foreach point $points {
    incr sum_x [lindex $point 0]
    incr sum_y [lindex $point 1]
  }
  lappend cluster_points [list [expr {$sum_x / [llength $points]}] [expr {$sum_y / [llength $points]}]]
}

# Clusters
set spare_cells {}
set spare_ties  {}
set spare_cluster {}
set cluster 0
foreach point $cluster_points {
  set tie_nets {}
  foreach {kind master pins tie} $spare_mix {
    if {![dict exists $tie_nets $tie]} {
      set cell [make_inst sg13g2_tielo spare_${cluster}_tie_$tie]
      set low  [make_net spare_${cluster}_low_$tie]
      [$cell findITerm L_LO] connect $low
      dict set tie_nets $tie $low
      lappend spare_ties $cell
      dict set spare_cluster [$cell getName] $point
    }
    set cell [make_inst $master spare_${cluster}_$kind]
    foreach pin $pins {
      [$cell findITerm $pin] connect [dict get $tie_nets $tie]
    }
    lappend spare_cells $cell
    dict set spare_cluster [$cell getName] $point
  }
  incr cluster
}
# global_connect passes over dont_touch cells, so the spares get their
# supplies first.
global_connect
foreach inst [concat $spare_cells $spare_ties] {
  $inst setDoNotTouch 1
  foreach iterm [$inst getITerms] {
    if {[$iterm getNet] ne "NULL" && ![[$iterm getNet] isSpecial]} {
      [$iterm getNet] setDoNotTouch 1
    }
  }
}
puts "spares: $cluster clusters at a $spare_pitch um pitch, [llength $spare_cells] cells and [llength $spare_ties] tie cells"

# ------------------------------------------------------------------------------
# Placement near the connections
# ------------------------------------------------------------------------------

# The clock drop check passed in 1.0 with 0.04 mV to spare, at the clk trunk
# buffers in the middle of the L. The straps stand 75.6 um apart, and a cell
# within one strap pitch shares the rails and via stacks that feed a trunk
# cell, so new cells stay one pitch clear of every clock cell within 0.4 mV
# of the limit while they are placed.
set ir_cells {clkbuf_2_3_0_pad_clk_in clkbuf_3_1_0_pad_clk_in_regs clkbal_grt_18732926}
set ir_clearance 75.6
set eco_blockages {}
set obstacles {}
foreach name $ir_cells {
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    utl::error FLW 107 "clock cell $name not found"
  }
  lassign [inst_xy $inst] x y
  set margin [expr {round($ir_clearance * $dbu)}]
  set box [list [expr {$x - $margin}] [expr {$y - $margin}] [expr {$x + $margin}] [expr {$y + $margin}]]
  lappend eco_blockages [odb::dbBlockage_create $block {*}$box]
  puts [format "placement blockage round %s: (%.1f, %.1f) to (%.1f, %.1f)" $name \
          {*}[lmap value $box {expr {$value / double($dbu)}}]]
}

# Free rows
foreach blockage [$block getBlockages] {
  set box [$blockage getBBox]
  lappend obstacles [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}
set row_spans {}
foreach row [$block getRows] {
  set box [$row getBBox]
  dict lappend row_spans [$box yMin] [list [$box xMin] [$box xMax]]
}
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set row_base   [[lindex [$block getRows] 0] getBBox]
set row_base   [$row_base yMin]

# Point inside a row and clear of every blockage
proc is_free {x y} {
  global obstacles row_spans row_height row_base
  set row_y [expr {$row_base + (($y - $row_base) / $row_height) * $row_height}]
  if {![dict exists $row_spans $row_y]} {
    return 0
  }
  set inside 0
  foreach span [dict get $row_spans $row_y] {
    if {$x >= [lindex $span 0] + 2000 && $x <= [lindex $span 1] - 2000} {
      set inside 1
    }
  }
  if {!$inside} {
    return 0
  }
  foreach box $obstacles {
    lassign $box x0 y0 x1 y1
    if {$x >= $x0 - 2000 && $x <= $x1 + 2000 && $y >= $y0 - 2000 && $y <= $y1 + 2000} {
      return 0
    }
  }
  return 1
}

# Nearest free point on a 5 um grid of rings
proc free_point {x y} {
  global dbu
  set step [expr {5 * $dbu}]
  for {set ring 0} {$ring < 200} {incr ring} {
    for {set dx -$ring} {$dx <= $ring} {incr dx} {
      set rest [expr {$ring - abs($dx)}]
      foreach dy [lsort -unique [list $rest [expr {-$rest}]]] {
        set px [expr {$x + $dx * $step}]
        set py [expr {$y + $dy * $step}]
        if {[is_free $px $py]} {
          return [list $px $py]
        }
      }
    }
  }
  utl::error FLW 108 "no free site within 1 mm of ([expr {$x / $dbu}], [expr {$y / $dbu}])"
}

# Each new cell goes to the weighted mean of the pins that its data nets
# reach. On a start net a new cell is one more load, so only the driver
# pulls it. Pins of start cells weigh four, so that a cell cut into a start
# path (the read register's a21o, the select decode) stays on that path.
# Once the data has settled, each new flop is also drawn to the nearest leaf
# of its clock with a weight of 16, to keep its clock wire short; the
# FRAME_CRC register's crossing from beam_clk has a whole clk cycle for its
# long data wires.
set new_cells [concat $new_flops $cone_cells $select_cells $rdata_cells]
set movable {}
foreach inst $new_cells {
  dict set movable [$inst getName] 1
}

# Leaves of each new flop's clock
set clock_leaves {}
foreach name [lsort -unique [dict values $flop_clock]] {
  set leaves {}
  foreach member [dict get $groups $name] {
    set net [[[$block findInst $member] findITerm CLK] getNet]
    dict set leaves [$net getName] $net
  }
  dict set clock_leaves $name $leaves
}
set leaf_points {}
dict for {name leaves} $clock_leaves {
  set points {}
  dict for {leaf net} $leaves {
    set driver [net_driver $net]
    if {$driver ne "NULL"} {
      lappend points [inst_xy $driver]
    }
  }
  dict set leaf_points $name $points
}

# Pins reached by each new cell
set fixed_weight 4
set neighbours {}
set position {}
foreach inst $new_cells {
  set name [$inst getName]
  set items {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net isSpecial]} {
      continue
    }
    if {[dict exists $start_nets [$net getName]]} {
      set others [list [net_driver $net]]
    } else {
      set others [lmap other [$net getITerms] {$other getInst}]
    }
    foreach other_inst $others {
      if {$other_inst eq $inst || $other_inst eq "NULL"} {
        continue
      }
      if {[dict exists $movable [$other_inst getName]]} {
        lappend items [list cell 1 [$other_inst getName]]
      } else {
        lappend items [list fixed $fixed_weight {*}[inst_xy $other_inst]]
      }
    }
  }
  dict set neighbours $name $items
  dict set position $name [list [expr {([$core xMin] + [$core xMax]) / 2}] [expr {([$core yMin] + [$core yMax]) / 2}]]
}
# The a21o of each read register bit stands at the driver of the old D, so
# that the read mux keeps a short net and the new net takes the distance to
# the flop, where repair can buffer it. At the flop, the old net detoured to
# 890 um in a first layout and went over the slew limit.
foreach gate $rdata_cells {
  dict set position [$gate getName] [inst_xy [net_driver [[$gate findITerm B1] getNet]]]
}

# Relaxation, data alone and then with the clocks
set clock_weight 16
for {set round 0} {$round < 120} {incr round} {
  foreach inst $new_cells {
    set name [$inst getName]
    if {[string match crc_rdata_or_* $name]} {
      continue
    }
    set sum_x 0.0
    set sum_y 0.0
    set count 0
    foreach item [dict get $neighbours $name] {
      set weight [lindex $item 1]
      if {[lindex $item 0] eq "cell"} {
        lassign [dict get $position [lindex $item 2]] x y
      } else {
        lassign [lrange $item 2 3] x y
      }
      set sum_x [expr {$sum_x + $weight * $x}]
      set sum_y [expr {$sum_y + $weight * $y}]
      incr count $weight
    }
    if {$round >= 60 && [dict exists $flop_clock $name]} {
      lassign [dict get $position $name] x y
      set best ""
      foreach point [dict get $leaf_points [dict get $flop_clock $name]] {
        set distance [expr {abs([lindex $point 0] - $x) + abs([lindex $point 1] - $y)}]
        if {$best eq "" || $distance < [lindex $best 0]} {
          set best [list $distance {*}$point]
        }
      }
      set sum_x [expr {$sum_x + $clock_weight * [lindex $best 1]}]
      set sum_y [expr {$sum_y + $clock_weight * [lindex $best 2]}]
      incr count $clock_weight
    }
    if {$count} {
      dict set position $name [list [expr {round($sum_x / $count)}] [expr {round($sum_y / $count)}]]
    }
  }
}

# Cell centred on the free point nearest a point
proc place_at {inst point} {
  lassign [free_point {*}$point] x y
  set width [[$inst getMaster] getWidth]
  $inst setLocation [expr {$x - $width / 2}] [expr {$y - [[$inst getMaster] getHeight] / 2}]
  $inst setPlacementStatus PLACED
}
foreach inst $new_cells {
  place_at $inst [dict get $position [$inst getName]]
}
foreach inst [concat $spare_cells $spare_ties] {
  place_at $inst [dict get $spare_cluster [$inst getName]]
}

# A start net that a new cell reads from over 100 um away gets one
# sg13g2_buf_4 beside its driver for all its far new loads, so that the
# start path keeps its load: in a first layout the select decode hung
# 1.4 mm of wire on host_addr[15], which cost the read path 1 ns. The old D
# of the read register is left alone, since its a21o stands at its driver.
set tap_reach [expr {100 * $dbu}]
set tap_cells {}
set far_loads {}
foreach inst $new_cells {
  lassign [inst_xy $inst] x y
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {![$iterm isInputSignal] || $net eq "NULL" || ![dict exists $start_nets [$net getName]] || \
        [string match crc_rdata_or_* [$inst getName]]} {
      continue
    }
    set driver [net_driver $net]
    if {$driver eq "NULL"} {
      continue
    }
    lassign [inst_xy $driver] dx dy
    if {abs($dx - $x) + abs($dy - $y) > $tap_reach} {
      dict lappend far_loads [$net getName] $iterm
    }
  }
}
dict for {name iterms} $far_loads {
  set net [$block findNet $name]
  set index [llength $tap_cells]
  set tap [make_inst sg13g2_buf_4 crc_tap_buffer_$index]
  [$tap findITerm A] connect $net
  set tapped [make_net crc_tap_$index]
  [$tap findITerm X] connect $tapped
  foreach iterm $iterms {
    $iterm disconnect
    $iterm connect $tapped
  }
  place_at $tap [inst_xy [net_driver $net]]
  lappend tap_cells $tap
}
puts "taps: [llength $tap_cells] start nets read from afar through a buffer at their driver"

# ------------------------------------------------------------------------------
# Clock, reset and scan enable joins
# ------------------------------------------------------------------------------

# Room on a net under the fanout limit
proc room {net} {
  global fanout_limit
  return [expr {$fanout_limit - [net_loads $net]}]
}

# The candidate net with room whose driver is nearest to a point, and with
# a reach, only a net whose loads all lie within it
proc nearest_with_room {candidates x y {reach 0}} {
  set best ""
  foreach net $candidates {
    if {[room $net] <= 0} {
      continue
    }
    if {$reach} {
      set far 0
      foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} {
          lassign [inst_xy [$iterm getInst]] lx ly
          if {abs($lx - $x) + abs($ly - $y) > $reach} {
            set far 1
            break
          }
        }
      }
      if {$far} {
        continue
      }
    }
    set driver [net_driver $net]
    if {$driver eq "NULL"} {
      continue
    }
    lassign [inst_xy $driver] dx dy
    set distance [expr {abs($dx - $x) + abs($dy - $y)}]
    if {$best eq "" || $distance < [lindex $best 0]} {
      set best [list $distance $net]
    }
  }
  return $best
}

# Each flop's pin joins the nearest candidate net with room whose loads all
# lie within the reach. The rest go in groups of at most eight along the
# rows, each behind a new buffer fed by the nearest feed net with room.
proc join_flops {flops pin candidates feeds master prefix reach channel} {
  global block dbu fanout_limit buffer_counts
  set buffers {}
  set waiting {}
  foreach inst $flops {
    lassign [inst_xy $inst] x y
    set best [nearest_with_room $candidates $x $y $reach]
    if {$best ne ""} {
      lassign $best distance net
      [$inst findITerm $pin] connect $net
      puts $channel [format "%-8s %-52s joins %-44s %6.1f um" $pin [$inst getName] [$net getName] \
                       [expr {$distance / double($dbu)}]]
    } else {
      lappend waiting [list $inst $x $y]
    }
  }

  # Groups along the rows
  set band [expr {20 * $dbu}]
  set ordered {}
  foreach item $waiting {
    lassign $item inst x y
    set row [expr {$y / $band}]
    lappend ordered [list $row [expr {$row % 2 ? -$x : $x}] $inst $x $y]
  }
  set ordered [lsort -integer -index 1 $ordered]
  set ordered [lsort -integer -index 0 $ordered]
  for {set start 0} {$start < [llength $ordered]} {incr start $fanout_limit} {
    set members [lrange $ordered $start [expr {$start + $fanout_limit - 1}]]
    set sum_x 0
    set sum_y 0
    foreach item $members {
      incr sum_x [lindex $item 3]
      incr sum_y [lindex $item 4]
    }
    set x [expr {$sum_x / [llength $members]}]
    set y [expr {$sum_y / [llength $members]}]
    set best [nearest_with_room $feeds $x $y]
    if {$best eq ""} {
      utl::error FLW 109 "no net feeding $pin pins has room for a new $master"
    }
    set feed  [lindex $best 1]
    dict incr buffer_counts $prefix
    set index [expr {[dict get $buffer_counts $prefix] - 1}]
    set buffer [make_inst $master ${prefix}_buffer_$index]
    [$buffer findITerm A] connect $feed
    set net [make_net ${prefix}_$index]
    [$buffer findITerm X] connect $net
    place_at $buffer [list $x $y]
    lappend buffers $buffer
    puts $channel [format "%-8s %-52s from  %-44s %d loads" buffer [$buffer getName] [$feed getName] [llength $members]]
    foreach item $members {
      set inst [lindex $item 2]
      [$inst findITerm $pin] connect $net
      lassign [inst_xy $inst] fx fy
      puts $channel [format "%-8s %-52s joins %-44s %6.1f um" $pin [$inst getName] [$net getName] \
                       [expr {(abs($fx - $x) + abs($fy - $y)) / double($dbu)}]]
    }
  }
  return $buffers
}

# New flops whose clock or reset group is the one given
proc flops_of {groups_of group} {
  global new_flops
  set flops {}
  foreach inst $new_flops {
    if {[dict get $groups_of [$inst getName]] eq $group} {
      lappend flops $inst
    }
  }
  return $flops
}

set buffer_counts {}
set join_report [open $reports/crc_joins.rpt w]

# Each new flop takes the nearest leaf of its own clock with room, among the
# leaves whose registers all lie within 200 um of it, the tree's own rule
# for a leaf. New leaves are sg13g2_buf_8, as the tree's leaves are, fed by
# the branch nets that feed the clock's leaves.
set join_reach [expr {200 * $dbu}]
set clock_buffers {}
foreach group_name [lsort [dict keys $clock_leaves]] {
  set flops [flops_of $flop_clock $group_name]
  set leaves [dict values [dict get $clock_leaves $group_name]]
  set branches {}
  foreach leaf $leaves {
    set driver [net_driver $leaf]
    if {$driver ne "NULL"} {
      dict set branches [[[$driver findITerm A] getNet] getName] [[$driver findITerm A] getNet]
    }
  }
  lappend clock_buffers {*}[join_flops $flops CLK $leaves [dict values $branches] sg13g2_buf_8 crc_clock \
                              $join_reach $join_report]
}

# Resets join the buffered nets of their own reset in the same way, behind
# new sg13g2_buf_2 where none has room, and flops without a reset get a tie
# cell each, as in the start database.
set reset_buffers {}
set tie_cells {}
foreach group_name [lsort -unique [dict values $flop_reset]] {
  set flops [flops_of $flop_reset $group_name]
  if {$group_name eq "high"} {
    foreach inst $flops {
      set index [llength $tie_cells]
      set tie [make_inst sg13g2_tiehi crc_tie_$index]
      set high [make_net crc_high_$index]
      [$tie findITerm L_HI] connect $high
      [$inst findITerm RESET_B] connect $high
      place_at $tie [inst_xy $inst]
      lappend tie_cells $tie
    }
    continue
  }
  set nets {}
  foreach member [dict get $groups $group_name] {
    set net [[[$block findInst $member] findITerm RESET_B] getNet]
    dict set nets [$net getName] $net
  }
  set nets [dict values $nets]
  lappend reset_buffers {*}[join_flops $flops RESET_B $nets $nets sg13g2_buf_2 crc_reset $join_reach $join_report]
}

# Scan enable from the buffered enable nets, leaving out the tied ones
set enable_nets {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ni {sg13g2_sdfrbpq_1 sg13g2_sdfrbpq_2} || [$inst isDoNotTouch]} {
    continue
  }
  set net [[$inst findITerm SCE] getNet]
  if {$net ne "NULL"} {
    set driver [net_driver $net]
    if {$driver ne "NULL" && ![string match sg13g2_tie* [[$driver getMaster] getName]]} {
      dict set enable_nets [$net getName] $net
    }
  }
}
set enable_nets [dict values $enable_nets]
set enable_buffers [join_flops $new_flops SCE $enable_nets $enable_nets sg13g2_buf_2 crc_scan_enable \
                      $join_reach $join_report]
close $join_report
puts [exec grep -v "joins" $reports/crc_joins.rpt]

# ------------------------------------------------------------------------------
# Scan chains
# ------------------------------------------------------------------------------

# The scan cell that a net reaches through buffers and hold delays, with the
# pin that it enters by
proc scan_next {net} {
  set found {}
  set pending [list $net]
  while {[llength $pending]} {
    set current [lindex $pending 0]
    set pending [lrange $pending 1 end]
    foreach iterm [$current getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst   [$iterm getInst]
      set master [[$inst getMaster] getName]
      set pin    [[$iterm getMTerm] getName]
      if {[string match sg13g2_sdf* $master] && $pin eq "SCD"} {
        lappend found [list $inst SCD $iterm]
      } elseif {[string match sg13g2_dllrq* $master] && $pin eq "D"} {
        lappend found [list $inst D $iterm]
      } elseif {[regexp {^sg13g2_(buf|dlygate)} $master]} {
        set output [[$inst findITerm X] getNet]
        if {$output ne "NULL"} {
          lappend pending $output
        }
      }
    }
  }
  if {[llength $found] > 1} {
    utl::error FLW 112 "[$net getName] reaches [llength $found] scan inputs"
  }
  return [lindex $found 0]
}

# Each chain as a list of {cell entry_iterm}, lockup latches included
proc trace_chains {} {
  global block
  set chains {}
  for {set k 0} {$k < 8} {incr k} {
    set net [$block findNet "pad_beam_data_in\\\[$k\\\]"]
    set cells {}
    while 1 {
      set next [scan_next $net]
      if {$next eq ""} {
        break
      }
      lassign $next inst pin iterm
      lappend cells [list $inst $iterm]
      set net [[$inst findITerm Q] getNet]
    }
    dict set chains $k $cells
  }
  return $chains
}

# Flops and lockup latches of a chain
proc chain_counts {cells} {
  set flops 0
  set lockups 0
  foreach item $cells {
    if {[string match sg13g2_dllrq* [[[lindex $item 0] getMaster] getName]]} {
      incr lockups
    } else {
      incr flops
    }
  }
  return [list $flops $lockups]
}

# Chain report in the format of stitch.tcl
proc write_chains {path chains} {
  set channel [open $path w]
  dict for {k cells} $chains {
    lassign [chain_counts $cells] flops lockups
    puts $channel "chain $k in beam_data\[$k\] out drv_data\[$k\] flops $flops lockups $lockups"
  }
  close $channel
}

# Trace against the start report
set chains [trace_chains]
set channel [open $::env(ECO_CHAINS)]
set start_report [read $channel]
close $channel
write_chains $reports/crc_chains_start.rpt $chains
set channel [open $reports/crc_chains_start.rpt]
set traced [read $channel]
close $channel
if {[string trim $traced] ne [string trim $start_report]} {
  utl::error FLW 113 "chains traced on the start database differ from $::env(ECO_CHAINS):\n$traced"
}

# The new flops of a clock go in as one run between two neighbours of a
# chain that both sit on that clock's tree, next to the run's centre, so no
# lockup latch is needed. The run is ordered by nearest neighbour from the
# first neighbour.
set scan_report [open $reports/crc_scan_insertion.rpt w]
foreach group_name [lsort [dict keys $clock_leaves]] {
  set run [flops_of $flop_clock $group_name]
  set tree {}
  foreach leaf [dict keys [dict get $clock_leaves $group_name]] {
    dict set tree $leaf 1
  }
  foreach inst $run {
    dict set tree [[[$inst findITerm CLK] getNet] getName] 1
  }
  set sum_x 0
  set sum_y 0
  foreach inst $run {
    lassign [inst_xy $inst] x y
    incr sum_x $x
    incr sum_y $y
  }
  set cx [expr {$sum_x / [llength $run]}]
  set cy [expr {$sum_y / [llength $run]}]

  # Insertion point
  set best ""
  dict for {k cells} $chains {
    for {set i 1} {$i < [llength $cells]} {incr i} {
      set before [lindex $cells [expr {$i - 1}] 0]
      lassign [lindex $cells $i] after entry
      if {![string match sg13g2_sdf* [[$before getMaster] getName]] || ![string match sg13g2_sdf* [[$after getMaster] getName]]} {
        continue
      }
      if {![dict exists $tree [[[$before findITerm CLK] getNet] getName]] || \
          ![dict exists $tree [[[$after findITerm CLK] getNet] getName]]} {
        continue
      }
      lassign [inst_xy $before] bx by
      lassign [inst_xy $after] ax ay
      set cost [expr {abs($bx - $cx) + abs($by - $cy) + abs($ax - $cx) + abs($ay - $cy)}]
      if {$best eq "" || $cost < [lindex $best 0]} {
        set best [list $cost $k $before $after $entry]
      }
    }
  }
  if {$best eq ""} {
    utl::error FLW 114 "no two neighbours of a chain share the tree of $group_name"
  }
  lassign $best cost k before after entry

  # Run order
  set ordered {}
  lassign [inst_xy $before] x y
  set left $run
  while {[llength $left]} {
    set pick 0
    set pick_distance ""
    for {set i 0} {$i < [llength $left]} {incr i} {
      lassign [inst_xy [lindex $left $i]] fx fy
      set distance [expr {abs($fx - $x) + abs($fy - $y)}]
      if {$pick_distance eq "" || $distance < $pick_distance} {
        set pick $i
        set pick_distance $distance
      }
    }
    set inst [lindex $left $pick]
    lappend ordered $inst
    lassign [inst_xy $inst] x y
    set left [lreplace $left $pick $pick]
  }

  # Stitching
  set previous [$entry getNet]
  $entry disconnect
  foreach inst $ordered {
    [$inst findITerm SCD] connect $previous
    set previous [[$inst findITerm Q] getNet]
  }
  $entry connect $previous
  puts $scan_report "chain $k: [llength $ordered] flops of $group_name between [$before getName] and [$after getName]"
}
close $scan_report
puts [exec cat $reports/crc_scan_insertion.rpt]

# New chain report
set chains [trace_chains]
write_chains $reports/scan_chains.rpt $chains
puts [exec cat $reports/scan_chains.rpt]
foreach inst $new_flops {
  if {[[$inst findITerm SCD] getNet] eq "NULL"} {
    utl::error FLW 115 "[$inst getName] is on no chain"
  }
}

# ------------------------------------------------------------------------------
# Repair of the new nets
# ------------------------------------------------------------------------------

# Only the patch's nets may be repaired: start nets that reach no new cell
# are held while repair_design runs. A held cell would also block a buffer
# in front of it, so start cells are checked afterwards instead.
set held_nets {}
foreach net [$block getNets] {
  if {![dict exists $start_nets [$net getName]] || [$net isSpecial] || [$net isDoNotTouch]} {
    continue
  }
  set touched 0
  foreach iterm [$net getITerms] {
    if {![dict exists $placed [[$iterm getInst] getName]]} {
      set touched 1
      break
    }
  }
  if {!$touched} {
    lappend held_nets $net
  }
}
foreach net $held_nets {
  $net setDoNotTouch 1
}

# The estimate takes no detour round the SRAMs, which the router then made:
# in a first layout the crossing from beam_clk routed 2 mm for 1 mm apart
# and reached 3.5 ns of slew against 2.51 ns. New wires are cut at 400 um.
estimate_parasitics -placement
repair_design -slew_margin 20 -cap_margin 20 -max_wire_length 400

foreach net $held_nets {
  $net setDoNotTouch 0
}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $placed $name] && [dict get $placed $name] ne [[$inst getMaster] getName]} {
    utl::error FLW 119 "repair resized the start cell $name to [[$inst getMaster] getName]"
  }
}
foreach inst $new_flops {
  if {[[$inst getMaster] getName] ne $scan_master} {
    utl::error FLW 120 "repair resized the new flop [$inst getName]"
  }
}

set known {}
foreach inst [concat $new_cells $tap_cells $clock_buffers $reset_buffers $enable_buffers $tie_cells $spare_cells $spare_ties] {
  dict set known [$inst getName] 1
}
# Repair's buffers take the patch's prefix, so that one pattern finds all of
# the new logic.
set repair_buffers {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $placed $name] && ![dict exists $known $name]} {
    $inst rename crc_repair_[llength $repair_buffers]
    lappend repair_buffers $inst
  }
}
puts "repair of the new nets: [llength $repair_buffers] buffers"

# Paths through the new logic on the placement estimate
set new_pins {}
foreach inst [concat $new_cells $tap_cells $clock_buffers $reset_buffers $enable_buffers $repair_buffers] {
  foreach iterm [$inst getITerms] {
    if {[$iterm getNet] ne "NULL" && ![[$iterm getNet] isSpecial]} {
      lappend new_pins [get_pins "[$inst getName]/[[$iterm getMTerm] getName]"]
    }
  }
}
report_checks -through $new_pins -path_delay max -group_path_count 10 -endpoint_path_count 1 \
  -fields {fanout capacitance slew} > $reports/crc_eco_new_setup.rpt
report_checks -through $new_pins -path_delay min -group_path_count 10 -endpoint_path_count 1 \
  > $reports/crc_eco_new_hold.rpt
foreach kind {setup hold} {
  set channel [open $reports/crc_eco_new_$kind.rpt]
  set slacks [regexp -all -inline {(-?[0-9.]+)\s+slack} [read $channel]]
  close $channel
  puts "new logic $kind slack on the placement estimate: [lindex [lsort -real [lmap {match value} $slacks {set value}]] 0]"
}

# ------------------------------------------------------------------------------
# Legalization and global route
# ------------------------------------------------------------------------------

# New cells are legalized once with the clock cells' blockages in place, and
# with hard copies of the soft channel-mouth blockages, which the legalizer
# would otherwise fill. The checker counts the start cells under a hard
# blockage as out of their rows, so these go before eco_place_and_unroute
# legalizes again (nothing moves then), checks and unroutes.
foreach blockage [$block getBlockages] {
  if {[$blockage isSoft]} {
    set box [$blockage getBBox]
    lappend eco_blockages [odb::dbBlockage_create $block [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
}
foreach inst [$block getInsts] {
  if {[dict exists $placed [$inst getName]] && [$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
  }
}
detailed_placement
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "LOCKED"} {
    $inst setPlacementStatus PLACED
  }
}
foreach blockage $eco_blockages {
  set box [$blockage getBBox]
  foreach inst [$block getInsts] {
    if {[dict exists $placed [$inst getName]]} {
      continue
    }
    set cell [$inst getBBox]
    if {[$cell xMax] > [$box xMin] && [$cell xMin] < [$box xMax] && [$cell yMax] > [$box yMin] && [$cell yMin] < [$box yMax]} {
      utl::error FLW 117 "[$inst getName] was placed inside a placement blockage"
    }
  }
  odb::dbBlockage_destroy $blockage
}

eco_place_and_unroute $placed {} crc_eco

# ------------------------------------------------------------------------------
# Pins clear of the held wiring (routing that holds release 1.0's wiring)
# ------------------------------------------------------------------------------

if {$::env(ECO_ROUTE) eq "held"} {
  source $::env(ECO_DIR)/crc_pins.tcl
} elseif {$::env(ECO_ROUTE) ne "incremental"} {
  utl::error FLW 143 "ECO_ROUTE is '$::env(ECO_ROUTE)', neither 'incremental' nor 'held'"
}

# Start cells keep their masters and places.
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $placed $name]} {
    continue
  }
  if {[dict get $placed $name] ne [[$inst getMaster] getName]} {
    utl::error FLW 116 "start cell $name was resized"
  }
  if {[dict get $start_locations $name] ne [$inst getLocation]} {
    utl::error FLW 118 "start cell $name was moved"
  }
}

global_route -end_incremental -congestion_report_file $reports/crc_eco_congestion.rpt

# ------------------------------------------------------------------------------
# Figures
# ------------------------------------------------------------------------------

# Cells added and removed
set added {}
foreach inst [$block getInsts] {
  if {![dict exists $placed [$inst getName]]} {
    dict incr added [[$inst getMaster] getName]
  }
}
set removed 0
dict for {name master} $placed {
  if {$master ni {sg13g2_fill_1 sg13g2_fill_2} && [$block findInst $name] eq "NULL"} {
    incr removed
  }
}
# Reach from every logic cell to its nearest spare cluster
set centres {}
for {set index 0} {$index < $cluster} {incr index} {
  lassign [inst_xy [$block findInst spare_${index}_flop]] x y
  lappend centres [list $x $y]
}
set reaches {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getType] ne "CORE" || [string match sg13g2_tie* [$master getName]] || \
      [string match spare_* [$inst getName]]} {
    continue
  }
  lassign [inst_xy $inst] x y
  set nearest ""
  foreach centre $centres {
    set distance [expr {abs([lindex $centre 0] - $x) + abs([lindex $centre 1] - $y)}]
    if {$nearest eq "" || $distance < $nearest} {
      set nearest $distance
    }
  }
  lappend reaches $nearest
}
set reaches [lsort -integer $reaches]
set channel [open $reports/crc_spares.rpt w]
puts $channel [format "%-32s %8d" "clusters" $cluster]
puts $channel [format "%-32s %8d um" "tile pitch" $spare_pitch]
puts $channel [format "%-32s %8d" "logic cells" [llength $reaches]]
foreach share {0.5 0.9 0.99 0.999 1.0} {
  set value [lindex $reaches [expr {min([llength $reaches] - 1, int($share * [llength $reaches]))}]]
  puts $channel [format "%-32s %8.1f um" "reach, [expr {$share * 100}]% of cells" [expr {$value / double($dbu)}]]
}
for {set index 0} {$index < $cluster} {incr index} {
  puts $channel [format "cluster %-3d %10.1f %10.1f" $index {*}[lmap value [lindex $centres $index] {expr {$value / double($dbu)}}]]
}
close $channel
puts [exec head -n 8 $reports/crc_spares.rpt]

# Cell report
set channel [open $reports/crc_eco_cells.rpt w]
puts $channel [format "%-32s %6d" "patch registers" [llength $new_flops]]
puts $channel [format "%-32s %6d" "patch cone cells" [llength $cone_cells]]
puts $channel [format "%-32s %6d" "read select cells" [llength $select_cells]]
puts $channel [format "%-32s %6d" "read a21o cells" [llength $rdata_cells]]
puts $channel [format "%-32s %6d" "reset tie cells" [llength $tie_cells]]
puts $channel [format "%-32s %6d" "tap buffers" [llength $tap_cells]]
puts $channel [format "%-32s %6d" "clock leaf buffers" [llength $clock_buffers]]
puts $channel [format "%-32s %6d" "reset buffers" [llength $reset_buffers]]
puts $channel [format "%-32s %6d" "scan enable buffers" [llength $enable_buffers]]
puts $channel [format "%-32s %6d" "repair buffers" [llength $repair_buffers]]
puts $channel [format "%-32s %6d" "spare cells" [llength $spare_cells]]
puts $channel [format "%-32s %6d" "spare tie cells" [llength $spare_ties]]
puts $channel [format "%-32s %6d" "cells swept" $swept]
puts $channel [format "%-32s %6d" "start cells removed" $removed]
dict for {master count} [lsort -stride 2 $added] {
  puts $channel [format "added %-26s %6d" $master $count]
}
close $channel
puts [exec cat $reports/crc_eco_cells.rpt]

# A Verilog netlist cannot give a cell and a net one name.
foreach inst [$block getInsts] {
  if {[$block findNet [$inst getName]] ne "NULL"} {
    utl::error FLW 124 "cell and net share the name [$inst getName]"
  }
}

write_stage crc_eco
