# ==============================================================================
# floorplan.tcl -- pad ring, L-shaped core, macros and blockages
# ==============================================================================

source $::env(FLOW_DIR)/scripts/setup.tcl

read_stage synth
read_constraints $flow_dir/brambling_func_layout.sdc

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

# ------------------------------------------------------------------------------
# Netlist clean-up
# ------------------------------------------------------------------------------

set pads   [get_cells pad_*]
set macros [get_cells -filter "ref_name =~ RM_IHPSG13_*" *]
set_dont_touch $pads
set_dont_touch $macros

eliminate_dead_logic

# ABC leaves a buffer on most nets. They go now and repair_design puts back
# only what the placed wires need.
remove_buffers

# The macros are released first: repair_tie_fanout skips the pins of a
# dont_touch instance, which left one tie cell driving 1,713 SRAM pins.
unset_dont_touch $macros
foreach {cell port} {sg13g2_tielo L_LO sg13g2_tiehi L_HI} {
  set library [get_name [get_property [lindex [get_lib_cells */$cell] 0] library]]
  repair_tie_fanout -separation 5 $library/$cell/$port
}

unset_dont_touch $pads

# ------------------------------------------------------------------------------
# Outline
# ------------------------------------------------------------------------------

# Core bounding box from the 52% rule. The die adds the pad ring, the bond
# pads, the seal ring offset and a 60 um gap for the core ring on each side.
set core_width  2350.08
set core_height 3144.96
set margin_x    380.16
set margin_y    381.78

set die_width  [expr {$core_width + 2 * $margin_x}]
set die_height [expr {$core_height + 2 * $margin_y}]

set x0 $margin_x
set y0 $margin_y
set x1 [expr {$x0 + $core_width}]
set y1 [expr {$y0 + $core_height}]
set xm [expr {$x0 + $core_width / 2}]
set ym [expr {$y0 + $core_height / 2}]

# The notch is the north-west quarter of the bounding box.
initialize_floorplan -site CoreSite \
  -die_area  [list 0 0 $die_width 0 $die_width $die_height 0 $die_height] \
  -core_area [list $x0 $y0 $x1 $y0 $x1 $y1 $xm $y1 $xm $ym $x0 $ym]

# The cells sit on a 0.48 um grid and their rows on 3.78 um, which the
# platform's tracks miss; tracks that match them route faster.
foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5} {
  make_tracks $layer -x_offset 0 -x_pitch 0.48 -y_offset 0 -y_pitch 0.42
}
make_tracks TopMetal1 -x_offset 1.46 -x_pitch 2.28 -y_offset 1.46 -y_pitch 2.28
make_tracks TopMetal2 -x_offset 2.00 -x_pitch 4.00 -y_offset 2.00 -y_pitch 4.00

set_routing_layers -signal Metal2-Metal5 -clock Metal4-Metal5

# ------------------------------------------------------------------------------
# Pad ring
# ------------------------------------------------------------------------------

set pad_depth      180
set pad_width      80
set bondpad_offset 140

make_fake_io_site -name IOLibSite  -width 1 -height $pad_depth
make_fake_io_site -name IOLibCSite -width $pad_depth -height $pad_depth
make_io_sites -horizontal_site IOLibSite -vertical_site IOLibSite \
  -corner_site IOLibCSite -offset $bondpad_offset

# Spread a group of pads evenly over a stretch of one side. The gap left
# between neighbours takes an I/O filler, which some supply pads need.
proc place_pad_group {row names start end} {
  global pad_width
  set pitch [expr {($end - $start) / [llength $names]}]
  if {$pitch < $pad_width + 1} {
    utl::error FLW 10 "$row: [llength $names] pads do not fit between $start and $end"
  }
  set index 0
  foreach name $names {
    set location [expr {$start + $pitch * ($index + 0.5) - $pad_width / 2.0}]
    place_pad -row $row -location [expr {round($location)}] $name
    incr index
  }
}

