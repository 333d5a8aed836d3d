// The reorder engine of one received ring stores each local frame in a free slot, with the header in
// flops and the payload in the slot's eight RAM rows, and looks a good frame up in the duplicate filter
// once its last word is in. The verdict frees, parks or queues the slot, and a matching release broadcast
// sends the frame out whole. Parked frames that grow old, or too many frames waiting behind a gap, raise
// skip requests. A parked frame stops waiting when the filter decides its release, which the sequencer
// announces on the release bus, well before the broadcast of that frame.
// The release answer is found in two steps: the match vector is registered, then the slot is picked and
// the delivery starts one cycle later, while rel_ack and rel_hit keep their two-cycle timing.
module drb_reorder
  import drb_pkg::*;
(
  input  logic        clk_core,
  input  logic        rst_core_n,
  input  logic        dp_hold,
  input  logic        tick,
  input  logic        scan_en,

  input  logic [36:0] local_word,
  input  logic        local_valid,
  output logic        local_ready,

  output logic        lk_valid,
  input  logic        lk_ready,
  output logic [7:0]  lk_key,
  output logic [11:0] lk_seq,
  output logic        lk_resync,
  output logic [4:0]  lk_tag,

  input  logic        vd_valid,
  input  logic [4:0]  vd_tag,
  input  logic [1:0]  vd_verdict,
  input  logic [4:0]  vd_entry,

  input  logic        decided_valid,

  input  logic        rel_valid,
  input  logic [7:0]  rel_key,
  input  logic [11:0] rel_seq,
  input  logic        rel_tail,
  input  logic [4:0]  rel_entry,
  output logic        rel_ack,
  output logic        rel_hit,

  output logic [36:0] out_word,
  output logic        out_valid,
  input  logic        out_ready,
  output logic        rel_done,

  output logic        sk_valid,
  input  logic        sk_ready,
  output logic [7:0]  sk_key,
  output logic [11:0] sk_seq,

  input  logic [15:0] age_limit,
  output logic        dropped_bad,

  input  logic        bist_en,
  input  logic        bist_men,
  input  logic        bist_wen,
  input  logic        bist_ren,
  input  logic [7:0]  bist_addr,
  input  logic [63:0] bist_din,
  input  logic [63:0] bist_bm,
  output logic [63:0] ram_q
);

  localparam logic [2:0] SLOT_FREE = 3'd0;
  localparam logic [2:0] SLOT_FILL = 3'd1;
  localparam logic [2:0] SLOT_WAIT = 3'd2;
  localparam logic [2:0] SLOT_PARKED = 3'd3;
  localparam logic [2:0] SLOT_QUEUED = 3'd4;
  localparam logic [2:0] SLOT_SEND = 3'd5;

  // a parked slot is aged after this many quarter-limit periods
  localparam logic [2:0] AGE_STEPS = 3'd5;

  // tag store
  logic [2:0]  slot_state [OUTSTANDING];
  logic [31:0] slot_header [OUTSTANDING];
  logic [2:0]  slot_age [OUTSTANDING];
  logic [OUTSTANDING-1:0] slot_skip_sent;
  logic [OUTSTANDING-1:0] slot_released;
  logic [4:0]  slot_entry [OUTSTANDING];
  logic [OUTSTANDING-1:0] slot_fenced;
  logic [3:0]  slot_rank [OUTSTANDING];

  logic [OUTSTANDING-1:0] is_free;
  logic [OUTSTANDING-1:0] is_parked;
  logic [OUTSTANDING-1:0] is_held;
  logic [OUTSTANDING-1:0] is_busy;

  always_comb begin
    for (int s = 0; s < OUTSTANDING; s++) begin
      is_free[s] = slot_state[s] == SLOT_FREE;
      is_parked[s] = slot_state[s] == SLOT_PARKED;
      is_held[s] = slot_state[s] == SLOT_PARKED || slot_state[s] == SLOT_QUEUED;
      is_busy[s] = slot_state[s] != SLOT_FREE;
    end
  end

  // lowest set bit as a one-hot vector, with a log-depth prefix OR instead of a ripple chain
  function automatic logic [OUTSTANDING-1:0] lowest_one(input logic [OUTSTANDING-1:0] bits);
    logic [OUTSTANDING-1:0] below;
    below = bits << 1;
    for (int step = 1; step < OUTSTANDING; step = step * 2) begin
      below = below | (below << step);
    end
    return bits & ~below;
  endfunction

  function automatic logic [4:0] slot_index(input logic [OUTSTANDING-1:0] one_hot);
    logic [OUTSTANDING-1:0] with_bit;
    logic [4:0] index;
    for (int k = 0; k < 5; k++) begin
      for (int s = 0; s < OUTSTANDING; s++) begin
        with_bit[s] = one_hot[s] && ((s >> k) & 1) == 1;
      end
      index[k] = |with_bit;
    end
    return index;
  endfunction

  // ---------------------------------------------------------------------------------------------
  // Clock gate

  // The release capture and the gate enable stay outside the engine's gate, because a broadcast must be
  // answered two cycles later even when the engine was idle. Everything else runs on the gated clock.
  logic gclk;
  logic gate_on;
  logic engine_busy;

  logic        rel_q_valid;
  logic        decided_q_valid;
  logic [7:0]  rel_q_key;
  logic [11:0] rel_q_seq;
  logic        rel_q_tail;
  logic [4:0]  rel_q_entry;

  logic        ram_men;
  logic        ram_wen;
  logic        ram_ren;
  logic [7:0]  ram_addr;
  logic [63:0] ram_din;
  logic [63:0] ram_bm;
  logic [2:0]  read_pipe;
  logic        dlv_active;
  logic        rel_ack_q;
  logic [4:0]  pick_slot;
  logic        pick_valid;
  logic        rel_take;

  assign engine_busy = (|is_busy) || lk_valid || sk_valid || out_valid || dlv_active || ram_men
                       || (|read_pipe) || rel_done || dropped_bad || rel_ack_q || rel_take;

  always_ff @(posedge clk_core or negedge rst_core_n) begin
    if (!rst_core_n) begin
      gate_on <= 1'b1;
      rel_q_valid <= 1'b0;
      decided_q_valid <= 1'b0;
    end else begin
      gate_on <= engine_busy || dp_hold || local_valid || rel_valid || rel_q_valid;
      rel_q_valid <= rel_valid;
      decided_q_valid <= decided_valid;
    end
  end

  // Broadcast key and number, clocked on its valid or on an announcement of a decided run. Open in reset too,
  // since a simulation that starts in reset sees no reset edge.
  logic rel_gclk;

  drb_clock_gate u_rel_gate (
    .clk     (clk_core),
    .enable  (rel_valid || decided_valid || !rst_core_n),
    .scan_en (scan_en),
    .gclk    (rel_gclk)
  );

  always_ff @(posedge rel_gclk or negedge rst_core_n) begin
    if (!rst_core_n) begin
      rel_q_key <= 8'd0;
      rel_q_seq <= 12'd0;
      rel_q_tail <= 1'b0;
      rel_q_entry <= 5'd0;
    end else begin
      rel_q_key <= rel_key;
      rel_q_seq <= rel_seq;
      rel_q_tail <= rel_tail;
      rel_q_entry <= rel_entry;
    end
  end

  drb_clock_gate u_gate (
    .clk     (clk_core),
    .enable  (gate_on),
    .scan_en (scan_en),
    .gclk    (gclk)
  );

  // ---------------------------------------------------------------------------------------------
  // Free list

  logic [4:0] free_slot;
  logic       free_any;
  logic [4:0] free_pick;
  logic       just_allocated;

  assign free_pick = slot_index(lowest_one(is_free));

  // ---------------------------------------------------------------------------------------------
  // Reception

  logic        rx_open;
  logic [4:0]  rx_slot;
  logic [4:0]  rx_count;
  logic        rx_over;
  logic [7:0]  rx_key;
  logic [11:0] rx_seq;
  logic        rx_resync;
  logic [4:0]  rx_length;

  logic        take_word;
  logic        take_header;
  logic        take_payload;
  logic        word_last;
  logic        frame_bad;
  logic        word_over;
  logic        ram_write;

  // A frame may not end while the previous lookup still waits, so one register holds the lookup.
  assign local_ready = gate_on && !dp_hold && !(local_word[FW_LAST] && lk_valid)
                       && (rx_open || (free_any && !just_allocated));

  assign take_word = local_valid && local_ready;
  assign take_header = take_word && !rx_open;
  assign take_payload = take_word && rx_open;
  assign word_last = local_word[FW_LAST];
  assign word_over = take_payload && rx_count[4];
  // A payload that disagrees with the header length would break the host's framing, so it is dropped
  // like a bad frame.
  assign frame_bad = local_word[FW_BAD] || rx_over || word_over || rx_count + 5'd1 != rx_length;
  assign ram_write = take_payload && !rx_count[4];

  // ---------------------------------------------------------------------------------------------
  // Release match

  logic [OUTSTANDING-1:0] key_match;
  logic [OUTSTANDING-1:0] rel_match;
  logic [OUTSTANDING-1:0] entry_reached;
  logic [OUTSTANDING-1:0] rel_match_q;
  logic [OUTSTANDING-1:0] rel_first;
  logic [4:0] rel_slot;
  logic       rel_found;
  logic       rel_parked;

  // A resync frame can reuse the number of a parked frame that an earlier release has still to send, so
  // it answers only a tail release, the entry that the filter appends for the restarting frame itself.
  // Frames judged after a restart can reuse such numbers too, so a slot stays fenced until the release
  // entry named with its verdict comes up, and entries older than that pass it by.
  always_comb begin
    for (int s = 0; s < OUTSTANDING; s++) begin
      key_match[s] = slot_header[s][HDR_SRC_HI:HDR_CLASS_LO] == rel_q_key;
      entry_reached[s] = slot_entry[s] == rel_q_entry;
      rel_match[s] = is_held[s] && key_match[s]
                     && slot_header[s][HDR_SEQ_HI:HDR_SEQ_LO] == rel_q_seq
                     && (rel_q_tail || !slot_header[s][HDR_RESYNC])
                     && (!slot_fenced[s] || entry_reached[s]);
    end
  end

  assign rel_found = rel_q_valid && (|rel_match) && !dlv_active && !dp_hold;

  // pick from the registered match vector; a held slot stays held until this pick takes it
  assign rel_first = lowest_one(rel_match_q);
  assign rel_slot = slot_index(rel_first);
  assign rel_parked = rel_take && (|(rel_first & is_parked));

  // ---------------------------------------------------------------------------------------------
  // Delivery

  logic [4:0]  dlv_slot;
  logic        dlv_header;
  logic [4:0]  dlv_left;
  logic [3:0]  dlv_rows;
  logic [2:0]  dlv_row;
  logic [63:0] row_buffer;
  logic [1:0]  row_count;
  logic        row_high;
  logic        out_free;
  logic        out_taken_last;
  logic        read_issue;
  logic [31:0] header_read;
  logic [4:0]  dlv_length;
  logic [4:0]  header_slot;
  logic        header_on_pick;

  // One header read port, shared by the delivery and the skip request. Its select is a register of
  // its own because it fans out to the whole tag store: it holds the delivered slot from the pick
  // until the header has left, then follows the skip pick one cycle behind dlv_header.
  assign header_read = slot_header[header_slot];
  assign dlv_length = header_read[HDR_LEN_HI:HDR_LEN_LO];
  assign out_free = !out_valid || out_ready;
  assign out_taken_last = out_valid && out_ready && out_word[FW_LAST];

  // Reads wait for a receive write, and one row is fetched only when the row buffer is empty.
  assign read_issue = dlv_active && !dlv_header && dlv_rows != 4'd0 && row_count == 2'd0
                      && read_pipe == 3'd0 && !ram_write;

  // ---------------------------------------------------------------------------------------------
  // Age and skip

  logic [14:0] epoch_last;
  logic [14:0] epoch_count;
  logic        epoch_end;
  logic [15:0] quarter_limit;
  logic [5:0]  parked_count;
  logic        skip_wait;
  logic        skip_released;

  logic [OUTSTANDING-1:0] waiting;
  logic [4:0]  waiting_count;
  logic [OUTSTANDING-1:0] eligible;
  logic [OUTSTANDING-1:0] aged;
  logic        oldest_aged;
  logic [OUTSTANDING-1:0] first_parked;
  logic [3:0]  leave_rank;
  logic [4:0]  oldest_pick;
  logic        oldest_any;
  logic        pick_by_age;
  logic [4:0]  sk_slot;

  assign quarter_limit = 16'(age_limit[15:2]) + 16'(age_limit[1:0] != 2'd0);
  assign epoch_end = tick && epoch_count >= epoch_last;

  // A parked frame whose release is decided waits for no gap any more and leaves both picks and the limit.
  assign waiting = is_parked & ~slot_released;
  assign eligible = waiting & ~slot_skip_sent;

  always_comb begin
    waiting_count = 5'd0;
    for (int s = 0; s < OUTSTANDING; s++) begin
      waiting_count = waiting_count + 5'(waiting[s]);
    end
  end

  // Parked slots are ranked in parking order, so the pick takes the slot of lowest rank. Equal ages only give
  // steps of Q, which cannot tell frames parked within one step apart. Earlier parks never have a lower age,
  // so when any eligible slot is aged, the eligible slot of lowest rank is. The age skip takes the oldest slot
  // that has not asked since the last step boundary, and the park limit the oldest waiting slot, even one whose
  // earlier skip left it parked behind a new gap.
  always_comb begin
    for (int s = 0; s < OUTSTANDING; s++) begin
      aged[s] = slot_age[s] == AGE_STEPS;
    end
  end

  assign oldest_aged = |(eligible & aged);

  always_comb begin
    first_parked = oldest_aged ? eligible : waiting;
    for (int b = 3; b >= 0; b--) begin
      logic [OUTSTANDING-1:0] rank_bit;
      for (int s = 0; s < OUTSTANDING; s++) begin
        rank_bit[s] = slot_rank[s][b];
      end
      if (|(first_parked & ~rank_bit)) begin
        first_parked = first_parked & ~rank_bit;
      end
    end
  end

  assign oldest_pick = slot_index(first_parked);
  assign oldest_any = |waiting;

  // rank of the parked slot that a release takes
  always_comb begin
    leave_rank = 4'd0;
    for (int s = 0; s < OUTSTANDING; s++) begin
      leave_rank = leave_rank | (rel_first[s] ? slot_rank[s] : 4'd0);
    end
  end

  // Any broadcast of the skipped key ends the wait, since the run that a skip releases may be parked on the
  // other ring. A frame of this ring is picked one cycle later, and header_on_pick blocks a skip in that cycle.
  assign skip_released = rel_q_valid && rel_q_key == sk_key;

  // ---------------------------------------------------------------------------------------------
  // Decided releases

  // An announcement carries the key, and in the number field the limit [8:4] and the low bits of the key's E
  // when the run was decided [3:0]. The parked frames of the key less than the limit past that E are decided.
  // Every parked slot not yet decided lies 1 to 16 past it, so the low four bits of its number place it. A frame
  // judged in the cycle after the decision is parked as the announcement arrives, in the window after the run,
  // where its low bits may fall in the run's range, so only slots already parked a cycle earlier are taken.
  logic [3:0]  decided_first;
  logic [4:0]  decided_limit;
  logic [OUTSTANDING-1:0] parked_before;
  logic [OUTSTANDING-1:0] decided_hit;

  assign decided_first = rel_q_seq[3:0] + 4'd1;
  assign decided_limit = rel_q_seq[8:4];

  always_comb begin
    for (int s = 0; s < OUTSTANDING; s++) begin
      logic [3:0] past_first;
      past_first = slot_header[s][HDR_SEQ_LO+3:HDR_SEQ_LO] - decided_first;
      decided_hit[s] = decided_q_valid && parked_before[s] && is_parked[s] && key_match[s]
                       && 5'(past_first) + 5'd1 < decided_limit;
    end
  end

  // ---------------------------------------------------------------------------------------------
  // Tag store and engine registers

  logic verdict_hit;

  assign verdict_hit = vd_valid && slot_state[vd_tag] == SLOT_WAIT;

  always_ff @(posedge gclk or negedge rst_core_n) begin
    if (!rst_core_n) begin
      for (int s = 0; s < OUTSTANDING; s++) begin
        slot_state[s] <= SLOT_FREE;
        slot_header[s] <= 32'd0;
        slot_age[s] <= 3'd0;
        slot_entry[s] <= 5'd0;
        slot_rank[s] <= 4'd0;
      end
      slot_skip_sent <= '0;
      slot_released <= '0;
      parked_before <= '0;
      slot_fenced <= '0;
      free_slot <= 5'd0;
      free_any <= 1'b0;
      just_allocated <= 1'b0;
      rx_open <= 1'b0;
      rx_slot <= 5'd0;
      rx_count <= 5'd0;
      rx_over <= 1'b0;
      rx_key <= 8'd0;
      rx_seq <= 12'd0;
      rx_resync <= 1'b0;
      rx_length <= 5'd0;
      lk_valid <= 1'b0;
      lk_key <= 8'd0;
      lk_seq <= 12'd0;
      lk_resync <= 1'b0;
      lk_tag <= 5'd0;
      dropped_bad <= 1'b0;
      rel_ack_q <= 1'b0;
      rel_hit <= 1'b0;
      rel_match_q <= '0;
      rel_take <= 1'b0;
      dlv_active <= 1'b0;
      dlv_slot <= 5'd0;
      dlv_header <= 1'b0;
      dlv_left <= 5'd0;
      dlv_rows <= 4'd0;
      dlv_row <= 3'd0;
      row_buffer <= 64'd0;
      row_count <= 2'd0;
      row_high <= 1'b0;
      read_pipe <= 3'd0;
      out_word <= '0;
      out_valid <= 1'b0;
      rel_done <= 1'b0;
      ram_men <= 1'b0;
      ram_wen <= 1'b0;
      ram_ren <= 1'b0;
      ram_addr <= 8'd0;
      ram_din <= 64'd0;
      ram_bm <= 64'd0;
      epoch_last <= 15'd0;
      epoch_count <= 15'd0;
      parked_count <= 6'd0;
      skip_wait <= 1'b0;
      pick_slot <= 5'd0;
      pick_valid <= 1'b0;
      pick_by_age <= 1'b0;
      header_slot <= 5'd0;
      header_on_pick <= 1'b0;
      sk_valid <= 1'b0;
      sk_slot <= 5'd0;
      sk_key <= 8'd0;
      sk_seq <= 12'd0;
    end else if (dp_hold) begin
      for (int s = 0; s < OUTSTANDING; s++) begin
        slot_state[s] <= SLOT_FREE;
      end
      slot_skip_sent <= '0;
      slot_released <= '0;
      parked_before <= '0;
      free_any <= 1'b0;
      just_allocated <= 1'b0;
      rx_open <= 1'b0;
      lk_valid <= 1'b0;
      dropped_bad <= 1'b0;
      rel_ack_q <= rel_q_valid;
      rel_hit <= 1'b0;
      rel_take <= 1'b0;
      dlv_active <= 1'b0;
      dlv_header <= 1'b0;
      row_count <= 2'd0;
      read_pipe <= 3'd0;
      out_valid <= 1'b0;
      rel_done <= 1'b0;
      ram_men <= 1'b0;
      ram_wen <= 1'b0;
      ram_ren <= 1'b0;
      epoch_count <= 15'd0;
      parked_count <= 6'd0;
      skip_wait <= 1'b0;
      pick_valid <= 1'b0;
      header_on_pick <= 1'b0;
      sk_valid <= 1'b0;
    end else begin
      dropped_bad <= 1'b0;
      rel_done <= 1'b0;

      // free list, one allocation every other cycle at most
      free_slot <= free_pick;
      free_any <= |is_free;
      just_allocated <= take_header;

      // header word
      if (take_header) begin
        slot_header[free_slot] <= local_word[31:0];
        slot_state[free_slot] <= SLOT_FILL;
        rx_slot <= free_slot;
        rx_count <= 5'd0;
        rx_over <= 1'b0;
        rx_key <= local_word[HDR_SRC_HI:HDR_CLASS_LO];
        rx_seq <= local_word[HDR_SEQ_HI:HDR_SEQ_LO];
        rx_resync <= local_word[HDR_RESYNC];
        rx_length <= local_word[HDR_LEN_HI:HDR_LEN_LO];
        rx_open <= !word_last;
        if (word_last) begin
          if (local_word[FW_BAD] || local_word[HDR_LEN_HI:HDR_LEN_LO] != 5'd0) begin
            slot_state[free_slot] <= SLOT_FREE;
            dropped_bad <= 1'b1;
          end else begin
            slot_state[free_slot] <= SLOT_WAIT;
            lk_valid <= 1'b1;
            lk_key <= local_word[HDR_SRC_HI:HDR_CLASS_LO];
            lk_seq <= local_word[HDR_SEQ_HI:HDR_SEQ_LO];
            lk_resync <= local_word[HDR_RESYNC];
            lk_tag <= free_slot;
          end
        end
      end

      // payload word, even words in the upper half of a row
      if (take_payload) begin
        rx_count <= rx_count + 5'(!rx_count[4]);
        rx_over <= rx_over || word_over;
        if (word_last) begin
          rx_open <= 1'b0;
          if (frame_bad) begin
            slot_state[rx_slot] <= SLOT_FREE;
            dropped_bad <= 1'b1;
          end else begin
            slot_state[rx_slot] <= SLOT_WAIT;
            lk_valid <= 1'b1;
            lk_key <= rx_key;
            lk_seq <= rx_seq;
            lk_resync <= rx_resync;
            lk_tag <= rx_slot;
          end
        end
      end

      if (lk_valid && lk_ready) begin
        lk_valid <= 1'b0;
      end

      // fences lifted by the first broadcast of their entry
      if (rel_q_valid) begin
        for (int s = 0; s < OUTSTANDING; s++) begin
          if (entry_reached[s]) begin
            slot_fenced[s] <= 1'b0;
          end
        end
      end

      slot_released <= slot_released | decided_hit;
      parked_before <= is_parked;

      // park order, closing the gap that a leaving parked slot opens
      if (rel_parked) begin
        for (int s = 0; s < OUTSTANDING; s++) begin
          if (slot_rank[s] > leave_rank) begin
            slot_rank[s] <= slot_rank[s] - 4'd1;
          end
        end
      end

      // verdict
      if (verdict_hit) begin
        slot_entry[vd_tag] <= vd_entry;
        slot_fenced[vd_tag] <= 1'b1;
        case (vd_verdict)
          VERDICT_PARK: begin
            slot_state[vd_tag] <= SLOT_PARKED;
            slot_age[vd_tag] <= 3'd0;
            slot_skip_sent[vd_tag] <= 1'b0;
            slot_released[vd_tag] <= 1'b0;
            slot_rank[vd_tag] <= parked_count[3:0] - 4'(rel_parked);
          end
          VERDICT_QUEUE: begin
            slot_state[vd_tag] <= SLOT_QUEUED;
          end
          default: begin
            slot_state[vd_tag] <= SLOT_FREE;
          end
        endcase
      end

      // release answer, two cycles after the broadcast, and the delivery one cycle after that
      rel_ack_q <= rel_q_valid;
      rel_hit <= rel_found;
      rel_take <= rel_found;
      rel_match_q <= rel_match;
      if (rel_take) begin
        for (int s = 0; s < OUTSTANDING; s++) begin
          if (rel_first[s]) begin
            slot_state[s] <= SLOT_SEND;
          end
        end
        dlv_active <= 1'b1;
        dlv_slot <= rel_slot;
        dlv_header <= 1'b1;
      end

      // RAM port: a receive write, else a delivery read
      ram_men <= ram_write || read_issue;
      ram_wen <= ram_write;
      ram_ren <= !ram_write && read_issue;
      if (ram_write) begin
        ram_addr <= {rx_slot, rx_count[3:1]};
        ram_din <= {local_word[31:0], local_word[31:0]};
        ram_bm <= rx_count[0] ? 64'h0000_0000_ffff_ffff : 64'hffff_ffff_0000_0000;
      end else if (read_issue) begin
        ram_addr <= {dlv_slot, dlv_row};
      end

      // read data arrive three cycles after the issue
      read_pipe <= {read_pipe[1:0], read_issue};
      if (read_issue) begin
        dlv_row <= dlv_row + 3'd1;
        dlv_rows <= dlv_rows - 4'd1;
      end

      // output word
      if (out_valid && out_ready) begin
        out_valid <= 1'b0;
      end

      if (dlv_active && dlv_header && out_free) begin
        out_word <= {1'b1, dlv_length == 5'd0, 3'b000, header_read};
        out_valid <= 1'b1;
        dlv_header <= 1'b0;
        dlv_left <= dlv_length;
        dlv_rows <= 4'((dlv_length + 5'd1) >> 1);
        dlv_row <= 3'd0;
      end else if (row_count != 2'd0 && out_free) begin
        out_word <= {1'b0, dlv_left == 5'd1, 3'b000, row_high ? row_buffer[63:32] : row_buffer[31:0]};
        out_valid <= 1'b1;
        dlv_left <= dlv_left - 5'd1;
        row_count <= row_count - 2'd1;
        row_high <= 1'b0;
      end

      if (read_pipe[2]) begin
        row_buffer <= ram_q;
        row_count <= (dlv_left >= 5'd2) ? 2'd2 : 2'd1;
        row_high <= 1'b1;
      end

      // end of delivery
      if (out_taken_last && dlv_active) begin
        slot_state[dlv_slot] <= SLOT_FREE;
        dlv_active <= 1'b0;
        rel_done <= 1'b1;
      end

      // age in quarters of the limit
      epoch_last <= (quarter_limit == 16'd0) ? 15'd0 : 15'(quarter_limit - 16'd1);
      if (tick) begin
        epoch_count <= epoch_end ? 15'd0 : epoch_count + 15'd1;
      end
      if (epoch_end) begin
        for (int s = 0; s < OUTSTANDING; s++) begin
          if (is_parked[s] && slot_age[s] != AGE_STEPS) begin
            slot_age[s] <= slot_age[s] + 3'd1;
          end
        end
        // retry skips that moved nothing, but not one that may still be on its way
        if (!skip_wait) begin
          slot_skip_sent <= '0;
        end
      end

      // Skip request, chosen over two cycles. After a granted skip the park limit waits until a release
      // of its key is broadcast, so it never asks for a second skip on the same count. Epoch end lets go
      // in case no release comes. The parked count only ranks the slots.
      parked_count <= parked_count + 6'(verdict_hit && vd_verdict == VERDICT_PARK) - 6'(rel_parked);
      if (sk_valid && sk_ready) begin
        skip_wait <= 1'b1;
      end else if (skip_released || epoch_end) begin
        skip_wait <= 1'b0;
      end
      pick_slot <= oldest_pick;
      pick_by_age <= oldest_aged;
      pick_valid <= oldest_any && (oldest_aged
                                   || (waiting_count > 5'(PARK_LIMIT) && !sk_valid && !skip_wait));

      if (rel_take) begin
        header_slot <= rel_slot;
      end else if (!dlv_header) begin
        header_slot <= oldest_pick;
      end
      header_on_pick <= !rel_take && !dlv_header;

      // no skip for a slot whose release is being picked
      if (sk_valid && sk_ready) begin
        sk_valid <= 1'b0;
        slot_skip_sent[sk_slot] <= 1'b1;
      end else if (!sk_valid && header_on_pick && !rel_take && pick_valid && waiting[pick_slot]
                   && !(pick_by_age && slot_skip_sent[pick_slot])) begin
        sk_valid <= 1'b1;
        sk_slot <= pick_slot;
        sk_key <= header_read[HDR_SRC_HI:HDR_CLASS_LO];
        sk_seq <= header_read[HDR_SEQ_HI:HDR_SEQ_LO];
      end
    end
  end

  assign rel_ack = rel_ack_q;

  // ---------------------------------------------------------------------------------------------
  // Frame buffer

  drb_ram_sp256x64 u_buffer (
    .clk       (gclk),
    .men       (ram_men),
    .wen       (ram_wen),
    .ren       (ram_ren),
    .addr      (ram_addr),
    .din       (ram_din),
    .bm        (ram_bm),
    .q         (ram_q),
    .bist_en   (bist_en),
    .bist_men  (bist_men),
    .bist_wen  (bist_wen),
    .bist_ren  (bist_ren),
    .bist_addr (bist_addr),
    .bist_din  (bist_din),
    .bist_bm   (bist_bm)
  );

  // ---------------------------------------------------------------------------------------------
  // Checks

  assert property (@(posedge clk_core) disable iff (!rst_core_n || dp_hold)
    !(rel_q_valid && (|rel_match) && dlv_active));

endmodule
