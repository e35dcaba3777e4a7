// ============================================================================
// edge_path.sv -- edge scheduler, playback and event-memory ports
// ============================================================================

module edge_path (
  input  logic               clk,
  input  logic               core_rst_n,
  input  logic               pipe_rst_n,

  input  logic               walk_start,
  input  logic               duty_valid,
  input  logic [10:0]        duty_emitter,
  input  logic [9:0]         duty,
  input  logic [7:0]         cap,
  input  logic [31:0]        time_now,

  output logic [1:0]         evr_en,
  output logic [1:0]         evr_we,
  output logic [1:0][9:0]    evr_addr,
  output logic [1:0][63:0]   evr_wdata,
  output logic [1:0][63:0]   evr_wmask,
  input  logic [1:0][63:0]   evr_rdata,

  output logic [1:0]         evf_en,
  output logic [1:0]         evf_we,
  output logic [1:0][9:0]    evf_addr,
  output logic [1:0][63:0]   evf_wdata,
  output logic [1:0][63:0]   evf_wmask,
  input  logic [1:0][63:0]   evf_rdata,

  output logic [31:0]        drv_data,
  output logic               drv_sync,
  output logic               drv_latch,

  output logic               frame_ready,
  output logic [1:0]         ready_flags,
  output logic               playing_b,
  output logic               playing_any,
  output logic               dark,
  output logic               frame_switch
);

  logic                  playing_next;
  logic                  playing_b_next;

  logic                  write_frame;
  logic                  rise_write;
  logic [9:0]            rise_addr;
  logic [15:0]           rise_event;
  logic [3:0]            rise_lane;
  logic                  fall_write;
  logic [9:0]            fall_addr;
  logic [15:0]           fall_event;
  logic [3:0]            fall_lane;
  logic [1:0][31:0][7:0] rise_count;
  logic [1:0][31:0][7:0] fall_count;

  logic [1:0]            read_rise;
  logic [1:0]            read_fall;
  logic [9:0]            read_addr;

  // TIME not used here
  logic                  unused_time;

  assign unused_time = ^time_now;

  // --------------------------------------------------------------------------
  // Scheduler
  // --------------------------------------------------------------------------

  scheduler u_scheduler (
    .clk            (clk),
    .core_rst_n     (core_rst_n),
    .pipe_rst_n     (pipe_rst_n),
    .walk_start     (walk_start),
    .duty_valid     (duty_valid),
    .duty_emitter   (duty_emitter),
    .duty           (duty),
    .cap            (cap),
    .playing_next   (playing_next),
    .playing_b_next (playing_b_next),
    .write_frame    (write_frame),
    .rise_write     (rise_write),
    .rise_addr      (rise_addr),
    .rise_event     (rise_event),
    .rise_lane      (rise_lane),
    .fall_write     (fall_write),
    .fall_addr      (fall_addr),
    .fall_event     (fall_event),
    .fall_lane      (fall_lane),
    .rise_count     (rise_count),
    .fall_count     (fall_count),
    .ready_flags    (ready_flags),
    .frame_ready    (frame_ready),
    .dark           (dark)
  );

  // --------------------------------------------------------------------------
  // Playback
  // --------------------------------------------------------------------------

  playback u_playback (
    .clk            (clk),
    .core_rst_n     (core_rst_n),
    .ready_flags    (ready_flags),
    .rise_count     (rise_count),
    .fall_count     (fall_count),
    .playing_next   (playing_next),
    .playing_b_next (playing_b_next),
    .playing_any    (playing_any),
    .playing_b      (playing_b),
    .frame_switch   (frame_switch),
    .read_rise      (read_rise),
    .read_fall      (read_fall),
    .read_addr      (read_addr),
    .rise_data      (evr_rdata),
    .fall_data      (evf_rdata),
    .drv_data       (drv_data),
    .drv_sync       (drv_sync),
    .drv_latch      (drv_latch)
  );

  // --------------------------------------------------------------------------
  // Event-memory ports
  // --------------------------------------------------------------------------

  // Playback reads only the frame it plays and the scheduler writes only the
  // other one, so the two never meet on a memory. A read still wins the port,
  // which keeps the driver link intact should they ever meet.
  logic [1:0] rise_store;
  logic [1:0] fall_store;

  assign rise_store = {rise_write & write_frame, rise_write & ~write_frame};
  assign fall_store = {fall_write & write_frame, fall_write & ~write_frame};

  for (genvar f = 0; f < 2; f++) begin : g_frame
    assign evr_en[f]    = read_rise[f] | rise_store[f];
    assign evr_we[f]    = rise_store[f] & ~read_rise[f];
    assign evr_addr[f]  = read_rise[f] ? read_addr : rise_addr;
    assign evr_wdata[f] = {4{rise_event}};
    assign evr_wmask[f] = {{16{rise_lane[3]}}, {16{rise_lane[2]}}, {16{rise_lane[1]}}, {16{rise_lane[0]}}};

    assign evf_en[f]    = read_fall[f] | fall_store[f];
    assign evf_we[f]    = fall_store[f] & ~read_fall[f];
    assign evf_addr[f]  = read_fall[f] ? read_addr : fall_addr;
    assign evf_wdata[f] = {4{fall_event}};
    assign evf_wmask[f] = {{16{fall_lane[3]}}, {16{fall_lane[2]}}, {16{fall_lane[1]}}, {16{fall_lane[0]}}};
  end

endmodule
