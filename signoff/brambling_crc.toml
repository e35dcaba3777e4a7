# ==============================================================================
# brambling_crc.toml -- sign-off configuration of release 1.1 (frame CRC)
# ==============================================================================

include = ["signoff/brambling.limits.toml", "signoff/brambling_common.toml"]
design  = "build/eco/design.json"
patience = 4

# The ECO's layout against the resynthesized patched RTL
[files]
synth = "build/eco/synth.v"
odb   = "build/eco/flow/final.odb"
gds   = "build/eco/flow/final.gds"

# ------------------------------------------------------------------------------
# Release 1.0's layout
# ------------------------------------------------------------------------------

# The clock tree gains the 96 new flip-flops, the leaf buffers that take
# them where no leaf had room, and the spare flip-flops, whose clocks are
# tied low.
[frozen]
start  = "build/flow/final.odb"
keep   = ["ports", "pins", "pin_order", "outline", "placement", "clock_tree"]
except = ["crc_clock_buffer_*", "u_core.u_pixel.u_rx.crc_sum*", "u_core.u_pixel.u_rx.frame_crc*", "u_core.u_regs.crc_value*",
          "spare_*_flop"]
reason = "release 1.1 is an ECO on the routed database of release 1.0; its clock tree changes only by new sinks, their new leaf buffers and the spare flip-flops"

# ------------------------------------------------------------------------------
# Frame-CRC crossing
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

# Run m5-02's 1,098 cells (patch and spares, Brambling floorplan, section 11)
# and the 802 nets that its first routing stage routed again, each with a
# fifth more for the routing stage's antenna diodes and repair.

[[goal]]
figure = "cells_moved"
max    = 0

[[goal]]
figure = "cells_removed"
max    = 0

[[goal]]
figure = "cells_added"
max    = 1320

[[goal]]
figure = "nets_rerouted"
max    = 1000
