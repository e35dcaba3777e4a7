# ==============================================================================
# eco.tcl -- antenna and marker repair on the routed database
# ==============================================================================

source $::env(FLOW_DIR)/scripts/setup.tcl

# Routing results repeat at a fixed thread count.
set_thread_count 8

read_stage route
set ::clock_tree_built 1
read_constraints $flow_dir/brambling_func.sdc

set_routing_layers -signal Metal2-Metal5 -clock Metal4-Metal5
set reports $build_dir/reports

# Antenna repair needs free sites for its diodes, so the fillers come out
# for each round and go back before the router runs again. Each round
# reroutes only the nets that the diodes join, but the router's first
# passes run over the whole die again.
set round 0
set violations [check_antennas -report_file $reports/eco_antennas_$round.rpt]
puts "ECO round $round: $violations nets with antenna violations"
while {$violations > 0 && $round < 3} {
  incr round
  remove_fillers
  repair_antennas sg13g2_antennanp -iterations 5 -ratio_margin 20
  detailed_placement
  filler_placement {sg13g2_fill_2 sg13g2_fill_1}
  check_placement
  global_connect
  detailed_route -droute_end_iter 30 -verbose 1 \
    -output_drc $reports/eco_violations_$round.rpt
  set violations [check_antennas -report_file $reports/eco_antennas_$round.rpt]
  puts "ECO round $round: $violations nets with antenna violations"
}

check_antennas -report_file $reports/eco_antennas.rpt
write_stage eco
