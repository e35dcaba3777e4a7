// ============================================================================
// sram_512x64.sv -- 512 x 64 single-port SRAM with registered output
// ============================================================================

module sram_512x64 (
  input  logic        clk,
  input  logic        hold,
  input  logic        en,
  input  logic        we,
  input  logic [8:0]  addr,
  input  logic [63:0] wdata,
  input  logic [63:0] wmask,
  output logic [63:0] rdata
);

  logic        macro_enable;
  logic        macro_read;
  logic [63:0] macro_dout;
  logic        read_pending;
  logic        rdata_clk;

  assign macro_enable = en & ~hold;
  assign macro_read   = en & ~we;

  // --------------------------------------------------------------------------
  // Macro
  // --------------------------------------------------------------------------

  (* keep *)
  RM_IHPSG13_1P_512x64_c2_bm_bist u_macro (
    .A_CLK       (clk),
    .A_MEN       (macro_enable),
    .A_WEN       (we),
    .A_REN       (macro_read),
    .A_ADDR      (addr),
    .A_DIN       (wdata),
    .A_DLY       (1'b1),
    .A_DOUT      (macro_dout),
    .A_BM        (wmask),
    .A_BIST_CLK  (1'b0),
    .A_BIST_EN   (1'b0),
    .A_BIST_MEN  (1'b0),
    .A_BIST_WEN  (1'b0),
    .A_BIST_REN  (1'b0),
    .A_BIST_ADDR (9'd0),
    .A_BIST_DIN  (64'd0),
    .A_BIST_BM   (64'd0)
  );

  // --------------------------------------------------------------------------
  // Output register
  // --------------------------------------------------------------------------

  always_ff @(posedge clk) begin
    read_pending <= macro_read & ~hold;
  end

  // The output flops are clocked only in the cycle after a read, so the macro
  // output reaches their D pins through no logic. Scan shift opens the gate
  // through hold, because the wrapper has no test_mode pin.
  clock_gate u_rdata_gate (
    .clk         (clk),
    .enable      (read_pending),
    .test_enable (hold),
    .gated_clk   (rdata_clk)
  );

  always_ff @(posedge rdata_clk) begin
    rdata <= macro_dout;
  end

endmodule