set row_start [expr {$bondpad_offset + $pad_depth}]
set row_end_x [expr {$die_width - $row_start}]
set row_end_y [expr {$die_height - $row_start}]

# Beam link and two supply pairs, on the west side below the notch.
place_pad_group IO_WEST {
  pad_vss_0 pad_beam_data_0 pad_beam_data_1 pad_beam_data_2 pad_vdd_0
  pad_beam_data_3 pad_beam_clk pad_beam_sync pad_beam_data_4 pad_vss_1
  pad_beam_data_5 pad_beam_data_6 pad_beam_data_7 pad_vdd_1
} $row_start $ym

# SPI, reset and test close to the notch, then a supply pair further east.
set north_signals {pad_spi_sclk pad_spi_cs_n pad_spi_mosi pad_spi_miso pad_rst_n pad_test_mode pad_scan_en}
set north_split   [expr {$xm + 110 * [llength $north_signals]}]
place_pad_group IO_NORTH $north_signals $xm $north_split
place_pad_group IO_NORTH {pad_vdd_2 pad_vss_2} $north_split $row_end_x

# Core clock at the inner corner's x, a supply pair further west.
place_pad_group IO_SOUTH {pad_vdd_3 pad_vss_3} $row_start [expr {$xm - 300}]
place_pad -row IO_SOUTH -location [expr {round($xm - $pad_width / 2.0)}] pad_clk

# Driver link, from the inner corner along the south side and up the east
# side, with the ten I/O supply pads spread evenly among the 35 signals and
# one core supply pair half way.
set driver_signals {}
for {set bit 0} {$bit < 16} {incr bit} {
  lappend driver_signals pad_drv_data_$bit
}
lappend driver_signals pad_drv_sync pad_drv_clk pad_drv_latch
for {set bit 16} {$bit < 32} {incr bit} {
  lappend driver_signals pad_drv_data_$bit
}

set driver_pads {}
set io_supply   0
set index       0
foreach name $driver_signals {
  lappend driver_pads $name
  incr index
  while {$io_supply < 10 * $index / [llength $driver_signals]} {
    set kind [expr {$io_supply % 2 ? "iovss" : "iovdd"}]
    lappend driver_pads pad_${kind}_[expr {$io_supply / 2}]
    incr io_supply
  }
}
set middle      [expr {[llength $driver_pads] / 2 + 6}]
set driver_pads [linsert $driver_pads $middle pad_vdd_4 pad_vss_4]

set south_start [expr {$xm + 60}]
set east_length [expr {$row_end_y - $row_start}]
set south_count [expr {int(round([llength $driver_pads] * ($row_end_x - $south_start) / ($row_end_x - $south_start + $east_length)))}]
place_pad_group IO_SOUTH [lrange $driver_pads 0 [expr {$south_count - 1}]] $south_start $row_end_x
place_pad_group IO_EAST  [lrange $driver_pads $south_count end] $row_start $row_end_y

foreach inst [$block getInsts] {
  if {[[$inst getMaster] isPad] && ![$inst isPlaced]} {
    utl::error FLW 13 "pad [$inst getName] has no place in the ring"
  }
}

place_corners sg13g2_Corner

foreach row {IO_NORTH IO_EAST IO_SOUTH IO_WEST} {
  place_io_fill -row $row sg13g2_Filler10000 sg13g2_Filler4000 sg13g2_Filler2000 \
    sg13g2_Filler1000 sg13g2_Filler400 sg13g2_Filler200
}

connect_by_abutment

