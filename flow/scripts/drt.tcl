# ==============================================================================
# drt.tcl -- detailed route
# ==============================================================================

source $::env(FLOW_DIR)/scripts/setup.tcl

# Routing results repeat at a fixed thread count.
set_thread_count 8

read_stage grt_func

set_routing_layers -signal Metal2-Metal5 -clock Metal4-Metal5

# The router stops as soon as no marker is left. With the cells padded, the
# late iterations (a minute and a half each) work on a few small spots; 30
# is a bound on the run time, not a target.
detailed_route -droute_end_iter 30 -verbose 1 \
  -output_drc $build_dir/reports/drt_violations.rpt

check_antennas -report_file $build_dir/reports/drt_antennas.rpt

write_stage route
