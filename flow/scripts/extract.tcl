# ==============================================================================
# extract.tcl -- parasitics extracted as sign-off extracts them
# ==============================================================================

# The kit's extraction rules, with the cut resistances that sign-off gives
# them. The extraction runs in a session of its own on a copy of the
# database: it rewrites the routed wires for its own use, and the router then
# stopped on non-orthogonal wires (DRT-1010) in the same session.
proc extract {name} {
  global build_dir flow_dir
  set copy $build_dir/${name}_extraction.odb
  write_db $copy
  if {[catch {exec env EXTRACT_ODB=$copy EXTRACT_SPEF=$build_dir/$name.spef \
                openroad -no_init -no_splash -exit -threads 4 $flow_dir/scripts/extract_spef.tcl \
                >& $build_dir/logs/extract_$name.log} message]} {
    utl::error FLW 70 "extraction $name failed, see $build_dir/logs/extract_$name.log: $message"
  }
  file delete $copy
  read_spef $build_dir/$name.spef
}
