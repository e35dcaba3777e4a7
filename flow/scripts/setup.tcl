# ==============================================================================
# setup.tcl -- libraries, corners and checks shared by every stage
# ==============================================================================

set_thread_count 4

set flow_dir     $::env(FLOW_DIR)
set build_dir    $::env(BUILD_DIR)
set platform_dir $::env(PLATFORM_DIR)

# ------------------------------------------------------------------------------
# Corners
# ------------------------------------------------------------------------------

set sram_masters {RM_IHPSG13_1P_512x64_c2_bm_bist RM_IHPSG13_1P_1024x64_c2_bm_bist}

# Every stage loads the slow and fast corners. A hand-off view loads only its
# own, since a timing model written with several loaded takes the slow
# corner's delays. The typical corner serves only the hand-off views.
set corners [expr {[info exists ::env(FLOW_CORNERS)] ? $::env(FLOW_CORNERS) : {slow fast}}]
define_corners {*}$corners

set corner_views {
  slow {stdcell slow_1p08V_125C io slow_1p08V_3p0V_125C sram slow_1p08V_125C}
  fast {stdcell fast_1p32V_m40C io fast_1p32V_3p6V_m40C sram fast_1p32V_m55C}
  typ  {stdcell typ_1p20V_25C   io typ_1p2V_3p3V_25C    sram typ_1p20V_25C}
}

# The SRAM views give A_DOUT a max_capacitance of 6.4e-14 in a library whose
# unit is the picofarad, which stops repair_design (RSZ-0169). A run-time
# copy takes the intended 0.064 pF, the largest load of its own tables.
file mkdir $build_dir/lib
foreach corner $corners {
  set views [dict get $corner_views $corner]
  read_liberty -corner $corner $platform_dir/lib/sg13g2_stdcell_[dict get $views stdcell].lib
  read_liberty -corner $corner $platform_dir/lib/sg13g2_io_[dict get $views io].lib
  foreach master $sram_masters {
    set source $platform_dir/lib/${master}_[dict get $views sram].lib
    set copy   $build_dir/lib/${master}_[dict get $views sram].lib
    if {![file exists $copy] || [file mtime $copy] < [file mtime $source]} {
      set channel [open $source]
      set text    [read $channel]
      close $channel
      if {![regsub -all {max_capacitance\s*:\s*"6\.4e-14"} $text {max_capacitance : "0.064"} text]} {
        utl::error FLW 3 "$source: the A_DOUT max_capacitance to correct was not found"
      }
      set channel [open $copy w]
      puts -nonewline $channel $text
      close $channel
    }
    read_liberty -corner $corner $copy
  }
}

# ------------------------------------------------------------------------------
# Constraints
# ------------------------------------------------------------------------------

# Read an SDC with every unmatched name made fatal, and note the ports that a
# set_max_delay bounds, since those carry no port delay on purpose.
proc read_constraints {sdc} {
  global bounded_ports
  set bounded_ports {}

  rename ::sta::sta_warn ::sta::sta_warn_plain
  proc ::sta::sta_warn {id message} {
    if {$id in {349 351 353 354 361 363 366}} {
      utl::error FLW 1 "SDC matches nothing: $message"
    }
    ::sta::sta_warn_plain $id $message
  }
  rename ::set_max_delay ::set_max_delay_plain
  proc ::set_max_delay {args} {
    set from [lsearch -exact $args -from]
    if {$from >= 0} {
      foreach object [lindex $args [expr {$from + 1}]] {
        if {[sta::is_object $object] && [sta::object_type $object] eq "Port"} {
          lappend ::bounded_ports [get_full_name $object]
        }
      }
    }
    ::set_max_delay_plain {*}$args
  }

  set failed [catch {read_sdc $sdc} message]

  rename ::set_max_delay {}
  rename ::set_max_delay_plain ::set_max_delay
  rename ::sta::sta_warn {}
  rename ::sta::sta_warn_plain ::sta::sta_warn
  if {$failed} {
    error $message
  }
}

# Fail on anything that check_setup leaves unconstrained. Exempt are clock
# source ports, the ports that a set_max_delay bounds, and pins that nothing
# drives yet, which are the scan inputs until the chains are stitched.
proc check_constraints {report} {
  global bounded_ports
  check_setup -verbose -unconstrained_endpoints -no_input_delay -no_output_delay \
    -no_clock -loops -generated_clocks > $report

  set exempt $bounded_ports
  foreach clock [all_clocks] {
    foreach source [$clock sources] {
      lappend exempt [get_full_name $source]
    }
  }

  set offenders {}
  set channel [open $report]
  foreach line [split [read $channel] "\n"] {
    set name [string trim $line]
    if {$name eq "" || [string match "Warning:*" $name]} {
      continue
    }
    if {$name in $exempt} {
      continue
    }
    if {[string first / $name] > 0 && [get_nets -quiet -of_objects [get_pins $name]] in {"" NULL}} {
      continue
    }
    lappend offenders $name
  }
  close $channel
  if {[llength $offenders]} {
    utl::error FLW 2 "check_setup: [llength $offenders] unconstrained items, first [lindex $offenders 0] (see $report)"
  }
}

