// Pad ring of the chip around the core.
module nacre_top (
  input  wire        vin_pclk,
  input  wire        vin_lval,
  input  wire        vin_fval,
  input  wire [13:0] vin_data,
  output wire        vout_clk,
  output wire        vout_de,
  output wire        vout_lval,
  output wire        vout_fval,
  output wire [7:0]  vout_data,
  input  wire        spi_sclk,
  input  wire        spi_cs_n,
  input  wire        spi_mosi,
  output wire        spi_miso,
  input  wire        scan_en,
  input  wire        test_mode,
  input  wire        clk,
  input  wire        rst_n,
  output wire        stat_irq
);

  // CORE SIDE NETS
  wire        vin_pclk_core;
  wire        vin_lval_core;
  wire        vin_fval_core;
  wire [13:0] vin_data_core;
  wire        vout_clk_core;
  wire        vout_de_core;
  wire        vout_lval_core;
  wire        vout_fval_core;
  wire [7:0]  vout_data_core;
  wire        spi_sclk_core;
  wire        spi_cs_n_core;
  wire        spi_mosi_core;
  wire        spi_miso_core;
  wire        scan_en_core;
  wire        test_mode_core;
  wire        clk_core;
  wire        rst_n_core;
  wire        stat_irq_core;

  // WEST PADS
  nacre_pad_in  pad_vin_pclk (.pad (vin_pclk), .core (vin_pclk_core));
  nacre_pad_in  pad_vin_lval (.pad (vin_lval), .core (vin_lval_core));
  nacre_pad_in  pad_vin_fval (.pad (vin_fval), .core (vin_fval_core));
  nacre_pad_in  pad_vin_data_0 (.pad (vin_data[0]), .core (vin_data_core[0]));
  nacre_pad_in  pad_vin_data_1 (.pad (vin_data[1]), .core (vin_data_core[1]));
  nacre_pad_in  pad_vin_data_2 (.pad (vin_data[2]), .core (vin_data_core[2]));
  nacre_pad_in  pad_vin_data_3 (.pad (vin_data[3]), .core (vin_data_core[3]));
  nacre_pad_in  pad_vin_data_4 (.pad (vin_data[4]), .core (vin_data_core[4]));
  nacre_pad_in  pad_vin_data_5 (.pad (vin_data[5]), .core (vin_data_core[5]));
  nacre_pad_in  pad_vin_data_6 (.pad (vin_data[6]), .core (vin_data_core[6]));
  nacre_pad_in  pad_vin_data_7 (.pad (vin_data[7]), .core (vin_data_core[7]));
  nacre_pad_in  pad_vin_data_8 (.pad (vin_data[8]), .core (vin_data_core[8]));
  nacre_pad_in  pad_vin_data_9 (.pad (vin_data[9]), .core (vin_data_core[9]));
  nacre_pad_in  pad_vin_data_10 (.pad (vin_data[10]), .core (vin_data_core[10]));
  nacre_pad_in  pad_vin_data_11 (.pad (vin_data[11]), .core (vin_data_core[11]));
  nacre_pad_in  pad_vin_data_12 (.pad (vin_data[12]), .core (vin_data_core[12]));
  nacre_pad_in  pad_vin_data_13 (.pad (vin_data[13]), .core (vin_data_core[13]));

  // EAST PADS
  nacre_pad_out pad_vout_clk (.pad (vout_clk), .core (vout_clk_core));
  nacre_pad_out pad_vout_de (.pad (vout_de), .core (vout_de_core));
  nacre_pad_out pad_vout_lval (.pad (vout_lval), .core (vout_lval_core));
  nacre_pad_out pad_vout_fval (.pad (vout_fval), .core (vout_fval_core));
  nacre_pad_out pad_vout_data_0 (.pad (vout_data[0]), .core (vout_data_core[0]));
  nacre_pad_out pad_vout_data_1 (.pad (vout_data[1]), .core (vout_data_core[1]));
  nacre_pad_out pad_vout_data_2 (.pad (vout_data[2]), .core (vout_data_core[2]));
  nacre_pad_out pad_vout_data_3 (.pad (vout_data[3]), .core (vout_data_core[3]));
  nacre_pad_out pad_vout_data_4 (.pad (vout_data[4]), .core (vout_data_core[4]));
  nacre_pad_out pad_vout_data_5 (.pad (vout_data[5]), .core (vout_data_core[5]));
  nacre_pad_out pad_vout_data_6 (.pad (vout_data[6]), .core (vout_data_core[6]));
  nacre_pad_out pad_vout_data_7 (.pad (vout_data[7]), .core (vout_data_core[7]));
  (* keep *) nacre_pad_vdd pad_vdd_e0 ();
  (* keep *) nacre_pad_vss pad_vss_e0 ();
  (* keep *) nacre_pad_iovdd pad_iovdd_e0 ();
  (* keep *) nacre_pad_iovdd pad_iovdd_e1 ();
  (* keep *) nacre_pad_iovss pad_iovss_e0 ();

  // NORTH PADS
  nacre_pad_in  pad_spi_sclk (.pad (spi_sclk), .core (spi_sclk_core));
  nacre_pad_in  pad_spi_cs_n (.pad (spi_cs_n), .core (spi_cs_n_core));
  nacre_pad_in  pad_spi_mosi (.pad (spi_mosi), .core (spi_mosi_core));
  nacre_pad_out pad_spi_miso (.pad (spi_miso), .core (spi_miso_core));
  nacre_pad_in  pad_scan_en (.pad (scan_en), .core (scan_en_core));
  nacre_pad_in  pad_test_mode (.pad (test_mode), .core (test_mode_core));
  (* keep *) nacre_pad_vdd pad_vdd_n0 ();
  (* keep *) nacre_pad_vdd pad_vdd_n1 ();
  (* keep *) nacre_pad_vss pad_vss_n0 ();
  (* keep *) nacre_pad_vss pad_vss_n1 ();
  (* keep *) nacre_pad_iovdd pad_iovdd_n0 ();
  (* keep *) nacre_pad_iovdd pad_iovdd_n1 ();
  (* keep *) nacre_pad_iovdd pad_iovdd_n2 ();
  (* keep *) nacre_pad_iovss pad_iovss_n0 ();
  (* keep *) nacre_pad_iovss pad_iovss_n1 ();
  (* keep *) nacre_pad_iovss pad_iovss_n2 ();
  (* keep *) nacre_pad_iovss pad_iovss_n3 ();

  // SOUTH PADS
  nacre_pad_in  pad_clk (.pad (clk), .core (clk_core));
  nacre_pad_in  pad_rst_n (.pad (rst_n), .core (rst_n_core));
  nacre_pad_out pad_stat_irq (.pad (stat_irq), .core (stat_irq_core));
  (* keep *) nacre_pad_vdd pad_vdd_s0 ();
  (* keep *) nacre_pad_vdd pad_vdd_s1 ();
  (* keep *) nacre_pad_vss pad_vss_s0 ();
  (* keep *) nacre_pad_vss pad_vss_s1 ();
  (* keep *) nacre_pad_iovdd pad_iovdd_s0 ();
  (* keep *) nacre_pad_iovdd pad_iovdd_s1 ();
  (* keep *) nacre_pad_iovdd pad_iovdd_s2 ();
  (* keep *) nacre_pad_iovdd pad_iovdd_s3 ();
  (* keep *) nacre_pad_iovdd pad_iovdd_s4 ();
  (* keep *) nacre_pad_iovss pad_iovss_s0 ();
  (* keep *) nacre_pad_iovss pad_iovss_s1 ();
  (* keep *) nacre_pad_iovss pad_iovss_s2 ();
  (* keep *) nacre_pad_iovss pad_iovss_s3 ();
  (* keep *) nacre_pad_iovss pad_iovss_s4 ();

  // CORE
  nacre_core u_core (
    .clk       (clk_core),
    .rst_n     (rst_n_core),
    .vin_pclk  (vin_pclk_core),
    .vin_lval  (vin_lval_core),
    .vin_fval  (vin_fval_core),
    .vin_data  (vin_data_core),
    .vout_clk  (vout_clk_core),
    .vout_de   (vout_de_core),
    .vout_lval (vout_lval_core),
    .vout_fval (vout_fval_core),
    .vout_data (vout_data_core),
    .spi_sclk  (spi_sclk_core),
    .spi_cs_n  (spi_cs_n_core),
    .spi_mosi  (spi_mosi_core),
    .spi_miso  (spi_miso_core),
    .stat_irq  (stat_irq_core),
    .scan_en   (scan_en_core),
    .test_mode (test_mode_core)
  );

endmodule
