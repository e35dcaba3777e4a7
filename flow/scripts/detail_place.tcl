# ==============================================================================
# detail_place.tcl -- legalization, timing repair and placement reports
# ==============================================================================

source $::env(FLOW_DIR)/scripts/setup.tcl

read_stage stitch
pad_cells
read_constraints $flow_dir/brambling_func_layout.sdc
check_constraints $build_dir/reports/constraints_func.rpt

# ------------------------------------------------------------------------------
# Legalization and repair
# ------------------------------------------------------------------------------

detailed_placement

estimate_parasitics -placement
repair_timing -setup -setup_margin 0.05 -repair_tns 100

detailed_placement
optimize_mirroring
check_placement -verbose

estimate_parasitics -placement

# ------------------------------------------------------------------------------
# Power grid and supplies of the placed cells
# ------------------------------------------------------------------------------

global_connect
check_supplies
check_core_grid

# ------------------------------------------------------------------------------
# Timing reports
# ------------------------------------------------------------------------------

set reports $build_dir/reports

report_checks -scenes slow -path_delay max -group_path_count 20 -endpoint_path_count 1 \
  -fields {fanout capacitance slew} -format full_clock_expanded > $reports/place_setup_slow.rpt
report_checks -scenes fast -path_delay min -group_path_count 20 -endpoint_path_count 1 \
  -format full_clock_expanded > $reports/place_hold_fast.rpt

set summary [open $reports/place_timing.rpt w]
foreach {scene side} {slow max fast min} {
  set worst 1e30
  set total 0.0
  set failing 0
  foreach path [find_timing_paths -scenes $scene -path_delay $side -group_path_count 100000 \
                  -endpoint_path_count 1 -slack_max 0] {
    set slack [get_property $path slack]
    set worst [expr {min($worst, $slack)}]
    set total [expr {$total + $slack}]
    incr failing
  }
  if {!$failing} {
    foreach path [find_timing_paths -scenes $scene -path_delay $side] {
      set worst [expr {min($worst, [get_property $path slack])}]
    }
  }
  puts $summary [format "%-6s %-5s worst %8.3f ns  total %10.3f ns  failing endpoints %6d" \
    $scene $side $worst $total $failing]
}

# Logic depth of the worst setup paths, for the RTL owners
puts $summary ""
puts $summary [format "%8s %6s  %-60s %s" slack depth start end]
set worst_paths [find_timing_paths -scenes slow -path_delay max -group_path_count 20 -endpoint_path_count 1 \
                   -sort_by_slack]
foreach path [lrange $worst_paths 0 19] {
  set depth 0
  foreach point [get_property $path points] {
    set pin [get_property $point pin]
    if {[sta::object_type $pin] ne "Pin" || ![$pin is_driver]} {
      continue
    }
    if {![string match sg13g2_buf_* [[[$pin instance] cell] name]]} {
      incr depth
    }
  }
  puts $summary [format "%8.3f %6d  %-60s %s" [get_property $path slack] $depth \
    [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]]
}
close $summary
puts [exec cat $reports/place_timing.rpt]

report_design_area

# ------------------------------------------------------------------------------
# Database and picture
# ------------------------------------------------------------------------------

write_stage place
save_image -resolution 3 -display_option {Nets/Power false} -display_option {Nets/Ground false} \
  $build_dir/place.png
