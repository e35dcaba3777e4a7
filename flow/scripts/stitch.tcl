# ==============================================================================
# stitch.tcl -- scan chains ordered by placement
# ==============================================================================

source $::env(FLOW_DIR)/scripts/setup.tcl

read_stage global_place
pad_cells
read_constraints $flow_dir/brambling_func_layout.sdc

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set chains 8

# ------------------------------------------------------------------------------
# Flops by clock branch
# ------------------------------------------------------------------------------

# In shift every flop runs from the clk pad, but the beam and SPI domains
# hang behind their own clock muxes and trees. A chain that passes from one
# of those trees to another gets a lockup latch.
set falling {}
foreach flop [all_registers -cells -edge_triggered -fall_clock [all_clocks]] {
  dict set falling [get_full_name $flop] 1
}

set tails {}
for {set k 0} {$k < $chains} {incr k} {
  set name "u_core.u_edge.u_playback.u_state.stream\\\[$k\\\]\$_DFF_PN0_"
  set tail [$block findInst $name]
  if {$tail eq "NULL"} {
    utl::error FLW 30 "driver register $name not found"
  }
  dict set tails $k $tail
}

set branch_flops {clk {} beam_clk {} spi_sclk {}}
set negative_flops {}
foreach inst [$block getInsts] {
  if {![string match sg13g2_sdf* [[$inst getMaster] getName]]} {
    continue
  }
  if {$inst in [dict values $tails]} {
    continue
  }
  set name [$inst getName]
  set clocks [get_property [get_pins -of_objects [get_cells $name] -filter "lib_pin_name == CLK"] clocks]
  if {[llength $clocks] != 1} {
    utl::error FLW 31 "$name is clocked by [llength $clocks] clocks"
  }
  if {[dict exists $falling $name]} {
    lappend negative_flops $inst
    continue
  }
  dict lappend branch_flops [get_full_name [lindex $clocks 0]] $inst
}

# ------------------------------------------------------------------------------
# Placement order
# ------------------------------------------------------------------------------

# Flops are taken along a Hilbert curve over the die, on a grid of 512 by
# 512 cells, so that neighbours in a chain are neighbours on the die and a
# chain steps round the SRAMs instead of across them.
set die [$block getDieArea]
set grid 512
set cell_size [expr {max([$die dx], [$die dy]) / double($grid)}]

proc hilbert_index {grid x y} {
  set index 0
  for {set s [expr {$grid / 2}]} {$s > 0} {set s [expr {$s / 2}]} {
    set rx [expr {($x & $s) > 0}]
    set ry [expr {($y & $s) > 0}]
    incr index [expr {$s * $s * ((3 * $rx) ^ $ry)}]
    if {!$ry} {
      if {$rx} {
        set x [expr {$grid - 1 - $x}]
        set y [expr {$grid - 1 - $y}]
      }
      set swap $x
      set x $y
      set y $swap
    }
  }
  return $index
}

proc curve_order {insts} {
  global grid cell_size
  set keyed {}
  foreach inst $insts {
    lassign [$inst getLocation] x y
    set column [expr {min($grid - 1, int($x / $cell_size))}]
    set row    [expr {min($grid - 1, int($y / $cell_size))}]
    lappend keyed [list [hilbert_index $grid $column $row] $inst]
  }
  set result {}
  foreach item [lsort -integer -index 0 $keyed] {
    lappend result [lindex $item 1]
  }
  return $result
}

set beam_order [curve_order [dict get $branch_flops beam_clk]]
set spi_order  [curve_order [dict get $branch_flops spi_sclk]]
set core_order [curve_order [dict get $branch_flops clk]]

# ------------------------------------------------------------------------------
# Chain contents
# ------------------------------------------------------------------------------

# The beam domain leads chain 0 and the SPI domain chain 1, each from its
# scan-in pad.
set total [expr {[llength $beam_order] + [llength $spi_order] + [llength $core_order] + $chains}]
set heads [dict create 0 $beam_order 1 $spi_order]
set start 0
set members {}
for {set k 0} {$k < $chains} {incr k} {
  set length [expr {$total / $chains + ($k < $total % $chains ? 1 : 0)}]
  set head   [expr {[dict exists $heads $k] ? [dict get $heads $k] : {}}]
  set count  [expr {$length - [llength $head] - 1}]
  set body   [lrange $core_order $start [expr {$start + $count - 1}]]
  incr start $count
  dict set members $k [concat $head $body [list [dict get $tails $k]]]
}
if {$start != [llength $core_order]} {
  utl::error FLW 32 "[expr {[llength $core_order] - $start}] core flops left out of the chains"
}
if {[llength $negative_flops] > 1} {
  utl::error FLW 33 "[llength $negative_flops] falling-edge flops, one expected"
}

