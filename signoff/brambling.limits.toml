# ==============================================================================
# brambling.limits.toml  --  specification limits for the brambling chip
# ==============================================================================

kind  = "block"
kit   = "ihp-sg13g2"
# twice the first synthesis at 1,536 emitters (about 43,000 logic cells)
cells = 86000

[limits]
# 2% at 1.25 times the virus power, held at the simulated power
ir_drop_pct = 1.6

[routing]
top_layer        = "Metal5"
top_supply_layer = "TopMetal2"

[decks]
density = true

# ------------------------------------------------------------------------------
# Clocks
# ------------------------------------------------------------------------------

[[timing.clock]]
name           = "clk"
modes          = ["func"]
period_ns      = 10.0
uncertainty_ns = [0.05, 0.3]

[[timing.clock]]
name           = "beam_clk"
modes          = ["func"]
period_ns      = 20.0
uncertainty_ns = [0.05, 0.6]

[[timing.clock]]
name           = "spi_sclk"
modes          = ["func"]
period_ns      = 100.0
uncertainty_ns = [0.05, 3.0]

[[timing.clock]]
name           = "drv_clk"
modes          = ["func"]
period_ns      = 10.0
uncertainty_ns = [0.05, 0.3]

# scan shift runs every flop from the clk pad
[[timing.clock]]
name           = "*"
modes          = ["shift"]
period_ns      = 40.0
uncertainty_ns = [0.05, 0.3]

# ------------------------------------------------------------------------------
# Ports
# ------------------------------------------------------------------------------

[[timing.port]]
name     = "beam_*"
modes    = ["func"]
input_ns = [1.0, 9.0]
against  = "pin"

[[timing.port]]
name      = "drv_*"
modes     = ["func"]
output_ns = [0.0, 4.5]
against   = "pin"

[[timing.port]]
name      = "spi_*"
modes     = ["func"]
input_ns  = [0.0, 40.0]
output_ns = [0.0, 35.0]
against   = "pin"

[[timing.port]]
name    = "*"
modes   = ["func"]
driver  = "sg13g2_buf_4"
load_ff = 10000

# tester timing for scan shift
[[timing.port]]
name      = "*"
modes     = ["shift"]
input_ns  = [5.0, 20.0]
output_ns = [0.0, 10.0]
driver    = "sg13g2_buf_4"
load_ff   = 10000
against   = "pin"

# ------------------------------------------------------------------------------
# Goals
# ------------------------------------------------------------------------------

# beam frame's last pixel to drive frame ready, from the workload run
[[goal]]
figure = "bench_frame_latency_cycles"
max    = 4096

# outline fixed at RTL freeze by the 52% utilization rule
# (die 3110.40 x 3908.52 um)
[[goal]]
figure = "die_area_um2"
max    = 12157061
