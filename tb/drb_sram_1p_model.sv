// Bench model of the kit's single-port 256x64 SRAM, with stuck cells on request
//
// It behaves as the kit's functional model: the BIST port takes over every pin while A_BIST_EN is 1, and
// read data change only on a read. With +stuck_macro=TEXT, the instance whose path contains TEXT reads bit 0
// as 1 at address 0xB4 and as 0 at 0x21, from its BIST session +stuck_from_session=N on (the first is 1).
module RM_IHPSG13_1P_256x64_c2_bm_bist (
  input         A_CLK,
  input         A_MEN,
  input         A_WEN,
  input         A_REN,
  input  [7:0]  A_ADDR,
  input  [63:0] A_DIN,
  input         A_DLY,
  output [63:0] A_DOUT,
  input  [63:0] A_BM,
  input         A_BIST_CLK,
  input         A_BIST_EN,
  input         A_BIST_MEN,
  input         A_BIST_WEN,
  input         A_BIST_REN,
  input  [7:0]  A_BIST_ADDR,
  input  [63:0] A_BIST_DIN,
  input  [63:0] A_BIST_BM
);

  localparam logic [7:0] STUCK_ONE_ADDR = 8'hB4;
  localparam logic [7:0] STUCK_ZERO_ADDR = 8'h21;

  reg [63:0] memory [0:255];
  reg [63:0] read_data;

  wire        clock = A_BIST_EN ? A_BIST_CLK : A_CLK;
  wire        enable = A_BIST_EN ? A_BIST_MEN : A_MEN;
  wire        write = A_BIST_EN ? A_BIST_WEN : A_WEN;
  wire        read = A_BIST_EN ? A_BIST_REN : A_REN;
  wire [7:0]  address = A_BIST_EN ? A_BIST_ADDR : A_ADDR;
  wire [63:0] data = A_BIST_EN ? A_BIST_DIN : A_DIN;
  wire [63:0] mask = A_BIST_EN ? A_BIST_BM : A_BM;
  wire [63:0] merged = (memory[address] & ~mask) | (data & mask);

  // fault selection
  string stuck_macro;
  int    stuck_from = 0;
  int    sessions = 0;
  int    session_clocks = 0;
  bit    faulty = 1'b0;

  function automatic bit path_contains(string path, string part);
    for (int index = 0; index + part.len() <= path.len(); index++)
      if (path.substr(index, index + part.len() - 1) == part)
        return 1'b1;
    return 1'b0;
  endfunction

  initial begin
    if ($value$plusargs("stuck_macro=%s", stuck_macro) && $value$plusargs("stuck_from_session=%d", stuck_from))
      faulty = path_contains($sformatf("%m"), stuck_macro);
  end

  // A session counts once it ends, and only if the BIST port ran for at least one pass over the addresses.
  // A short pulse of A_BIST_EN, such as random start values before the first reset can give, must not
  // count: a gate-level run with seed 3 counted one session too many.
  always @(posedge A_BIST_CLK) begin
    if (A_BIST_EN && session_clocks < 256)
      session_clocks = session_clocks + 1;
  end

  always @(negedge A_BIST_EN) begin
    if (session_clocks >= 256)
      sessions = sessions + 1;
    session_clocks = 0;
  end

  function automatic logic [63:0] as_read(logic [7:0] at, logic [63:0] value);
    logic [63:0] result = value;
    if (faulty && stuck_from > 0 && (A_BIST_EN ? sessions + 1 : sessions) >= stuck_from) begin
      if (at == STUCK_ONE_ADDR)
        result[0] = 1'b1;
      if (at == STUCK_ZERO_ADDR)
        result[0] = 1'b0;
    end
    return result;
  endfunction

  always @(posedge clock) begin
    if (enable && write) begin
      memory[address] <= merged;
      if (read)
        read_data <= as_read(address, merged);
    end else if (enable && read) begin
      read_data <= as_read(address, memory[address]);
    end
  end

  assign A_DOUT = read_data;

endmodule
