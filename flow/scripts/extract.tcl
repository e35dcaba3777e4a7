# ==============================================================================
# extract.tcl -- parasitics extracted as sign-off extracts them
# ==============================================================================

# The kit's extraction rules, with the cut resistances that sign-off gives
# them. The SPEF is read back, since the timer does not take the extracted
# parasitics from the database.
set rcx_rules $::env(PDK_ROOT)/ihp-sg13g2/libs.tech/librelane/openrcx/IHP_rcx_patterns.rules
set cut_ohms  {Cont 22.0 Via1 20.0 Via2 20.0 Via3 20.0 Via4 20.0 TopVia1 4.0 TopVia2 2.2}

proc extract {name} {
  global rcx_rules cut_ohms build_dir
  dict for {layer ohms} $cut_ohms {
    [[ord::get_db_tech] findLayer $layer] setResistance $ohms
  }
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $rcx_rules
  write_spef $build_dir/$name.spef
  read_spef $build_dir/$name.spef
}
