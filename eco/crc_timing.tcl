# ==============================================================================
# crc_timing.tcl -- setup and hold of one mode, new logic apart
# ==============================================================================

source $::env(FLOW_DIR)/scripts/setup.tcl

set mode  $::env(CRC_MODE)
set label $::env(CRC_LABEL)

read_db $::env(CRC_ODB)
source $platform_dir/setRC.tcl
set_extraction_rc
set ::clock_tree_built 1
read_constraints $flow_dir/brambling_$mode.sdc

set block   [ord::get_db_block]
set reports $build_dir/reports
file mkdir $reports $build_dir/logs
source $flow_dir/scripts/eco_common.tcl

# With both corners in one session the forwarded drv_clk mixes the corners'
# latencies, so the driver link is left to sign-off, as in the eco stages.
if {$mode eq "func"} {
  set_false_path -to [get_ports {drv_sync drv_latch drv_data[*]}]
}

extract_corners $label

puts "---- $label"
report_worst_slack -max
report_worst_slack -min
report_tns
report_checks -scenes slow -path_delay max -group_path_count 5 -endpoint_path_count 1 \
  -format full_clock_expanded > $reports/${label}_setup_slow.rpt
report_checks -scenes fast -path_delay min -group_path_count 5 -endpoint_path_count 1 \
  -format full_clock_expanded > $reports/${label}_hold_fast.rpt
report_checks -scenes slow -path_delay min -group_path_count 5 -endpoint_path_count 1 \
  -format full_clock_expanded > $reports/${label}_hold_slow.rpt

# Slew and capacitance limits, the pads' board loads left out
report_check_types -max_slew -max_capacitance -violators > $reports/${label}_electrical.rpt
set channel [open $reports/${label}_electrical.rpt]
set violators 0
foreach line [split [read $channel] "\n"] {
  if {[string match *VIOLATED* $line] && ![string match pad_* [string trim $line]]} {
    incr violators
  }
}
close $channel
puts "slew and capacitance violators off the pads: $violators"

# Paths through the ECO's cells: the new registers, crc_* gates and buffers,
# and the read register's new D nets
set new_pins {}
foreach inst [$block getInsts] {
  if {[regexp {(^|\.)crc_} [$inst getName]]} {
    foreach iterm [$inst getITerms] {
      if {[$iterm getNet] ne "NULL" && ![[$iterm getNet] isSpecial]} {
        lappend new_pins [get_pins "[$inst getName]/[[$iterm getMTerm] getName]"]
      }
    }
  }
}
if {[llength $new_pins]} {
  report_checks -through $new_pins -scenes slow -path_delay max -group_path_count 5 -endpoint_path_count 1 \
    -fields {fanout capacitance slew} -format full_clock_expanded > $reports/${label}_new_setup.rpt
  report_checks -through $new_pins -scenes fast -path_delay min -group_path_count 5 -endpoint_path_count 1 \
    -format full_clock_expanded > $reports/${label}_new_hold.rpt
  foreach kind {setup hold} {
    set channel [open $reports/${label}_new_$kind.rpt]
    set slacks [regexp -all -inline {(-?[0-9.]+)\s+slack} [read $channel]]
    close $channel
    puts "new logic $kind: worst slack [lindex [lsort -real [lmap {match value} $slacks {set value}]] 0]"
  }
}
