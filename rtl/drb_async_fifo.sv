// Asynchronous FIFO with Gray-coded pointers and flop storage.
// A push lands in a staging register and is written to storage on the next
// write clock, so the storage clock can be gated by a flop. The write pointer
// is published to the read side only after that storage write. The staging
// word itself is clocked only when a push is offered.
module drb_async_fifo #(
  parameter int WIDTH = 8,
  parameter int DEPTH = 16
) (
  input  logic                     scan_en,

  input  logic                     wr_clk,
  input  logic                     wr_rst_n,
  input  logic                     wr_clear,
  input  logic                     wr_push,
  input  logic [WIDTH-1:0]         wr_data,
  output logic                     wr_full,
  output logic [$clog2(DEPTH):0]   wr_level,

  input  logic                     rd_clk,
  input  logic                     rd_rst_n,
  input  logic                     rd_clear,
  input  logic                     rd_pop,
  output logic [WIDTH-1:0]         rd_data,
  output logic                     rd_empty
);

  localparam int ADDR_BITS = $clog2(DEPTH);

  logic [WIDTH-1:0]     storage [DEPTH];
  logic                 storage_clk;

  logic                 stage_valid;
  logic [WIDTH-1:0]     stage_data;
  logic [ADDR_BITS-1:0] stage_addr;
  logic [ADDR_BITS:0]   wr_bin;
  logic [ADDR_BITS:0]   wr_gray;
  logic [ADDR_BITS:0]   wr_gray_synced;
  logic [ADDR_BITS:0]   rd_bin;
  logic [ADDR_BITS:0]   rd_gray;
  logic [ADDR_BITS:0]   rd_gray_synced;
  logic [ADDR_BITS:0]   rd_bin_seen;
  logic [ADDR_BITS:0]   rd_bin_decoded;
  logic [ADDR_BITS:0]   rd_bin_next;
  logic                 push_accept;
  logic                 pop_accept;

  // write side
  assign wr_level = wr_bin - rd_bin_seen;
  assign wr_full = wr_clear | wr_level[ADDR_BITS];
  assign push_accept = wr_push & ~wr_full;

  always_comb begin
    for (int i = 0; i <= ADDR_BITS; i++) begin
      rd_bin_decoded[i] = ^(rd_gray_synced >> i);
    end
  end

  // Write pointers and the read pointer's synchronizer, clocked from a push until the read side is seen to
  // have caught up. The read pointer cannot pass the write pointer, so it holds still while the gate is shut.
  logic pointer_clk;

  drb_clock_gate u_pointer_gate (
    .clk     (wr_clk),
    .enable  (wr_push || stage_valid || wr_clear || rd_bin_seen != wr_bin || !wr_rst_n),
    .scan_en (scan_en),
    .gclk    (pointer_clk)
  );

  always_ff @(posedge pointer_clk or negedge wr_rst_n) begin
    if (!wr_rst_n) begin
      stage_valid <= 1'b0;
      wr_bin <= '0;
      wr_gray <= '0;
      rd_bin_seen <= '0;
    end else if (wr_clear) begin
      stage_valid <= 1'b0;
      wr_bin <= '0;
      wr_gray <= '0;
      rd_bin_seen <= rd_bin_decoded;
    end else begin
      stage_valid <= push_accept;
      if (push_accept) begin
        wr_bin <= wr_bin + 1'b1;
      end
      wr_gray <= wr_bin ^ (wr_bin >> 1);
      rd_bin_seen <= rd_bin_decoded;
    end
  end

  // Staging word, clocked on a push request. The gate is open in reset too, since a simulation that starts in
  // reset sees no reset edge.
  logic stage_clk;

  drb_clock_gate u_stage_gate (
    .clk     (wr_clk),
    .enable  (wr_push || !wr_rst_n),
    .scan_en (scan_en),
    .gclk    (stage_clk)
  );

  always_ff @(posedge stage_clk or negedge wr_rst_n) begin
    if (!wr_rst_n) begin
      stage_data <= '0;
      stage_addr <= '0;
    end else if (push_accept) begin
      stage_data <= wr_data;
      stage_addr <= wr_bin[ADDR_BITS-1:0];
    end
  end

  drb_sync #(
    .WIDTH (ADDR_BITS + 1)
  ) u_rd_gray_sync (
    .clk   (pointer_clk),
    .rst_n (wr_rst_n),
    .d     (rd_gray),
    .q     (rd_gray_synced)
  );

  // storage, clocked only in the cycle after a push
  drb_clock_gate u_storage_gate (
    .clk     (wr_clk),
    .enable  (stage_valid),
    .scan_en (scan_en),
    .gclk    (storage_clk)
  );

  always_ff @(posedge storage_clk or negedge wr_rst_n) begin
    if (!wr_rst_n) begin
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

  // read side
  drb_sync #(
    .WIDTH (ADDR_BITS + 1)
  ) u_wr_gray_sync (
    .clk   (rd_clk),
    .rst_n (rd_rst_n),
    .d     (wr_gray),
    .q     (wr_gray_synced)
  );

  assign rd_empty = rd_clear | (rd_gray == wr_gray_synced);
  assign rd_data = storage[rd_bin[ADDR_BITS-1:0]];
  assign pop_accept = rd_pop & ~rd_empty;
  assign rd_bin_next = rd_bin + 1'b1;

  // Read pointer clock, open while the FIFO holds an entry. The enable leaves out rd_pop, which depends on
  // the stored word and so on the write clock.
  logic read_clk;

  drb_clock_gate u_read_gate (
    .clk     (rd_clk),
    .enable  (!rd_empty || rd_clear || !rd_rst_n),
    .scan_en (scan_en),
    .gclk    (read_clk)
  );

  always_ff @(posedge read_clk or negedge rd_rst_n) begin
    if (!rd_rst_n) begin
      rd_bin <= '0;
      rd_gray <= '0;
    end else if (rd_clear) begin
      rd_bin <= '0;
      rd_gray <= '0;
    end else if (pop_accept) begin
      rd_bin <= rd_bin_next;
      rd_gray <= rd_bin_next ^ (rd_bin_next >> 1);
    end
  end

endmodule
