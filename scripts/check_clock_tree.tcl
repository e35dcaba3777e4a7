# ==============================================================================
# check_clock_tree.tcl -- clock insertion delay and skew at the sinks
# ==============================================================================

# Usage: make check-clock-tree (scripts/layout_checks.mk)

proc setting {variable default} {
  if {[info exists ::env($variable)] && $::env($variable) ne ""} {
    return $::env($variable)
  }
  return $default
}

set name check_clock_tree

proc fail {reason} {
  global name
  puts "FAIL $name: $reason"
  exit 1
}

set odb             [setting LAYOUT_ODB build/flow/final.odb]
set spef_dir        [setting CLOCK_SPEF_DIR build/signoff/brambling/parasitics]
set work_dir        [setting CLOCK_WORK_DIR build/layout_checks]
set parasitics      [setting CLOCK_PARASITICS extracted]
set insertion_limit [setting CLOCK_INSERTION_LIMIT 3.5]
set skew_limit      [setting CLOCK_SKEW_LIMIT 0.6]

if {![file exists $odb]} {
  fail "$odb does not exist"
}
if {$parasitics ni {extracted global_routing placement}} {
  fail "CLOCK_PARASITICS is '$parasitics', expected extracted, global_routing or placement"
}

# ------------------------------------------------------------------------------
# Libraries and database
# ------------------------------------------------------------------------------

source $::env(FLOW_DIR)/scripts/setup.tcl

read_db $odb
source $platform_dir/setRC.tcl
set block [ord::get_db_block]

# ------------------------------------------------------------------------------
# Parasitics
# ------------------------------------------------------------------------------

# Sign-off's own extraction is read when it is newer than the database, so
# that both see the same RC corners. Otherwise the platform's rules are run.
set corner_spef {
  slow slow_1p08V_125C.spef
  fast fast_1p32V_m40C.spef
}

# SPEF with its own divider
proc read_spef_file {path scene} {
  set channel [open $path]
  set header  [read $channel 2000]
  close $channel
  if {![regexp -line {^\*DIVIDER\s+(\S)} $header -> divider]} {
    fail "$path has no *DIVIDER line"
  }
  sta::set_path_divider $divider
  if {$scene eq ""} {
    read_spef $path
  } else {
    read_spef -corner $scene $path
  }
  sta::set_path_divider /
}

if {$parasitics ne "extracted"} {
  estimate_parasitics -$parasitics
  set source "[string map {_ { }} $parasitics] estimate, not extracted"
} else {
  set routed 0
  foreach net [$block getNets] {
    if {[$net getSigType] ni {POWER GROUND} && [$net getWire] ne "NULL"} {
      incr routed
    }
  }
  if {!$routed} {
    fail "$odb has no routed signal wire, so parasitics cannot be extracted"
  }

  set fresh 1
  dict for {scene file} $corner_spef {
    set path [file join $spef_dir $file]
    if {![file exists $path] || [file mtime $path] < [file mtime $odb]} {
      set fresh 0
    }
  }

  if {$fresh} {
    dict for {scene file} $corner_spef {
      read_spef_file [file join $spef_dir $file] $scene
    }
    set source "sign-off SPEF in $spef_dir"
  } else {
    set rules $platform_dir/IHP_rcx_patterns.rules
    set spef  $work_dir/clock_tree.spef
    if {![file exists $spef] || [file mtime $spef] < [file mtime $odb]} {
      file mkdir $work_dir
      define_process_corner -ext_model_index 0 X
      extract_parasitics -ext_model_file $rules
      write_spef $spef
    }
    read_spef_file $spef ""
    set source "$spef, extracted with [file tail $rules], nominal RC at both corners"
  }
}

# ------------------------------------------------------------------------------
# Constraints
# ------------------------------------------------------------------------------

set ::clock_tree_built 1
read_constraints $flow_dir/brambling_func.sdc

# The 3.5 ns target is the tree's own delay, and the timing budgets add the
# 5% derate to it. The SDC's derates are removed so that they are not
# counted twice.
unset_timing_derate

