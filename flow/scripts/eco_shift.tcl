# ==============================================================================
# eco_shift.tcl -- shift-mode hold and last slew repair, extracted
# ==============================================================================

source $::env(FLOW_DIR)/scripts/setup.tcl

# Routing results repeat at a fixed thread count.
set_thread_count 8

read_stage eco_clock
set ::clock_tree_built 1
read_constraints $flow_dir/brambling_shift.sdc
set_routing_layers -signal Metal2-Metal5 -clock Metal4-Metal5

set block   [ord::get_db_block]
set reports $build_dir/reports
source $flow_dir/scripts/clock_balance.tcl
source $flow_dir/scripts/eco_common.tcl

# The functional repair in the eco stage does not see the scan paths, and the
# extraction moved the gated SRAM read-data branches against the register
# tree: shift hold was -0.09 ns at the fast corner at sign-off of run m3-01,
# on scan paths into the SRAM read-data registers. The margin covers the
# difference between this extraction's corners and sign-off's.
extract_corners eco_shift_before
report_worst_slack -min
report_checks -scenes fast -path_delay min -group_path_count 20 -endpoint_path_count 1 \
  -format full_clock_expanded > $reports/eco_shift_hold_before.rpt

set placed [eco_snapshot]
remove_fillers
global_route -start_incremental

# The eco stage's repair leaves new nets on wire-load estimates, so a few
# pins end just over their limits on the extraction after it (one SRAM data
# input 8 ps over its slew limit and one buffer 2.6 fF over 300 fF in run
# m3-01).
repair_design -slew_margin 20 -cap_margin 20
repair_timing -hold -hold_margin 0.1
repair_sram_input_slew 0.8

eco_place_and_unroute $placed {} eco_shift
global_route -end_incremental -congestion_report_file $reports/eco_shift_congestion.rpt
eco_route eco_shift

extract_corners eco_shift_after
report_worst_slack -min
report_checks -scenes fast -path_delay min -group_path_count 20 -endpoint_path_count 1 \
  -format full_clock_expanded > $reports/eco_shift_hold_after.rpt

write_stage eco_shift
