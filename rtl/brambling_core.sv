// ============================================================================
// brambling_core.sv -- core logic and SRAM instances
// ============================================================================

module brambling_core (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        test_mode,
  input  logic        scan_en,
  input  logic        beam_clk,
  input  logic        beam_sync,
  input  logic [7:0]  beam_data,
  input  logic        spi_sclk,
  input  logic        spi_cs_n,
  input  logic        spi_mosi,
  output logic        spi_miso,
  output logic        drv_sync,
  output logic        drv_latch,
  output logic [31:0] drv_data
);

  localparam logic [63:0] FULL_MASK = '1;

  // resets and test
  logic             core_rst_n;
  logic             pipe_rst_n;
  logic             fb_rst_n;
  logic             beam_rst_n;
  logic             sram_hold;

  // register outputs
  logic             rx_en;
  logic             rx_reset;
  logic             core_reset;
  logic [7:0]       cap;
  logic [15:0][7:0] zone_temp;
  logic [31:0]      time_now;

  // SPI handshake
  logic             spi_request;
  logic             spi_read;
  logic [1:0]       spi_space;
  logic [15:0]      spi_address;
  logic [63:0]      spi_wdata;
  logic             spi_acknowledge;
  logic [63:0]      spi_rdata;

  // host table port
  logic             host_req;
  logic             host_we;
  logic [1:0]       host_space;
  logic [15:0]      host_addr;
  logic [63:0]      host_wdata;
  logic             host_done;
  logic [63:0]      host_rdata;

  // frame buffer, lists and gain
  logic [3:0]       fb_en;
  logic [3:0]       fb_we;
  logic [3:0][8:0]  fb_addr;
  logic [3:0][63:0] fb_wdata;
  logic [3:0][63:0] fb_rdata;
  logic [2:0]       lst_en;
  logic             lst_we;
  logic [9:0]       lst_addr;
  logic [63:0]      lst_wdata;
  logic [2:0][63:0] lst_rdata;
  logic             gain_en;
  logic             gain_we;
  logic [9:0]       gain_addr;
  logic [63:0]      gain_wdata;
  logic [63:0]      gain_rdata;

  // duty stream and status
  logic             walk_start;
  logic             walk_busy;
  logic             duty_valid;
  logic [10:0]      duty_emitter;
  logic [9:0]       duty;
  logic             frame_done;
  logic             sync_restart;
  logic             conflict_stall;
  logic             list_error;

  // event memories, index is the frame
  logic [1:0]       evr_en;
  logic [1:0]       evr_we;
  logic [1:0][9:0]  evr_addr;
  logic [1:0][63:0] evr_wdata;
  logic [1:0][63:0] evr_wmask;
  logic [1:0][63:0] evr_rdata;
  logic [1:0]       evf_en;
  logic [1:0]       evf_we;
  logic [1:0][9:0]  evf_addr;
  logic [1:0][63:0] evf_wdata;
  logic [1:0][63:0] evf_wmask;
  logic [1:0][63:0] evf_rdata;

  // playback status
  logic             frame_ready;
  logic [1:0]       ready_flags;
  logic             playing_b;
  logic             playing_any;
  logic             dark;
  logic             frame_switch;

  // activity
  logic [11:0]      memory_access;
  logic             emitter_placed;
  logic [3:0]       event_reads;

  assign sram_hold = test_mode & scan_en;

  // --------------------------------------------------------------------------
  // Resets
  // --------------------------------------------------------------------------

  reset_ctrl u_resets (
    .clk        (clk),
    .beam_clk   (beam_clk),
    .rst_n      (rst_n),
    .test_mode  (test_mode),
    .rx_reset   (rx_reset),
    .core_reset (core_reset),
    .core_rst_n (core_rst_n),
    .pipe_rst_n (pipe_rst_n),
    .fb_rst_n   (fb_rst_n),
    .beam_rst_n (beam_rst_n)
  );

  // --------------------------------------------------------------------------
  // Control
  // --------------------------------------------------------------------------

  // The SPI slave takes rst_n from the pad without a synchronizer, because
  // spi_sclk is stopped while the chip is in reset.
  spi_slave u_spi (
    .spi_sclk    (spi_sclk),
    .spi_cs_n    (spi_cs_n),
    .spi_mosi    (spi_mosi),
    .spi_miso    (spi_miso),
    .rst_n       (rst_n),
    .test_mode   (test_mode),
    .request     (spi_request),
    .read        (spi_read),
    .space       (spi_space),
    .address     (spi_address),
    .wdata       (spi_wdata),
    .acknowledge (spi_acknowledge),
    .rdata       (spi_rdata)
  );

  assign memory_access  = {evf_en[1], evr_en[1], evf_en[0], evr_en[0], gain_en, lst_en, fb_en};
  assign emitter_placed = |(evf_en & evf_we);
  assign event_reads    = {evf_en & ~evf_we, evr_en & ~evr_we};

  regs u_regs (
    .clk             (clk),
    .core_rst_n      (core_rst_n),
    .test_mode       (test_mode),
    .spi_request     (spi_request),
    .spi_read        (spi_read),
    .spi_space       (spi_space),
    .spi_address     (spi_address),
    .spi_wdata       (spi_wdata),
    .spi_acknowledge (spi_acknowledge),
    .spi_rdata       (spi_rdata),
    .rx_en           (rx_en),
    .rx_reset        (rx_reset),
    .core_reset      (core_reset),
    .cap             (cap),
    .zone_temp       (zone_temp),
    .time_now        (time_now),
    .host_req        (host_req),
    .host_we         (host_we),
    .host_space      (host_space),
    .host_addr       (host_addr),
    .host_wdata      (host_wdata),
    .host_done       (host_done),
    .host_rdata      (host_rdata),
    .ready_flags     (ready_flags),
    .playing_b       (playing_b),
    .playing_any     (playing_any),
    .walk_busy       (walk_busy),
    .frame_done      (frame_done),
    .sync_restart    (sync_restart),
    .conflict_stall  (conflict_stall),
    .dark            (dark),
    .list_error      (list_error),
    .frame_switch    (frame_switch),
    .frame_ready     (frame_ready),
    .memory_access   (memory_access),
    .duty_valid      (duty_valid),
    .emitter_placed  (emitter_placed),
    .event_reads     (event_reads)
  );

  // --------------------------------------------------------------------------
  // Pixel path
  // --------------------------------------------------------------------------

  pixel_path u_pixel (
    .clk            (clk),
    .pipe_rst_n     (pipe_rst_n),
    .fb_rst_n       (fb_rst_n),
    .beam_clk       (beam_clk),
    .beam_rst_n     (beam_rst_n),
    .rx_en          (rx_en),
    .beam_sync      (beam_sync),
    .beam_data      (beam_data),
    .fb_en          (fb_en),
    .fb_we          (fb_we),
    .fb_addr        (fb_addr),
    .fb_wdata       (fb_wdata),
    .fb_rdata       (fb_rdata),
    .lst_en         (lst_en),
    .lst_we         (lst_we),
    .lst_addr       (lst_addr),
    .lst_wdata      (lst_wdata),
    .lst_rdata      (lst_rdata),
    .gain_en        (gain_en),
    .gain_we        (gain_we),
    .gain_addr      (gain_addr),
    .gain_wdata     (gain_wdata),
    .gain_rdata     (gain_rdata),
    .host_req       (host_req),
    .host_we        (host_we),
    .host_space     (host_space),
    .host_addr      (host_addr),
    .host_wdata     (host_wdata),
    .host_done      (host_done),
    .host_rdata     (host_rdata),
    .zone_temp      (zone_temp),
    .walk_start     (walk_start),
    .walk_busy      (walk_busy),
    .duty_valid     (duty_valid),
    .duty_emitter   (duty_emitter),
    .duty           (duty),
    .frame_done     (frame_done),
    .sync_restart   (sync_restart),
    .conflict_stall (conflict_stall),
    .list_error     (list_error)
  );

  // --------------------------------------------------------------------------
  // Edge path
  // --------------------------------------------------------------------------

  edge_path u_edge (
    .clk          (clk),
    .core_rst_n   (core_rst_n),
    .pipe_rst_n   (pipe_rst_n),
    .walk_start   (walk_start),
    .duty_valid   (duty_valid),
    .duty_emitter (duty_emitter),
    .duty         (duty),
    .cap          (cap),
    .time_now     (time_now),
    .evr_en       (evr_en),
    .evr_we       (evr_we),
    .evr_addr     (evr_addr),
    .evr_wdata    (evr_wdata),
    .evr_wmask    (evr_wmask),
    .evr_rdata    (evr_rdata),
    .evf_en       (evf_en),
    .evf_we       (evf_we),
    .evf_addr     (evf_addr),
    .evf_wdata    (evf_wdata),
    .evf_wmask    (evf_wmask),
    .evf_rdata    (evf_rdata),
    .drv_data     (drv_data),
    .drv_sync     (drv_sync),
    .drv_latch    (drv_latch),
    .frame_ready  (frame_ready),
    .ready_flags  (ready_flags),
    .playing_b    (playing_b),
    .playing_any  (playing_any),
    .dark         (dark),
    .frame_switch (frame_switch)
  );

  // --------------------------------------------------------------------------
  // Frame buffer
  // --------------------------------------------------------------------------

  sram_512x64 u_fb0 (
    .clk   (clk),
    .hold  (sram_hold),
    .en    (fb_en[0]),
    .we    (fb_we[0]),
    .addr  (fb_addr[0]),
    .wdata (fb_wdata[0]),
    .wmask (FULL_MASK),
    .rdata (fb_rdata[0])
  );

  sram_512x64 u_fb1 (
    .clk   (clk),
    .hold  (sram_hold),
    .en    (fb_en[1]),
    .we    (fb_we[1]),
    .addr  (fb_addr[1]),
    .wdata (fb_wdata[1]),
    .wmask (FULL_MASK),
    .rdata (fb_rdata[1])
  );

  sram_512x64 u_fb2 (
    .clk   (clk),
    .hold  (sram_hold),
    .en    (fb_en[2]),
    .we    (fb_we[2]),
    .addr  (fb_addr[2]),
    .wdata (fb_wdata[2]),
    .wmask (FULL_MASK),
    .rdata (fb_rdata[2])
  );

  sram_512x64 u_fb3 (
    .clk   (clk),
    .hold  (sram_hold),
    .en    (fb_en[3]),
    .we    (fb_we[3]),
    .addr  (fb_addr[3]),
    .wdata (fb_wdata[3]),
    .wmask (FULL_MASK),
    .rdata (fb_rdata[3])
  );

  // --------------------------------------------------------------------------
  // List and gain tables
  // --------------------------------------------------------------------------

  sram_1024x64 u_lst0 (
    .clk   (clk),
    .hold  (sram_hold),
    .en    (lst_en[0]),
    .we    (lst_we),
    .addr  (lst_addr),
    .wdata (lst_wdata),
    .wmask (FULL_MASK),
    .rdata (lst_rdata[0])
  );

  sram_1024x64 u_lst1 (
    .clk   (clk),
    .hold  (sram_hold),
    .en    (lst_en[1]),
    .we    (lst_we),
    .addr  (lst_addr),
    .wdata (lst_wdata),
    .wmask (FULL_MASK),
    .rdata (lst_rdata[1])
  );

  sram_1024x64 u_lst2 (
    .clk   (clk),
    .hold  (sram_hold),
    .en    (lst_en[2]),
    .we    (lst_we),
    .addr  (lst_addr),
    .wdata (lst_wdata),
    .wmask (FULL_MASK),
    .rdata (lst_rdata[2])
  );

  sram_1024x64 u_gain (
    .clk   (clk),
    .hold  (sram_hold),
    .en    (gain_en),
    .we    (gain_we),
    .addr  (gain_addr),
    .wdata (gain_wdata),
    .wmask (FULL_MASK),
    .rdata (gain_rdata)
  );

  // --------------------------------------------------------------------------
  // Event memories
  // --------------------------------------------------------------------------

  sram_1024x64 u_evr0 (
    .clk   (clk),
    .hold  (sram_hold),
    .en    (evr_en[0]),
    .we    (evr_we[0]),
    .addr  (evr_addr[0]),
    .wdata (evr_wdata[0]),
    .wmask (evr_wmask[0]),
    .rdata (evr_rdata[0])
  );

  sram_1024x64 u_evf0 (
    .clk   (clk),
    .hold  (sram_hold),
    .en    (evf_en[0]),
    .we    (evf_we[0]),
    .addr  (evf_addr[0]),
    .wdata (evf_wdata[0]),
    .wmask (evf_wmask[0]),
    .rdata (evf_rdata[0])
  );

  sram_1024x64 u_evr1 (
    .clk   (clk),
    .hold  (sram_hold),
    .en    (evr_en[1]),
    .we    (evr_we[1]),
    .addr  (evr_addr[1]),
    .wdata (evr_wdata[1]),
    .wmask (evr_wmask[1]),
    .rdata (evr_rdata[1])
  );

  sram_1024x64 u_evf1 (
    .clk   (clk),
    .hold  (sram_hold),
    .en    (evf_en[1]),
    .we    (evf_we[1]),
    .addr  (evf_addr[1]),
    .wdata (evf_wdata[1]),
    .wmask (evf_wmask[1]),
    .rdata (evf_rdata[1])
  );

endmodule
