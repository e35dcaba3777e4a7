// ============================================================================
// pixel_path.sv -- beam frames to emitter duties
// ============================================================================

module pixel_path (
  input  logic              clk,
  input  logic              pipe_rst_n,
  input  logic              fb_rst_n,
  input  logic              beam_clk,
  input  logic              beam_rst_n,
  input  logic              rx_en,
  input  logic              beam_sync,
  input  logic [7:0]        beam_data,
  output logic [3:0]        fb_en,
  output logic [3:0]        fb_we,
  output logic [3:0][8:0]   fb_addr,
  output logic [3:0][63:0]  fb_wdata,
  input  logic [3:0][63:0]  fb_rdata,
  output logic [2:0]        lst_en,
  output logic              lst_we,
  output logic [9:0]        lst_addr,
  output logic [63:0]       lst_wdata,
  input  logic [2:0][63:0]  lst_rdata,
  output logic              gain_en,
  output logic              gain_we,
  output logic [9:0]        gain_addr,
  output logic [63:0]       gain_wdata,
  input  logic [63:0]       gain_rdata,
  input  logic              host_req,
  input  logic              host_we,
  input  logic [1:0]        host_space,
  input  logic [15:0]       host_addr,
  input  logic [63:0]       host_wdata,
  output logic              host_done,
  output logic [63:0]       host_rdata,
  input  logic [15:0][7:0]  zone_temp,
  output logic              walk_start,
  output logic              walk_busy,
  output logic              duty_valid,
  output logic [10:0]       duty_emitter,
  output logic [9:0]        duty,
  output logic              frame_done,
  output logic              sync_restart,
  output logic              conflict_stall,
  output logic              list_error
);

  localparam logic [1:0]  SPACE_LIST  = 2'd1;
  localparam logic [1:0]  SPACE_GAIN  = 2'd2;
  localparam logic [15:0] LIST_WORDS  = 16'd3072;
  localparam logic [15:0] GAIN_WORDS  = 16'd1024;

  logic             push;
  logic [65:0]      push_data;
  logic             restart_toggle;
  logic             fifo_pop;
  logic             fifo_empty;
  logic [65:0]      fifo_data;

  logic             fb_stall;
  logic [3:0]       write_en;
  logic [8:0]       write_addr;
  logic [63:0]      write_data;
  logic             read_half;
  logic [3:0]       fb_rd_en;
  logic [3:0][8:0]  fb_rd_addr;

  logic             list_busy;
  logic [2:0]       lst_rd_en;
  logic [9:0]       lst_rd_addr;
  logic             gain_busy;
  logic             gain_rd_en;
  logic [9:0]       gain_rd_addr;

  logic             result_take;
  logic             result_valid;
  logic [9:0]       result_luma;
  logic             result_odd;
  logic             walk_end;

  // --------------------------------------------------------------------------
  // Beam receiver
  // --------------------------------------------------------------------------

  beam_rx u_rx (
    .beam_clk       (beam_clk),
    .beam_rst_n     (beam_rst_n),
    .rx_en          (rx_en),
    .beam_sync      (beam_sync),
    .beam_data      (beam_data),
    .push           (push),
    .push_data      (push_data),
    .restart_toggle (restart_toggle)
  );

  beam_fifo u_fifo (
    .wr_clk   (beam_clk),
    .wr_rst_n (beam_rst_n),
    .wr_push  (push),
    .wr_data  (push_data),
    .rd_clk   (clk),
    .rd_rst_n (fb_rst_n),
    .rd_pop   (fifo_pop),
    .rd_empty (fifo_empty),
    .rd_data  (fifo_data)
  );

  // --------------------------------------------------------------------------
  // Frame buffer
  // --------------------------------------------------------------------------

  fb_ctrl u_fb_ctrl (
    .clk            (clk),
    .fb_rst_n       (fb_rst_n),
    .pipe_rst_n     (pipe_rst_n),
    .fifo_empty     (fifo_empty),
    .fifo_data      (fifo_data),
    .fifo_pop       (fifo_pop),
    .restart_toggle (restart_toggle),
    .write_next     (fb_stall),
    .write_en       (write_en),
    .write_addr     (write_addr),
    .write_data     (write_data),
    .read_half      (read_half),
    .frame_done     (frame_done),
    .sync_restart   (sync_restart)
  );

  // The lanes issue no read in a write cycle, so the ports are merged by OR.
  always_comb begin
    for (int b = 0; b < 4; b++) begin
      fb_en[b]    = write_en[b] | fb_rd_en[b];
      fb_we[b]    = write_en[b];
      fb_addr[b]  = write_en[b] ? write_addr : fb_rd_addr[b];
      fb_wdata[b] = write_data;
    end
  end

  // --------------------------------------------------------------------------
  // Lanes and gain
  // --------------------------------------------------------------------------

  lanes u_lanes (
    .clk            (clk),
    .rst_n          (pipe_rst_n),
    .frame_done     (frame_done),
    .read_half      (read_half),
    .walk_end       (walk_end),
    .walk_start     (walk_start),
    .walk_busy      (walk_busy),
    .fb_stall       (fb_stall),
    .fb_rd_en       (fb_rd_en),
    .fb_rd_addr     (fb_rd_addr),
    .fb_rdata       (fb_rdata),
    .list_busy      (list_busy),
    .lst_rd_en      (lst_rd_en),
    .lst_rd_addr    (lst_rd_addr),
    .lst_rdata      (lst_rdata),
    .result_take    (result_take),
    .result_valid   (result_valid),
    .result_luma    (result_luma),
    .result_odd     (result_odd),
    .conflict_stall (conflict_stall),
    .list_error     (list_error)
  );

  gain u_gain (
    .clk            (clk),
    .rst_n          (pipe_rst_n),
    .walk_start     (walk_start),
    .walk_busy      (walk_busy),
    .zone_temp      (zone_temp),
    .gain_busy      (gain_busy),
    .gain_rd_en     (gain_rd_en),
    .gain_rd_addr   (gain_rd_addr),
    .gain_rdata     (gain_rdata),
    .result_valid   (result_valid),
    .result_luma    (result_luma),
    .result_odd     (result_odd),
    .result_take    (result_take),
    .duty_valid     (duty_valid),
    .duty_emitter   (duty_emitter),
    .duty           (duty),
    .walk_end       (walk_end)
  );

  // --------------------------------------------------------------------------
  // Host table port
  // --------------------------------------------------------------------------

  logic        host_list;
  logic        host_gain;
  logic [1:0]  host_done_pipe;
  logic [1:0]  host_read_pipe;
  logic [1:0]  host_list_pipe;
  logic [1:0]  host_gain_pipe;
  logic [3:0]  host_bank_pipe;
  logic [63:0] host_read_data;

  // Access in the request cycle
  assign host_list = (host_space == SPACE_LIST) & (host_addr < LIST_WORDS);
  assign host_gain = (host_space == SPACE_GAIN) & (host_addr < GAIN_WORDS);
  assign list_busy = host_req & host_list;
  assign gain_busy = host_req & host_gain;

  // Table ports
  always_comb begin
    for (int m = 0; m < 3; m++) begin
      lst_en[m] = lst_rd_en[m] | (list_busy & (host_addr[11:10] == 2'(m)));
    end
  end

  assign lst_we     = list_busy & host_we;
  assign lst_addr   = list_busy ? host_addr[9:0] : lst_rd_addr;
  assign lst_wdata  = host_wdata;
  assign gain_en    = gain_rd_en | gain_busy;
  assign gain_we    = gain_busy & host_we;
  assign gain_addr  = gain_busy ? host_addr[9:0] : gain_rd_addr;
  assign gain_wdata = host_wdata;

  // Read return
  always_comb begin
    if (host_list_pipe[1]) begin
      host_read_data = lst_rdata[host_bank_pipe[3:2]];
    end else if (host_gain_pipe[1]) begin
      host_read_data = gain_rdata;
    end else begin
      host_read_data = 64'd0;
    end
  end

  // These stages have no reset, so an access is answered even while the pipeline
  // reset, which trails CTRL.CORE_RESET by a cycle, holds the lanes. The request
  // is 0 during the chip reset and flushes them.
  always_ff @(posedge clk) begin
    host_done_pipe <= {host_done_pipe[0], host_req};
    host_read_pipe <= {host_read_pipe[0], host_req & ~host_we};
    host_list_pipe <= {host_list_pipe[0], host_list};
    host_gain_pipe <= {host_gain_pipe[0], host_gain};
    host_bank_pipe <= {host_bank_pipe[1:0], host_addr[11:10]};
    host_done      <= host_done_pipe[1];
    if (host_read_pipe[1]) begin
      host_rdata <= host_read_data;
    end
  end

endmodule
