// Gray-coded queue pointer brought into another clock, returned in binary
module drb_host_gray_sync #(
  parameter int WIDTH = 9
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic [WIDTH-1:0] gray,
  output logic [WIDTH-1:0] binary
);

  logic [WIDTH-1:0] gray_sync;

  drb_sync #(
    .WIDTH (WIDTH)
  ) u_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (gray),
    .q     (gray_sync)
  );

  // each bit as its own XOR tree, not a chain through the higher bits
  always_comb begin
    for (int index = 0; index < WIDTH; index++) begin
      binary[index] = ^(gray_sync >> index);
    end
  end

endmodule