# ------------------------------------------------------------------------------
# Sinks
# ------------------------------------------------------------------------------

# Registers and clock gates
set sinks [all_registers -clock_pins]
foreach inst [get_cells -hierarchical *] {
  if {[string match *lgcp* [get_property $inst ref_name]]} {
    lappend sinks [get_pins -of_objects $inst -filter "name == CLK"]
  }
}

# Sink kinds
array set sink_kind {}
foreach pin $sinks {
  switch -glob [get_property [$pin instance] ref_name] {
    RM_IHPSG13_* { set sink_kind([get_full_name $pin]) sram }
    *lgcp*       { set sink_kind([get_full_name $pin]) gate }
    sg13g2_dl*   { set sink_kind([get_full_name $pin]) latch }
    default      { set sink_kind([get_full_name $pin]) flop }
  }
}

# ------------------------------------------------------------------------------
# Arrivals
# ------------------------------------------------------------------------------

# Every sink in this design takes the rising edge at its pin: flops, SRAMs
# and clock gates capture on it and the lockup latches close on it. The
# latency of that edge is measured from the clock edge that launched it, so
# an inverted branch is counted from the falling edge at the pad.
sta::find_timing_cmd 1

# Insertion counts from the pad, the pad cell included: the arrival at the
# pad cell's input, which the SDC's driving cell for the board's clock
# source sets (0.28 to 0.30 ns at the slow corner), is taken off. Run m3-01
# was judged with it counted in.
array set pad_arrival {}
foreach clock {clk beam_clk spi_sclk} {
  set pad_pin [get_pins -quiet pad_${clock}/pad]
  if {$pad_pin eq ""} {
    fail "clock $clock has no pad pin pad_${clock}/pad"
  }
  foreach {direction mark} {rise ^ fall v} {
    set paths [[lindex [$pad_pin vertices] 0] path_iterator $direction max]
    while {[$paths has_next]} {
      set path [$paths next]
      if {![regexp {^\S+ (\S+) \S+ (\S+) ([v^]) \(clock (prop|ideal)\)} [$path tag] -> scene path_clock path_mark]} {
        continue
      }
      if {$path_clock ne $clock || $path_mark ne $mark} {
        continue
      }
      set waveform [[sta::find_clock $clock] waveform]
      set edge     [lindex $waveform [expr {$mark eq "^" ? 0 : 1}]]
      set pad_arrival([list $clock $scene $mark]) [sta::time_sta_ui [expr {[$path arrival] - $edge}]]
    }
    $paths finish
  }
}

set unclocked 0
set ideal     0
array set latency {}
foreach pin $sinks {
  set vertex [lindex [$pin vertices] 0]
  set paths  [$vertex path_iterator rise max]
  set found  0
  while {[$paths has_next]} {
    set path [$paths next]
    if {![regexp {^\S+ (\S+) \S+ (\S+) ([v^]) \(clock (prop|ideal)\)} [$path tag] -> scene clock mark kind]} {
      continue
    }
    if {$kind eq "ideal"} {
      incr ideal
      continue
    }
    set waveform [[sta::find_clock $clock] waveform]
    set edge     [lindex $waveform [expr {$mark eq "^" ? 0 : 1}]]
    set value    [sta::time_sta_ui [expr {[$path arrival] - $edge}]]
    if {[info exists pad_arrival([list $clock $scene $mark])]} {
      set value [expr {$value - $pad_arrival([list $clock $scene $mark])}]
    } elseif {$clock in {clk beam_clk spi_sclk}} {
      fail "no arrival at the pad of $clock ($scene, $mark)"
    }
    set key      [list $clock $scene [get_full_name $pin]]
    if {![info exists latency($key)] || $value > $latency($key)} {
      set latency($key) $value
    }
    set found 1
  }
  $paths finish
  if {!$found} {
    incr unclocked
  }
}

