// ============================================================================
// brambling_model.sv -- reference model of the pixel pipeline
// ============================================================================

package brambling_model_pkg;

  import brambling_pkg::*;

  // --------------------------------------------------------------------------
  // Sizes and limits
  // --------------------------------------------------------------------------

  localparam int PIXELS        = 8192;
  localparam int LIST_WORDS    = 3072;
  localparam int GAIN_WORDS    = EMITTERS / 2;
  localparam int WINDOWS       = 32;
  localparam int WINDOW_SLOTS  = 32;
  localparam int SLOTS         = WINDOWS * WINDOW_SLOTS;
  localparam int PERIOD_CYCLES = SLOTS * SLOT_WORDS;
  localparam int ZONES         = 16;
  localparam int EVENTS_MAX    = CAP_MAX;
  localparam int SUM_MAX       = (1 << 24) - 1;
  localparam int LUMA_MAX      = 1023;
  localparam int DUTY_MAX      = 1023;
  localparam int FACTOR_ONE    = 4096;
  localparam int FACTOR_MAX    = 8191;
  localparam int SWITCH_LEAD   = SLOT_WORDS + 8;

  typedef bit        [7:0]  image_t      [PIXELS];
  typedef bit        [63:0] list_table_t [LIST_WORDS];
  typedef bit        [63:0] gain_table_t [GAIN_WORDS];
  typedef bit signed [7:0]  zone_temps_t [ZONES];
  typedef bit        [31:0] link_state_t [SLOT_WORDS];

  // --------------------------------------------------------------------------
  // Field helpers
  // --------------------------------------------------------------------------

  function automatic int pixel_index(int emitter, bit [15:0] entry);
    int dx;
    int dy;
    int x;
    int y;

    dx = int'($signed(entry[3:0]));
    dy = int'($signed(entry[7:4]));
    x  = (2 * (emitter % 64) + dx) & 127;
    y  = (2 * (emitter / 64) + dy) & 63;
    return 128 * y + x;
  endfunction

  function automatic int bank_of(int pixel);
    int x;
    int y;

    x = pixel % 128;
    y = pixel / 128;
    return 2 * (y & 1) + (x & 1);
  endfunction

  function automatic int bank_word_of(int pixel);
    int x;
    int y;

    x = pixel % 128;
    y = pixel / 128;
    return 8 * (y >> 1) + (x >> 4);
  endfunction

  // bank-read cycles of one list word of the given group
  function automatic int word_cycles(int group, bit [63:0] word);
    int words [4][4];
    int count [4];
    int cycles;

    count  = '{default: 0};
    cycles = 1;
    for (int lane = 0; lane < 4; lane++) begin
      bit [15:0] entry;
      int        pixel;
      int        bank;
      int        address;
      bit        shared;

      entry = word[16*lane +: 16];
      if (entry[14:8] != 0) begin
        pixel   = pixel_index(4 * group + lane, entry);
        bank    = bank_of(pixel);
        address = bank_word_of(pixel);
        shared  = 0;
        for (int i = 0; i < count[bank]; i++) begin
          if (words[bank][i] == address) begin
            shared = 1;
          end
        end
        if (!shared) begin
          words[bank][count[bank]] = address;
          count[bank]++;
          if (count[bank] > cycles) begin
            cycles = count[bank];
          end
        end
      end
    end
    return cycles;
  endfunction

  function automatic int duty_of(int luminance, bit [31:0] gain_field, const ref zone_temps_t temps);
    longint gain;
    longint coefficient;
    longint factor;
    longint product;

    gain        = longint'(gain_field[31:16]);
    coefficient = longint'($signed(gain_field[15:4]));
    factor      = longint'(FACTOR_ONE) + coefficient * longint'(temps[gain_field[3:0]]);
    if (factor < 0) begin
      factor = 0;
    end
    if (factor > longint'(FACTOR_MAX)) begin
      factor = longint'(FACTOR_MAX);
    end
    product = (longint'(luminance) * gain * factor) >>> 26;
    return (product > longint'(DUTY_MAX)) ? DUTY_MAX : int'(product);
  endfunction

  // the frame-switch rule applied at a decision point; a frame left by
  // playback is not fresh until a walk has rewritten it
  function automatic bit take_other_frame(bit playing_valid, bit other_ready, bit other_fresh,
                                          int windows_played);
    if (!playing_valid) begin
      return other_ready;
    end
    return other_ready && other_fresh && windows_played >= WINDOWS;
  endfunction

  // ==========================================================================
  // One beam frame through lanes, gain, scheduler and playback
  // ==========================================================================

  class frame_model;

    int unsigned sum       [EMITTERS];
    int          luminance [EMITTERS];
    int          duty      [EMITTERS];
    int          stalls;
    int          list_errors;
    int          words_read;

    int          cap;
    int          dark;
    int          rise_count [WINDOWS];
    int          fall_count [WINDOWS];
    bit   [15:0] rise_event [WINDOWS][EVENTS_MAX];
    bit   [15:0] fall_event [WINDOWS][EVENTS_MAX];
    int          rise_slot  [EMITTERS];
    int          fall_slot  [EMITTERS];

    // emitters of each slot's events, bucketed by absolute slot
    int          rise_first [SLOTS + 1];
    int          fall_first [SLOTS + 1];
    int          rise_list  [EMITTERS];
    int          fall_list  [EMITTERS];

    // ------------------------------------------------------------------------
    // Lanes
    // ------------------------------------------------------------------------

    function void walk(const ref image_t image, const ref list_table_t lists);
      int unsigned lane_sum [4];
      int          address;
      int          group;

      lane_sum    = '{default: 0};
      address     = 0;
      group       = 0;
      stalls      = 0;
      list_errors = 0;
      sum         = '{default: 0};

      while (group < GROUPS) begin
        bit [63:0] word;
        int        marks;

        if (address >= LIST_WORDS) begin
          list_errors++;
          break;
        end
        word = lists[address];
        address++;
        stalls += word_cycles(group, word) - 1;

        marks = 0;
        for (int lane = 0; lane < 4; lane++) begin
          bit [15:0]   entry;
          int unsigned total;

          entry = word[16*lane +: 16];
          if (entry[14:8] != 0) begin
            total = lane_sum[lane] + int'(image[pixel_index(4 * group + lane, entry)]) * int'(entry[14:8]);
            lane_sum[lane] = (total > SUM_MAX) ? SUM_MAX : total;
          end
          marks += int'(entry[15]);
        end

        if (marks != 0) begin
          if (marks != 4) begin
            list_errors++;
          end
          for (int lane = 0; lane < 4; lane++) begin
            sum[4 * group + lane] = lane_sum[lane];
          end
          lane_sum = '{default: 0};
          group++;
        end
      end
      words_read = address;

      foreach (sum[e]) begin
        luminance[e] = ((sum[e] >> 7) > LUMA_MAX) ? LUMA_MAX : int'(sum[e] >> 7);
      end
    endfunction

    // ------------------------------------------------------------------------
    // Gain
    // ------------------------------------------------------------------------

    function void apply_gain(const ref gain_table_t gains, const ref zone_temps_t temps);
      foreach (duty[e]) begin
        bit [63:0] word;

        word    = gains[e / 2];
        duty[e] = duty_of(luminance[e], (e % 2 == 0) ? word[31:0] : word[63:32], temps);
      end
    endfunction

    // ------------------------------------------------------------------------
    // Scheduler
    // ------------------------------------------------------------------------

    function void add_fall(int emitter, int window, int slot);
      fall_event[window][fall_count[window]] = {emitter[10:0], slot[4:0]};
      fall_count[window]++;
      fall_slot[emitter] = WINDOW_SLOTS * window + slot;
    endfunction

    function void place_dark(int emitter, int rise, int preferred);
      for (int i = 0; i < WINDOWS; i++) begin
        int window;

        window = (preferred + i) % WINDOWS;
        if (fall_count[window] < cap) begin
          add_fall(emitter, window, rise);
          return;
        end
      end
      $fatal(1, "model: no window has room for the fall of emitter %0d", emitter);
    endfunction

    function void place(int frame_cap);
      cap        = frame_cap;
      dark       = 0;
      rise_count = '{default: 0};
      fall_count = '{default: 0};
      rise_slot  = '{default: -1};
      fall_slot  = '{default: -1};

      for (int e = 0; e < EMITTERS; e++) begin
        int rise;
        int preferred;
        int span;
        int chosen;

        rise      = (e / WINDOW_SLOTS) % WINDOW_SLOTS;
        preferred = e % WINDOWS;
        if (duty[e] == 0) begin
          place_dark(e, rise, preferred);
          continue;
        end

        span   = (rise + duty[e]) / WINDOW_SLOTS;
        chosen = -1;
        for (int i = 0; i < WINDOWS; i++) begin
          int window;

          window = (preferred + i) % WINDOWS;
          if (rise_count[window] < cap && fall_count[(window + span) % WINDOWS] < cap) begin
            chosen = window;
            break;
          end
        end

        if (chosen < 0) begin
          dark++;
          place_dark(e, rise, preferred);
        end else begin
          rise_event[chosen][rise_count[chosen]] = {e[10:0], rise[4:0]};
          rise_count[chosen]++;
          rise_slot[e] = WINDOW_SLOTS * chosen + rise;
          add_fall(e, (chosen + span) % WINDOWS, (rise + duty[e]) % WINDOW_SLOTS);
        end
      end

      bucket_events();
    endfunction

    function void bucket_events();
      int rise_fill [SLOTS];
      int fall_fill [SLOTS];

      rise_fill = '{default: 0};
      fall_fill = '{default: 0};
      foreach (rise_slot[e]) begin
        if (rise_slot[e] >= 0) begin
          rise_fill[rise_slot[e]]++;
        end
        if (fall_slot[e] >= 0) begin
          fall_fill[fall_slot[e]]++;
        end
      end

      rise_first[0] = 0;
      fall_first[0] = 0;
      for (int s = 0; s < SLOTS; s++) begin
        rise_first[s + 1] = rise_first[s] + rise_fill[s];
        fall_first[s + 1] = fall_first[s] + fall_fill[s];
        rise_fill[s]      = rise_first[s];
        fall_fill[s]      = fall_first[s];
      end

      for (int e = 0; e < EMITTERS; e++) begin
        if (rise_slot[e] >= 0) begin
          rise_list[rise_fill[rise_slot[e]]] = e;
          rise_fill[rise_slot[e]]++;
        end
        if (fall_slot[e] >= 0) begin
          fall_list[fall_fill[fall_slot[e]]] = e;
          fall_fill[fall_slot[e]]++;
        end
      end
    endfunction

    // 64-bit word of an event memory as the scheduler writes it
    function bit [63:0] event_word(bit fall, int address);
      bit [63:0] word;
      int        window;
      int        count;

      window = address / WINDOW_SLOTS;
      count  = fall ? fall_count[window] : rise_count[window];
      word   = '0;
      for (int lane = 0; lane < 4; lane++) begin
        int index;

        index = 4 * (address % WINDOW_SLOTS) + lane;
        if (index < count) begin
          word[16*lane +: 16] = fall ? fall_event[window][index] : rise_event[window][index];
        end
      end
      return word;
    endfunction

    // ------------------------------------------------------------------------
    // Playback
    // ------------------------------------------------------------------------

    // state of slot s from the state of slot s-1
    function void apply_slot(ref link_state_t state, input int slot);
      for (int i = rise_first[slot]; i < rise_first[slot + 1]; i++) begin
        state[rise_list[i] / 32][rise_list[i] % 32] = 1'b1;
      end
      for (int i = fall_first[slot]; i < fall_first[slot + 1]; i++) begin
        state[fall_list[i] / 32][fall_list[i] % 32] = 1'b0;
      end
    endfunction

    // event words read in one period
    function int period_reads(bit fall);
      int words;

      words = 0;
      for (int w = 0; w < WINDOWS; w++) begin
        words += WINDOW_SLOTS * (((fall ? fall_count[w] : rise_count[w]) + 3) / 4);
      end
      return words;
    endfunction

    // on-slots of an emitter in one period of this frame alone
    function int on_slots(int emitter);
      if (rise_slot[emitter] < 0) begin
        return 0;
      end
      return (fall_slot[emitter] - rise_slot[emitter] + SLOTS) % SLOTS;
    endfunction

    function void compute(const ref image_t image, const ref list_table_t lists,
                          const ref gain_table_t gains, const ref zone_temps_t temps,
                          input int frame_cap);
      walk(image, lists);
      apply_gain(gains, temps);
      place(frame_cap);
    endfunction

  endclass

endpackage