# ------------------------------------------------------------------------------
# Stitching
# ------------------------------------------------------------------------------

set scan_enable [$block findNet pad_scan_en_in]
set tie_master  [[ord::get_db] findMaster sg13g2_tiehi]
set latch_master [[ord::get_db] findMaster sg13g2_dllrq_1]

proc clock_net {inst} {
  return [[$inst findITerm CLK] getNet]
}

proc place_near {inst reference} {
  lassign [$reference getLocation] x y
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
}

set report [open $build_dir/reports/scan_chains.rpt w]
set lockups 0
for {set k 0} {$k < $chains} {incr k} {
  set previous [$block findNet "pad_beam_data_in\\\[$k\\\]"]
  if {$previous eq "NULL"} {
    utl::error FLW 34 "scan-in net of beam_data\[$k\] not found"
  }
  set previous_flop NULL
  set chain_lockups 0
  set shift_cycles 0
  foreach flop [dict get $members $k] {
    if {$previous_flop ne "NULL" && [clock_net $previous_flop] ne [clock_net $flop]} {
      set launch_clock [lindex [get_property [get_pins -of_objects [get_cells [$previous_flop getName]] -filter "lib_pin_name == CLK"] clocks] 0]
      set capture_clock [lindex [get_property [get_pins -of_objects [get_cells [$flop getName]] -filter "lib_pin_name == CLK"] clocks] 0]
      if {[get_full_name $launch_clock] ne [get_full_name $capture_clock]} {
        set latch [odb::dbInst_create $block $latch_master "scan_lockup_${k}_$chain_lockups"]
        set tie   [odb::dbInst_create $block $tie_master "scan_lockup_tie_${k}_$chain_lockups"]
        set high  [odb::dbNet_create $block "scan_lockup_high_${k}_$chain_lockups"]
        set held  [odb::dbNet_create $block "scan_lockup_q_${k}_$chain_lockups"]
        [$tie findITerm L_HI] connect $high
        [$latch findITerm RESET_B] connect $high
        [$latch findITerm GATE_N] connect [clock_net $previous_flop]
        [$latch findITerm D] connect $previous
        [$latch findITerm Q] connect $held
        place_near $latch $previous_flop
        place_near $tie $previous_flop
        set previous $held
        incr chain_lockups
      }
    }
    [$flop findITerm SCD] connect $previous
    [$flop findITerm SCE] connect $scan_enable
    if {![dict exists $falling [$flop getName]]} {
      incr shift_cycles
    }
    set previous [[$flop findITerm Q] getNet]
    set previous_flop $flop
  }
  incr lockups $chain_lockups
  puts $report "chain $k in beam_data\[$k\] out drv_data\[$k\] flops $shift_cycles lockups $chain_lockups"
}
close $report
puts [exec cat $build_dir/reports/scan_chains.rpt]

# The falling-edge SPI output register stays off the chains. Its scan
# enable would have to settle at the falling edge, 20 ns after the rising
# one, which is when the tester may still be driving scan_en.
foreach flop $negative_flops {
  set tie [odb::dbInst_create $block [[ord::get_db] findMaster sg13g2_tielo] "scan_off_tie"]
  set low [odb::dbNet_create $block "scan_off_low"]
  [$tie findITerm L_LO] connect $low
  [$flop findITerm SCE] connect $low
  [$flop findITerm SCD] connect $low
  place_near $tie $flop
  puts "off the chains: [$flop getName]"
}

# Every scan flop is on a chain or tied off.
foreach inst [$block getInsts] {
  if {[string match sg13g2_sdf* [[$inst getMaster] getName]] && [[$inst findITerm SCD] getNet] eq "NULL"} {
    utl::error FLW 35 "[$inst getName] is on no chain"
  }
}

# ------------------------------------------------------------------------------
# Repair of the new nets
# ------------------------------------------------------------------------------

# Scan enable now fans out to every flop. Case analysis is lifted so that
# repair_design buffers it for shift and capture.
global_connect
estimate_parasitics -placement
unset_case_analysis [get_ports {scan_en test_mode}]
repair_design -slew_margin 20 -max_wire_length 500
set_case_analysis 0 [get_ports {scan_en test_mode}]

detailed_placement
check_placement

write_verilog $build_dir/stitch.v
write_stage stitch
