# ==============================================================================
# eco_clock.tcl -- late clk branches and SRAM input slew on the extraction,
# then functional setup and hold on the new tree
# ==============================================================================

source $::env(FLOW_DIR)/scripts/setup.tcl

# Routing results repeat at a fixed thread count.
set_thread_count 8

read_stage eco
set ::clock_tree_built 1
read_constraints $flow_dir/brambling_func_layout.sdc
set_routing_layers -signal Metal2-Metal5 -clock Metal4-Metal5

set block   [ord::get_db_block]
set reports $build_dir/reports

source $flow_dir/scripts/clock_balance.tcl
source $flow_dir/scripts/clock_trim.tcl
source $flow_dir/scripts/eco_common.tcl

# As in the eco stage: with both corners in one session the forwarded drv_clk
# mixes the corners' latencies, so repair leaves the driver link alone.
set_false_path -to [get_ports {drv_sync drv_latch drv_data[*]}]

# Insertion target at the registers: 0.1 ns inside the 3.5 ns limit, for the
# wires that the merged nets gain and the rerouting.
set trim_target 3.40

proc timing_summary {label} {
  global reports
  puts "---- $label"
  report_worst_slack -max
  report_worst_slack -min
  report_tns
  report_check_types -max_slew -max_capacitance -violators > $reports/${label}_electrical.rpt
  set channel [open $reports/${label}_electrical.rpt]
  set count [regexp -all {VIOLATED} [read $channel]]
  close $channel
  puts "slew and capacitance violators: $count"
}

set clk_root [[[$block findInst pad_clk] findITerm p2c] getNet]

extract_corners eco_clock_before
timing_summary eco_clock_before

# ------------------------------------------------------------------------------
# Round 1: balance buffers off the late branches, SRAM input slew
# ------------------------------------------------------------------------------

set removed [trim_plan $clk_root $trim_target]

set placed [eco_snapshot]
remove_fillers
global_route -start_incremental

# Each buffer's loads go to the net that drives it; that net is routed again.
set merged {}
foreach name $removed {
  set inst    [$block findInst $name]
  set input   [[$inst findITerm A] getNet]
  set output  [[$inst findITerm X] getNet]
  set loads   {}
  foreach iterm [$output getITerms] {
    if {[$iterm getInst] ne $inst} {
      lappend loads $iterm
    }
  }
  odb::dbInst_destroy $inst
  foreach iterm $loads {
    $iterm disconnect
    $iterm connect $input
  }
  odb::dbNet_destroy $output
  dict set merged [$input getName] 1
}
puts "clock trim: [llength $removed] balance buffers taken off, [dict size $merged] nets to route again"

# Scan enable and test mode are left free, so that their nets are repaired
# too, as in the eco stage.
unset_case_analysis [get_ports {scan_en test_mode}]
repair_design -slew_margin 20 -cap_margin 20
set_case_analysis 0 [get_ports {scan_en test_mode}]
repair_sram_input_slew 0.8

eco_place_and_unroute $placed [dict keys $merged] eco_clock_trim
global_route -end_incremental -congestion_report_file $reports/eco_clock_trim_congestion.rpt
eco_route eco_clock_trim

extract_corners eco_clock_trimmed
timing_summary eco_clock_trimmed
puts "clock trim, measured again after routing:"
trim_plan $clk_root $trim_target

# ------------------------------------------------------------------------------
# Round 2: functional setup and hold on the new tree
# ------------------------------------------------------------------------------

set placed [eco_snapshot]
remove_fillers
global_route -start_incremental
repair_timing -setup -setup_margin 0.1 -repair_tns 100
repair_timing -hold -hold_margin 0.05
eco_place_and_unroute $placed {} eco_clock_repair
global_route -end_incremental -congestion_report_file $reports/eco_clock_repair_congestion.rpt
eco_route eco_clock_repair

extract_corners eco_clock_after
timing_summary eco_clock_after
puts "clock insertion after the stage:"
trim_plan $clk_root $trim_target
report_checks -scenes slow -path_delay max -group_path_count 20 -endpoint_path_count 1 \
  -fields {fanout capacitance slew} -format full_clock_expanded > $reports/eco_clock_setup_slow.rpt
report_checks -scenes fast -path_delay min -group_path_count 20 -endpoint_path_count 1 \
  -format full_clock_expanded > $reports/eco_clock_hold_fast.rpt

write_stage eco_clock
