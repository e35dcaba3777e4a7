// ============================================================================
// scan_flush_tb.sv -- flush of the eight scan chains in shift mode
// ============================================================================

module scan_flush_tb;

  timeunit 1ns;
  timeprecision 1ps;

  localparam int CHAINS = 8;

  // tester clock at 25 MHz
  localparam real PERIOD = 40.0;
  localparam real RISE   = 10.0;
  localparam real FALL   = 30.0;

  // pattern sizes in shift cycles
  localparam int WALK  = 16;
  localparam int EXTRA = 64;
  localparam int SLACK = 64;

  // ==========================================================================
  // Chip under test
  // ==========================================================================

  logic        clk;
  logic [7:0]  beam_data;
  wire         spi_miso;
  wire         drv_clk;
  wire         drv_sync;
  wire         drv_latch;
  wire  [31:0] drv_data;

  brambling dut (
    .clk       (clk),
    .rst_n     (1'b1),
    .test_mode (1'b1),
    .scan_en   (1'b1),
    .beam_clk  (1'b0),
    .beam_sync (1'b0),
    .beam_data (beam_data),
    .spi_sclk  (1'b0),
    .spi_cs_n  (1'b1),
    .spi_mosi  (1'b0),
    .spi_miso  (spi_miso),
    .drv_clk   (drv_clk),
    .drv_sync  (drv_sync),
    .drv_latch (drv_latch),
    .drv_data  (drv_data)
  );

  // ==========================================================================
  // Chain lengths
  // ==========================================================================

  int expected [CHAINS];
  int lockups [CHAINS];
  int longest;
  int pattern;
  int cycles;

  function automatic bit read_lengths();
    bit complete;
    int value;

    complete = 1'b1;
    longest  = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (!$value$plusargs($sformatf("length%0d=%%d", chain), value)) begin
        $display("FAIL scan_flush: no length for chain %0d", chain);
        value    = 0;
        complete = 1'b0;
      end else if (value < 1) begin
        $display("FAIL scan_flush: chain %0d has length %0d", chain, value);
        complete = 1'b0;
      end
      expected[chain] = value;
      if (value > longest) begin
        longest = value;
      end

      if (!$value$plusargs($sformatf("lockups%0d=%%d", chain), value)) begin
        value = -1;
      end
      lockups[chain] = value;
    end
    return complete;
  endfunction

  // ==========================================================================
  // Pattern
  // ==========================================================================

  // Per chain: a walking 1 and a walking 0 in runs of WALK, a pseudo-random
  // sequence longer than the chain, then zeros while the chains empty. Each
  // chain has its own seed, so swapped chains are seen. The quiet zeros keep
  // the run short, because the logic behind the flops barely toggles.
  logic [CHAINS-1:0] stimulus [];
  logic [CHAINS-1:0] response [];

  function automatic void build_pattern();
    logic [15:0]       lfsr [CHAINS];
    logic [CHAINS-1:0] column;

    for (int chain = 0; chain < CHAINS; chain++) begin
      lfsr[chain] = 16'hACE1 ^ (16'(chain) << 4) ^ 16'(chain + 1);
    end

    for (int cycle = 0; cycle < cycles; cycle++) begin
      for (int chain = 0; chain < CHAINS; chain++) begin
        if (cycle < 2 * WALK + 1) begin
          column[chain] = (cycle == WALK);
        end else if (cycle < 4 * WALK + 2) begin
          column[chain] = (cycle != 3 * WALK + 1);
        end else if (cycle < pattern) begin
          column[chain] = lfsr[chain][0];
          lfsr[chain]   = {lfsr[chain][0] ^ lfsr[chain][2] ^ lfsr[chain][3] ^ lfsr[chain][5], lfsr[chain][15:1]};
        end else begin
          column[chain] = 1'b0;
        end
      end
      stimulus[cycle] = column;
    end
  endfunction

  // ==========================================================================
  // Comparison
  // ==========================================================================

  // Bit n of the pattern entered before clock n and is expected in the
  // sample taken after clock n + length - 1, which is response[n + length].
  function automatic int mismatches(int chain, int length, int limit);
    int                count;
    logic [CHAINS-1:0] sent;
    logic [CHAINS-1:0] received;

    count = 0;
    for (int bit_index = 0; bit_index < pattern; bit_index++) begin
      sent     = stimulus[bit_index];
      received = response[bit_index + length];
      if (received[chain] !== sent[chain]) begin
        count++;
        if (count > limit) begin
          return count;
        end
      end
    end
    return count;
  endfunction

  // The length seen is the delay with the fewest mismatches, searched up to
  // SLACK past the longest chain; a delay with more than a quarter of the
  // pattern wrong counts as no length.
  function automatic int length_seen(int chain);
    int best;
    int best_count;
    int count;

    best       = -1;
    best_count = pattern / 4;
    for (int length = 1; length <= longest + SLACK; length++) begin
      count = mismatches(chain, length, best_count);
      if (count < best_count) begin
        best       = length;
        best_count = count;
      end
    end
    return best;
  endfunction

  // ==========================================================================
  // Shift
  // ==========================================================================

  initial begin
    int failed;
    int seen;
    int wrong;
    int first_failed;
    string verdict;
    string seen_text;

    clk       = 1'b0;
    beam_data = 8'h00;

    if (!read_lengths()) begin
      $finish(0);
    end

    pattern  = 4 * WALK + 2 + longest + EXTRA;
    cycles   = longest + SLACK + pattern + 1;
    stimulus = new[cycles];
    response = new[cycles];
    build_pattern();

    // Sample, then drive, 10 ns ahead of each rising edge.
    for (int cycle = 0; cycle < cycles; cycle++) begin
      response[cycle] = drv_data[CHAINS-1:0];
      beam_data       = stimulus[cycle];
      #(RISE);
      clk = 1'b1;
      #(FALL - RISE);
      clk = 1'b0;
      #(PERIOD - FALL);
    end

    // ------------------------------------------------------------------------
    // Results
    // ------------------------------------------------------------------------

    failed       = 0;
    first_failed = -1;
    for (int chain = 0; chain < CHAINS; chain++) begin
      wrong = mismatches(chain, expected[chain], pattern);
      seen  = length_seen(chain);
      if (wrong == 0 && seen == expected[chain]) begin
        verdict = "ok";
      end else begin
        verdict = "FAILED";
        failed++;
        if (first_failed < 0) begin
          first_failed = chain;
        end
      end
      if (seen < 0) begin
        seen_text = "none";
      end else begin
        seen_text = $sformatf("%0d", seen);
      end
      $display("chain %0d  beam_data[%0d] -> drv_data[%0d]  lockups %2d  flops expected %5d  seen %5s  mismatches %5d of %0d  %s",
               chain, chain, chain, lockups[chain], expected[chain], seen_text, wrong, pattern, verdict);
    end

    if (failed != 0) begin
      $display("FAIL scan_flush: %0d of %0d chains broken, first chain %0d", failed, CHAINS, first_failed);
    end else begin
      $display("PASS scan_flush");
    end
    $finish(0);
  end

endmodule
