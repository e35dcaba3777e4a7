# ==============================================================================
# synth_report.tcl -- cell counts and area of the synthesized netlist
# ==============================================================================

source $::env(FLOW_DIR)/scripts/setup.tcl

read_stage synth

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

foreach group {all logic buffers ties flops gates pads macros} {
  set count($group) 0
  set area($group)  0.0
}

foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set name   [$master getName]
  set size   [expr {[$master getWidth] * [$master getHeight] / double($dbu) / $dbu}]
  switch -glob $name {
    RM_IHPSG13_*        { set group macros }
    sg13g2_IOPad*       { set group pads }
    sg13g2_buf_*        { set group buffers }
    sg13g2_tie*         { set group ties }
    sg13g2_*slgcp*      { set group gates }
    sg13g2_*df*         { set group flops }
    default             { set group logic }
  }
  incr count($group)
  set area($group) [expr {$area($group) + $size}]
  incr count(all)
  set area(all) [expr {$area(all) + $size}]
}

set standard_cells [expr {$count(all) - $count(pads) - $count(macros)}]
set standard_area  [expr {$area(all) - $area(pads) - $area(macros)}]
set logic_cells    [expr {$count(logic) + $count(flops) + $count(gates)}]
set logic_area     [expr {$area(logic) + $area(flops) + $area(gates)}]

set report [open $build_dir/reports/synth_cells.rpt w]
puts $report [format "%-40s %8s %12s" group cells "area um2"]
puts $report [format "%-40s %8d %12.0f" "logic cells, no buffers or ties" $logic_cells $logic_area]
puts $report [format "%-40s %8d %12.0f" "  of which flip-flops" $count(flops) $area(flops)]
puts $report [format "%-40s %8d %12.0f" "  of which clock gates" $count(gates) $area(gates)]
puts $report [format "%-40s %8d %12.0f" "buffers" $count(buffers) $area(buffers)]
puts $report [format "%-40s %8d %12.0f" "tie cells" $count(ties) $area(ties)]
puts $report [format "%-40s %8d %12.0f" "standard cells" $standard_cells $standard_area]
puts $report [format "%-40s %8d %12.0f" "pads" $count(pads) $area(pads)]
puts $report [format "%-40s %8d %12.0f" "macros" $count(macros) $area(macros)]
puts $report [format "%-40s %8d %12.0f" "all cells" $count(all) $area(all)]
close $report

puts [exec cat $build_dir/reports/synth_cells.rpt]
