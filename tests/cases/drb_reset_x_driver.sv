// Reset four-state check: every chip output is 0 or 1 from 2 us after reset release
`timescale 1ns/1ps

module drb_reset_x_driver;

  localparam realtime RESET_NS = 3000.0;
  localparam realtime SETTLE_NS = 2000.0;
  localparam realtime RUN_NS = 20000.0;

  `include "drb_chip_driver.svh"

  initial spi_cs_n = 1'b1;
  always #50.0 spi_sck = ~spi_sck;

  wire [49:0] watched = {txa_clk, txa_ctl, txa_data, txb_clk, txb_ctl, txb_data,
                         hout_clk, hout_valid, hout_data,
                         fault_irq, wrap_west, wrap_east, spi_miso};

  int failures = 0;

  task automatic report(input realtime from_ns, input realtime to_ns);
    string names = "";
    if ($isunknown(txa_clk)) names = {names, " txa_clk"};
    if ($isunknown(txa_ctl)) names = {names, " txa_ctl"};
    if ($isunknown(txa_data)) names = {names, $sformatf(" txa_data=%b", txa_data)};
    if ($isunknown(txb_clk)) names = {names, " txb_clk"};
    if ($isunknown(txb_ctl)) names = {names, " txb_ctl"};
    if ($isunknown(txb_data)) names = {names, $sformatf(" txb_data=%b", txb_data)};
    if ($isunknown(hout_clk)) names = {names, " hout_clk"};
    if ($isunknown(hout_valid)) names = {names, " hout_valid"};
    if ($isunknown(hout_data)) names = {names, $sformatf(" hout_data=%b", hout_data)};
    if ($isunknown(fault_irq)) names = {names, " fault_irq"};
    if ($isunknown(wrap_west)) names = {names, " wrap_west"};
    if ($isunknown(wrap_east)) names = {names, " wrap_east"};
    if ($isunknown(spi_miso)) names = {names, " spi_miso"};
    failures++;
    if (failures <= 20)
      $display("UNKNOWN from %0.3f to %0.3f ns:%s", from_ns, to_ns, names);
  endtask

  // An output fails when it holds x or z for any time inside the window. Values that
  // last zero time (one timestep's races in a zero-delay netlist) are not outputs.
  realtime window_start = RESET_NS + SETTLE_NS;
  realtime window_end = RESET_NS + SETTLE_NS + RUN_NS;
  logic [49:0] held = 'x;
  realtime held_since = 0.0;
  int changes = 0;

  always @(watched) begin
    if ($realtime > held_since && $realtime > window_start && $isunknown(held))
      report(held_since, $realtime);
    held = watched;
    held_since = $realtime;
    changes++;
  end

  initial begin
    $display("reset low until %0.1f ns, checking %0.1f to %0.1f ns", RESET_NS, window_start, window_end);
    // high, low, then released: an asynchronous reset acts on its edge in simulation,
    // and a reset held low from time 0 gives none
    #100.0 rst_n = 1'b0;
    #(RESET_NS - 100.0) rst_n = 1'b1;
    #(SETTLE_NS + RUN_NS);
    if ($isunknown(held))
      report(held_since, $realtime);
    if (changes < 2) begin
      $display("CHECK FAIL: the outputs never changed, the chip did not run");
      $finish;
    end
    $display("output changes seen: %0d", changes);
    if (failures == 0)
      $display("CHECK PASS: no x or z on any output from %0.1f ns", window_start);
    else
      $display("CHECK FAIL: %0d intervals with x or z on outputs", failures);
    $finish;
  end

endmodule
