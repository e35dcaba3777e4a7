// ============================================================================
// lanes_fetch.sv -- list table reads and word buffer
// ============================================================================

module lanes_fetch (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             walk_start,
  input  logic             running,
  input  logic             list_busy,
  output logic [2:0]       lst_rd_en,
  output logic [9:0]       lst_rd_addr,
  input  logic [2:0][63:0] lst_rdata,
  output logic             head_valid,
  output logic [63:0]      head_word,
  input  logic             head_pop
);

  localparam logic [11:0] TABLE_WORDS = 12'd3072;
  localparam int          DEPTH       = 4;

  logic [11:0]            address;
  logic                   read;
  logic                   read_d1;
  logic                   read_d2;
  logic [1:0]             bank_d1;
  logic [1:0]             bank_d2;
  logic [2:0]             stored;
  logic [2:0]             claimed;
  logic [1:0]             write_ptr;
  logic [1:0]             read_ptr;
  logic [DEPTH-1:0][63:0] buffer;

  // --------------------------------------------------------------------------
  // Read issue
  // --------------------------------------------------------------------------

  // Buffer credit
  assign claimed = stored + {2'd0, read_d1} + {2'd0, read_d2};
  assign read    = running & ~list_busy & (address != TABLE_WORDS) & (claimed < 3'(DEPTH));

  always_comb begin
    for (int m = 0; m < 3; m++) begin
      lst_rd_en[m] = read & (address[11:10] == 2'(m));
    end
  end

  assign lst_rd_addr = address[9:0];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      address <= 12'd0;
      read_d1 <= 1'b0;
      read_d2 <= 1'b0;
      bank_d1 <= 2'd0;
      bank_d2 <= 2'd0;
    end else begin
      address <= walk_start ? 12'd0 : address + {11'd0, read};
      read_d1 <= read;
      read_d2 <= read_d1;
      bank_d1 <= address[11:10];
      bank_d2 <= bank_d1;
    end
  end

  // --------------------------------------------------------------------------
  // Word buffer
  // --------------------------------------------------------------------------

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      buffer <= '0;
    end else if (read_d2) begin
      buffer[write_ptr] <= lst_rdata[bank_d2];
    end
  end

  assign head_valid = (stored != 3'd0);
  assign head_word  = buffer[read_ptr];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stored    <= 3'd0;
      write_ptr <= 2'd0;
      read_ptr  <= 2'd0;
    end else if (walk_start) begin
      stored    <= 3'd0;
      write_ptr <= 2'd0;
      read_ptr  <= 2'd0;
    end else begin
      stored    <= stored + {2'd0, read_d2} - {2'd0, head_pop};
      write_ptr <= write_ptr + {1'b0, read_d2};
      read_ptr  <= read_ptr + {1'b0, head_pop};
    end
  end

endmodule
