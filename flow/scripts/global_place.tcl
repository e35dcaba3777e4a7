# ==============================================================================
# global_place.tcl -- timing-driven global placement and design repair
# ==============================================================================

source $::env(FLOW_DIR)/scripts/setup.tcl

read_stage pdn
pad_cells
read_constraints $flow_dir/brambling_func_layout.sdc
check_constraints $build_dir/reports/constraints_func.rpt

# Logic fills about half of the free area, so a low target density keeps it
# spread over the bands instead of packed at the channel mouths. The
# routability mode is left off because its estimate counts the notch and the
# SRAMs, where the router has no room, as overflow (over a third of all
# tiles), and no placement can lower that.
global_placement -timing_driven -density 0.60

# The functional SDC holds scan_en and test_mode by case analysis, which
# hides their nets from repair. They are freed while repairing, so that their
# fanout and slew are fixed for shift and capture as well.
estimate_parasitics -placement
unset_case_analysis [get_ports {scan_en test_mode}]

# Weak gates such as a22oi_1, which has no larger size, were left driving
# wires of over a millimetre in the scheduler. Wires are cut at 500 um and
# slews kept 20% inside their limits, which cost 1.3% of area.
repair_design -slew_margin 20 -max_wire_length 500
set_case_analysis 0 [get_ports {scan_en test_mode}]

# Legalize here too, so that the floorplan check in CI sees real rows.
detailed_placement

report_design_area
write_stage global_place
