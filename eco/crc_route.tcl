# ==============================================================================
# crc_route.tcl -- detailed route, antennas and fill of the frame CRC ECO
# ==============================================================================

source $::env(FLOW_DIR)/scripts/setup.tcl

# Routing results repeat at a fixed thread count.
set_thread_count 8

read_stage crc_eco
set ::clock_tree_built 1
read_constraints $flow_dir/brambling_func.sdc
set_routing_layers -signal Metal2-Metal5 -clock Metal4-Metal5

set block   [ord::get_db_block]
set reports $build_dir/reports
source $flow_dir/scripts/clock_balance.tcl
source $flow_dir/scripts/eco_common.tcl

# As in the eco stages: with both corners in one session the forwarded
# drv_clk mixes the corners' latencies, so repair leaves the driver link alone.
set_false_path -to [get_ports {drv_sync drv_latch drv_data[*]}]

# Pins over their slew or load limit, the pads' board loads left out
proc electrical_violators {label} {
  global reports
  report_check_types -max_slew -max_capacitance -violators > $reports/${label}_electrical.rpt
  set channel [open $reports/${label}_electrical.rpt]
  set count 0
  foreach line [split [read $channel] "\n"] {
    if {[string match *VIOLATED* $line] && ![string match pad_* [string trim $line]]} {
      incr count
    }
  }
  close $channel
  puts "$label: $count slew and capacitance violators off the pads"
  return $count
}

# ------------------------------------------------------------------------------
# Detailed route
# ------------------------------------------------------------------------------

# The incremental global route ran in the ECO stage's own session, where it
# saw the netlist change, and its guides come with the database.
set unrouted 0
foreach net [$block getNets] {
  if {![$net isSpecial] && [$net getWire] eq "NULL" && [$net getITermCount] > 1} {
    incr unrouted
    if {![llength [$net getGuides]]} {
      utl::error FLW 121 "[$net getName] has neither wires nor guides"
    }
  }
}
puts "nets to route: $unrouted"

eco_route crc_route

# ------------------------------------------------------------------------------
# Repair on the extraction
# ------------------------------------------------------------------------------

# The placement estimate misses the router's detours round the SRAMs and
# the coupling of the new wires, so the routed patch is extracted as
# sign-off extracts it. Any pin then over its limit gets one repair round as
# in the eco stages. Start cells may gain buffers on their nets but never
# change size.
extract_corners crc_route_check
if {[electrical_violators crc_route_check]} {
  set placed [eco_snapshot]
  remove_fillers
  global_route -start_incremental
  repair_design -slew_margin 20 -cap_margin 20
  repair_sram_input_slew 0.95
  dict for {name master} $placed {
    set inst [$block findInst $name]
    if {$inst ne "NULL" && [[$inst getMaster] getName] ne $master && ![regexp {(^|\.)crc_} $name]} {
      utl::error FLW 122 "repair resized the start cell $name to [[$inst getMaster] getName]"
    }
  }
  eco_place_and_unroute $placed {} crc_route_repair
  global_route -end_incremental -congestion_report_file $reports/crc_route_repair_congestion.rpt
  eco_route crc_route_repair
  extract_corners crc_route_repaired
  electrical_violators crc_route_repaired
}

global_connect
check_supplies

write_stage crc_route
