// Test clock muxes, per-domain reset synchronizers and forwarded transmit clocks
module drb_clocks (
  input  logic       clk_core,
  input  logic       clk_tx_ref_pad,
  input  logic       rxa_clk_pad,
  input  logic       rxb_clk_pad,
  input  logic       hin_clk_pad,
  input  logic       spi_sck_pad,
  input  logic       rst_n,
  input  logic       test_mode,
  input  logic [4:0] domain_hold,

  output logic       clk_rxa,
  output logic       clk_rxb,
  output logic       clk_tx,
  output logic       clk_hin,
  output logic       clk_spi,

  output logic       rst_core_n,
  output logic       rst_rxa_n,
  output logic       rst_rxb_n,
  output logic       rst_tx_n,
  output logic       rst_hin_n,
  output logic       rst_hout_n,
  output logic       rst_spi_n,

  output logic       txa_clk_out,
  output logic       txb_clk_out
);

  // every domain runs from clk_core in test mode
  drb_clock_mux u_mux_rxa (
    .clk0   (rxa_clk_pad),
    .clk1   (clk_core),
    .select (test_mode),
    .clk    (clk_rxa)
  );

  drb_clock_mux u_mux_rxb (
    .clk0   (rxb_clk_pad),
    .clk1   (clk_core),
    .select (test_mode),
    .clk    (clk_rxb)
  );

  drb_clock_mux u_mux_tx (
    .clk0   (clk_tx_ref_pad),
    .clk1   (clk_core),
    .select (test_mode),
    .clk    (clk_tx)
  );

  drb_clock_mux u_mux_hin (
    .clk0   (hin_clk_pad),
    .clk1   (clk_core),
    .select (test_mode),
    .clk    (clk_hin)
  );

  drb_clock_mux u_mux_spi (
    .clk0   (spi_sck_pad),
    .clk1   (clk_core),
    .select (test_mode),
    .clk    (clk_spi)
  );

  // reset synchronizers
  drb_reset_sync u_rst_core (
    .clk       (clk_core),
    .arst_n    (rst_n),
    .hold      (1'b0),
    .test_mode (test_mode),
    .rst_n     (rst_core_n)
  );

  drb_reset_sync u_rst_rxa (
    .clk       (clk_rxa),
    .arst_n    (rst_n),
    .hold      (domain_hold[0]),
    .test_mode (test_mode),
    .rst_n     (rst_rxa_n)
  );

  drb_reset_sync u_rst_rxb (
    .clk       (clk_rxb),
    .arst_n    (rst_n),
    .hold      (domain_hold[1]),
    .test_mode (test_mode),
    .rst_n     (rst_rxb_n)
  );

  drb_reset_sync u_rst_tx (
    .clk       (clk_tx),
    .arst_n    (rst_n),
    .hold      (domain_hold[2]),
    .test_mode (test_mode),
    .rst_n     (rst_tx_n)
  );

  drb_reset_sync u_rst_hin (
    .clk       (clk_hin),
    .arst_n    (rst_n),
    .hold      (domain_hold[3]),
    .test_mode (test_mode),
    .rst_n     (rst_hin_n)
  );

  drb_reset_sync u_rst_hout (
    .clk       (clk_tx),
    .arst_n    (rst_n),
    .hold      (domain_hold[4]),
    .test_mode (test_mode),
    .rst_n     (rst_hout_n)
  );

  // Only the toggle flops and their hold registers use this reset. The shift logic is
  // cleared by spi_cs_n instead, because spi_sck stops between transfers.
  drb_reset_sync u_rst_spi (
    .clk       (clk_spi),
    .arst_n    (rst_n),
    .hold      (1'b0),
    .test_mode (test_mode),
    .rst_n     (rst_spi_n)
  );

  // forwarded ring clocks, edge-aligned with the transmit data
  drb_clock_forward u_forward_txa (
    .clk     (clk_tx),
    .clk_out (txa_clk_out)
  );

  drb_clock_forward u_forward_txb (
    .clk     (clk_tx),
    .clk_out (txb_clk_out)
  );

endmodule
