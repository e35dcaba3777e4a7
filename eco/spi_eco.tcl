# ==============================================================================
# spi_eco.tcl -- SPI input paths repaired on the routed database
# ==============================================================================

source $::env(FLOW_DIR)/scripts/setup.tcl

# Routing results repeat at a fixed thread count.
set_thread_count 8

# The start database is read in place, with the settings of read_stage.
read_db $::env(SPI_START)
source $platform_dir/setRC.tcl
set_extraction_rc
set_dont_use [get_lib_cells {*/sg13g2_IOPad* */sg13g2_lgcp_1 */sg13g2_slgcp_1 */sg13g2_sighold */sg13g2_dfrbp_2}]
set ::clock_tree_built 1
read_constraints $flow_dir/brambling_func.sdc
set_routing_layers -signal Metal2-Metal5 -clock Metal4-Metal5

set block   [ord::get_db_block]
set reports $build_dir/reports
file mkdir $reports $build_dir/logs
source $flow_dir/scripts/eco_common.tcl
source $::env(ECO_DIR)/crc_wires.tcl
source $::env(ECO_DIR)/counters_logic.tcl

# The routing stage's procedures (held passes, antenna rounds, the
# electrical count), taken from eco/crc_route.tcl: its 'proc' commands only,
# so that the stage itself does not run again here.
set channel [open $::env(ECO_DIR)/crc_route.tcl]
set command ""
foreach line [split [read $channel] "\n"] {
  append command $line "\n"
  if {[info complete $command]} {
    if {[regexp {^\s*proc\s} $command]} {
      eval $command
    }
    set command ""
  }
}
close $channel
foreach name {held_route held_eco_route electrical_violators open_nets write_open_guides eco_snapshot_without} {
  if {[info procs $name] eq ""} {
    utl::error FLW 240 "eco/crc_route.tcl gave no procedure $name"
  }
}

# Only the SPI input paths are repaired here. The driver link is also left
# out because, with both corners loaded, its forwarded clock takes the slow
# corner's latency at the fast one.
set_false_path -from [get_clocks {clk beam_clk}]
set_false_path -to [get_clocks {clk beam_clk drv_clk}]

proc spi_input_slacks {label} {
  global reports
  set inputs [get_ports {spi_mosi spi_cs_n}]
  set line $label
  foreach {scene kind} {slow max fast min} {
    report_checks -scenes $scene -from $inputs -path_delay $kind -group_path_count 3 -endpoint_path_count 1 \
      -format full_clock_expanded > $reports/${label}_${scene}_$kind.rpt
    set path [lindex [find_timing_paths -from $inputs -path_delay $kind -sort_by_slack -scenes $scene] 0]
    set slack [get_property $path slack]
    append line [format " %s %s %.3f ns" $scene [expr {$kind eq "max" ? "setup" : "hold"}] $slack]
  }
  puts $line
}

set routed_here {}
set held_released {}
extract_corners spi_start
spi_input_slacks spi_start

# ------------------------------------------------------------------------------
# Delay cells on spi_mosi
# ------------------------------------------------------------------------------

# The layout stages timed spi_mosi from the rising edge of spi_sclk with a
# minimum of 0 ns, so hold repair put delay cells on it. Taken from the
# falling edge it has half a period of hold, and the delay cells cost the
# setup of the address incrementer. Each delay cell on the buffer chain from
# the pad is removed, and its loads move to its input net.
set placed [eco_snapshot]
remove_fillers
global_route -start_incremental

proc input_pad_net {port} {
  foreach iterm [[[[ord::get_db_block] findBTerm $port] getNet] getITerms] {
    set pad [$iterm getInst]
    if {[[$pad getMaster] getName] eq "sg13g2_IOPadIn"} {
      return [[$pad findITerm p2c] getNet]
    }
  }
  utl::error FLW 241 "$port has no input pad"
}

# Input pins on a net, antenna diodes aside unless asked for
proc input_loads {net {diodes 0}} {
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal] && ($diodes || ![string match sg13g2_antenna* [[[$iterm getInst] getMaster] getName]])} {
      lappend loads $iterm
    }
  }
  return $loads
}

set removed {}
set bypassed_nets {}
set net [input_pad_net spi_mosi]
while {[llength [input_loads $net]] == 1} {
  set inst [[lindex [input_loads $net] 0] getInst]
  set master [[$inst getMaster] getName]
  lassign [cell_function $master] output_pin function
  if {$function ne {$v(A)}} {
    break
  }
  set output [[$inst findITerm $output_pin] getNet]
  if {![string match sg13g2_dlygate* $master]} {
    set net $output
    continue
  }
  foreach iterm [input_loads $output 1] {
    $iterm disconnect
    $iterm connect $net
  }
  lappend removed [$inst getName]
  lappend bypassed_nets [$net getName]
  odb::dbInst_destroy $inst
  odb::dbNet_destroy $output
}
if {![llength $removed]} {
  utl::error FLW 242 "no delay cell on the input path of spi_mosi"
}
puts "delay cells removed from spi_mosi: $removed"

