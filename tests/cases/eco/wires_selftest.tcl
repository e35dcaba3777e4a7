# ==============================================================================
# wires_selftest.tcl -- the ECO routing's wire read-back and marker checks
# ==============================================================================
#
# Runs eco/crc_wires.tcl on the cases of this folder: a wire copied through
# its opcodes reads back equal, and the read-back check (FLW 137) fails when
# an opcode's junction id is not the one that the encoder gives; a marker
# report is read, and the marker check (FLW 127) fails on a line that is
# not a marker's and on a marker without its sources.
#
#   openroad -no_init -exit tests/cases/eco/wires_selftest.tcl
#   (PLATFORM_DIR: the kit's platform folder of the flow)

set cases [file dirname [info script]]
source $cases/../../../eco/crc_wires.tcl

read_lef $::env(PLATFORM_DIR)/lef/sg13g2_tech.lef
read_def $cases/wires.def
set block [ord::get_db_block]
set failures 0

proc expect_error {label code script} {
  global failures
  if {![catch {uplevel 1 $script} message]} {
    puts "FAIL $label: a bad input passed"
    incr failures
  } elseif {![string match "*FLW-0$code*" $message]} {
    puts "FAIL $label: failed for another reason: $message"
    incr failures
  } else {
    puts "PASS $label: $message"
  }
}

# Good: the routed net's opcodes, copied to the empty net, read back equal.
set source [$block findNet routed]
set target [$block findNet empty]
set ops [wire_ops [$source getWire]]
if {[catch {encode_checked $target $ops} message]} {
  puts "FAIL copy: $message"
  incr failures
} else {
  puts "PASS copy: [llength $ops] opcodes read back equal"
}
odb::dbWire_destroy [$target getWire]

# Bad: a point's junction id that the encoder does not give
set index [lsearch -index 0 $ops p]
set bad [lreplace $ops $index $index [lreplace [lindex $ops $index] 3 3 999]]
expect_error "junction id" 137 {encode_checked $target $bad}

# Markers
lassign [marker_nets $cases/markers_good.rpt] count nets
if {$count != 2 || [lsort $nets] ne [lsort {crc_net_186 net21711 {u_core.u_pixel.u_rx.count\[11\]}}]} {
  puts "FAIL markers: read $count markers and nets $nets"
  incr failures
} else {
  puts "PASS markers: $count markers, nets [join $nets {, }]"
}
expect_error "marker line" 127 {marker_nets $cases/markers_bad_line.rpt}
expect_error "marker sources" 127 {marker_nets $cases/markers_bad_sources.rpt}

if {$failures} {
  puts "FAIL wires selftest: $failures cases"
  exit 1
}
puts "PASS wires selftest: both checks fail on their bad inputs"
