# ==============================================================================
# crc_check.tcl -- the router's checker on the whole die (scratch session)
# ==============================================================================
#
# Started by crc_route.tcl on a copy of its database after a clean held
# pass. The detailed router keeps the design that it read at its first
# check in a session, so a later check in the routing stage's own session
# judges stale wiring: after the repair round it reported 183 markers on
# nets that the passes had rerouted, and a fresh session found none on the
# same wiring (run m5-08). Each check therefore runs here, in a session of
# its own, as sign-off's routing check runs it.
#
#   CHECK_ODB     database to read
#   CHECK_REPORT  the checker's markers (out)
#   CHECK_COUNT   the number of markers that the checker made (out)

set_thread_count 8
read_db $::env(CHECK_ODB)
set block [ord::get_db_block]
set die [$block getDieArea]
drt::check_drc -box [list [$die xMin] [$die yMin] [$die xMax] [$die yMax]] -output_file $::env(CHECK_REPORT) \
  -marker_name whole_die
set category [$block findMarkerCategory whole_die]
if {$category eq "NULL"} {
  utl::error FLW 145 "the checker made no marker category"
}
set channel [open $::env(CHECK_COUNT) w]
puts $channel [$category getMarkerCount]
close $channel
