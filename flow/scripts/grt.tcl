# ==============================================================================
# grt.tcl -- global route and repair in the functional mode
# ==============================================================================

source $::env(FLOW_DIR)/scripts/setup.tcl

# Routing results repeat at a fixed thread count.
set_thread_count 8

read_stage shift_hold
set ::clock_tree_built 1
read_constraints $flow_dir/brambling_func_layout.sdc

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

# ------------------------------------------------------------------------------
# SRAM antenna diodes
# ------------------------------------------------------------------------------

# The SRAM abstracts carry no antenna data, so the checker cannot see long
# wires into their inputs or from their outputs into gates. A diode goes
# beside each driven SRAM input and beside each gate that an SRAM drives,
# on nets that span 100 um or more; a shorter wire stays under the ratio of
# 200 even on the smallest gate.
set diode_master [[ord::get_db] findMaster sg13g2_antennanp]
set diodes 0
set short_span [expr {100 * $dbu}]

proc net_span {net} {
  set xs {}
  set ys {}
  foreach iterm [$net getITerms] {
    lassign [$iterm getAvgXY] found x y
    lappend xs $x
    lappend ys $y
  }
  return [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
}

proc add_diode {net iterm} {
  global block diode_master diodes
  lassign [$iterm getAvgXY] found x y
  set diode [odb::dbInst_create $block $diode_master "sram_diode_$diodes"]
  [$diode findITerm A] connect $net
  $diode setLocation [expr {int($x)}] [expr {int($y)}]
  $diode setPlacementStatus PLACED
  incr diodes
}

foreach inst [$block getInsts] {
  if {![string match RM_IHPSG13_* [[$inst getMaster] getName]]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne "SIGNAL" || [net_span $net] < $short_span} {
      continue
    }
    set driver NULL
    foreach other [$net getITerms] {
      if {[$other isOutputSignal]} {
        set driver [$other getInst]
      }
    }
    if {[$iterm isInputSignal]} {
      if {$driver ne "NULL" && ![string match sg13g2_tie* [[$driver getMaster] getName]]} {
        add_diode $net $iterm
      }
    } else {
      foreach other [$net getITerms] {
        if {[$other isInputSignal]} {
          add_diode $net $other
        }
      }
    }
  }
}
puts "SRAM antenna diodes: $diodes"

global_connect
detailed_placement
check_placement

# ------------------------------------------------------------------------------
# Global route
# ------------------------------------------------------------------------------

# Vertical tracks are the scarce ones: the SRAMs block Metal2 and Metal4, so
# north-south wires share the spine and the two side bands. The adjustments
# are kept small for that reason. With 0.30/0.25/0.10/0.10 the route (with the
# SRAM diodes) was still in its third round of 30 congestion iterations after
# 20 minutes, giving up the non-default rule of one clock net a round, and
# was stopped (run m2-06).
set_routing_layers -signal Metal2-Metal5 -clock Metal4-Metal5
foreach {layer adjustment} {Metal2 0.15 Metal3 0.15 Metal4 0.05 Metal5 0.05} {
  set_global_routing_layer_adjustment $layer $adjustment
}

# An overflowed route is written out with its congestion map before the
# stage fails, so that the map can be read.
set congestion_report $build_dir/reports/grt_congestion.rpt
if {[catch {global_route -congestion_iterations 30 -verbose -congestion_report_file $congestion_report} message]} {
  write_db $build_dir/grt_congested.odb
  save_image -resolution 3 -display_option {Nets/Power false} -display_option {Nets/Ground false} \
    -display_option {Nets/Signal false} -display_option {Nets/Clock false} \
    -display_option {{Heat Maps/Routing Congestion} true} $build_dir/grt_congestion.png
  utl::error FLW 50 "global route did not converge: $message"
}

# ------------------------------------------------------------------------------
# Repair on the global routes
# ------------------------------------------------------------------------------

# Setup reads about half a nanosecond worse on the routes than on the
# placement estimate. Repairs move cells, and only the nets that they touch
# are routed again. Long wires are not cut again here: that added 1,420
# buffers and left the incremental route congested.
#
# With both corners in one session, the forwarded drv_clk gets the slow
# latency against fast data and the reverse, which shows false misses of up
# to 4 ns on the driver link. Repair leaves those ports alone, and sign-off
# times them one corner at a time.
estimate_parasitics -global_routing
set_false_path -to [get_ports {drv_sync drv_latch drv_data[*]}]
global_route -start_incremental

# Cells that legalization moved far from their nets after the tree and the
# repairs were left driving long wires: 248 pins over the slew limit, 95
# over the capacitance limit and one path 4 ns short at sign-off (run
# m2-05). Those nets are repaired on the routes, scan enable included.
unset_case_analysis [get_ports {scan_en test_mode}]
repair_design -slew_margin 20 -cap_margin 20
set_case_analysis 0 [get_ports {scan_en test_mode}]
detailed_placement

# The routed clock wires spread the flops' arrivals again (0.65 ns estimated
# at the tree, 1.1 ns on the global routes), so the early subtrees get one
# more round of delay.
source $flow_dir/scripts/clock_balance.tcl
set root [[[$block findInst pad_clk] findITerm p2c] getNet]
set inserted 0
set balance_prefix clkbal_grt
set latest {}
set target [latest_below $root]
balance $root $target 0.0
puts "balancing on the global routes: latest clk sink [format %.3f $target] ns, $inserted buffers"
detailed_placement

repair_timing -setup -setup_margin 0.05 -repair_tns 100
repair_timing -hold -hold_margin 0.05
detailed_placement
global_route -end_incremental -congestion_report_file $build_dir/reports/grt_incremental.rpt

# ------------------------------------------------------------------------------
# Timing on the global routes
# ------------------------------------------------------------------------------

estimate_parasitics -global_routing
set reports $build_dir/reports
report_checks -scenes slow -path_delay max -group_path_count 20 -endpoint_path_count 1 \
  -fields {fanout capacitance slew} -format full_clock_expanded > $reports/grt_setup_slow.rpt
report_checks -scenes fast -path_delay min -group_path_count 20 -endpoint_path_count 1 \
  -format full_clock_expanded > $reports/grt_hold_fast.rpt
report_tns
report_worst_slack -max
report_worst_slack -min

write_stage grt
