# ==============================================================================
# brambling_shift.sdc -- scan shift and capture constraints
# ==============================================================================

set_units -time ns -capacitance pF

# ------------------------------------------------------------------------------
# Tester clock clk
# ------------------------------------------------------------------------------

create_clock -name clk -period 40.000 [get_ports clk]
set_clock_uncertainty -setup 0.300 [get_clocks clk]
set_clock_uncertainty -hold  0.050 [get_clocks clk]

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

# Test mode switches every clock mux to clk and bypasses the reset
# synchronizers, so the whole chip runs on the tester clock. scan_en stays
# free, so that shift and capture paths are both timed.
set_case_analysis 1 [get_ports test_mode]

# The tester keeps the reset released through shift and capture. A release
# 5 to 20 ns after the clock could not meet recovery at the falling-edge
# flops, and the functional mode times rst_n with its own bound.
set_case_analysis 1 [get_ports rst_n]

# ------------------------------------------------------------------------------
# Derates
# ------------------------------------------------------------------------------

set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late  1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late  1.05 -net_delay

# ------------------------------------------------------------------------------
# Tester drivers and loads
# ------------------------------------------------------------------------------

set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 10.000 [all_outputs]

# ------------------------------------------------------------------------------
# Tester inputs
# ------------------------------------------------------------------------------

set tester_inputs [get_ports {scan_en beam_clk beam_sync beam_data[*] spi_sclk spi_cs_n spi_mosi}]
set_input_delay -clock clk -max 20.000 $tester_inputs
set_input_delay -clock clk -min  5.000 $tester_inputs

# ------------------------------------------------------------------------------
# Tester outputs
# ------------------------------------------------------------------------------

set tester_outputs [get_ports {drv_sync drv_latch drv_data[*]}]
set_output_delay -clock clk -max 10.000 $tester_outputs
set_output_delay -clock clk -min  0.000 $tester_outputs

# spi_miso leaves a falling-edge register, so the tester strobes it against
# the falling edge.
set_output_delay -clock clk -clock_fall -max 10.000 [get_ports spi_miso]
set_output_delay -clock clk -clock_fall -min  0.000 [get_ports spi_miso]
