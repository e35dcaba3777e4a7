// ============================================================================
// lanes_queue.sv -- result queue in emitter order
// ============================================================================

module lanes_queue (
  input  logic            clk,
  input  logic            rst_n,
  input  logic            close_now,
  input  logic            result_write,
  input  logic [3:0][9:0] result_luma,
  input  logic            take,
  output logic            room_ok,
  output logic            head_valid,
  output logic [9:0]      head_luma,
  output logic            head_odd
);

  localparam logic [3:0] QUEUE_RESULTS = 4'd8;
  localparam logic [4:0] STORE_RESULTS = 5'd16;

  // --------------------------------------------------------------------------
  // Room accounting
  // --------------------------------------------------------------------------

  logic [3:0] queued;
  logic [4:0] reserved;

  // The walk is paced by a count that gains four per closed group and drains one
  // every cycle, whatever the gain stage does. Results reach the store seven
  // cycles later, so the store holds sixteen and a count of untaken results guards it.
  assign room_ok = (queued <= QUEUE_RESULTS - 4'd4) & (reserved <= STORE_RESULTS - 5'd4);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      queued   <= 4'd0;
      reserved <= 5'd0;
    end else begin
      queued   <= queued + {1'b0, close_now, 2'd0} - {3'd0, queued != 4'd0};
      reserved <= reserved + {2'd0, close_now, 2'd0} - {4'd0, take};
    end
  end

  // --------------------------------------------------------------------------
  // Result store
  // --------------------------------------------------------------------------

  logic [4:0]       stored;
  logic [1:0]       write_slot;
  logic [3:0]       read_ptr;
  logic [15:0][9:0] entry;

  // Every walk holds a multiple of sixteen emitters, so the read pointer starts
  // each walk at entry 0 and its low bit is the emitter parity.
  assign head_valid = (stored != 5'd0);
  assign head_luma  = entry[read_ptr];
  assign head_odd   = read_ptr[0];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stored     <= 5'd0;
      write_slot <= 2'd0;
      read_ptr   <= 4'd0;
      entry      <= '0;
    end else begin
      stored     <= stored + {2'd0, result_write, 2'd0} - {4'd0, take};
      write_slot <= write_slot + {1'b0, result_write};
      read_ptr   <= read_ptr + {3'd0, take};
      for (int k = 0; k < 4; k++) begin
        if (result_write) begin
          entry[{write_slot, 2'(k)}] <= result_luma[k];
        end
      end
    end
  end

endmodule
