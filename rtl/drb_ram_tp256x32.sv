// Two-port 256x32 SRAM with both BIST ports and a read register at each port's pins
module drb_ram_tp256x32 (
  input  logic        scan_en,

  input  logic        a_clk,
  input  logic        a_men,
  input  logic        a_wen,
  input  logic        a_ren,
  input  logic [7:0]  a_addr,
  input  logic [31:0] a_din,
  input  logic [31:0] a_bm,
  output logic [31:0] a_q,

  input  logic        b_clk,
  input  logic        b_men,
  input  logic        b_wen,
  input  logic        b_ren,
  input  logic [7:0]  b_addr,
  input  logic [31:0] b_din,
  input  logic [31:0] b_bm,
  output logic [31:0] b_q,

  input  logic        bist_clk,
  input  logic        a_bist_en,
  input  logic        a_bist_men,
  input  logic        a_bist_wen,
  input  logic        a_bist_ren,
  input  logic [7:0]  a_bist_addr,
  input  logic [31:0] a_bist_din,
  input  logic [31:0] a_bist_bm,
  input  logic        b_bist_en,
  input  logic        b_bist_men,
  input  logic        b_bist_wen,
  input  logic        b_bist_ren,
  input  logic [7:0]  b_bist_addr,
  input  logic [31:0] b_bist_din,
  input  logic [31:0] b_bist_bm
);

  logic [31:0] a_dout;
  logic [31:0] b_dout;

  RM_IHPSG13_2P_256x32_c2_bm_bist u_macro (
    .A_CLK       (a_clk),
    .A_MEN       (a_men),
    .A_WEN       (a_wen),
    .A_REN       (a_ren),
    .A_ADDR      (a_addr),
    .A_DIN       (a_din),
    .A_DLY       (1'b1),
    .A_DOUT      (a_dout),
    .A_BM        (a_bm),
    .A_BIST_CLK  (bist_clk),
    .A_BIST_EN   (a_bist_en),
    .A_BIST_MEN  (a_bist_men),
    .A_BIST_WEN  (a_bist_wen),
    .A_BIST_REN  (a_bist_ren),
    .A_BIST_ADDR (a_bist_addr),
    .A_BIST_DIN  (a_bist_din),
    .A_BIST_BM   (a_bist_bm),
    .B_CLK       (b_clk),
    .B_MEN       (b_men),
    .B_WEN       (b_wen),
    .B_REN       (b_ren),
    .B_ADDR      (b_addr),
    .B_DIN       (b_din),
    .B_DLY       (1'b1),
    .B_DOUT      (b_dout),
    .B_BM        (b_bm),
    .B_BIST_CLK  (bist_clk),
    .B_BIST_EN   (b_bist_en),
    .B_BIST_MEN  (b_bist_men),
    .B_BIST_WEN  (b_bist_wen),
    .B_BIST_REN  (b_bist_ren),
    .B_BIST_ADDR (b_bist_addr),
    .B_BIST_DIN  (b_bist_din),
    .B_BIST_BM   (b_bist_bm)
  );

  // Each port's read data land in a flop on that port's clock, taken only on the edge after a read. A BIST
  // run keeps both gates open, because its reads come through the BIST ports.
  logic a_read;
  logic b_read;
  logic a_q_clk;
  logic b_q_clk;

  always_ff @(posedge a_clk) begin
    a_read <= a_men && a_ren;
  end

  always_ff @(posedge b_clk) begin
    b_read <= b_men && b_ren;
  end

  drb_clock_gate u_a_gate (
    .clk     (a_clk),
    .enable  (a_read || a_bist_en),
    .scan_en (scan_en),
    .gclk    (a_q_clk)
  );

  drb_clock_gate u_b_gate (
    .clk     (b_clk),
    .enable  (b_read || b_bist_en),
    .scan_en (scan_en),
    .gclk    (b_q_clk)
  );

  always_ff @(posedge a_q_clk) begin
    a_q <= a_dout;
  end

  always_ff @(posedge b_q_clk) begin
    b_q <= b_dout;
  end

endmodule
