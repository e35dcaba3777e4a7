# ==============================================================================
# final.tcl -- routed database, DEF, netlist and final reports
# ==============================================================================

source $::env(FLOW_DIR)/scripts/setup.tcl

read_stage eco_shift
set ::clock_tree_built 1
read_constraints $flow_dir/brambling_func_layout.sdc

set block [ord::get_db_block]

global_connect
check_supplies

source $flow_dir/scripts/pad_vias.tcl
split_pad_vias

# ------------------------------------------------------------------------------
# Views
# ------------------------------------------------------------------------------

write_db  $build_dir/final.odb
write_def $build_dir/final.def
write_verilog -remove_cells {sg13g2_fill_1 sg13g2_fill_2 bondpad_70x70} $build_dir/final.v
write_verilog -include_pwr_gnd -remove_cells {sg13g2_fill_1 sg13g2_fill_2 bondpad_70x70} $build_dir/final_pg.v

# ------------------------------------------------------------------------------
# Timing on extracted parasitics
# ------------------------------------------------------------------------------

source $flow_dir/scripts/extract.tcl
extract final
set reports $build_dir/reports
report_checks -scenes slow -path_delay max -group_path_count 20 -endpoint_path_count 1 \
  -fields {fanout capacitance slew} -format full_clock_expanded > $reports/final_setup_slow.rpt
report_checks -scenes fast -path_delay min -group_path_count 20 -endpoint_path_count 1 \
  -format full_clock_expanded > $reports/final_hold_fast.rpt
report_checks -scenes slow -path_delay min -group_path_count 20 -endpoint_path_count 1 \
  -format full_clock_expanded > $reports/final_hold_slow.rpt
report_tns
report_worst_slack -max
report_worst_slack -min
report_clock_skew -setup > $reports/final_skew.rpt
report_design_area

save_image -resolution 2 -display_option {Nets/Power false} -display_option {Nets/Ground false} \
  $build_dir/final.png
