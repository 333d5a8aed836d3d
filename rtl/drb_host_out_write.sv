// Host-out queue write side: delivered frames into port B, committed at each last word.
// While the host-out domain is held, words are taken and thrown away so that deliveries
// complete, and the rest of a frame cut by the hold is thrown away after it ends too. A
// datapath hold ends the frame in progress instead, since its delivery is dropped.
module drb_host_out_write
  import drb_pkg::*;
(
  input  logic                clk_core,
  input  logic                rst_core_n,
  input  logic                scan_en,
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

  logic [8:0] read_converted;
  logic [8:0] read_binary;
  logic       read_gclk;

  drb_host_gray_sync u_read_sync (
    .clk    (read_gclk),
    .rst_n  (rst_core_n),
    .gray   (read_gray),
    .binary (read_converted)
  );

  // Room for the word in the switch's bus register and a spare. The compare is registered so that
  // hout_ready leaves a flop, and it counts the word stored in this cycle so the flop is not a cycle
  // behind the writes. The read pointer is one cycle older than before, which only lowers the room.
  logic [8:0] write_addr;
  logic [8:0] used;
  logic [8:0] used_after_hold;
  logic       room;
  logic       room_next;
  logic       store;

  assign used = write_addr - read_binary;
  assign used_after_hold = 9'd0 - read_binary;

  always_comb begin
    if (hout_hold || dp_hold) begin
      room_next = used_after_hold <= 9'd252;
    end else if (store) begin
      room_next = used <= 9'd251;
    end else begin
      room_next = used <= 9'd252;
    end
  end

  // The sender reads no further than the write pointer, so once the two meet its read pointer holds still
  // until the next delivery, and the synchronizer and the room flag can stop.
  drb_clock_gate u_read_gate (
    .clk     (clk_core),
    .enable  (write_addr != read_binary || !room || hout_valid || hout_hold || dp_hold || !rst_core_n),
    .scan_en (scan_en),
    .gclk    (read_gclk)
  );

  always_ff @(posedge read_gclk or negedge rst_core_n) begin
    if (!rst_core_n) begin
      read_binary <= 9'd0;
      room <= 1'b0;
    end else begin
      read_binary <= read_converted;
      room <= room_next;
    end
  end

  assign hout_ready = !dp_hold && (hout_hold || room);

  // frame tracking
  logic accept;
  logic word_last;
  logic frame_open;
  logic frame_open_next;
  logic discard;

  assign accept = hout_valid && hout_ready;
  assign word_last = hout_word[FW_LAST];
  assign store = accept && !hout_hold && !discard;

  always_comb begin
    frame_open_next = frame_open;
    if (accept) begin
      frame_open_next = !word_last;
    end
  end

  // Frame tracking and write clock. Open in reset too, since a simulation that starts in reset sees no reset edge.
  logic       track_gclk;
  logic       commit_pending;

  drb_clock_gate u_track_gate (
    .clk     (clk_core),
    .enable  (hout_valid || ram_men || commit_pending || frame_done || hout_hold || dp_hold || !rst_core_n),
    .scan_en (scan_en),
    .gclk    (track_gclk)
  );

  always_ff @(posedge track_gclk or negedge rst_core_n) begin
    if (!rst_core_n) begin
      frame_open <= 1'b0;
      discard <= 1'b0;
      frame_done <= 1'b0;
    end else if (dp_hold) begin
      // The reorder engines drop a delivery that the datapath hold cuts, so the rest of
      // that frame never comes and the next word starts a frame.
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
  logic [8:0] commit_addr;

  always_ff @(posedge track_gclk or negedge rst_core_n) begin
    if (!rst_core_n) begin
      ram_men <= 1'b0;
      ram_wen <= 1'b0;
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
          write_addr <= write_addr + 9'd1;
          commit_addr <= write_addr + 9'd1;
        end
        if (commit_pending) begin
          commit_gray <= commit_addr ^ (commit_addr >> 1);
        end
      end
    end
  end

  // address and data clock
  logic write_gclk;

  drb_clock_gate u_write_gate (
    .clk     (clk_core),
    .enable  (hout_valid || !rst_core_n),
    .scan_en (scan_en),
    .gclk    (write_gclk)
  );

  always_ff @(posedge write_gclk or negedge rst_core_n) begin
    if (!rst_core_n) begin
      ram_addr <= 8'd0;
      ram_din <= 32'd0;
    end else if (store) begin
      ram_addr <= write_addr[7:0];
      ram_din <= hout_word[31:0];
    end
  end

endmodule
