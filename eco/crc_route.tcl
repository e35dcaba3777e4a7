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
source $flow_dir/scripts/eco_common.tcl

# The incremental global route ran in the ECO stage's own session, where it
# saw the netlist change, and its guides come with the database. Every net
# that the ECO touched has lost its wires.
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

global_connect
check_supplies

write_stage crc_route
