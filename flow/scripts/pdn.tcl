# ==============================================================================
# pdn.tcl -- core ring, straps and SRAM grid
# ==============================================================================

source $::env(FLOW_DIR)/scripts/setup.tcl

read_stage scan

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

# ------------------------------------------------------------------------------
# Supply connections
# ------------------------------------------------------------------------------

add_global_connection -net VDD   -pin_pattern {^VDD$}       -power
add_global_connection -net VSS   -pin_pattern {^VSS$}       -ground
add_global_connection -net VDD   -pin_pattern {^VDD!$}      -power
add_global_connection -net VDD   -pin_pattern {^VDDARRAY!$} -power
add_global_connection -net VSS   -pin_pattern {^VSS!$}      -ground
add_global_connection -net VDD   -pin_pattern {^vdd$}       -power
add_global_connection -net VSS   -pin_pattern {^vss$}       -ground
add_global_connection -net IOVDD -pin_pattern {^iovdd$}     -power
add_global_connection -net IOVSS -pin_pattern {^iovss$}     -ground
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

# ------------------------------------------------------------------------------
# Core grid
# ------------------------------------------------------------------------------

# The notch is the Metal1 obstruction that the floorplan left.
set core    [$block getCoreArea]
set core_x0 [expr {[$core xMin] / double($dbu)}]
set core_y0 [expr {[$core yMin] / double($dbu)}]
set core_x1 [expr {[$core xMax] / double($dbu)}]
foreach obstruction [$block getObstructions] {
  set box [$obstruction getBBox]
  if {[[$box getTechLayer] getName] eq "Metal1"} {
    set notch_x [expr {[$box xMax] / double($dbu)}]
    set notch_y [expr {[$box yMin] / double($dbu) - 1}]
  }
}

# pdngen rings and straps only a rectangle. TopMetal obstructions over the
# notch, 50 um back from its inner edges, cut the ring and the straps there,
# and a pair of 10 um straps along each inner edge closes the ring round the L.
set tech      [ord::get_db_tech]
set die       [$block getDieArea]
set ring_band 50
set notch_obstructions {}
foreach layer {TopMetal1 TopMetal2} {
  lappend notch_obstructions [odb::dbObstruction_create $block [$tech findLayer $layer] \
    [$die xMin] [expr {round(($notch_y + $ring_band) * $dbu)}] \
    [expr {round(($notch_x - $ring_band) * $dbu)}] [$die yMax]]
}

define_pdn_grid -name core -voltage_domains CORE
add_pdn_ring -grid core -layers {TopMetal1 TopMetal2} -widths 10.0 -spacings 5.0 \
  -core_offsets 5.0 -connect_to_pads
add_pdn_stripe -grid core -layer TopMetal1 -width 10.0 -spacing 5.0 -pitch 100.0 \
  -offset [expr {$notch_x - $core_x0 - 25}] -number_of_straps 2 -extend_to_core_ring
add_pdn_stripe -grid core -layer TopMetal2 -width 10.0 -spacing 5.0 -pitch 100.0 \
  -offset [expr {$notch_y - $core_y0 + 10}] -number_of_straps 2 -extend_to_core_ring

# Straps run as power and ground pairs every 75.6 um, set off so that none
# comes within 18 um of the inner ring legs. The ring legs along the notch's
# east edge also feed the rows of the spine. The Metal5 pairs lie inside rows,
# clear of the Metal1 rails, so that the rails' via stacks pass beside them.
set pitch   75.60
set spacing 10.00
set offset_x [expr {fmod($notch_x - $core_x0 - 17.5 - $pitch / 2, $pitch) - 6.1}]
set offset_y [expr {fmod($notch_y - $core_y0 + 17.5 - $pitch / 2, $pitch) - 6.1}]

add_pdn_stripe -grid core -layer Metal1    -width 0.44 -followpins -extend_to_core_ring
add_pdn_stripe -grid core -layer Metal5    -width 2.00 -spacing 9.34 -pitch $pitch \
  -offset 20.79 -extend_to_core_ring
add_pdn_stripe -grid core -layer TopMetal1 -width 2.20 -spacing $spacing -pitch $pitch \
  -offset $offset_x -extend_to_core_ring
add_pdn_stripe -grid core -layer TopMetal2 -width 2.20 -spacing $spacing -pitch $pitch \
  -offset $offset_y -extend_to_core_ring

# Playback fills the band along the east side and the south-east corner. A
# second set of pairs between the regular ones halves the pitch over the last
# 300 um of the width and the first 300 um of the height.
set playback_band 300
set core_width    [expr {$core_x1 - $core_x0}]
set band_x [expr {$offset_x + $pitch / 2 + $pitch * ceil(($core_width - $playback_band - $offset_x - $pitch / 2) / $pitch)}]
set pairs_x [expr {int(($core_width - $band_x - 2 * 2.20 - $spacing) / $pitch) + 1}]
set pairs_y [expr {int(($playback_band - $offset_y - $pitch / 2) / $pitch) + 1}]

add_pdn_stripe -grid core -layer TopMetal1 -width 2.20 -spacing $spacing -pitch $pitch \
  -offset $band_x -number_of_straps [expr {2 * $pairs_x}] -extend_to_core_ring
add_pdn_stripe -grid core -layer TopMetal2 -width 2.20 -spacing $spacing -pitch $pitch \
  -offset [expr {$offset_y + $pitch / 2}] -number_of_straps [expr {2 * $pairs_y}] -extend_to_core_ring

# Five cuts a rail, as under the 2.2 um straps: full-width stacks under the
# 10 um ring legs took 40% of the spine's Metal2 and Metal4 tracks.
add_pdn_connect -grid core -layers {Metal1 TopMetal1} -max_columns 5
add_pdn_connect -grid core -layers {Metal5 TopMetal1}
add_pdn_connect -grid core -layers {TopMetal1 TopMetal2}

# ------------------------------------------------------------------------------
# SRAM grid
# ------------------------------------------------------------------------------

# The SRAMs bring VDD!, VDDARRAY! and VSS! up as upright Metal4 lines. Metal5
# lines across each macro pick them up and reach the TopMetal1 straps.
define_pdn_grid -name sram -macro -cells $sram_masters -voltage_domains CORE \
  -grid_over_boundary -halo {20 20 20 20}
add_pdn_stripe -grid sram -layer Metal5 -width 3.00 -pitch 30.00 -offset 10.00
add_pdn_connect -grid sram -layers {Metal4 Metal5}
add_pdn_connect -grid sram -layers {Metal5 TopMetal1}

pdngen

foreach obstruction $notch_obstructions {
  odb::dbObstruction_destroy $obstruction
}

# ------------------------------------------------------------------------------
# Checks
# ------------------------------------------------------------------------------

check_supplies

check_power_grid -net VDD -dont_require_terminals -floorplanning
check_power_grid -net VSS -dont_require_terminals -floorplanning

write_stage pdn
