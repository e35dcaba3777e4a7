// ============================================================================
// scheduler_search.sv -- first candidate window from a start window
// ============================================================================

module scheduler_search #(
  parameter int TIERS = 1
) (
  input  logic [TIERS-1:0][31:0] candidates,
  input  logic [TIERS-1:0][4:0]  start,
  output logic [31:0]            pick
);

  // one or two tiers
  localparam int BITS   = 64 * TIERS;
  localparam int LEVELS = 5 + TIERS;

  logic [BITS-1:0]           request;
  logic [LEVELS:0][BITS-1:0] seen;
  logic [BITS-1:0]           first;

  // Each tier is laid out twice, masked from its start and then whole, so the
  // wrap past window 31 needs no rotation. Tier 1 is taken only when tier 0
  // is empty.
  for (genvar t = 0; t < TIERS; t++) begin : g_tier
    assign request[64*t +: 32]      = candidates[t] & (32'hffff_ffff << start[t]);
    assign request[64*t + 32 +: 32] = candidates[t];
  end

  // exclusive prefix OR
  assign seen[0] = {request[BITS-2:0], 1'b0};

  for (genvar level = 0; level < LEVELS; level++) begin : g_prefix
    assign seen[level+1] = seen[level] | (seen[level] << (1 << level));
  end

  // lowest request, folded to one hot
  assign first = request & ~seen[LEVELS];

  always_comb begin
    pick = '0;
    for (int c = 0; c < 2 * TIERS; c++) begin
      pick = pick | first[32*c +: 32];
    end
  end

endmodule
