// ============================================================================
// playback_state.sv -- next-state register and driver-link shift register
// ============================================================================

module playback_state
  import brambling_pkg::*;
(
  input  logic             clk,
  input  logic             core_rst_n,

  input  logic [1:0]       set_valid,
  input  logic [1:0][10:0] set_emitter,
  input  logic [1:0]       clear_valid,
  input  logic [1:0][10:0] clear_emitter,

  input  logic             load,
  output logic [31:0]      drv_data
);

  localparam int ROWS = SLOT_WORDS;

  // --------------------------------------------------------------------------
  // Event predecode
  // --------------------------------------------------------------------------

  // Each event is split into a row (emitter[10:5], one driver-link word) and
  // a column (emitter[4:0]), so every state bit needs one AND-OR per kind.
  logic [1:0][ROWS-1:0] set_row;
  logic [1:0][ROWS-1:0] clear_row;
  logic [1:0][31:0]     set_column;
  logic [1:0][31:0]     clear_column;

  for (genvar j = 0; j < 2; j++) begin : g_event
    for (genvar r = 0; r < ROWS; r++) begin : g_row
      assign set_row[j][r]   = set_valid[j] & (set_emitter[j][10:5] == 6'(r));
      assign clear_row[j][r] = clear_valid[j] & (clear_emitter[j][10:5] == 6'(r));
    end
    for (genvar c = 0; c < 32; c++) begin : g_column
      assign set_column[j][c]   = (set_emitter[j][4:0] == 5'(c));
      assign clear_column[j][c] = (clear_emitter[j][4:0] == 5'(c));
    end
  end

  logic [EMITTERS-1:0] set_mask;
  logic [EMITTERS-1:0] clear_mask;

  for (genvar n = 0; n < EMITTERS; n++) begin : g_bit
    assign set_mask[n]   = (set_row[0][n/32] & set_column[0][n%32]) | (set_row[1][n/32] & set_column[1][n%32]);
    assign clear_mask[n] = (clear_row[0][n/32] & clear_column[0][n%32]) | (clear_row[1][n/32] & clear_column[1][n%32]);
  end

  // --------------------------------------------------------------------------
  // Next state
  // --------------------------------------------------------------------------

  logic [EMITTERS-1:0] state;

  always_ff @(posedge clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      state <= '0;
    end else begin
      state <= (state | set_mask) & ~clear_mask;
    end
  end

  // --------------------------------------------------------------------------
  // Output shift register
  // --------------------------------------------------------------------------

  // The low word of the shift register is the pad register itself.
  logic [EMITTERS-1:0] stream;

  always_ff @(posedge clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      stream <= '0;
    end else if (load) begin
      stream <= state;
    end else begin
      stream <= {32'd0, stream[EMITTERS-1:32]};
    end
  end

  assign drv_data = stream[31:0];

endmodule
