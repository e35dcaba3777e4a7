# ==============================================================================
# crc_fix.tcl -- last electrical fixes on the routed ECO database
# ==============================================================================

# The routing stage's repair wires can leave a pin over its limit again (run
# m5-09: u_core.u_lst1.u_macro/A_DIN[29] at 0.6375 ns against 0.5952 ns).
# SRAM inputs between 95% and 100% of the limit are left, since each split
# adds a net to the ECO.

source $::env(FLOW_DIR)/scripts/setup.tcl

# Routing results repeat at a fixed thread count.
set_thread_count 8

read_stage crc_route
set ::clock_tree_built 1
read_constraints $flow_dir/brambling_func_layout.sdc
set_routing_layers -signal Metal2-Metal5 -clock Metal4-Metal5

set block   [ord::get_db_block]
set reports $build_dir/reports
source $flow_dir/scripts/clock_balance.tcl
source $flow_dir/scripts/eco_common.tcl
source $::env(ECO_DIR)/crc_wires.tcl

# As in the routing stage: repair leaves the driver link alone.
set_false_path -to [get_ports {drv_sync drv_latch drv_data[*]}]

# The routing stage's procedures (held passes, antenna rounds, the
# electrical count), taken from eco/crc_route.tcl: its 'proc' commands only,
# so that the stage itself does not run again here.
set channel [open $::env(ECO_DIR)/crc_route.tcl]
set command ""
set procs 0
foreach line [split [read $channel] "\n"] {
  append command $line "\n"
  if {[info complete $command]} {
    if {[regexp {^\s*proc\s} $command]} {
      eval $command
      incr procs
    }
    set command ""
  }
}
close $channel
foreach name {held_route held_eco_route electrical_violators open_nets write_open_guides eco_snapshot_without} {
  if {[info procs $name] eq ""} {
    utl::error FLW 147 "eco/crc_route.tcl gave no procedure $name"
  }
}
puts "procedures of the routing stage: $procs"

set routed_here {}
set held_released {}

extract_corners crc_fix_check
if {[electrical_violators crc_fix_check]} {
  set placed [eco_snapshot]
  remove_fillers
  global_route -start_incremental
  if {![repair_sram_input_slew 1.0]} {
    utl::error FLW 148 "crc_fix: pins over their limit, none of them an SRAM input"
  }
  eco_place_and_unroute $placed {} crc_fix
  global_route -end_incremental -congestion_report_file $reports/crc_fix_congestion.rpt
  if {$::env(ECO_ROUTE) eq "held"} {
    held_eco_route crc_fix
  } else {
    eco_route crc_fix
  }
  extract_corners crc_fix_repaired
  if {[electrical_violators crc_fix_repaired]} {
    utl::error FLW 149 "crc_fix: pins off the pads still over their slew or load limit, see $reports/crc_fix_repaired_electrical.rpt"
  }
}

# Start nets whose held wiring was given up for a marker here
set channel [open $reports/crc_fix_released.rpt w]
foreach name [lsort [dict keys $held_released]] {
  puts $channel $name
}
close $channel
puts "nets routed by this stage: [dict size $routed_here]; start nets released from the hold: [dict size $held_released]"

global_connect
check_supplies

write_stage crc_fix
