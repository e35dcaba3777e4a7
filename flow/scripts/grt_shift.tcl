# ==============================================================================
# grt_shift.tcl -- shift-mode hold repair on the global routes
# ==============================================================================

source $::env(FLOW_DIR)/scripts/setup.tcl

set_thread_count 8

read_stage grt
set ::clock_tree_built 1
read_constraints $flow_dir/brambling_shift.sdc
check_constraints $build_dir/reports/constraints_shift_grt.rpt
set_routing_layers -signal Metal2-Metal5 -clock Metal4-Metal5

# The balancing on the global routes delays the early subtrees after the
# shift paths got their hold buffers on the placement estimate: shift hold
# was -0.23 ns at 82 endpoints at sign-off (run m2-07), on scan paths into
# the SRAM read-data registers and the activity counters. The tree is final
# here, so the repair is made again on the routes. Setup in shift has 40 ns
# and is guarded by the repair itself.
estimate_parasitics -global_routing
set reports $build_dir/reports
report_checks -scenes fast -path_delay min -group_path_count 20 -endpoint_path_count 1 \
  -format full_clock_expanded > $reports/grt_shift_hold_fast_before.rpt
report_worst_slack -min

global_route -start_incremental
repair_timing -hold -hold_margin 0.06 -verbose
detailed_placement
check_placement
global_route -end_incremental -congestion_report_file $reports/grt_shift_incremental.rpt

# ------------------------------------------------------------------------------
# Reports
# ------------------------------------------------------------------------------

estimate_parasitics -global_routing
report_checks -scenes fast -path_delay min -group_path_count 20 -endpoint_path_count 1 \
  -format full_clock_expanded > $reports/grt_shift_hold_fast.rpt
report_checks -scenes slow -path_delay min -group_path_count 20 -endpoint_path_count 1 \
  -format full_clock_expanded > $reports/grt_shift_hold_slow.rpt
report_worst_slack -max
report_worst_slack -min
report_design_area

write_stage grt_shift
