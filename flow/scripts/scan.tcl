# ==============================================================================
# scan.tcl -- scan flip-flops and test-enabled clock gates
# ==============================================================================

source $::env(FLOW_DIR)/scripts/setup.tcl

read_stage floorplan
read_constraints $flow_dir/brambling_func_layout.sdc

set block [ord::get_db_block]

# The swap must come before the power grid, which makes scan_replace crash on
# this kit. The chains are stitched later by location, so SI and SE stay open.
scan_replace

# ------------------------------------------------------------------------------
# Checks
# ------------------------------------------------------------------------------

set scan_flops  {}
set plain_flops {}
set latches     {}
set gates       {}
foreach inst [$block getInsts] {
  set name [[$inst getMaster] getName]
  switch -glob $name {
    sg13g2_sdf*   { lappend scan_flops [$inst getName] }
    sg13g2_df*    { lappend plain_flops [$inst getName] }
    sg13g2_dl*    { lappend latches [$inst getName] }
    sg13g2_slgcp* { lappend gates $inst }
    sg13g2_lgcp*  { utl::error FLW 20 "[$inst getName] is a clock gate without test enable" }
  }
}

if {[llength $plain_flops]} {
  utl::error FLW 21 "[llength $plain_flops] flip-flops have no scan version, first [lindex $plain_flops 0]"
}

# A clock gate must be opened by test mode, so its SCE needs a driver.
foreach gate $gates {
  set enable [$gate findITerm SCE]
  if {[$enable getNet] eq "NULL"} {
    utl::error FLW 22 "clock gate [$gate getName] has no test enable"
  }
}

# ------------------------------------------------------------------------------
# Future chains
# ------------------------------------------------------------------------------

# Eight chains run from beam_data[7:0] to drv_data[7:0] in shift. Their
# lengths follow from the flop count, and the domains show where lockup
# latches will be needed.
set chains 8

set total  [llength $scan_flops]
set report [open $build_dir/reports/scan.rpt w]
puts $report [format "%-32s %8d" "scan flip-flops" $total]
puts $report [format "%-32s %8d" "latches" [llength $latches]]
puts $report [format "%-32s %8d" "clock gates with test enable" [llength $gates]]
puts $report [format "%-32s %8d" "chains" $chains]
puts $report [format "%-32s %8d" "longest chain" [expr {($total + $chains - 1) / $chains}]]
puts $report [format "%-32s %8d" "shortest chain" [expr {$total / $chains}]]

set falling {}
foreach flop [all_registers -cells -edge_triggered -fall_clock [all_clocks]] {
  dict set falling [get_full_name $flop] 1
}
set domains {}
foreach flop [get_cells -filter "ref_name =~ sg13g2_sdf*" *] {
  set clock_pin [get_pins -of_objects $flop -filter "lib_pin_name == CLK"]
  set clocks    {}
  foreach clock [get_property $clock_pin clocks] {
    lappend clocks [get_full_name $clock]
  }
  if {![llength $clocks]} {
    set clocks unclocked
  }
  set edge [expr {[dict exists $falling [get_full_name $flop]] ? "falling" : "rising"}]
  dict incr domains "[join $clocks +] $edge"
}
dict for {domain count} $domains {
  puts $report [format "%-32s %8d" "flip-flops on $domain" $count]
}
close $report
puts [exec cat $build_dir/reports/scan.rpt]

write_stage scan
