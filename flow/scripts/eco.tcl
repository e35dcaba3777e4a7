# ==============================================================================
# eco.tcl -- repair on extracted parasitics, antennas, reroute
# ==============================================================================

source $::env(FLOW_DIR)/scripts/setup.tcl

# Routing results repeat at a fixed thread count.
set_thread_count 8

read_stage route
set ::clock_tree_built 1
read_constraints $flow_dir/brambling_func_layout.sdc
set_routing_layers -signal Metal2-Metal5 -clock Metal4-Metal5

set block   [ord::get_db_block]
set dbu     [$block getDbUnitsPerMicron]
set reports $build_dir/reports

# ------------------------------------------------------------------------------
# Extraction
# ------------------------------------------------------------------------------

# On the global-route estimate run m2-07 met setup by 0.06 ns, and the
# sign-off extraction missed it by 3.58 ns with 187 pins over the slew limit.
source $flow_dir/scripts/extract.tcl

proc timing_summary {label} {
  global reports
  puts "---- $label"
  report_worst_slack -max
  report_worst_slack -min
  report_tns
  report_check_types -max_slew -max_capacitance -violators > $reports/eco_${label}_electrical.rpt
  set channel [open $reports/eco_${label}_electrical.rpt]
  set count [regexp -all {VIOLATED} [read $channel]]
  close $channel
  puts "slew and capacitance violators: $count"
}

# With both corners in one session, the forwarded drv_clk mixes the corners'
# latencies (false misses of up to 4 ns on the driver link), so repair leaves
# those ports alone; sign-off times them one corner at a time.
set_false_path -to [get_ports {drv_sync drv_latch drv_data[*]}]

extract eco_before
timing_summary before
report_checks -scenes slow -path_delay max -group_path_count 20 -endpoint_path_count 1 \
  -fields {fanout capacitance slew} -format full_clock_expanded > $reports/eco_before_setup_slow.rpt

# ------------------------------------------------------------------------------
# Repair
# ------------------------------------------------------------------------------

# Placed cells are kept where they are. Only new and resized cells move, and
# only the nets on those cells lose their wires and are routed again.
set placed {}
foreach inst [$block getInsts] {
  dict set placed [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation]]
}

remove_fillers
global_route -start_incremental

# The clock pad drove the trunk wire to the tree's root, 0.51 pF, itself: a
# slew of 1.39 ns out of the pad and 0.82 ns in the first buffer at the slow
# corner on the global routes (run m3-01). A buffer at the core edge in
# front of the pad now drives the trunk. Every clk sink moves by the same
# amount.
set clk_root [[[$block findInst pad_clk] findITerm p2c] getNet]
set trunk_pins {}
foreach iterm [$clk_root getITerms] {
  if {[$iterm isInputSignal]} {
    lappend trunk_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
  }
}
lassign [[[$block findInst pad_clk] findITerm p2c] getAvgXY] found pad_x pad_y
set core [$block getCoreArea]
set entry_x [expr {min(max($pad_x, [$core xMin]), [$core xMax]) / double($dbu)}]
set entry_y [expr {min(max($pad_y, [$core yMin]), [$core yMax]) / double($dbu)}]
insert_buffer -buffer_cell sg13g2_buf_16 -load_pins [get_pins $trunk_pins] \
  -location [list $entry_x $entry_y] -buffer_name clkbuf_entry
puts "clock entry buffer at ($entry_x, $entry_y) drives [llength $trunk_pins] loads"

# Scan enable and test mode are left free, so that their nets are repaired
# too. The limits keep 20% back for the difference between this extraction
# and sign-off's.
unset_case_analysis [get_ports {scan_en test_mode}]
repair_design -slew_margin 20 -cap_margin 20
set_case_analysis 0 [get_ports {scan_en test_mode}]
repair_timing -setup -setup_margin 0.1 -repair_tns 100
repair_timing -hold -hold_margin 0.05

set changed {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $placed $name] && [lindex [dict get $placed $name] 0] eq [[$inst getMaster] getName]} {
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
puts "eco: [llength $changed] new or resized cells, $rerouted nets to route again"
global_route -end_incremental -congestion_report_file $reports/eco_congestion.rpt

filler_placement {sg13g2_fill_2 sg13g2_fill_1}
global_connect
detailed_route -droute_end_iter 30 -verbose 1 -output_drc $reports/eco_violations_0.rpt

# ------------------------------------------------------------------------------
# Antennas
# ------------------------------------------------------------------------------

# Detailed routing left 48 nets over the antenna ratio that had passed on the
# global routes (run m2-04). The diodes need free sites, so the fillers come
# out and go back before the router runs again. On the routed database the
# repair takes one iteration a round.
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

# ------------------------------------------------------------------------------
# Timing after the repair
# ------------------------------------------------------------------------------

extract eco_after
timing_summary after
report_checks -scenes slow -path_delay max -group_path_count 20 -endpoint_path_count 1 \
  -fields {fanout capacitance slew} -format full_clock_expanded > $reports/eco_after_setup_slow.rpt
report_checks -scenes fast -path_delay min -group_path_count 20 -endpoint_path_count 1 \
  -format full_clock_expanded > $reports/eco_after_hold_fast.rpt

write_stage eco