# ------------------------------------------------------------------------------
# Stage input and output
# ------------------------------------------------------------------------------

# Wire RC fitted to the sign-off extraction over the 35,262 routed nets of
# 20 um or more in run m2-07 (R squared 0.967 for capacitance). The
# platform's values gave Metal5 0.086 fF/um against 0.199, so the global-route
# estimate met setup by 0.06 ns where sign-off missed it by 3.58 ns. The
# extraction scales capacitance by 1.12 at the slow corner and 0.88 at the
# fast one, and sign-off gives Via1 to Via4 20 ohm a cut.
set layer_capacitance {Metal2 1.80E-04 Metal3 1.99E-04 Metal4 1.78E-04 Metal5 1.99E-04}
set corner_scale      {slow 1.12 fast 0.88 typ 1}

proc set_extraction_rc {} {
  global corners layer_capacitance corner_scale
  foreach corner $corners {
    set scale [dict get $corner_scale $corner]
    dict for {layer capacitance} $layer_capacitance {
      set_layer_rc -corner $corner -layer $layer -resistance 4.4E-04 -capacitance [expr {$capacitance * $scale}]
    }
    foreach via {Via1 Via2 Via3 Via4} {
      set_layer_rc -corner $corner -via $via -resistance 2.0E-02
    }
    set_layer_rc -corner $corner -via TopVia1 -resistance 4.0E-03
    set_layer_rc -corner $corner -via TopVia2 -resistance 2.2E-03
    set_wire_rc -corner $corner -signal -layers {Metal2 Metal3 Metal4 Metal5}
    set_wire_rc -corner $corner -clock -layers {Metal4 Metal5}
  }
}

# Repair keeps away from pads, clock gates and the platform's exclusions.
proc read_stage {stage} {
  global build_dir platform_dir
  read_db $build_dir/$stage.odb
  source $platform_dir/setRC.tcl
  set_extraction_rc
  set_dont_use [get_lib_cells {*/sg13g2_IOPad* */sg13g2_lgcp_1 */sg13g2_slgcp_1 */sg13g2_sighold */sg13g2_dfrbp_2}]
}

# One free site to the right of every cell while the logic is placed and
# stitched. The router left 103 Metal2/Metal3 shorts and spacing markers in
# three clusters packed to full density after 64 iterations (run m2-04). The
# tree, repair and diode stages place without padding, so that their cells
# take the gaps near their nets: with padding in every stage the pin channels
# filled, and legalization moved logic and tree buffers by up to 500 um into
# other channels (run m2-06).
proc pad_cells {} {
  set_placement_padding -global -left 0 -right 1
}

# Every supply pin of every instance must sit on a supply net.
proc check_supplies {} {
  foreach inst [[ord::get_db_block] getInsts] {
    foreach iterm [$inst getITerms] {
      if {[[$iterm getMTerm] getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
        utl::error FLW 4 "[$inst getName]/[[$iterm getMTerm] getName] has no supply net"
      }
    }
  }
}

# The grid checker takes any pin of the pad ring, and the bond pads' ports,
# as sources, and joins a pad pin to a strap at none of them, so it finds the
# whole core grid cut off. The pad ring leaves the core nets while it runs,
# and the check is that the core grid is one piece. The straps to the pads
# are checked where they are drawn.
proc check_core_grid {args} {
  set block  [ord::get_db_block]
  set parked {}
  foreach name {VDD VSS} {
    set net [$block findNet $name]
    foreach iterm [$net getITerms] {
      set master [[$iterm getInst] getMaster]
      if {[string match PAD* [$master getType]] || [$master getType] eq "COVER"} {
        lappend parked [list $iterm $net]
        $iterm disconnect
      }
    }
  }
  foreach name {VDD VSS} {
    foreach bterm [[$block findNet $name] getBTerms] {
      lappend parked [list $bterm [$block findNet $name]]
      $bterm disconnect
    }
  }
  set failed [catch {
    check_power_grid -net VDD -dont_require_terminals {*}$args
    check_power_grid -net VSS -dont_require_terminals {*}$args
  } message]
  foreach item $parked {
    lassign $item iterm net
    $iterm connect $net
  }
  if {$failed} {
    error $message
  }
}

proc write_stage {stage} {
  global build_dir
  write_db $build_dir/$stage.odb
  puts "wrote $build_dir/$stage.odb"
}
