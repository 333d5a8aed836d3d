// Host-out launch: committed frames from port A to one byte per clk_tx_ref cycle.
// hout_clk is clk_tx_ref divided by 2 and the bytes change on the same rising edge, so
// the host sees one byte per edge of hout_clk. Between frames, and whenever there is
// nothing to send, hout_data carries the credit byte computed from the host-in pointers.
// The word buffer is refilled straight from the read register when it runs empty, which
// keeps a word every four cycles with one read in flight.
module drb_host_out
  import drb_pkg::*;
(
  input  logic        tx_clk,
  input  logic        hout_rst_n,
  input  logic        scan_en,

  input  logic [8:0]  commit_gray,
  output logic [8:0]  read_gray,

  output logic        ram_men,
  output logic        ram_ren,
  output logic [7:0]  ram_addr,
  input  logic [31:0] ram_q,

  input  logic        hin_rst_n,
  input  logic [8:0]  hin_fill_gray,
  input  logic [8:0]  hin_read_gray,

  output logic        hout_clk_div,
  output logic        hout_valid,
  output logic [7:0]  hout_data
);

  // forwarded clock
  always_ff @(posedge tx_clk or negedge hout_rst_n) begin
    if (!hout_rst_n) begin
      hout_clk_div <= 1'b0;
    end else begin
      hout_clk_div <= !hout_clk_div;
    end
  end

  // Credit and commit sampling clock, open one edge in four. The credit byte is then at most about
  // 200 ns old at the pins, half of what the host's credit rule allows, and a new commit is seen at most
  // 60 ns later than with a sample on every edge.
  logic [1:0] sample_phase;
  logic       sample_gclk;

  always_ff @(posedge tx_clk or negedge hout_rst_n) begin
    if (!hout_rst_n) begin
      sample_phase <= 2'd0;
    end else begin
      sample_phase <= sample_phase + 2'd1;
    end
  end

  drb_clock_gate u_sample_gate (
    .clk     (tx_clk),
    .enable  (sample_phase == 2'd0 || !hout_rst_n),
    .scan_en (scan_en),
    .gclk    (sample_gclk)
  );

  // credit byte
  logic       hin_running;
  logic [8:0] hin_fill;
  logic [8:0] hin_read;
  logic [8:0] hin_used;
  logic [8:0] hin_free;
  logic [7:0] credit;

  drb_sync u_hin_running_sync (
    .clk   (sample_gclk),
    .rst_n (hout_rst_n),
    .d     (hin_rst_n),
    .q     (hin_running)
  );

  drb_host_gray_sync u_fill_sync (
    .clk    (sample_gclk),
    .rst_n  (hout_rst_n),
    .gray   (hin_fill_gray),
    .binary (hin_fill)
  );

  drb_host_gray_sync u_hin_read_sync (
    .clk    (sample_gclk),
    .rst_n  (hout_rst_n),
    .gray   (hin_read_gray),
    .binary (hin_read)
  );

  // The two pointers cross by different paths, so the read pointer can briefly look
  // ahead of the fill pointer. We treat that as an empty queue.
  assign hin_used = hin_fill - hin_read;
  assign hin_free = (hin_used > 9'd256) ? 9'd256 : (9'd256 - hin_used);

  always_ff @(posedge sample_gclk or negedge hout_rst_n) begin
    if (!hout_rst_n) begin
      credit <= 8'd0;
    end else begin
      credit <= hin_running ? {2'b00, hin_free[8:3]} : 8'd0;
    end
  end

  // queue read, port A
  logic [8:0] commit_binary;
  logic [8:0] read_addr;
  logic       read_stage1;
  logic       read_stage2;
  logic       next_full;
  logic [31:0] next_word;
  logic       issue;
  logic       load;

  drb_host_gray_sync u_commit_sync (
    .clk    (sample_gclk),
    .rst_n  (hout_rst_n),
    .gray   (commit_gray),
    .binary (commit_binary)
  );

  assign issue = (commit_binary != read_addr) && !next_full && !ram_ren && !read_stage1 && !read_stage2;

  // Read clock. Open in reset too, since a simulation that starts in reset sees no reset edge.
  logic read_gclk;

  drb_clock_gate u_read_gate (
    .clk     (tx_clk),
    .enable  (commit_binary != read_addr || ram_ren || read_stage1 || read_stage2 || !hout_rst_n),
    .scan_en (scan_en),
    .gclk    (read_gclk)
  );

  always_ff @(posedge read_gclk or negedge hout_rst_n) begin
    if (!hout_rst_n) begin
      read_addr <= 9'd0;
      read_gray <= 9'd0;
      ram_men <= 1'b0;
      ram_ren <= 1'b0;
      ram_addr <= 8'd0;
      read_stage1 <= 1'b0;
      read_stage2 <= 1'b0;
    end else begin
      ram_men <= issue;
      ram_ren <= issue;
      read_stage1 <= ram_ren;
      read_stage2 <= read_stage1;
      if (issue) begin
        ram_addr <= read_addr[7:0];
        read_addr <= read_addr + 9'd1;
        read_gray <= (read_addr + 9'd1) ^ ((read_addr + 9'd1) >> 1);
      end
    end
  end

  // byte engine
  logic [31:0] load_word;
  logic        load_ready;
  logic [23:0] shift;
  logic [1:0]  bytes_left;
  logic        sending;
  logic [4:0]  words_left;
  logic        gap_due;
  logic        load_first;
  logic        load_last;

  assign load_ready = next_full || read_stage2;
  assign load_word = next_full ? next_word : ram_q;
  assign load = !sending && !gap_due && load_ready;
  assign load_first = (words_left == 5'd0);
  assign load_last = load_first ? (load_word[HDR_LEN_HI:HDR_LEN_LO] == 5'd0) : (words_left == 5'd1);

  // word buffer and byte shifter clocks
  logic buffer_gclk;
  logic shift_gclk;

  drb_clock_gate u_buffer_gate (
    .clk     (tx_clk),
    .enable  (read_stage2 || !hout_rst_n),
    .scan_en (scan_en),
    .gclk    (buffer_gclk)
  );

  drb_clock_gate u_shift_gate (
    .clk     (tx_clk),
    .enable  (sending || next_full || read_stage2 || !hout_rst_n),
    .scan_en (scan_en),
    .gclk    (shift_gclk)
  );

  always_ff @(posedge tx_clk or negedge hout_rst_n) begin
    if (!hout_rst_n) begin
      next_full <= 1'b0;
    end else begin
      if (load) begin
        next_full <= 1'b0;
      end else if (read_stage2) begin
        next_full <= 1'b1;
      end
    end
  end

  always_ff @(posedge buffer_gclk or negedge hout_rst_n) begin
    if (!hout_rst_n) begin
      next_word <= 32'd0;
    end else if (!load && read_stage2) begin
      next_word <= ram_q;
    end
  end

  always_ff @(posedge shift_gclk or negedge hout_rst_n) begin
    if (!hout_rst_n) begin
      shift <= 24'd0;
      bytes_left <= 2'd0;
      words_left <= 5'd0;
    end else if (sending) begin
      shift <= {shift[15:0], 8'd0};
      bytes_left <= bytes_left - 2'd1;
    end else if (load) begin
      shift <= load_word[23:0];
      bytes_left <= 2'd3;
      words_left <= load_first ? load_word[HDR_LEN_HI:HDR_LEN_LO] : (words_left - 5'd1);
    end
  end

  // The launch registers stay on the free clock, because the layout moves the output registers onto
  // port leaves of their own beside the forwarded hout_clk.
  always_ff @(posedge tx_clk or negedge hout_rst_n) begin
    if (!hout_rst_n) begin
      sending <= 1'b0;
      gap_due <= 1'b0;
      hout_valid <= 1'b0;
      hout_data <= 8'd0;
    end else begin
      if (sending) begin
        hout_valid <= 1'b1;
        hout_data <= shift[23:16];
        sending <= (bytes_left != 2'd1);
      end else if (load) begin
        hout_valid <= 1'b1;
        hout_data <= load_word[31:24];
        sending <= 1'b1;
        gap_due <= load_last;
      end else begin
        hout_valid <= 1'b0;
        hout_data <= credit;
        gap_due <= 1'b0;
      end
    end
  end

endmodule
