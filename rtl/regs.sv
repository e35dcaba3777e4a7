// ============================================================================
// regs.sv -- register file, counters and SPI request handling
// ============================================================================

module regs
  import brambling_pkg::*;
(
  input  logic             clk,
  input  logic             core_rst_n,
  input  logic             test_mode,

  input  logic             spi_request,
  input  logic             spi_read,
  input  logic [1:0]       spi_space,
  input  logic [15:0]      spi_address,
  input  logic [63:0]      spi_wdata,
  output logic             spi_acknowledge,
  output logic [63:0]      spi_rdata,

  output logic             rx_en,
  output logic             rx_reset,
  output logic             core_reset,
  output logic [7:0]       cap,
  output logic [15:0][7:0] zone_temp,
  output logic [31:0]      time_now,

  output logic             host_req,
  output logic             host_we,
  output logic [1:0]       host_space,
  output logic [15:0]      host_addr,
  output logic [63:0]      host_wdata,
  input  logic             host_done,
  input  logic [63:0]      host_rdata,

  input  logic [1:0]       ready_flags,
  input  logic             playing_b,
  input  logic             playing_any,
  input  logic             walk_busy,

  input  logic             frame_done,
  input  logic             sync_restart,
  input  logic             conflict_stall,
  input  logic             dark,
  input  logic             list_error,
  input  logic             frame_switch,
  input  logic             frame_ready,

  input  logic [11:0]      memory_access,
  input  logic             duty_valid,
  input  logic             emitter_placed,
  input  logic [3:0]       event_reads
);

  // --------------------------------------------------------------------------
  // Register map
  // --------------------------------------------------------------------------

  localparam logic [5:0] ADDR_ID         = 6'h00;
  localparam logic [5:0] ADDR_CTRL       = 6'h01;
  localparam logic [5:0] ADDR_CAP        = 6'h02;
  localparam logic [5:0] ADDR_STATUS     = 6'h03;
  localparam logic [5:0] ADDR_FRAMES     = 6'h04;
  localparam logic [5:0] ADDR_RESTARTS   = 6'h05;
  localparam logic [5:0] ADDR_STALLS     = 6'h06;
  localparam logic [5:0] ADDR_DARK       = 6'h07;
  localparam logic [5:0] ADDR_ERRORS     = 6'h08;
  localparam logic [5:0] ADDR_TIME       = 6'h09;
  localparam logic [5:0] ADDR_READY_TIME = 6'h0A;
  localparam logic [5:0] ADDR_SWITCHES   = 6'h0B;
  localparam logic [5:0] ADDR_ZONE_TEMP  = 6'h10;
  localparam logic [5:0] ADDR_ACTIVITY   = 6'h20;

  localparam logic [1:0] SPACE_REGISTERS = 2'd0;
  localparam logic [1:0] SPACE_LIST      = 2'd1;
  localparam logic [1:0] SPACE_GAIN      = 2'd2;

  localparam int EVENT_COUNTERS    = 6;
  localparam int ACTIVITY_COUNTERS = 16;

  localparam logic [31:0] ID_VALUE  = {16'h4252, 16'(EMITTERS)};
  localparam logic [7:0]  CAP_LOW   = 8'(CAP_MIN);
  localparam logic [7:0]  CAP_HIGH  = 8'(CAP_MAX);

  logic                         gate_open;
  logic                         request_level;
  logic                         request_last;
  logic                         request_new;
  logic                         request_start;
  logic                         request_clk;
  logic                         command_read;
  logic [1:0]                   command_space;
  logic [15:0]                  command_address;
  logic [63:0]                  command_data;
  logic                         register_space;
  logic                         table_space;
  logic                         register_address;
  logic                         register_write;
  logic                         register_read;
  logic                         table_dropped;
  logic                         rdata_load;
  logic                         rdata_clk;
  logic [31:0]                  register_value;

  logic                         ctrl_clk;
  logic                         cap_clk;
  logic [15:0]                  zone_clk;
  logic [2:0]                   ctrl;
  logic [7:0]                   cap_clamped;

  logic [EVENT_COUNTERS-1:0]    event_strobe;
  logic [EVENT_COUNTERS-1:0]    event_clk;
  logic [15:0]                  event_count [EVENT_COUNTERS];
  logic [ACTIVITY_COUNTERS-1:0] activity_strobe;
  logic [2:0]                   activity_step [ACTIVITY_COUNTERS];
  logic [ACTIVITY_COUNTERS-1:0] activity_clk;
  logic [31:0]                  activity_count [ACTIVITY_COUNTERS];
  logic [2:0]                   playback_reads;
  logic                         ready_time_clk;
  logic [31:0]                  ready_time;

  // The gates are held open during reset. Gated flops then take their reset
  // values on a clock edge even when a simulation starts with reset low.
  assign gate_open = test_mode | ~core_rst_n;

  // --------------------------------------------------------------------------
  // SPI request capture
  // --------------------------------------------------------------------------

  // The request synchronizer and its edge detector run without reset, so they
  // settle on the level of the SPI toggle during reset and never see a
  // request that was not sent.
  sync_2ff #(
    .WIDTH (1)
  ) u_request_sync (
    .clk   (clk),
    .rst_n (1'b1),
    .d     (spi_request),
    .q     (request_level)
  );

  always_ff @(posedge clk) begin
    request_last <= request_level;
  end

  assign request_new = request_level ^ request_last;

  always_ff @(posedge clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      request_start <= 1'b0;
    end else begin
      request_start <= request_new;
    end
  end

  // The SPI slave holds its command, address and data from the request
  // toggle onwards, so they are stable once the toggle has been synchronized.
  clock_gate u_request_gate (
    .clk         (clk),
    .enable      (request_new),
    .test_enable (gate_open),
    .gated_clk   (request_clk)
  );

  always_ff @(posedge request_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      command_read    <= 1'b0;
      command_space   <= '0;
      command_address <= '0;
      command_data    <= '0;
    end else begin
      command_read    <= spi_read;
      command_space   <= spi_space;
      command_address <= spi_address;
      command_data    <= spi_wdata;
    end
  end

  // --------------------------------------------------------------------------
  // Access decode
  // --------------------------------------------------------------------------

  assign register_space   = (command_space == SPACE_REGISTERS);
  assign table_space      = (command_space == SPACE_LIST) || (command_space == SPACE_GAIN);
  assign register_address = (command_address[15:6] == '0);

  assign register_write = request_start & ~command_read & register_space & register_address;
  assign register_read  = request_start & command_read & ~table_space;

  assign table_dropped = request_start & table_space & core_reset;

  assign host_req   = request_start & table_space & ~core_reset;
  assign host_we    = ~command_read;
  assign host_space = command_space;
  assign host_addr  = command_address;
  assign host_wdata = command_data;

  // --------------------------------------------------------------------------
  // Read data and acknowledge
  // --------------------------------------------------------------------------

  assign rdata_load = register_read | table_dropped | (host_done & command_read);

  clock_gate u_rdata_gate (
    .clk         (clk),
    .enable      (rdata_load),
    .test_enable (gate_open),
    .gated_clk   (rdata_clk)
  );

  always_ff @(posedge rdata_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      spi_rdata <= '0;
    end else if (host_done) begin
      spi_rdata <= host_rdata;
    end else if (table_dropped) begin
      spi_rdata <= '0;
    end else begin
      spi_rdata <= {32'd0, register_value};
    end
  end

  always_ff @(posedge clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      spi_acknowledge <= 1'b0;
    end else if ((request_start & ~table_space) | table_dropped | host_done) begin
      spi_acknowledge <= ~spi_acknowledge;
    end
  end

  // --------------------------------------------------------------------------
  // Writable registers
  // --------------------------------------------------------------------------

  always_comb begin
    cap_clamped = command_data[7:0];
    if (command_data[31:0] < 32'(CAP_MIN)) begin
      cap_clamped = CAP_LOW;
    end
    if (command_data[31:0] > 32'(CAP_MAX)) begin
      cap_clamped = CAP_HIGH;
    end
  end

  clock_gate u_ctrl_gate (
    .clk         (clk),
    .enable      (register_write && command_address[5:0] == ADDR_CTRL),
    .test_enable (gate_open),
    .gated_clk   (ctrl_clk)
  );

  always_ff @(posedge ctrl_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      ctrl <= '0;
    end else begin
      ctrl <= command_data[2:0];
    end
  end

  assign rx_en      = ctrl[0];
  assign rx_reset   = ctrl[1];
  assign core_reset = ctrl[2];

  clock_gate u_cap_gate (
    .clk         (clk),
    .enable      (register_write && command_address[5:0] == ADDR_CAP),
    .test_enable (gate_open),
    .gated_clk   (cap_clk)
  );

  always_ff @(posedge cap_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      cap <= CAP_LOW;
    end else begin
      cap <= cap_clamped;
    end
  end

  for (genvar z = 0; z < 16; z++) begin : g_zone
    logic [7:0] temperature;

    clock_gate u_zone_gate (
      .clk         (clk),
      .enable      (register_write && command_address[5:0] == ADDR_ZONE_TEMP + 6'(z)),
      .test_enable (gate_open),
      .gated_clk   (zone_clk[z])
    );

    always_ff @(posedge zone_clk[z] or negedge core_rst_n) begin
      if (!core_rst_n) begin
        temperature <= '0;
      end else begin
        temperature <= command_data[7:0];
      end
    end

    assign zone_temp[z] = temperature;
  end

  // --------------------------------------------------------------------------
  // Time stamps
  // --------------------------------------------------------------------------

  always_ff @(posedge clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      time_now <= '0;
    end else begin
      time_now <= time_now + 32'd1;
    end
  end

  clock_gate u_ready_time_gate (
    .clk         (clk),
    .enable      (frame_ready),
    .test_enable (gate_open),
    .gated_clk   (ready_time_clk)
  );

  always_ff @(posedge ready_time_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      ready_time <= '0;
    end else begin
      ready_time <= time_now;
    end
  end

  // --------------------------------------------------------------------------
  // Event and activity counters
  // --------------------------------------------------------------------------

  assign playback_reads = 3'(event_reads[0]) + 3'(event_reads[1])
                        + 3'(event_reads[2]) + 3'(event_reads[3]);

  // Strobes are retimed before they reach the counters. No unit logic then
  // meets an adder, and the counts trail the units by one cycle.
  always_ff @(posedge clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      event_strobe    <= '0;
      activity_strobe <= '0;
      for (int i = 0; i < ACTIVITY_COUNTERS; i++) begin
        activity_step[i] <= '0;
      end
    end else begin
      event_strobe      <= {frame_switch, list_error, dark, conflict_stall, sync_restart, frame_done};
      for (int m = 0; m < 12; m++) begin
        activity_step[m] <= 3'(memory_access[m]);
      end
      activity_step[12] <= 3'(walk_busy);
      activity_step[13] <= 3'(duty_valid);
      activity_step[14] <= 3'(emitter_placed);
      activity_step[15] <= playback_reads;
      activity_strobe   <= {(playback_reads != '0), emitter_placed, duty_valid, walk_busy, memory_access};
    end
  end

  for (genvar i = 0; i < EVENT_COUNTERS; i++) begin : g_event
    logic [15:0] count;

    clock_gate u_event_gate (
      .clk         (clk),
      .enable      (event_strobe[i]),
      .test_enable (gate_open),
      .gated_clk   (event_clk[i])
    );

    always_ff @(posedge event_clk[i] or negedge core_rst_n) begin
      if (!core_rst_n) begin
        count <= '0;
      end else begin
        count <= count + 16'd1;
      end
    end

    assign event_count[i] = count;
  end

  for (genvar i = 0; i < ACTIVITY_COUNTERS; i++) begin : g_activity
    logic [31:0] count;

    clock_gate u_activity_gate (
      .clk         (clk),
      .enable      (activity_strobe[i]),
      .test_enable (gate_open),
      .gated_clk   (activity_clk[i])
    );

    always_ff @(posedge activity_clk[i] or negedge core_rst_n) begin
      if (!core_rst_n) begin
        count <= '0;
      end else begin
        count <= count + 32'(activity_step[i]);
      end
    end

    assign activity_count[i] = count;
  end

  // --------------------------------------------------------------------------
  // Register read
  // --------------------------------------------------------------------------

  always_comb begin
    register_value = '0;
    if (register_space && register_address) begin
      case (command_address[5:0])
        ADDR_ID:         register_value = ID_VALUE;
        ADDR_CTRL:       register_value = 32'(ctrl);
        ADDR_CAP:        register_value = 32'(cap);
        ADDR_STATUS:     register_value = 32'({walk_busy, playing_any, playing_b, ready_flags});
        ADDR_FRAMES:     register_value = 32'(event_count[0]);
        ADDR_RESTARTS:   register_value = 32'(event_count[1]);
        ADDR_STALLS:     register_value = 32'(event_count[2]);
        ADDR_DARK:       register_value = 32'(event_count[3]);
        ADDR_ERRORS:     register_value = 32'(event_count[4]);
        ADDR_TIME:       register_value = time_now;
        ADDR_READY_TIME: register_value = ready_time;
        ADDR_SWITCHES:   register_value = 32'(event_count[5]);
        default:         register_value = '0;
      endcase
      if (command_address[5:4] == ADDR_ZONE_TEMP[5:4]) begin
        register_value = 32'(zone_temp[command_address[3:0]]);
      end
      if (command_address[5:4] == ADDR_ACTIVITY[5:4]) begin
        register_value = activity_count[command_address[3:0]];
      end
    end
  end

endmodule
