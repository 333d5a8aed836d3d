// Ring neighbor: sends symbols into one receive link and parses the chip's transmit link
module drb_tb_neighbor (
  output logic       link_clk,
  output logic       link_ctl,
  output logic [7:0] link_data,
  input  logic       tx_clk,
  input  logic       tx_ctl,
  input  logic [7:0] tx_data
);

  timeunit 1ns;
  timeprecision 1ps;

  import drb_tb_pkg::*;

  string name = "neighbor";
  realtime half_period = 5.0;
  realtime launch_delay = 2.5;
  realtime sample_delay = 8.0;
  bit running = 1'b1;

  // transmit control
  bit heartbeat_enable = 1'b1;
  bit send_link_down = 1'b0;
  int heartbeat_period = 128;
  drb_frame send_queue[$];
  bit [8:0] raw_queue[$];
  drb_frame sent_log[$];

  // receive control and results
  bit monitor_enable = 1'b0;
  bit tolerant = 1'b0;
  bit two_idles = 1'b0;
  int expect_quiet = 0;
  drb_frame rx_frames[$];
  drb_frame rx_log[$];
  int protocol_errors = 0;
  int quiet_violations = 0;

  // frame counts for the heartbeat protocol
  int received_since_down = 0;
  int received_total = 0;
  int sent_since_chip_up = 0;
  int sent_total = 0;
  int chip_heartbeats = 0;
  int chip_link_downs = 0;
  bit link_down_forbidden = 1'b0;
  int chip_heartbeat_count = -1;
  int last_heartbeat_sent = 0;
  realtime last_heartbeat_ns = 0;
  int idle_histogram[4] = '{0, 0, 0, 0};

  // transmit state
  bit [7:0] frame_bytes[$];
  int idles_pending = 0;
  int symbols_since_heartbeat = 0;
  bit heartbeat_due = 1'b0;
  bit sending = 1'b0;
  bit link_down_sent = 1'b0;

  function automatic void push_frame(drb_frame f);
    send_queue.push_back(f);
  endfunction

  // the link died: what was left of the frame is never sent
  function automatic void abandon();
    frame_bytes.delete();
    sending = 1'b0;
    idles_pending = 1;
  endfunction

  function automatic bit busy();
    return sending || send_queue.size() > 0 || raw_queue.size() > 0;
  endfunction

  // both link counts restart when either end's receiver comes up
  function automatic void restart_link();
    received_since_down = 0;
    sent_since_chip_up = 0;
    chip_heartbeat_count = -1;
    rx_log.delete();
    sent_log.delete();
  endfunction

  // after a chip reset, the counters start from zero as well
  function automatic void restart_counts();
    restart_link();
    received_total = 0;
    sent_total = 0;
  endfunction

  function automatic bit [8:0] next_symbol();
    bit [8:0] symbol;

    symbols_since_heartbeat++;
    if (symbols_since_heartbeat >= heartbeat_period)
      heartbeat_due = 1'b1;

    if (frame_bytes.size() > 0) begin
      symbol = {1'b0, frame_bytes.pop_front()};
      return symbol;
    end
    sending = 1'b0;

    if (idles_pending > 0) begin
      idles_pending--;
      return {1'b1, SYM_IDLE};
    end

    if (heartbeat_due && (heartbeat_enable || send_link_down)) begin
      heartbeat_due = 1'b0;
      symbols_since_heartbeat = 0;
      if (send_link_down) begin
        link_down_sent = 1'b1;
        return {1'b1, SYM_LINK_DOWN};
      end

      // our own receiver comes up as LINK_DOWN ends
      if (link_down_sent) begin
        link_down_sent = 1'b0;
        restart_link();
      end
      last_heartbeat_sent = received_since_down;
      last_heartbeat_ns = $realtime;
      return {1'b1, SYM_HEARTBEAT | 8'(received_since_down % 128)};
    end

    if (raw_queue.size() > 0) begin
      symbol = raw_queue.pop_front();
      idles_pending = 1;
      return symbol;
    end

    if (send_queue.size() > 0) begin
      drb_frame f = send_queue.pop_front();
      f.line_bytes(frame_bytes);
      f.sent_ns = $realtime;
      f.index = sent_since_chip_up;
      idles_pending = f.gap;
      sending = 1'b1;

      // the heartbeat count takes only frames that reach their CRC word
      if (frame_bytes.size() == 4 * (f.words.size() + 1) && f.words[0][5:1] <= 16)
        sent_since_chip_up++;
      sent_total++;
      sent_log.push_back(f);
      return {1'b1, SYM_SOF | 8'(f.wrap)};
    end

    return {1'b1, SYM_IDLE};
  endfunction

  // transmit link, data launched after the forwarded edge
  initial begin
    link_clk = 1'b0;
    link_ctl = 1'b1;
    link_data = 8'h00;
    forever begin
      if (!running)
        wait (running);
      link_clk = 1'b1;
      #(launch_delay * 1ns);
      {link_ctl, link_data} = next_symbol();
      #((half_period - launch_delay) * 1ns);
      link_clk = 1'b0;
      #(half_period * 1ns);
    end
  end

  // receive parser
  bit in_frame = 1'b0;
  bit after_frame = 1'b0;
  bit after_idle = 1'b1;
  int idles_after_frame = 0;
  bit [7:0] rx_bytes[$];
  int rx_wrap = 0;
  int rx_expected_bytes = 0;

  function automatic void protocol_error(string message);
    if (tolerant)
      return;
    protocol_errors++;
    $display("BENCH FAIL %0.0f ns: %s receive: %s", $realtime, name, message);
  endfunction

  function automatic void close_frame(int verdict);
    drb_frame f = new();
    bit [7:0] content[$];
    bit [31:0] crc_word;
    int word_count = rx_bytes.size() / 4;
    for (int w = 0; w < word_count; w++)
      f.words.push_back({rx_bytes[4 * w], rx_bytes[4 * w + 1], rx_bytes[4 * w + 2], rx_bytes[4 * w + 3]});
    f.wrap = rx_wrap;
    if (verdict == CRC_TRUNCATED) begin
      f.crc_mode = CRC_TRUNCATED;
    end else begin
      crc_word = f.words.pop_back();
      f.content_bytes(content);
      if (crc_word == crc32_bytes(content))
        f.crc_mode = CRC_GOOD;
      else if (crc_word == ~crc32_bytes(content))
        f.crc_mode = CRC_INVERTED;
      else
        f.crc_mode = CRC_CORRUPT;
    end
    f.done_ns = $realtime;
    if (verdict != CRC_TRUNCATED)
      received_since_down++;
    f.index = received_since_down - 1;
    if (monitor_enable) begin
      rx_frames.push_back(f);
      rx_log.push_back(f);
    end
    in_frame = 1'b0;
    after_frame = 1'b1;
    idles_after_frame = 0;
  endfunction

  always @(posedge tx_clk) begin
    #(sample_delay * 1ns);
    if (monitor_enable)
      parse(tx_ctl, tx_data);
  end

  function automatic void parse(bit ctl, bit [7:0] data);
    if ((expect_quiet == 1 && !(ctl && (data == SYM_IDLE || data[7])))
        || (expect_quiet == 2 && !(ctl && data == SYM_IDLE))) begin
      quiet_violations++;
      if (quiet_violations <= 4)
        $display("BENCH FAIL %0.0f ns: %s receive: symbol %0b_%02h while only IDLE and heartbeats are allowed",
                 $realtime, name, ctl, data);
    end

    if (!ctl) begin
      if (!in_frame) begin
        protocol_error($sformatf("frame byte %02h outside a frame", data));
        return;
      end
      rx_bytes.push_back(data);
      if (rx_bytes.size() == 4) begin
        int length = rx_bytes[3][5:1];
        if (length > 16)
          protocol_error($sformatf("header with length %0d", length));
        rx_expected_bytes = 4 * (length + 2);
      end
      if (rx_bytes.size() == rx_expected_bytes)
        close_frame(CRC_GOOD);
      return;
    end

    if (in_frame) begin
      if (!tolerant)
        $display("%0.0f ns: %s receive: frame cut short after %0d bytes", $realtime, name, rx_bytes.size());
      close_frame(CRC_TRUNCATED);
      after_frame = 1'b0;
    end

    // at least one IDLE after every frame
    if (after_frame) begin
      if (data == SYM_IDLE) begin
        idles_after_frame++;
        after_idle = 1'b1;
        return;
      end
      if (idles_after_frame == 0)
        protocol_error($sformatf("control symbol %02h right after a frame, no IDLE", data));
      else if (two_idles && idles_after_frame == 1)
        protocol_error($sformatf("symbol %0b_%02h after a single IDLE with no transit backlog", ctl, data));
      idle_histogram[idles_after_frame > 3 ? 3 : idles_after_frame]++;
      after_frame = 1'b0;
    end

    if (data == SYM_IDLE) begin
      after_idle = 1'b1;
      return;
    end

    if (data[7:2] == 6'b010000 && data[1:0] != 2'b11) begin
      in_frame = 1'b1;
      rx_bytes.delete();
      rx_wrap = data[1:0];
      rx_expected_bytes = 8;
      received_total++;
      after_idle = 1'b0;
    end else if (data[7]) begin
      if (!after_idle)
        protocol_error("heartbeat not preceded by IDLE");
      chip_heartbeats++;
      chip_heartbeat_count = data[6:0];
      after_idle = 1'b0;
    end else if (data == SYM_LINK_DOWN) begin
      if (!after_idle)
        protocol_error("LINK_DOWN not preceded by IDLE");
      if (link_down_forbidden)
        protocol_error($sformatf("LINK_DOWN with no fault of the chip's own, our last heartbeat at %0.0f ns",
                                 last_heartbeat_ns));

      // the chip's side stays wrapped until our heartbeats bring it up, so we may restart the counts here
      chip_link_downs++;
      received_since_down = 0;
      sent_since_chip_up = 0;
      after_idle = 1'b0;
    end else begin
      protocol_error($sformatf("invalid control symbol %02h", data));
    end
  endfunction

endmodule
