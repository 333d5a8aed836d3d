// Host-out queue write side: delivered frames into port B, committed at each last word.
// While the host-out domain is held, words are taken and thrown away so that deliveries
// complete, and the rest of a frame cut by the hold is thrown away after it ends too.
module drb_host_out_write
  import drb_pkg::*;
(
  input  logic                clk_core,
  input  logic                rst_core_n,
  input  logic                hout_hold,
  input  logic                dp_hold,

  input  logic [FW_WIDTH-1:0] hout_word,
  input  logic                hout_valid,
  output logic                hout_ready,

  input  logic [8:0]          read_gray,
  output logic [8:0]          commit_gray,

  output logic                ram_men,
  output logic                ram_wen,
  output logic [7:0]          ram_addr,
  output logic [31:0]         ram_din,

  output logic                frame_done
);

  logic [8:0] read_binary;

  drb_host_gray_sync u_read_sync (
    .clk    (clk_core),
    .rst_n  (rst_core_n),
    .gray   (read_gray),
    .binary (read_binary)
  );

  // room for the word in the switch's bus register and a spare
  logic [8:0] write_addr;
  logic [8:0] used;
  logic       room;

  assign used = write_addr - read_binary;
  assign room = (used <= 9'd252);
  assign hout_ready = !dp_hold && (hout_hold || room);

  // frame tracking
  logic accept;
  logic word_last;
  logic frame_open;
  logic frame_open_next;
  logic discard;
  logic store;

  assign accept = hout_valid && hout_ready;
  assign word_last = hout_word[FW_LAST];
  assign store = accept && !hout_hold && !discard;

  always_comb begin
    frame_open_next = frame_open;
    if (accept) begin
      frame_open_next = !word_last;
    end
  end

  always_ff @(posedge clk_core or negedge rst_core_n) begin
    if (!rst_core_n) begin
      frame_open <= 1'b0;
      discard <= 1'b0;
      frame_done <= 1'b0;
    end else begin
      frame_open <= frame_open_next;
      discard <= frame_open_next && (hout_hold || discard);
      frame_done <= accept && word_last;
    end
  end

  // queue write, port B
  logic       commit_pending;
  logic [8:0] commit_addr;

  always_ff @(posedge clk_core or negedge rst_core_n) begin
    if (!rst_core_n) begin
      ram_men <= 1'b0;
      ram_wen <= 1'b0;
      ram_addr <= 8'd0;
      ram_din <= 32'd0;
      write_addr <= 9'd0;
      commit_pending <= 1'b0;
      commit_addr <= 9'd0;
      commit_gray <= 9'd0;
    end else begin
      if (hout_hold || dp_hold) begin
        ram_men <= 1'b0;
        ram_wen <= 1'b0;
        write_addr <= 9'd0;
        commit_pending <= 1'b0;
        commit_addr <= 9'd0;
        commit_gray <= 9'd0;
      end else begin
        ram_men <= store;
        ram_wen <= store;
        commit_pending <= store && word_last;
        if (store) begin
          ram_addr <= write_addr[7:0];
          ram_din <= hout_word[31:0];
          write_addr <= write_addr + 9'd1;
          commit_addr <= write_addr + 9'd1;
        end
        if (commit_pending) begin
          commit_gray <= commit_addr ^ (commit_addr >> 1);
        end
      end
    end
  end

endmodule
