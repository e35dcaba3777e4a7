// ============================================================================
// reset_ctrl.sv -- chip, pipeline, frame-buffer and receiver resets
// ============================================================================

module reset_ctrl (
  input  logic clk,
  input  logic beam_clk,
  input  logic rst_n,
  input  logic test_mode,
  input  logic rx_reset,
  input  logic core_reset,
  output logic core_rst_n,
  output logic pipe_rst_n,
  output logic fb_rst_n,
  output logic beam_rst_n
);

  logic pipe_release;
  logic fb_release;

  // --------------------------------------------------------------------------
  // Core domain
  // --------------------------------------------------------------------------

  reset_sync u_core_sync (
    .clk        (clk),
    .rst_n      (rst_n),
    .test_mode  (test_mode),
    .rst_sync_n (core_rst_n)
  );

  // Register bits are retimed so every reset net leaves a flop and cannot
  // glitch when one write changes both bits.
  always_ff @(posedge clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      pipe_release <= 1'b0;
      fb_release   <= 1'b0;
    end else begin
      pipe_release <= ~core_reset;
      fb_release   <= ~(core_reset | rx_reset);
    end
  end

  assign pipe_rst_n = test_mode ? rst_n : pipe_release;
  assign fb_rst_n   = test_mode ? rst_n : fb_release;

  // --------------------------------------------------------------------------
  // Beam domain
  // --------------------------------------------------------------------------

  // The receiver reset is released from the frame-buffer reset, so the read
  // side of the beam FIFO always leaves reset before the write side.
  reset_sync u_beam_sync (
    .clk        (beam_clk),
    .rst_n      (fb_rst_n),
    .test_mode  (test_mode),
    .rst_sync_n (beam_rst_n)
  );

endmodule