# ------------------------------------------------------------------------------
# Setup repair
# ------------------------------------------------------------------------------

# On the placement estimate, which reads this path about 0.5 ns better
# than the routed extraction, hence the margin of 1 ns
estimate_parasitics -placement
repair_timing -setup -setup_margin 1.0 -skip_pin_swap -skip_gate_cloning
spi_input_slacks spi_repaired_estimate

# ------------------------------------------------------------------------------
# Clear of the spi_miso register
# ------------------------------------------------------------------------------

# spi_cs_n also clears the falling-edge register of spi_miso. Taken from
# the falling edge with a minimum of 0 ns, its release meets that register's
# own edge, and the removal check has less than the insertion of spi_sclk.
# One delay cell ahead of the clear pin gives it the margin.
proc output_register {port} {
  set net ""
  foreach iterm [[[[ord::get_db_block] findBTerm $port] getNet] getITerms] {
    if {[string match sg13g2_IOPadOut* [[[$iterm getInst] getMaster] getName]]} {
      set net [[[$iterm getInst] findITerm c2p] getNet]
    }
  }
  if {$net eq ""} {
    utl::error FLW 243 "$port has no output pad"
  }
  for {set step 0} {$step < 32} {incr step} {
    set driver [driver_of $net]
    if {$driver eq "NULL"} {
      break
    }
    set inst [$driver getInst]
    if {[$inst findITerm RESET_B] ne "NULL"} {
      return $inst
    }
    set inputs {}
    foreach iterm [$inst getITerms] {
      if {[$iterm isInputSignal]} {
        lappend inputs $iterm
      }
    }
    if {[llength $inputs] != 1} {
      break
    }
    set net [[lindex $inputs 0] getNet]
  }
  utl::error FLW 243 "no register drives the pad of $port through buffers"
}
set miso [output_register spi_miso]
set box [$miso getBBox]
insert_buffer -buffer_cell sg13g2_dlygate4sd3_1 -load_pins [get_pins "[$miso getName]/RESET_B"] \
  -location [list [expr {[$box xMin] / 1000.0}] [expr {[$box yMin] / 1000.0}]] \
  -buffer_name spi_miso_clear_delay -net_name spi_miso_clear_delayed
puts "clear of [$miso getName] delayed by spi_miso_clear_delay"

# ------------------------------------------------------------------------------
# Placement and routing
# ------------------------------------------------------------------------------

eco_place_and_unroute $placed [lsort -unique $bypassed_nets] spi_eco
global_route -end_incremental -congestion_report_file $reports/spi_eco_congestion.rpt
held_eco_route spi_route

extract_corners spi_routed
if {[electrical_violators spi_routed]} {
  utl::error FLW 244 "pins over their slew or load limit, see $reports/spi_routed_electrical.rpt"
}
spi_input_slacks spi_routed

# ------------------------------------------------------------------------------
# Reports
# ------------------------------------------------------------------------------

set channel [open $reports/spi_cells.rpt w]
foreach name $removed {
  puts $channel "removed  $name"
}
# Fill cells are placed anew under new names and are left out.
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[string match sg13g2_fill_* [[$inst getMaster] getName]]} {
    continue
  }
  if {![dict exists $placed $name]} {
    puts $channel "added    $name [[$inst getMaster] getName]"
  } elseif {[dict get $placed $name] ne [[$inst getMaster] getName]} {
    puts $channel "resized  $name [dict get $placed $name] -> [[$inst getMaster] getName]"
  }
}
close $channel
puts [exec cat $reports/spi_cells.rpt]

set channel [open $reports/spi_nets.rpt w]
foreach name [lsort [dict keys $routed_here]] {
  puts $channel [format "%-8s %s" [expr {[dict exists $held_released $name] ? "freed" : "routed"}] $name]
}
close $channel
puts "nets routed by this stage: [dict size $routed_here]; start nets released from the hold: [dict size $held_released]"

global_connect
check_supplies

# ------------------------------------------------------------------------------
# Views
# ------------------------------------------------------------------------------

write_db  $build_dir/final.odb
write_def $build_dir/final.def
write_verilog -remove_cells {sg13g2_fill_1 sg13g2_fill_2 bondpad_70x70} $build_dir/final.v
write_verilog -include_pwr_gnd -remove_cells {sg13g2_fill_1 sg13g2_fill_2 bondpad_70x70} $build_dir/final_pg.v
