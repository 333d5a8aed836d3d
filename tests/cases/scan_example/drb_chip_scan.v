// Small stitched drb_chip for the scan shift check: chain 0 crosses from a gated
// clock to the muxed receive clock over a lockup latch, chain 1 runs through buffers.
module drb_chip(rxa_clk, rxa_ctl, rxa_data, txb_clk, txb_ctl, txb_data, rxb_clk, rxb_ctl, rxb_data,
  txa_clk, txa_ctl, txa_data, hin_clk, hin_valid, hin_data, hout_clk, hout_valid, hout_data,
  clk_core, clk_tx_ref, rst_n, test_mode, scan_en, fault_irq, wrap_west, wrap_east,
  spi_sck, spi_cs_n, spi_mosi, spi_miso);
  input rxa_clk, rxa_ctl, rxb_clk, rxb_ctl, hin_clk, hin_valid, clk_core, clk_tx_ref, rst_n;
  input test_mode, scan_en, spi_sck, spi_cs_n, spi_mosi;
  input [7:0] rxa_data, rxb_data, hin_data;
  output txb_clk, txb_ctl, txa_clk, txa_ctl, hout_clk, hout_valid;
  output fault_irq, wrap_west, wrap_east, spi_miso;
  output [7:0] txb_data, txa_data, hout_data;

  wire clk_core_p2c, rxa_clk_p2c, rst_n_p2c, test_mode_p2c, scan_en_p2c;
  wire [1:0] scan_in, scan_out, hout_func;
  wire clk_rxa, gclk, lockup_q, chain1_buf;
  wire q00, q01, q02, q03, q10, q11, q12, q13;

  sg13g2_IOPadIn u_pad_clk_core (.pad(clk_core), .p2c(clk_core_p2c));
  sg13g2_IOPadIn u_pad_rxa_clk (.pad(rxa_clk), .p2c(rxa_clk_p2c));
  sg13g2_IOPadIn u_pad_rst_n (.pad(rst_n), .p2c(rst_n_p2c));
  sg13g2_IOPadIn u_pad_test_mode (.pad(test_mode), .p2c(test_mode_p2c));
  sg13g2_IOPadIn u_pad_scan_en (.pad(scan_en), .p2c(scan_en_p2c));
  sg13g2_IOPadIn u_pad_hin_data_0 (.pad(hin_data[0]), .p2c(scan_in[0]));
  sg13g2_IOPadIn u_pad_hin_data_1 (.pad(hin_data[1]), .p2c(scan_in[1]));
  sg13g2_IOPadOut30mA u_pad_hout_data_0 (.pad(hout_data[0]), .c2p(scan_out[0]));
  sg13g2_IOPadOut30mA u_pad_hout_data_1 (.pad(hout_data[1]), .c2p(scan_out[1]));

  sg13g2_mux2_2 \u_core.u_clocks.u_mux_rxa.u_cell (.A0(rxa_clk_p2c), .A1(clk_core_p2c), .S(test_mode_p2c), .X(clk_rxa));
  sg13g2_slgcp_1 \u_core.u_gate.u_cell (.CLK(clk_core_p2c), .GATE(q03), .SCE(scan_en_p2c), .GCLK(gclk));

  sg13g2_sdfrbpq_1 \u_core.count_reg[0]$_DFF_ (.CLK(gclk), .D(q03), .Q(q00), .RESET_B(rst_n_p2c), .SCD(scan_in[0]), .SCE(scan_en_p2c));
  sg13g2_sdfrbpq_1 \u_core.count_reg[1]$_DFF_ (.CLK(gclk), .D(q00), .Q(q01), .RESET_B(rst_n_p2c), .SCD(q00), .SCE(scan_en_p2c));
  sg13g2_dllrq_1 lockup_0_1 (.D(q01), .GATE_N(gclk), .RESET_B(1'b1), .Q(lockup_q));
  sg13g2_sdfrbpq_1 \u_core.u_rx.state_reg[0]$_DFF_ (.CLK(clk_rxa), .D(q01), .Q(q02), .RESET_B(rst_n_p2c), .SCD(lockup_q), .SCE(scan_en_p2c));
  sg13g2_sdfrbp_1 \u_core.u_rx.state_reg[1]$_DFF_ (.CLK(clk_rxa), .D(q02), .Q(q03), .Q_N(), .RESET_B(rst_n_p2c), .SCD(q02), .SCE(scan_en_p2c));

  sg13g2_sdfrbpq_1 \u_core.u_tx.shift_reg[0]$_DFF_ (.CLK(clk_core_p2c), .D(q13), .Q(q10), .RESET_B(rst_n_p2c), .SCD(scan_in[1]), .SCE(scan_en_p2c));
  sg13g2_buf_1 scan_buffer_1 (.A(q10), .X(chain1_buf));
  sg13g2_sdfrbpq_1 \u_core.u_tx.shift_reg[1]$_DFF_ (.CLK(clk_core_p2c), .D(q10), .Q(q11), .RESET_B(rst_n_p2c), .SCD(chain1_buf), .SCE(scan_en_p2c));
  sg13g2_sdfrbpq_1 \u_core.u_tx.shift_reg[2]$_DFF_ (.CLK(clk_core_p2c), .D(q11), .Q(q12), .RESET_B(rst_n_p2c), .SCD(q11), .SCE(scan_en_p2c));
  sg13g2_sdfrbpq_1 \u_core.u_tx.shift_reg[3]$_DFF_ (.CLK(clk_core_p2c), .D(q12), .Q(q13), .RESET_B(rst_n_p2c), .SCD(q12), .SCE(scan_en_p2c));

  assign hout_func = {q13, q03};
  sg13g2_mux2_1 \u_core.g_scan_out[0].u_mux (.A0(hout_func[0]), .A1(q03), .S(test_mode_p2c), .X(scan_out[0]));
  sg13g2_mux2_1 \u_core.g_scan_out[1].u_mux (.A0(hout_func[1]), .A1(q13), .S(test_mode_p2c), .X(scan_out[1]));

  assign {txb_clk, txb_ctl, txa_clk, txa_ctl, hout_clk, hout_valid} = 6'd0;
  assign {fault_irq, wrap_west, wrap_east, spi_miso} = 4'd0;
  assign {txb_data, txa_data, hout_data[7:2]} = 22'd0;
endmodule
