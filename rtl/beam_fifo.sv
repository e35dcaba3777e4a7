// ============================================================================
// beam_fifo.sv -- Gray-pointer FIFO from beam_clk to clk
// ============================================================================

module beam_fifo (
  input  logic        wr_clk,
  input  logic        wr_rst_n,
  input  logic        wr_push,
  input  logic [65:0] wr_data,
  input  logic        rd_clk,
  input  logic        rd_rst_n,
  input  logic        rd_pop,
  output logic        rd_empty,
  output logic [65:0] rd_data
);

  logic [7:0][65:0] entry;

  logic [3:0]       wr_bin;
  logic [3:0]       wr_bin_next;
  logic [3:0]       wr_gray;
  logic [3:0]       rd_gray_wr;
  logic             wr_full;
  logic             wr_accept;

  logic [3:0]       rd_bin;
  logic [3:0]       rd_bin_next;
  logic [3:0]       rd_gray;
  logic [3:0]       wr_gray_rd;
  logic             rd_accept;

  // --------------------------------------------------------------------------
  // Write side
  // --------------------------------------------------------------------------

  sync_2ff #(.WIDTH(4)) u_rd_gray_sync (
    .clk   (wr_clk),
    .rst_n (wr_rst_n),
    .d     (rd_gray),
    .q     (rd_gray_wr)
  );

  // A push into a full FIFO is dropped and leaves the pointers as they are.
  assign wr_full     = (wr_gray == {~rd_gray_wr[3:2], rd_gray_wr[1:0]});
  assign wr_accept   = wr_push & ~wr_full;
  assign wr_bin_next = wr_bin + {3'd0, wr_accept};

  always_ff @(posedge wr_clk or negedge wr_rst_n) begin
    if (!wr_rst_n) begin
      wr_bin  <= 4'd0;
      wr_gray <= 4'd0;
      entry   <= '0;
    end else begin
      wr_bin  <= wr_bin_next;
      wr_gray <= wr_bin_next ^ {1'b0, wr_bin_next[3:1]};
      if (wr_accept) begin
        entry[wr_bin[2:0]] <= wr_data;
      end
    end
  end

  // --------------------------------------------------------------------------
  // Read side
  // --------------------------------------------------------------------------

  sync_2ff #(.WIDTH(4)) u_wr_gray_sync (
    .clk   (rd_clk),
    .rst_n (rd_rst_n),
    .d     (wr_gray),
    .q     (wr_gray_rd)
  );

  assign rd_empty    = (rd_gray == wr_gray_rd);
  assign rd_accept   = rd_pop & ~rd_empty;
  assign rd_bin_next = rd_bin + {3'd0, rd_accept};
  assign rd_data     = entry[rd_bin[2:0]];

  always_ff @(posedge rd_clk or negedge rd_rst_n) begin
    if (!rd_rst_n) begin
      rd_bin  <= 4'd0;
      rd_gray <= 4'd0;
    end else begin
      rd_bin  <= rd_bin_next;
      rd_gray <= rd_bin_next ^ {1'b0, rd_bin_next[3:1]};
    end
  end

endmodule
