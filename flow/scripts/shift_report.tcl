# ==============================================================================
# shift_report.tcl -- shift mode constraints on the placed design
# ==============================================================================

source $::env(FLOW_DIR)/scripts/setup.tcl

read_stage place
read_constraints $flow_dir/brambling_shift.sdc
check_constraints $build_dir/reports/constraints_shift.rpt

estimate_parasitics -placement

set reports $build_dir/reports
report_checks -scenes slow -path_delay max -group_path_count 10 -format full_clock_expanded \
  > $reports/shift_setup_slow.rpt
report_checks -scenes fast -path_delay min -group_path_count 10 -format full_clock_expanded \
  > $reports/shift_hold_fast.rpt

set summary [open $reports/shift_timing.rpt w]
foreach {scene side} {slow max fast min} {
  set worst 1e30
  foreach path [find_timing_paths -scenes $scene -path_delay $side] {
    set worst [expr {min($worst, [get_property $path slack])}]
  }
  puts $summary [format "%-6s %-5s worst %8.3f ns" $scene $side $worst]
}
close $summary
puts [exec cat $reports/shift_timing.rpt]
