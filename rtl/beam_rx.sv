// ============================================================================
// beam_rx.sv -- beam link capture and frame-buffer word assembly
// ============================================================================

module beam_rx (
  input  logic        beam_clk,
  input  logic        beam_rst_n,
  input  logic        rx_en,
  input  logic        beam_sync,
  input  logic [7:0]  beam_data,
  output logic        push,
  output logic [65:0] push_data,
  output logic        restart_toggle
);

  localparam logic [12:0] LAST_PIXEL = 13'd8191;
  localparam logic [12:0] FIRST_PUSH = 13'd14;

  logic        rx_enabled;
  logic        sync_q;
  logic [7:0]  data_q;

  logic        active;
  logic [12:0] count;
  logic        start;
  logic        accept;
  logic [12:0] pixel;

  logic [55:0] even_held;
  logic [55:0] odd_held;
  logic [63:0] even_next;
  logic [63:0] odd_next;

  // --------------------------------------------------------------------------
  // Pad capture
  // --------------------------------------------------------------------------

  // The enable synchronizer is kept out of the receiver reset, so a beam_sync on
  // the first edge after that reset already sees RX_EN.
  sync_2ff #(.WIDTH(1)) u_rx_en_sync (
    .clk   (beam_clk),
    .rst_n (1'b1),
    .d     (rx_en),
    .q     (rx_enabled)
  );

  always_ff @(posedge beam_clk or negedge beam_rst_n) begin
    if (!beam_rst_n) begin
      sync_q <= 1'b0;
      data_q <= 8'd0;
    end else begin
      sync_q <= beam_sync;
      data_q <= beam_data;
    end
  end

  // --------------------------------------------------------------------------
  // Frame state
  // --------------------------------------------------------------------------

  assign start  = sync_q & rx_enabled;
  assign accept = start | active;
  assign pixel  = start ? 13'd0 : count;

  always_ff @(posedge beam_clk or negedge beam_rst_n) begin
    if (!beam_rst_n) begin
      active         <= 1'b0;
      count          <= 13'd0;
      restart_toggle <= 1'b0;
    end else if (accept) begin
      active         <= (pixel != LAST_PIXEL);
      count          <= pixel + 13'd1;
      restart_toggle <= restart_toggle ^ (start & active);
    end
  end

  // --------------------------------------------------------------------------
  // Word assembly
  // --------------------------------------------------------------------------

  // Even and odd words of a 16-pixel block
  assign even_next = {data_q, even_held};
  assign odd_next  = {data_q, odd_held};

  always_ff @(posedge beam_clk or negedge beam_rst_n) begin
    if (!beam_rst_n) begin
      even_held <= '0;
      odd_held  <= '0;
    end else begin
      if (accept & ~pixel[0]) begin
        even_held <= even_next[63:8];
      end
      if (accept & pixel[0]) begin
        odd_held <= odd_next[63:8];
      end
    end
  end

  // FIFO push
  assign push      = accept & (pixel[3:1] == 3'd7);
  assign push_data = {pixel == LAST_PIXEL, pixel == FIRST_PUSH, pixel[0] ? odd_next : even_next};

endmodule
