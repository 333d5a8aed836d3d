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
  int applied_count = 0;
  bit count_reported = 1'b0;
  int last_heartbeat_sent = 0;
  realtime last_heartbeat_ns = 0;
  int idle_histogram[4] = '{0, 0, 0, 0};

  // count restart, our side
  bit receiver_up = 1'b0;
  int heartbeats_heard = 0;
  bit restart_due = 1'b0;
  bit next_tag = 1'b0;
  bit awaited_tag = 1'b0;
  bit awaiting_answer = 1'b0;
  bit earlier_unanswered = 1'b0;
  bit answered = 1'b0;
  realtime restart_sent_ns = 0;
  int restarts_sent = 0;
  bit answer_due = 1'b0;
  bit answer_tag = 1'b0;
  realtime sent_done_ns[$];
  int restarts_queued = 0;
  int restart_gap = 1;

  // count restart, the chip's side
  bit restart_expected = 1'b0;
  bit restart_overdue = 1'b0;
  bit answer_overdue = 1'b0;
  realtime came_up_ns = 0;
  int bytes_since_up = 0;
  int bytes_since_restart = 0;
  bit chip_tag = 1'b1;
  bit wrap_forced = 1'b0;
  bit force_seen = 1'b0;
  int chip_restarts = 0;
  int chip_answers[2] = '{0, 0};
  realtime chip_restart_ns = -1.0;
  realtime went_down_ns = 0;
  bit link_down_awaited = 1'b0;
  realtime chip_release_ns = 0;
  realtime first_link_down_ns = 0;
  realtime last_link_down_ns = 0;

  // receive latency of this neighbor, in symbols, and a cut of the chip's link
  int receive_delay = 0;
  bit link_lost = 1'b0;

  // transmit state
  bit [7:0] frame_bytes[$];
  int idles_pending = 0;
  int symbols_since_heartbeat = 0;
  bit heartbeat_due = 1'b0;
  bit sending = 1'b0;
  bit link_down_sent = 1'b0;
  bit previous_idle = 1'b1;
  bit frame_counted = 1'b0;

  function automatic void push_frame(drb_frame f);
    send_queue.push_back(f);
  endfunction

  // the link died: what was left of the frame is never sent
  function automatic void abandon();
    frame_bytes.delete();
    frame_counted = 1'b0;
    sending = 1'b0;
    idles_pending = 1;
  endfunction

  function automatic bit busy();
    return sending || send_queue.size() > 0 || raw_queue.size() > 0;
  endfunction

  // A chip reset clears the chip's counters and sets its RESTART tag back to 0. Our receiver and both link counts
  // are left as they are, since a neighbor learns of the reset only from the chip's LINK_DOWN. An answer that the
  // reset swallowed is not reported as overdue.
  function automatic void chip_reset();
    received_total = 0;
    sent_total = 0;
    chip_heartbeat_count = -1;
    restart_expected = 1'b0;
    chip_tag = 1'b1;
    answer_overdue = 1'b1;
  endfunction

  // from the release on, LINK_DOWN must come before any heartbeat
  function automatic void chip_released();
    link_down_awaited = 1'b1;
    chip_release_ns = $realtime;
  endfunction

  // The chip's receiver on this side came up, as its wrap pin shows. One that came up under a forced wrap has
  // already sent its RESTART by the time the pin falls.
  function automatic void chip_went_down();
    went_down_ns = $realtime;
  endfunction

  function automatic void chip_came_up();
    if (!monitor_enable || chip_restart_ns > went_down_ns)
      return;
    restart_expected = 1'b1;
    restart_overdue = 1'b0;
    came_up_ns = $realtime;
    bytes_since_up = 0;
  endfunction

  function automatic bit [7:0] restart_symbol(bit tag);
    return tag ? 8'h1B : 8'h18;
  endfunction

  function automatic bit [7:0] answer_symbol(bit tag);
    return tag ? 8'h05 : 8'h06;
  endfunction

  function automatic void receiver_comes_up();
    receiver_up = 1'b1;
    heartbeats_heard = 0;
    answered = 1'b0;
    restart_due = 1'b1;
  endfunction

  // RESTART with tag 0 and, after gap IDLEs, RESTART with tag 1, before the chip can answer the first
  function automatic void send_restart_pair(int gap);
    next_tag = 1'b0;
    restart_due = 1'b1;
    restarts_queued = 1;
    restart_gap = gap;
  endfunction

  function automatic bit [8:0] next_symbol();
    bit [8:0] symbol;

    symbols_since_heartbeat++;
    if (symbols_since_heartbeat >= heartbeat_period)
      heartbeat_due = 1'b1;

    if (frame_bytes.size() > 0) begin
      symbol = {1'b0, frame_bytes.pop_front()};

      // the heartbeat count takes only frames that reach their CRC word
      if (frame_bytes.size() == 0 && frame_counted) begin
        frame_counted = 1'b0;
        sent_since_chip_up++;
        sent_done_ns.push_back($realtime);
      end
      return symbol;
    end
    sending = 1'b0;

    if (idles_pending > 0) begin
      idles_pending--;
      return {1'b1, SYM_IDLE};
    end

    // an answer, then our own RESTART, ahead of a heartbeat or LINK_DOWN, each after an IDLE
    if ((restart_due || answer_due) && !previous_idle)
      return {1'b1, SYM_IDLE};

    if (answer_due) begin
      answer_due = 1'b0;
      idles_pending = 1;
      return {1'b1, answer_symbol(answer_tag)};
    end

    if (restart_due) begin
      restart_due = 1'b0;
      if (awaiting_answer)
        earlier_unanswered = 1'b1;
      awaited_tag = next_tag;
      next_tag = !next_tag;
      awaiting_answer = 1'b1;
      answer_overdue = 1'b0;
      answered = 1'b0;
      restarts_sent++;
      restart_sent_ns = $realtime;
      bytes_since_restart = 0;
      sent_since_chip_up = 0;
      sent_done_ns.delete();
      sent_log.delete();
      idles_pending = 1;
      if (restarts_queued > 0) begin
        restarts_queued--;
        restart_due = 1'b1;
        idles_pending = restart_gap;
      end
      return {1'b1, restart_symbol(awaited_tag)};
    end

    if (heartbeat_due && (heartbeat_enable || send_link_down)) begin
      heartbeat_due = 1'b0;
      symbols_since_heartbeat = 0;
      if (send_link_down) begin
        link_down_sent = 1'b1;
        receiver_up = 1'b0;
        heartbeats_heard = 0;
        return {1'b1, SYM_LINK_DOWN};
      end
      link_down_sent = 1'b0;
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
      frame_counted = frame_bytes.size() == 4 * (f.words.size() + 1) && f.words[0][5:1] <= 16;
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
      previous_idle = link_ctl && link_data == SYM_IDLE;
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
  bit [8:0] receive_line[$];
  realtime receive_line_ns[$];
  realtime symbol_ns = 0;

  // The chip's link is cut here, and symbols on their way through our receive latency are lost. A RESTART or an
  // answer lost with them is no longer awaited, and the next RESTART is taken whenever it comes.
  function automatic void lose_link();
    link_lost = 1'b1;
    restart_expected = 1'b0;
    force_seen = 1'b1;
    if (awaiting_answer)
      earlier_unanswered = 1'b1;
    awaiting_answer = 1'b0;
    foreach (receive_line[i]) begin
      if (receive_line[i][8] && (receive_line[i][7:0] == 8'h18 || receive_line[i][7:0] == 8'h1B))
        chip_tag = receive_line[i][0];

      // the chip's frame counters take what it sent, lost or not
      if (receive_line[i][8] && receive_line[i][7:2] == 6'b010000 && receive_line[i][1:0] != 2'b11)
        received_total++;
    end
    receive_line.delete();
    receive_line_ns.delete();
    in_frame = 1'b0;
    after_frame = 1'b0;
    after_idle = 1'b1;
    receiver_up = 1'b0;
    heartbeats_heard = 0;
  endfunction

  function automatic void restore_link();
    link_lost = 1'b0;
  endfunction

  function automatic void report_error(string message);
    protocol_errors++;
    $display("BENCH FAIL %0.0f ns: %s receive: %s", $realtime, name, message);
  endfunction

  // frames cut by a reset or a dying link can break the symbol rules, which a tolerant neighbor accepts
  function automatic void protocol_error(string message);
    if (!tolerant)
      report_error(message);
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

  // Each symbol is timed at the forwarded edge that launched it, also when our receive latency holds it back.
  always @(posedge tx_clk) begin
    bit [8:0] held;
    #(sample_delay * 1ns);
    if (monitor_enable && !link_lost) begin
      receive_line.push_back({tx_ctl, tx_data});
      receive_line_ns.push_back($realtime - sample_delay);
      while (receive_line.size() > receive_delay) begin
        held = receive_line.pop_front();
        symbol_ns = receive_line_ns.pop_front();
        parse(held[8], held[7:0]);
      end
    end
  end

  // A chip heartbeat is applied only while our receiver is up and our latest RESTART is answered. The frames from
  // the count applied last up to its count, modulo 128, must all have been sent since that RESTART, so a count below
  // the last one reads as far ahead. A lagging count is fine. This holds through resets as well, so a tolerant
  // neighbor checks it too, and reports only the first miss after each answer.
  function automatic void check_heartbeat_count(int count);
    int sent_by_then = 0;
    int advance;
    if (!receiver_up || !answered)
      return;
    foreach (sent_done_ns[i])
      if (sent_done_ns[i] < symbol_ns)
        sent_by_then++;
    advance = ((count - applied_count) % 128 + 128) % 128;
    if (applied_count + advance > sent_by_then && !count_reported) begin
      count_reported = 1'b1;
      report_error($sformatf("heartbeat count %0d retires %0d frames past the count applied before (%0d), but only %0d frames were sent since our RESTART at %0.0f ns",
                             count, advance, applied_count % 128, sent_by_then, restart_sent_ns));
    end
    applied_count += advance;
  endfunction

  // A RESTART of the chip's must leave within 2 us of its coming up, or 300 ns when no frame goes ahead of it.
  // Its answer to ours gets 2 us or 400 ns. Each miss is reported once.
  function automatic void check_restart_due();
    realtime restart_limit = bytes_since_up == 0 ? 300.0 : 2000.0;
    realtime answer_limit = bytes_since_restart == 0 ? 400.0 : 2000.0;
    if (restart_expected && !restart_overdue && symbol_ns > came_up_ns + restart_limit) begin
      protocol_error($sformatf("no RESTART within %0.0f ns of the wrap pin falling at %0.0f ns", restart_limit,
                               came_up_ns));
      restart_overdue = 1'b1;
    end
    if (awaiting_answer && !answer_overdue && symbol_ns > restart_sent_ns + answer_limit) begin
      protocol_error($sformatf("no RESTART_ACK within %0.0f ns of our RESTART at %0.0f ns", answer_limit,
                               restart_sent_ns));
      answer_overdue = 1'b1;
    end
  endfunction

  function automatic void parse(bit ctl, bit [7:0] data);
    if ((expect_quiet == 1 && !(ctl && (data == SYM_IDLE || data[7])))
        || (expect_quiet == 2 && !(ctl && data == SYM_IDLE))) begin
      quiet_violations++;
      if (quiet_violations <= 4)
        $display("BENCH FAIL %0.0f ns: %s receive: symbol %0b_%02h while only IDLE and heartbeats are allowed",
                 $realtime, name, ctl, data);
    end

    check_restart_due();

    if (!ctl) begin
      if (!in_frame) begin
        protocol_error($sformatf("frame byte %02h outside a frame", data));
        return;
      end
      rx_bytes.push_back(data);

      // frames that leave ahead of a RESTART or its answer
      if (symbol_ns > came_up_ns)
        bytes_since_up++;
      if (symbol_ns > restart_sent_ns)
        bytes_since_restart++;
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
      if (link_down_awaited && symbol_ns > chip_release_ns) begin
        report_error($sformatf("heartbeat %02h before any LINK_DOWN since the chip reset was released at %0.0f ns",
                               data, chip_release_ns));
        link_down_awaited = 1'b0;
      end
      check_heartbeat_count(data[6:0]);

      // our receiver comes up after two heartbeats in a row
      if (!receiver_up && !send_link_down) begin
        heartbeats_heard++;
        if (heartbeats_heard == 2)
          receiver_comes_up();
      end
    end else if (data == SYM_LINK_DOWN) begin
      if (!after_idle)
        protocol_error("LINK_DOWN not preceded by IDLE");
      if (link_down_forbidden)
        protocol_error($sformatf("LINK_DOWN with no fault of the chip's own, our last heartbeat at %0.0f ns",
                                 last_heartbeat_ns));
      chip_link_downs++;
      last_link_down_ns = symbol_ns;
      if (link_down_awaited && symbol_ns > chip_release_ns) begin
        first_link_down_ns = symbol_ns;
        link_down_awaited = 1'b0;
      end
      receiver_up = 1'b0;
      heartbeats_heard = 0;
      after_idle = 1'b0;
    end else if (!after_idle && (data == 8'h18 || data == 8'h1B || data == 8'h06 || data == 8'h05)) begin
      protocol_error($sformatf("RESTART or RESTART_ACK %02h not preceded by IDLE", data));
    end else if (data == 8'h18 || data == 8'h1B) begin
      if (!restart_expected && !wrap_forced && !force_seen)
        protocol_error($sformatf("RESTART %02h with no coming up of the chip's receiver", data));
      if (data[0] == chip_tag)
        protocol_error($sformatf("RESTART %02h carries the tag of the chip's previous RESTART", data));

      // the chip's sent count restarts here, and so does our received count
      restart_expected = 1'b0;
      force_seen = wrap_forced;
      chip_tag = data[0];
      chip_restarts++;
      chip_restart_ns = symbol_ns;
      received_since_down = 0;
      last_heartbeat_sent = 0;
      rx_log.delete();
      answer_due = 1'b1;
      answer_tag = data[0];
      after_idle = 1'b0;
    end else if (data == 8'h06 || data == 8'h05) begin
      chip_answers[data[0]]++;
      if (awaiting_answer && data[0] == awaited_tag) begin
        awaiting_answer = 1'b0;
        earlier_unanswered = 1'b0;
        answered = 1'b1;
        applied_count = 0;
        count_reported = 1'b0;
      end else if (earlier_unanswered && data[0] != awaited_tag) begin
        earlier_unanswered = 1'b0;
      end else begin
        protocol_error($sformatf("RESTART_ACK %02h answers no RESTART of ours", data));
      end
      after_idle = 1'b0;
    end else begin
      protocol_error($sformatf("invalid control symbol %02h", data));
    end
  endfunction

endmodule
