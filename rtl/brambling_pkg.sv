// ============================================================================
// brambling_pkg.sv -- sizing parameters of the emitter array
// ============================================================================

package brambling_pkg;

  // emitters per die: 1,536 to 2,048 in steps of 32
  localparam int EMITTERS   = 1536;

  localparam int SLOT_WORDS = EMITTERS / 32;
  localparam int GROUPS     = EMITTERS / 4;
  localparam int CAP_MIN    = SLOT_WORDS;
  localparam int CAP_MAX    = 2 * SLOT_WORDS;

endpackage
