// Host-in capture: DDR bytes to words, whole frames into the host-in queue.
// Both edges of hin_clk capture a byte, and the pair is merged on the rising edge.
// The header's length decides at once whether the whole frame fits, so a frame is
// either written completely or not at all, and the fill pointer never moves back.
// The commit pointer, which the core reads, moves only when a frame's last word is written.
// Past the capture registers everything runs on a clock that opens only while bytes or words move.
module drb_host_in (
  input  logic        hin_clk,
  input  logic        hin_rst_n,
  input  logic        scan_en,
  input  logic        hin_valid,
  input  logic [7:0]  hin_data,

  input  logic [8:0]  read_gray,
  output logic [8:0]  commit_gray,
  output logic [8:0]  fill_gray,

  output logic        ram_men,
  output logic        ram_wen,
  output logic [7:0]  ram_addr,
  output logic [31:0] ram_din,

  output logic        frame_toggle,
  output logic        drop_toggle
);

  // DDR capture
  logic       rise_valid;
  logic [7:0] rise_data;
  logic       fall_valid;
  logic [7:0] fall_data;
  logic       first_valid;
  logic [7:0] first_data;
  logic       second_valid;
  logic [7:0] second_data;

  // Rising-edge capture clock. The gate takes hin_valid straight from its pad, which settles within 4.0 ns
  // of the falling edge and so well inside the low half period in which the gate's latch is open. The
  // falling-edge registers stay on the free clock, because the layout hangs them on inverters of their own
  // higher in the tree, which makes up for the pad's slower falling edge.
  logic rise_gclk;
  logic stage_gclk;

  drb_clock_gate u_rise_gate (
    .clk     (hin_clk),
    .enable  (hin_valid || rise_valid || !hin_rst_n),
    .scan_en (scan_en),
    .gclk    (rise_gclk)
  );

  always_ff @(posedge rise_gclk or negedge hin_rst_n) begin
    if (!hin_rst_n) begin
      rise_valid <= 1'b0;
      rise_data <= 8'd0;
    end else begin
      rise_valid <= hin_valid;
      rise_data <= hin_data;
    end
  end

  always_ff @(negedge hin_clk or negedge hin_rst_n) begin
    if (!hin_rst_n) begin
      fall_valid <= 1'b0;
      fall_data <= 8'd0;
    end else begin
      fall_valid <= hin_valid;
      fall_data <= hin_data;
    end
  end

  // byte pair clock
  drb_clock_gate u_stage_gate (
    .clk     (hin_clk),
    .enable  (rise_valid || fall_valid || first_valid || second_valid || !hin_rst_n),
    .scan_en (scan_en),
    .gclk    (stage_gclk)
  );

  // the rising-edge byte came first, half a cycle before the falling-edge byte
  always_ff @(posedge stage_gclk or negedge hin_rst_n) begin
    if (!hin_rst_n) begin
      first_valid <= 1'b0;
      first_data <= 8'd0;
      second_valid <= 1'b0;
      second_data <= 8'd0;
    end else begin
      first_valid <= rise_valid;
      first_data <= rise_data;
      second_valid <= fall_valid;
      second_data <= fall_data;
    end
  end

  // Assembly and write clock. Open in reset too, since a simulation that starts in reset sees no reset edge.
  logic word_gclk;
  logic word_gate_on;
  logic word_valid;
  logic commit_pending;

  assign word_gate_on = first_valid || second_valid || word_valid || ram_men || commit_pending || !hin_rst_n;

  drb_clock_gate u_word_gate (
    .clk     (hin_clk),
    .enable  (word_gate_on),
    .scan_en (scan_en),
    .gclk    (word_gclk)
  );

  // byte assembly
  logic        one_byte;
  logic        two_bytes;
  logic [7:0]  byte_early;
  logic [7:0]  byte_late;
  logic [1:0]  byte_count;
  logic [23:0] partial;
  logic [31:0] word;

  assign two_bytes = first_valid && second_valid;
  assign one_byte = first_valid ^ second_valid;
  assign byte_early = first_valid ? first_data : second_data;
  assign byte_late = second_data;

  always_ff @(posedge word_gclk or negedge hin_rst_n) begin
    if (!hin_rst_n) begin
      byte_count <= 2'd0;
      partial <= 24'd0;
      word_valid <= 1'b0;
      word <= 32'd0;
    end else begin
      word_valid <= 1'b0;
      if (one_byte) begin
        if (byte_count == 2'd3) begin
          word_valid <= 1'b1;
          word <= {partial, byte_early};
        end
        partial <= {partial[15:0], byte_early};
        byte_count <= byte_count + 2'd1;
      end else if (two_bytes) begin
        if (byte_count == 2'd3) begin
          word_valid <= 1'b1;
          word <= {partial, byte_early};
        end else if (byte_count == 2'd2) begin
          word_valid <= 1'b1;
          word <= {partial[15:0], byte_early, byte_late};
        end
        partial <= {partial[7:0], byte_early, byte_late};
        byte_count <= byte_count + 2'd2;
      end
    end
  end

  // space check on the header
  logic [8:0] read_binary;
  logic [8:0] fill_addr;
  logic [8:0] used;
  logic [8:0] needed;
  logic [4:0] header_length;
  logic       fits;
  logic       in_frame;
  logic       frame_kept;
  logic [4:0] words_left;
  logic       write_word;
  logic       frame_end;

  // The core reads no further than the fill pointer, so once the two meet the read pointer holds still
  // until the next frame and its synchronizer can stop.
  logic read_gclk;

  drb_clock_gate u_read_gate (
    .clk     (hin_clk),
    .enable  (fill_addr != read_binary || !hin_rst_n),
    .scan_en (scan_en),
    .gclk    (read_gclk)
  );

  drb_host_gray_sync u_read_sync (
    .clk    (read_gclk),
    .rst_n  (hin_rst_n),
    .gray   (read_gray),
    .binary (read_binary)
  );

  assign header_length = word[5:1];
  assign used = fill_addr - read_binary;
  assign needed = {4'd0, header_length} + 9'd1;
  assign fits = (header_length <= 5'd16) && (used + needed <= 9'd256);

  assign write_word = word_valid && (in_frame ? frame_kept : fits);
  assign frame_end = word_valid && (in_frame ? (words_left == 5'd1) : (header_length == 5'd0));

  always_ff @(posedge word_gclk or negedge hin_rst_n) begin
    if (!hin_rst_n) begin
      in_frame <= 1'b0;
      frame_kept <= 1'b0;
      words_left <= 5'd0;
      drop_toggle <= 1'b0;
    end else begin
      if (word_valid) begin
        if (!in_frame) begin
          in_frame <= (header_length != 5'd0);
          frame_kept <= fits;
          words_left <= header_length;
          if (!fits) begin
            drop_toggle <= !drop_toggle;
          end
        end else begin
          words_left <= words_left - 5'd1;
          if (words_left == 5'd1) begin
            in_frame <= 1'b0;
          end
        end
      end
    end
  end

  // queue write, port A
  logic [8:0] commit_addr;

  always_ff @(posedge word_gclk or negedge hin_rst_n) begin
    if (!hin_rst_n) begin
      ram_men <= 1'b0;
      ram_wen <= 1'b0;
      ram_addr <= 8'd0;
      ram_din <= 32'd0;
      fill_addr <= 9'd0;
      fill_gray <= 9'd0;
      commit_pending <= 1'b0;
      commit_addr <= 9'd0;
    end else begin
      ram_men <= write_word;
      ram_wen <= write_word;
      commit_pending <= write_word && frame_end;
      if (write_word) begin
        ram_addr <= fill_addr[7:0];
        ram_din <= word;
        fill_addr <= fill_addr + 9'd1;
        fill_gray <= (fill_addr + 9'd1) ^ ((fill_addr + 9'd1) >> 1);
        commit_addr <= fill_addr + 9'd1;
      end
    end
  end

  // publish on the edge that writes the last word into the macro
  always_ff @(posedge word_gclk or negedge hin_rst_n) begin
    if (!hin_rst_n) begin
      commit_gray <= 9'd0;
      frame_toggle <= 1'b0;
    end else begin
      if (commit_pending) begin
        commit_gray <= commit_addr ^ (commit_addr >> 1);
        frame_toggle <= !frame_toggle;
      end
    end
  end

endmodule
