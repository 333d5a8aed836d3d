// Forwarded clock driver toward an output pad
module drb_clock_forward (
  input  logic clk,
  output logic clk_out
);

  sg13g2_buf_4 u_cell (
    .A (clk),
    .X (clk_out)
  );

endmodule
