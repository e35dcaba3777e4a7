# ==============================================================================
# drt.tcl -- detailed route
# ==============================================================================

source $::env(FLOW_DIR)/scripts/setup.tcl

# Routing results repeat at a fixed thread count.
set_thread_count 8

read_stage grt

set_routing_layers -signal Metal2-Metal5 -clock Metal4-Metal5

# Four iterations take the markers from 54,872 to 106. The next three took
# them only to 103 at a minute and a half each, so the route stops here and
# the markers left are listed for a repair on the routed database.
detailed_route -droute_end_iter 4 -verbose 1 \
  -output_drc $build_dir/reports/drt_violations.rpt

check_antennas -report_file $build_dir/reports/drt_antennas.rpt

write_stage route
