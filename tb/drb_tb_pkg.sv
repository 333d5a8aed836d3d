// Frames, CRC and the reference model of the chip's frame behaviour
package drb_tb_pkg;

  timeunit 1ns;
  timeprecision 1ps;

  // output ports as the bench sees them
  localparam int PORT_TXA = 0;
  localparam int PORT_TXB = 1;
  localparam int PORT_HOST = 2;

  // CRC word as sent, and the receiver's verdict
  localparam int CRC_GOOD = 0;
  localparam int CRC_INVERTED = 1;
  localparam int CRC_CORRUPT = 2;
  localparam int CRC_TRUNCATED = 3;

  // control symbols
  localparam bit [7:0] SYM_IDLE = 8'h00;
  localparam bit [7:0] SYM_SOF = 8'h40;
  localparam bit [7:0] SYM_LINK_DOWN = 8'h20;
  localparam bit [7:0] SYM_HEARTBEAT = 8'h80;

  function automatic string port_name(int port);
    case (port)
      PORT_TXA: return "txa";
      PORT_TXB: return "txb";
      default: return "hout";
    endcase
  endfunction

  // CRC-32/BZIP2
  function automatic bit [31:0] crc32_byte(bit [31:0] crc, bit [7:0] data);
    crc = crc ^ {data, 24'h0};
    for (int i = 0; i < 8; i++)
      crc = crc[31] ? ((crc << 1) ^ 32'h04C1_1DB7) : (crc << 1);
    return crc;
  endfunction

  function automatic bit [31:0] crc32_bytes(bit [7:0] data[$]);
    bit [31:0] crc = 32'hFFFF_FFFF;
    foreach (data[i])
      crc = crc32_byte(crc, data[i]);
    return ~crc;
  endfunction

  // small xorshift generator, so traffic does not depend on the simulator's seed
  class drb_random;
    bit [31:0] state;

    function new(int seed);
      state = 32'h9E37_79B9 ^ seed;
      if (state == 0)
        state = 1;
    endfunction

    function int next();
      state = state ^ (state << 13);
      state = state ^ (state >> 17);
      state = state ^ (state << 5);
      return int'(state & 32'h7FFF_FFFF);
    endfunction

    function int range(int low, int high);
      return low + next() % (high - low + 1);
    endfunction
  endclass

  class drb_frame;
    bit [31:0] words[$];
    int wrap;
    int crc_mode;
    int truncate_bytes;
    int gap;
    int tag;
    int origin;
    int index;
    realtime sent_ns;
    realtime done_ns;

    function new();
      wrap = 0;
      crc_mode = CRC_GOOD;
      truncate_bytes = 0;
      gap = 1;
      tag = 0;
      origin = -1;
      index = -1;
      sent_ns = -1.0;
      done_ns = -1.0;
    endfunction

    static function drb_frame make(int dst, int src, int class_id, int seq, int length,
                                   int tag, bit resync = 0, int wrap = 0);
      drb_frame f = new();
      bit [31:0] header;
      header = {dst[5:0], src[5:0], class_id[1:0], seq[11:0], length[4:0], resync};
      f.words.push_back(header);
      for (int i = 0; i < length; i++)
        f.words.push_back(i == 0 ? tag : (tag * 32'h0001_0001) ^ (i * 32'h1357_9BDF));
      f.tag = tag;
      f.wrap = wrap;
      return f;
    endfunction

    function int dst();
      return int'(words[0][31:26]);
    endfunction

    function int src();
      return int'(words[0][25:20]);
    endfunction

    function int class_id();
      return int'(words[0][19:18]);
    endfunction

    function int seq();
      return int'(words[0][17:6]);
    endfunction

    function int payload_length();
      return int'(words[0][5:1]);
    endfunction

    function bit resync();
      return words[0][0];
    endfunction

    function int key();
      return src() * 4 + class_id();
    endfunction

    function int length();
      return words.size();
    endfunction

    function void content_bytes(ref bit [7:0] data[$]);
      data.delete();
      foreach (words[i])
        for (int b = 3; b >= 0; b--)
          data.push_back(words[i][8 * b +: 8]);
    endfunction

    function bit [31:0] crc();
      bit [7:0] data[$];
      content_bytes(data);
      return crc32_bytes(data);
    endfunction

    // symbols after SOF: header, payload and CRC bytes as this frame is to be sent
    function void line_bytes(ref bit [7:0] data[$]);
      bit [31:0] crc_word;
      content_bytes(data);
      crc_word = crc();
      case (crc_mode)
        CRC_INVERTED: crc_word = ~crc_word;
        CRC_CORRUPT: crc_word = crc_word ^ 32'h0010_2000;
        default: ;
      endcase
      for (int b = 3; b >= 0; b--)
        data.push_back(crc_word[8 * b +: 8]);
      if (crc_mode == CRC_TRUNCATED)
        while (data.size() > truncate_bytes)
          void'(data.pop_back());
    endfunction

    // A node forwards a frame cut upstream at its header's length: the words it received whole, zero words up to
    // the length and the inverse of the CRC over what it sent. The bench cuts passing frames only in the header,
    // at a word boundary of the payload or in the CRC, since the rule leaves open what a partial word becomes.
    function drb_frame forwarded_cut();
      drb_frame f = copy();
      int whole = truncate_bytes / 4;
      for (int i = whole; i < f.words.size(); i++)
        f.words[i] = 0;
      f.crc_mode = CRC_INVERTED;
      return f;
    endfunction

    function bit same_content(drb_frame other);
      if (other.words.size() != words.size())
        return 0;
      foreach (words[i])
        if (other.words[i] != words[i])
          return 0;
      return 1;
    endfunction

    function drb_frame copy();
      drb_frame f = new();
      f.words = words;
      f.wrap = wrap;
      f.crc_mode = crc_mode;
      f.truncate_bytes = truncate_bytes;
      f.gap = gap;
      f.tag = tag;
      f.origin = origin;
      return f;
    endfunction

    function string text();
      return $sformatf("[dst %0d src %0d class %0d seq %0d len %0d%s wrap %0d tag %0h]",
                       dst(), src(), class_id(), seq(), payload_length(),
                       resync() ? " resync" : "", wrap, words.size() > 1 ? words[1] : 0);
    endfunction
  endclass

  // Duplicate filter, one decision at a time in the order the chip judges frames
  class drb_filter_model;
    bit valid[256];
    bit [11:0] expected_seq[256];
    bit [15:0] bitmap[256];
    int since_resync[256];
    drb_frame parked[int];
    int duplicates;
    int skips;
    int delivered;

    function new();
      clear();
      duplicates = 0;
      skips = 0;
      delivered = 0;
    endfunction

    function void clear();
      for (int k = 0; k < 256; k++) begin
        valid[k] = 0;
        expected_seq[k] = 0;
        bitmap[k] = 0;
        since_resync[k] = 0;
      end
      parked.delete();
    endfunction

    function int slot(int key, bit [11:0] seq);
      return key * 4096 + int'(seq);
    endfunction

    function void emit(drb_frame f, ref drb_frame out[$]);
      out.push_back(f);
      delivered++;
    endfunction

    function void release_all(int key, ref drb_frame out[$]);
      for (int i = 0; i < 16; i++)
        if (bitmap[key][i]) begin
          bit [11:0] seq = expected_seq[key] + 12'(i + 1);
          emit(parked[slot(key, seq)], out);
          parked.delete(slot(key, seq));
        end
      bitmap[key] = 0;
    endfunction

    // deliver the candidate at expected_seq and the held run behind it
    function void release_run(int key, ref drb_frame out[$]);
      while (bitmap[key][0]) begin
        emit(parked[slot(key, expected_seq[key])], out);
        parked.delete(slot(key, expected_seq[key]));
        bitmap[key] = bitmap[key] >> 1;
        expected_seq[key] = expected_seq[key] + 1;
      end
      bitmap[key] = bitmap[key] >> 1;
    endfunction

    // E - R for the resync frame R that restarted the window, kept while it is 1 to 16
    function void follow_resync(int key, bit [11:0] old_expected);
      if (since_resync[key] != 0) begin
        since_resync[key] += int'(expected_seq[key] - old_expected);
        if (since_resync[key] > 16)
          since_resync[key] = 0;
      end
    endfunction

    function void judge(drb_frame f, ref drb_frame out[$]);
      int key = f.key();
      bit [11:0] seq = f.seq();
      bit [11:0] distance;
      bit [11:0] old_expected;

      // a second copy of the resync frame that restarted the window
      if (valid[key] && f.resync() && since_resync[key] != 0
          && expected_seq[key] - seq == 12'(since_resync[key])) begin
        duplicates++;
        return;
      end

      if (!valid[key] || f.resync()) begin
        release_all(key, out);
        emit(f, out);
        valid[key] = 1;
        expected_seq[key] = seq + 1;
        bitmap[key] = 0;
        since_resync[key] = f.resync() ? 1 : 0;
        return;
      end

      distance = seq - expected_seq[key];
      old_expected = expected_seq[key];
      if (distance == 0) begin
        emit(f, out);
        expected_seq[key] = expected_seq[key] + 1;
        release_run(key, out);
        follow_resync(key, old_expected);
      end else if (distance <= 16) begin
        if (bitmap[key][distance - 1]) begin
          duplicates++;
        end else begin
          bitmap[key][distance - 1] = 1'b1;
          parked[slot(key, seq)] = f;
          if (distance == 16)
            since_resync[key] = 0;
        end
      end else if (distance >= 2048) begin
        duplicates++;
      end else begin
        release_all(key, out);
        emit(f, out);
        expected_seq[key] = seq + 1;
        since_resync[key] = 0;
      end
    endfunction

    // gap skipped by age: move to the oldest parked number and deliver its run
    function void age(int key, ref drb_frame out[$]);
      int first = -1;
      bit [11:0] old_expected = expected_seq[key];
      for (int i = 15; i >= 0; i--)
        if (bitmap[key][i])
          first = i;
      if (first < 0)
        return;
      skips++;
      expected_seq[key] = expected_seq[key] + 12'(first + 1);
      bitmap[key] = bitmap[key] >> first;
      release_run(key, out);
      follow_resync(key, old_expected);
    endfunction

    function int parked_count(int key);
      return $countones(bitmap[key]);
    endfunction
  endclass

  // one expected arrival of a frame at a ring port or at the host
  class drb_expect;
    drb_frame frame;
    int port;
    int wrap;
    int alt_port;
    int alt_wrap;
    int verdict;
    bit optional;
    bit arrived;
    int stream;
    bit in_window;
    realtime arrived_ns;
    drb_frame history_frame;
    int history_port;
    bit at_risk;

    function new(drb_frame frame, int port, int wrap, int verdict);
      this.frame = frame;
      this.port = port;
      this.wrap = wrap;
      this.verdict = verdict;
      alt_port = -1;
      alt_wrap = 0;
      optional = 0;
      arrived = 0;
      stream = -1;
      in_window = 0;
      arrived_ns = -1.0;
      history_frame = null;
      history_port = -1;
      at_risk = 0;
    endfunction

    function bit accepts(int at_port, int at_wrap);
      return (at_port == port && at_wrap == wrap) || (at_port == alt_port && at_wrap == alt_wrap);
    endfunction
  endclass

  // Forwarding rules, filter and scoreboard of everything the chip must send
  class drb_ref_model;
    int node_id;
    bit host_ring;
    bit wrap_west;
    bit wrap_east;
    bit turn_alternative;
    bit replay_tolerant;
    bit strict_host_order;
    int bad_tolerated[3];
    drb_filter_model filter;

    drb_expect ring_expect[$];
    drb_expect host_expect[$];
    drb_frame unmatched[$];
    int unmatched_port[$];
    drb_frame arrived_log[2][$];
    drb_frame deferred[$];
    int deferred_replays;

    // the 16 places of each transmit port's history, newest last
    drb_frame history[2][$];
    bit history_cut[2];

    int errors;
    int turn_drops;
    int stripped;
    int replays_seen;
    int bad_arrivals;
    int last_stream_order[2][8];

    // figures of the measurement window
    bit window_open;
    realtime window_start_ns;
    realtime window_end_ns;
    longint offered_words;
    longint delivered_words;
    longint passing_words_in_window;
    longint host_words_in_window;
    longint local_words_in_window;

    function new();
      node_id = 0;
      host_ring = 0;
      wrap_west = 0;
      wrap_east = 0;
      turn_alternative = 0;
      replay_tolerant = 0;
      strict_host_order = 0;
      foreach (bad_tolerated[i])
        bad_tolerated[i] = 0;
      filter = new();
      errors = 0;
      turn_drops = 0;
      stripped = 0;
      replays_seen = 0;
      deferred_replays = 0;
      bad_arrivals = 0;
      for (int p = 0; p < 2; p++)
        for (int s = 0; s < 8; s++)
          last_stream_order[p][s] = -1;
      window_open = 0;
      window_start_ns = 0;
      window_end_ns = 0;
      offered_words = 0;
      delivered_words = 0;
      passing_words_in_window = 0;
      host_words_in_window = 0;
      local_words_in_window = 0;
    endfunction

    function void fail(string message);
      errors++;
      $display("BENCH FAIL %0.0f ns: %s", $realtime, message);
    endfunction

    // passing route of a ring frame, -1 when it is dropped at a turn
    function void pass_route(int ring, int wrap_in, output int port, output int wrap_out);
      bit blocked = (ring == 0) ? wrap_east : wrap_west;
      port = (ring == 0) ? PORT_TXA : PORT_TXB;
      wrap_out = wrap_in;
      if (blocked) begin
        port = (ring == 0) ? PORT_TXB : PORT_TXA;
        wrap_out = wrap_in + 1;
        if (wrap_in >= 2)
          port = -1;
      end
    endfunction

    // While the replay of a wrapped side catches up, a frame bound for that side may still leave on it unchanged.
    function void allow_deferral(drb_expect e, int blocked_port, int wrap_in);
      e.alt_port = blocked_port;
      e.alt_wrap = wrap_in;
    endfunction

    function drb_expect add_ring_expect(drb_frame f, int port, int wrap, int verdict, int ring);
      drb_expect e = new(f, port, wrap, verdict);
      e.in_window = window_open;
      if (turn_alternative && wrap < 2) begin
        e.alt_port = (port == PORT_TXA) ? PORT_TXB : PORT_TXA;
        e.alt_wrap = wrap + 1;
      end
      ring_expect.push_back(e);
      retry_unmatched();
      return e;
    endfunction

    // a frame from a neighbor, judged as rule 1 to 5 of the forwarding rules
    function void offer_ring(drb_frame f, int ring, int stream = -1);
      bit bad = (f.crc_mode != CRC_GOOD);
      bit is_local = 0;
      bit pass = 0;
      int port;
      int wrap_out;

      // a frame cut in its header, or one whose header gives a length above 16, is never forwarded
      if (f.crc_mode == CRC_TRUNCATED) begin
        if (f.truncate_bytes < 4 || f.payload_length() > 16)
          return;
        f = f.forwarded_cut();
      end
      if (f.src() == node_id && ((f.wrap % 2) == 0 || wrap_west || wrap_east)) begin
        stripped++;
        return;
      end
      if (f.src() == node_id) begin
        pass_route(ring, 2, port, wrap_out);
        void'(add_ring_expect(f, port, wrap_out, bad ? CRC_INVERTED : CRC_GOOD, ring));
        return;
      end
      if (f.class_id() == 3) begin
        is_local = 1;
        pass = 1;
      end else if (f.dst() == node_id) begin
        is_local = 1;
      end else begin
        pass = 1;
      end

      if (pass) begin
        int blocked_port = (ring == 0) ? PORT_TXA : PORT_TXB;
        bit blocked = (ring == 0) ? wrap_east : wrap_west;
        pass_route(ring, f.wrap, port, wrap_out);
        if (port < 0) begin
          drb_expect e = add_ring_expect(f, blocked_port, f.wrap, bad ? CRC_INVERTED : CRC_GOOD, ring);
          e.optional = 1;
          turn_drops++;
        end else begin
          drb_expect e = add_ring_expect(f, port, wrap_out, bad ? CRC_INVERTED : CRC_GOOD, ring);
          e.stream = stream;
          if (blocked)
            allow_deferral(e, blocked_port, f.wrap);
          if (window_open)
            offered_words += f.length();
        end
      end

      if (is_local && !bad)
        judge_local(f);
    endfunction

    function void judge_local(drb_frame f);
      drb_frame out[$];
      filter.judge(f, out);
      foreach (out[i])
        add_host_expect(out[i]);
    endfunction

    function void age_key(int key);
      drb_frame out[$];
      filter.age(key, out);
      foreach (out[i])
        add_host_expect(out[i]);
    endfunction

    function void add_host_expect(drb_frame f);
      drb_expect e = new(f, PORT_HOST, 0, CRC_GOOD);
      e.in_window = window_open;
      host_expect.push_back(e);
      if (window_open)
        offered_words += f.length();
      retry_unmatched();
    endfunction

    function void offer_host(drb_frame f, int stream = 4);
      int port;
      int wrap_out;
      bit blocked = host_ring ? wrap_west : wrap_east;
      drb_expect e;
      port = host_ring ? PORT_TXB : PORT_TXA;
      wrap_out = 0;
      if (blocked) begin
        port = host_ring ? PORT_TXA : PORT_TXB;
        wrap_out = 1;
      end
      e = add_ring_expect(f, port, wrap_out, CRC_GOOD, host_ring);
      e.stream = stream;
      if (blocked)
        allow_deferral(e, host_ring ? PORT_TXB : PORT_TXA, 0);
      if (window_open)
        offered_words += f.length();
    endfunction

    // replay of a frame that already left on the side that wrapped
    function void expect_replay(drb_frame f, int port, int wrap, drb_frame original = null);
      drb_expect e = new(f, port, wrap, CRC_GOOD);
      bit held = 0;
      e.history_frame = original;
      e.history_port = port == PORT_TXA ? PORT_TXB : PORT_TXA;
      foreach (history[e.history_port][i])
        if (history[e.history_port][i] == original)
          held = 1;

      // its place was taken before the wrap was seen
      if (original != null && !held) begin
        e.at_risk = 1;
        e.optional = 1;
      end
      ring_expect.push_back(e);
      retry_unmatched();
    endfunction

    // A frame that leaves takes the place of the one sent 16 before it on that port. A frame cut short gives
    // its place back to the next one. A replay still due for the frame pushed out may now be lost, and so may
    // the next oldest, which the replay skips after a loss. Whether they arrive decides, because a frame read
    // whole can still wait in the add queue.
    function bit risk_replay(drb_frame original);
      bit found = 0;
      foreach (ring_expect[i])
        if (ring_expect[i].history_frame == original && !ring_expect[i].arrived) begin
          ring_expect[i].at_risk = 1;
          ring_expect[i].optional = 1;
          found = 1;
        end
      return found;
    endfunction

    function void take_place(int port, drb_frame got);
      drb_frame gone;
      if (history_cut[port])
        void'(history[port].pop_back());
      history_cut[port] = got.crc_mode == CRC_TRUNCATED;
      history[port].push_back(got);
      if (history[port].size() <= 16)
        return;
      gone = history[port].pop_front();
      if (risk_replay(gone))
        void'(risk_replay(history[port][0]));
    endfunction

    // replays due from a port's history that never arrived after their place was taken
    function int replays_lost(int history_port);
      int count = 0;
      foreach (ring_expect[i])
        if (ring_expect[i].at_risk && !ring_expect[i].arrived && ring_expect[i].history_port == history_port)
          count++;
      return count;
    endfunction

    function bit match_ring(int port, drb_frame got, bit report);
      foreach (ring_expect[i]) begin
        drb_expect e = ring_expect[i];
        if (!e.arrived && e.accepts(port, got.wrap) && e.frame.same_content(got)) begin
          if (got.crc_mode != e.verdict) begin
            if (report)
              fail($sformatf("%s: frame %s arrived with CRC verdict %0d, expected %0d",
                             port_name(port), got.text(), got.crc_mode, e.verdict));
          end
          e.arrived = 1;
          e.arrived_ns = $realtime;
          // A good frame that leaves on a wrapped side is replayed on the other one count up, or dropped at
          // that turn with count 2, and counted as replayed either way.
          if ((port == PORT_TXB ? wrap_west : wrap_east) && got.crc_mode == CRC_GOOD) begin
            deferred.push_back(got);
            deferred_replays++;
            if (got.wrap < 2) begin
              drb_expect replay = new(e.frame, port == PORT_TXB ? PORT_TXA : PORT_TXB, got.wrap + 1, CRC_GOOD);
              replay.history_frame = got;
              replay.history_port = port;
              ring_expect.push_back(replay);
            end
          end
          if (e.in_window)
            delivered_words += got.length();
          if (window_open && e.stream != 4)
            passing_words_in_window += got.length();
          if (e.stream >= 0 && e.port == port && e.wrap == got.wrap) begin
            if (i < last_stream_order[port][e.stream] && report)
              fail($sformatf("%s: frame %s overtook an earlier frame of its stream",
                             port_name(port), got.text()));
            last_stream_order[port][e.stream] = i;
          end
          return 1;
        end
      end

      // a copy one wrap count up of a frame that already left on the other side
      if (replay_tolerant && got.wrap > 0) begin
        int other = (port == PORT_TXA) ? PORT_TXB : PORT_TXA;
        foreach (arrived_log[other][i])
          if (arrived_log[other][i].wrap == got.wrap - 1 && arrived_log[other][i].same_content(got)) begin
            replays_seen++;
            return 1;
          end
      end
      return 0;
    endfunction

    function void arrive_ring(int port, drb_frame got);
      take_place(port, got);
      if (got.crc_mode == CRC_TRUNCATED || got.crc_mode == CRC_CORRUPT) begin
        realtime sent = -1.0;
        bad_arrivals++;
        if (bad_tolerated[port] != 0)
          return;
        foreach (ring_expect[i])
          if (ring_expect[i].frame.words[0] == got.words[0])
            sent = ring_expect[i].frame.sent_ns;
        fail($sformatf("%s: bad frame %s (verdict %0d), sent %0.0f ns", port_name(port), got.text(), got.crc_mode,
                       sent));
        return;
      end
      if (got.crc_mode == CRC_INVERTED && bad_tolerated[port] != 0) begin
        if (!match_ring(port, got, 0))
          bad_arrivals++;
        return;
      end
      if (!match_ring(port, got, 1)) begin
        unmatched.push_back(got);
        unmatched_port.push_back(port);
      end
      arrived_log[port].push_back(got);
    endfunction

    function void arrive_host(drb_frame got);
      int key = got.key();
      bit skipped_mandatory = 0;
      string skipped_text;
      if (window_open)
        local_words_in_window += got.length();
      foreach (host_expect[i]) begin
        drb_expect e = host_expect[i];
        if (e.arrived)
          continue;
        if (strict_host_order || e.frame.key() == key) begin
          if (e.frame.same_content(got)) begin
            if (skipped_mandatory)
              fail($sformatf("hout: frame %s (sent %0.0f ns) delivered before %s", got.text(), e.frame.sent_ns,
                             skipped_text));
            e.arrived = 1;
            e.arrived_ns = $realtime;
            if (e.in_window)
              delivered_words += got.length();
            return;
          end
          if (!e.optional && !skipped_mandatory) begin
            skipped_mandatory = 1;
            skipped_text = $sformatf("%s (sent %0.0f ns)", e.frame.text(), e.frame.sent_ns);
          end
        end
      end
      unmatched.push_back(got);
      unmatched_port.push_back(PORT_HOST);
    endfunction

    function void retry_unmatched();
      drb_frame keep[$];
      int keep_port[$];
      foreach (unmatched[i]) begin
        bit found = 0;
        if (unmatched_port[i] == PORT_HOST) begin
          foreach (host_expect[j])
            if (!found && !host_expect[j].arrived && host_expect[j].frame.same_content(unmatched[i])) begin
              host_expect[j].arrived = 1;
              found = 1;
            end
        end else begin
          found = match_ring(unmatched_port[i], unmatched[i], 0);
        end
        if (!found) begin
          keep.push_back(unmatched[i]);
          keep_port.push_back(unmatched_port[i]);
        end
      end
      unmatched = keep;
      unmatched_port = keep_port;
    endfunction

    // frames sent inside an uncertain interval may be lost: ring frames, host frames, deliveries
    function void make_optional(realtime from_ns, realtime to_ns, bit ring = 1, bit host = 1, bit delivery = 1);
      foreach (ring_expect[i]) begin
        bit from_host = ring_expect[i].frame.origin == 2;
        if (ring_expect[i].frame.sent_ns >= from_ns && ring_expect[i].frame.sent_ns <= to_ns
            && (from_host ? host : ring))
          ring_expect[i].optional = 1;
      end
      if (delivery)
        foreach (host_expect[i])
          if (host_expect[i].frame.sent_ns >= from_ns && host_expect[i].frame.sent_ns <= to_ns)
            host_expect[i].optional = 1;
    endfunction

    function void make_all_optional();
      foreach (ring_expect[i])
        if (!ring_expect[i].arrived)
          ring_expect[i].optional = 1;
      foreach (host_expect[i])
        if (!host_expect[i].arrived)
          host_expect[i].optional = 1;
    endfunction

    function int pending(int port);
      int count = 0;
      if (port == PORT_HOST) begin
        foreach (host_expect[i])
          if (!host_expect[i].arrived && !host_expect[i].optional)
            count++;
      end else begin
        foreach (ring_expect[i])
          if (!ring_expect[i].arrived && !ring_expect[i].optional && ring_expect[i].port == port)
            count++;
      end
      return count;
    endfunction

    function int host_arrivals();
      int count = 0;
      foreach (host_expect[i])
        if (host_expect[i].arrived)
          count++;
      return count;
    endfunction

    function void final_check();
      int missing = 0;
      retry_unmatched();
      foreach (ring_expect[i])
        if (!ring_expect[i].arrived && !ring_expect[i].optional) begin
          if (missing < 8)
            fail($sformatf("%s: frame %s (sent %0.1f ns) never arrived", port_name(ring_expect[i].port),
                           ring_expect[i].frame.text(), ring_expect[i].frame.sent_ns));
          missing++;
        end
      foreach (host_expect[i])
        if (!host_expect[i].arrived && !host_expect[i].optional) begin
          if (missing < 8)
            fail($sformatf("hout: frame %s (sent %0.1f ns) never delivered",
                           host_expect[i].frame.text(), host_expect[i].frame.sent_ns));
          missing++;
        end
      foreach (unmatched[i])
        if (i < 8)
          fail($sformatf("%s: unexpected frame %s at %0.0f ns", port_name(unmatched_port[i]), unmatched[i].text(),
                         unmatched[i].done_ns));
      if (missing > 0)
        $display("%0d frames missing in all", missing);
      if (unmatched.size() > 0)
        $display("%0d unexpected frames in all", unmatched.size());
    endfunction
  endclass

endpackage
