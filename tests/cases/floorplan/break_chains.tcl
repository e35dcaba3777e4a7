# ==============================================================================
# break_chains.tcl -- stitched design with one scan fault per copy
# ==============================================================================

# Usage: BAD_DIR=dir openroad -no_init -exit -db build/flow/stitch.odb break_chains.tcl

set block   [ord::get_db_block]
set bad_dir $::env(BAD_DIR)

# ------------------------------------------------------------------------------
# Chain lookup
# ------------------------------------------------------------------------------

# The driving pin of a net, behind any buffers and inverters
proc driver_of {net} {
  while {$net ne "NULL"} {
    set driver NULL
    foreach iterm [$net getITerms] {
      if {[[$iterm getMTerm] getIoType] eq "OUTPUT"} {
        set driver $iterm
      }
    }
    if {$driver eq "NULL"} {
      return NULL
    }
    set inst [$driver getInst]
    if {![regexp {^sg13g2_(buf|inv)_} [[$inst getMaster] getName]]} {
      return $driver
    }
    set net [[$inst findITerm A] getNet]
  }
  return NULL
}

proc output_register {port} {
  global block
  foreach iterm [[[$block findBTerm $port] getNet] getITerms] {
    set core_side [[$iterm getInst] findITerm c2p]
    if {$core_side ne "NULL"} {
      return [[driver_of [$core_side getNet]] getInst]
    }
  }
  utl::error FLW 90 "no register behind $port"
}

proc previous {flop} {
  return [[driver_of [[$flop findITerm SCD] getNet]] getInst]
}

proc back {flop steps} {
  for {set step 0} {$step < $steps} {incr step} {
    set flop [previous $flop]
  }
  return $flop
}

proc q_net {flop} {
  return [[$flop findITerm Q] getNet]
}

# First flop of chain k, fed from the scan-in pad
proc head {k} {
  global block
  set pad_net NULL
  foreach iterm [[[$block findBTerm "beam_data\[$k\]"] getNet] getITerms] {
    set core_side [[$iterm getInst] findITerm p2c]
    if {$core_side ne "NULL"} {
      set pad_net [$core_side getNet]
    }
  }
  foreach inst [$block getInsts] {
    if {[string match sg13g2_sdf* [[$inst getMaster] getName]]} {
      set driver [driver_of [[$inst findITerm SCD] getNet]]
      if {$driver ne "NULL" && [$driver getNet] eq $pad_net} {
        return $inst
      }
    }
  }
  utl::error FLW 91 "no flop fed from beam_data\[$k\]"
}

# ------------------------------------------------------------------------------
# Faults
# ------------------------------------------------------------------------------

# Every change is undone after its copy is written.
set undo {}
proc move {flop pin net} {
  global undo
  set iterm [$flop findITerm $pin]
  lappend undo [list $iterm [$iterm getNet]]
  $iterm disconnect
  if {$net ne "NULL"} {
    $iterm connect $net
  }
}

proc write_case {name} {
  global undo bad_dir
  write_db $bad_dir/$name.odb
  foreach item [lreverse $undo] {
    lassign $item iterm net
    $iterm disconnect
    if {$net ne "NULL"} {
      $iterm connect $net
    }
  }
  set undo {}
  puts "wrote $name"
}

set tie_low [[[output_register spi_miso] findITerm SCD] getNet]

move [back [output_register "drv_data\[3\]"] 500] SCD NULL
write_case scd_open

move [back [output_register "drv_data\[5\]"] 400] SCE NULL
write_case sce_open

move [back [output_register "drv_data\[2\]"] 600] SCD $tie_low
write_case scd_tied

move [back [output_register "drv_data\[1\]"] 700] SCE $tie_low
write_case sce_tied

set next [back [output_register "drv_data\[5\]"] 200]
set flop [previous $next]
move $next SCD [q_net [previous $flop]]
move $flop SCD $tie_low
move $flop SCE $tie_low
write_case bypass

set miso [output_register spi_miso]
move $miso SCE [[[output_register "drv_data\[0\]"] findITerm SCE] getNet]
write_case miso_enabled

set tail_2 [output_register "drv_data\[2\]"]
set tail_3 [output_register "drv_data\[3\]"]
set into_2 [[$tail_2 findITerm SCD] getNet]
move $tail_2 SCD [[$tail_3 findITerm SCD] getNet]
move $tail_3 SCD $into_2
write_case crossed_ends

set tail_4 [output_register "drv_data\[4\]"]
move [back $tail_4 10] SCD [q_net $tail_4]
write_case loop

set flop [back [output_register "drv_data\[6\]"] 300]
move $flop SCD [q_net [back $flop 2]]
write_case branch

move [head 7] SCD [q_net [output_register "drv_data\[6\]"]]
write_case fewer_chains
