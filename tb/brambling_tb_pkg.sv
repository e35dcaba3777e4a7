// ============================================================================
// brambling_tb_pkg.sv -- bench patterns and driver-link tracking
// ============================================================================

package brambling_tb_pkg;

  import brambling_pkg::*;
  import brambling_model_pkg::*;

  // --------------------------------------------------------------------------
  // Bench constants
  // --------------------------------------------------------------------------

  localparam longint NEVER         = 64'h3fff_ffff_ffff_ffff;
  localparam int     WINDOW_CYCLES = WINDOW_SLOTS * SLOT_WORDS;
  localparam int     LATENCY_LIMIT = 4096;
  localparam int     STREAM_START  = 16;

  // The walk starts within this many cycles of the last pixel at the pad
  // (FIFO crossing and last frame-buffer write). A decision that falls inside
  // this span is tracked both ways until the link data tells them apart.
  localparam int     START_SPAN    = 24;

  // --------------------------------------------------------------------------
  // Pattern source
  // --------------------------------------------------------------------------

  function automatic int unsigned hash(int unsigned seed, int unsigned index);
    int unsigned h;

    h = seed * 32'h9E37_79B1 ^ (index + 32'h7F4A_7C15);
    h = h ^ (h >> 15);
    h = h * 32'h2C1B_3C6D;
    h = h ^ (h >> 12);
    h = h * 32'h297A_2D39;
    h = h ^ (h >> 15);
    return h;
  endfunction

  function automatic int spread(int unsigned seed, int unsigned index, int low, int high);
    return low + int'(hash(seed, index) % (high - low + 1));
  endfunction

  // --------------------------------------------------------------------------
  // Beam images
  // --------------------------------------------------------------------------

  function automatic void image_random(ref image_t image, input int unsigned seed, input int low, input int high);
    foreach (image[p]) begin
      image[p] = 8'(spread(seed, p, low, high));
    end
  endfunction

  // low-beam pattern: hot spot below the cut-off line, falling towards the edges
  function automatic void image_beam(ref image_t image, input int unsigned seed);
    foreach (image[p]) begin
      real x;
      real y;
      real level;
      int  cutoff;

      x      = real'(p % 128);
      y      = real'(p / 128);
      cutoff = (p % 128 < 64) ? 26 : 22;
      level  = 250.0 * $exp(-((x - 66.0) / 34.0) ** 2 - ((y - 38.0) / 13.0) ** 2);
      if (p / 128 < cutoff) begin
        level = level * 0.08;
      end
      level    = level + real'(spread(seed, p, -6, 6)) + 4.0;
      image[p] = (level < 0.0) ? 8'd0 : (level > 255.0) ? 8'd255 : 8'(int'(level));
    end
  endfunction

  // --------------------------------------------------------------------------
  // Gain table halves
  // --------------------------------------------------------------------------

  function automatic bit [31:0] gain_half(int gain, int coefficient, int zone);
    return {gain[15:0], coefficient[11:0], zone[3:0]};
  endfunction

  function automatic void gain_set(ref gain_table_t gains, input int emitter, input bit [31:0] half);
    if (emitter % 2 == 0) begin
      gains[emitter / 2][31:0] = half;
    end else begin
      gains[emitter / 2][63:32] = half;
    end
  endfunction

  // ==========================================================================
  // Walks seen by the bench
  // ==========================================================================

  class walk_record;

    int         number;
    string      label;
    longint     last_pixel_cycle;
    longint     last_pixel_time;
    real        last_pixel_ns;
    longint     ready_cycle;
    longint     ready_time;
    bit         resolved;
    bit         aborted;
    frame_model model;

    function new(int index, string name, longint cycle, longint time_stamp);
      number           = index;
      label            = name;
      last_pixel_cycle = cycle;
      last_pixel_time  = time_stamp;
      ready_cycle      = NEVER;
      ready_time       = NEVER;
      resolved         = 0;
      aborted          = 0;
      model            = new();
    endfunction

  endclass

  walk_record walks [$];

  // ==========================================================================
  // One consistent account of playback
  // ==========================================================================

  class link_world;

    int          playing;
    int          played;
    int          content [2];
    int          next_walk;
    int          window_walk;
    link_state_t state;
    int          switches;
    int          takes;
    int          eligible;
    int          delayed;
    int          fresh;
    longint      handoff_cycle;
    longint      margins [$];
    longint      switch_cycles [$];

    function new(int first_walk);
      playing       = -1;
      played        = 0;
      content       = '{-1, -1};
      next_walk     = first_walk;
      window_walk   = -1;
      state         = '{default: '0};
      switches      = 0;
      takes         = 0;
      eligible      = 0;
      delayed       = 0;
      fresh         = 0;
      handoff_cycle = 0;
    endfunction

    function link_world copy();
      link_world twin;

      twin               = new(next_walk);
      twin.playing       = playing;
      twin.played        = played;
      twin.content       = content;
      twin.window_walk   = window_walk;
      twin.state         = state;
      twin.switches      = switches;
      twin.takes         = takes;
      twin.eligible      = eligible;
      twin.delayed       = delayed;
      twin.fresh         = fresh;
      twin.handoff_cycle = handoff_cycle;
      twin.margins       = margins;
      twin.switch_cycles = switch_cycles;
      return twin;
    endfunction

    function bit same(link_world other);
      return playing == other.playing && played == other.played && content == other.content
          && next_walk == other.next_walk && handoff_cycle == other.handoff_cycle;
    endfunction

    function bit ready(int frame, longint cycle);
      if (content[frame] < 0) begin
        return 0;
      end
      return walks[content[frame]].ready_cycle <= cycle;
    endfunction

    function bit fresh_since_handoff(int frame);
      return content[frame] >= 0 && walks[content[frame]].ready_cycle > handoff_cycle;
    endfunction

    // a walk writes the frame that playback is not playing
    function void start_walk();
      int target;

      target          = (playing < 0) ? 0 : 1 - playing;
      content[target] = next_walk;
      next_walk++;
    endfunction

    function void decide(longint cycle);
      int other;

      if (playing < 0) begin
        for (int frame = 0; frame < 2; frame++) begin
          if (playing < 0 && take_other_frame(0, ready(frame, cycle), 1, 0)) begin
            playing       = frame;
            played        = 0;
            handoff_cycle = cycle;
            switch_cycles.push_back(cycle);
            takes++;
          end
        end
        return;
      end

      played++;
      other = 1 - playing;
      if (played >= WINDOWS) begin
        eligible++;
        if (content[other] >= 0 && walks[content[other]].ready_cycle != NEVER
            && walks[content[other]].ready_cycle > cycle) begin
          delayed++;
        end else if (ready(other, cycle) && walks[content[other]].ready_cycle > cycle - WINDOW_CYCLES) begin
          fresh++;
        end
        if (content[other] >= 0 && walks[content[other]].ready_cycle != NEVER
            && walks[content[other]].last_pixel_cycle > handoff_cycle) begin
          margins.push_back(cycle - walks[content[other]].ready_cycle);
        end
      end
      if (take_other_frame(1, ready(other, cycle), fresh_since_handoff(other), played)) begin
        playing       = other;
        played        = 0;
        handoff_cycle = cycle;
        switch_cycles.push_back(cycle);
        switches++;
      end
    endfunction

    function void window_start();
      window_walk = (playing < 0) ? -1 : content[playing];
    endfunction

    function void slot_start(int slot);
      if (window_walk >= 0) begin
        walks[window_walk].model.apply_slot(state, slot);
      end
    endfunction

    function int window_cap();
      return (window_walk < 0) ? 0 : walks[window_walk].model.cap;
    endfunction

  endclass

endpackage
