// Pins of drb_chip, the chip itself as dut and its clocks, shared by the Icarus drivers

  logic       rxa_clk = 1'b0;
  logic       rxa_ctl = 1'b1;
  logic [7:0] rxa_data = 8'h00;
  logic       rxb_clk = 1'b0;
  logic       rxb_ctl = 1'b1;
  logic [7:0] rxb_data = 8'h00;
  logic       hin_clk = 1'b0;
  logic       hin_valid = 1'b0;
  logic [7:0] hin_data = 8'h00;
  logic       clk_core = 1'b0;
  logic       clk_tx_ref = 1'b0;
  logic       rst_n = 1'b1;
  logic       test_mode = 1'b0;
  logic       scan_en = 1'b0;
  logic       spi_sck = 1'b0;
  logic       spi_cs_n;
  logic       spi_mosi = 1'b0;

  wire        txa_clk, txa_ctl, txb_clk, txb_ctl;
  wire  [7:0] txa_data, txb_data;
  wire        hout_clk, hout_valid;
  wire  [7:0] hout_data;
  wire        fault_irq, wrap_west, wrap_east, spi_miso;

  drb_chip dut (
    .rxa_clk, .rxa_ctl, .rxa_data,
    .txb_clk, .txb_ctl, .txb_data,
    .rxb_clk, .rxb_ctl, .rxb_data,
    .txa_clk, .txa_ctl, .txa_data,
    .hin_clk, .hin_valid, .hin_data,
    .hout_clk, .hout_valid, .hout_data,
    .clk_core, .clk_tx_ref, .rst_n, .test_mode, .scan_en,
    .fault_irq, .wrap_west, .wrap_east,
    .spi_sck, .spi_cs_n, .spi_mosi, .spi_miso
  );

  // clocks at design.json's periods
  always #3.7035 clk_core = ~clk_core;
  always #5.0 clk_tx_ref = ~clk_tx_ref;
  initial begin
    #1.3;
    forever #5.0 rxa_clk = ~rxa_clk;
  end
  initial begin
    #2.9;
    forever #5.0 rxb_clk = ~rxb_clk;
  end
  always #10.0 hin_clk = ~hin_clk;
