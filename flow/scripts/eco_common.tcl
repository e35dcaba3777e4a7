# ==============================================================================
# eco_common.tcl -- corner parasitics, SRAM input slew and the reroute of an
# ECO round on the routed database (eco_clock and eco_shift stages)
# ==============================================================================

source $flow_dir/scripts/extract.tcl

# ------------------------------------------------------------------------------
# Parasitics of each corner
# ------------------------------------------------------------------------------

# The sign-off command extracts once and scales the capacitance for each
# corner: its SPEF of run m3-03 reads *C_UNIT 1.12 PF at the slow corner and
# 0.88 PF at the fast one, with the resistances unchanged. The nominal
# extraction that the eco stage repairs on read 0.221 pF of wire where
# sign-off read 0.248 pF on the same net, and left two SRAM inputs over their
# slew limit. The same extraction is read here with the same scaling.
set corner_cap_scale {slow 1.12 fast 0.88}

proc extract_corners {name} {
  global build_dir corners corner_cap_scale
  extract $name
  foreach corner $corners {
    set scale [dict get $corner_cap_scale $corner]
    set scaled $build_dir/${name}_$corner.spef
    set channel [open $build_dir/$name.spef]
    set header  [read $channel 4000]
    close $channel
    if {![regexp -line {^\*C_UNIT 1 PF$} $header]} {
      utl::error FLW 72 "$build_dir/$name.spef: no '*C_UNIT 1 PF' line to scale"
    }
    exec sed -e "1,40s/^\\*C_UNIT 1 PF\$/*C_UNIT $scale PF/" $build_dir/$name.spef > $scaled
    read_spef -corner $corner $scaled
    file delete $scaled
  }
  puts "parasitics $name: capacitance scaled by [join [lmap c $corners {list $c [dict get $corner_cap_scale $c]}] {, }]"
}

# ------------------------------------------------------------------------------
# SRAM input slew
# ------------------------------------------------------------------------------

# repair_design judges a routed net on the extraction but rebuffers it on its
# own estimate, so a long net into an SRAM input can stay over the limit: in
# run m3-03 one buf_8 drove 400 to 480 um of wire to each of two SRAM inputs
# (0.635 and 0.622 ns against 0.5952 ns). Each SRAM input over the given share
# of its limit at the slow corner gets a buf_8 half way from the driver, which
# takes over the loads nearer the SRAM pin than the driver. Both corners
# count: the fast view's limit is 0.38 ns, and the data input above read
# 0.43 ns there.
# Tightest max_transition of an SRAM master's view at a corner
proc sram_slew_limit {master corner} {
  global build_dir corner_views
  set path $build_dir/lib/${master}_[dict get [dict get $corner_views $corner] sram].lib
  set channel [open $path]
  set text [read $channel]
  close $channel
  set values [regexp -all -inline {max_transition\s*:\s*"?([0-9.eE+-]+)} $text]
  if {![llength $values]} {
    utl::error FLW 74 "$path has no max_transition"
  }
  set limit 1e9
  foreach {match value} $values {
    set limit [expr {min($limit, $value)}]
  }
  return $limit
}

# Slews of a pin at the fastest and the slowest corner loaded, from
# report_slews (rise min:max, fall min:max)
proc pin_slews {pin} {
  sta::redirect_string_begin
  report_slews $pin
  set text [sta::redirect_string_end]
  if {![regexp {\^ ([0-9.]+):([0-9.]+) v ([0-9.]+):([0-9.]+)} $text -> rise_min rise_max fall_min fall_max]} {
    utl::error FLW 75 "report_slews of [get_full_name $pin] not read: $text"
  }
  return [list [expr {max($rise_min, $fall_min)}] [expr {max($rise_max, $fall_max)}]]
}

proc repair_sram_input_slew {share} {
  global sram_masters corners
  set block [ord::get_db_block]
  set dbu   [$block getDbUnitsPerMicron]
  set count 0
  foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {$master ni $sram_masters} {
      continue
    }
    set fast_limit [sram_slew_limit $master fast]
    set slow_limit [sram_slew_limit $master slow]
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {![$iterm isInputSignal] || $net eq "NULL" || [$net isSpecial]} {
        continue
      }
      set pin_name "[$inst getName]/[[$iterm getMTerm] getName]"
      lassign [pin_slews [get_pins $pin_name]] fast_slew slow_slew
      set ratio [expr {max($fast_slew / $fast_limit, $slow_slew / $slow_limit)}]
      if {$ratio <= $share} {
        continue
      }
      set driver ""
      foreach other [$net getITerms] {
        if {[$other isOutputSignal]} {
          set driver $other
        }
      }
      if {$driver eq ""} {
        continue
      }
      lassign [$driver getAvgXY] found dx dy
      lassign [$iterm getAvgXY] found px py
      set loads {}
      foreach other [$net getITerms] {
        if {![$other isInputSignal]} {
          continue
        }
        lassign [$other getAvgXY] found lx ly
        if {abs($lx - $px) + abs($ly - $py) <= abs($lx - $dx) + abs($ly - $dy)} {
          lappend loads "[[$other getInst] getName]/[[$other getMTerm] getName]"
        }
      }
      set x [expr {($dx + $px) / 2.0 / $dbu}]
      set y [expr {($dy + $py) / 2.0 / $dbu}]
      insert_buffer -buffer_cell sg13g2_buf_8 -load_pins [pin_objects $loads] \
        -location [list $x $y] -buffer_name sram_slew_[incr count]
      puts [format "sram slew: %s %.3f ns fast, %.3f ns slow (%.0f%% of the limit), buf_8 at (%.1f, %.1f) drives %d loads" \
              $pin_name $fast_slew $slow_slew [expr {$ratio * 100}] $x $y [llength $loads]]
    }
  }
  puts "sram slew: $count SRAM inputs over [expr {round($share * 100)}]% of their limit split"
  return $count
}

