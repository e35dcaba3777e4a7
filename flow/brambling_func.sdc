# ==============================================================================
# brambling_func.sdc -- functional mode constraints
# ==============================================================================

set_units -time ns -capacitance pF

# ------------------------------------------------------------------------------
# Core clock clk
# ------------------------------------------------------------------------------

create_clock -name clk -period 10.000 [get_ports clk]
set_clock_uncertainty -setup 0.300 [get_clocks clk]
set_clock_uncertainty -hold  0.050 [get_clocks clk]

# ------------------------------------------------------------------------------
# Beam link clock beam_clk
# ------------------------------------------------------------------------------

create_clock -name beam_clk -period 20.000 [get_ports beam_clk]
set_clock_uncertainty -setup 0.600 [get_clocks beam_clk]
set_clock_uncertainty -hold  0.050 [get_clocks beam_clk]

# ------------------------------------------------------------------------------
# SPI clock spi_sclk
# ------------------------------------------------------------------------------

create_clock -name spi_sclk -period 100.000 [get_ports spi_sclk]
set_clock_uncertainty -setup 3.000 [get_clocks spi_sclk]
set_clock_uncertainty -hold  0.050 [get_clocks spi_sclk]

# ------------------------------------------------------------------------------
# Forwarded driver clock drv_clk
# ------------------------------------------------------------------------------

create_generated_clock -name drv_clk -source [get_ports clk] -divide_by 1 [get_ports drv_clk]
set_clock_uncertainty -setup 0.300 [get_clocks drv_clk]
set_clock_uncertainty -hold  0.050 [get_clocks drv_clk]

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# ------------------------------------------------------------------------------
# Mode
# ------------------------------------------------------------------------------

# Functional mode holds test_mode low, so the clock muxes pass the pad clocks
# and the reset synchronizers stay in the reset path.
set_case_analysis 0 [get_ports test_mode]

# Scan enable is low outside shift, so no scan path is timed between domains.
set_case_analysis 0 [get_ports scan_en]

# With scan_en held low a scan flop's SCD input selects nothing, which the
# timer does not derive from the case analysis: it would time each chain's
# hops between domains. The scan data checks are disabled in this mode, and
# the shift mode times those paths.
set_disable_timing -from CLK -to SCD [get_lib_cells {*/sg13g2_sdfrbpq_1 */sg13g2_sdfrbpq_2}]

# ------------------------------------------------------------------------------
# Derates
# ------------------------------------------------------------------------------

set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late  1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late  1.05 -net_delay

# ------------------------------------------------------------------------------
# Board drivers and loads
# ------------------------------------------------------------------------------

set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 10.000 [all_outputs]

# ------------------------------------------------------------------------------
# Beam link
# ------------------------------------------------------------------------------

set beam_inputs [get_ports {beam_sync beam_data[*]}]
set_input_delay -clock beam_clk -max 9.000 $beam_inputs
set_input_delay -clock beam_clk -min 1.000 $beam_inputs

# ------------------------------------------------------------------------------
# Driver link
# ------------------------------------------------------------------------------

set driver_outputs [get_ports {drv_sync drv_latch drv_data[*]}]
set_output_delay -clock drv_clk -max 4.500 $driver_outputs
set_output_delay -clock drv_clk -min 0.000 $driver_outputs

# ------------------------------------------------------------------------------
# SPI, mode 0
# ------------------------------------------------------------------------------

# A mode-0 host changes spi_mosi after the falling edge of spi_sclk, and
# spi_cs_n while spi_sclk is low, so both are taken from the falling edge.
# spi_cs_n leads the first rising edge by half a period, and the 40 ns of
# the SPI input budget time it as if it led by 10 ns.
set spi_inputs [get_ports {spi_cs_n spi_mosi}]
set_input_delay -clock spi_sclk -clock_fall -max 40.000 $spi_inputs
set_input_delay -clock spi_sclk -clock_fall -min  0.000 $spi_inputs

set_output_delay -clock spi_sclk -max 35.000 [get_ports spi_miso]
set_output_delay -clock spi_sclk -min  0.000 [get_ports spi_miso]

# ------------------------------------------------------------------------------
# Reset
# ------------------------------------------------------------------------------

# rst_n is asynchronous to every clock. Its release is bounded to one core
# cycle from the pad, and hold is not checked because the synchronizers
# absorb the arrival.
set_max_delay 10.000 -ignore_clock_latency -from [get_ports rst_n]
set_false_path -hold -from [get_ports rst_n]

# ------------------------------------------------------------------------------
# Crossings
# ------------------------------------------------------------------------------

# Beam FIFO pointers and data, and the receiver status, cross into clk through
# Gray pointers and two-flop synchronizers. Bound them to one core cycle so
# that pointer bits cannot skew past a sample.
set_max_delay 10.000 -ignore_clock_latency -from [get_clocks beam_clk] -to [get_clocks clk]
set_false_path -hold -from [get_clocks beam_clk] -to [get_clocks clk]

# Receiver enable and reset leave clk through two-flop synchronizers in the
# beam domain. The same one-cycle bound applies.
set_max_delay 10.000 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks beam_clk]
set_false_path -hold -from [get_clocks clk] -to [get_clocks beam_clk]

# The SPI request toggle is synchronized into clk while the held command,
# address and data stay still, so a one-cycle bound keeps them ahead of it.
set_max_delay 10.000 -ignore_clock_latency -from [get_clocks spi_sclk] -to [get_clocks clk]
set_false_path -hold -from [get_clocks spi_sclk] -to [get_clocks clk]

# Read data is held in clk and loaded into the SPI shift path after the
# acknowledge toggle is synchronized, with the same one-cycle bound.
set_max_delay 10.000 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks spi_sclk]
set_false_path -hold -from [get_clocks clk] -to [get_clocks spi_sclk]
