# ==============================================================================
# crc_access.tcl -- the router's access points of every cell (scratch session)
# ==============================================================================
#
# Started by crc_eco.tcl on a copy of its database. The router's pin access
# writes its state back to the database and takes the wires with it, so it
# runs here, apart from the ECO's database. For each master and orientation,
# the access points of the most common set among its cells, one line each:
# master, orientation, pin, x and y relative to the cell's lower left corner.
#
#   ACCESS_ODB  database to read
#   ACCESS_OUT  access points (out)

set_thread_count 8
read_db $::env(ACCESS_ODB)
set_routing_layers -signal Metal2-Metal5 -clock Metal4-Metal5
pin_access

set block [ord::get_db_block]
set votes {}
foreach inst [$block getInsts] {
  set points {}
  foreach iterm [$inst getITerms] {
    foreach ap [$iterm getPrefAccessPoints] {
      lappend points [list [[$iterm getMTerm] getName] {*}[$ap getPoint]]
    }
  }
  if {[llength $points]} {
    dict incr votes [list [[$inst getMaster] getName] [$inst getOrient] [lsort $points]]
  }
}
set best {}
dict for {key count} $votes {
  lassign $key master orient points
  if {![dict exists $best "$master $orient"] || $count > [lindex [dict get $best "$master $orient"] 0]} {
    dict set best "$master $orient" [list $count $points]
  }
}
set channel [open $::env(ACCESS_OUT) w]
dict for {key value} $best {
  foreach point [lindex $value 1] {
    puts $channel [list {*}$key {*}$point]
  }
}
close $channel
puts "access points of [dict size $best] masters and orientations written"
