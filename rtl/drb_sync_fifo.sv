// Single-clock FIFO with flop storage.
// A push lands in a staging register and is written to storage on the next
// clock, so the storage clock can be gated by a flop. A pushed word can be
// popped two cycles after its push.
module drb_sync_fifo #(
  parameter int WIDTH = 8,
  parameter int DEPTH = 32
) (
  input  logic                   clk,
  input  logic                   rst_n,
  input  logic                   clear,
  input  logic                   scan_en,

  input  logic                   push,
  input  logic [WIDTH-1:0]       push_data,
  output logic                   full,
  output logic [$clog2(DEPTH):0] level,

  input  logic                   pop,
  output logic [WIDTH-1:0]       pop_data,
  output logic                   empty
);

  localparam int ADDR_BITS = $clog2(DEPTH);

  logic [WIDTH-1:0]     storage [DEPTH];
  logic                 storage_clk;

  logic                 stage_valid;
  logic [WIDTH-1:0]     stage_data;
  logic [ADDR_BITS-1:0] stage_addr;
  logic [ADDR_BITS-1:0] wr_addr;
  logic [ADDR_BITS-1:0] rd_addr;
  logic                 push_accept;
  logic                 pop_accept;

  assign full = clear | level[ADDR_BITS];
  // The words in storage are the level less a word still in the staging register
  assign empty = (level == (ADDR_BITS + 1)'(stage_valid));
  assign push_accept = push & ~full;
  assign pop_accept = pop & ~empty;
  assign pop_data = storage[rd_addr];

  // pointers and counts
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stage_valid <= 1'b0;
      stage_data <= '0;
      stage_addr <= '0;
      wr_addr <= '0;
      rd_addr <= '0;
      level <= '0;
    end else if (clear) begin
      stage_valid <= 1'b0;
      wr_addr <= '0;
      rd_addr <= '0;
      level <= '0;
    end else begin
      stage_valid <= push_accept;
      if (push_accept) begin
        stage_data <= push_data;
        stage_addr <= wr_addr;
        wr_addr <= wr_addr + 1'b1;
      end
      if (pop_accept) begin
        rd_addr <= rd_addr + 1'b1;
      end
      level <= level + push_accept - pop_accept;
    end
  end

  // storage, clocked only in the cycle after a push
  drb_clock_gate u_storage_gate (
    .clk     (clk),
    .enable  (stage_valid),
    .scan_en (scan_en),
    .gclk    (storage_clk)
  );

  always_ff @(posedge storage_clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int i = 0; i < DEPTH; i++) begin
        storage[i] <= '0;
      end
    end else begin
      for (int i = 0; i < DEPTH; i++) begin
        if (stage_valid && stage_addr == ADDR_BITS'(i)) begin
          storage[i] <= stage_data;
        end
      end
    end
  end

endmodule
