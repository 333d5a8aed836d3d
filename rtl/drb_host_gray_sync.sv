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

  always_comb begin
    binary[WIDTH-1] = gray_sync[WIDTH-1];
    for (int index = WIDTH - 2; index >= 0; index--) begin
      binary[index] = binary[index + 1] ^ gray_sync[index];
    end
  end

endmodule