# Abutment names the ring's supply rails after a corner cell. They are the
# chip's supplies, so their pins move to VDD, VSS, IOVDD and IOVSS, which the
# core ring then reaches at the supply pads.
set supplies {vdd {VDD POWER} vss {VSS GROUND} iovdd {IOVDD POWER} iovss {IOVSS GROUND}}
foreach net [$block getNets] {
  if {![string match *_RING [$net getName]]} {
    continue
  }
  foreach iterm [$net getITerms] {
    set pin [[$iterm getMTerm] getName]
    if {![dict exists $supplies $pin]} {
      utl::error FLW 12 "ring pin [[$iterm getInst] getName]/$pin is no supply"
    }
    lassign [dict get $supplies $pin] name type
    set supply [$block findNet $name]
    if {$supply eq "NULL"} {
      set supply [odb::dbNet_create $block $name]
      $supply setSpecial
      $supply setSigType $type
    }
    $iterm disconnect
    $iterm connect $supply
  }
  odb::dbNet_destroy $net
}

place_bondpad -bond bondpad_70x70 pad_* -offset {5.0 -70.0}

remove_io_rows

# ------------------------------------------------------------------------------
# Macros
# ------------------------------------------------------------------------------

set halo          20
set pin_channel   100
set back_gap      40
set spine         160
set south_band    150

# Find a macro by its wrapper instance, whatever separator synthesis kept.
proc find_macro {wrapper} {
  global block
  foreach separator {. /} {
    set inst [$block findInst "u_core${separator}${wrapper}${separator}u_macro"]
    if {$inst ne "NULL"} {
      return $inst
    }
  }
  utl::error FLW 11 "macro of $wrapper not found"
}

# Snap away from the previous macro, so that no gap shrinks.
proc snap_down {value grid} {
  return [expr {floor($value / $grid) * $grid}]
}

proc snap_up {value grid} {
  return [expr {ceil($value / $grid) * $grid}]
}

# Each entry is a wrapper, its orientation and the space after it. R0 puts
# the pins on the south edge, MX on the north edge, so an R0 above an MX
# shares one pin channel with it.
set west_column [list \
  u_fb0  R0 $pin_channel \
  u_fb1  MX $back_gap \
  u_fb2  R0 $pin_channel \
  u_fb3  MX $back_gap \
  u_lst0 R0 0]

set east_column [list \
  u_lst1 MX $pin_channel \
  u_lst2 R0 $pin_channel \
  u_gain R0 $back_gap \
  u_evr0 MX $pin_channel \
  u_evf0 R0 $back_gap \
  u_evr1 MX $pin_channel \
  u_evf1 R0 0]

# West column hangs from the notch's south edge, leaving the spine free
# between it and the east column.
set macro_length [expr {[[[find_macro u_fb0] getMaster] getWidth] / double($dbu)}]
set column_x [snap_down [expr {$xm - $spine - $halo - $macro_length}] 0.48]
set top [expr {$ym - $halo}]
foreach {wrapper orient space} $west_column {
  set inst   [find_macro $wrapper]
  set height [expr {[[$inst getMaster] getHeight] / double($dbu)}]
  set bottom [snap_down [expr {$top - $height}] 0.42]
  place_macro -macro_name [$inst getName] -location [list $column_x $bottom] -orientation $orient
  set top [expr {$bottom - $space}]
}

# East column stands on the south band against the notch's east edge.
set column_x [snap_up [expr {$xm + $halo}] 0.48]
set bottom [expr {$y0 + $south_band + $halo}]
foreach {wrapper orient space} $east_column {
  set inst   [find_macro $wrapper]
  set height [expr {[[$inst getMaster] getHeight] / double($dbu)}]
  set bottom [snap_up $bottom 0.42]
  place_macro -macro_name [$inst getName] -location [list $column_x $bottom] -orientation $orient
  set bottom [expr {$bottom + $height + $space}]
}

