// ============================================================================
// playback.sv -- event scan, frame switch and driver-link framing
// ============================================================================

module playback
  import brambling_pkg::*;
(
  input  logic                  clk,
  input  logic                  core_rst_n,

  input  logic [1:0]            ready_flags,
  input  logic [1:0][31:0][7:0] rise_count,
  input  logic [1:0][31:0][7:0] fall_count,
  output logic                  playing_next,
  output logic                  playing_b_next,
  output logic                  playing_any,
  output logic                  playing_b,
  output logic                  frame_switch,

  output logic [1:0]            read_rise,
  output logic [1:0]            read_fall,
  output logic [9:0]            read_addr,
  input  logic [1:0][63:0]      rise_data,
  input  logic [1:0][63:0]      fall_data,

  output logic [31:0]           drv_data,
  output logic                  drv_sync,
  output logic                  drv_latch
);

  localparam logic [5:0] LAST_PHASE = 6'(SLOT_WORDS - 1);

  // --------------------------------------------------------------------------
  // Slot timebase
  // --------------------------------------------------------------------------

  // phase counts the cycles of the scan that prepares scan_slot. The state of
  // slot s is copied to the shift register in phase 3 of the scan of s+1 and
  // word 0 is on drv_data one cycle later.
  logic [5:0] phase;
  logic [9:0] scan_slot;
  logic [9:0] next_slot;
  logic       last_phase;
  logic       lookup_phase;
  logic       param_phase;
  logic       decide;
  logic       copy;
  logic       latch_word;

  assign next_slot    = scan_slot + 10'd1;
  assign last_phase   = (phase == LAST_PHASE);
  assign lookup_phase = (phase == LAST_PHASE - 6'd2);
  assign param_phase  = (phase == LAST_PHASE - 6'd1);
  assign decide       = (phase == LAST_PHASE - 6'd3) & (scan_slot[4:0] == 5'd31);
  assign copy         = (phase == 6'd3);
  assign latch_word   = (phase == 6'd2);

  // Reset lands on the copy of slot 0, so word 0 of slot 0 is on drv_data
  // after the first clock edge that follows the core reset.
  always_ff @(posedge clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      phase     <= 6'd3;
      scan_slot <= 10'd1;
    end else if (last_phase) begin
      phase     <= 6'd0;
      scan_slot <= next_slot;
    end else begin
      phase     <= phase + 6'd1;
    end
  end

  // --------------------------------------------------------------------------
  // Frame switch
  // --------------------------------------------------------------------------

  // The decision for window w+1 is taken in phase W-4 of the scan of slot
  // 32w+31, which is W+8 cycles before word 0 of slot 32(w+1) is on drv_data.
  logic [5:0] windows_played;
  logic [1:0] ready_before;
  logic       other_ready;
  logic       other_rise;
  logic       other_fresh;
  logic       take;
  logic       switch_now;

  // The other frame must have become ready since the playing frame was
  // taken, so a frame that playback has left is not taken back unwritten.
  assign other_ready    = playing_b ? ready_flags[0] : ready_flags[1];
  assign other_rise     = playing_b ? (ready_flags[0] & ~ready_before[0]) : (ready_flags[1] & ~ready_before[1]);
  assign take           = playing_any ? (other_ready & (other_fresh | other_rise) & windows_played[5]) : (|ready_flags);
  assign switch_now     = decide & take;
  assign playing_next   = playing_any | switch_now;
  assign playing_b_next = ~switch_now ? playing_b : playing_any ? ~playing_b : ~ready_flags[0];

  always_ff @(posedge clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      playing_any    <= 1'b0;
      playing_b      <= 1'b0;
      frame_switch   <= 1'b0;
      windows_played <= '0;
      ready_before   <= 2'b00;
      other_fresh    <= 1'b0;
    end else begin
      playing_any  <= playing_next;
      playing_b    <= playing_b_next;
      frame_switch <= switch_now;
      ready_before <= ready_flags;
      if (switch_now) begin
        windows_played <= 6'd1;
        other_fresh    <= 1'b0;
      end else begin
        if (decide && playing_any && !windows_played[5]) begin
          windows_played <= windows_played + 6'd1;
        end
        if (other_rise) begin
          other_fresh <= 1'b1;
        end
      end
    end
  end

  // --------------------------------------------------------------------------
  // Scan parameters
  // --------------------------------------------------------------------------

  // Latched one phase before each scan, with the count index taken a phase
  // earlier to keep the count multiplexer off the slot increment. The tags
  // below carry them on, so a walk may clear the counts of a frame while its
  // last words are in flight.
  logic       scan_on;
  logic       scan_frame;
  logic [4:0] scan_window;
  logic [4:0] scan_target;
  logic [7:0] scan_rise_total;
  logic [7:0] scan_fall_total;

  logic [511:0] rise_table;
  logic [511:0] fall_table;
  logic [5:0]   table_index;

  assign rise_table = rise_count;
  assign fall_table = fall_count;

  always_ff @(posedge clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      table_index <= '0;
    end else if (lookup_phase) begin
      table_index <= {playing_b, next_slot[9:5]};
    end
  end

  always_ff @(posedge clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      scan_on         <= 1'b0;
      scan_frame      <= 1'b0;
      scan_window     <= '0;
      scan_target     <= '0;
      scan_rise_total <= '0;
      scan_fall_total <= '0;
    end else if (param_phase) begin
      scan_on         <= playing_any;
      scan_frame      <= playing_b;
      scan_window     <= next_slot[9:5];
      scan_target     <= next_slot[4:0];
      scan_rise_total <= rise_table[{table_index, 3'd0} +: 8];
      scan_fall_total <= fall_table[{table_index, 3'd0} +: 8];
    end
  end

  // --------------------------------------------------------------------------
  // Read requests
  // --------------------------------------------------------------------------

  // words that hold events, every other cycle
  logic [5:0] request_phase;
  logic [4:0] request_word;
  logic       request_due;
  logic [3:0] rise_lanes;
  logic [3:0] fall_lanes;

  assign request_phase = last_phase ? 6'd0 : phase + 6'd1;
  assign request_word  = request_phase[5:1];
  assign request_due   = scan_on & ~request_phase[0];

  always_comb begin
    for (int lane = 0; lane < 4; lane++) begin
      rise_lanes[lane] = request_due & ({1'b0, request_word, 2'(lane)} < scan_rise_total);
      fall_lanes[lane] = request_due & ({1'b0, request_word, 2'(lane)} < scan_fall_total);
    end
  end

  logic       request_live;
  logic [3:0] request_rise_lanes;
  logic [3:0] request_fall_lanes;
  logic [4:0] request_target;
  logic       request_frame;

  always_ff @(posedge clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      read_rise          <= 2'b00;
      read_fall          <= 2'b00;
      read_addr          <= '0;
      request_live       <= 1'b0;
      request_rise_lanes <= '0;
      request_fall_lanes <= '0;
      request_target     <= '0;
      request_frame      <= 1'b0;
    end else begin
      read_rise          <= {rise_lanes[0] & scan_frame, rise_lanes[0] & ~scan_frame};
      read_fall          <= {fall_lanes[0] & scan_frame, fall_lanes[0] & ~scan_frame};
      request_live       <= rise_lanes[0] | fall_lanes[0];
      request_rise_lanes <= rise_lanes;
      request_fall_lanes <= fall_lanes;
      request_target     <= scan_target;
      request_frame      <= scan_frame;
      if (rise_lanes[0] || fall_lanes[0]) begin
        read_addr <= {scan_window, request_word};
      end
    end
  end

  // --------------------------------------------------------------------------
  // Read tags
  // --------------------------------------------------------------------------

  // two half words per read
  logic       memory_live;
  logic [3:0] memory_rise_lanes;
  logic [3:0] memory_fall_lanes;
  logic [4:0] memory_target;
  logic       memory_frame;

  logic       data_live;
  logic       data_half;
  logic [3:0] data_rise_lanes;
  logic [3:0] data_fall_lanes;
  logic [4:0] data_target;
  logic       data_frame;

  always_ff @(posedge clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      memory_live       <= 1'b0;
      memory_rise_lanes <= '0;
      memory_fall_lanes <= '0;
      memory_target     <= '0;
      memory_frame      <= 1'b0;
    end else begin
      memory_live       <= request_live;
      memory_rise_lanes <= request_rise_lanes;
      memory_fall_lanes <= request_fall_lanes;
      memory_target     <= request_target;
      memory_frame      <= request_frame;
    end
  end

  always_ff @(posedge clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      data_live       <= 1'b0;
      data_half       <= 1'b0;
      data_rise_lanes <= '0;
      data_fall_lanes <= '0;
      data_target     <= '0;
      data_frame      <= 1'b0;
    end else if (memory_live) begin
      data_live       <= 1'b1;
      data_half       <= 1'b0;
      data_rise_lanes <= memory_rise_lanes;
      data_fall_lanes <= memory_fall_lanes;
      data_target     <= memory_target;
      data_frame      <= memory_frame;
    end else if (data_live && !data_half) begin
      data_half       <= 1'b1;
    end else begin
      data_live       <= 1'b0;
    end
  end

  // --------------------------------------------------------------------------
  // Event select
  // --------------------------------------------------------------------------

  logic [63:0]      rise_word;
  logic [63:0]      fall_word;
  logic [1:0][15:0] rise_entry;
  logic [1:0][15:0] fall_entry;
  logic [1:0]       rise_match;
  logic [1:0]       fall_match;

  assign rise_word = data_frame ? rise_data[1] : rise_data[0];
  assign fall_word = data_frame ? fall_data[1] : fall_data[0];

  logic [1:0]       set_valid;
  logic [1:0][10:0] set_emitter;
  logic [1:0]       clear_valid;
  logic [1:0][10:0] clear_emitter;

  for (genvar j = 0; j < 2; j++) begin : g_event
    assign rise_entry[j] = data_half ? rise_word[32+16*j +: 16] : rise_word[16*j +: 16];
    assign fall_entry[j] = data_half ? fall_word[32+16*j +: 16] : fall_word[16*j +: 16];
    assign rise_match[j] = data_live & data_rise_lanes[{data_half, 1'(j)}] & (rise_entry[j][4:0] == data_target);
    assign fall_match[j] = data_live & data_fall_lanes[{data_half, 1'(j)}] & (fall_entry[j][4:0] == data_target);

    always_ff @(posedge clk or negedge core_rst_n) begin
      if (!core_rst_n) begin
        set_valid[j]     <= 1'b0;
        set_emitter[j]   <= '0;
        clear_valid[j]   <= 1'b0;
        clear_emitter[j] <= '0;
      end else begin
        set_valid[j]     <= rise_match[j];
        clear_valid[j]   <= fall_match[j];
        if (rise_match[j]) begin
          set_emitter[j] <= rise_entry[j][15:5];
        end
        if (fall_match[j]) begin
          clear_emitter[j] <= fall_entry[j][15:5];
        end
      end
    end
  end

  // --------------------------------------------------------------------------
  // Emitter state and driver link
  // --------------------------------------------------------------------------

  playback_state u_state (
    .clk           (clk),
    .core_rst_n    (core_rst_n),
    .set_valid     (set_valid),
    .set_emitter   (set_emitter),
    .clear_valid   (clear_valid),
    .clear_emitter (clear_emitter),
    .load          (copy),
    .drv_data      (drv_data)
  );

  always_ff @(posedge clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      drv_sync  <= 1'b0;
      drv_latch <= 1'b0;
    end else begin
      drv_sync  <= copy & (scan_slot == 10'd1);
      drv_latch <= latch_word;
    end
  end

endmodule
