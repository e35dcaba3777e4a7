# ==============================================================================
# handoff.tcl -- abstract, timing model and parasitics of one corner
# ==============================================================================

source $::env(FLOW_DIR)/scripts/setup.tcl

read_stage final
set ::clock_tree_built 1
read_constraints $flow_dir/brambling_func.sdc

set corner $::env(HANDOFF_CORNER)
set views  $build_dir/handoff
file mkdir $views

# One corner a session: with both loaded, a timing model of the fast corner
# takes the slow corner's clock-to-output delays.
set rules $platform_dir/rcx_patterns.rules
extract_parasitics -ext_model_file $rules
write_spef $views/brambling_$corner.spef
write_timing_model -scene $corner -library_name brambling_$corner $views/brambling_$corner.lib

if {$corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $views/brambling.lef
  write_verilog -remove_cells {sg13g2_fill_1 sg13g2_fill_2 bondpad_70x70} $views/brambling.v
  file copy -force $flow_dir/brambling_func.sdc $views/brambling_func.sdc
  file copy -force $flow_dir/brambling_shift.sdc $views/brambling_shift.sdc
}
