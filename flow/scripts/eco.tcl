# ==============================================================================
# eco.tcl -- shift hold and antenna repair on the routed database
# ==============================================================================

source $::env(FLOW_DIR)/scripts/setup.tcl

# Routing results repeat at a fixed thread count.
set_thread_count 8

read_stage route
set ::clock_tree_built 1
read_constraints $flow_dir/brambling_shift.sdc

set block   [ord::get_db_block]
set reports $build_dir/reports
set_routing_layers -signal Metal2-Metal5 -clock Metal4-Metal5

# ------------------------------------------------------------------------------
# Shift hold
# ------------------------------------------------------------------------------

# The global-route stage balances the clk tree again after the shift hold
# repair, which left capture paths from the beam FIFO into the frame-buffer
# writer up to 0.6 ns short of hold in shift (run m2-05). They are repaired
# here on the extracted routes.
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules

set before {}
foreach inst [$block getInsts] {
  dict set before [$inst getName] 1
}

remove_fillers
global_route -start_incremental
repair_timing -hold -hold_margin 0.05
detailed_placement

# Nets on the new buffers lose their old wires and are routed again.
set touched 0
foreach inst [$block getInsts] {
  if {[dict exists $before [$inst getName]]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] eq "SIGNAL" && [$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
      incr touched
    }
  }
}
global_route -end_incremental
puts "shift hold: [expr {[llength [$block getInsts]] - [dict size $before]}] cells added, $touched wires removed"

# ------------------------------------------------------------------------------
# Antennas
# ------------------------------------------------------------------------------

repair_antennas sg13g2_antennanp -iterations 5 -ratio_margin 20
detailed_placement
check_placement
filler_placement {sg13g2_fill_2 sg13g2_fill_1}
global_connect

# ------------------------------------------------------------------------------
# Route
# ------------------------------------------------------------------------------

detailed_route -droute_end_iter 30 -verbose 1 -output_drc $reports/eco_violations.rpt
check_antennas -report_file $reports/eco_antennas.rpt

estimate_parasitics -placement
report_checks -scenes fast -path_delay min -group_path_count 20 -endpoint_path_count 1 \
  -format full_clock_expanded > $reports/eco_shift_hold_fast.rpt
report_worst_slack -min

write_stage eco