# ------------------------------------------------------------------------------
# Placement and routing of an ECO round
# ------------------------------------------------------------------------------

# Masters of the placed cells before a round
proc eco_snapshot {} {
  set placed {}
  foreach inst [[ord::get_db_block] getInsts] {
    dict set placed [$inst getName] [[$inst getMaster] getName]
  }
  return $placed
}

# Placed cells are kept where they are: only new and resized cells move, and
# only the nets on those cells, and the nets given, lose their wires and are
# routed again. Call between global_route -start_incremental and its end.
proc eco_place_and_unroute {placed extra_nets label} {
  set block [ord::get_db_block]
  set changed {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $placed $name] && [dict get $placed $name] eq [[$inst getMaster] getName]} {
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

  set nets {}
  foreach inst $changed {
    foreach iterm [$inst getITerms] {
      if {[$iterm getNet] ne "NULL"} {
        dict set nets [[$iterm getNet] getName] 1
      }
    }
  }
  foreach name $extra_nets {
    dict set nets $name 1
  }
  set rerouted 0
  foreach name [dict keys $nets] {
    set net [$block findNet $name]
    if {$net ne "NULL" && ![$net isSpecial] && [$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
      incr rerouted
    }
  }
  puts "$label: [llength $changed] new or resized cells, $rerouted nets to route again"
}

# Detailed route, then antenna rounds until none is left (at most three).
proc eco_route {label} {
  global reports
  filler_placement {sg13g2_fill_2 sg13g2_fill_1}
  global_connect
  detailed_route -droute_end_iter 30 -verbose 1 -output_drc $reports/${label}_violations_0.rpt
  set round 0
  set violations [check_antennas -report_file $reports/${label}_antennas_0.rpt]
  while {$violations > 0 && $round < 3} {
    incr round
    remove_fillers
    repair_antennas sg13g2_antennanp -iterations 1 -ratio_margin 20
    detailed_placement
    check_placement
    filler_placement {sg13g2_fill_2 sg13g2_fill_1}
    global_connect
    detailed_route -droute_end_iter 30 -verbose 1 -output_drc $reports/${label}_violations_$round.rpt
    set violations [check_antennas -report_file $reports/${label}_antennas_$round.rpt]
    puts "$label antenna round $round: $violations nets left"
  }
  if {$violations > 0} {
    utl::error FLW 73 "$label: $violations nets over the antenna ratio after three rounds"
  }
}
