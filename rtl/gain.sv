// ============================================================================
// gain.sv -- gain table lookup and duty computation
// ============================================================================

module gain
  import brambling_pkg::*;
(
  input  logic             clk,
  input  logic             rst_n,
  input  logic             walk_start,
  input  logic             walk_busy,
  input  logic [15:0][7:0] zone_temp,
  input  logic             gain_busy,
  output logic             gain_rd_en,
  output logic [9:0]       gain_rd_addr,
  input  logic [63:0]      gain_rdata,
  input  logic             result_valid,
  input  logic [9:0]       result_luma,
  input  logic             result_odd,
  output logic             result_take,
  output logic             duty_valid,
  output logic [10:0]      duty_emitter,
  output logic [9:0]       duty,
  output logic             walk_end
);

  localparam logic [10:0] LAST_EMITTER = 11'(EMITTERS - 1);

  logic             head_valid;
  logic [63:0]      head_word;
  logic [31:0]      entry;
  logic [15:0][7:0] zone_snapshot;

  logic             take_valid;
  logic [9:0]       take_luma;
  logic [15:0]      take_gain;
  logic [11:0]      take_coefficient;
  logic [7:0]       take_temperature;

  // --------------------------------------------------------------------------
  // Gain words
  // --------------------------------------------------------------------------

  gain_fetch u_fetch (
    .clk          (clk),
    .rst_n        (rst_n),
    .walk_start   (walk_start),
    .walk_busy    (walk_busy),
    .gain_busy    (gain_busy),
    .gain_rd_en   (gain_rd_en),
    .gain_rd_addr (gain_rd_addr),
    .gain_rdata   (gain_rdata),
    .head_valid   (head_valid),
    .head_word    (head_word),
    .head_pop     (result_take & result_odd)
  );

  // --------------------------------------------------------------------------
  // Zone temperatures
  // --------------------------------------------------------------------------

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      zone_snapshot <= '0;
    end else if (walk_start) begin
      zone_snapshot <= zone_temp;
    end
  end

  // --------------------------------------------------------------------------
  // Result take
  // --------------------------------------------------------------------------

  assign result_take = result_valid & head_valid;
  assign entry       = result_odd ? head_word[63:32] : head_word[31:0];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      take_valid       <= 1'b0;
      take_luma        <= '0;
      take_gain        <= '0;
      take_coefficient <= '0;
      take_temperature <= '0;
    end else begin
      take_valid       <= result_take;
      take_luma        <= result_luma;
      take_gain        <= entry[31:16];
      take_coefficient <= entry[15:4];
      take_temperature <= zone_snapshot[entry[3:0]];
    end
  end

  // --------------------------------------------------------------------------
  // Duty
  // --------------------------------------------------------------------------

  gain_duty u_duty (
    .clk            (clk),
    .rst_n          (rst_n),
    .in_valid       (take_valid),
    .in_luma        (take_luma),
    .in_gain        (take_gain),
    .in_coefficient (take_coefficient),
    .in_temperature (take_temperature),
    .duty_valid     (duty_valid),
    .duty           (duty)
  );

  // Emitter number
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      duty_emitter <= 11'd0;
    end else if (walk_start) begin
      duty_emitter <= 11'd0;
    end else begin
      duty_emitter <= duty_emitter + {10'd0, duty_valid};
    end
  end

  assign walk_end = duty_valid & (duty_emitter == LAST_EMITTER);

endmodule
