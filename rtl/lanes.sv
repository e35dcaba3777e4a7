// ============================================================================
// lanes.sv -- footprint list walk of the four lanes
// ============================================================================

module lanes (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             frame_done,
  input  logic             read_half,
  input  logic             walk_end,
  output logic             walk_start,
  output logic             walk_busy,
  input  logic             fb_stall,
  output logic [3:0]       fb_rd_en,
  output logic [3:0][8:0]  fb_rd_addr,
  input  logic [3:0][63:0] fb_rdata,
  input  logic             list_busy,
  output logic [2:0]       lst_rd_en,
  output logic [9:0]       lst_rd_addr,
  input  logic [2:0][63:0] lst_rdata,
  input  logic             result_take,
  output logic             result_valid,
  output logic [9:0]       result_luma,
  output logic             result_odd,
  output logic             conflict_stall,
  output logic             list_error
);

  logic             walk_pending;
  logic             walk_half;
  logic             start_now;

  logic             running;
  logic             room_ok;
  logic             close_now;
  logic             head_valid;
  logic [63:0]      head_word;
  logic             head_pop;

  logic [3:0][6:0]  lane_weight;
  logic [3:0][1:0]  lane_bank;
  logic [3:0][2:0]  lane_byte;
  logic             group_close;
  logic             group_empty;
  logic             result_write;
  logic [3:0][9:0]  group_luma;

  // --------------------------------------------------------------------------
  // Walk control
  // --------------------------------------------------------------------------

  // Start now or after the current walk
  assign start_now = (frame_done | walk_pending) & ~walk_busy;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      walk_pending <= 1'b0;
      walk_start   <= 1'b0;
      walk_busy    <= 1'b0;
      walk_half    <= 1'b0;
    end else begin
      walk_pending <= (frame_done | walk_pending) & walk_busy;
      walk_start   <= start_now;
      walk_busy    <= start_now | (walk_busy & ~walk_end);
      if (start_now) begin
        walk_half <= read_half;
      end
    end
  end

  // --------------------------------------------------------------------------
  // List reads
  // --------------------------------------------------------------------------

  lanes_fetch u_fetch (
    .clk         (clk),
    .rst_n       (rst_n),
    .walk_start  (walk_start),
    .running     (running),
    .list_busy   (list_busy),
    .lst_rd_en   (lst_rd_en),
    .lst_rd_addr (lst_rd_addr),
    .lst_rdata   (lst_rdata),
    .head_valid  (head_valid),
    .head_word   (head_word),
    .head_pop    (head_pop)
  );

  // --------------------------------------------------------------------------
  // Bank reads
  // --------------------------------------------------------------------------

  lanes_issue u_issue (
    .clk            (clk),
    .rst_n          (rst_n),
    .walk_start     (walk_start),
    .walk_half      (walk_half),
    .fb_stall       (fb_stall),
    .room_ok        (room_ok),
    .head_valid     (head_valid),
    .head_word      (head_word),
    .head_pop       (head_pop),
    .running        (running),
    .close_now      (close_now),
    .fb_rd_en       (fb_rd_en),
    .fb_rd_addr     (fb_rd_addr),
    .lane_weight    (lane_weight),
    .lane_bank      (lane_bank),
    .lane_byte      (lane_byte),
    .group_close    (group_close),
    .group_empty    (group_empty),
    .conflict_stall (conflict_stall),
    .list_error     (list_error)
  );

  // --------------------------------------------------------------------------
  // Lane sums
  // --------------------------------------------------------------------------

  lanes_accumulate u_accumulate (
    .clk          (clk),
    .rst_n        (rst_n),
    .lane_weight  (lane_weight),
    .lane_bank    (lane_bank),
    .lane_byte    (lane_byte),
    .group_close  (group_close),
    .group_empty  (group_empty),
    .fb_rdata     (fb_rdata),
    .result_write (result_write),
    .result_luma  (group_luma)
  );

  // --------------------------------------------------------------------------
  // Result queue
  // --------------------------------------------------------------------------

  lanes_queue u_queue (
    .clk          (clk),
    .rst_n        (rst_n),
    .close_now    (close_now),
    .result_write (result_write),
    .result_luma  (group_luma),
    .take         (result_take),
    .room_ok      (room_ok),
    .head_valid   (result_valid),
    .head_luma    (result_luma),
    .head_odd     (result_odd)
  );

endmodule
