// ============================================================================
// lanes_issue.sv -- list word decode and bank read issue
// ============================================================================

module lanes_issue
  import brambling_pkg::*;
(
  input  logic             clk,
  input  logic             rst_n,
  input  logic             walk_start,
  input  logic             walk_half,
  input  logic             fb_stall,
  input  logic             room_ok,
  input  logic             head_valid,
  input  logic [63:0]      head_word,
  output logic             head_pop,
  output logic             running,
  output logic             close_now,
  output logic [3:0]       fb_rd_en,
  output logic [3:0][8:0]  fb_rd_addr,
  output logic [3:0][6:0]  lane_weight,
  output logic [3:0][1:0]  lane_bank,
  output logic [3:0][2:0]  lane_byte,
  output logic             group_close,
  output logic             group_empty,
  output logic             conflict_stall,
  output logic             list_error
);

  localparam logic [11:0] LAST_WORD  = 12'd3071;
  localparam logic [8:0]  LAST_GROUP = 9'(GROUPS - 1);

  // Lane pairs of the match flags
  localparam int P01 = 0;
  localparam int P02 = 1;
  localparam int P03 = 2;
  localparam int P12 = 3;
  localparam int P13 = 4;
  localparam int P23 = 5;

  // --------------------------------------------------------------------------
  // Decode of the buffer head
  // --------------------------------------------------------------------------

  logic [8:0]       decode_group;
  logic [11:0]      decode_index;

  logic [3:0]       head_end;
  logic [3:0]       head_active;
  logic [3:0][6:0]  head_weight;
  logic [3:0][1:0]  head_bank;
  logic [3:0][7:0]  head_addr;
  logic [3:0][2:0]  head_byte;
  logic [5:0]       head_bank_match;
  logic [5:0]       head_word_match;

  logic [15:0]      entry;
  logic [6:0]       pixel_x;
  logic [5:0]       pixel_y;

  // Entry fields and pixel address
  always_comb begin
    for (int k = 0; k < 4; k++) begin
      entry          = head_word[16*k +: 16];
      pixel_x        = {decode_group[3:0], 2'(k), 1'b0} + {{3{entry[3]}}, entry[3:0]};
      pixel_y        = {decode_group[8:4], 1'b0} + {{2{entry[7]}}, entry[7:4]};
      head_end[k]    = entry[15];
      head_weight[k] = entry[14:8];
      head_active[k] = (entry[14:8] != 7'd0);
      head_bank[k]   = {pixel_y[0], pixel_x[0]};
      head_addr[k]   = {pixel_y[5:1], pixel_x[6:4]};
      head_byte[k]   = pixel_x[3:1];
    end
  end

  assign head_bank_match[P01] = (head_bank[0] == head_bank[1]);
  assign head_bank_match[P02] = (head_bank[0] == head_bank[2]);
  assign head_bank_match[P03] = (head_bank[0] == head_bank[3]);
  assign head_bank_match[P12] = (head_bank[1] == head_bank[2]);
  assign head_bank_match[P13] = (head_bank[1] == head_bank[3]);
  assign head_bank_match[P23] = (head_bank[2] == head_bank[3]);

  assign head_word_match[P01] = head_bank_match[P01] & (head_addr[0] == head_addr[1]);
  assign head_word_match[P02] = head_bank_match[P02] & (head_addr[0] == head_addr[2]);
  assign head_word_match[P03] = head_bank_match[P03] & (head_addr[0] == head_addr[3]);
  assign head_word_match[P12] = head_bank_match[P12] & (head_addr[1] == head_addr[2]);
  assign head_word_match[P13] = head_bank_match[P13] & (head_addr[1] == head_addr[3]);
  assign head_word_match[P23] = head_bank_match[P23] & (head_addr[2] == head_addr[3]);

  // --------------------------------------------------------------------------
  // Current word
  // --------------------------------------------------------------------------

  logic             current_valid;
  logic             current_first;
  logic             current_end;
  logic             current_error;
  logic             current_last;
  logic [3:0]       current_pending;
  logic [3:0][6:0]  current_weight;
  logic [3:0][1:0]  current_bank;
  logic [3:0][7:0]  current_addr;
  logic [3:0][2:0]  current_byte;
  logic [5:0]       current_bank_match;
  logic [5:0]       current_word_match;

  logic [8:0]       issue_group;
  logic             filling;
  logic             table_error;

  logic [3:0]       lead;
  logic [3:0]       serviced;
  logic [3:0]       pending_left;
  logic             issue;
  logic             word_done;
  logic             fill_close;
  logic             last_group;
  logic             finish;
  logic             enter_fill;

  // Lowest pending lane of each bank
  assign lead[0] = current_pending[0];
  assign lead[1] = current_pending[1]
                 & ~(current_pending[0] & current_bank_match[P01]);
  assign lead[2] = current_pending[2]
                 & ~(current_pending[0] & current_bank_match[P02])
                 & ~(current_pending[1] & current_bank_match[P12]);
  assign lead[3] = current_pending[3]
                 & ~(current_pending[0] & current_bank_match[P03])
                 & ~(current_pending[1] & current_bank_match[P13])
                 & ~(current_pending[2] & current_bank_match[P23]);

  // Lanes served by a leader's read
  assign serviced[0] = lead[0];
  assign serviced[1] = lead[1]
                     | (current_pending[1] & lead[0] & current_word_match[P01]);
  assign serviced[2] = lead[2]
                     | (current_pending[2] & lead[0] & current_word_match[P02])
                     | (current_pending[2] & lead[1] & current_word_match[P12]);
  assign serviced[3] = lead[3]
                     | (current_pending[3] & lead[0] & current_word_match[P03])
                     | (current_pending[3] & lead[1] & current_word_match[P13])
                     | (current_pending[3] & lead[2] & current_word_match[P23]);

  assign pending_left = current_pending & ~serviced;

  // The room check applies once, before a group's last word issues its first read.
  assign issue      = running & current_valid & ~fb_stall & (room_ok | ~current_end | ~current_first);
  assign word_done  = issue & (pending_left == 4'd0);
  assign fill_close = running & filling & ~fb_stall & room_ok;
  assign close_now  = (word_done & current_end) | fill_close;
  assign last_group = (issue_group == LAST_GROUP);
  assign finish     = close_now & last_group;
  assign enter_fill = word_done & current_last & ~(current_end & last_group);
  assign head_pop   = running & head_valid & ~filling & (~current_valid | word_done);

  // Walk state
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      running      <= 1'b0;
      filling      <= 1'b0;
      issue_group  <= 9'd0;
      decode_group <= 9'd0;
      decode_index <= 12'd0;
    end else if (walk_start) begin
      running      <= 1'b1;
      filling      <= 1'b0;
      issue_group  <= 9'd0;
      decode_group <= 9'd0;
      decode_index <= 12'd0;
    end else begin
      running      <= running & ~finish;
      filling      <= (filling | enter_fill) & ~finish;
      issue_group  <= issue_group + {8'd0, close_now};
      decode_group <= decode_group + {8'd0, head_pop & (head_end != 4'd0)};
      decode_index <= decode_index + {11'd0, head_pop};
    end
  end

  // Word register
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      current_valid      <= 1'b0;
      current_first      <= 1'b0;
      current_end        <= 1'b0;
      current_error      <= 1'b0;
      current_last       <= 1'b0;
      current_pending    <= 4'd0;
      current_weight     <= '0;
      current_bank       <= '0;
      current_addr       <= '0;
      current_byte       <= '0;
      current_bank_match <= 6'd0;
      current_word_match <= 6'd0;
    end else if (walk_start) begin
      current_valid      <= 1'b0;
    end else if (head_pop) begin
      current_valid      <= 1'b1;
      current_first      <= 1'b1;
      current_end        <= (head_end != 4'd0);
      current_error      <= (head_end != 4'd0) & (head_end != 4'hF);
      current_last       <= (decode_index == LAST_WORD);
      current_pending    <= head_active;
      current_weight     <= head_weight;
      current_bank       <= head_bank;
      current_addr       <= head_addr;
      current_byte       <= head_byte;
      current_bank_match <= head_bank_match;
      current_word_match <= head_word_match;
    end else if (word_done) begin
      current_valid      <= 1'b0;
    end else if (issue) begin
      current_first      <= 1'b0;
      current_pending    <= pending_left;
    end
  end

  // --------------------------------------------------------------------------
  // Bank requests
  // --------------------------------------------------------------------------

  logic [3:0]       request_en;
  logic [3:0][7:0]  request_addr;

  always_comb begin
    request_en   = 4'd0;
    request_addr = '0;
    for (int b = 0; b < 4; b++) begin
      for (int k = 0; k < 4; k++) begin
        if (lead[k] && current_bank[k] == 2'(b)) begin
          request_en[b]   = 1'b1;
          request_addr[b] = request_addr[b] | current_addr[k];
        end
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      fb_rd_en       <= 4'd0;
      fb_rd_addr     <= '0;
      lane_weight    <= '0;
      lane_bank      <= '0;
      lane_byte      <= '0;
      group_close    <= 1'b0;
      group_empty    <= 1'b0;
      conflict_stall <= 1'b0;
      list_error     <= 1'b0;
      table_error    <= 1'b0;
    end else begin
      for (int b = 0; b < 4; b++) begin
        fb_rd_en[b]   <= issue & request_en[b];
        fb_rd_addr[b] <= {walk_half, request_addr[b]};
      end
      for (int k = 0; k < 4; k++) begin
        lane_weight[k] <= (issue & serviced[k]) ? current_weight[k] : 7'd0;
        lane_bank[k]   <= current_bank[k];
        lane_byte[k]   <= current_byte[k];
      end
      group_close    <= close_now;
      group_empty    <= fill_close;
      conflict_stall <= issue & ~current_first;
      table_error    <= enter_fill;
      list_error     <= (word_done & current_error) | table_error;
    end
  end

endmodule
