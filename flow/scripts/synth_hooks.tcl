# ==============================================================================
# synth_hooks.tcl -- clock cells and pads before flattening
# ==============================================================================

# Clock gates and muxes
techmap -map $::env(CLOCK_CELL_MAP) t:clock_gate t:clock_mux
select -assert-none t:clock_gate t:clock_mux

# Pads
setattr -set keep 1 t:sg13g2_IOPad*
