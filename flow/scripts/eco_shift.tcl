# ==============================================================================
# eco_shift.tcl -- shift-mode hold and last slew repair, extracted
# ==============================================================================

source $::env(FLOW_DIR)/scripts/setup.tcl

# Routing results repeat at a fixed thread count.
set_thread_count 8

read_stage eco
set ::clock_tree_built 1
read_constraints $flow_dir/brambling_shift.sdc
set_routing_layers -signal Metal2-Metal5 -clock Metal4-Metal5

set block   [ord::get_db_block]
set reports $build_dir/reports
source $flow_dir/scripts/extract.tcl

# The functional repair in the eco stage does not see the scan paths, and the
# extraction moved the gated SRAM read-data branches against the register
# tree: shift hold was -0.09 ns at the fast corner at sign-off of run m3-01,
# on scan paths into the SRAM read-data registers. The margin covers the
# difference between this extraction's corners and sign-off's.
extract eco_shift_before
report_worst_slack -min
report_checks -scenes fast -path_delay min -group_path_count 20 -endpoint_path_count 1 \
  -format full_clock_expanded > $reports/eco_shift_hold_before.rpt

set placed {}
foreach inst [$block getInsts] {
  dict set placed [$inst getName] [[$inst getMaster] getName]
}

remove_fillers
global_route -start_incremental

# The eco stage's repair leaves new nets on wire-load estimates, so a few
# pins end just over their limits on the extraction after it (one SRAM data
# input 8 ps over its slew limit and one buffer 2.6 fF over 300 fF in run
# m3-01).
repair_design -slew_margin 20 -cap_margin 20
repair_timing -hold -hold_margin 0.1

set changed {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $placed $name] && [dict get $placed $name] eq [[$inst getMaster] getName]} {
    if {[$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
    }
  } elseif {![$inst isFixed]} {
    lappend changed $inst
  }
}
detailed_placement
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "LOCKED"} {
    $inst setPlacementStatus PLACED
  }
}
check_placement

set rerouted 0
foreach inst $changed {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial] && [$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
      incr rerouted
    }
  }
}
puts "eco_shift: [llength $changed] hold buffers, $rerouted nets to route again"
global_route -end_incremental -congestion_report_file $reports/eco_shift_congestion.rpt

filler_placement {sg13g2_fill_2 sg13g2_fill_1}
global_connect
detailed_route -droute_end_iter 30 -verbose 1 -output_drc $reports/eco_shift_violations.rpt

set round 0
set violations [check_antennas -report_file $reports/eco_shift_antennas_0.rpt]
while {$violations > 0 && $round < 3} {
  incr round
  remove_fillers
  repair_antennas sg13g2_antennanp -iterations 1 -ratio_margin 20
  detailed_placement
  check_placement
  filler_placement {sg13g2_fill_2 sg13g2_fill_1}
  global_connect
  detailed_route -droute_end_iter 30 -verbose 1 -output_drc $reports/eco_shift_violations_$round.rpt
  set violations [check_antennas -report_file $reports/eco_shift_antennas_$round.rpt]
  puts "antenna round $round: $violations nets left"
}

extract eco_shift_after
report_worst_slack -min
report_checks -scenes fast -path_delay min -group_path_count 20 -endpoint_path_count 1 \
  -format full_clock_expanded > $reports/eco_shift_hold_after.rpt

write_stage eco_shift