if {$ideal} {
  fail "$ideal sink arrivals come from an ideal clock, so the tree was not propagated"
}

# ------------------------------------------------------------------------------
# Figures by clock and corner
# ------------------------------------------------------------------------------

puts "database     $odb"
puts "parasitics   $source"
puts "sinks        [llength $sinks] clock pins of flops, latches, clock gates and SRAMs, $unclocked reached by no clock"
foreach key [lsort [array names pad_arrival]] {
  puts [format "pad input    %-8s %-4s %s %.3f ns, taken off the insertion" {*}$key $pad_arrival($key)]
}

proc figures {clock scene} {
  global latency
  set values {}
  foreach key [array names latency [list $clock $scene *]] {
    lappend values [list $latency($key) [lindex $key 2]]
  }
  if {![llength $values]} {
    return {}
  }
  set values [lsort -real -index 0 $values]
  return [list [llength $values] [lindex $values 0] [lindex $values end] $values]
}

set result {}
foreach clock {clk beam_clk spi_sclk} {
  foreach scene {slow fast} {
    set found [figures $clock $scene]
    if {![llength $found]} {
      if {$clock eq "clk"} {
        fail "clock $clock reaches no sink at the $scene corner"
      }
      puts [format "%-9s %-5s no sinks" $clock $scene]
      continue
    }
    lassign $found count earliest latest values
    set skew [expr {[lindex $latest 0] - [lindex $earliest 0]}]
    puts [format "%-9s %-5s %5d sinks  insertion %.3f to %.3f ns  skew %.3f ns" \
      $clock $scene $count [lindex $earliest 0] [lindex $latest 0] $skew]
    puts [format "%-15s latest   %s" "" [lindex $latest 1]]
    puts [format "%-15s earliest %s" "" [lindex $earliest 1]]
    if {$clock eq "clk" && $scene eq "slow"} {
      set result [list $count [lindex $latest 0] $skew]
      set core_values $values
    }
  }
}

# ------------------------------------------------------------------------------
# Core clock by sink kind
# ------------------------------------------------------------------------------

array set kind_values {}
foreach entry $core_values {
  lappend kind_values($sink_kind([lindex $entry 1])) [lindex $entry 0]
}
foreach kind {flop latch gate sram} {
  if {[info exists kind_values($kind)]} {
    set values $kind_values($kind)
    puts [format "clk slow %-6s %5d sinks  insertion %.3f to %.3f ns" $kind [llength $values] \
      [tcl::mathfunc::min {*}$values] [tcl::mathfunc::max {*}$values]]
  }
}

# Skew is judged between the registers. A clock gate's pin leads its own
# flops by the gated branch's delay, and the SRAM clocks are tapped from the
# trunk ahead of their registers on purpose, so both are listed above only.
set registers {}
foreach kind {flop latch} {
  if {[info exists kind_values($kind)]} {
    lappend registers {*}$kind_values($kind)
  }
}
if {![llength $registers]} {
  fail "no register sink of clk at the slow corner"
}
set register_skew [expr {[tcl::mathfunc::max {*}$registers] - [tcl::mathfunc::min {*}$registers]}]
puts [format "clk slow registers %5d sinks  skew %.3f ns" [llength $registers] $register_skew]

# ------------------------------------------------------------------------------
# Verdict
# ------------------------------------------------------------------------------

lassign $result count insertion all_sink_skew
set skew $register_skew
set problems {}
if {$insertion > $insertion_limit} {
  lappend problems [format "insertion %.3f ns over %g ns" $insertion $insertion_limit]
}
if {$skew > $skew_limit} {
  lappend problems [format "skew %.3f ns over %g ns" $skew $skew_limit]
}
if {[llength $problems]} {
  fail "clk at the slow corner: [join $problems {, }] ($count sinks)"
}
puts [format "PASS %s: clk insertion %.3f ns (limit %g), skew %.3f ns (limit %g) at the slow corner" \
  $name $insertion $insertion_limit $skew $skew_limit]
