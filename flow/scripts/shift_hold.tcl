# ==============================================================================
# shift_hold.tcl -- hold repair of the scan shift paths
# ==============================================================================

source $::env(FLOW_DIR)/scripts/setup.tcl

read_stage repair
set ::clock_tree_built 1
read_constraints $flow_dir/brambling_shift.sdc
check_constraints $build_dir/reports/constraints_shift.rpt

estimate_parasitics -placement

# Setup has 40 ns here, so only hold is repaired. The functional mode is read
# again at global route, where its setup is reported.
repair_timing -hold -hold_margin 0.05

detailed_placement
check_placement
global_connect
check_supplies

estimate_parasitics -placement
report_checks -scenes fast -path_delay min -group_path_count 20 -endpoint_path_count 1 \
  -format full_clock_expanded > $build_dir/reports/shift_hold_fast.rpt
report_checks -scenes slow -path_delay min -group_path_count 20 -endpoint_path_count 1 \
  -format full_clock_expanded > $build_dir/reports/shift_hold_slow.rpt
report_worst_slack -max
report_worst_slack -min
report_design_area

write_stage shift_hold
