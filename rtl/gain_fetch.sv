// ============================================================================
// gain_fetch.sv -- gain table prefetch in emitter order
// ============================================================================

module gain_fetch
  import brambling_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
  input  logic        walk_start,
  input  logic        walk_busy,
  input  logic        gain_busy,
  output logic        gain_rd_en,
  output logic [9:0]  gain_rd_addr,
  input  logic [63:0] gain_rdata,
  output logic        head_valid,
  output logic [63:0] head_word,
  input  logic        head_pop
);

  localparam logic [10:0] TABLE_WORDS = 11'(EMITTERS / 2);
  localparam int          DEPTH       = 2;

  logic [10:0]            address;
  logic                   read_d1;
  logic                   read_d2;
  logic [2:0]             stored;
  logic [2:0]             claimed;
  logic                   write_ptr;
  logic                   read_ptr;
  logic [DEPTH-1:0][63:0] buffer;

  // --------------------------------------------------------------------------
  // Read issue
  // --------------------------------------------------------------------------

  // Buffer credit with this cycle's pop
  assign claimed      = stored + {2'd0, read_d1} + {2'd0, read_d2} - {2'd0, head_pop};
  assign gain_rd_en   = walk_busy & ~walk_start & ~gain_busy & (address != TABLE_WORDS) & (claimed < 3'(DEPTH));
  assign gain_rd_addr = address[9:0];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      address <= 11'd0;
      read_d1 <= 1'b0;
      read_d2 <= 1'b0;
    end else begin
      address <= walk_start ? 11'd0 : address + {10'd0, gain_rd_en};
      read_d1 <= gain_rd_en;
      read_d2 <= read_d1;
    end
  end

  // --------------------------------------------------------------------------
  // Word buffer
  // --------------------------------------------------------------------------

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      buffer <= '0;
    end else if (read_d2) begin
      buffer[write_ptr] <= gain_rdata;
    end
  end

  assign head_valid = (stored != 3'd0);
  assign head_word  = buffer[read_ptr];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stored    <= 3'd0;
      write_ptr <= 1'b0;
      read_ptr  <= 1'b0;
    end else if (walk_start) begin
      stored    <= 3'd0;
      write_ptr <= 1'b0;
      read_ptr  <= 1'b0;
    end else begin
      stored    <= stored + {2'd0, read_d2} - {2'd0, head_pop};
      write_ptr <= write_ptr ^ read_d2;
      read_ptr  <= read_ptr ^ head_pop;
    end
  end

endmodule
