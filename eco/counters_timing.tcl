# ==============================================================================
# counters_timing.tcl -- setup and hold of one mode, enables apart
# ==============================================================================

# Release 1.1's timing script on this database, then the paths into the two
# rewired clock-gate enables.
set ::env(CRC_MODE)  $::env(CNT_MODE)
set ::env(CRC_LABEL) final_$::env(CNT_MODE)
set ::env(CRC_ODB)   $::env(BUILD_DIR)/final.odb
source $::env(ECO_DIR)/crc_timing.tcl

set gates {}
foreach index {1 4} {
  lappend gates [get_pins "u_core.u_regs.g_event\\\[$index\\\].u_event_gate/GATE"]
}
report_checks -to $gates -scenes slow -path_delay max -group_path_count 4 -endpoint_path_count 2 \
  -fields {fanout capacitance slew} -format full_clock_expanded > $reports/${label}_enable_setup.rpt
report_checks -to $gates -scenes fast -path_delay min -group_path_count 4 -endpoint_path_count 2 \
  -format full_clock_expanded > $reports/${label}_enable_hold_fast.rpt
report_checks -to $gates -scenes slow -path_delay min -group_path_count 4 -endpoint_path_count 2 \
  -format full_clock_expanded > $reports/${label}_enable_hold_slow.rpt
foreach kind {setup hold_fast hold_slow} {
  set channel [open $reports/${label}_enable_$kind.rpt]
  set slacks [regexp -all -inline {(-?[0-9.]+)\s+slack} [read $channel]]
  close $channel
  if {![llength $slacks]} {
    utl::error FLW 215 "no path into the rewired enables in the $kind report"
  }
  set worst [lindex [lsort -real [lmap {match value} $slacks {set value}]] 0]
  puts "enable $kind: worst slack $worst"
  if {$worst < 0} {
    utl::error FLW 218 "the rewired enables miss $kind by [expr {-$worst}] ns"
  }
}

# The whole design as well: release 1.1's script only prints these.
if {$violators} {
  utl::error FLW 218 "$violators pins off the pads over their slew or capacitance limit"
}
foreach kind {max min} {
  set worst [sta::worst_slack -$kind]
  if {$worst < 0} {
    utl::error FLW 218 "worst $kind slack $worst ns"
  }
}
