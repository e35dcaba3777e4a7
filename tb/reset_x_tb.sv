// ============================================================================
// reset_x_tb.sv -- unknown outputs after the chip reset
// ============================================================================

module reset_x_tb;

  timeunit 1ns;
  timeprecision 1ps;

  // rst_n minimum from the reset table
  localparam real RESET_NS = 100.0;
  localparam int  CYCLES   = 400;
  localparam real STROBE   = 1.0;

  // Edges are offset so that none meets the release of rst_n.
  localparam real CLK_HALF       = 5.0;
  localparam real CLK_START      = 3.0;
  localparam real BEAM_CLK_HALF  = 10.0;
  localparam real BEAM_CLK_START = 7.0;
  localparam real SPI_SCLK_HALF  = 50.0;
  localparam real SPI_SCLK_START = 41.0;

  localparam int OUTPUTS = 36;

  // ==========================================================================
  // Chip under test
  // ==========================================================================

  logic        clk;
  logic        rst_n;
  logic        beam_clk;
  logic        spi_sclk;
  wire         spi_miso;
  wire         drv_clk;
  wire         drv_sync;
  wire         drv_latch;
  wire  [31:0] drv_data;

  brambling dut (
    .clk       (clk),
    .rst_n     (rst_n),
    .test_mode (1'b0),
    .scan_en   (1'b0),
    .beam_clk  (beam_clk),
    .beam_sync (1'b0),
    .beam_data (8'h00),
    .spi_sclk  (spi_sclk),
    .spi_cs_n  (1'b1),
    .spi_mosi  (1'b0),
    .spi_miso  (spi_miso),
    .drv_clk   (drv_clk),
    .drv_sync  (drv_sync),
    .drv_latch (drv_latch),
    .drv_data  (drv_data)
  );

  // ==========================================================================
  // Clocks and reset
  // ==========================================================================

  initial begin
    clk = 1'b0;
    #(CLK_START);
    forever begin
      clk = 1'b1;
      #(CLK_HALF);
      clk = 1'b0;
      #(CLK_HALF);
    end
  end

  initial begin
    beam_clk = 1'b0;
    #(BEAM_CLK_START);
    forever begin
      beam_clk = 1'b1;
      #(BEAM_CLK_HALF);
      beam_clk = 1'b0;
      #(BEAM_CLK_HALF);
    end
  end

  initial begin
    spi_sclk = 1'b0;
    #(SPI_SCLK_START);
    forever begin
      spi_sclk = 1'b1;
      #(SPI_SCLK_HALF);
      spi_sclk = 1'b0;
      #(SPI_SCLK_HALF);
    end
  end

  initial begin
    rst_n = 1'b0;
    #(RESET_NS);
    rst_n = 1'b1;
  end

  // ==========================================================================
  // Samples
  // ==========================================================================

  // Every output is strobed 1 ns before each clk edge, rising and falling,
  // from the first strobe after rst_n rises. By then the netlist has
  // settled, so zero-time glitches are not counted, and drv_clk is seen in
  // both phases.
  logic [OUTPUTS-1:0] outputs;
  int                 unknown [OUTPUTS];
  realtime            first [OUTPUTS];
  int                 samples;

  assign outputs = {spi_miso, drv_data, drv_latch, drv_sync, drv_clk};

  function automatic string output_name(int index);
    case (index)
      0:       return "drv_clk";
      1:       return "drv_sync";
      2:       return "drv_latch";
      35:      return "spi_miso";
      default: return $sformatf("drv_data[%0d]", index - 3);
    endcase
  endfunction

  initial begin
    for (int index = 0; index < OUTPUTS; index++) begin
      unknown[index] = 0;
      first[index]   = 0.0;
    end
    samples = 0;

    #(CLK_START - STROBE);
    forever begin
      if (rst_n === 1'b1 && samples < 2 * CYCLES) begin
        for (int index = 0; index < OUTPUTS; index++) begin
          if ($isunknown(outputs[index])) begin
            if (unknown[index] == 0) begin
              first[index] = $realtime;
            end
            unknown[index]++;
          end
        end
        samples++;
      end
      #(CLK_HALF);
    end
  end

  initial begin
    int failed;

    wait (samples == 2 * CYCLES);

    // ------------------------------------------------------------------------
    // Results
    // ------------------------------------------------------------------------

    failed = 0;
    for (int index = 0; index < OUTPUTS; index++) begin
      if (unknown[index] == 0) begin
        $display("%-14s samples %5d  unknown %5d", output_name(index), samples, 0);
      end else begin
        $display("%-14s samples %5d  unknown %5d  first at %0.1f ns", output_name(index), samples,
                 unknown[index], first[index]);
        failed++;
      end
    end

    if (failed != 0) begin
      $display("FAIL reset_x: %0d of %0d outputs unknown after the release of rst_n", failed, OUTPUTS);
    end else begin
      $display("PASS reset_x");
    end
    $finish(0);
  end

  // ==========================================================================
  // Watchdog
  // ==========================================================================

  initial begin
    #(RESET_NS + 2.0 * CLK_HALF * (2 * CYCLES + 10));
    $display("FAIL reset_x: watchdog at %0.1f ns", $realtime);
    $finish(0);
  end

endmodule
