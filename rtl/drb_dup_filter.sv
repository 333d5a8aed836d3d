// The duplicate filter reads the sequence-table entry of each lookup or skip, judges the frame in the
// update stage and writes the new window back three cycles after the read. Operations that follow each
// other on one key see the newest entry through a three-deep bypass. Every delivery goes into the release
// FIFO in the order of the decisions, and drb_release_seq hands them to the reorder engines one at a time.
// The filter, its table and the sequencer run on a clock that opens one cycle after a request or a clear.
module drb_dup_filter
  import drb_pkg::*;
(
  input  logic        clk_core,
  input  logic        rst_core_n,
  input  logic        dp_hold,
  input  logic        scan_en,
  output logic        clear_busy,

  input  logic        lk_valid_a,
  input  logic [7:0]  lk_key_a,
  input  logic [11:0] lk_seq_a,
  input  logic        lk_resync_a,
  input  logic [4:0]  lk_tag_a,
  output logic        lk_ready_a,
  input  logic        lk_valid_b,
  input  logic [7:0]  lk_key_b,
  input  logic [11:0] lk_seq_b,
  input  logic        lk_resync_b,
  input  logic [4:0]  lk_tag_b,
  output logic        lk_ready_b,

  output logic        vd_valid_a,
  output logic [4:0]  vd_tag_a,
  output logic [1:0]  vd_verdict_a,
  output logic        vd_valid_b,
  output logic [4:0]  vd_tag_b,
  output logic [1:0]  vd_verdict_b,
  output logic [4:0]  vd_entry,

  output logic        decided_valid,

  input  logic        sk_valid_a,
  input  logic [7:0]  sk_key_a,
  input  logic [11:0] sk_seq_a,
  output logic        sk_ready_a,
  input  logic        sk_valid_b,
  input  logic [7:0]  sk_key_b,
  input  logic [11:0] sk_seq_b,
  output logic        sk_ready_b,

  output logic        rel_valid,
  output logic [7:0]  rel_key,
  output logic [11:0] rel_seq,
  output logic        rel_tail,
  output logic [4:0]  rel_entry,
  input  logic        rel_ack_a,
  input  logic        rel_hit_a,
  input  logic        rel_done_a,
  input  logic        rel_ack_b,
  input  logic        rel_hit_b,
  input  logic        rel_done_b,

  output logic        duplicate,
  output logic        skipped,

  input  logic        a_bist_en,
  input  logic        a_bist_men,
  input  logic        a_bist_wen,
  input  logic        a_bist_ren,
  input  logic [7:0]  a_bist_addr,
  input  logic [31:0] a_bist_din,
  input  logic [31:0] a_bist_bm,
  input  logic        b_bist_en,
  input  logic        b_bist_men,
  input  logic        b_bist_wen,
  input  logic        b_bist_ren,
  input  logic [7:0]  b_bist_addr,
  input  logic [31:0] b_bist_din,
  input  logic [31:0] b_bist_bm,
  output logic [31:0] ram_q_a,
  output logic [31:0] ram_q_b
);

  localparam int FIFO_DEPTH = 16;

  // requesters in round-robin order
  localparam int REQ_LK_A = 0;
  localparam int REQ_LK_B = 1;
  localparam int REQ_SK_A = 2;
  localparam int REQ_SK_B = 3;

  // request register, drives the table read port
  logic        s0_valid;
  logic        s0_skip;
  logic        s0_ring;
  logic [7:0]  s0_key;
  logic [11:0] s0_seq;
  logic        s0_resync;
  logic [4:0]  s0_tag;

  // macro read stage
  logic        s1_valid;
  logic        s1_skip;
  logic        s1_ring;
  logic [7:0]  s1_key;
  logic [11:0] s1_seq;
  logic        s1_resync;
  logic [4:0]  s1_tag;

  // update stage, aligned with the registered read data
  logic        s2_valid;
  logic        s2_skip;
  logic        s2_ring;
  logic [7:0]  s2_key;
  logic [11:0] s2_seq;
  logic [11:0] s2_seq_next;
  logic        s2_resync;
  logic [4:0]  s2_tag;
  logic        s2_match_new;
  logic        s2_match_mid;
  logic        s2_pick_older;
  logic        s2_pick_table;
  logic [31:0] s2_older_entry;
  logic        s2_older_top;

  // write register and the two writes before it
  logic        w_valid;
  logic        w_op;
  logic [7:0]  w_key;
  logic [31:0] w_entry;
  logic        w_push_main;
  logic        w_push_tail;
  logic [11:0] w_base;
  logic [16:0] w_mask;
  logic [4:0]  w_limit;
  logic [11:0] w_seq;
  logic        w1_valid;
  logic [7:0]  w1_key;
  logic [31:0] w1_entry;
  logic        w2_valid;
  logic [7:0]  w2_key;
  logic [31:0] w2_entry;

  // table clear
  logic [7:0]  clear_index;

  // release FIFO
  logic [7:0]  fifo_key [FIFO_DEPTH];
  logic [11:0] fifo_base [FIFO_DEPTH];
  logic [16:0] fifo_mask [FIFO_DEPTH];
  logic [FIFO_DEPTH-1:0] fifo_tail;
  logic [3:0]  fifo_wr;
  logic [3:0]  fifo_rd;
  logic [4:0]  fifo_count;
  logic        fifo_pop;
  logic [4:0]  entries_pushed;
  logic [4:0]  entries_popped;

  // sequencer view
  logic        seq_busy;

  logic [31:0] table_q;

  // ---------------------------------------------------------------------------------------------
  // Clock gate

  // A request waits one cycle for the gate, which then stays open while any stage, the release FIFO or
  // the sequencer holds work, so every pulse here still falls on a clocked edge.
  logic gclk;
  logic gate_on;
  logic filter_busy;

  assign filter_busy = lk_valid_a || lk_valid_b || sk_valid_a || sk_valid_b || s0_valid || s1_valid || s2_valid
                       || w_valid || w1_valid || w2_valid || vd_valid_a || vd_valid_b || duplicate || skipped
                       || clear_busy || dp_hold || fifo_count != 5'd0 || seq_busy || rel_valid || decided_valid;

  always_ff @(posedge clk_core or negedge rst_core_n) begin
    if (!rst_core_n) begin
      gate_on <= 1'b1;
    end else begin
      gate_on <= filter_busy;
    end
  end

  drb_clock_gate u_gate (
    .clk     (clk_core),
    .enable  (gate_on),
    .scan_en (scan_en),
    .gclk    (gclk)
  );

  // ---------------------------------------------------------------------------------------------
  // Admission

  // Each accepted operation may append two FIFO entries three cycles later, so room is counted
  // for every operation already in the pipeline.
  logic [2:0] ops_in_flight;
  logic [5:0] claimed;
  logic       room;
  logic       open;
  logic [3:0] request;
  logic [1:0] rr_next;
  logic [1:0] grant_index;
  logic       grant_any;
  logic [3:0] grant;

  assign ops_in_flight = 3'(s0_valid) + 3'(s1_valid) + 3'(s2_valid) + 3'(w_op);
  assign claimed = 6'(fifo_count) + {2'b00, ops_in_flight, 1'b0};
  assign room = claimed <= 6'(FIFO_DEPTH - 2);
  assign open = gate_on && room && !clear_busy && !dp_hold;

  assign request[REQ_LK_A] = lk_valid_a;
  assign request[REQ_LK_B] = lk_valid_b;
  assign request[REQ_SK_A] = sk_valid_a;
  assign request[REQ_SK_B] = sk_valid_b;

  always_comb begin
    grant_index = 2'd0;
    grant_any = 1'b0;
    for (int i = 3; i >= 0; i--) begin
      if (request[2'(rr_next + 2'(i))]) begin
        grant_index = 2'(rr_next + 2'(i));
        grant_any = 1'b1;
      end
    end
  end

  assign grant = (open && grant_any) ? (4'd1 << grant_index) : 4'd0;

  assign lk_ready_a = grant[REQ_LK_A];
  assign lk_ready_b = grant[REQ_LK_B];
  assign sk_ready_a = grant[REQ_SK_A];
  assign sk_ready_b = grant[REQ_SK_B];

  always_ff @(posedge gclk or negedge rst_core_n) begin
    if (!rst_core_n) begin
      rr_next <= 2'd0;
      s0_valid <= 1'b0;
      s0_skip <= 1'b0;
      s0_ring <= 1'b0;
      s0_key <= 8'd0;
      s0_seq <= 12'd0;
      s0_resync <= 1'b0;
      s0_tag <= 5'd0;
    end else begin
      s0_valid <= |grant;
      if (|grant) begin
        rr_next <= grant_index + 2'd1;
        s0_skip <= grant_index[1];
        s0_ring <= grant_index[0];
        case (grant_index)
          2'(REQ_LK_A): begin
            s0_key <= lk_key_a;
            s0_seq <= lk_seq_a;
            s0_resync <= lk_resync_a;
            s0_tag <= lk_tag_a;
          end
          2'(REQ_LK_B): begin
            s0_key <= lk_key_b;
            s0_seq <= lk_seq_b;
            s0_resync <= lk_resync_b;
            s0_tag <= lk_tag_b;
          end
          2'(REQ_SK_A): begin
            s0_key <= sk_key_a;
            s0_seq <= sk_seq_a;
            s0_resync <= 1'b0;
            s0_tag <= 5'd0;
          end
          default: begin
            s0_key <= sk_key_b;
            s0_seq <= sk_seq_b;
            s0_resync <= 1'b0;
            s0_tag <= 5'd0;
          end
        endcase
      end
    end
  end

  // ---------------------------------------------------------------------------------------------
  // Read stage

  // Key compares against the three newer writes are made here, one cycle ahead, against the stages
  // that will hold those writes when this operation reaches the update. The two older writes are
  // already known, so the newer of them is chosen here too and the update stage only picks one of
  // three sources with registered one-hot selects.
  logic s1_match_new;
  logic s1_match_mid;
  logic s1_match_old;

  assign s1_match_new = s2_valid && s2_key == s1_key;
  assign s1_match_mid = w_valid && w_key == s1_key;
  assign s1_match_old = w1_valid && w1_key == s1_key;

  always_ff @(posedge gclk or negedge rst_core_n) begin
    if (!rst_core_n) begin
      s1_valid <= 1'b0;
      s1_skip <= 1'b0;
      s1_ring <= 1'b0;
      s1_key <= 8'd0;
      s1_seq <= 12'd0;
      s1_resync <= 1'b0;
      s1_tag <= 5'd0;
      s2_valid <= 1'b0;
      s2_skip <= 1'b0;
      s2_ring <= 1'b0;
      s2_key <= 8'd0;
      s2_seq <= 12'd0;
      s2_seq_next <= 12'd0;
      s2_resync <= 1'b0;
      s2_tag <= 5'd0;
      s2_match_new <= 1'b0;
      s2_match_mid <= 1'b0;
      s2_pick_older <= 1'b0;
      s2_pick_table <= 1'b0;
      s2_older_entry <= 32'd0;
      s2_older_top <= 1'b0;
    end else begin
      s1_valid <= s0_valid && !dp_hold;
      s1_skip <= s0_skip;
      s1_ring <= s0_ring;
      s1_key <= s0_key;
      s1_seq <= s0_seq;
      s1_resync <= s0_resync;
      s1_tag <= s0_tag;

      s2_valid <= s1_valid && !dp_hold;
      s2_skip <= s1_skip;
      s2_ring <= s1_ring;
      s2_key <= s1_key;
      s2_seq <= s1_seq;
      s2_seq_next <= s1_seq + 12'd1;
      s2_resync <= s1_resync;
      s2_tag <= s1_tag;
      s2_match_new <= s1_match_new;
      s2_match_mid <= s1_match_mid;
      s2_pick_older <= !s1_match_new && (s1_match_mid || s1_match_old);
      s2_pick_table <= !s1_match_new && !s1_match_mid && !s1_match_old;
      s2_older_entry <= s1_match_mid ? w_entry : w1_entry;
      s2_older_top <= s1_match_mid ? w_entry[27] && !w_entry[28] : w1_entry[27] && !w1_entry[28];
    end
  end

  // ---------------------------------------------------------------------------------------------
  // Update stage

  logic [31:0] entry;
  logic [11:0] expected;
  logic        bitmap_top;
  logic [15:0] bitmap;
  logic        known;
  logic        tracking;
  logic [3:0]  since_resync;
  logic [11:0] distance;
  logic        is_zero;
  logic        is_behind;
  logic        in_window;
  logic [3:0]  index;
  logic [15:0] index_bit;
  logic        held;

  // newest write to this key wins, else the table read
  assign entry = ({32{s2_match_new}} & w_entry)
                 | ({32{s2_pick_older}} & s2_older_entry)
                 | ({32{s2_pick_table}} & table_q);

  // While bit 28 is set, bit 27 is the low bit of E - R - 1 and bitmap bit 15 reads 0. The mask is
  // applied per source, so the top bit reaches the run logic no later than the other bitmap bits.
  assign bitmap_top = (s2_match_new && w_entry[27] && !w_entry[28])
                      || (s2_pick_older && s2_older_top)
                      || (s2_pick_table && table_q[27] && !table_q[28]);

  assign expected = entry[11:0];
  assign bitmap = {bitmap_top, entry[26:12]};
  assign tracking = entry[28];
  assign known = entry[28] || entry[29];
  assign since_resync = {entry[31:29], entry[27]};

  // window position
  assign distance = s2_seq - expected;
  assign is_zero = distance == 12'd0;
  assign is_behind = distance[11];
  assign in_window = (distance[11:4] == 8'd0 && distance[3:0] != 4'd0) || distance == 12'd16;
  assign index = distance[3:0] - 4'd1;
  assign index_bit = 16'd1 << index;
  assign held = bitmap[index];

  // Run release, shared by in-order lookups and skips. Bit k of run stands for expected + k, and bit 0
  // is the frame itself for a lookup. The run ends at the first 1-to-0 step above its lowest set bit.
  logic [17:0] run;
  logic [17:0] fall;
  logic [17:0] before_fall;
  logic [17:0] first_fall;
  logic [16:0] run_mask;
  logic [15:0] run_bitmap;
  logic [4:0]  run_length;
  logic [11:0] run_expected;

  assign run = {1'b0, bitmap, !s2_skip};

  always_comb begin
    fall[0] = 1'b0;
    for (int k = 1; k < 18; k++) begin
      fall[k] = !run[k] && run[k-1];
    end

    for (int k = 0; k < 18; k++) begin
      before_fall[k] = (fall & ((18'd2 << k) - 18'd1)) == 18'd0;
    end

    first_fall[0] = 1'b0;
    for (int k = 1; k < 18; k++) begin
      first_fall[k] = fall[k] && before_fall[k-1];
    end

    for (int k = 0; k < 17; k++) begin
      run_mask[k] = run[k] && before_fall[k];
    end

    // window after the run, from the bits above its end
    for (int j = 0; j < 16; j++) begin
      run_bitmap[j] = 1'b0;
      for (int k = 1; k < 17; k++) begin
        if (k + 1 + j < 18) begin
          run_bitmap[j] = run_bitmap[j] || (first_fall[k] && run[k+1+j]);
        end
      end
    end

    run_length = 5'd0;
    for (int k = 1; k < 18; k++) begin
      if (first_fall[k]) begin
        run_length = run_length | 5'(k);
      end
    end
  end

  assign run_expected = expected + 12'(run_length);

  // E - R - 1 for the resync frame R that restarted the window. It grows by the whole advance of E,
  // which for a skip includes the gap, and is worked out beside run_expected from the bitmap alone.
  // Past 15 the key forgets R and bit 27 takes back bitmap bit 15, which is 0 after any run.
  logic [5:0]  since_run;
  logic        still_tracking;
  logic [4:0]  since_after_run;

  assign since_run = 6'(since_resync) + 6'(run_length);
  assign still_tracking = tracking && since_run[5:4] == 2'b00;
  assign since_after_run = still_tracking ? {since_run[3:1], 1'b1, since_run[0]}
                                          : {3'b111, 1'b0, run_bitmap[15]};

  // A resync frame whose number is that R again is a second copy of it. d is then -(E - R), all ones
  // above the inverse of E - R - 1, so the compare needs no subtract of its own and sits beside in_window.
  logic        resync_copy;

  assign resync_copy = s2_resync && tracking && distance[11:4] == 8'hff && distance[3:0] == ~since_resync;

  // verdict and new entry
  logic        restart;
  logic        skip_acts;
  logic [1:0]  verdict;
  logic [31:0] new_entry;
  logic        push_main;
  logic        push_tail;
  logic [16:0] push_mask;
  logic [4:0]  push_limit;
  logic        park_top;

  assign restart = !known || (s2_resync && !resync_copy) || (!is_behind && !is_zero && !in_window);
  assign skip_acts = known && in_window && bitmap != 16'd0;

  // parking at E + 16 needs bit 27, so the key forgets R
  assign park_top = distance[4];

  always_comb begin
    verdict = VERDICT_DROP;
    new_entry = entry;
    push_main = 1'b0;
    push_tail = 1'b0;
    push_mask = run_mask;
    push_limit = run_length;
    if (s2_skip) begin
      if (skip_acts) begin
        new_entry = {since_after_run, run_bitmap[14:0], run_expected};
        push_main = 1'b1;
      end
    end else if (restart) begin
      verdict = VERDICT_QUEUE;
      new_entry = {{3{!s2_resync}}, s2_resync, 16'd0, s2_seq_next};
      push_main = known && bitmap != 16'd0;
      push_tail = 1'b1;
      push_mask = {bitmap, 1'b0};
      push_limit = 5'd17;
    end else if (is_zero) begin
      verdict = VERDICT_QUEUE;
      new_entry = {since_after_run, run_bitmap[14:0], run_expected};
      push_main = 1'b1;
    end else if (in_window && !held) begin
      verdict = VERDICT_PARK;
      new_entry = {entry[31:29] | {3{park_top}}, tracking && !park_top, entry[27:12] | index_bit, expected};
    end
  end

  // ---------------------------------------------------------------------------------------------
  // Write stage and clear

  always_ff @(posedge gclk or negedge rst_core_n) begin
    if (!rst_core_n) begin
      clear_busy <= 1'b1;
      clear_index <= 8'd0;
      w_valid <= 1'b0;
      w_op <= 1'b0;
      w_key <= 8'd0;
      w_entry <= 32'd0;
      w_push_main <= 1'b0;
      w_push_tail <= 1'b0;
      w_base <= 12'd0;
      w_mask <= 17'd0;
      w_limit <= 5'd0;
      w_seq <= 12'd0;
      w1_valid <= 1'b0;
      w1_key <= 8'd0;
      w1_entry <= 32'd0;
      w2_valid <= 1'b0;
      w2_key <= 8'd0;
      w2_entry <= 32'd0;
      vd_valid_a <= 1'b0;
      vd_tag_a <= 5'd0;
      vd_verdict_a <= VERDICT_DROP;
      vd_valid_b <= 1'b0;
      vd_tag_b <= 5'd0;
      vd_verdict_b <= VERDICT_DROP;
      duplicate <= 1'b0;
      skipped <= 1'b0;
    end else if (dp_hold) begin
      clear_busy <= 1'b1;
      clear_index <= 8'd0;
      w_valid <= 1'b0;
      w_op <= 1'b0;
      w_push_main <= 1'b0;
      w_push_tail <= 1'b0;
      w1_valid <= 1'b0;
      w2_valid <= 1'b0;
      vd_valid_a <= 1'b0;
      vd_valid_b <= 1'b0;
      duplicate <= 1'b0;
      skipped <= 1'b0;
    end else begin
      if (clear_busy) begin
        w_valid <= 1'b1;
        w_op <= 1'b0;
        w_key <= clear_index;
        w_entry <= 32'd0;
        w_push_main <= 1'b0;
        w_push_tail <= 1'b0;
        clear_index <= clear_index + 8'd1;
        if (clear_index == 8'd255) begin
          clear_busy <= 1'b0;
        end
      end else begin
        w_valid <= s2_valid;
        w_op <= s2_valid;
        w_key <= s2_key;
        w_entry <= new_entry;
        w_push_main <= s2_valid && push_main;
        w_push_tail <= s2_valid && push_tail;
        w_base <= expected;
        w_mask <= push_mask;
        w_limit <= push_limit;
        w_seq <= s2_seq;
      end

      w1_valid <= w_valid;
      w1_key <= w_key;
      w1_entry <= w_entry;

      // the oldest write is only read by the bypass check below
      w2_valid <= w1_valid;
      w2_key <= w1_key;
      w2_entry <= w1_entry;

      vd_valid_a <= s2_valid && !s2_skip && !s2_ring;
      vd_valid_b <= s2_valid && !s2_skip && s2_ring;
      vd_tag_a <= s2_tag;
      vd_tag_b <= s2_tag;
      vd_verdict_a <= verdict;
      vd_verdict_b <= verdict;
      duplicate <= s2_valid && !s2_skip && verdict == VERDICT_DROP;
      skipped <= s2_valid && s2_skip && skip_acts;
    end
  end

  // ---------------------------------------------------------------------------------------------
  // Release FIFO

  // A restart can append two entries in one cycle: the parked frames of the old window, then the
  // frame itself. Entries are numbered modulo 32 in push order. A frame judged now can only be released
  // by an entry numbered from entries_pushed on, which goes out with its verdict, so an engine never
  // hands it to an older entry that names the same key and number from before a restart. At most 17
  // entries are open at once, so the numbers never alias.
  logic [3:0] fifo_wr_next;

  assign fifo_wr_next = fifo_wr + 4'd1;

  always_ff @(posedge gclk or negedge rst_core_n) begin
    if (!rst_core_n) begin
      fifo_tail <= '0;
      fifo_wr <= 4'd0;
      fifo_rd <= 4'd0;
      fifo_count <= 5'd0;
      entries_pushed <= 5'd0;
      entries_popped <= 5'd0;
      for (int i = 0; i < FIFO_DEPTH; i++) begin
        fifo_key[i] <= 8'd0;
        fifo_base[i] <= 12'd0;
        fifo_mask[i] <= 17'd0;
      end
    end else if (dp_hold) begin
      fifo_wr <= 4'd0;
      fifo_rd <= 4'd0;
      fifo_count <= 5'd0;
      entries_pushed <= 5'd0;
      entries_popped <= 5'd0;
    end else begin
      if (w_push_main) begin
        fifo_key[fifo_wr] <= w_key;
        fifo_base[fifo_wr] <= w_base;
        fifo_mask[fifo_wr] <= w_mask;
        fifo_tail[fifo_wr] <= 1'b0;
      end

      if (w_push_tail && w_push_main) begin
        fifo_key[fifo_wr_next] <= w_key;
        fifo_base[fifo_wr_next] <= w_seq;
        fifo_mask[fifo_wr_next] <= 17'd1;
        fifo_tail[fifo_wr_next] <= 1'b1;
      end else if (w_push_tail) begin
        fifo_key[fifo_wr] <= w_key;
        fifo_base[fifo_wr] <= w_seq;
        fifo_mask[fifo_wr] <= 17'd1;
        fifo_tail[fifo_wr] <= 1'b1;
      end

      if (fifo_pop) begin
        fifo_rd <= fifo_rd + 4'd1;
      end

      fifo_wr <= fifo_wr + 4'(w_push_main) + 4'(w_push_tail);
      fifo_count <= fifo_count + 5'(w_push_main) + 5'(w_push_tail) - 5'(fifo_pop);
      entries_pushed <= entries_pushed + 5'(w_push_main) + 5'(w_push_tail);
      entries_popped <= entries_popped + 5'(fifo_pop);
    end
  end

  // ---------------------------------------------------------------------------------------------
  // Sequence table and sequencer

  drb_ram_tp256x32 u_table (
    .scan_en     (scan_en),
    .a_clk       (gclk),
    .a_men       (s0_valid),
    .a_wen       (1'b0),
    .a_ren       (s0_valid),
    .a_addr      (s0_key),
    .a_din       (32'd0),
    .a_bm        (32'd0),
    .a_q         (table_q),
    .b_clk       (gclk),
    .b_men       (w_valid),
    .b_wen       (w_valid),
    .b_ren       (1'b0),
    .b_addr      (w_key),
    .b_din       (w_entry),
    .b_bm        (32'hffff_ffff),
    .b_q         (ram_q_b),
    .bist_clk    (clk_core),
    .a_bist_en   (a_bist_en),
    .a_bist_men  (a_bist_men),
    .a_bist_wen  (a_bist_wen),
    .a_bist_ren  (a_bist_ren),
    .a_bist_addr (a_bist_addr),
    .a_bist_din  (a_bist_din),
    .a_bist_bm   (a_bist_bm),
    .b_bist_en   (b_bist_en),
    .b_bist_men  (b_bist_men),
    .b_bist_wen  (b_bist_wen),
    .b_bist_ren  (b_bist_ren),
    .b_bist_addr (b_bist_addr),
    .b_bist_din  (b_bist_din),
    .b_bist_bm   (b_bist_bm)
  );

  assign ram_q_a = table_q;
  assign vd_entry = entries_pushed;


  // Each run decided is announced on the release bus as it enters the FIFO. The parked frames it releases are
  // those less than the limit past E: the run's new E for a lookup or skip, and all of them for a restart.
  drb_release_seq u_release_seq (
    .clk_core    (gclk),
    .rst_core_n  (rst_core_n),
    .dp_hold     (dp_hold),
    .entry_valid (fifo_count != 5'd0),
    .entry_key   (fifo_key[fifo_rd]),
    .entry_base  (fifo_base[fifo_rd]),
    .entry_mask  (fifo_mask[fifo_rd]),
    .entry_tail  (fifo_tail[fifo_rd]),
    .entry_number (entries_popped),
    .entry_pop   (fifo_pop),
    .busy        (seq_busy),
    .note_valid  (w_push_main),
    .note_key    (w_key),
    .note_base   (w_base[3:0]),
    .note_limit  (w_limit),
    .decided_valid (decided_valid),
    .rel_valid   (rel_valid),
    .rel_key     (rel_key),
    .rel_seq     (rel_seq),
    .rel_tail    (rel_tail),
    .rel_entry   (rel_entry),
    .rel_ack_a   (rel_ack_a),
    .rel_hit_a   (rel_hit_a),
    .rel_done_a  (rel_done_a),
    .rel_ack_b   (rel_ack_b),
    .rel_hit_b   (rel_hit_b),
    .rel_done_b  (rel_done_b)
  );

  // ---------------------------------------------------------------------------------------------
  // Checks

  // Bypass rule: the update works on the newest of the three writes to its key that the table read
  // cannot have seen, else on the table read.
  assert property (@(posedge clk_core) disable iff (!rst_core_n || dp_hold)
    !s2_valid
    || entry == ((w_valid && w_key == s2_key) ? w_entry
               : (w1_valid && w1_key == s2_key) ? w1_entry
               : (w2_valid && w2_key == s2_key) ? w2_entry
               : table_q));

  assert property (@(posedge clk_core) disable iff (!rst_core_n || dp_hold)
    6'(fifo_count) + 6'(w_push_main) + 6'(w_push_tail) <= 6'(FIFO_DEPTH));

endmodule
