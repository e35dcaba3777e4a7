# ==============================================================================
# synth_hooks.tcl -- clock gates and pad cells before flattening
# ==============================================================================

# Clock gates
techmap -map $::env(CLOCK_GATE_MAP) t:clock_gate
select -assert-none t:clock_gate

# Pads
setattr -set keep 1 t:sg13g2_IOPad*
