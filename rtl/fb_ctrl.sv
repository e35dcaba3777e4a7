// ============================================================================
// fb_ctrl.sv -- frame-buffer writes and frame half select
// ============================================================================

module fb_ctrl (
  input  logic        clk,
  input  logic        fb_rst_n,
  input  logic        pipe_rst_n,
  input  logic        fifo_empty,
  input  logic [65:0] fifo_data,
  output logic        fifo_pop,
  input  logic        restart_toggle,
  output logic        write_next,
  output logic [3:0]  write_en,
  output logic [8:0]  write_addr,
  output logic [63:0] write_data,
  output logic        read_half,
  output logic        frame_done,
  output logic        sync_restart
);

  localparam logic [9:0] LAST_WORD = 10'd1023;

  logic        word_valid;
  logic [65:0] word;
  logic        word_first;
  logic        word_last;
  logic [9:0]  word_number;
  logic        word_taken;
  logic        complete;
  logic [9:0]  count;
  logic        in_frame;
  logic        write_half;

  logic        restart_clk;
  logic        restart_seen;

  // --------------------------------------------------------------------------
  // FIFO read
  // --------------------------------------------------------------------------

  // A word is held through its write cycle, so words are popped at most every
  // other cycle. The registered word is the lanes' stall for that write cycle.
  assign fifo_pop   = ~fifo_empty & ~word_valid;
  assign write_next = word_valid;
  assign write_data = word[63:0];

  always_ff @(posedge clk or negedge fb_rst_n) begin
    if (!fb_rst_n) begin
      word_valid <= 1'b0;
      word       <= '0;
    end else begin
      word_valid <= fifo_pop;
      if (fifo_pop) begin
        word <= fifo_data;
      end
    end
  end

  // --------------------------------------------------------------------------
  // Word placement
  // --------------------------------------------------------------------------

  // Words are placed only from a first word on, and a frame whose last word
  // is not word 1,023 lost a word at a full FIFO and is not completed.
  assign word_first  = word[64];
  assign word_last   = word[65];
  assign word_number = word_first ? 10'd0 : count;
  assign word_taken  = word_valid & (word_first | in_frame);
  assign complete    = word_taken & word_last & (word_number == LAST_WORD);

  always_ff @(posedge clk or negedge fb_rst_n) begin
    if (!fb_rst_n) begin
      count      <= 10'd0;
      in_frame   <= 1'b0;
      write_en   <= 4'd0;
      write_addr <= 9'd0;
      frame_done <= 1'b0;
    end else begin
      if (word_valid) begin
        count    <= word_number + 10'd1;
        in_frame <= (word_first | in_frame) & ~word_last;
      end
      for (int b = 0; b < 4; b++) begin
        write_en[b] <= word_taken & ({word_number[4], word_number[0]} == 2'(b));
      end
      write_addr <= {write_half, word_number[9:5], word_number[3:1]};
      frame_done <= complete;
    end
  end

  // --------------------------------------------------------------------------
  // Frame half
  // --------------------------------------------------------------------------

  // The half is cleared by the pipeline reset only. A receiver reset alone then
  // keeps writing the half that the lanes do not read.
  always_ff @(posedge clk or negedge pipe_rst_n) begin
    if (!pipe_rst_n) begin
      write_half <= 1'b0;
    end else begin
      write_half <= write_half ^ complete;
    end
  end

  assign read_half = ~write_half;

  // --------------------------------------------------------------------------
  // Restart events
  // --------------------------------------------------------------------------

  sync_2ff #(.WIDTH(1)) u_restart_sync (
    .clk   (clk),
    .rst_n (fb_rst_n),
    .d     (restart_toggle),
    .q     (restart_clk)
  );

  always_ff @(posedge clk or negedge fb_rst_n) begin
    if (!fb_rst_n) begin
      restart_seen <= 1'b0;
      sync_restart <= 1'b0;
    end else begin
      restart_seen <= restart_clk;
      sync_restart <= restart_clk ^ restart_seen;
    end
  end

endmodule
