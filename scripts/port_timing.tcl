# ==============================================================================
# port_timing.tcl -- port paths at one corner
# ==============================================================================

source $::env(FLOW_DIR)/scripts/setup.tcl

set corner $::env(FLOW_CORNERS)
set label  $::env(PORT_LABEL)

read_db $::env(PORT_ODB)
source $platform_dir/setRC.tcl
set_extraction_rc
set ::clock_tree_built 1
read_constraints $::env(PORT_SDC)

set reports $build_dir/reports
file mkdir $reports $build_dir/logs
source $flow_dir/scripts/eco_common.tcl

# One corner a session, so that the forwarded drv_clk takes only this
# corner's latency.
extract_corners ${label}_$corner

# ------------------------------------------------------------------------------
# Paths of each port group
# ------------------------------------------------------------------------------

set groups {
  spi_in   {-from {spi_mosi spi_cs_n}}
  spi_out  {-to {spi_miso}}
  beam_in  {-from {beam_sync beam_data[*]}}
  drv_out  {-to {drv_sync drv_latch drv_data[*]}}
  reset_in {-from {rst_n}}
}

set failed {}
foreach {group selection} $groups {
  lassign $selection direction ports
  foreach {kind delay} {setup max hold min} {
    set file $reports/ports_${label}_${corner}_${group}_$kind.rpt
    report_checks $direction [get_ports $ports] -path_delay $delay -group_path_count 3 -endpoint_path_count 1 \
      -format full_clock_expanded > $file
    set channel [open $file]
    set text [read $channel]
    close $channel
    set slacks [lmap {match value} [regexp -all -inline {(-?[0-9.]+)\s+slack} $text] {set value}]
    if {![llength $slacks]} {
      if {$group eq "reset_in" && $kind eq "hold"} {
        puts [format "ports %-8s %-5s %-8s %-5s untimed (false path)" $label $corner $group $kind]
        continue
      }
      utl::error FLW 230 "no $kind path $direction $ports at the $corner corner ($file)"
    }
    set worst [lindex [lsort -real $slacks] 0]
    puts [format "ports %-8s %-5s %-8s %-5s worst slack %8.3f ns" $label $corner $group $kind $worst]
    if {$worst < 0} {
      lappend failed "$group $kind $worst"
    }
  }
}

# A layout judged on its own constraints fails on a negative slack.
if {[info exists ::env(PORT_STRICT)] && $::env(PORT_STRICT) && [llength $failed]} {
  utl::error FLW 231 "negative port slack at the $corner corner: [join $failed {, }]"
}
