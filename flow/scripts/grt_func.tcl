# ==============================================================================
# grt_func.tcl -- functional hold check, antennas and filler cells
# ==============================================================================

source $::env(FLOW_DIR)/scripts/setup.tcl

set_thread_count 8

read_stage grt_shift
set ::clock_tree_built 1
read_constraints $flow_dir/brambling_func_layout.sdc
set_routing_layers -signal Metal2-Metal5 -clock Metal4-Metal5

# The shift-mode hold buffers sit on scan paths that the functional mode also
# times, so functional setup and hold are read again and repaired.
estimate_parasitics -global_routing
set_false_path -to [get_ports {drv_sync drv_latch drv_data[*]}]
set reports $build_dir/reports
report_worst_slack -max
report_worst_slack -min

global_route -start_incremental
repair_timing -setup -setup_margin 0.05 -repair_tns 100
repair_timing -hold -hold_margin 0.06
detailed_placement
check_placement
global_route -end_incremental -congestion_report_file $reports/grt_func_incremental.rpt

# ------------------------------------------------------------------------------
# Antennas
# ------------------------------------------------------------------------------

repair_antennas sg13g2_antennanp -iterations 5 -ratio_margin 20
check_antennas -report_file $reports/grt_antennas.rpt

# ------------------------------------------------------------------------------
# Timing on the global routes
# ------------------------------------------------------------------------------

estimate_parasitics -global_routing
report_checks -scenes slow -path_delay max -group_path_count 20 -endpoint_path_count 1 \
  -fields {fanout capacitance slew} -format full_clock_expanded > $reports/grt_func_setup_slow.rpt
report_checks -scenes fast -path_delay min -group_path_count 20 -endpoint_path_count 1 \
  -format full_clock_expanded > $reports/grt_func_hold_fast.rpt
report_tns
report_worst_slack -max
report_worst_slack -min

# ------------------------------------------------------------------------------
# Filler cells
# ------------------------------------------------------------------------------

# No decap cells
filler_placement {sg13g2_fill_2 sg13g2_fill_1}
check_placement

write_stage grt_func
