// ============================================================================
// brambling.sv -- chip top with pad ring and test clocking
// ============================================================================

module brambling (
  input  wire        clk,
  input  wire        rst_n,
  input  wire        test_mode,
  input  wire        scan_en,
  input  wire        beam_clk,
  input  wire        beam_sync,
  input  wire [7:0]  beam_data,
  input  wire        spi_sclk,
  input  wire        spi_cs_n,
  input  wire        spi_mosi,
  output wire        spi_miso,
  output wire        drv_clk,
  output wire        drv_sync,
  output wire        drv_latch,
  output wire [31:0] drv_data
);

  // core side of the pads
  wire        pad_clk_in;
  wire        pad_rst_n_in;
  wire        pad_test_mode_in;
  wire        pad_scan_en_in;
  wire        pad_beam_clk_in;
  wire        pad_beam_sync_in;
  wire [7:0]  pad_beam_data_in;
  wire        pad_spi_sclk_in;
  wire        pad_spi_cs_n_in;
  wire        pad_spi_mosi_in;
  wire        core_spi_miso;
  wire        core_drv_sync;
  wire        core_drv_latch;
  wire [31:0] core_drv_data;

  // muxed clocks
  wire        beam_clk_muxed;
  wire        spi_sclk_muxed;

  // --------------------------------------------------------------------------
  // Test clocking
  // --------------------------------------------------------------------------

  clock_mux u_beam_clock_mux (
    .clk0    (pad_beam_clk_in),
    .clk1    (pad_clk_in),
    .select  (pad_test_mode_in),
    .clk_out (beam_clk_muxed)
  );

  clock_mux u_spi_clock_mux (
    .clk0    (pad_spi_sclk_in),
    .clk1    (pad_clk_in),
    .select  (pad_test_mode_in),
    .clk_out (spi_sclk_muxed)
  );

  // --------------------------------------------------------------------------
  // Core
  // --------------------------------------------------------------------------

  brambling_core u_core (
    .clk       (pad_clk_in),
    .rst_n     (pad_rst_n_in),
    .test_mode (pad_test_mode_in),
    .scan_en   (pad_scan_en_in),
    .beam_clk  (beam_clk_muxed),
    .beam_sync (pad_beam_sync_in),
    .beam_data (pad_beam_data_in),
    .spi_sclk  (spi_sclk_muxed),
    .spi_cs_n  (pad_spi_cs_n_in),
    .spi_mosi  (pad_spi_mosi_in),
    .spi_miso  (core_spi_miso),
    .drv_sync  (core_drv_sync),
    .drv_latch (core_drv_latch),
    .drv_data  (core_drv_data)
  );

  // --------------------------------------------------------------------------
  // Input pads
  // --------------------------------------------------------------------------

  (* keep *)
  sg13g2_IOPadIn pad_clk (
    .pad (clk),
    .p2c (pad_clk_in)
  );

  (* keep *)
  sg13g2_IOPadIn pad_rst_n (
    .pad (rst_n),
    .p2c (pad_rst_n_in)
  );

  (* keep *)
  sg13g2_IOPadIn pad_test_mode (
    .pad (test_mode),
    .p2c (pad_test_mode_in)
  );

  (* keep *)
  sg13g2_IOPadIn pad_scan_en (
    .pad (scan_en),
    .p2c (pad_scan_en_in)
  );

  (* keep *)
  sg13g2_IOPadIn pad_beam_clk (
    .pad (beam_clk),
    .p2c (pad_beam_clk_in)
  );

  (* keep *)
  sg13g2_IOPadIn pad_beam_sync (
    .pad (beam_sync),
    .p2c (pad_beam_sync_in)
  );

  (* keep *)
  sg13g2_IOPadIn pad_beam_data_0 (
    .pad (beam_data[0]),
    .p2c (pad_beam_data_in[0])
  );

  (* keep *)
  sg13g2_IOPadIn pad_beam_data_1 (
    .pad (beam_data[1]),
    .p2c (pad_beam_data_in[1])
  );

  (* keep *)
  sg13g2_IOPadIn pad_beam_data_2 (
    .pad (beam_data[2]),
    .p2c (pad_beam_data_in[2])
  );

  (* keep *)
  sg13g2_IOPadIn pad_beam_data_3 (
    .pad (beam_data[3]),
    .p2c (pad_beam_data_in[3])
  );

  (* keep *)
  sg13g2_IOPadIn pad_beam_data_4 (
    .pad (beam_data[4]),
    .p2c (pad_beam_data_in[4])
  );

  (* keep *)
  sg13g2_IOPadIn pad_beam_data_5 (
    .pad (beam_data[5]),
    .p2c (pad_beam_data_in[5])
  );

  (* keep *)
  sg13g2_IOPadIn pad_beam_data_6 (
    .pad (beam_data[6]),
    .p2c (pad_beam_data_in[6])
  );

  (* keep *)
  sg13g2_IOPadIn pad_beam_data_7 (
    .pad (beam_data[7]),
    .p2c (pad_beam_data_in[7])
  );

  (* keep *)
  sg13g2_IOPadIn pad_spi_sclk (
    .pad (spi_sclk),
    .p2c (pad_spi_sclk_in)
  );

  (* keep *)
  sg13g2_IOPadIn pad_spi_cs_n (
    .pad (spi_cs_n),
    .p2c (pad_spi_cs_n_in)
  );

  (* keep *)
  sg13g2_IOPadIn pad_spi_mosi (
    .pad (spi_mosi),
    .p2c (pad_spi_mosi_in)
  );

  // --------------------------------------------------------------------------
  // Output pads
  // --------------------------------------------------------------------------

  (* keep *)
  sg13g2_IOPadOut16mA pad_spi_miso (
    .pad (spi_miso),
    .c2p (core_spi_miso)
  );

  // The forwarded clock leaves through the same pad type as the link data, so
  // the drivers see matched pad delays.
  (* keep *)
  sg13g2_IOPadOut30mA pad_drv_clk (
    .pad (drv_clk),
    .c2p (pad_clk_in)
  );

  (* keep *)
  sg13g2_IOPadOut30mA pad_drv_sync (
    .pad (drv_sync),
    .c2p (core_drv_sync)
  );

  (* keep *)
  sg13g2_IOPadOut30mA pad_drv_latch (
    .pad (drv_latch),
    .c2p (core_drv_latch)
  );

  (* keep *)
  sg13g2_IOPadOut30mA pad_drv_data_0 (
    .pad (drv_data[0]),
    .c2p (core_drv_data[0])
  );

  (* keep *)
  sg13g2_IOPadOut30mA pad_drv_data_1 (
    .pad (drv_data[1]),
    .c2p (core_drv_data[1])
  );

  (* keep *)
  sg13g2_IOPadOut30mA pad_drv_data_2 (
    .pad (drv_data[2]),
    .c2p (core_drv_data[2])
  );

  (* keep *)
  sg13g2_IOPadOut30mA pad_drv_data_3 (
    .pad (drv_data[3]),
    .c2p (core_drv_data[3])
  );

  (* keep *)
  sg13g2_IOPadOut30mA pad_drv_data_4 (
    .pad (drv_data[4]),
    .c2p (core_drv_data[4])
  );

  (* keep *)
  sg13g2_IOPadOut30mA pad_drv_data_5 (
    .pad (drv_data[5]),
    .c2p (core_drv_data[5])
  );

  (* keep *)
  sg13g2_IOPadOut30mA pad_drv_data_6 (
    .pad (drv_data[6]),
    .c2p (core_drv_data[6])
  );

  (* keep *)
  sg13g2_IOPadOut30mA pad_drv_data_7 (
    .pad (drv_data[7]),
    .c2p (core_drv_data[7])
  );

  (* keep *)
  sg13g2_IOPadOut30mA pad_drv_data_8 (
    .pad (drv_data[8]),
    .c2p (core_drv_data[8])
  );

  (* keep *)
  sg13g2_IOPadOut30mA pad_drv_data_9 (
    .pad (drv_data[9]),
    .c2p (core_drv_data[9])
  );

  (* keep *)
  sg13g2_IOPadOut30mA pad_drv_data_10 (
    .pad (drv_data[10]),
    .c2p (core_drv_data[10])
  );

  (* keep *)
  sg13g2_IOPadOut30mA pad_drv_data_11 (
    .pad (drv_data[11]),
    .c2p (core_drv_data[11])
  );

  (* keep *)
  sg13g2_IOPadOut30mA pad_drv_data_12 (
    .pad (drv_data[12]),
    .c2p (core_drv_data[12])
  );

  (* keep *)
  sg13g2_IOPadOut30mA pad_drv_data_13 (
    .pad (drv_data[13]),
    .c2p (core_drv_data[13])
  );

  (* keep *)
  sg13g2_IOPadOut30mA pad_drv_data_14 (
    .pad (drv_data[14]),
    .c2p (core_drv_data[14])
  );

  (* keep *)
  sg13g2_IOPadOut30mA pad_drv_data_15 (
    .pad (drv_data[15]),
    .c2p (core_drv_data[15])
  );

  (* keep *)
  sg13g2_IOPadOut30mA pad_drv_data_16 (
    .pad (drv_data[16]),
    .c2p (core_drv_data[16])
  );

  (* keep *)
  sg13g2_IOPadOut30mA pad_drv_data_17 (
    .pad (drv_data[17]),
    .c2p (core_drv_data[17])
  );

  (* keep *)
  sg13g2_IOPadOut30mA pad_drv_data_18 (
    .pad (drv_data[18]),
    .c2p (core_drv_data[18])
  );

  (* keep *)
  sg13g2_IOPadOut30mA pad_drv_data_19 (
    .pad (drv_data[19]),
    .c2p (core_drv_data[19])
  );

  (* keep *)
  sg13g2_IOPadOut30mA pad_drv_data_20 (
    .pad (drv_data[20]),
    .c2p (core_drv_data[20])
  );

  (* keep *)
  sg13g2_IOPadOut30mA pad_drv_data_21 (
    .pad (drv_data[21]),
    .c2p (core_drv_data[21])
  );

  (* keep *)
  sg13g2_IOPadOut30mA pad_drv_data_22 (
    .pad (drv_data[22]),
    .c2p (core_drv_data[22])
  );

  (* keep *)
  sg13g2_IOPadOut30mA pad_drv_data_23 (
    .pad (drv_data[23]),
    .c2p (core_drv_data[23])
  );

  (* keep *)
  sg13g2_IOPadOut30mA pad_drv_data_24 (
    .pad (drv_data[24]),
    .c2p (core_drv_data[24])
  );

  (* keep *)
  sg13g2_IOPadOut30mA pad_drv_data_25 (
    .pad (drv_data[25]),
    .c2p (core_drv_data[25])
  );

  (* keep *)
  sg13g2_IOPadOut30mA pad_drv_data_26 (
    .pad (drv_data[26]),
    .c2p (core_drv_data[26])
  );

  (* keep *)
  sg13g2_IOPadOut30mA pad_drv_data_27 (
    .pad (drv_data[27]),
    .c2p (core_drv_data[27])
  );

  (* keep *)
  sg13g2_IOPadOut30mA pad_drv_data_28 (
    .pad (drv_data[28]),
    .c2p (core_drv_data[28])
  );

  (* keep *)
  sg13g2_IOPadOut30mA pad_drv_data_29 (
    .pad (drv_data[29]),
    .c2p (core_drv_data[29])
  );

  (* keep *)
  sg13g2_IOPadOut30mA pad_drv_data_30 (
    .pad (drv_data[30]),
    .c2p (core_drv_data[30])
  );

  (* keep *)
  sg13g2_IOPadOut30mA pad_drv_data_31 (
    .pad (drv_data[31]),
    .c2p (core_drv_data[31])
  );

  // --------------------------------------------------------------------------
  // Supply pads
  // --------------------------------------------------------------------------

  (* keep *)
  sg13g2_IOPadVdd pad_vdd_0 ();

  (* keep *)
  sg13g2_IOPadVdd pad_vdd_1 ();

  (* keep *)
  sg13g2_IOPadVdd pad_vdd_2 ();

  (* keep *)
  sg13g2_IOPadVdd pad_vdd_3 ();

  (* keep *)
  sg13g2_IOPadVdd pad_vdd_4 ();

  (* keep *)
  sg13g2_IOPadVss pad_vss_0 ();

  (* keep *)
  sg13g2_IOPadVss pad_vss_1 ();

  (* keep *)
  sg13g2_IOPadVss pad_vss_2 ();

  (* keep *)
  sg13g2_IOPadVss pad_vss_3 ();

  (* keep *)
  sg13g2_IOPadVss pad_vss_4 ();

  (* keep *)
  sg13g2_IOPadIOVdd pad_iovdd_0 ();

  (* keep *)
  sg13g2_IOPadIOVdd pad_iovdd_1 ();

  (* keep *)
  sg13g2_IOPadIOVdd pad_iovdd_2 ();

  (* keep *)
  sg13g2_IOPadIOVdd pad_iovdd_3 ();

  (* keep *)
  sg13g2_IOPadIOVdd pad_iovdd_4 ();

  (* keep *)
  sg13g2_IOPadIOVss pad_iovss_0 ();

  (* keep *)
  sg13g2_IOPadIOVss pad_iovss_1 ();

  (* keep *)
  sg13g2_IOPadIOVss pad_iovss_2 ();

  (* keep *)
  sg13g2_IOPadIOVss pad_iovss_3 ();

  (* keep *)
  sg13g2_IOPadIOVss pad_iovss_4 ();

endmodule
