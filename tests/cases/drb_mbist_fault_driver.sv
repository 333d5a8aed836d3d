// MBIST with one macro's read data stuck: only that macro reads as failed over SPI
`timescale 1ns/1ps

module drb_mbist_fault_driver;

  localparam realtime RESET_NS = 3000.0;
  localparam int CYCLE_LIMIT = 20000;

  `include "drb_chip_driver.svh"

  initial spi_cs_n = 1'b0;

  // SPI mode 0 at 10 MHz
  task automatic spi_byte(input logic [7:0] out, output logic [7:0] in);
    for (int bit_index = 7; bit_index >= 0; bit_index--) begin
      spi_mosi = out[bit_index];
      #50.0;
      in[bit_index] = spi_miso;
      spi_sck = 1'b1;
      #50.0 spi_sck = 1'b0;
    end
  endtask

  task automatic spi_write(input logic [6:0] address, input logic [31:0] value);
    logic [7:0] unused;
    spi_cs_n = 1'b0;
    #50.0;
    spi_byte({1'b0, address}, unused);
    for (int index = 3; index >= 0; index--) spi_byte(value[8 * index +: 8], unused);
    #50.0 spi_cs_n = 1'b1;
    #200.0;
  endtask

  task automatic spi_read(input logic [6:0] address, output logic [31:0] value);
    logic [7:0] received;
    spi_cs_n = 1'b0;
    #50.0;
    spi_byte({1'b1, address}, received);
    spi_byte(8'h00, received);
    for (int index = 3; index >= 0; index--) begin
      spi_byte(8'h00, received);
      value[8 * index +: 8] = received;
    end
    #50.0 spi_cs_n = 1'b1;
    #200.0;
  endtask

`ifdef DRB_NETLIST
  // The kit's cell models have zero delays, so on the netlist a flop clocked through more
  // tree buffers than its source takes the new data in the same time step. The layout's
  // delays from +sdf= are annotated to avoid that race.
  initial begin
    string sdf_file;
    if (!$value$plusargs("sdf=%s", sdf_file)) begin
      $display("CHECK FAIL: give the netlist's delays as +sdf=FILE");
      $finish;
    end
    $sdf_annotate(sdf_file, dut);
  end
`endif

  // One bit of the chosen macro's read data held at 0 (both read ports of a two-port macro)
  int macro = -1;
  initial begin
    if (!$value$plusargs("macro=%d", macro) || macro < 0 || macro > 6) begin
      $display("CHECK FAIL: give +macro=0 to +macro=6");
      $finish;
    end
`ifdef DRB_NETLIST
    case (macro)
      0: force dut.\u_core/u_west/u_reorder/u_buffer/u_macro .A_DOUT[5] = 1'b0;
      1: force dut.\u_core/u_west/u_retransmit/u_ram/u_macro .A_DOUT[5] = 1'b0;
      2: force dut.\u_core/u_east/u_reorder/u_buffer/u_macro .A_DOUT[5] = 1'b0;
      3: force dut.\u_core/u_east/u_retransmit/u_ram/u_macro .A_DOUT[5] = 1'b0;
      4: begin
        force dut.\u_core/u_filter/u_table/u_macro .A_DOUT[5] = 1'b0;
        force dut.\u_core/u_filter/u_table/u_macro .B_DOUT[5] = 1'b0;
      end
      5: begin
        force dut.\u_core/u_host/u_hin_queue/u_macro .A_DOUT[5] = 1'b0;
        force dut.\u_core/u_host/u_hin_queue/u_macro .B_DOUT[5] = 1'b0;
      end
      6: begin
        force dut.\u_core/u_host/u_hout_queue/u_macro .A_DOUT[5] = 1'b0;
        force dut.\u_core/u_host/u_hout_queue/u_macro .B_DOUT[5] = 1'b0;
      end
    endcase
`else
    case (macro)
      0: force dut.u_core.u_west.u_reorder.u_buffer.u_macro.A_DOUT[5] = 1'b0;
      1: force dut.u_core.u_west.u_retransmit.u_ram.u_macro.A_DOUT[5] = 1'b0;
      2: force dut.u_core.u_east.u_reorder.u_buffer.u_macro.A_DOUT[5] = 1'b0;
      3: force dut.u_core.u_east.u_retransmit.u_ram.u_macro.A_DOUT[5] = 1'b0;
      4: begin
        force dut.u_core.u_filter.u_table.u_macro.A_DOUT[5] = 1'b0;
        force dut.u_core.u_filter.u_table.u_macro.B_DOUT[5] = 1'b0;
      end
      5: begin
        force dut.u_core.u_host.u_hin_queue.u_macro.A_DOUT[5] = 1'b0;
        force dut.u_core.u_host.u_hin_queue.u_macro.B_DOUT[5] = 1'b0;
      end
      6: begin
        force dut.u_core.u_host.u_hout_queue.u_macro.A_DOUT[5] = 1'b0;
        force dut.u_core.u_host.u_hout_queue.u_macro.B_DOUT[5] = 1'b0;
      end
    endcase
`endif
  end

  // Start MBIST over SPI, wait for its end, read the results
  initial begin
    logic [31:0] status;
    logic [31:0] result;
    logic [31:0] address;
    int failures = 0;
    int polls = 0;
    // high, low, then released, so that every asynchronous reset sees an edge, and
    // spi_cs_n rises once for the same reason
    #50.0 spi_cs_n = 1'b1;
    #50.0 rst_n = 1'b0;
    #(RESET_NS) rst_n = 1'b1;
    #5000.0;
    spi_read(7'h00, address);
    if (address !== 32'hD4B0_0001) begin
      $display("CHECK FAIL: ID reads 0x%08x over SPI", address);
      failures++;
    end
    spi_write(7'h0C, 32'h1);
    do begin
      #5000.0;
      spi_read(7'h03, status);
      polls++;
    end while (status[6] !== 1'b1 && polls < 60);
    spi_read(7'h0D, result);
    $display("macro %0d stuck: STATUS 0x%08x, MBIST_RESULT 0x%08x (fail flags %07b, %0d cycles)",
      macro, status, result, result[6:0], result[31:16]);
    if (status[6] !== 1'b1) begin
      $display("CHECK FAIL: MBIST did not finish within %0d polls", polls);
      failures++;
    end
    if (status[7] !== 1'b0) begin
      $display("CHECK FAIL: STATUS.mbist_pass is %b with a stuck bit in macro %0d", status[7], macro);
      failures++;
    end
    if (result[6:0] !== 7'(1 << macro)) begin
      $display("CHECK FAIL: fail flags %07b, expected only macro %0d", result[6:0], macro);
      failures++;
    end
    if ($isunknown(result[31:16]) || result[31:16] > CYCLE_LIMIT) begin
      $display("CHECK FAIL: %0d cycles, limit %0d", result[31:16], CYCLE_LIMIT);
      failures++;
    end
    for (int index = 0; index < 7; index++) begin
      spi_read(7'h10 + 7'(index), address);
      $display("MBIST_ADDR%0d 0x%08x", index, address);
      if (address[8] !== (index == macro)) begin
        $display("CHECK FAIL: MBIST_ADDR%0d failed flag is %b", index, address[8]);
        failures++;
      end
    end
    if (failures == 0)
      $display("CHECK PASS: only macro %0d reads as failed, the other six as passed", macro);
    $finish;
  end

endmodule
