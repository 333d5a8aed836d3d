// Host-out queue fill, counted at the two-port macro's own pins, for the assertion bench
package drb_tb_queue_pkg;

  localparam int HOUT_CAPACITY = 253;

  int monitors = 0;

endpackage

module drb_tb_queue_monitor
  import drb_tb_queue_pkg::*;
(
  input logic       A_CLK,
  input logic       A_MEN,
  input logic       A_REN,
  input logic [7:0] A_ADDR,
  input logic       A_BIST_EN,
  input logic       B_CLK,
  input logic       B_MEN,
  input logic       B_WEN,
  input logic [7:0] B_ADDR,
  input logic       B_BIST_EN
);

  // The kit macro is bound by type, so only the host-out queue instance counts
  bit active = 1'b0;
  bit must_fill = 1'b0;
  int written = 0;
  int read = 0;
  int fill = 0;
  int fill_max = 0;
  int fill_errors = 0;

  initial begin
    string path = $sformatf("%m");
    string tail = "u_hout_queue.u_macro";

    for (int index = 0; index + tail.len() <= path.len(); index++) begin
      if (path.substr(index, index + tail.len() - 1) == tail)
        active = 1'b1;
    end
    if (active)
      monitors++;
    must_fill = $test$plusargs("test=workload");
  end

  // Both pointers restart at address 0 after a domain reset, a datapath hold or MBIST, and the words
  // left unread are dropped. A write that is not to the next address therefore starts a new count on
  // both sides. A read off its address restarts the read count alone, for the case in which the write
  // pointer had wrapped to 0 just as both restarted.
  always @(posedge B_CLK) begin
    if (active && B_BIST_EN !== 1'b1 && B_MEN === 1'b1 && B_WEN === 1'b1) begin
      if (B_ADDR !== written[7:0]) begin
        written = 0;
        read = 0;
      end
      written++;
      fill = written - read;
      if (fill > HOUT_CAPACITY && fill_errors == 0)
        $display("BENCH FAIL %0.0f ns: host-out queue holds %0d words, more than %0d", $realtime, fill,
                 HOUT_CAPACITY);
      if (fill > HOUT_CAPACITY)
        fill_errors++;
      if (fill > fill_max)
        fill_max = fill;
    end
  end

  always @(posedge A_CLK) begin
    if (active && A_BIST_EN !== 1'b1 && A_MEN === 1'b1 && A_REN === 1'b1) begin
      if (A_ADDR !== read[7:0]) begin
        read = 0;
        written = written % 256;
      end
      read++;
      fill = written - read;
    end
  end

  // The run has printed BENCH PASS by now, so a miss found here is reported after it.
  final begin
    if (monitors != 1)
      $display("BENCH FAIL %0d fill monitors on the host-out queue, expected 1", monitors);
    if (active && fill_errors > 0)
      $display("BENCH FAIL host-out queue went over %0d words on %0d writes, at most %0d", HOUT_CAPACITY,
               fill_errors, fill_max);
    if (active && must_fill && fill_max < HOUT_CAPACITY)
      $display("BENCH FAIL host-out queue reached at most %0d words, never its capacity of %0d", fill_max,
               HOUT_CAPACITY);
  end

endmodule

bind RM_IHPSG13_2P_256x32_c2_bm_bist drb_tb_queue_monitor u_queue_monitor (
  .A_CLK     (A_CLK),
  .A_MEN     (A_MEN),
  .A_REN     (A_REN),
  .A_ADDR    (A_ADDR),
  .A_BIST_EN (A_BIST_EN),
  .B_CLK     (B_CLK),
  .B_MEN     (B_MEN),
  .B_WEN     (B_WEN),
  .B_ADDR    (B_ADDR),
  .B_BIST_EN (B_BIST_EN)
);
