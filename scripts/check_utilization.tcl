# ==============================================================================
# check_utilization.tcl -- standard-cell area against the 52% rule
# ==============================================================================

# Usage: make check-utilization (scripts/layout_checks.mk)

set name  check_utilization
set odb   [expr {[info exists ::env(LAYOUT_ODB)] ? $::env(LAYOUT_ODB) : "build/flow/final.odb"}]
set limit [expr {[info exists ::env(UTILIZATION_LIMIT)] ? $::env(UTILIZATION_LIMIT) : 52.0}]
set halo  20.0

proc fail {reason} {
  global name
  puts "FAIL $name: $reason"
  exit 1
}

if {![file exists $odb]} {
  fail "$odb does not exist"
}
read_db $odb
set block [ord::get_db_block]
if {$block eq "NULL"} {
  fail "$odb holds no block"
}
set dbu [$block getDbUnitsPerMicron]

# ------------------------------------------------------------------------------
# Core L
# ------------------------------------------------------------------------------

set points [[$block getCoreAreaPolygon] getPoints]
set count  [$points size]
if {$count < 4} {
  fail "the core polygon has $count points"
}
set twice_area 0.0
for {set index 0} {$index < $count} {incr index} {
  set point [$points get $index]
  set next  [$points get [expr {($index + 1) % $count}]]
  set twice_area [expr {$twice_area + double([$point x]) * [$next y] - double([$next x]) * [$point y]}]
}
set core_area [expr {abs($twice_area) / 2.0 / $dbu / $dbu}]

# ------------------------------------------------------------------------------
# SRAMs with halos
# ------------------------------------------------------------------------------

set halo_dbu    [expr {round($halo * $dbu)}]
set macro_count 0
set macro_area  0.0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    set macro_area [expr {$macro_area + double([$box getDX] + 2 * $halo_dbu) * ([$box getDY] + 2 * $halo_dbu) / $dbu / $dbu}]
    incr macro_count
  }
}
if {$macro_count != 12} {
  fail "$macro_count macros found, the free area assumes 12"
}
set free_area [expr {$core_area - $macro_area}]

# ------------------------------------------------------------------------------
# Standard cells
# ------------------------------------------------------------------------------

# Fillers and decaps are CORE SPACER in this library. Ties and antenna
# diodes take row space like logic, so they count.
set cell_count 0
set cell_area  0.0
set left_out   0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set type   [$master getType]
  if {![string match CORE* $type]} {
    continue
  }
  if {$type in {CORE_SPACER CORE_WELLTAP CORE_ENDCAP} \
        || [string match sg13g2_fill* [$master getName]] || [string match sg13g2_decap* [$master getName]]} {
    incr left_out
    continue
  }
  set cell_area [expr {$cell_area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  incr cell_count
}
if {!$cell_count} {
  fail "no standard cells found"
}

# ------------------------------------------------------------------------------
# Result
# ------------------------------------------------------------------------------

set utilization [expr {100.0 * $cell_area / $free_area}]
puts [format "database     %s" $odb]
puts [format "core L       %10.0f um2" $core_area]
puts [format "SRAMs, halos %10.0f um2  (%d macros, %g um halo)" $macro_area $macro_count $halo]
puts [format "free area    %10.0f um2" $free_area]
puts [format "cell area    %10.0f um2  (%d cells, %d fillers and decaps left out)" $cell_area $cell_count $left_out]
puts [format "utilization  %10.2f %%   (limit %g%%)" $utilization $limit]

if {$utilization > $limit} {
  fail [format "%.2f%% of the free area (%.0f of %.0f um2), limit %g%%" $utilization $cell_area $free_area $limit]
}
puts [format "PASS %s: %.2f%% of the free area, limit %g%%" $name $utilization $limit]
