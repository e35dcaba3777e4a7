# ==============================================================================
# counters_selftest.tcl -- logic proofs of the counters stage on small cases
# ==============================================================================

# Builds a 16-bit counter's carry NAND(count[14:0]) from library gates and
# the stage's three spares, then bad copies: a carry that skips bit 7, a
# mux with its inputs swapped and a NAND on bit 14 in place of bit 15. The
# proofs of eco/counters_logic.tcl must pass the first and fail the others.
#
#   openroad -no_init -exit tests/cases/eco/counters_selftest.tcl
#   (PLATFORM_DIR: the kit's platform folder of the flow)

set cases [file dirname [info script]]
set platform $::env(PLATFORM_DIR)
read_lef $platform/lef/sg13g2_tech.lef
read_lef $platform/lef/sg13g2_stdcell.lef
read_liberty $platform/lib/sg13g2_stdcell_typ_1p20V_25C.lib
source $cases/../../../eco/counters_logic.tcl

set db    [ord::get_db]
set chip  [odb::dbChip_create $db [$db getTech]]
set block [odb::dbBlock_create $chip counters_case]
set failures 0

proc net {name} {
  global block
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block $name]
  }
  return $net
}

# A cell with its pins on the nets given: {pin net pin net ...}
proc cell {master name pins} {
  global block db
  set inst [odb::dbInst_create $block [$db findMaster $master] $name]
  foreach {pin name} $pins {
    [$inst findITerm $pin] connect [net $name]
  }
}

# Carry chain over the bits given: NAND of all of them
proc carry_chain {prefix bits} {
  set and [lindex $bits 0]
  foreach bit [lrange $bits 1 end] {
    cell sg13g2_nand2_1 ${prefix}_nand_$bit [list A $and B $bit Y ${prefix}_n$bit]
    if {$bit eq [lindex $bits end]} {
      return ${prefix}_n$bit
    }
    cell sg13g2_inv_1 ${prefix}_inv_$bit [list A ${prefix}_n$bit Y ${prefix}_a$bit]
    set and ${prefix}_a$bit
  }
}

# The spares of one counter
proc spares {prefix carry top mux_a0 mux_a1} {
  cell sg13g2_tielo  ${prefix}_tie  [list L_LO ${prefix}_low]
  cell sg13g2_inv_2  ${prefix}_inv  [list A $carry Y ${prefix}_low_ones]
  cell sg13g2_nand2_1 ${prefix}_nand [list A ${prefix}_low_ones B $top Y ${prefix}_not_full]
  set inputs [dict create low ${prefix}_low not_full ${prefix}_not_full]
  cell sg13g2_mux2_1 ${prefix}_mux  [list S strobe A0 [dict get $inputs $mux_a0] A1 [dict get $inputs $mux_a1] \
                                          X ${prefix}_enable]
  return ${prefix}_enable
}

set bits {}
for {set bit 0} {$bit < 16} {incr bit} {
  lappend bits count$bit
}
foreach name $bits {
  net $name
}
net strobe

set good_carry [carry_chain good [lrange $bits 0 14]]
set short_carry [carry_chain short [lreplace [lrange $bits 0 14] 7 7]]
set good_enable [spares good $good_carry count15 low not_full]
set swapped_enable [spares swapped $good_carry count15 not_full low]
set bit14_enable [spares bit14 $good_carry count14 low not_full]

set count_nets [lmap name $bits {net $name}]

proc expect {label result wanted} {
  global failures
  if {$result == $wanted} {
    puts "PASS $label"
  } else {
    puts "FAIL $label: the proof gave $result, $wanted expected"
    incr failures
  }
}

expect "carry: NAND(count\[14:0\]) is proved"       [is_low_carry [net $good_carry] $count_nets] 1
expect "carry: a chain without bit 7 is rejected"    [is_low_carry [net $short_carry] $count_nets] 0
expect "enable: the stage's rewiring is proved" \
  [is_saturating_enable [net $good_enable] $count_nets [net strobe]] 1
expect "enable: swapped mux inputs are rejected" \
  [is_saturating_enable [net $swapped_enable] $count_nets [net strobe]] 0
expect "enable: bit 14 in place of bit 15 is rejected" \
  [is_saturating_enable [net $bit14_enable] $count_nets [net strobe]] 0

if {$failures} {
  exit 1
}