# Macro legality: on the manufacturing grid, inside the L with its halo, and
# clear of every other macro's halo.
set grid   [[ord::get_db_tech] getManufacturingGrid]
set placed {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set box  [$inst getBBox]
  set name [$inst getName]
  set lx [expr {[$box xMin] / double($dbu) - $halo}]
  set ly [expr {[$box yMin] / double($dbu) - $halo}]
  set ux [expr {[$box xMax] / double($dbu) + $halo}]
  set uy [expr {[$box yMax] / double($dbu) + $halo}]
  if {[$box xMin] % $grid || [$box yMin] % $grid} {
    utl::error FLW 12 "$name is off the manufacturing grid"
  }
  if {$lx < $x0 - 0.01 || $ly < $y0 - 0.01 || $ux > $x1 + 0.01 || $uy > $y1 + 0.01 \
        || ($lx < $xm - 0.01 && $uy > $ym + 0.01)} {
    utl::error FLW 12 "$name with its halo leaves the L"
  }
  foreach {other ox0 oy0 ox1 oy1} $placed {
    if {$lx < $ox1 - 0.01 && $ux > $ox0 + 0.01 && $ly < $oy1 - 0.01 && $uy > $oy0 + 0.01} {
      utl::error FLW 12 "$name and $other have overlapping halos"
    }
  }
  lappend placed $name $lx $ly $ux $uy
}

foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    $inst setPlacementStatus FIRM
    $inst setHalo [expr {$halo * $dbu}] [expr {$halo * $dbu}] [expr {$halo * $dbu}] [expr {$halo * $dbu}] 0
  }
}

# ------------------------------------------------------------------------------
# Rows and blockages
# ------------------------------------------------------------------------------

cut_rows -halo_width_x $halo -halo_width_y $halo -row_min_width 10

proc microns {value} {
  global dbu
  return [expr {round($value * $dbu)}]
}

# Keep-out around every macro
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    odb::dbBlockage_create $block \
      [expr {[$box xMin] - [microns $halo]}] [expr {[$box yMin] - [microns $halo]}] \
      [expr {[$box xMax] + [microns $halo]}] [expr {[$box yMax] + [microns $halo]}]
  }
}

# Notch: no placement and no signal routing. The routing obstruction starts
# 1 um above the notch's south edge, because the top rail of the rows below
# lies on that edge and needs its via stacks.
odb::dbBlockage_create $block [microns $x0] [microns $ym] [microns $xm] [microns $y1]
foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5} {
  odb::dbObstruction_create $block [[ord::get_db_tech] findLayer $layer] \
    [microns $x0] [microns [expr {$ym + 1}]] [microns $xm] [microns $y1]
}

# Channel mouths. A soft blockage over the last 50 um at each open end of a
# pin channel keeps the placer from packing logic where the channel's wires
# leave it. Every channel has an R0 macro on its north side.
set mouth 50
set macro_boxes {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macro_boxes [$inst getBBox]
  }
}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock] || [$inst getOrient] ne "R0"} {
    continue
  }
  set box        [$inst getBBox]
  set channel_y0 [expr {[$box yMin] - [microns $pin_channel]}]
  set facing     0
  foreach other $macro_boxes {
    if {abs([$other yMax] - $channel_y0) <= [microns 1] && [$other xMin] == [$box xMin]} {
      set facing 1
    }
  }
  if {!$facing} {
    continue
  }
  set channel_y0 [expr {$channel_y0 + [microns $halo]}]
  set channel_y1 [expr {[$box yMin] - [microns $halo]}]
  foreach {mouth_x0 mouth_x1} [list \
      [expr {[$box xMin] - [microns $halo]}] [expr {[$box xMin] + [microns [expr {$mouth - $halo}]]}] \
      [expr {[$box xMax] - [microns [expr {$mouth - $halo}]]}] [expr {[$box xMax] + [microns $halo]}]] {
    if {$mouth_x0 <= [microns [expr {$xm + 1}]] && $channel_y0 >= [microns $ym]} {
      continue
    }
    set blockage [odb::dbBlockage_create $block $mouth_x0 $channel_y0 $mouth_x1 $channel_y1]
    $blockage setSoft
  }
}

# ------------------------------------------------------------------------------
# Report
# ------------------------------------------------------------------------------

report_design_area
write_stage floorplan
