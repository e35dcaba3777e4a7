// ============================================================================
// brambling_tb.sv -- self-checking top-level testbench
// ============================================================================

module brambling_tb;

  import brambling_pkg::*;
  import brambling_model_pkg::*;
  import brambling_tb_pkg::*;

  // ==========================================================================
  // Register map
  // ==========================================================================

  localparam int REG_ID              = 'h00;
  localparam int REG_CTRL            = 'h01;
  localparam int REG_CAP             = 'h02;
  localparam int REG_STATUS          = 'h03;
  localparam int REG_FRAMES          = 'h04;
  localparam int REG_SYNC_RESTARTS   = 'h05;
  localparam int REG_CONFLICT_STALLS = 'h06;
  localparam int REG_DARK            = 'h07;
  localparam int REG_LIST_ERRORS     = 'h08;
  localparam int REG_TIME            = 'h09;
  localparam int REG_READY_TIME      = 'h0A;
  localparam int REG_SWITCHES        = 'h0B;
  localparam int REG_ZONE_TEMP       = 'h10;
  localparam int REG_ACCESS          = 'h20;
  localparam int REG_BUSY_LANES      = 'h2C;
  localparam int REG_BUSY_GAIN       = 'h2D;
  localparam int REG_BUSY_SCHEDULER  = 'h2E;
  localparam int REG_BUSY_PLAYBACK   = 'h2F;

  localparam int SPACE_REGS = 0;
  localparam int SPACE_LIST = 1;
  localparam int GAIN_DEPTH = 1024;
  localparam int SPACE_GAIN = 2;
  localparam int SPACE_NONE = 3;

  localparam bit [63:0] CTRL_RX_EN      = 64'h1;
  localparam bit [63:0] CTRL_RX_RESET   = 64'h2;
  localparam bit [63:0] CTRL_CORE_RESET = 64'h4;

  localparam bit [63:0] ID_VALUE = {32'h0, 16'h4252, 16'(EMITTERS)};
  localparam bit [63:0] END_BITS = 64'h8000_8000_8000_8000;

  // read ahead past the last group, never used
  localparam bit [63:0] GUARD_WORD = 64'hFF00_FF00_FF00_FF00;

  localparam int     OVERRUN_GROUPS  = 32;
  localparam int     SYNC_TRAIN      = 16400;
  localparam int     TEST_MODE_PIXEL = 2000;
  localparam int     SHIFT_CYCLES    = 1200;
  localparam int     HELD_RESET_LEAD = 700;
  localparam int     HELD_RESETS     = 4;
  localparam int     SYNC_FILL       = 8;
  localparam longint DUTY_STEP       = 64'd1 << 26;

  localparam int  ERRORS_SHOWN    = 25;
  localparam int  READ_CYCLES     = 32;
  localparam int  CTRL_SWEEP      = 5;
  localparam real CTRL_SWEEP_STEP = 20.0;

  // ==========================================================================
  // Chip under test
  // ==========================================================================

  logic        clk;
  logic        rst_n;
  logic        test_mode;
  logic        scan_en;
  logic        beam_clk;
  logic        beam_sync;
  logic [7:0]  beam_data;
  logic        spi_sclk;
  logic        spi_cs_n;
  logic        spi_mosi;
  logic        spi_miso;
  logic        drv_clk;
  logic        drv_sync;
  logic        drv_latch;
  logic [31:0] drv_data;

  brambling dut (
    .clk       (clk),
    .rst_n     (rst_n),
    .test_mode (test_mode),
    .scan_en   (scan_en),
    .beam_clk  (beam_clk),
    .beam_sync (beam_sync),
    .beam_data (beam_data),
    .spi_sclk  (spi_sclk),
    .spi_cs_n  (spi_cs_n),
    .spi_mosi  (spi_mosi),
    .spi_miso  (spi_miso),
    .drv_clk   (drv_clk),
    .drv_sync  (drv_sync),
    .drv_latch (drv_latch),
    .drv_data  (drv_data)
  );

  // ==========================================================================
  // Run control and reporting
  // ==========================================================================

  string test_name;
  real   clk_period_ns;
  real   run_clk_ns;
  real   load_clk_ns;
  real   beam_period_ns;
  real   beam_phase_ns;
  bit    beam_running;
  int    errors;
  int    reset_epoch;
  bit    link_armed;
  bit    link_paused;

  // Parallel branches end with join_none and these counters: Verilator loses
  // the sync object of fork-join when it splits a long initial block.
  int    joined;
  int    joined_inner;

  function automatic string stamp();
    return $sformatf("%0.1f ns", $realtime / 1ns);
  endfunction

  function automatic void fail(string message);
    errors++;
    if (errors <= ERRORS_SHOWN) begin
      $display("ERROR %s: %s", stamp(), message);
    end
  endfunction

  function automatic void note(string message);
    $display("NOTE  %s: %s", stamp(), message);
  endfunction

  function automatic void expect_equal(string what, bit [63:0] observed, bit [63:0] expected);
    if (observed !== expected) begin
      fail($sformatf("%s: read 0x%0h, expected 0x%0h", what, observed, expected));
    end
  endfunction

  // ==========================================================================
  // Clocks and cycle bookkeeping
  // ==========================================================================

  longint  cycle_count;
  longint  core_time;
  realtime clk_rise_time;
  bit      clk_held;

  // clk_held keeps clk low on its edge grid, so the clock resumes in phase
  initial begin
    clk = 1'b0;
    #1.3ns;
    forever begin
      #(clk_period_ns * 0.5ns);
      if (clk || !clk_held) begin
        clk = ~clk;
      end
    end
  end

  // beam_clk stands still while beam_running is low and restarts on the clk
  // edge grid, offset by beam_phase_ns
  initial begin
    beam_clk = 1'b0;
    forever begin
      if (!beam_running) begin
        beam_clk = 1'b0;
        while (!beam_running) begin
          #200ns;
        end
        #(to_clk_edge() + beam_phase_ns * 1ns);
      end
      #(beam_period_ns * 0.5ns);
      beam_clk = ~beam_clk;
    end
  end

  initial begin
    cycle_count = 0;
    core_time   = -64'sd1_000_000_000;
  end

  // TIME is 0 in the cycle that starts on the second clk edge after rst_n
  // rises, or from the release itself in test mode, where the reset
  // synchronizers pass rst_n directly
  function automatic longint time_in_reset();
    return test_mode ? 0 : -2;
  endfunction

  always @(posedge clk) begin
    cycle_count   <= cycle_count + 1;
    core_time     <= rst_n ? core_time + 1 : time_in_reset();
    clk_rise_time  = $realtime;
  end

  always @(negedge rst_n) begin
    core_time = time_in_reset();
  end

  // delay to the next clk rising edge, or none when the period has just changed
  function automatic realtime to_clk_edge();
    realtime next;

    next = clk_rise_time + clk_period_ns * 1ns;
    return (next > $realtime) ? next - $realtime : 0;
  endfunction

  task automatic wait_cycles(longint count);
    if (count > 0) begin
      #(real'(count) * clk_period_ns * 1ns);
    end
  endtask

  task automatic wait_until_cycle(longint target);
    while (cycle_count < target) begin
      wait_cycles((target - cycle_count > 2) ? target - cycle_count - 1 : 1);
    end
  endtask

  task automatic wait_us(real microseconds);
    #(microseconds * 1us);
  endtask

  // ==========================================================================
  // SPI host
  // ==========================================================================

  bit        spi_busy;
  bit [63:0] spi_data  [0:4095];
  bit [63:0] stage     [0:4095];
  longint    spi_request_time;
  longint    spi_data_time;
  longint    spi_request_cycle;
  longint    spi_data_cycle;
  longint    spi_word_time [0:4095];
  realtime   spi_cs_fall;
  realtime   spi_cs_rise;
  longint    config_write_cycle;

  task automatic spi_acquire();
    while (spi_busy) begin
      #100ns;
    end
    spi_busy = 1'b1;
  endtask

  task automatic spi_release();
    spi_busy = 1'b0;
  endtask

  // One transfer of `words` data words, optionally cut after `cut` bits. It
  // starts on a clk edge unless `exact`, so the SPI edges add no time steps.
  task automatic spi_transfer(bit read, int space, int address, int words, int cut = -1, bit exact = 0);
    bit [7:0] command;
    int       header;
    int       total;

    command = {read, 5'b0, 2'(space)};
    header  = read ? 32 : 24;
    total   = header + 64 * words;
    if (cut >= 0 && cut < total) begin
      total = cut;
    end

    if ($realtime < spi_cs_rise + 100ns) begin
      #(spi_cs_rise + 100ns - $realtime);
    end
    if (!exact) begin
      #(to_clk_edge());
    end
    spi_cs_n    = 1'b0;
    spi_cs_fall = $realtime;

    for (int i = 0; i < total; i++) begin
      int word;
      int bit_index;

      word      = (i - header) / 64;
      bit_index = 63 - (i - header) % 64;
      if (i < 8) begin
        spi_mosi = command[7 - i];
      end else if (i < 24) begin
        spi_mosi = address[23 - i];
      end else if (i < header || read) begin
        spi_mosi = 1'b0;
      end else begin
        spi_mosi = spi_data[word][bit_index];
      end

      #50ns;
      spi_sclk = 1'b1;
      if (i == 23) begin
        spi_request_time  = core_time;
        spi_request_cycle = cycle_count;
      end
      if (i == header) begin
        spi_data_time  = core_time;
        spi_data_cycle = cycle_count;
      end
      if (i >= header && bit_index == 63) begin
        spi_word_time[word] = core_time;
      end
      if (read && i >= header) begin
        spi_data[word][bit_index] = spi_miso;
      end else if (spi_miso !== 1'b0) begin
        fail($sformatf("spi_miso is %b at bit %0d outside the data of a read", spi_miso, i));
      end
      #50ns;
      spi_sclk = 1'b0;
    end

    #50ns;
    spi_cs_n    = 1'b1;
    spi_cs_rise = $realtime;
  endtask

  // ==========================================================================
  // Host view of registers and tables
  // ==========================================================================

  list_table_t lists_copy;
  gain_table_t gains_copy;

  // gain words past the emitters' part of the memory, as written
  bit [63:0]   gain_spare [int];

  // Table words written since power-up. The SRAMs start with any content, so
  // the others are not checked.
  bit          list_written [LIST_WORDS];
  bit          gain_written [GAIN_WORDS];
  zone_temps_t temps_copy;
  int          cap_copy;
  bit   [2:0]  ctrl_copy;
  bit   [63:0] case_words [0:3074];
  int          table_words;
  int          table_stalls;
  int          table_walk_cycles;

  // CAP takes bits 31:0 of the word before clamping
  function automatic int clamp_cap(bit [63:0] value);
    if (value[31:0] < 32'(CAP_MIN)) begin
      return CAP_MIN;
    end
    if (value[31:0] > 32'(CAP_MAX)) begin
      return CAP_MAX;
    end
    return int'(value[31:0]);
  endfunction

  // registers after rst_n
  function automatic void reset_copies();
    temps_copy = '{default: 0};
    cap_copy   = CAP_MIN;
    ctrl_copy  = '0;
  endfunction

  function automatic void note_write(int space, int address, bit [63:0] value);
    if (space == SPACE_LIST && address < LIST_WORDS) begin
      lists_copy[address]   = value;
      list_written[address] = 1'b1;
    end else if (space == SPACE_GAIN && address < GAIN_WORDS) begin
      gains_copy[address]   = value;
      gain_written[address] = 1'b1;
    end else if (space == SPACE_GAIN && address < GAIN_DEPTH) begin
      gain_spare[address] = value;
    end else if (space == SPACE_REGS) begin
      if (address == REG_CTRL) begin
        ctrl_copy = value[2:0];
      end else if (address == REG_CAP) begin
        cap_copy = clamp_cap(value);
      end else if (address >= REG_ZONE_TEMP && address < REG_ZONE_TEMP + ZONES) begin
        temps_copy[address - REG_ZONE_TEMP] = value[7:0];
      end
    end
    config_write_cycle = cycle_count;
  endfunction

  // value a register must read back, or 'x for a counter or status
  function automatic bit [63:0] register_expected(int address);
    if (address == REG_ID) begin
      return ID_VALUE;
    end
    if (address == REG_CTRL) begin
      return 64'(ctrl_copy);
    end
    if (address == REG_CAP) begin
      return 64'(cap_copy);
    end
    if (address >= REG_ZONE_TEMP && address < REG_ZONE_TEMP + ZONES) begin
      return 64'(temps_copy[address - REG_ZONE_TEMP][7:0]);
    end
    if ((address >= 'h0C && address < REG_ZONE_TEMP) || address > REG_BUSY_PLAYBACK) begin
      return '0;
    end
    return 'x;
  endfunction

  task automatic reg_write(int address, bit [63:0] value);
    spi_acquire();
    spi_data[0] = value;
    spi_transfer(0, SPACE_REGS, address, 1);
    note_write(SPACE_REGS, address, value);
    spi_release();
  endtask

  task automatic reg_read(int address, output bit [63:0] value);
    spi_acquire();
    spi_transfer(1, SPACE_REGS, address, 1);
    value = spi_data[0];
    spi_release();
  endtask

  task automatic reg_check(int address, string name);
    bit [63:0] value;

    reg_read(address, value);
    expect_equal(name, value, register_expected(address));
  endtask

  // burst write of stage[0 .. words-1]
  task automatic block_write(int space, int address, int words);
    spi_acquire();
    for (int i = 0; i < words; i++) begin
      spi_data[i] = stage[i];
    end
    spi_transfer(0, space, address, words);
    for (int i = 0; i < words; i++) begin
      note_write(space, address + i, stage[i]);
    end
    spi_release();
  endtask

  // burst read into stage[0 .. words-1]
  task automatic block_read(int space, int address, int words);
    spi_acquire();
    spi_transfer(1, space, address, words);
    for (int i = 0; i < words; i++) begin
      stage[i] = spi_data[i];
    end
    spi_release();
  endtask

  task automatic block_check(int space, int address, int words, string what);
    block_read(space, address, words);
    for (int i = 0; i < words; i++) begin
      bit [63:0] expected;

      if (space == SPACE_LIST) begin
        if (address + i < LIST_WORDS && !list_written[address + i]) begin
          continue;
        end
        expected = (address + i < LIST_WORDS) ? lists_copy[address + i] : '0;
      end else if (space == SPACE_GAIN && address + i >= GAIN_WORDS && address + i < GAIN_DEPTH) begin
        if (!gain_spare.exists(address + i)) begin
          continue;
        end
        expected = gain_spare[address + i];
      end else if (space == SPACE_GAIN) begin
        if (address + i < GAIN_WORDS && !gain_written[address + i]) begin
          continue;
        end
        expected = (address + i < GAIN_WORDS) ? gains_copy[address + i] : '0;
      end else if (space == SPACE_REGS) begin
        expected = register_expected(address + i);
      end else begin
        expected = '0;
      end
      if (!$isunknown(expected)) begin
        expect_equal($sformatf("%s word 0x%0h", what, address + i), stage[i], expected);
      end
    end
  endtask

  // Words that a check needs as they stand, read into the copies
  task automatic adopt_words(int space, int address, int words);
    block_read(space, address, words);
    for (int i = 0; i < words; i++) begin
      note_write(space, address + i, stage[i]);
    end
  endtask

  // --------------------------------------------------------------------------
  // Table loads
  // --------------------------------------------------------------------------

  // Long table bursts run with clk at 100 ns (+load_clk_ns) and beam_clk
  // stopped. A write needs the core for a few cycles of each 6.4 us word, so
  // the slower clock only cuts simulated cycles; reads, frames and the
  // checked link all run at the full rate, since a read must be served within
  // the dummy byte.
  task automatic load_clock(bit slow);
    foreach (walks[i]) begin
      if (slow && !walks[i].resolved) begin
        fail("bench timing: a table load started while a walk was unresolved");
      end
    end
    beam_running  = !slow;
    clk_period_ns = slow ? load_clk_ns : run_clk_ns;
    wait_cycles(2);
  endtask

  task automatic load_list_case(string name);
    string path;

    path       = {"tests/cases/", name, ".hex"};
    case_words = '{default: '0};
    $readmemh(path, case_words);
    table_words       = int'(case_words[LIST_WORDS]);
    table_stalls      = int'(case_words[LIST_WORDS + 1]);
    table_walk_cycles = int'(case_words[LIST_WORDS + 2]);
    if (table_words == 0 || table_words > LIST_WORDS) begin
      fail($sformatf("%s holds no list table", path));
      return;
    end

    lists_copy = '{default: '0};
    for (int i = 0; i < table_words; i++) begin
      stage[i] = case_words[i];
    end
    stage[table_words] = GUARD_WORD;
    load_clock(1);
    block_write(SPACE_LIST, 0, (table_words < LIST_WORDS) ? table_words + 1 : table_words);
    load_clock(0);
    note($sformatf("list table %s loaded: %0d words, %0d stall cycles, walk %0d cycles",
                   name, table_words, table_stalls, table_walk_cycles));
  endtask

  // emitters past the words loaded must read only padding
  task automatic load_gains(const ref gain_table_t gains, input int words = GAIN_WORDS);
    for (int i = 0; i < words; i++) begin
      stage[i] = gains[i];
    end
    load_clock(1);
    block_write(SPACE_GAIN, 0, words);
    load_clock(0);
  endtask

  // ==========================================================================
  // Beam source
  // ==========================================================================

  // One driver process serves queued jobs, so frames follow each other
  // without a gap and the tests hold no edge waits of their own.
  typedef struct {
    int    which;
    int    first;
    int    pixels;
    int    train;
    bit    sync_first;
    bit    completes;
    bit    idle;
    string label;
  } beam_job_t;

  image_t    images [4];
  image_t    beam_image;
  image_t    completed_image;
  string     completed_label;
  beam_job_t beam_jobs [$];
  beam_job_t beam_job;
  int        beam_left;
  int        beam_index;
  int        beam_posted;
  int        beam_started;
  bit        beam_marks_end;
  bit        beam_stop;
  int        beam_driven_pixel;
  realtime   beam_driven_time;
  int        frames_completed;

  // receiver clock in test mode
  logic      pixel_clk;

  assign pixel_clk = test_mode ? clk : beam_clk;

  function automatic real pixel_period_ns();
    return test_mode ? clk_period_ns : beam_period_ns;
  endfunction

  always @(negedge pixel_clk) begin
    if (beam_stop) begin
      beam_jobs.delete();
      beam_left = 0;
    end
    if (beam_left == 0 && beam_jobs.size() > 0) begin
      beam_job   = beam_jobs.pop_front();
      beam_image = images[beam_job.which];
      beam_left  = beam_job.train - 1 + beam_job.pixels;
      beam_index = beam_job.first;
      beam_started++;
    end

    beam_driven_time = $realtime;
    if (beam_left == 0 || beam_job.idle) begin
      beam_sync         = 1'b0;
      beam_data         = 8'(hash(beam_started, beam_left));
      beam_driven_pixel = -1;
    end else if (beam_left > beam_job.pixels) begin
      beam_sync         = 1'b1;
      beam_data         = beam_image[0];
      beam_driven_pixel = 0;
    end else begin
      beam_sync         = beam_job.sync_first && beam_index == beam_job.first;
      beam_data         = beam_image[beam_index];
      beam_driven_pixel = beam_index;
      if (beam_index == PIXELS - 1 && beam_job.completes) begin
        completed_image = beam_image;
        completed_label = beam_job.label;
        beam_marks_end  = 1'b1;
      end
      beam_index++;
    end
    if (beam_left > 0) begin
      beam_left--;
    end
  end

  // the edge that samples pixel 8,191 is the last pixel at the pad
  always @(posedge pixel_clk) begin
    if (beam_marks_end) begin
      beam_marks_end = 1'b0;
      frame_completed();
    end
  end

  // pixels first .. first+pixels-1, the first with beam_sync held for `train` edges
  task automatic beam_post(int which, string label, int pixels = PIXELS, bit completes = 1, int first = 0,
                           bit sync_first = 1, int train = 1, bit idle = 0);
    beam_job_t job;

    job.which      = which;
    job.label      = label;
    job.pixels     = pixels;
    job.completes  = completes;
    job.first      = first;
    job.sync_first = sync_first;
    job.train      = train;
    job.idle       = idle;
    beam_jobs.push_back(job);
    beam_posted++;
  endtask

  // returns two edges before the job ends, so the next job follows at once
  task automatic beam_follow(int number);
    while (beam_started < number || (beam_started == number && beam_left > 2)) begin
      if (beam_started == number && beam_left > 16) begin
        #(real'(beam_left - 8) * pixel_period_ns() * 1ns);
      end else begin
        #(pixel_period_ns() * 1ns);
      end
    end
  endtask

  task automatic beam_send(int which, string label, int pixels = PIXELS, bit completes = 1, int first = 0,
                           bit sync_first = 1, int train = 1);
    beam_post(which, label, pixels, completes, first, sync_first, train);
    beam_follow(beam_posted);
  endtask

  task automatic beam_idle(int edges);
    beam_post(0, "idle", edges, 0, 0, 0, 1, 1);
    beam_follow(beam_posted);
  endtask

  // drops the job in progress and every queued one
  task automatic beam_cut();
    beam_stop = 1'b1;
    #(2.0 * beam_period_ns * 1ns);
    beam_stop = 1'b0;
  endtask

  // returns on the rising edge that samples `pixel` of the job in progress
  task automatic wait_pixel_edge(int pixel);
    realtime sample_edge;

    while (beam_driven_pixel < 0 || beam_driven_pixel < pixel - 4) begin
      if (beam_driven_pixel >= 0 && pixel - beam_driven_pixel > 16) begin
        #(real'(pixel - beam_driven_pixel - 8) * pixel_period_ns() * 1ns);
      end else begin
        #(pixel_period_ns() * 1ns);
      end
    end
    sample_edge = beam_driven_time + (real'(pixel - beam_driven_pixel) + 0.5) * pixel_period_ns() * 1ns;
    if (sample_edge > $realtime) begin
      #(sample_edge - $realtime);
    end
  endtask

  // ==========================================================================
  // Frames, walks and frame-ready
  // ==========================================================================

  int     latency_max;
  int     latency_count;
  longint stalls_expected;
  longint dark_expected;
  longint list_errors_expected;
  bit     counters_exact;

  function automatic void frame_completed();
    walk_record record;

    if (cycle_count - config_write_cycle < 40) begin
      fail("bench timing: a register or table write ended just before a walk started");
    end
    record = new(walks.size(), completed_label, cycle_count, core_time);
    record.last_pixel_ns = $realtime / 1ns;
    record.model.compute(completed_image, lists_copy, gains_copy, temps_copy, cap_copy);
    walks.push_back(record);
    frames_completed++;
  endfunction

  // READY_TIME is read once the latency limit has passed for each walk in turn
  initial begin
    int next;

    next = 0;
    forever begin
      #1us;
      while (next < walks.size() && walks[next].resolved) begin
        next++;
      end
      if (next < walks.size() && cycle_count >= walks[next].last_pixel_cycle + LATENCY_LIMIT + 200) begin
        resolve_walk(walks[next], reset_epoch);
      end
    end
  end

  task automatic resolve_walk(walk_record record, int epoch);
    bit [63:0] value;
    longint    latency;

    reg_read(REG_READY_TIME, value);
    if (record.aborted || record.resolved || epoch != reset_epoch) begin
      return;
    end

    latency = longint'(value[31:0]) - record.last_pixel_time;
    if (latency <= 0 || longint'(value[31:0]) > spi_data_time) begin
      fail($sformatf("walk %0d (%s): not ready %0d cycles after its last pixel (READY_TIME 0x%0h)",
                     record.number, record.label, spi_data_time - record.last_pixel_time, value));
      record.resolved = 1'b1;
      counters_exact  = 1'b0;
      return;
    end
    if (record.number + 1 < walks.size() && walks[record.number + 1].last_pixel_cycle <= record.last_pixel_cycle + latency) begin
      fail($sformatf("bench timing: READY_TIME of walk %0d read after the next walk", record.number));
    end

    record.ready_time  = longint'(value[31:0]);
    record.ready_cycle = record.last_pixel_cycle + latency;
    record.resolved    = 1'b1;
    stalls_expected      += record.model.stalls;
    dark_expected        += record.model.dark;
    list_errors_expected += record.model.list_errors;
    if (latency > latency_max) begin
      latency_max = int'(latency);
    end
    latency_count++;
    if (latency > LATENCY_LIMIT) begin
      fail($sformatf("walk %0d (%s): frame latency %0d cycles exceeds %0d",
                     record.number, record.label, latency, LATENCY_LIMIT));
    end
    note($sformatf("walk %0d (%s) ready: latency %0d cycles, stalls %0d, dark %0d, list errors %0d",
                   record.number, record.label, latency, record.model.stalls, record.model.dark,
                   record.model.list_errors));
  endtask

  task automatic wait_joined(ref int counter, input int count);
    while (counter < count) begin
      #100ns;
    end
  endtask

  task automatic wait_resolved(int number);
    while (number >= walks.size() || !walks[number].resolved) begin
      wait_us(1.0);
    end
  endtask

  // a walk stopped by CORE_RESET never sets its frame ready
  function automatic void abort_walk(int number);
    walks[number].aborted     = 1'b1;
    walks[number].resolved    = 1'b1;
    walks[number].ready_cycle = NEVER;
    counters_exact            = 1'b0;
  endfunction

  // --------------------------------------------------------------------------
  // Event counters
  // --------------------------------------------------------------------------

  task automatic check_counters(string when);
    bit [63:0] frames;
    bit [63:0] stalls;
    bit [63:0] dark;
    bit [63:0] list_errors;

    reg_read(REG_FRAMES, frames);
    reg_read(REG_CONFLICT_STALLS, stalls);
    reg_read(REG_DARK, dark);
    reg_read(REG_LIST_ERRORS, list_errors);
    expect_equal({"FRAMES ", when}, frames, 64'(frames_completed % 65536));
    if (counters_exact) begin
      expect_equal({"CONFLICT_STALLS ", when}, stalls, 64'(stalls_expected % 65536));
      expect_equal({"DARK ", when}, dark, 64'(dark_expected % 65536));
      expect_equal({"LIST_ERRORS ", when}, list_errors, 64'(list_errors_expected % 65536));
    end else begin
      stalls_expected      = longint'(stalls);
      dark_expected        = longint'(dark);
      list_errors_expected = longint'(list_errors);
      counters_exact       = 1'b1;
    end
  endtask

  // ==========================================================================
  // Driver link
  // ==========================================================================

  typedef struct packed {
    longint      cycle;
    longint      stamp;
    bit          reset;
    int          first_walk;
    bit          sync;
    bit          latch;
    logic [31:0] data;
  } link_sample_t;

  link_sample_t link_queue [$];
  link_world    worlds [$];
  bit           link_failed;
  bit           stream_started;
  int           position;
  int           first_unresolved;
  bit   [31:0]  previous_slot [SLOT_WORDS];
  int           window_rises;
  int           window_falls;
  int           window_cap_limit;
  int           playing_windows;
  int           world_splits;
  int           link_words_checked;
  longint       toggle_from;
  longint       toggle_to;
  int           toggle_trace [longint];
  bit   [31:0]  last_word;
  longint       drv_clk_edges;

  int           interval_walk;
  int           interval_windows;
  bit   [31:0]  seen_off [SLOT_WORDS];
  int           on_count [EMITTERS];
  bit           measuring;
  int           settled_checks;
  int           stuck_checks;

  function automatic longint link_horizon();
    while (first_unresolved < walks.size() && walks[first_unresolved].resolved) begin
      first_unresolved++;
    end
    if (first_unresolved < walks.size()) begin
      return walks[first_unresolved].last_pixel_cycle;
    end
    return cycle_count - 2;
  endfunction

  function automatic void link_error(string message);
    fail(message);
    link_failed = 1'b1;
  endfunction

  function automatic void reset_link(int first_walk);
    link_world fresh;

    fresh = new(first_walk);
    worlds.delete();
    worlds.push_back(fresh);
    stream_started   = 1'b0;
    previous_slot    = '{default: '0};
    window_rises     = 0;
    window_falls     = 0;
    window_cap_limit = 0;
    interval_walk    = -1;
    interval_windows = 0;
    measuring        = 1'b0;
  endfunction

  // decision for the next window, with walks that may or may not have started
  function automatic void worlds_decide(longint cycle);
    link_world added [$];

    foreach (worlds[i]) begin
      link_world world;

      world = worlds[i];
      while (world.next_walk < walks.size() && walks[world.next_walk].last_pixel_cycle + START_SPAN < cycle) begin
        world.start_walk();
      end
      if (world.next_walk < walks.size() && walks[world.next_walk].last_pixel_cycle <= cycle) begin
        link_world late;

        late = world.copy();
        late.decide(cycle);
        late.start_walk();
        world.start_walk();
        world.decide(cycle);
        if (!late.same(world)) begin
          added.push_back(late);
          world_splits++;
          note($sformatf("decision at cycle %0d falls %0d cycles after the last pixel of walk %0d; both outcomes tracked",
                         cycle, cycle - walks[world.next_walk - 1].last_pixel_cycle, world.next_walk - 1));
        end
      end else begin
        world.decide(cycle);
      end
    end
    foreach (added[i]) begin
      worlds.push_back(added[i]);
    end
  endfunction

  function automatic string emitter_detail(link_world world, int emitter);
    frame_model model;

    if (world.window_walk < 0) begin
      return $sformatf("emitter %0d (no frame playing)", emitter);
    end
    model = walks[world.window_walk].model;
    return $sformatf("emitter %0d (walk %0d %s: sum %0d duty %0d rise slot %0d fall slot %0d)",
                     emitter, world.window_walk, walks[world.window_walk].label, model.sum[emitter],
                     model.duty[emitter], model.rise_slot[emitter], model.fall_slot[emitter]);
  endfunction

  function automatic void report_mismatch(link_world world, link_sample_t sample, int slot, int word);
    bit [31:0] difference;
    string     detail;
    int        shown;

    difference = world.state[word] ^ sample.data;
    detail     = "";
    shown      = 0;
    for (int i = 0; i < 32 && shown < 3; i++) begin
      if (difference[i]) begin
        detail = {detail, " ", emitter_detail(world, 32 * word + i),
                  sample.data[i] ? " is on" : " is off", ";"};
        shown++;
      end
    end
    link_error($sformatf("drv_data mismatch at TIME %0d, slot %0d word %0d: read 0x%08h, expected 0x%08h;%s",
                         sample.stamp, slot, word, sample.data, world.state[word], detail));
  endfunction

  function automatic void window_bookkeeping();
    link_world world;
    int        walk;

    world = worlds[0];
    walk  = (world.playing < 0) ? -1 : world.content[world.playing];
    if (walk != interval_walk) begin
      if (interval_walk >= 0 && interval_windows >= WINDOWS) begin
        stuck_checks++;
        for (int w = 0; w < SLOT_WORDS; w++) begin
          if (seen_off[w] != '1) begin
            link_error($sformatf("emitters 0x%08h of word %0d stayed on through %0d windows of walk %0d",
                                 ~seen_off[w], w, interval_windows, interval_walk));
            break;
          end
        end
      end
      interval_walk    = walk;
      interval_windows = 0;
      seen_off         = '{default: '0};
      measuring        = 1'b0;
    end

    if (interval_walk >= 0 && interval_windows == 2 * WINDOWS && measuring) begin
      frame_model model;

      model = walks[interval_walk].model;
      settled_checks++;
      for (int e = 0; e < EMITTERS; e++) begin
        if (on_count[e] != model.on_slots(e)) begin
          link_error($sformatf("emitter %0d on for %0d slots in the second period of walk %0d, duty gives %0d",
                               e, on_count[e], interval_walk, model.on_slots(e)));
          break;
        end
      end
      measuring = 1'b0;
    end
    if (interval_walk >= 0 && interval_windows == WINDOWS) begin
      on_count  = '{default: 0};
      measuring = 1'b1;
    end
    interval_windows++;
  endfunction

  function automatic void process_sample(link_sample_t sample);
    int slot;
    int word;

    if (sample.reset) begin
      reset_link(sample.first_walk);
      return;
    end
    if (link_failed) begin
      return;
    end

    if (!stream_started) begin
      if (!sample.sync) begin
        if (sample.stamp > STREAM_START) begin
          link_error($sformatf("no drv_sync by TIME %0d after the core reset", sample.stamp));
        end
        return;
      end
      stream_started = 1'b1;
      position       = 0;
    end else begin
      position = (position + 1) % PERIOD_CYCLES;
    end
    slot = position / SLOT_WORDS;
    word = position % SLOT_WORDS;

    if (sample.sync != (position == 0) || sample.latch != (word == SLOT_WORDS - 1)) begin
      link_error($sformatf("link framing at TIME %0d: drv_sync %b drv_latch %b at slot %0d word %0d",
                           sample.stamp, sample.sync, sample.latch, slot, word));
      return;
    end
    if ($isunknown(sample.data)) begin
      link_error($sformatf("drv_data is 0x%h at TIME %0d", sample.data, sample.stamp));
      return;
    end

    // window and slot starts
    if (word == 0) begin
      if (slot % WINDOW_SLOTS == 0) begin
        window_bookkeeping();
        foreach (worlds[i]) begin
          worlds[i].window_start();
        end
        window_cap_limit = worlds[0].window_cap();
        if (worlds[0].window_walk >= 0) begin
          playing_windows++;
        end
      end
      foreach (worlds[i]) begin
        worlds[i].slot_start(slot);
      end
    end

    if ((position + SWITCH_LEAD) % WINDOW_CYCLES == 0) begin
      worlds_decide(sample.cycle);
    end

    // model comparison
    for (int i = worlds.size() - 1; i >= 0; i--) begin
      if (worlds[i].state[word] != sample.data) begin
        if (worlds.size() == 1) begin
          report_mismatch(worlds[0], sample, slot, word);
          return;
        end
        worlds.delete(i);
      end
    end
    link_words_checked++;
    if (sample.cycle >= toggle_from && sample.cycle < toggle_to) begin
      toggle_trace[sample.cycle] = $countones(sample.data ^ last_word);
    end
    last_word = sample.data;

    // transitions against the cap of the frame playing the window
    window_rises += $countones(sample.data & ~previous_slot[word]);
    window_falls += $countones(~sample.data & previous_slot[word]);
    previous_slot[word] = sample.data;
    if (word == SLOT_WORDS - 1 && slot % WINDOW_SLOTS == WINDOW_SLOTS - 1) begin
      if (window_rises > window_cap_limit || window_falls > window_cap_limit) begin
        link_error($sformatf("window %0d ending at TIME %0d: %0d rising and %0d falling transitions, cap %0d",
                             slot / WINDOW_SLOTS, sample.stamp, window_rises, window_falls, window_cap_limit));
      end
      window_rises = 0;
      window_falls = 0;
    end

    // per-emitter on-time and off-seen flags
    seen_off[word] |= ~sample.data;
    if (measuring) begin
      for (int i = 0; i < 32; i++) begin
        if (sample.data[i]) begin
          on_count[32 * word + i]++;
        end
      end
    end
  endfunction

  function automatic void drain_link();
    longint horizon;

    horizon = link_horizon();
    while (link_queue.size() > 0 && (link_queue[0].reset || link_queue[0].cycle < horizon)) begin
      process_sample(link_queue.pop_front());
    end
  endfunction

  always @(negedge clk) begin
    if (link_armed && !link_paused && rst_n && core_time >= 0) begin
      link_queue.push_back('{cycle: cycle_count, stamp: core_time, reset: 1'b0, first_walk: 0,
                             sync: drv_sync, latch: drv_latch, data: drv_data});
    end
    if (link_armed) begin
      drain_link();
    end
    // drv_clk follows clk once the stream has started
    if (core_time == STREAM_START) begin
      drv_clk_edges = cycle_count;
    end
    if (link_armed && rst_n && core_time > STREAM_START && drv_clk !== 1'b0) begin
      fail("drv_clk is not low in the low phase of clk");
    end
    if (link_armed && rst_n && core_time > STREAM_START && drv_clk_edges != cycle_count) begin
      fail($sformatf("drv_clk rose %0d times while clk rose %0d times", drv_clk_edges, cycle_count));
      drv_clk_edges = cycle_count;
    end

    // spi_miso stays low while no transfer is selected; test mode blocks the
    // spi_cs_n clear, so the slave runs on clk as in one endless transfer
    if (link_armed && rst_n && !test_mode && spi_cs_n && $realtime > spi_cs_rise + 50ns && spi_miso !== 1'b0) begin
      fail("spi_miso is not 0 while spi_cs_n is high");
    end
  end

  always @(posedge drv_clk) begin
    drv_clk_edges++;
  end

  // ==========================================================================
  // Activity over one period
  // ==========================================================================

  // Both bursts start on the same clk phase one period apart, so every
  // counter is read over exactly one period. With one frame playing and no
  // walk, only playback's reads of that frame's event memories move.
  task automatic check_playback_reads(string when);
    bit [63:0]  earlier [16];
    bit [31:0]  expected [16];
    frame_model model;
    int         frame;

    frame = worlds[0].playing;
    model = walks[worlds[0].window_walk].model;
    spi_acquire();
    spi_transfer(1, SPACE_REGS, REG_ACCESS, 16);
    for (int i = 0; i < 16; i++) begin
      earlier[i] = spi_data[i];
    end
    #(spi_cs_fall + real'(PERIOD_CYCLES) * clk_period_ns * 1ns - $realtime);
    spi_transfer(1, SPACE_REGS, REG_ACCESS, 16, -1, 1);
    spi_release();

    expected                = '{default: '0};
    expected[8 + 2 * frame] = 32'(model.period_reads(0));
    expected[9 + 2 * frame] = 32'(model.period_reads(1));
    expected[15]            = 32'(model.period_reads(0) + model.period_reads(1));
    for (int i = 0; i < 16; i++) begin
      expect_equal($sformatf("activity register 0x%0h over one period %s", REG_ACCESS + i, when),
                   64'(32'(spi_data[i] - earlier[i])), 64'(expected[i]));
    end
    note($sformatf("playback read %0d rise and %0d fall words of frame %0d in one period %s",
                   expected[8 + 2 * frame], expected[9 + 2 * frame], frame, when));
  endtask

  // ==========================================================================
  // Resets
  // ==========================================================================

  task automatic pulse_rst_n(realtime width = 100ns);
    // a walk that may have finished must be resolved, or its frame may have played unseen
    foreach (walks[i]) begin
      if (!walks[i].resolved && cycle_count > walks[i].last_pixel_cycle + 2000) begin
        fail($sformatf("bench timing: rst_n while walk %0d may be ready but is not resolved", i));
      end
    end
    rst_n = 1'b0;
    reset_epoch++;
    foreach (walks[i]) begin
      if (!walks[i].resolved) begin
        walks[i].aborted     = 1'b1;
        walks[i].resolved    = 1'b1;
        walks[i].ready_cycle = NEVER;
      end
    end
    link_queue.push_back('{cycle: cycle_count, stamp: 0, reset: 1'b1, first_walk: walks.size(),
                           sync: 1'b0, latch: 1'b0, data: '0});
    link_armed = 1'b1;
    reset_copies();
    frames_completed     = 0;
    stalls_expected      = 0;
    dark_expected        = 0;
    list_errors_expected = 0;
    counters_exact       = 1'b1;
    #(width);
    rst_n = 1'b1;
  endtask

  // CTRL reset bit set and cleared by two back-to-back writes, the shortest pulse
  task automatic pulse_ctrl(bit [63:0] bits);
    reg_write(REG_CTRL, 64'(ctrl_copy) | bits);
    reg_write(REG_CTRL, 64'(ctrl_copy) & ~bits);
  endtask

  // --------------------------------------------------------------------------
  // Register checks
  // --------------------------------------------------------------------------

  task automatic check_reset_values(string when);
    block_read(SPACE_REGS, REG_ID, REG_SWITCHES + 1);
    for (int address = 0; address <= REG_SWITCHES; address++) begin
      if (address != REG_TIME) begin
        expect_equal($sformatf("register 0x%0h %s", address, when), stage[address],
                     (address == REG_ID) ? ID_VALUE : (address == REG_CAP) ? 64'(CAP_MIN) : 64'd0);
      end
    end
    block_check(SPACE_REGS, REG_ZONE_TEMP, ZONES, {"ZONE_TEMP ", when});
  endtask

  // STATUS bits under `mask`; frame B playing needs frame B ready
  task automatic check_status(bit [4:0] mask, bit [4:0] expected, string when);
    bit [63:0] value;

    reg_read(REG_STATUS, value);
    if ((value[4:0] & mask) != (expected & mask) || value[63:5] != 0 || (value[2] && !value[1])) begin
      fail($sformatf("STATUS %s: read 0x%0h, expected 0x%0h under mask 0x%0h", when, value, expected, mask));
    end
  endtask

  // SWITCHES against the switches tracked up to the cycle the read was performed
  task automatic check_switches();
    bit [63:0] value;
    int        low;
    int        high;

    reg_read(REG_SWITCHES, value);
    while (link_queue.size() > 0 && link_queue[0].cycle <= spi_data_cycle) begin
      wait_us(1.0);
    end
    low  = 0;
    high = 0;
    foreach (worlds[0].switch_cycles[i]) begin
      low  += int'(worlds[0].switch_cycles[i] <= spi_request_cycle);
      high += int'(worlds[0].switch_cycles[i] <= spi_data_cycle);
    end
    if (value < 64'(low % 65536) || value > 64'(high % 65536)) begin
      fail($sformatf("SWITCHES reads %0d, playback switched frames %0d times", value, high));
    end
  endtask

  // ==========================================================================
  // Stimulus tables
  // ==========================================================================

  gain_table_t gain_stage;

  function automatic void gains_basic(int unsigned seed);
    for (int e = 0; e < EMITTERS; e++) begin
      gain_set(gain_stage, e, gain_half(spread(seed, e, 59000, 65000), spread(seed + 1, e, -30, 30),
                                        spread(seed + 2, e, 0, ZONES - 1)));
    end
  endfunction

  // duty about 4 L; zone 1 heated to saturate
  function automatic void gains_duty();
    for (int e = 0; e < EMITTERS; e++) begin
      gain_set(gain_stage, e, gain_half(65535, 41, (e % 5 == 0) ? 1 : 0));
    end
  endfunction

  // emitters of even link words near full duty, of odd words at duty 1
  function automatic void gains_virus();
    for (int e = 0; e < EMITTERS; e++) begin
      gain_set(gain_stage, e, gain_half(((e / 32) % 2 == 0) ? 65535 : 32, 0, 0));
    end
  endfunction

  function automatic void gains_realistic(int unsigned seed);
    for (int e = 0; e < EMITTERS; e++) begin
      int zone;
      int coefficient;

      zone        = 4 * ((e / 64) * 4 / (EMITTERS / 64)) + (e % 64) / 16;
      coefficient = spread(seed, e, -220, 220);
      if (e % 97 == 0) begin
        coefficient = 2047;
      end else if (e % 89 == 0) begin
        coefficient = -2048;
      end
      gain_set(gain_stage, e, gain_half(spread(seed + 1, e, 13400, 20000), coefficient, zone));
    end
  endfunction

  // Every fifth emitter gets the gain that puts its duty product for this
  // image closest above, or closest below, a step of the final shift, so a
  // slip in any bit of the product moves the duty.
  function automatic void gains_near_steps(int which, zone_temps_t temps);
    frame_model probe;

    probe = new();
    probe.walk(images[which], lists_copy);
    for (int e = 0; e < EMITTERS; e += 5) begin
      bit [31:0] half;
      longint    factor;
      longint    best;
      int        chosen;

      half   = (e % 2 == 0) ? gain_stage[e / 2][31:0] : gain_stage[e / 2][63:32];
      factor = longint'(FACTOR_ONE) + longint'($signed(half[15:4])) * longint'(temps[half[3:0]]);
      factor = (factor < 0) ? 0 : (factor > FACTOR_MAX) ? FACTOR_MAX : factor;
      best   = DUTY_STEP;
      chosen = -1;
      for (int gain = 8192; gain < 32768; gain++) begin
        longint product;
        longint distance;

        product  = longint'(probe.luminance[e]) * longint'(gain) * factor;
        distance = ((e / 5) % 2 == 0) ? product % DUTY_STEP : DUTY_STEP - product % DUTY_STEP;
        if (product / DUTY_STEP > 0 && product / DUTY_STEP < DUTY_MAX && distance < best) begin
          best   = distance;
          chosen = gain;
        end
      end
      if (chosen >= 0) begin
        gain_set(gain_stage, e, gain_half(chosen, int'($signed(half[15:4])), int'(half[3:0])));
      end
    end
  endfunction

  // pixel each emitter reads in a one-entry table
  function automatic int entry_pixel(int emitter);
    return pixel_index(emitter, lists_copy[emitter / 4][16 * (emitter % 4) +: 16]);
  endfunction

  // images that light the late windows in one frame and leave them dark in the other
  function automatic void image_pair(int first, int second, int unsigned seed);
    image_random(images[first], seed, 0, 255);
    image_random(images[second], seed + 1, 0, 255);
    for (int e = 0; e < EMITTERS; e++) begin
      int pixel;

      pixel = entry_pixel(e);
      if (e % WINDOWS >= WINDOWS / 2) begin
        images[first][pixel]  = 8'(spread(seed + 2, e, 200, 255));
        images[second][pixel] = 8'd0;
      end else if (e % 11 == 0) begin
        images[first][pixel] = 8'd0;
      end
    end
  endfunction

  task automatic bring_up(string table_name);
    pulse_rst_n();
    load_gains(gain_stage, (table_name == "basic_half") ? GAIN_WORDS / 2 : GAIN_WORDS);
    load_list_case(table_name);
    reg_write(REG_CTRL, CTRL_RX_EN);
  endtask

  task automatic wait_playing(int number);
    while (worlds.size() == 0 || worlds[0].window_walk != number) begin
      wait_us(2.0);
    end
  endtask

  task automatic wait_playing_windows(int windows);
    int target;

    target = playing_windows + windows;
    while (playing_windows < target) begin
      wait_us(2.0);
    end
  endtask

  // ==========================================================================
  // Test: workload
  // ==========================================================================

  // The power window runs from a quiet point between frame-buffer writes
  // just ahead of the last pixel to the first such point that closes a whole
  // number of slots after frame-ready. The activity registers are read on
  // either side of it, and the receiver's writes and playback's steady reads
  // outside it are taken off, so the counts cover exactly the window.
  localparam int WINDOW_LEAD    = 10;
  localparam int WRITE_LATENCY  = 12;
  localparam int BURST_GUARD    = 32;
  localparam int ACTIVITY_REGS  = 16;
  localparam int EVENT_MEMORY   = 8;
  localparam int TOGGLE_SPAN    = 24000;

  string     memory_names [12] = '{"u_fb0", "u_fb1", "u_fb2", "u_fb3", "u_lst0", "u_lst1", "u_lst2",
                                   "u_gain", "u_evr0", "u_evf0", "u_evr1", "u_evf1"};
  int        read_lag_first;
  int        read_lag_next;
  bit [31:0] activity_before [ACTIVITY_REGS];
  bit [31:0] activity_after  [ACTIVITY_REGS];
  longint    read_before     [ACTIVITY_REGS];
  longint    read_after      [ACTIVITY_REGS];
  longint    burst_end_before;
  longint    burst_start_after;
  longint    time_to_cycle;
  realtime   anchor_ns;
  longint    anchor_time;
  int        frame_in_span;
  int        switches_in_span;

  // --------------------------------------------------------------------------
  // Frame-buffer words completed on the beam link
  // --------------------------------------------------------------------------

  bit     completions_on;
  longint completion_time [$];
  int     completion_bank [$];

  // a word completes with pixel 14 or 15 of its 16-pixel block
  always @(posedge pixel_clk) begin
    if (completions_on && beam_driven_pixel >= 0 && beam_driven_pixel % 16 >= 14) begin
      completion_time.push_back(core_time);
      completion_bank.push_back(2 * ((beam_driven_pixel / 128) % 2) + beam_driven_pixel % 2);
    end
  end

  function automatic bit completion_within(longint first, longint last);
    foreach (completion_time[i]) begin
      if (completion_time[i] >= first && completion_time[i] <= last) begin
        return 1'b1;
      end
    end
    return 1'b0;
  endfunction

  function automatic int writes_between(int bank, longint first, longint last);
    int count;

    count = 0;
    foreach (completion_time[i]) begin
      if (completion_bank[i] == bank && completion_time[i] >= first && completion_time[i] < last) begin
        count++;
      end
    end
    return count;
  endfunction

  // A counter read in cycle t holds the events up to cycle t-2, and a word is
  // written 1 to WRITE_LATENCY cycles after it completes. The bands below
  // allow one more cycle on each side.
  function automatic bit read_clear(longint t);
    return !completion_within(t - WRITE_LATENCY - 3, t - 1);
  endfunction

  function automatic bit edge_clear(longint t);
    return !completion_within(t - WRITE_LATENCY - 1, t);
  endfunction

  function automatic longint last_odd_completion();
    for (int i = completion_time.size() - 1; i >= 0; i--) begin
      if (completion_bank[i] % 2 == 1) begin
        return completion_time[i];
      end
    end
    return 0;
  endfunction

  // --------------------------------------------------------------------------
  // Activity bursts
  // --------------------------------------------------------------------------

  // TIME read as the first word and as a later word of a burst gives the
  // cycle in which the core serves each kind of request
  task automatic measure_read_lags();
    spi_acquire();
    spi_transfer(1, SPACE_REGS, REG_TIME, 1);
    read_lag_first = int'(longint'(spi_data[0][31:0]) - spi_request_time);
    spi_transfer(1, SPACE_REGS, REG_TIME - 1, 2);
    read_lag_next = int'(longint'(spi_data[1][31:0]) - spi_word_time[0]);
    spi_release();
  endtask

  // cycles from chip select to the read of each word, with word 1 requested
  // at the first data bit of word 0
  function automatic longint read_offset(int word);
    real bit_cycles;

    bit_cycles = 100.0 / clk_period_ns;
    if (word == 0) begin
      return longint'(23.5 * bit_cycles) + read_lag_first;
    end
    return longint'((32.5 + real'(64 * (word - 1))) * bit_cycles) + read_lag_next;
  endfunction

  // clearance of the frame-buffer reads of a burst from the write bands, on
  // the word grid that runs on from an odd word completed at `reference`
  function automatic real burst_clearance(longint start, longint reference);
    real pair;
    real worst;

    pair  = 16.0 * beam_period_ns / clk_period_ns;
    worst = pair;
    for (int bank = 0; bank < 4; bank++) begin
      real phase;
      real clearance;

      phase     = real'(start + read_offset(bank) - reference);
      phase     = phase - pair * $floor(phase / pair);
      clearance = phase - real'(WRITE_LATENCY + 4);
      if (pair - 2.0 - phase < clearance) begin
        clearance = pair - 2.0 - phase;
      end
      if (clearance < worst) begin
        worst = clearance;
      end
    end
    return worst;
  endfunction

  // chip select falls on the clk edge that starts cycle `start`
  task automatic activity_burst(longint start, ref bit [31:0] values [ACTIVITY_REGS],
                                ref longint times [ACTIVITY_REGS]);
    wait_until_cycle(start + time_to_cycle - 3);
    @(posedge clk);
    #1ns;
    anchor_ns   = $realtime - 1ns;
    anchor_time = core_time;
    if (start <= anchor_time) begin
      fail($sformatf("bench timing: activity burst planned for TIME %0d starts late", start));
    end
    #(real'(start - anchor_time) * clk_period_ns * 1ns - 1ns);
    if (spi_busy) begin
      fail($sformatf("bench timing: activity burst at TIME %0d finds the SPI host busy", start));
    end
    spi_acquire();
    spi_transfer(1, SPACE_REGS, REG_ACCESS, ACTIVITY_REGS, -1, 1);
    for (int i = 0; i < ACTIVITY_REGS; i++) begin
      values[i] = spi_data[i][31:0];
      times[i]  = (i == 0) ? spi_request_time + read_lag_first : spi_word_time[i - 1] + read_lag_next;
    end
    spi_release();
  endtask

  // Reads of walk `number`'s counters: one burst after the previous
  // frame-ready, one a whole number of slots later after the window.
  task automatic measure_window(int number);
    longint latency;
    longint earliest;
    longint reference;
    longint start_before;
    longint start_after;
    longint window_start;
    longint window_guess;
    longint last_read;
    int     flips;
    real    best;

    wait_walks(number);
    wait_resolved(number - 2);
    time_to_cycle = walks[number - 1].last_pixel_cycle - walks[number - 1].last_pixel_time;
    latency       = walks[number - 2].ready_time - walks[number - 2].last_pixel_time;
    earliest      = walks[number - 1].last_pixel_time + latency + BURST_GUARD;
    toggle_from   = earliest + time_to_cycle;
    toggle_to     = toggle_from + TOGGLE_SPAN;

    // before the window
    reference    = last_odd_completion();
    start_before = earliest;
    best         = -1.0e9;
    for (longint start = earliest; start < earliest + 32; start++) begin
      if (burst_clearance(start, reference) > best) begin
        best         = burst_clearance(start, reference);
        start_before = start;
      end
    end
    activity_burst(start_before, activity_before, read_before);
    burst_end_before = core_time;

    // after the window, a whole number of slots later
    wait_walks(number + 1);
    window_start = walks[number].last_pixel_time - WINDOW_LEAD;
    window_guess = window_start + SLOT_WORDS * ((latency + WINDOW_LEAD) / SLOT_WORDS + 3);
    reference    = last_odd_completion();
    earliest     = start_before + SLOT_WORDS * ((window_guess + BURST_GUARD - start_before) / SLOT_WORDS + 1);
    start_after  = earliest;
    best         = -1.0e9;
    for (int step = 0; step < 4; step++) begin
      if (burst_clearance(earliest + SLOT_WORDS * step, reference) > best) begin
        best        = burst_clearance(earliest + SLOT_WORDS * step, reference);
        start_after = earliest + SLOT_WORDS * step;
      end
    end
    activity_burst(start_after, activity_after, read_after);
    burst_start_after = start_after;

    // frame played over both bursts, from the link once it has passed them
    wait_resolved(number);
    last_read = read_after[ACTIVITY_REGS - 1] + time_to_cycle;
    while (link_queue.size() > 0 && link_queue[0].cycle <= last_read) begin
      wait_us(1.0);
    end
    flips            = 0;
    switches_in_span = 0;
    foreach (worlds[0].switch_cycles[i]) begin
      if (worlds[0].switch_cycles[i] > last_read) begin
        flips++;
      end else if (worlds[0].switch_cycles[i] >= read_before[0] + time_to_cycle - 2 * SLOT_WORDS) begin
        switches_in_span++;
      end
    end
    frame_in_span = (worlds[0].playing < 0) ? -1 : (worlds[0].playing + flips) % 2;
  endtask

  // --------------------------------------------------------------------------
  // Counts over the window
  // --------------------------------------------------------------------------

  task automatic report_window(int number);
    bit [31:0] raw    [ACTIVITY_REGS];
    bit [31:0] counts [ACTIVITY_REGS];
    longint    window_start;
    longint    window_end;
    longint    span;
    int        slots;
    int        rise_words;
    int        fall_words;
    int        outside;
    int        toggles;
    real       from_ns;

    window_start = walks[number].last_pixel_time - WINDOW_LEAD;
    slots        = int'((walks[number].ready_time + 2 - window_start + SLOT_WORDS - 1) / SLOT_WORDS);
    for (int tries = 0; tries < 4 && !edge_clear(window_start + SLOT_WORDS * slots); tries++) begin
      slots++;
    end
    window_end = window_start + SLOT_WORDS * slots;
    span       = read_after[0] - read_before[0];

    // conditions for exact counts
    if (!edge_clear(window_start) || !edge_clear(window_end)) begin
      fail($sformatf("bench timing: window TIME %0d to %0d ends next to a frame-buffer write",
                     window_start, window_end));
    end
    if (burst_end_before > window_start || burst_start_after < window_end) begin
      fail("bench timing: an activity burst overlaps the window");
    end
    for (int i = 0; i < ACTIVITY_REGS; i++) begin
      if (read_before[i] < walks[number - 1].ready_time + 2 || read_after[i] > walks[number + 1].last_pixel_time
          || read_after[i] - read_before[i] != span) begin
        fail($sformatf("bench timing: activity register 0x%0h read at TIME %0d and %0d", REG_ACCESS + i,
                       read_before[i], read_after[i]));
      end
    end
    for (int bank = 0; bank < 4; bank++) begin
      if (!read_clear(read_before[bank]) || !read_clear(read_after[bank])) begin
        fail($sformatf("bench timing: %s read next to a frame-buffer write", memory_names[bank]));
      end
    end
    if (span % SLOT_WORDS != 0 || frame_in_span < 0 || switches_in_span != 0) begin
      fail($sformatf("bench timing: activity span of %0d cycles, frame %0d playing, %0d switches in it",
                     span, frame_in_span, switches_in_span));
    end

    // receiver writes and playback reads outside the window
    for (int i = 0; i < ACTIVITY_REGS; i++) begin
      raw[i]    = activity_after[i] - activity_before[i];
      counts[i] = raw[i];
    end
    outside = 0;
    for (int bank = 0; bank < 4; bank++) begin
      int writes;

      writes       = writes_between(bank, read_before[bank], window_start)
                   + writes_between(bank, window_end, read_after[bank]);
      counts[bank] = raw[bank] - 32'(writes);
      outside     += writes;
    end
    rise_words = (CAP_MIN + 3) / 4;
    fall_words = (CAP_MIN + 3) / 4;
    if (frame_in_span >= 0) begin
      int rise;
      int fall;

      rise = EVENT_MEMORY + 2 * frame_in_span;
      fall = rise + 1;
      expect_equal($sformatf("%s reads over %0d whole slots", memory_names[rise], span / SLOT_WORDS),
                   64'(raw[rise]), 64'(rise_words * (span / SLOT_WORDS)));
      expect_equal($sformatf("%s reads over %0d whole slots", memory_names[fall], span / SLOT_WORDS),
                   64'(raw[fall]), 64'(fall_words * (span / SLOT_WORDS)));
      expect_equal($sformatf("BUSY_PLAYBACK over %0d whole slots", span / SLOT_WORDS),
                   64'(raw[15]), 64'((rise_words + fall_words) * (span / SLOT_WORDS)));
      counts[rise] = 32'(rise_words * slots);
      counts[fall] = 32'(fall_words * slots);
      counts[15]   = 32'((rise_words + fall_words) * slots);
    end
    note($sformatf("activity read %0d cycles before and %0d after the window; %0d receiver writes and %0d slots of playback outside it",
                   window_start - read_before[0], read_after[0] - window_end, outside, span / SLOT_WORDS - slots));

    // drv_data over the window
    toggles = 0;
    for (longint cycle = window_start + time_to_cycle; cycle < window_end + time_to_cycle; cycle++) begin
      if (!toggle_trace.exists(cycle)) begin
        fail($sformatf("bench: drv_data at cycle %0d was not traced", cycle));
        break;
      end
      toggles += toggle_trace[cycle];
    end

    // clk edge of window_start, plus half a period so that no edge is near
    from_ns = (anchor_ns / 1ns) + (real'(window_start - anchor_time) + 0.5) * clk_period_ns;
    $display("FIGURE frame_latency_cycles %0d", latency_max);
    $display("FIGURE virus_from_ns %0d", longint'(from_ns));
    $display("FIGURE virus_to_ns %0d", longint'(from_ns + real'(window_end - window_start) * clk_period_ns));
    $display("ACTIVITY window %0d cycles, TIME %0d to %0d (walk %0d: last pixel %0d, ready %0d)",
             window_end - window_start, window_start, window_end, number, walks[number].last_pixel_time,
             walks[number].ready_time);
    $display("ACTIVITY drv_data   %0.1f of 32 bits toggle a cycle", real'(toggles) / real'(window_end - window_start));
    for (int m = 0; m < 12; m++) begin
      $display("ACTIVITY %-6s accesses %0d", memory_names[m], counts[m]);
    end
    $display("ACTIVITY lanes     busy cycles %0d", counts[12]);
    $display("ACTIVITY gain      duties %0d", counts[13]);
    $display("ACTIVITY scheduler emitters %0d", counts[14]);
    $display("ACTIVITY playback  event words %0d", counts[15]);

    expect_equal("BUSY_GAIN over the window", 64'(counts[13]), 64'(EMITTERS));
    expect_equal("BUSY_SCHEDULER over the window", 64'(counts[14]), 64'(EMITTERS));
    if (counts[12] < 32'(table_walk_cycles - 8) || counts[12] > 32'(LATENCY_LIMIT)) begin
      fail($sformatf("BUSY_LANES over the window is %0d cycles, the walk model gives %0d",
                     counts[12], table_walk_cycles));
    end
  endtask

  task automatic test_workload();
    int measured;
    int frame;

    gains_virus();
    bring_up("virus");
    measure_read_lags();
    completions_on = 1'b1;

    // Playback switches frames about 3,000 cycles after the last pixels of
    // walks 3 and 6, so walk 5 keeps one frame playing over both bursts.
    measured = 5;

    joined = 0;
    fork
      begin
        measure_window(measured);
        joined++;
      end
    join_none
    frame = 0;
    while (frame < measured + 2 || playing_windows < 2 * WINDOWS + 2) begin
      image_random(images[frame % 2], 300 + frame, 130, 255);
      beam_send(frame % 2, $sformatf("virus %0d", frame));
      frame++;
    end
    beam_idle(4);
    wait_joined(joined, 1);

    foreach (walks[i]) begin
      if (walks[i].model.dark != 0) begin
        fail($sformatf("bench: virus walk %0d places %0d emitters dark", i, walks[i].model.dark));
      end
      foreach (walks[i].model.rise_count[w]) begin
        if (walks[i].model.rise_count[w] != CAP_MIN || walks[i].model.fall_count[w] != CAP_MIN) begin
          fail($sformatf("bench: virus walk %0d leaves window %0d below its cap", i, w));
          break;
        end
      end
    end
    if (latency_count < measured + 1) begin
      fail("workload measured too few frames");
    end
    report_window(measured);
    check_counters("after the workload");
  endtask

  // ==========================================================================
  // Test: realistic
  // ==========================================================================

  // walk past word 3,071 with groups open
  task automatic overrun_table(int groups);
    int first;
    int ends;

    first = 0;
    ends  = 0;
    for (int address = 0; address < table_words && ends < GROUPS - groups; address++) begin
      ends  += int'(lists_copy[address][15]);
      first  = address + 1;
    end
    for (int address = first; address < LIST_WORDS; address++) begin
      stage[address - first] = (address < table_words) ? lists_copy[address] & ~END_BITS : '0;
    end
    load_clock(1);
    block_write(SPACE_LIST, first, LIST_WORDS - first);
    load_clock(0);
    note($sformatf("list table overrun: end bits cleared from word %0d, padding from word %0d", first,
                   table_words));
  endtask

  task automatic test_realistic();
    zone_temps_t temps;
    int          saturated [4];

    for (int z = 0; z < ZONES; z++) begin
      temps[z] = 8'(spread(5, z, -40, 95));
    end
    temps[3]  = -128;
    temps[12] = 127;
    image_beam(images[0], 1);
    image_beam(images[1], 2);
    image_random(images[2], 23, 255, 255);

    pulse_rst_n();
    load_list_case("realistic");
    gains_realistic(21);
    gains_near_steps(0, temps);
    load_gains(gain_stage);
    reg_write(REG_CTRL, CTRL_RX_EN);
    for (int z = 0; z < ZONES; z++) begin
      reg_write(REG_ZONE_TEMP + z, 64'(temps[z]));
    end

    beam_send(0, "beam 1, gains beside duty steps");
    beam_idle(64);
    wait_resolved(0);
    check_counters("after the first realistic walk");
    if (walks[0].model.stalls != table_stalls) begin
      fail($sformatf("model counts %0d stall cycles, the generator %0d", walks[0].model.stalls, table_stalls));
    end
    wait_playing(0);

    // saturation in every lane
    reg_write(REG_ZONE_TEMP + 5, 64'(-20));
    reg_write(REG_ZONE_TEMP + 6, 64'd60);
    beam_send(2, "high beam at full level");
    beam_idle(64);
    wait_resolved(1);
    saturated = '{default: 0};
    for (int e = 0; e < EMITTERS; e++) begin
      saturated[e % 4] += int'(walks[1].model.luminance[e] == LUMA_MAX && walks[1].model.duty[e] > 0
                               && walks[1].model.duty[e] < DUTY_MAX);
    end
    note($sformatf("saturated luminance below full duty: %0d, %0d, %0d and %0d emitters in lanes 0 to 3",
                   saturated[0], saturated[1], saturated[2], saturated[3]));
    foreach (saturated[lane]) begin
      if (saturated[lane] == 0) begin
        fail($sformatf("bench: the high beam saturates no luminance of lane %0d below full duty", lane));
      end
    end
    wait_playing(1);
    check_playback_reads("with frame B playing");

    overrun_table(OVERRUN_GROUPS);
    beam_send(1, "beam 2, table overrun");
    beam_idle(64);
    wait_resolved(2);
    if (walks[2].model.list_errors != 1) begin
      fail("bench: the overrun table does not pass word 3,071");
    end
    wait_playing(2);
    wait_playing_windows(WINDOWS + 1);
    check_counters("after the realistic walks");
    note($sformatf("residual conflicts: %0d stall cycles a walk, generator figure %0d", walks[1].model.stalls,
                   table_stalls));
  endtask

  // ==========================================================================
  // Test: spi
  // ==========================================================================

  task automatic spi_cut_write(int address, bit [63:0] value, int cut);
    spi_acquire();
    spi_data[0] = value;
    spi_transfer(0, SPACE_REGS, address, 1, cut);
    spi_release();
  endtask

  task automatic check_time_read();
    bit [63:0] value;

    reg_read(REG_TIME, value);
    if (longint'(value) < spi_request_time || longint'(value) > spi_data_time) begin
      fail($sformatf("TIME read %0d, outside TIME %0d to %0d of its read", value, spi_request_time,
                     spi_data_time));
    end
  endtask

  // TIME as a later word of a burst
  task automatic check_time_burst(int word);
    longint requested;

    block_read(SPACE_REGS, REG_TIME - word, word + 1);
    requested = spi_word_time[word - 1];
    if (longint'(stage[word]) < requested || longint'(stage[word]) > requested + READ_CYCLES) begin
      fail($sformatf("TIME read as word %0d of a burst is %0d, outside TIME %0d to %0d of its request",
                     word, stage[word], requested, requested + READ_CYCLES));
    end
  endtask

  task automatic test_spi();
    bit [63:0] value;
    bit [63:0] caps [14];

    gains_basic(3);
    pulse_rst_n();

    // registers after reset, one at a time
    for (int address = 0; address <= REG_SWITCHES; address++) begin
      if (address != REG_TIME) begin
        reg_read(address, value);
        expect_equal($sformatf("register 0x%0h after reset", address), value,
                     (address == REG_ID) ? ID_VALUE : (address == REG_CAP) ? 64'(CAP_MIN) : 64'd0);
      end
    end
    check_time_read();

    // tables and a first frame
    load_gains(gain_stage, GAIN_WORDS / 2);
    load_list_case("basic_half");
    check_reset_values("after the table loads");
    check_time_burst(1);
    check_time_burst(2);
    reg_write(REG_CTRL, CTRL_RX_EN);
    image_random(images[0], 41, 0, 255);
    beam_send(0, "spi 1");
    wait_walks(1);
    wait_until_cycle(walks[0].last_pixel_cycle + 100);
    check_status(5'b11100, 5'b10000, "during the first walk");
    beam_idle(16);
    wait_resolved(0);
    wait_playing(0);
    check_status(5'b11000, 5'b01000, "with the first frame playing");

    // list table bursts across the memory boundaries and past the end
    for (int i = 0; i < 8; i++) begin
      stage[i] = {32'(hash(77, i)), 32'(hash(78, i))};
    end
    block_write(SPACE_LIST, 1020, 8);
    for (int i = 0; i < 8; i++) begin
      stage[i] = {32'(hash(79, i)), 32'(hash(80, i))};
    end
    block_write(SPACE_LIST, 2044, 8);
    for (int i = 0; i < 8; i++) begin
      stage[i] = {32'(hash(81, i)), 32'(hash(82, i))};
    end
    block_write(SPACE_LIST, LIST_WORDS - 4, 8);
    block_check(SPACE_LIST, 0, 8, "list");
    block_check(SPACE_LIST, 1020, 8, "list");
    block_check(SPACE_LIST, 2044, 8, "list");
    block_check(SPACE_LIST, LIST_WORDS - 6, 10, "list");
    block_check(SPACE_LIST, 'hF000, 2, "list");

    // gain table burst past the end; the ignored words must not alias low words
    for (int i = 0; i < 4; i++) begin
      stage[i] = {32'(hash(83, i)), 32'(hash(84, i))};
    end
    block_write(SPACE_GAIN, GAIN_WORDS - 2, 4);
    block_check(SPACE_GAIN, GAIN_WORDS - 4, 8, "gain");
    block_check(SPACE_GAIN, 0, 4, "gain");
    stage[0] = 64'hDEAD_BEEF_0BAD_F00D;
    block_write(SPACE_GAIN, 'h8000, 1);
    block_check(SPACE_GAIN, 0, 2, "gain");
    block_check(SPACE_GAIN, 'h8000, 1, "gain");

    // space 3 is ignored and reads 0
    stage[0] = 64'h5;
    block_write(SPACE_NONE, REG_CTRL, 1);
    block_write(SPACE_NONE, REG_CAP, 1);
    block_check(SPACE_NONE, 0, 4, "space 3");
    reg_check(REG_CTRL, "CTRL after a space-3 write");
    reg_check(REG_CAP, "CAP after a space-3 write");

    // zone temperatures in bursts, and single reads straight after writes
    for (int z = 0; z < ZONES; z++) begin
      stage[z] = {56'(hash(85, z)), 8'(spread(86, z, -128, 127))};
    end
    block_write(SPACE_REGS, REG_ZONE_TEMP, ZONES);
    block_check(SPACE_REGS, REG_ZONE_TEMP, ZONES, "ZONE_TEMP burst");
    for (int z = 0; z < ZONES; z += 5) begin
      reg_write(REG_ZONE_TEMP + z, 64'(spread(87, z, -128, 127)));
      reg_check(REG_ZONE_TEMP + z, "ZONE_TEMP read after write");
    end

    // cap clamping
    caps = '{0, 1, CAP_MIN - 1, CAP_MIN, CAP_MIN + 1, 100, CAP_MAX - 1, CAP_MAX, CAP_MAX + 1, 200, 256,
             64'h1_0000_0050, 64'h8000_0000_0000_0000, '1};
    foreach (caps[i]) begin
      reg_write(REG_CAP, caps[i]);
      reg_check(REG_CAP, $sformatf("CAP after writing 0x%0h", caps[i]));
    end

    // CTRL bits, with ones above them
    for (int bits = 0; bits < 8; bits++) begin
      reg_write(REG_CTRL, {61'h0ABC_DEF0_1234_5678, 3'(bits)});
      reg_check(REG_CTRL, $sformatf("CTRL after writing %0d", bits));
    end
    reg_write(REG_CTRL, CTRL_RX_EN);

    // read-only registers ignore writes
    for (int address = 0; address <= REG_SWITCHES; address++) begin
      if (address != REG_CTRL && address != REG_CAP) begin
        spi_acquire();
        spi_data[0] = '1;
        spi_transfer(0, SPACE_REGS, address, 1);
        spi_release();
      end
    end
    reg_check(REG_ID, "ID after a write");
    check_counters("after writes to read-only registers");
    check_time_read();

    // undefined addresses read 0 and alias nothing
    for (int address = 'h0C; address < REG_ZONE_TEMP; address++) begin
      spi_cut_write(address, 64'h3, -1);
    end
    spi_cut_write('h30, 64'h7, -1);
    spi_cut_write('h41, 64'h6, -1);
    spi_cut_write('h102, 64'd100, -1);
    spi_cut_write('h8001, 64'h6, -1);
    spi_cut_write('hFFFF, 64'h5, -1);
    block_check(SPACE_REGS, 'h0C, 4, "undefined register");
    block_check(SPACE_REGS, REG_BUSY_PLAYBACK + 1, 4, "undefined register");
    block_check(SPACE_REGS, 'h102, 1, "undefined register");
    block_check(SPACE_REGS, 'hFFFF, 1, "undefined register");
    reg_check(REG_CTRL, "CTRL after writes to undefined addresses");
    reg_check(REG_CAP, "CAP after writes to undefined addresses");

    // writes cut at every bit, each followed by an access
    for (int cut = 1; cut < 88; cut++) begin
      spi_cut_write(REG_ZONE_TEMP + 9, 64'(spread(88, cut, -128, 127)) ^ 64'h55, cut);
      if (cut % 2 == 0) begin
        reg_check(REG_ZONE_TEMP + 9, $sformatf("ZONE_TEMP[9] after a write cut at bit %0d", cut));
      end else begin
        reg_write(REG_ZONE_TEMP + 8, 64'(cut));
        reg_check(REG_ZONE_TEMP + 8, $sformatf("ZONE_TEMP[8] after a write cut at bit %0d", cut));
      end
    end

    // reads cut in the command, address, dummy byte and data
    for (int cut = 1; cut < 112; cut += (cut < 40) ? 1 : 9) begin
      spi_acquire();
      spi_transfer(1, SPACE_REGS, REG_ZONE_TEMP + 9, 2, cut);
      spi_release();
      reg_check(REG_ZONE_TEMP + 9, $sformatf("ZONE_TEMP[9] after a read cut at bit %0d", cut));
    end

    // a burst cut in its second word keeps the first
    adopt_words(SPACE_LIST, 700, 2);
    spi_acquire();
    spi_data[0] = 64'h0123_4567_89AB_CDEF;
    spi_data[1] = 64'hFEDC_BA98_7654_3210;
    spi_transfer(0, SPACE_LIST, 700, 2, 24 + 64 + 40);
    note_write(SPACE_LIST, 700, spi_data[0]);
    spi_release();
    block_check(SPACE_LIST, 700, 2, "list after a burst cut in its second word");

    // a last frame with the registers these accesses left
    reg_write(REG_CAP, 64'd90);
    image_random(images[1], 42, 0, 255);
    beam_send(1, "spi 2");
    beam_idle(16);
    wait_resolved(1);
    wait_playing(1);
    wait_playing_windows(4);
    check_counters("at the end of the spi test");
    if (playing_windows < 2 * WINDOWS + 4) begin
      wait_playing_windows(2 * WINDOWS + 4 - playing_windows);
    end
  endtask

  // ==========================================================================
  // Test: resets
  // ==========================================================================

  // pixel that completes the odd word of column block `block` in row `row`
  function automatic int word_pixel(int row, int block);
    return 128 * row + 16 * block + 15;
  endfunction

  // a full frame whose pixel 0 comes with a train of beam_sync edges, so the
  // first edge that the receiver can take after a reset is among them
  task automatic frame_after_reset(int which, string label);
    beam_send(which, label, PIXELS, 1, 0, 1, 12);
    beam_idle(32);
  endtask

  task automatic check_frame_plays(string label);
    int number;

    number = walks.size() - 1;
    wait_resolved(number);

    // a frame that never became ready has failed already and will not play
    if (walks[number].ready_cycle == NEVER) begin
      return;
    end
    wait_playing(number);
    wait_playing_windows(2);
    note($sformatf("%s: walk %0d plays and matches", label, number));
  endtask

  task automatic wait_walks(int count);
    while (walks.size() < count) begin
      wait_us(1.0);
    end
  endtask

  task automatic test_resets();
    bit [63:0] value;
    bit [63:0] ready_before;
    int        number;
    int        lead;

    // random start: traffic on every input before any reset
    image_random(images[3], 90, 0, 255);
    for (int i = 0; i < 6; i++) begin
      beam_post(3, "random start", spread(91, i, 5, 90), 0, spread(92, i, 0, PIXELS - 100));
    end
    spi_cs_n = 1'b0;
    for (int i = 0; i < 40; i++) begin
      spi_mosi = hash(92, i) % 2 == 1;
      #50ns;
      spi_sclk = 1'b1;
      #50ns;
      spi_sclk = 1'b0;
    end
    #(real'(hash(93, 0) % 97) * 1ns);
    pulse_rst_n();
    spi_cs_n    = 1'b1;
    spi_cs_rise = $realtime;

    check_reset_values("after a reset from a random start");
    gains_basic(5);
    load_gains(gain_stage, GAIN_WORDS / 2);
    load_list_case("basic_half");
    for (int i = 0; i < 4; i++) begin
      stage[i] = {32'(hash(94, i)), 32'(hash(95, i))};
    end
    block_write(SPACE_LIST, 700, 4);
    reg_write(REG_CTRL, CTRL_RX_EN);
    image_random(images[0], 51, 0, 255);
    image_random(images[1], 52, 0, 255);
    image_random(images[2], 53, 0, 255);
    frame_after_reset(0, "first");
    check_frame_plays("after the random start");

    // rst_n swept over one word's crossing of the beam FIFO, in mid-frame
    for (int offset = 0; offset < 7; offset++) begin
      beam_post(1 + offset % 2, "cut by rst_n", PIXELS, 0);
      wait_pixel_edge(word_pixel(6 + offset, 5));
      #(real'(offset) * 10ns + 1ns);
      if (offset < 2) begin
        // rst_n in the first data word of a register burst, or in the second
        // word of a table burst whose first word was written
        joined_inner = 0;
        fork
          begin
            #(real'((offset == 0) ? 24 + 30 : 24 + 64 + 20) * 100ns);
            pulse_rst_n();
            joined_inner++;
          end
        join_none
        spi_acquire();
        if (offset == 0) begin
          spi_data[0] = 64'h44;
          spi_data[1] = 64'h66;
          spi_data[2] = 64'h77;
          spi_transfer(0, SPACE_REGS, REG_ZONE_TEMP + 5, 3);
        end else begin
          spi_data[0] = 64'hAAAA_5555_AAAA_5555;
          spi_data[1] = 64'h5555_AAAA_5555_AAAA;
          spi_transfer(0, SPACE_LIST, 700, 2);
          note_write(SPACE_LIST, 700, spi_data[0]);
        end
        spi_release();
        wait_joined(joined_inner, 1);
      end else begin
        pulse_rst_n();
      end

      // first accesses after the reset
      reg_write(REG_CTRL, CTRL_RX_EN);
      beam_cut();
      frame_after_reset(offset % 3, $sformatf("after rst_n sweep %0d", offset));
      reg_check(REG_ID, "ID after rst_n");
      if (offset < 2) begin
        block_check(SPACE_REGS, REG_ZONE_TEMP, ZONES, "ZONE_TEMP after rst_n cut a write");
        block_check(SPACE_LIST, 700, 4, "list after rst_n cut a write");
      end
      check_time_read();
      check_frame_plays($sformatf("rst_n %0d ns after a word edge", offset * 10 + 1));
      check_counters("after rst_n");
    end

    // receiver and core resets swept over a word crossing
    lead = int'(8750.0 / beam_period_ns) + 5;
    for (int kind = 0; kind < 2; kind++) begin
      for (int offset = 0; offset < CTRL_SWEEP; offset++) begin
        bit [63:0] bits;
        string     name;

        bits = (kind == 0) ? CTRL_RX_RESET : CTRL_CORE_RESET;
        name = "CORE_RESET";
        if (kind == 0) begin
          name = "RX_RESET";
        end

        // rst_n first, so the frame after the sweep point plays at once
        pulse_rst_n();
        reg_write(REG_CTRL, CTRL_RX_EN);
        beam_post(offset % 3, {"cut by ", name}, PIXELS, 0);
        spi_acquire();
        wait_pixel_edge(word_pixel(8 + offset, 3) - lead);

        // the last bit of the write lands `offset` steps around the word's edge
        #((real'(lead) * beam_period_ns - 8750.0 - 50.0 + real'(offset) * CTRL_SWEEP_STEP) * 1ns);
        spi_data[0] = 64'(ctrl_copy) | bits;
        spi_transfer(0, SPACE_REGS, REG_CTRL, 1, -1, 1);
        note_write(SPACE_REGS, REG_CTRL, spi_data[0]);
        spi_data[0] = 64'(ctrl_copy) & ~bits;
        spi_transfer(0, SPACE_REGS, REG_CTRL, 1, -1, 1);
        note_write(SPACE_REGS, REG_CTRL, spi_data[0]);
        spi_release();
        beam_cut();
        frame_after_reset((offset + 1) % 3, $sformatf("after %s sweep %0d", name, offset));
        check_frame_plays($sformatf("%s %0.0f ns around a word edge", name,
                                    -50.0 + real'(offset) * CTRL_SWEEP_STEP));
        check_counters({"after ", name, " in mid-frame"});
      end
    end

    // resets in mid-traffic, with a frame playing and a walk running
    pulse_rst_n();
    reg_write(REG_CTRL, CTRL_RX_EN);
    frame_after_reset(0, "playing");
    check_frame_plays("before the mid-traffic resets");
    for (int kind = 0; kind < 3; kind++) begin
      bit [63:0] bits;
      string     name;

      bits   = (kind == 0) ? CTRL_CORE_RESET : (kind == 1) ? CTRL_RX_RESET : (CTRL_CORE_RESET | CTRL_RX_RESET);
      name   = "RX_RESET with CORE_RESET";
      if (kind == 0) begin
        name = "CORE_RESET";
      end else if (kind == 1) begin
        name = "RX_RESET";
      end
      number = walks.size();
      reg_read(REG_READY_TIME, ready_before);
      beam_post(1 + kind % 2, "walked");
      beam_post(kind % 2, "cut mid-frame", PIXELS, 0);
      wait_walks(number + 1);
      wait_until_cycle(walks[number].last_pixel_cycle + 200);
      if ((bits & CTRL_CORE_RESET) != 0) begin
        abort_walk(number);
      end
      pulse_ctrl(bits);
      beam_cut();
      frame_after_reset(2, $sformatf("after mid-traffic reset %0d", kind));
      if ((bits & CTRL_CORE_RESET) != 0) begin
        reg_read(REG_READY_TIME, value);
        expect_equal("READY_TIME after CORE_RESET stopped a walk", value, ready_before);
      end
      check_frame_plays({"mid-traffic ", name});
      check_counters("after a mid-traffic reset");
    end

    // spi_cs_n high for 100 ns in the middle of a write, then a transfer at once
    spi_acquire();
    spi_data[0] = 64'h7F;
    spi_transfer(0, SPACE_REGS, REG_ZONE_TEMP + 2, 1, 24 + 30);
    spi_data[0] = 64'h21;
    spi_transfer(0, SPACE_REGS, REG_ZONE_TEMP + 3, 1);
    note_write(SPACE_REGS, REG_ZONE_TEMP + 3, 64'h21);
    spi_release();
    block_check(SPACE_REGS, REG_ZONE_TEMP, 4, "ZONE_TEMP after spi_cs_n cut a write");

    // tables are out of reach while CORE_RESET holds the pipeline
    adopt_words(SPACE_LIST, 700, 1);
    adopt_words(SPACE_GAIN, GAIN_WORDS - 1, 1);
    reg_write(REG_CTRL, CTRL_RX_EN | CTRL_CORE_RESET);
    spi_acquire();
    spi_data[0] = 64'h0F0F_0F0F_0F0F_0F0F;
    spi_transfer(0, SPACE_LIST, 700, 1);
    spi_data[0] = 64'hF0F0_F0F0_F0F0_F0F0;
    spi_transfer(0, SPACE_GAIN, GAIN_WORDS - 1, 1);
    spi_transfer(1, SPACE_LIST, 0, 2);
    expect_equal("list word 0 read during CORE_RESET", spi_data[0], 64'd0);
    expect_equal("list word 1 read during CORE_RESET", spi_data[1], 64'd0);
    spi_transfer(1, SPACE_GAIN, 0, 1);
    expect_equal("gain word 0 read during CORE_RESET", spi_data[0], 64'd0);
    spi_release();
    reg_check(REG_ZONE_TEMP + 3, "ZONE_TEMP[3] during CORE_RESET");
    reg_write(REG_CTRL, CTRL_RX_EN);
    block_check(SPACE_LIST, 0, 2, "list after CORE_RESET");
    block_check(SPACE_LIST, 700, 1, "list word written during CORE_RESET");
    block_check(SPACE_GAIN, GAIN_WORDS - 1, 1, "gain word written during CORE_RESET");

    // every reset at once
    reg_write(REG_CTRL, CTRL_RX_EN | CTRL_RX_RESET | CTRL_CORE_RESET);
    joined = 0;
    fork
      begin
        #3.95us;
        pulse_rst_n();
        joined++;
      end
    join_none
    spi_acquire();
    spi_data[0] = 64'h11;
    spi_transfer(0, SPACE_REGS, REG_ZONE_TEMP + 4, 1, 40);
    spi_release();
    wait_joined(joined, 1);
    check_reset_values("after every reset at once");
    reg_write(REG_CTRL, CTRL_RX_EN);
    frame_after_reset(1, "after every reset at once");
    check_frame_plays("every reset at once");
    check_counters("at the end of the resets test");
  endtask

  // ==========================================================================
  // Test: duty
  // ==========================================================================

  task automatic test_duty();
    int       dark_total;
    int       wrapped;
    bit [1:0] extremes;

    gains_duty();
    bring_up("basic");
    reg_write(REG_ZONE_TEMP + 1, 64'd100);
    image_pair(0, 1, 61);
    image_pair(2, 3, 71);

    // cap W, then a cap write during the next walk
    beam_send(0, "late windows lit, cap W");
    beam_idle(16);
    wait_resolved(0);
    wait_playing(0);

    beam_post(1, "late windows dark, cap W");
    wait_walks(2);
    wait_until_cycle(walks[1].last_pixel_cycle + 300);
    reg_write(REG_CAP, 64'(CAP_MAX));
    if (cycle_count > walks[1].last_pixel_cycle + table_walk_cycles) begin
      fail("bench timing: the cap write did not land inside the walk");
    end
    wait_resolved(1);
    if (walks[1].model.cap != CAP_MIN) begin
      fail("bench: the walk during the cap write must use the old cap");
    end
    wait_playing(1);

    beam_send(2, "late windows lit, cap 2W");
    beam_idle(16);
    wait_resolved(2);
    wait_playing(2);
    wait_playing_windows(2 * WINDOWS + 2);
    check_counters("after the duty frames");

    dark_total = 0;
    foreach (walks[i]) begin
      dark_total += walks[i].model.dark;
    end
    extremes = 0;
    wrapped  = 0;
    for (int e = 0; e < EMITTERS; e++) begin
      extremes |= {walks[0].model.duty[e] == DUTY_MAX, walks[0].model.duty[e] == 0};
      wrapped  += int'(walks[0].model.rise_slot[e] >= 0 && walks[1].model.duty[e] == 0
                       && walks[0].model.rise_slot[e] + walks[0].model.duty[e] > SLOTS);
    end
    note($sformatf("wrapped intervals going dark in the next frame: %0d", wrapped));
    if (extremes != 2'b11 || wrapped == 0) begin
      fail("bench: the duty frames miss duty 0, duty 1023 or a wrapped interval going dark");
    end
    note($sformatf("emitters placed dark: %0d, %0d and %0d", walks[0].model.dark, walks[1].model.dark,
                   walks[2].model.dark));
    if (dark_total == 0 || walks[2].model.cap != CAP_MAX) begin
      fail("bench: no emitter placed dark at cap W, or the cap write missed");
    end
    if (settled_checks == 0) begin
      fail("no frame played two periods for the on-time check");
    end
  endtask

  // ==========================================================================
  // Test: conflicts
  // ==========================================================================

  task automatic test_conflicts();
    gains_basic(7);
    bring_up("conflicts");
    image_random(images[0], 81, 0, 255);
    image_random(images[1], 82, 0, 255);
    image_random(images[2], 83, 0, 255);

    beam_send(0, "planted conflicts");
    beam_idle(16);
    wait_resolved(0);
    check_counters("after the first planted walk");
    if (walks[0].model.stalls != table_stalls || table_stalls == 0) begin
      fail($sformatf("model counts %0d stall cycles, the generator %0d", walks[0].model.stalls, table_stalls));
    end
    wait_playing(0);

    beam_send(1, "planted conflicts, second image");
    beam_idle(16);
    wait_resolved(1);
    check_counters("after the second planted walk");
    wait_playing(1);

    // end bit of lane 1 cleared in a one-word group
    stage[0] = lists_copy[10] ^ 64'h0000_0000_8000_0000;
    block_write(SPACE_LIST, 10, 1);
    beam_send(2, "list format error");
    beam_idle(16);
    wait_resolved(2);
    if (walks[2].model.list_errors == 0) begin
      fail("bench: the edited table has no format error");
    end
    check_counters("after the format error");
    wait_playing(2);
    wait_playing_windows(8);
  endtask

  // ==========================================================================
  // Test: sync
  // ==========================================================================

  task automatic test_sync();
    bit [63:0] restarts;

    gains_basic(9);
    pulse_rst_n();
    load_gains(gain_stage, GAIN_WORDS / 2);
    load_list_case("basic_half");
    image_random(images[0], 91, 0, 255);
    image_random(images[1], 92, 0, 255);
    image_random(images[2], 93, 0, 255);
    image_random(images[3], 94, 0, 255);

    // ignored while RX_EN is 0
    beam_send(3, "receiver disabled", PIXELS, 0);
    beam_send(3, "receiver disabled, restart", 100, 0);
    beam_idle(16);
    reg_read(REG_SYNC_RESTARTS, restarts);
    expect_equal("SYNC_RESTARTS with the receiver disabled", restarts, 64'd0);
    check_counters("with the receiver disabled");

    // pixels before the first sync are dropped
    reg_write(REG_CTRL, CTRL_RX_EN);
    beam_send(3, "no sync", 3000, 0, 5000, 0);

    // restart after 3,000 pixels, then during the walk and where pixel 8,191 would be
    beam_send(3, "restarted at 3000", 3000, 0);
    beam_send(0, "after a restart");
    beam_send(3, "restarted in the walk", 500, 0);
    beam_send(2, "restarted at 8191", PIXELS - 1, 0);
    beam_send(1, "after restarts at 500 and 8191");
    beam_idle(8);
    wait_resolved(1);
    reg_read(REG_SYNC_RESTARTS, restarts);
    expect_equal("SYNC_RESTARTS after three restarts", restarts, 64'd3);
    check_counters("after restarts");
    wait_playing(0);
    wait_playing(1);

    // sync on two edges, then on every edge of a train past bit 14 of the
    // counter, then pixels after the frame without sync
    beam_send(3, "restarted at pixel 1", 1, 0);
    beam_send(2, "after a restart at pixel 1 and a sync train", PIXELS, 1, 0, 1, SYNC_TRAIN);
    beam_send(0, "pixels after the frame", 200, 0, 300, 0);
    beam_idle(8);
    wait_resolved(2);
    reg_read(REG_SYNC_RESTARTS, restarts);
    expect_equal("SYNC_RESTARTS after a sync train", restarts, 64'(3 + SYNC_TRAIN));
    check_counters("after a sync train");
    wait_playing(2);
    wait_playing_windows(8);
  endtask

  // ==========================================================================
  // Test: switch_sweep
  // ==========================================================================

  // Offsets of the aimed frame's last pixel before the next eligible decision.
  // Negative ones put the decision before the walk, small ones at its start,
  // and those near the measured latency straddle the frame-ready cycle.
  localparam int SWEEP_FIXED [4] = '{-1500, 400, -8, 12};
  localparam int SWEEP_READY [2] = '{-2, 1};

  task automatic test_switch_sweep();
    string  labels [2];
    int     edge_before;
    int     edge_after;
    longint frame_cycles;
    longint aim_bias;
    int     aimed;
    int     filler;
    int     latency;

    gains_duty();
    bring_up("basic_half");
    reg_write(REG_ZONE_TEMP + 1, 64'd100);
    image_pair(0, 1, 101);
    labels       = '{"late windows lit", "late windows dark"};
    frame_cycles = longint'(real'(PIXELS) * beam_period_ns / clk_period_ns);

    beam_send(0, "sweep start");
    beam_idle(16);
    wait_resolved(0);
    wait_playing(0);
    latency = int'(walks[0].ready_cycle - walks[0].last_pixel_cycle);
    filler  = 1;

    aim_bias = 0;
    for (int k = 0; k < 6; k++) begin
      longint target;
      int     handoffs;
      int     offset;
      int     playing_image;
      int     earlier;

      handoffs = worlds[0].takes + worlds[0].switches;
      offset   = (k < 4) ? SWEEP_FIXED[k] : latency + SWEEP_READY[k - 4];
      target   = worlds[0].handoff_cycle + WINDOWS * WINDOW_CYCLES - offset;
      playing_image = (walks[worlds[0].window_walk].label == labels[0]) ? 0 : 1;

      // back-to-back frames while another fits before the aimed one
      while (cycle_count + 2 * frame_cycles + 64 < target) begin
        beam_send(filler % 2, labels[filler % 2]);
        filler++;
      end
      wait_until_cycle(target - aim_bias - frame_cycles - 2);
      earlier = walks.size();
      beam_send(1 - playing_image, labels[1 - playing_image]);
      wait_walks(earlier + 1);
      aimed    = earlier;
      aim_bias = aim_bias + (walks[aimed].last_pixel_cycle - target);

      // keep the link busy until the switch it aims at is known
      while (worlds[0].takes + worlds[0].switches == handoffs) begin
        beam_send(1 - playing_image, labels[1 - playing_image]);
      end
      if (walks[aimed].resolved && walks[aimed].ready_cycle != NEVER) begin
        latency = int'(walks[aimed].ready_cycle - walks[aimed].last_pixel_cycle);
      end
      note($sformatf("sweep %0d: decision at %0d cycles after the aimed last pixel, walk latency %0d, handoff %0d cycles after it",
                     k, offset, latency, worlds[0].handoff_cycle - walks[aimed].last_pixel_cycle));
    end
    beam_idle(16);
    wait_resolved(walks.size() - 1);
    wait_playing(walks.size() - 1);
    wait_playing_windows(2 * WINDOWS + 2);

    foreach (worlds[0].margins[i]) begin
      note($sformatf("eligible decision %0d: %0d cycles after the other frame became ready", i, worlds[0].margins[i]));
    end
    note($sformatf("eligible decisions %0d, delayed by a running walk %0d, taken within a window of ready %0d",
                   worlds[0].eligible, worlds[0].delayed, worlds[0].fresh));
    edge_before = 0;
    edge_after  = 0;
    foreach (worlds[0].margins[i]) begin
      edge_before += int'(worlds[0].margins[i] >= -4 && worlds[0].margins[i] < 0);
      edge_after  += int'(worlds[0].margins[i] >= 0 && worlds[0].margins[i] <= 4);
    end
    if (worlds[0].delayed == 0 || worlds[0].fresh == 0 || edge_before == 0 || edge_after == 0) begin
      fail("the sweep missed a decision inside a walk, just after ready, or within 4 cycles either side of ready");
    end
    if (settled_checks == 0 || stuck_checks < 4) begin
      fail("the sweep ran too few frame intervals for the on-time checks");
    end
    check_counters("after the sweep");
  endtask

  // ==========================================================================
  // Test: test_mode
  // ==========================================================================

  // beam_clk stops low after a rising edge and test_mode changes in the low
  // phase of clk, so the receiver clock gains or loses no edge on the way
  task automatic set_test_mode(bit on);
    if (beam_running) begin
      @(posedge beam_clk);
      beam_running = 1'b0;
      @(negedge beam_clk);
    end
    @(negedge clk);
    spi_mosi     = 1'b0;
    test_mode    = on;
    beam_running = !on;
  endtask

  // Shift scrambles every flop of a netlist and drives drv_data from the
  // chains, so the link is not sampled until rst_n has acted.
  task automatic scan_shift(int cycles);
    spi_acquire();
    set_test_mode(1);
    beam_post(0, "scan data", cycles, 0, 0, 0, 1, 1);
    link_paused = 1'b1;
    scan_en     = 1'b1;
    wait_cycles(cycles);
    scan_en = 1'b0;
    pulse_rst_n();
    link_paused = 1'b0;

    // The reset synchronizers take the unit resets back when test mode ends.
    // Leaving it before they have filled would reset the core for another cycle.
    wait_cycles(SYNC_FILL);
    set_test_mode(0);
    spi_release();
  endtask

  // rst_n pulse with clk held low from the falling edge after `cycle`
  task automatic reset_clk_held(longint cycle);
    wait_until_cycle(cycle);
    @(negedge clk);
    clk_held = 1'b1;
    pulse_rst_n();
    #(clk_period_ns * 1ns);
    clk_held = 1'b0;
    wait_cycles(SYNC_FILL);
  endtask

  // The SPI slave runs on clk in test mode as in one transfer without end, so
  // no host access is made there. With spi_mosi low it writes only zeros,
  // which leave CAP and ZONE_TEMP at their reset values and clear CTRL.
  task automatic test_test_mode();
    gains_basic(13);
    bring_up("basic_half");
    image_random(images[0], 111, 0, 255);
    image_random(images[1], 112, 0, 255);
    image_random(images[2], 113, 0, 255);

    // tables kept through a scan shift
    scan_shift(SHIFT_CYCLES);
    reg_write(REG_CTRL, CTRL_RX_EN);
    block_check(SPACE_LIST, table_words - 2, 3, "list after a scan shift");
    block_check(SPACE_GAIN, GAIN_WORDS / 2 - 2, 2, "gain table after a scan shift");

    // frame finished in test mode
    beam_post(0, "finished in test mode");
    wait_pixel_edge(TEST_MODE_PIXEL);
    spi_acquire();
    set_test_mode(1);
    beam_follow(beam_posted);
    beam_idle(16);
    set_test_mode(0);
    spi_release();
    reg_write(REG_CTRL, CTRL_RX_EN);
    wait_resolved(0);
    wait_playing(0);
    check_playback_reads("with frame A playing");
    wait_playing_windows(2 * WINDOWS + 2 - playing_windows);

    // frame dropped after rst_n in test mode
    beam_post(1, "cut by rst_n in test mode", PIXELS, 0);
    wait_pixel_edge(TEST_MODE_PIXEL);
    spi_acquire();
    set_test_mode(1);
    wait_pixel_edge(2 * TEST_MODE_PIXEL);
    pulse_rst_n();
    beam_follow(beam_posted);
    set_test_mode(0);
    spi_release();
    wait_cycles(LATENCY_LIMIT);
    check_status(5'b11111, 5'b00000, "after rst_n in test mode dropped a frame");

    // In test mode rst_n drives the unit resets directly, and with clk held the
    // pipeline sees no clock edge in reset. The basic_half walk closes one group
    // every four cycles, so one of four successive offsets falls on a close.
    for (int offset = 0; offset < HELD_RESETS; offset++) begin
      int number;

      number = walks.size();
      reg_write(REG_CTRL, CTRL_RX_EN);
      beam_post(offset % 2, "cut by rst_n with clk held");
      wait_pixel_edge(TEST_MODE_PIXEL);
      spi_acquire();
      set_test_mode(1);
      wait_walks(number + 1);
      reset_clk_held(walks[number].last_pixel_cycle + HELD_RESET_LEAD + offset);
      set_test_mode(0);
      spi_release();
      reg_write(REG_CTRL, CTRL_RX_EN);
      frame_after_reset(2, $sformatf("after held-clock reset %0d", offset));
      check_frame_plays($sformatf("rst_n with clk held %0d cycles into a walk", HELD_RESET_LEAD + offset));
    end

    // test mode holds the register clock gates open, so the counters are
    // checked only after a reset outside it
    pulse_rst_n();
    check_reset_values("after test mode");
  endtask

  // ==========================================================================
  // Main
  // ==========================================================================

  task automatic run_test();
    #200ns;
    case (test_name)
      "workload":     test_workload();
      "realistic":    test_realistic();
      "spi":          test_spi();
      "resets":       test_resets();
      "duty":         test_duty();
      "conflicts":    test_conflicts();
      "sync":         test_sync();
      "switch_sweep": test_switch_sweep();
      "test_mode":    test_test_mode();
      default:        ;
    endcase
  endtask

  // a link mismatch stops the checker, and the tests waiting on it, so the run ends here
  task automatic watchdog(realtime limit);
    realtime started;

    started = $realtime;
    while ($realtime - started < limit && !link_failed) begin
      #20us;
    end
    if (link_failed) begin
      $display("BENCH FAIL driver link");
    end else begin
      fail($sformatf("watchdog: the test did not finish in %0.1f ms", limit / 1ms));
      $display("BENCH FAIL watchdog");
    end
    $finish;
  endtask

  initial begin
    realtime limit;
    realtime started;
    bit      known;

    if (!$value$plusargs("test=%s", test_name)) begin
      test_name = "workload";
    end
    if (!$value$plusargs("period_ns=%f", run_clk_ns)) begin
      run_clk_ns = 10.0;
    end

    // The power run loads at the full rate, so that clk keeps its period
    if (!$value$plusargs("load_clk_ns=%f", load_clk_ns)) begin
      load_clk_ns = 100.0;
    end
    clk_period_ns = run_clk_ns;

    rst_n       = (test_name == "resets");
    test_mode   = 1'b0;
    scan_en     = 1'b0;
    beam_sync   = 1'b0;
    beam_data   = '0;
    spi_sclk    = 1'b0;
    spi_cs_n    = 1'b1;
    spi_mosi    = 1'b0;
    spi_cs_rise = 0;
    beam_driven_pixel  = -1;
    config_write_cycle = -1000;
    first_unresolved   = 0;
    counters_exact     = 1'b1;
    reset_link(0);

    known         = 1'b1;
    limit         = 60ms;
    beam_phase_ns = 3.7;
    clk_rise_time = 0;
    // runs at exactly 20 ns put the beam edges on the clk edges
    case (test_name)
      "workload":     beam_period_ns = 20.002;
      "realistic":    beam_period_ns = 20.0;
      "spi":          beam_period_ns = 20.0;
      "resets":       beam_period_ns = 20.002;
      "duty":         beam_period_ns = 19.998;
      "conflicts":    beam_period_ns = 20.0;
      "sync":         beam_period_ns = 20.002;
      "switch_sweep": beam_period_ns = 20.002;
      "test_mode":    beam_period_ns = 19.998;
      default:        known = 1'b0;
    endcase
    if (beam_period_ns == 20.0) begin
      beam_phase_ns = 0.0;
    end
    $display("BENCH %s: clk %0.3f ns (%0.0f ns in table loads), beam_clk %0.3f ns, spi_sclk 100 ns, %0d emitters",
             test_name, run_clk_ns, load_clk_ns, beam_period_ns, EMITTERS);
    if (!known) begin
      $display("BENCH FAIL unknown test %s", test_name);
      $finish;
    end

    started      = $realtime;
    beam_running = 1'b1;
    fork
      watchdog(limit);
    join_none
    run_test();

    // let the link checker catch up with the last resolved walk
    wait_us(2.0);
    drain_link();
    if (!link_failed && errors == 0) begin
      check_switches();
    end
    $display("BENCH %s: %0d link words checked, %0d windows with a frame playing, %0d splits, %0.3f ms simulated",
             test_name, link_words_checked, playing_windows, world_splits, ($realtime - started) / 1ms);
    if (playing_windows < 2 * WINDOWS) begin
      fail($sformatf("only %0d windows were checked with a frame playing, two periods need %0d",
                     playing_windows, 2 * WINDOWS));
    end
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL %0d errors", errors);
    end
    $finish;
  end

endmodule
