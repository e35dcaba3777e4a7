# ==============================================================================
# brambling_spi.toml -- sign-off configuration of release 1.3
# ==============================================================================

include = ["signoff/brambling.limits.toml", "signoff/brambling_common.toml"]
design  = "build/counters/design.json"
patience = 4

# The repaired layout against release 1.2's synthesized patched RTL, which
# this release does not change
[files]
synth = "build/counters/synth.v"
odb   = "build/spi/flow/final.odb"
gds   = "build/spi/flow/final.gds"

# ------------------------------------------------------------------------------
# Release 1.2's layout
# ------------------------------------------------------------------------------

# The two delay cells that leave spi_mosi are the only start cells that
# change place; the delay cell of the spi_miso register's clear is new and
# two gates are resized in place. The supply grid's layers above Metal5 and
# their vias stay.
[frozen]
start  = "build/counters/flow/final.odb"
keep   = ["ports", "pins", "pin_order", "outline", "logic", "placement", "clock_tree"]
layers = ["TopVia1", "TopMetal1", "TopVia2", "TopMetal2"]
except = ["hold32168", "hold32169"]
reason = "release 1.3 repairs the SPI input paths on the routed database of release 1.2; only cells on those paths change"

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

# Brambling specification, section 6: two delay cells removed, one added,
# two gates resized, no start cell moved, and the nets on those cells with
# the held nets that router markers free
[[goal]]
figure = "cells_removed"
max    = 2

[[goal]]
figure = "cells_added"
max    = 1

[[goal]]
figure = "cells_resized"
max    = 2

[[goal]]
figure = "cells_moved"
max    = 0

[[goal]]
figure = "nets_rerouted"
max    = 18
