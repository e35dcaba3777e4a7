# ==============================================================================
# repair.tcl -- setup and hold repair on the clock trees
# ==============================================================================

source $::env(FLOW_DIR)/scripts/setup.tcl

read_stage cts
set ::clock_tree_built 1
read_constraints $flow_dir/brambling_func_layout.sdc
check_constraints $build_dir/reports/constraints_func.rpt

estimate_parasitics -placement

# ------------------------------------------------------------------------------
# Repair
# ------------------------------------------------------------------------------

# Both corners are loaded, so hold is repaired at the slow and the fast
# corner at once. The shift paths get their hold buffers in the next stage.
repair_design -slew_margin 20 -cap_margin 20 -max_wire_length 500

repair_timing -setup -setup_margin 0.05 -repair_tns 100

repair_timing -hold -hold_margin 0.05

repair_timing -setup -setup_margin 0.02 -repair_tns 100

detailed_placement
optimize_mirroring
check_placement -verbose
global_connect
check_supplies

# ------------------------------------------------------------------------------
# Reports
# ------------------------------------------------------------------------------

estimate_parasitics -placement
set reports $build_dir/reports
report_checks -scenes slow -path_delay max -group_path_count 20 -endpoint_path_count 1 \
  -fields {fanout capacitance slew} -format full_clock_expanded > $reports/repair_setup_slow.rpt
report_checks -scenes fast -path_delay min -group_path_count 20 -endpoint_path_count 1 \
  -format full_clock_expanded > $reports/repair_hold_fast.rpt
report_checks -scenes slow -path_delay min -group_path_count 20 -endpoint_path_count 1 \
  -format full_clock_expanded > $reports/repair_hold_slow.rpt
report_tns
report_worst_slack -max
report_worst_slack -min
report_design_area

write_stage repair
