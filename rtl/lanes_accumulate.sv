// ============================================================================
// lanes_accumulate.sv -- pixel select, weighting and lane sums
// ============================================================================

module lanes_accumulate (
  input  logic             clk,
  input  logic             rst_n,
  input  logic [3:0][6:0]  lane_weight,
  input  logic [3:0][1:0]  lane_bank,
  input  logic [3:0][2:0]  lane_byte,
  input  logic             group_close,
  input  logic             group_empty,
  input  logic [3:0][63:0] fb_rdata,
  output logic             result_write,
  output logic [3:0][9:0]  result_luma
);

  // --------------------------------------------------------------------------
  // Read latency match
  // --------------------------------------------------------------------------

  logic [3:0][6:0]  weight_d1;
  logic [3:0][1:0]  bank_d1;
  logic [3:0][2:0]  byte_d1;
  logic             close_d1;
  logic             empty_d1;
  logic [3:0][6:0]  weight_d2;
  logic [3:0][1:0]  bank_d2;
  logic [3:0][2:0]  byte_d2;
  logic             close_d2;
  logic             empty_d2;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      weight_d1 <= '0;
      bank_d1   <= '0;
      byte_d1   <= '0;
      close_d1  <= 1'b0;
      empty_d1  <= 1'b0;
      weight_d2 <= '0;
      bank_d2   <= '0;
      byte_d2   <= '0;
      close_d2  <= 1'b0;
      empty_d2  <= 1'b0;
    end else begin
      weight_d1 <= lane_weight;
      bank_d1   <= lane_bank;
      byte_d1   <= lane_byte;
      close_d1  <= group_close;
      empty_d1  <= group_empty;
      weight_d2 <= weight_d1;
      bank_d2   <= bank_d1;
      byte_d2   <= byte_d1;
      close_d2  <= close_d1;
      empty_d2  <= empty_d1;
    end
  end

  // --------------------------------------------------------------------------
  // Pixel select
  // --------------------------------------------------------------------------

  logic [255:0]     read_bytes;
  logic [3:0][7:0]  pixel;
  logic [3:0][7:0]  pixel_q;
  logic [3:0][6:0]  weight_q;
  logic             close_q;
  logic             empty_q;

  assign read_bytes = fb_rdata;

  always_comb begin
    for (int k = 0; k < 4; k++) begin
      pixel[k] = read_bytes[{bank_d2[k], byte_d2[k], 3'd0} +: 8];
    end
  end

  // A lane without a read takes pixel 0, so a bank output that has never been
  // loaded cannot reach a sum as an unknown in simulation.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pixel_q  <= '0;
      weight_q <= '0;
      close_q  <= 1'b0;
      empty_q  <= 1'b0;
    end else begin
      for (int k = 0; k < 4; k++) begin
        pixel_q[k] <= (weight_d2[k] != 7'd0) ? pixel[k] : 8'd0;
      end
      weight_q <= weight_d2;
      close_q  <= close_d2;
      empty_q  <= empty_d2;
    end
  end

  // --------------------------------------------------------------------------
  // Pixel weighting
  // --------------------------------------------------------------------------

  logic [3:0][14:0] product;
  logic             close_m;
  logic             empty_m;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      product <= '0;
      close_m <= 1'b0;
      empty_m <= 1'b0;
    end else begin
      for (int k = 0; k < 4; k++) begin
        product[k] <= {7'd0, pixel_q[k]} * {8'd0, weight_q[k]};
      end
      close_m <= close_q;
      empty_m <= empty_q;
    end
  end

  // --------------------------------------------------------------------------
  // Sums and luminance
  // --------------------------------------------------------------------------

  // The luminance only tells whether a sum has reached 2^17, so a 17-bit sum
  // with a sticky overflow bit gives the same result as the 24-bit saturating sum.
  for (genvar k = 0; k < 4; k++) begin : g_lane
    logic [16:0] sum;
    logic        over;
    logic [17:0] total;
    logic        over_next;
    logic [9:0]  luma;
    logic [9:0]  closed;

    assign total     = {1'b0, sum} + {3'd0, product[k]};
    assign over_next = over | total[17];
    assign luma      = over_next ? 10'd1023 : total[16:7];

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        sum    <= '0;
        over   <= 1'b0;
        closed <= '0;
      end else begin
        sum  <= close_m ? 17'd0 : total[16:0];
        over <= ~close_m & over_next;
        if (close_m) begin
          closed <= empty_m ? 10'd0 : luma;
        end
      end
    end

    assign result_luma[k] = closed;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      result_write <= 1'b0;
    end else begin
      result_write <= close_m;
    end
  end

endmodule
