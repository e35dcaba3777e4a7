// =============================================================================
// clock_cells_map.v -- clock gates and muxes onto library cells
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

module clock_mux (
  input  clk0,
  input  clk1,
  input  select,
  output clk_out
);

  sg13g2_mux2_2 _TECHMAP_REPLACE_ (
    .A0 (clk0),
    .A1 (clk1),
    .S  (select),
    .X  (clk_out)
  );

endmodule
