// ============================================================================
// gain_duty.sv -- pipelined duty product and saturation
// ============================================================================

module gain_duty (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        in_valid,
  input  logic [9:0]  in_luma,
  input  logic [15:0] in_gain,
  input  logic [11:0] in_coefficient,
  input  logic [7:0]  in_temperature,
  output logic        duty_valid,
  output logic [9:0]  duty
);

  localparam int STAGES = 8;

  localparam logic signed [20:0] FACTOR_ONE = 21'sd4096;
  localparam logic signed [20:0] FACTOR_MAX = 21'sd8191;

  // --------------------------------------------------------------------------
  // Valid pipeline
  // --------------------------------------------------------------------------

  logic [STAGES-1:0] valid_pipe;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      valid_pipe <= '0;
    end else begin
      valid_pipe <= {valid_pipe[STAGES-2:0], in_valid};
    end
  end

  assign duty_valid = valid_pipe[STAGES-1];

  // --------------------------------------------------------------------------
  // Stage 1: thermal and gain products
  // --------------------------------------------------------------------------

  logic signed [16:0] thermal_low;
  logic signed [15:0] thermal_high;
  logic [20:0]        scaled_low;
  logic [20:0]        scaled_high;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      thermal_low  <= '0;
      thermal_high <= '0;
      scaled_low   <= '0;
      scaled_high  <= '0;
    end else begin
      thermal_low  <= $signed(in_coefficient) * $signed({1'b0, in_temperature[3:0]});
      thermal_high <= $signed(in_coefficient) * $signed(in_temperature[7:4]);
      scaled_low   <= in_luma[4:0] * in_gain;
      scaled_high  <= in_luma[9:5] * in_gain;
    end
  end

  // --------------------------------------------------------------------------
  // Stage 2: thermal sum and scaled luminance
  // --------------------------------------------------------------------------

  logic signed [20:0] thermal_sum;
  logic [25:0]        scaled;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      thermal_sum <= '0;
      scaled      <= '0;
    end else begin
      thermal_sum <= FACTOR_ONE + 21'(thermal_low) + (21'(thermal_high) <<< 4);
      scaled      <= {5'd0, scaled_low} + {scaled_high, 5'd0};
    end
  end

  // --------------------------------------------------------------------------
  // Stage 3: thermal factor clamp
  // --------------------------------------------------------------------------

  logic [12:0] factor;
  logic [25:0] scaled_d;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      factor   <= '0;
      scaled_d <= '0;
    end else begin
      if (thermal_sum < 0) begin
        factor <= 13'd0;
      end else if (thermal_sum > FACTOR_MAX) begin
        factor <= 13'd8191;
      end else begin
        factor <= thermal_sum[12:0];
      end
      scaled_d <= scaled;
    end
  end

  // --------------------------------------------------------------------------
  // Stage 4: partial products
  // --------------------------------------------------------------------------

  // The 26 x 13 product is split into six 13-bit by 4- or 5-bit parts, and the
  // sums below keep every carry chain near 20 bits.
  logic [2:0][4:0]       digit;
  logic [1:0][2:0][17:0] part;

  assign digit[0] = factor[4:0];
  assign digit[1] = {1'b0, factor[8:5]};
  assign digit[2] = {1'b0, factor[12:9]};

  for (genvar h = 0; h < 2; h++) begin : g_half
    for (genvar j = 0; j < 3; j++) begin : g_digit
      logic [17:0] product;

      always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
          product <= '0;
        end else begin
          product <= {5'd0, scaled_d[13*h +: 13]} * {13'd0, digit[j]};
        end
      end

      assign part[h][j] = product;
    end
  end

  // --------------------------------------------------------------------------
  // Stage 5: products by factor digit
  // --------------------------------------------------------------------------

  logic [2:0][30:0] digit_product;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      digit_product <= '0;
    end else begin
      for (int j = 0; j < 3; j++) begin
        digit_product[j] <= {part[1][j], 13'd0} + {13'd0, part[0][j]};
      end
    end
  end

  // --------------------------------------------------------------------------
  // Stage 6: low column
  // --------------------------------------------------------------------------

  logic [21:0] low_sum;
  logic [1:0]  low_carry;
  logic [10:0] upper_0;
  logic [14:0] upper_1;
  logic [18:0] upper_2;

  assign low_sum = {2'd0, digit_product[0][19:0]}
                 + {2'd0, digit_product[1][14:0], 5'd0}
                 + {2'd0, digit_product[2][10:0], 9'd0};

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      low_carry <= '0;
      upper_0   <= '0;
      upper_1   <= '0;
      upper_2   <= '0;
    end else begin
      low_carry <= 2'(low_sum >> 20);
      upper_0   <= digit_product[0][30:20];
      upper_1   <= digit_product[1][29:15];
      upper_2   <= digit_product[2][29:11];
    end
  end

  // --------------------------------------------------------------------------
  // Stage 7: high column
  // --------------------------------------------------------------------------

  logic [18:0] high_sum;
  logic [12:0] product_high;

  assign high_sum = {8'd0, upper_0} + {4'd0, upper_1} + upper_2 + {17'd0, low_carry};

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      product_high <= '0;
    end else begin
      product_high <= 13'(high_sum >> 6);
    end
  end

  // --------------------------------------------------------------------------
  // Stage 8: duty saturation
  // --------------------------------------------------------------------------

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      duty <= '0;
    end else begin
      duty <= (product_high[12:10] != 3'd0) ? 10'd1023 : product_high[9:0];
    end
  end

endmodule
