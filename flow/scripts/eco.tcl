# ==============================================================================
# eco.tcl -- antenna repair on the routed database
# ==============================================================================

source $::env(FLOW_DIR)/scripts/setup.tcl

# Routing results repeat at a fixed thread count.
set_thread_count 8

read_stage route
set_routing_layers -signal Metal2-Metal5 -clock Metal4-Metal5
set reports $build_dir/reports

# Detailed routing left 48 nets over the antenna ratio that had passed on the
# global routes (run m2-04). The diodes need free sites, so the fillers come
# out and go back before the router runs again. On the routed database the
# repair takes one iteration a round. One round on the m2-05 routes left 5
# nets, and the reroute from the old wires ended with no marker.
set round 0
set violations [check_antennas -report_file $reports/eco_antennas_0.rpt]
while {$violations > 0 && $round < 3} {
  incr round
  remove_fillers
  repair_antennas sg13g2_antennanp -iterations 1 -ratio_margin 20
  detailed_placement
  check_placement
  filler_placement {sg13g2_fill_2 sg13g2_fill_1}
  global_connect
  detailed_route -droute_end_iter 30 -verbose 1 -output_drc $reports/eco_violations_$round.rpt
  set violations [check_antennas -report_file $reports/eco_antennas_$round.rpt]
  puts "antenna round $round: $violations nets left"
}

write_stage eco
