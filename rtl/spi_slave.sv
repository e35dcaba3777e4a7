// ============================================================================
// spi_slave.sv -- mode-0 SPI slave with toggle handshake to the core
// ============================================================================

module spi_slave (
  input  logic        spi_sclk,
  input  logic        spi_cs_n,
  input  logic        spi_mosi,
  output logic        spi_miso,
  input  logic        rst_n,
  input  logic        test_mode,
  output logic        request,
  output logic        read,
  output logic [1:0]  space,
  output logic [15:0] address,
  output logic [63:0] wdata,
  input  logic        acknowledge,
  input  logic [63:0] rdata
);

  // bit counter states
  localparam logic [6:0] COMMAND_LAST = 7'd7;
  localparam logic [6:0] ADDRESS_LAST = 7'd23;
  localparam logic [6:0] DUMMY_LAST   = 7'd31;
  localparam logic [6:0] DATA_FIRST   = 7'd64;
  localparam logic [6:0] DATA_LAST    = 7'd127;

  logic        transfer_rst_n;
  logic        miso_rst_n;
  logic [6:0]  count;
  logic [6:0]  count_next;
  logic [63:0] shift;
  logic        word_start;
  logic        active;
  logic        transfer_read;
  logic [1:0]  transfer_space;
  logic [15:0] next_address;
  logic [15:0] address_in;
  logic [15:0] issue_address;
  logic        issue;
  logic        issue_clk;
  logic        acknowledge_level;
  logic        acknowledge_last;
  logic        acknowledge_new;
  logic        rdata_clk;
  logic [63:0] rdata_held;
  logic        miso_next;

  // --------------------------------------------------------------------------
  // Bit counter and shift register
  // --------------------------------------------------------------------------

  // spi_cs_n high clears the counter and the shift register. Test mode blocks
  // the clear so that scan controls these flops.
  assign transfer_rst_n = ~spi_cs_n | test_mode;

  // Data words count from DATA_FIRST to DATA_LAST and wrap to DATA_FIRST.
  // No state steps to zero, so the cleared state is reached only through
  // spi_cs_n, which is what marks the start of a transfer.
  always_comb begin
    count_next = count + 7'd1;
    if (count == ADDRESS_LAST && !transfer_read) begin
      count_next = DATA_FIRST;
    end
    if (count == DUMMY_LAST || count == DATA_LAST) begin
      count_next = DATA_FIRST;
    end
  end

  assign word_start = transfer_read & (count == DUMMY_LAST || count == DATA_LAST);

  always_ff @(posedge spi_sclk or negedge transfer_rst_n) begin
    if (!transfer_rst_n) begin
      count <= '0;
      shift <= '0;
    end else begin
      count <= count_next;
      shift <= word_start ? rdata_held : {shift[62:0], spi_mosi};
    end
  end

  // --------------------------------------------------------------------------
  // Transfer command and address
  // --------------------------------------------------------------------------

  assign address_in    = {shift[14:0], spi_mosi};
  assign issue_address = (count == ADDRESS_LAST) ? address_in : next_address;

  assign issue = active & (transfer_read ? (count == ADDRESS_LAST || count == DATA_FIRST)
                                         : (count == DATA_LAST));

  // After rst_n the slave stays inactive until it sees a transfer begin with
  // the counter cleared, so the rest of a transfer cut by the reset is lost.
  always_ff @(posedge spi_sclk or negedge rst_n) begin
    if (!rst_n) begin
      active         <= 1'b0;
      transfer_read  <= 1'b0;
      transfer_space <= '0;
      next_address   <= '0;
    end else begin
      if (count == '0) begin
        active <= 1'b1;
      end
      if (count == COMMAND_LAST) begin
        transfer_read  <= shift[6];
        transfer_space <= {shift[0], spi_mosi};
      end
      if (issue) begin
        next_address <= issue_address + 16'd1;
      end else if (count == ADDRESS_LAST) begin
        next_address <= address_in;
      end
    end
  end

  // --------------------------------------------------------------------------
  // Request to the core
  // --------------------------------------------------------------------------

  clock_gate u_issue_gate (
    .clk         (spi_sclk),
    .enable      (issue),
    .test_enable (test_mode),
    .gated_clk   (issue_clk)
  );

  always_ff @(posedge issue_clk or negedge rst_n) begin
    if (!rst_n) begin
      request <= 1'b0;
      read    <= 1'b0;
      space   <= '0;
      address <= '0;
      wdata   <= '0;
    end else begin
      request <= ~request;
      read    <= transfer_read;
      space   <= transfer_space;
      address <= issue_address;
      wdata   <= {shift[62:0], spi_mosi};
    end
  end

  // --------------------------------------------------------------------------
  // Read data from the core
  // --------------------------------------------------------------------------

  sync_2ff #(
    .WIDTH (1)
  ) u_acknowledge_sync (
    .clk   (spi_sclk),
    .rst_n (rst_n),
    .d     (acknowledge),
    .q     (acknowledge_level)
  );

  always_ff @(posedge spi_sclk or negedge rst_n) begin
    if (!rst_n) begin
      acknowledge_last <= 1'b0;
    end else begin
      acknowledge_last <= acknowledge_level;
    end
  end

  assign acknowledge_new = acknowledge_level ^ acknowledge_last;

  // The core holds rdata from its acknowledge toggle until the next request,
  // so the two synchronizer stages give it time to settle.
  clock_gate u_rdata_gate (
    .clk         (spi_sclk),
    .enable      (acknowledge_new),
    .test_enable (test_mode),
    .gated_clk   (rdata_clk)
  );

  always_ff @(posedge rdata_clk or negedge rst_n) begin
    if (!rst_n) begin
      rdata_held <= '0;
    end else begin
      rdata_held <= rdata;
    end
  end

  // --------------------------------------------------------------------------
  // MISO
  // --------------------------------------------------------------------------

  assign miso_rst_n = transfer_rst_n & rst_n;
  assign miso_next  = active & transfer_read & count[6] & shift[63];

  always_ff @(negedge spi_sclk or negedge miso_rst_n) begin
    if (!miso_rst_n) begin
      spi_miso <= 1'b0;
    end else begin
      spi_miso <= miso_next;
    end
  end

endmodule
