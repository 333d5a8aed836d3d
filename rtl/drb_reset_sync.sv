// Reset synchronizer: asserts at once, releases after two edges of clk.
// hold comes from a register in another domain and asserts the reset
// without a clock, so a stopped domain still clears its FIFO side.
module drb_reset_sync (
  input  logic clk,
  input  logic arst_n,
  input  logic hold,
  input  logic test_mode,
  output logic rst_n
);

  logic clear_n;
  logic stage1;
  logic stage2;

  // hold comes from scan flops, so it is ignored in test mode to keep the chain intact
  assign clear_n = arst_n & ~(hold & ~test_mode);

  always_ff @(posedge clk or negedge clear_n) begin
    if (!clear_n) begin
      stage1 <= 1'b0;
      stage2 <= 1'b0;
    end else begin
      stage1 <= 1'b1;
      stage2 <= stage1;
    end
  end

  // scan test takes the reset straight from the pin
  assign rst_n = test_mode ? arst_n : stage2;

endmodule
