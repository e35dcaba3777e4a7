# ==============================================================================
# brambling_counters.toml -- sign-off configuration of release 1.2
# ==============================================================================

include = ["signoff/brambling.limits.toml", "signoff/brambling_common.toml"]
design  = "build/counters/design.json"
patience = 4

# The rewired layout against the resynthesized patched RTL
[files]
synth = "build/counters/synth.v"
odb   = "build/counters/flow/final.odb"
gds   = "build/counters/flow/final.gds"

# ------------------------------------------------------------------------------
# Release 1.1's layout
# ------------------------------------------------------------------------------

# A metal-only change: every cell, its place and the fill stay, and so do the
# supply grid's layers above Metal5 and their vias.
[frozen]
start  = "build/eco/flow/final.odb"
keep   = ["ports", "pins", "pin_order", "outline", "placement", "base_layers", "clock_tree"]
layers = ["TopVia1", "TopMetal1", "TopVia2", "TopMetal2"]
reason = "release 1.2 rewires spare cells of release 1.1 in Metal1 to Metal5 and their vias alone"

# ------------------------------------------------------------------------------
# Frame-CRC crossing of release 1.1
# ------------------------------------------------------------------------------

# Synthesis names the held CRC after the receiver's output port.
[[crossing]]
scheme = "qualified"
from   = ["u_core.u_pixel.u_rx.frame_crc"]
to     = ["u_core.u_regs.crc_value"]
reason = "frame CRC held in beam_clk from the frame's last pixel, loaded in clk with the completion that the FIFO's synchronized pointer lets through"

# ------------------------------------------------------------------------------
# ECO size goals
# ------------------------------------------------------------------------------

# No cell is added, removed, moved or resized.
[[goal]]
figure = "cells_added"
max    = 0

[[goal]]
figure = "cells_removed"
max    = 0

[[goal]]
figure = "cells_moved"
max    = 0

[[goal]]
figure = "cells_resized"
max    = 0

# The plan's 16 nets (Brambling specification, section 5.2) and four held
# nets that router markers may free, a quarter more
[[goal]]
figure = "nets_rerouted"
max    = 20
