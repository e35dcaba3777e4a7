// =============================================================================
// clock_gate_map.v -- clock gate onto the scan-enabled ICG cell
// =============================================================================

module clock_gate (
  input  clk,
  input  enable,
  input  test_enable,
  output gated_clk
);

  sg13g2_slgcp_1 _TECHMAP_REPLACE_ (
    .CLK  (clk),
    .GATE (enable),
    .SCE  (test_enable),
    .GCLK (gated_clk)
  );

endmodule
