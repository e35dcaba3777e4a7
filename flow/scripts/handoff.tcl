# ==============================================================================
# handoff.tcl -- abstract, timing model and parasitics of one corner
# ==============================================================================

source $::env(FLOW_DIR)/scripts/setup.tcl
source $flow_dir/scripts/extract.tcl

read_stage final
set ::clock_tree_built 1

set corner $::env(HANDOFF_CORNER)
set views  $build_dir/handoff
file mkdir $views

# Model constraints
# The input driving cell would add its delay to every arc of the timing
# model, so the model is written from a copy of the SDC without it.
set channel [open $flow_dir/brambling_func.sdc]
set lines   [split [read $channel] "\n"]
close $channel
set kept [lsearch -all -inline -not -regexp $lines {^\s*set_driving_cell\s}]
if {[llength $lines] - [llength $kept] != 1} {
  utl::error FLW 80 "brambling_func.sdc: expected one set_driving_cell line, found [expr {[llength $lines] - [llength $kept]}]"
}
set model_sdc $build_dir/handoff_func_$corner.sdc
set channel [open $model_sdc w]
puts -nonewline $channel [join $kept "\n"]
close $channel
read_constraints $model_sdc

# Parasitics at sign-off's scale
# The sign-off command scales the capacitance of one extraction for each
# corner in the C_UNIT line, and the hand-off SPEF carries the same scale.
extract handoff_$corner
set nominal $build_dir/handoff_$corner.spef
set channel [open $nominal]
set header  [read $channel 4000]
close $channel
if {![regexp -line {^\*C_UNIT 1 PF$} $header]} {
  utl::error FLW 81 "$nominal: no '*C_UNIT 1 PF' line to scale"
}
set scale [dict get $corner_scale $corner]
exec sed -e "1,40s/^\\*C_UNIT 1 PF\$/*C_UNIT $scale PF/" $nominal > $views/brambling_$corner.spef
read_spef $views/brambling_$corner.spef
file delete $nominal
puts "parasitics $corner: capacitance scaled by $scale"

write_timing_model -scene $corner -library_name brambling_$corner $views/brambling_$corner.lib

if {$corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $views/brambling.lef
  write_verilog -remove_cells {sg13g2_fill_1 sg13g2_fill_2 bondpad_70x70} $views/brambling.v
  file copy -force $flow_dir/brambling_func.sdc $views/brambling_func.sdc
  file copy -force $flow_dir/brambling_shift.sdc $views/brambling_shift.sdc
}
