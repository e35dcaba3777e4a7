// ============================================================================
// scheduler.sv -- edge placement, event writes and frame counts
// ============================================================================

module scheduler
  import brambling_pkg::*;
(
  input  logic                  clk,
  input  logic                  core_rst_n,
  input  logic                  pipe_rst_n,

  input  logic                  walk_start,
  input  logic                  duty_valid,
  input  logic [10:0]           duty_emitter,
  input  logic [9:0]            duty,
  input  logic [7:0]            cap,

  input  logic                  playing_next,
  input  logic                  playing_b_next,

  output logic                  write_frame,
  output logic                  rise_write,
  output logic [9:0]            rise_addr,
  output logic [15:0]           rise_event,
  output logic [3:0]            rise_lane,
  output logic                  fall_write,
  output logic [9:0]            fall_addr,
  output logic [15:0]           fall_event,
  output logic [3:0]            fall_lane,

  output logic [1:0][31:0][7:0] rise_count,
  output logic [1:0][31:0][7:0] fall_count,
  output logic [1:0]            ready_flags,
  output logic                  frame_ready,
  output logic                  dark
);

  // --------------------------------------------------------------------------
  // Helpers
  // --------------------------------------------------------------------------

  // result[w] = value[(w + amount) mod 32]
  function automatic logic [31:0] rotate_down(input logic [31:0] value, input logic [4:0] amount);
    return 32'({value, value} >> amount);
  endfunction

  function automatic logic [4:0] encode(input logic [31:0] hot);
    logic [4:0] index;
    index = '0;
    for (int w = 0; w < 32; w++) begin
      index = index | (hot[w] ? 5'(w) : 5'd0);
    end
    return index;
  endfunction

  function automatic logic [7:0] select_count(input logic [31:0][7:0] counts, input logic [31:0] hot);
    logic [7:0] value;
    value = '0;
    for (int w = 0; w < 32; w++) begin
      value = value | (counts[w] & {8{hot[w]}});
    end
    return value;
  endfunction

  function automatic logic [3:0] lane_hot(input logic [1:0] lane);
    return 4'b0001 << lane;
  endfunction

  // --------------------------------------------------------------------------
  // Walk control
  // --------------------------------------------------------------------------

  logic       walk_active;
  logic       walk_started;
  logic       start_frame;
  logic [7:0] cap_minus_one;
  logic       accept;
  logic       last_duty;

  // The playing_*_next inputs already hold a switch decided in this cycle, so
  // a walk that starts with it writes the frame that playback has left. With
  // no frame playing, a waiting frame A is kept and B is written.
  assign start_frame = playing_next ? ~playing_b_next : ready_flags[0];

  assign accept    = duty_valid & walk_active;
  assign last_duty = (duty_emitter == 11'(EMITTERS - 1));

  always_ff @(posedge clk or negedge pipe_rst_n) begin
    if (!pipe_rst_n) begin
      walk_started <= 1'b0;
    end else begin
      walk_started <= walk_start;
    end
  end

  always_ff @(posedge clk or negedge pipe_rst_n) begin
    if (!pipe_rst_n) begin
      walk_active   <= 1'b0;
      write_frame   <= 1'b0;
      cap_minus_one <= 8'd0;
    end else if (walk_start) begin
      walk_active   <= 1'b1;
      write_frame   <= start_frame;
      cap_minus_one <= cap - 8'd1;
    end else if (accept && last_duty) begin
      walk_active   <= 1'b0;
    end
  end

  // --------------------------------------------------------------------------
  // Emitter decode
  // --------------------------------------------------------------------------

  logic [9:0]  reach;
  logic [4:0]  preferred;
  logic [4:0]  offset;

  logic        place_valid;
  logic [10:0] place_emitter;
  logic [4:0]  place_offset;
  logic [4:0]  place_minus_offset;
  logic [4:0]  place_fall_start;
  logic [4:0]  place_fall_slot;
  logic        place_zero;
  logic        place_last;

  // rise slot plus duty, modulo one period
  assign reach     = {5'd0, duty_emitter[9:5]} + duty;
  assign preferred = duty_emitter[4:0];
  assign offset    = reach[9:5];

  always_ff @(posedge clk or negedge pipe_rst_n) begin
    if (!pipe_rst_n) begin
      place_valid        <= 1'b0;
      place_emitter      <= '0;
      place_offset       <= '0;
      place_minus_offset <= '0;
      place_fall_start   <= '0;
      place_fall_slot    <= '0;
      place_zero         <= 1'b0;
      place_last         <= 1'b0;
    end else begin
      place_valid        <= accept;
      place_emitter      <= duty_emitter;
      place_offset       <= offset;
      place_minus_offset <= 5'd0 - offset;
      place_fall_start   <= preferred + offset;
      place_fall_slot    <= reach[4:0];
      place_zero         <= (duty == 10'd0);
      place_last         <= last_duty;
    end
  end

  // --------------------------------------------------------------------------
  // Placement loop
  // --------------------------------------------------------------------------

  logic [31:0]      rise_full;
  logic [31:0]      fall_full;
  logic [31:0]      fall_full_seen;
  logic [31:0]      rise_full_seen;
  logic [31:0]      rise_free;
  logic [31:0]      fall_free;
  logic             pair_found;
  logic             place_lit;
  logic [31:0]      rise_step;
  logic [31:0]      fall_step;

  logic [31:0][7:0] rise_target;
  logic [31:0][7:0] fall_target;
  logic [31:0][7:0] rise_settled;
  logic [31:0][7:0] fall_settled;
  logic [31:0]      rise_at_limit;
  logic [31:0]      fall_at_limit;

  logic [31:0]      event_rise_hot;
  logic [31:0]      event_fall_hot;

  // free pairs, seen from both ends
  assign fall_full_seen = rotate_down(fall_full, place_offset);
  assign rise_full_seen = rotate_down(rise_full, place_minus_offset);
  assign rise_free      = ~rise_full & ~fall_full_seen;
  assign fall_free      = ~fall_full & ~rise_full_seen;
  assign pair_found     = |rise_free;
  assign place_lit      = place_valid & ~place_zero;

  scheduler_search #(
    .TIERS      (1)
  ) u_rise_search (
    .candidates (rise_free & {32{place_lit}}),
    .start      (place_emitter[4:0]),
    .pick       (rise_step)
  );

  // The fall window is searched in its own frame of reference, from the
  // preferred window plus k, so that no rotation follows the priority logic.
  // The dark placement is the second tier of the same search and is taken
  // only when no pair is free.
  scheduler_search #(
    .TIERS      (2)
  ) u_fall_search (
    .candidates ({~fall_full & {32{place_valid}}, fall_free & {32{place_lit}}}),
    .start      ({place_emitter[4:0], place_fall_start}),
    .pick       (fall_step)
  );

  // The count registers take each event one cycle after the loop, so the
  // limit is checked on the count with the event on its way added.
  assign rise_target = rise_count[write_frame];
  assign fall_target = fall_count[write_frame];

  always_comb begin
    for (int w = 0; w < 32; w++) begin
      rise_settled[w]  = rise_target[w] + {7'd0, event_rise_hot[w]};
      fall_settled[w]  = fall_target[w] + {7'd0, event_fall_hot[w]};
      rise_at_limit[w] = (rise_settled[w] == cap_minus_one);
      fall_at_limit[w] = (fall_settled[w] == cap_minus_one);
    end
  end

  always_ff @(posedge clk or negedge pipe_rst_n) begin
    if (!pipe_rst_n) begin
      rise_full <= '0;
      fall_full <= '0;
    end else if (walk_start) begin
      rise_full <= '0;
      fall_full <= '0;
    end else begin
      rise_full <= rise_full | (rise_step & rise_at_limit);
      fall_full <= fall_full | (fall_step & fall_at_limit);
    end
  end

  // --------------------------------------------------------------------------
  // Placed events
  // --------------------------------------------------------------------------

  logic [10:0] event_emitter;
  logic [4:0]  event_fall_slot;
  logic        event_last;

  always_ff @(posedge clk or negedge pipe_rst_n) begin
    if (!pipe_rst_n) begin
      event_rise_hot  <= '0;
      event_fall_hot  <= '0;
      event_emitter   <= '0;
      event_fall_slot <= '0;
      event_last      <= 1'b0;
      dark            <= 1'b0;
    end else begin
      event_rise_hot  <= rise_step;
      event_fall_hot  <= fall_step;
      event_emitter   <= place_emitter;
      event_fall_slot <= (place_lit & pair_found) ? place_fall_slot : place_emitter[9:5];
      event_last      <= place_valid & place_last;
      dark            <= place_lit & ~pair_found;
    end
  end

  // --------------------------------------------------------------------------
  // Window counts
  // --------------------------------------------------------------------------

  // Zeroed in the cycle after walk_start, from write_frame, to keep the
  // switch decision off the 1,024 count flops. The first event of the walk
  // reaches the counts two cycles later.
  always_ff @(posedge clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      rise_count <= '0;
      fall_count <= '0;
    end else begin
      for (int f = 0; f < 2; f++) begin
        if (write_frame == f[0]) begin
          rise_count[f] <= walk_started ? '0 : rise_settled;
          fall_count[f] <= walk_started ? '0 : fall_settled;
        end
      end
    end
  end

  // --------------------------------------------------------------------------
  // Event writes
  // --------------------------------------------------------------------------

  logic [6:0] rise_index;
  logic [6:0] fall_index;
  logic       write_last;

  // count before this event, at most 2W - 1
  assign rise_index = 7'(select_count(rise_target, event_rise_hot));
  assign fall_index = 7'(select_count(fall_target, event_fall_hot));

  always_ff @(posedge clk or negedge pipe_rst_n) begin
    if (!pipe_rst_n) begin
      rise_write <= 1'b0;
      rise_addr  <= '0;
      rise_event <= '0;
      rise_lane  <= '0;
      fall_write <= 1'b0;
      fall_addr  <= '0;
      fall_event <= '0;
      fall_lane  <= '0;
      write_last <= 1'b0;
    end else begin
      rise_write <= |event_rise_hot;
      rise_addr  <= {encode(event_rise_hot), rise_index[6:2]};
      rise_event <= {event_emitter, event_emitter[9:5]};
      rise_lane  <= lane_hot(rise_index[1:0]);
      fall_write <= |event_fall_hot;
      fall_addr  <= {encode(event_fall_hot), fall_index[6:2]};
      fall_event <= {event_emitter, event_fall_slot};
      fall_lane  <= lane_hot(fall_index[1:0]);
      write_last <= event_last;
    end
  end

  // --------------------------------------------------------------------------
  // Ready flags
  // --------------------------------------------------------------------------

  always_ff @(posedge clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      ready_flags <= 2'b00;
      frame_ready <= 1'b0;
    end else begin
      for (int f = 0; f < 2; f++) begin
        if (walk_start && (start_frame == f[0])) begin
          ready_flags[f] <= 1'b0;
        end else if (write_last && (write_frame == f[0])) begin
          ready_flags[f] <= 1'b1;
        end
      end
      frame_ready <= write_last & ~(walk_start & (start_frame == write_frame));
    end
  end

endmodule
