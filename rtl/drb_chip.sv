// Chip top: pad ring around drb_core
module drb_chip (
  input  logic       rxa_clk,
  input  logic       rxa_ctl,
  input  logic [7:0] rxa_data,
  output logic       txb_clk,
  output logic       txb_ctl,
  output logic [7:0] txb_data,
  input  logic       rxb_clk,
  input  logic       rxb_ctl,
  input  logic [7:0] rxb_data,
  output logic       txa_clk,
  output logic       txa_ctl,
  output logic [7:0] txa_data,
  input  logic       hin_clk,
  input  logic       hin_valid,
  input  logic [7:0] hin_data,
  output logic       hout_clk,
  output logic       hout_valid,
  output logic [7:0] hout_data,
  input  logic       clk_core,
  input  logic       clk_tx_ref,
  input  logic       rst_n,
  input  logic       test_mode,
  input  logic       scan_en,
  output logic       fault_irq,
  output logic       wrap_west,
  output logic       wrap_east,
  input  logic       spi_sck,
  input  logic       spi_cs_n,
  input  logic       spi_mosi,
  output logic       spi_miso
);

  // core side of the pads
  logic       rxa_clk_p2c;
  logic       rxa_ctl_p2c;
  logic [7:0] rxa_data_p2c;
  logic       txb_clk_c2p;
  logic       txb_ctl_c2p;
  logic [7:0] txb_data_c2p;
  logic       rxb_clk_p2c;
  logic       rxb_ctl_p2c;
  logic [7:0] rxb_data_p2c;
  logic       txa_clk_c2p;
  logic       txa_ctl_c2p;
  logic [7:0] txa_data_c2p;
  logic       hin_clk_p2c;
  logic       hin_valid_p2c;
  logic [7:0] hin_data_p2c;
  logic       hout_clk_c2p;
  logic       hout_valid_c2p;
  logic [7:0] hout_data_c2p;
  logic       clk_core_p2c;
  logic       clk_tx_ref_p2c;
  logic       rst_n_p2c;
  logic       test_mode_p2c;
  logic       scan_en_p2c;
  logic       fault_irq_c2p;
  logic       wrap_west_c2p;
  logic       wrap_east_c2p;
  logic       spi_sck_p2c;
  logic       spi_cs_n_p2c;
  logic       spi_mosi_p2c;
  logic       spi_miso_c2p;

  // west ring A receive
  sg13g2_IOPadIn u_pad_rxa_clk (
    .pad (rxa_clk),
    .p2c (rxa_clk_p2c)
  );

  sg13g2_IOPadIn u_pad_rxa_ctl (
    .pad (rxa_ctl),
    .p2c (rxa_ctl_p2c)
  );

  sg13g2_IOPadIn u_pad_rxa_data_0 (
    .pad (rxa_data[0]),
    .p2c (rxa_data_p2c[0])
  );

  sg13g2_IOPadIn u_pad_rxa_data_1 (
    .pad (rxa_data[1]),
    .p2c (rxa_data_p2c[1])
  );

  sg13g2_IOPadIn u_pad_rxa_data_2 (
    .pad (rxa_data[2]),
    .p2c (rxa_data_p2c[2])
  );

  sg13g2_IOPadIn u_pad_rxa_data_3 (
    .pad (rxa_data[3]),
    .p2c (rxa_data_p2c[3])
  );

  sg13g2_IOPadIn u_pad_rxa_data_4 (
    .pad (rxa_data[4]),
    .p2c (rxa_data_p2c[4])
  );

  sg13g2_IOPadIn u_pad_rxa_data_5 (
    .pad (rxa_data[5]),
    .p2c (rxa_data_p2c[5])
  );

  sg13g2_IOPadIn u_pad_rxa_data_6 (
    .pad (rxa_data[6]),
    .p2c (rxa_data_p2c[6])
  );

  sg13g2_IOPadIn u_pad_rxa_data_7 (
    .pad (rxa_data[7]),
    .p2c (rxa_data_p2c[7])
  );

  // west ring B transmit
  sg13g2_IOPadOut30mA u_pad_txb_clk (
    .pad (txb_clk),
    .c2p (txb_clk_c2p)
  );

  sg13g2_IOPadOut30mA u_pad_txb_ctl (
    .pad (txb_ctl),
    .c2p (txb_ctl_c2p)
  );

  sg13g2_IOPadOut30mA u_pad_txb_data_0 (
    .pad (txb_data[0]),
    .c2p (txb_data_c2p[0])
  );

  sg13g2_IOPadOut30mA u_pad_txb_data_1 (
    .pad (txb_data[1]),
    .c2p (txb_data_c2p[1])
  );

  sg13g2_IOPadOut30mA u_pad_txb_data_2 (
    .pad (txb_data[2]),
    .c2p (txb_data_c2p[2])
  );

  sg13g2_IOPadOut30mA u_pad_txb_data_3 (
    .pad (txb_data[3]),
    .c2p (txb_data_c2p[3])
  );

  sg13g2_IOPadOut30mA u_pad_txb_data_4 (
    .pad (txb_data[4]),
    .c2p (txb_data_c2p[4])
  );

  sg13g2_IOPadOut30mA u_pad_txb_data_5 (
    .pad (txb_data[5]),
    .c2p (txb_data_c2p[5])
  );

  sg13g2_IOPadOut30mA u_pad_txb_data_6 (
    .pad (txb_data[6]),
    .c2p (txb_data_c2p[6])
  );

  sg13g2_IOPadOut30mA u_pad_txb_data_7 (
    .pad (txb_data[7]),
    .c2p (txb_data_c2p[7])
  );

  // east ring B receive
  sg13g2_IOPadIn u_pad_rxb_clk (
    .pad (rxb_clk),
    .p2c (rxb_clk_p2c)
  );

  sg13g2_IOPadIn u_pad_rxb_ctl (
    .pad (rxb_ctl),
    .p2c (rxb_ctl_p2c)
  );

  sg13g2_IOPadIn u_pad_rxb_data_0 (
    .pad (rxb_data[0]),
    .p2c (rxb_data_p2c[0])
  );

  sg13g2_IOPadIn u_pad_rxb_data_1 (
    .pad (rxb_data[1]),
    .p2c (rxb_data_p2c[1])
  );

  sg13g2_IOPadIn u_pad_rxb_data_2 (
    .pad (rxb_data[2]),
    .p2c (rxb_data_p2c[2])
  );

  sg13g2_IOPadIn u_pad_rxb_data_3 (
    .pad (rxb_data[3]),
    .p2c (rxb_data_p2c[3])
  );

  sg13g2_IOPadIn u_pad_rxb_data_4 (
    .pad (rxb_data[4]),
    .p2c (rxb_data_p2c[4])
  );

  sg13g2_IOPadIn u_pad_rxb_data_5 (
    .pad (rxb_data[5]),
    .p2c (rxb_data_p2c[5])
  );

  sg13g2_IOPadIn u_pad_rxb_data_6 (
    .pad (rxb_data[6]),
    .p2c (rxb_data_p2c[6])
  );

  sg13g2_IOPadIn u_pad_rxb_data_7 (
    .pad (rxb_data[7]),
    .p2c (rxb_data_p2c[7])
  );

  // east ring A transmit
  sg13g2_IOPadOut30mA u_pad_txa_clk (
    .pad (txa_clk),
    .c2p (txa_clk_c2p)
  );

  sg13g2_IOPadOut30mA u_pad_txa_ctl (
    .pad (txa_ctl),
    .c2p (txa_ctl_c2p)
  );

  sg13g2_IOPadOut30mA u_pad_txa_data_0 (
    .pad (txa_data[0]),
    .c2p (txa_data_c2p[0])
  );

  sg13g2_IOPadOut30mA u_pad_txa_data_1 (
    .pad (txa_data[1]),
    .c2p (txa_data_c2p[1])
  );

  sg13g2_IOPadOut30mA u_pad_txa_data_2 (
    .pad (txa_data[2]),
    .c2p (txa_data_c2p[2])
  );

  sg13g2_IOPadOut30mA u_pad_txa_data_3 (
    .pad (txa_data[3]),
    .c2p (txa_data_c2p[3])
  );

  sg13g2_IOPadOut30mA u_pad_txa_data_4 (
    .pad (txa_data[4]),
    .c2p (txa_data_c2p[4])
  );

  sg13g2_IOPadOut30mA u_pad_txa_data_5 (
    .pad (txa_data[5]),
    .c2p (txa_data_c2p[5])
  );

  sg13g2_IOPadOut30mA u_pad_txa_data_6 (
    .pad (txa_data[6]),
    .c2p (txa_data_c2p[6])
  );

  sg13g2_IOPadOut30mA u_pad_txa_data_7 (
    .pad (txa_data[7]),
    .c2p (txa_data_c2p[7])
  );

  // south host in
  sg13g2_IOPadIn u_pad_hin_clk (
    .pad (hin_clk),
    .p2c (hin_clk_p2c)
  );

  sg13g2_IOPadIn u_pad_hin_valid (
    .pad (hin_valid),
    .p2c (hin_valid_p2c)
  );

  sg13g2_IOPadIn u_pad_hin_data_0 (
    .pad (hin_data[0]),
    .p2c (hin_data_p2c[0])
  );

  sg13g2_IOPadIn u_pad_hin_data_1 (
    .pad (hin_data[1]),
    .p2c (hin_data_p2c[1])
  );

  sg13g2_IOPadIn u_pad_hin_data_2 (
    .pad (hin_data[2]),
    .p2c (hin_data_p2c[2])
  );

  sg13g2_IOPadIn u_pad_hin_data_3 (
    .pad (hin_data[3]),
    .p2c (hin_data_p2c[3])
  );

  sg13g2_IOPadIn u_pad_hin_data_4 (
    .pad (hin_data[4]),
    .p2c (hin_data_p2c[4])
  );

  sg13g2_IOPadIn u_pad_hin_data_5 (
    .pad (hin_data[5]),
    .p2c (hin_data_p2c[5])
  );

  sg13g2_IOPadIn u_pad_hin_data_6 (
    .pad (hin_data[6]),
    .p2c (hin_data_p2c[6])
  );

  sg13g2_IOPadIn u_pad_hin_data_7 (
    .pad (hin_data[7]),
    .p2c (hin_data_p2c[7])
  );

  // south host out
  sg13g2_IOPadOut30mA u_pad_hout_clk (
    .pad (hout_clk),
    .c2p (hout_clk_c2p)
  );

  sg13g2_IOPadOut30mA u_pad_hout_valid (
    .pad (hout_valid),
    .c2p (hout_valid_c2p)
  );

  sg13g2_IOPadOut30mA u_pad_hout_data_0 (
    .pad (hout_data[0]),
    .c2p (hout_data_c2p[0])
  );

  sg13g2_IOPadOut30mA u_pad_hout_data_1 (
    .pad (hout_data[1]),
    .c2p (hout_data_c2p[1])
  );

  sg13g2_IOPadOut30mA u_pad_hout_data_2 (
    .pad (hout_data[2]),
    .c2p (hout_data_c2p[2])
  );

  sg13g2_IOPadOut30mA u_pad_hout_data_3 (
    .pad (hout_data[3]),
    .c2p (hout_data_c2p[3])
  );

  sg13g2_IOPadOut30mA u_pad_hout_data_4 (
    .pad (hout_data[4]),
    .c2p (hout_data_c2p[4])
  );

  sg13g2_IOPadOut30mA u_pad_hout_data_5 (
    .pad (hout_data[5]),
    .c2p (hout_data_c2p[5])
  );

  sg13g2_IOPadOut30mA u_pad_hout_data_6 (
    .pad (hout_data[6]),
    .c2p (hout_data_c2p[6])
  );

  sg13g2_IOPadOut30mA u_pad_hout_data_7 (
    .pad (hout_data[7]),
    .c2p (hout_data_c2p[7])
  );

  // north clocks, reset and test
  sg13g2_IOPadIn u_pad_clk_core (
    .pad (clk_core),
    .p2c (clk_core_p2c)
  );

  sg13g2_IOPadIn u_pad_clk_tx_ref (
    .pad (clk_tx_ref),
    .p2c (clk_tx_ref_p2c)
  );

  sg13g2_IOPadIn u_pad_rst_n (
    .pad (rst_n),
    .p2c (rst_n_p2c)
  );

  sg13g2_IOPadIn u_pad_test_mode (
    .pad (test_mode),
    .p2c (test_mode_p2c)
  );

  sg13g2_IOPadIn u_pad_scan_en (
    .pad (scan_en),
    .p2c (scan_en_p2c)
  );

  // north status
  sg13g2_IOPadOut30mA u_pad_fault_irq (
    .pad (fault_irq),
    .c2p (fault_irq_c2p)
  );

  sg13g2_IOPadOut30mA u_pad_wrap_west (
    .pad (wrap_west),
    .c2p (wrap_west_c2p)
  );

  sg13g2_IOPadOut30mA u_pad_wrap_east (
    .pad (wrap_east),
    .c2p (wrap_east_c2p)
  );

  // north SPI
  sg13g2_IOPadIn u_pad_spi_sck (
    .pad (spi_sck),
    .p2c (spi_sck_p2c)
  );

  sg13g2_IOPadIn u_pad_spi_cs_n (
    .pad (spi_cs_n),
    .p2c (spi_cs_n_p2c)
  );

  sg13g2_IOPadIn u_pad_spi_mosi (
    .pad (spi_mosi),
    .p2c (spi_mosi_p2c)
  );

  sg13g2_IOPadOut30mA u_pad_spi_miso (
    .pad (spi_miso),
    .c2p (spi_miso_c2p)
  );

  // supplies, one of each kind per edge
  (* keep *) sg13g2_IOPadVdd u_pad_vdd_west ();
  (* keep *) sg13g2_IOPadVss u_pad_vss_west ();
  (* keep *) sg13g2_IOPadIOVdd u_pad_iovdd_west ();
  (* keep *) sg13g2_IOPadIOVss u_pad_iovss_west ();

  (* keep *) sg13g2_IOPadVdd u_pad_vdd_east ();
  (* keep *) sg13g2_IOPadVss u_pad_vss_east ();
  (* keep *) sg13g2_IOPadIOVdd u_pad_iovdd_east ();
  (* keep *) sg13g2_IOPadIOVss u_pad_iovss_east ();

  (* keep *) sg13g2_IOPadVdd u_pad_vdd_south ();
  (* keep *) sg13g2_IOPadVss u_pad_vss_south ();
  (* keep *) sg13g2_IOPadIOVdd u_pad_iovdd_south ();
  (* keep *) sg13g2_IOPadIOVss u_pad_iovss_south ();

  (* keep *) sg13g2_IOPadVdd u_pad_vdd_north ();
  (* keep *) sg13g2_IOPadVss u_pad_vss_north ();
  (* keep *) sg13g2_IOPadIOVdd u_pad_iovdd_north ();
  (* keep *) sg13g2_IOPadIOVss u_pad_iovss_north ();

  drb_core u_core (
    .rxa_clk    (rxa_clk_p2c),
    .rxa_ctl    (rxa_ctl_p2c),
    .rxa_data   (rxa_data_p2c),
    .txb_clk    (txb_clk_c2p),
    .txb_ctl    (txb_ctl_c2p),
    .txb_data   (txb_data_c2p),
    .rxb_clk    (rxb_clk_p2c),
    .rxb_ctl    (rxb_ctl_p2c),
    .rxb_data   (rxb_data_p2c),
    .txa_clk    (txa_clk_c2p),
    .txa_ctl    (txa_ctl_c2p),
    .txa_data   (txa_data_c2p),
    .hin_clk    (hin_clk_p2c),
    .hin_valid  (hin_valid_p2c),
    .hin_data   (hin_data_p2c),
    .hout_clk   (hout_clk_c2p),
    .hout_valid (hout_valid_c2p),
    .hout_data  (hout_data_c2p),
    .clk_core   (clk_core_p2c),
    .clk_tx_ref (clk_tx_ref_p2c),
    .rst_n      (rst_n_p2c),
    .test_mode  (test_mode_p2c),
    .scan_en    (scan_en_p2c),
    .fault_irq  (fault_irq_c2p),
    .wrap_west  (wrap_west_c2p),
    .wrap_east  (wrap_east_c2p),
    .spi_sck    (spi_sck_p2c),
    .spi_cs_n   (spi_cs_n_p2c),
    .spi_mosi   (spi_mosi_p2c),
    .spi_miso   (spi_miso_c2p)
  );

endmodule
