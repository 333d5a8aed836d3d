// Transmit port. The core side holds a transit queue and an add queue and
// moves whole frames from them into an asynchronous FIFO toward tx_clk, with
// passing frames first. The tx_clk side sends SOF, the words a byte at a time
// and the CRC, keeps a gap of IDLEs after each frame and inserts heartbeats.
module drb_tx_port
  import drb_pkg::*;
(
  input  logic        clk_core,
  input  logic        rst_core_n,
  input  logic        hold,
  input  logic        dp_hold,
  input  logic        scan_en,

  input  logic [36:0] transit_word,
  input  logic        transit_valid,
  output logic        transit_ready,
  input  logic [36:0] add_word,
  input  logic        add_valid,
  output logic        add_ready,

  output logic [36:0] hist_word,
  output logic        hist_valid,
  output logic        hist_restart,
  output logic        awake,
  output logic        idle,
  output logic        add_empty,
  output logic [5:0]  transit_level,
  output logic        frame_sent,

  input  logic [6:0]  rx_count,
  input  logic        restart_request,
  input  logic        restart_tag,
  input  logic        answer_request,
  input  logic        answer_tag,
  input  logic [6:0]  answer_base,
  input  logic        send_link_down,
  output logic        link_down_sent,
  input  logic [15:0] hb_period,
  input  logic [5:0]  watermark,
  input  logic        replay_busy,
  input  logic        replay_due,

  input  logic        tx_clk,
  input  logic        tx_rst_n,
  output logic        tx_ctl,
  output logic [7:0]  tx_data
);

  localparam int QUEUE_DEPTH = 32;
  localparam int FIFO_DEPTH = 8;

  localparam logic [2:0] SCHED_IDLE = 3'd0;
  localparam logic [2:0] SCHED_TRANSIT = 3'd1;
  localparam logic [2:0] SCHED_ADD = 3'd2;
  localparam logic [2:0] SCHED_DROP_TRANSIT = 3'd3;
  localparam logic [2:0] SCHED_DROP_ADD = 3'd4;

  localparam logic [1:0] LINK_GAP = 2'd0;
  localparam logic [1:0] LINK_DATA = 2'd1;
  localparam logic [1:0] LINK_CRC = 2'd2;

  // ---------------------------------------------------------------------------
  // core side

  logic        gate_enable;
  logic        core_gclk;

  logic        transit_push;
  logic        transit_pop;
  logic        transit_empty;
  logic [36:0] transit_head;
  logic [5:0]  transit_lasts;
  logic        add_push;
  logic        add_pop;
  logic [36:0] add_head;
  logic [5:0]  add_level;
  logic [5:0]  add_lasts;
  logic [QUEUE_DEPTH-1:0] add_bad_ends;
  logic [QUEUE_DEPTH-1:0] add_bad_next;
  logic [4:0]  add_bad_index;

  logic [2:0]  sched_state;
  logic [2:0]  sched_next;
  logic        frame_started;
  logic        from_transit;
  logic        source_empty;
  logic [36:0] source_head;
  logic        transit_start;
  logic        add_start;
  logic        moving;
  logic        dropping;
  logic        send_valid;
  logic [36:0] send_word;
  logic        send_free;
  logic        fifo_push;
  logic        fifo_full;
  logic [$clog2(FIFO_DEPTH):0] fifo_level;
  logic        hist_open;
  logic        cut_end;

  logic        restart_pending;
  logic        restart_pending_tag;
  logic        answer_pending;
  logic        answer_pending_tag;
  logic [6:0]  answer_pending_base;
  logic        base_due;
  logic        control_due;
  logic        fifo_drained;
  logic        control_load;
  logic [36:0] control_word;
  logic        send_control;
  logic        send_restart;

  logic        idle_state;
  logic        tx_busy_synced;
  logic        backlog;
  logic        link_down_request;
  logic [6:0]  count_gray;

  logic        link_pop;
  logic [37:0] link_head;
  logic        link_empty;
  logic        link_head_first;

  logic        backlog_synced;
  logic        send_added;
  logic        replay_more;
  logic        replay_more_synced;
  logic        word_added;
  logic        link_down_synced;
  logic [15:0] period_synced;
  logic [6:0]  count_gray_synced;
  logic [6:0]  count_decoded;
  logic [6:0]  hb_count;
  logic [15:0] hb_timer;
  logic        hb_pending;
  logic        hb_sent;
  logic        link_down_toggle;
  logic        link_down_toggle_synced;
  logic        link_down_toggle_last;

  logic [1:0]  link_state;
  logic [1:0]  link_next;
  logic [1:0]  byte_index;
  logic [31:0] word_data;
  logic        word_last;
  logic        word_bad;
  logic        load_word;
  logic        fill_word;
  logic [4:0]  payload_left;
  logic [31:0] crc;
  logic [31:0] crc_updated;
  logic        crc_bad;
  logic        end_bad;
  logic [1:0]  gap_count;
  logic        gap_done;
  logic        link_head_control;
  logic        link_head_answer;
  logic        answer_newer;
  logic        answer_drop;
  logic        control_ready;
  logic        previous_idle;
  logic [2:0]  answer_wait;
  logic [6:0]  hb_base;
  logic        tx_busy;
  logic        next_ctl;
  logic [7:0]  next_data;

  // queues
  assign transit_ready = gate_enable & ~hold & ~dp_hold & (transit_level < 6'(QUEUE_DEPTH - 1));
  assign add_ready = gate_enable & ~hold & ~dp_hold & (add_level < 6'(QUEUE_DEPTH - 1));
  assign transit_push = transit_valid & transit_ready;
  assign add_push = add_valid & add_ready;

  drb_sync_fifo #(
    .WIDTH (37),
    .DEPTH (QUEUE_DEPTH)
  ) u_transit_queue (
    .clk       (core_gclk),
    .rst_n     (rst_core_n),
    .clear     (dp_hold),
    .scan_en   (scan_en),
    .push      (transit_push),
    .push_data (transit_word),
    .full      (),
    .level     (transit_level),
    .pop       (transit_pop),
    .pop_data  (transit_head),
    .empty     (transit_empty)
  );

  drb_sync_fifo #(
    .WIDTH (37),
    .DEPTH (QUEUE_DEPTH)
  ) u_add_queue (
    .clk       (core_gclk),
    .rst_n     (rst_core_n),
    .clear     (dp_hold),
    .scan_en   (scan_en),
    .push      (add_push),
    .push_data (add_word),
    .full      (),
    .level     (add_level),
    .pop       (add_pop),
    .pop_data  (add_head),
    .empty     (add_empty)
  );

  // last words held, so that a frame is known to be complete
  always_ff @(posedge core_gclk or negedge rst_core_n) begin
    if (!rst_core_n) begin
      transit_lasts <= 6'd0;
      add_lasts <= 6'd0;
    end else if (dp_hold) begin
      transit_lasts <= 6'd0;
      add_lasts <= 6'd0;
    end else begin
      transit_lasts <= transit_lasts + 6'(transit_push & transit_word[FW_LAST]) - 6'(transit_pop & transit_head[FW_LAST]);
      add_lasts <= add_lasts + 6'(add_push & add_word[FW_LAST]) - 6'(add_pop & add_head[FW_LAST]);
    end
  end

  // End state of each whole frame in the add queue, oldest in bit 0. An added frame is held whole before
  // it starts, so one that ends bad (a host frame cut by the host-in reset, or a replay whose slot was
  // overwritten) is dropped here rather than sent short, which the neighbor would count as truncated.
  assign add_bad_index = add_lasts[4:0] - 5'(add_pop & add_head[FW_LAST]);

  always_comb begin
    add_bad_next = add_bad_ends;
    if (add_pop && add_head[FW_LAST]) begin
      add_bad_next = add_bad_ends >> 1;
    end
    if (add_push && add_word[FW_LAST]) begin
      add_bad_next[add_bad_index] = add_word[FW_BAD];
    end
  end

  always_ff @(posedge core_gclk or negedge rst_core_n) begin
    if (!rst_core_n) begin
      add_bad_ends <= '0;
    end else if (dp_hold) begin
      add_bad_ends <= '0;
    end else begin
      add_bad_ends <= add_bad_next;
    end
  end

  // frame scheduler
  assign transit_start = (transit_level >= 6'd3) | (transit_lasts != 6'd0);
  assign add_start = (add_lasts != 6'd0) & (transit_level == 6'd0);
  assign from_transit = (sched_state == SCHED_TRANSIT) | (sched_state == SCHED_DROP_TRANSIT);
  assign source_empty = from_transit ? transit_empty : add_empty;
  assign source_head = from_transit ? transit_head : add_head;

  assign fifo_push = send_valid & ~fifo_full;
  assign send_free = ~send_valid | fifo_push;
  assign moving = ((sched_state == SCHED_TRANSIT) | (sched_state == SCHED_ADD)) & ~hold & ~dp_hold & send_free & ~source_empty;
  assign dropping = ((sched_state == SCHED_DROP_TRANSIT) | (sched_state == SCHED_DROP_ADD)) & ~dp_hold & ~source_empty;
  assign transit_pop = from_transit & (moving | dropping);
  assign add_pop = ~from_transit & (moving | dropping);

  // A frame cut by hold after its first word left the queue is dropped, so
  // the rest of it is taken from the queue and thrown away. A bad added frame
  // goes the same way from its first word.
  always_comb begin
    sched_next = sched_state;
    case (sched_state)
      SCHED_IDLE: begin
        if (!hold && !dp_hold && !control_due) begin
          if (transit_start) begin
            sched_next = SCHED_TRANSIT;
          end else if (add_start) begin
            sched_next = add_bad_ends[0] ? SCHED_DROP_ADD : SCHED_ADD;
          end
        end
      end
      SCHED_TRANSIT, SCHED_ADD: begin
        if (hold && frame_started) begin
          sched_next = (sched_state == SCHED_TRANSIT) ? SCHED_DROP_TRANSIT : SCHED_DROP_ADD;
        end else if (hold) begin
          sched_next = SCHED_IDLE;
        end else if (moving && source_head[FW_LAST]) begin
          sched_next = SCHED_IDLE;
        end
      end
      default: begin
        if (dropping && source_head[FW_LAST]) begin
          sched_next = SCHED_IDLE;
        end
      end
    endcase
    if (dp_hold) begin
      sched_next = SCHED_IDLE;
    end
  end

  // RESTART and RESTART_ACK go into the FIFO as marker words between frames, the answer first. Every marker also
  // carries the heartbeat count base, and after a transmit reset a marker with an IDLE brings the base back before
  // the first heartbeat. The requests are pulses, so the pending flags run on the free clock.
  // The base of the pending answer changes only with a new answer request, so once that answer has gone it is
  // also the base of every later marker, and no separate copy is kept.
  // An answer goes in only once the FIFO has drained, so at most one is on its way. While a newer one is pending
  // here, the tx_clk side drops the one at its head, and only the latest RESTART is answered.
  assign control_due = restart_pending | answer_pending | base_due;
  assign fifo_drained = ~send_valid & (fifo_level == '0);
  assign control_load = gate_enable & (sched_state == SCHED_IDLE) & control_due & ~hold & ~dp_hold & send_free
                        & (~answer_pending | fifo_drained);

  always_comb begin
    control_word = '0;
    control_word[FW_FIRST] = 1'b1;
    control_word[FW_LAST] = 1'b1;
    control_word[FW_WRAP_HI:FW_WRAP_LO] = 2'b11;
    control_word[14:8] = answer_pending_base;
    if (answer_pending) begin
      control_word[7:0] = answer_pending_tag ? SYM_RESTART_ACK_1 : SYM_RESTART_ACK_0;
    end else if (restart_pending) begin
      control_word[7:0] = restart_pending_tag ? SYM_RESTART_1 : SYM_RESTART_0;
    end else begin
      control_word[7:0] = SYM_IDLE;
    end
  end

  always_ff @(posedge clk_core or negedge rst_core_n) begin
    if (!rst_core_n) begin
      restart_pending <= 1'b0;
      restart_pending_tag <= 1'b0;
      answer_pending <= 1'b0;
      answer_pending_tag <= 1'b0;
      answer_pending_base <= 7'd0;
      base_due <= 1'b0;
    end else begin
      if (restart_request) begin
        restart_pending <= 1'b1;
        restart_pending_tag <= restart_tag;
      end else if (control_load && !answer_pending) begin
        restart_pending <= 1'b0;
      end
      if (answer_request) begin
        answer_pending <= 1'b1;
        answer_pending_tag <= answer_tag;
        answer_pending_base <= answer_base;
      end else if (control_load) begin
        answer_pending <= 1'b0;
      end
      if (hold || dp_hold) begin
        base_due <= 1'b1;
      end else if (control_load) begin
        base_due <= 1'b0;
      end
    end
  end

  // A wrap count of 3 never occurs in a frame, so it marks the control words.
  assign send_control = send_word[FW_FIRST] & send_word[FW_LAST] & (send_word[FW_WRAP_HI:FW_WRAP_LO] == 2'b11);
  assign send_restart = send_control & ((send_word[7:0] == SYM_RESTART_0) | (send_word[7:0] == SYM_RESTART_1));

  // The history gets an end word for a frame cut by hold, so that it sees
  // whole frames only, and the place of each RESTART among them.
  assign cut_end = hold & hist_open;
  assign hist_valid = (fifo_push & ~send_control) | cut_end;
  assign hist_restart = fifo_push & send_restart;

  always_comb begin
    hist_word = send_word;
    if (cut_end) begin
      hist_word = '0;
      hist_word[FW_LAST] = 1'b1;
      hist_word[FW_BAD] = 1'b1;
    end
  end

  always_ff @(posedge core_gclk or negedge rst_core_n) begin
    if (!rst_core_n) begin
      sched_state <= SCHED_IDLE;
      frame_started <= 1'b0;
      send_valid <= 1'b0;
      send_word <= '0;
      hist_open <= 1'b0;
    end else begin
      sched_state <= sched_next;

      if (sched_next == SCHED_IDLE) begin
        frame_started <= 1'b0;
      end else if (moving) begin
        frame_started <= 1'b1;
      end

      if (hold || dp_hold) begin
        send_valid <= 1'b0;
      end else if (moving) begin
        send_valid <= 1'b1;
        send_word <= source_head;
      end else if (control_load) begin
        send_valid <= 1'b1;
        send_word <= control_word;
      end else if (fifo_push) begin
        send_valid <= 1'b0;
      end

      if (cut_end || dp_hold) begin
        hist_open <= 1'b0;
      end else if (fifo_push) begin
        hist_open <= ~send_word[FW_LAST];
      end
    end
  end

  // Each word carries whether it came from the add queue, and while the other side's replay still has frames to
  // send, an added frame keeps only one trailing IDLE.
  always_ff @(posedge core_gclk or negedge rst_core_n) begin
    if (!rst_core_n) begin
      send_added <= 1'b0;
      replay_more <= 1'b0;
    end else begin
      if (moving) begin
        send_added <= ~from_transit;
      end
      replay_more <= replay_due | (replay_busy & (add_lasts != 6'd0));
    end
  end

  drb_async_fifo #(
    .WIDTH (38),
    .DEPTH (FIFO_DEPTH)
  ) u_fifo (
    .scan_en  (scan_en),
    .wr_clk   (core_gclk),
    .wr_rst_n (rst_core_n),
    .wr_clear (hold),
    .wr_push  (fifo_push),
    .wr_data  ({send_added, send_word}),
    .wr_full  (fifo_full),
    .wr_level (fifo_level),
    .rd_clk   (tx_clk),
    .rd_rst_n (tx_rst_n),
    .rd_clear (1'b0),
    .rd_pop   (link_pop),
    .rd_data  (link_head),
    .rd_empty (link_empty)
  );

  // clock gate, open one cycle ahead of any change on the gated side
  always_ff @(posedge clk_core or negedge rst_core_n) begin
    if (!rst_core_n) begin
      gate_enable <= 1'b0;
    end else begin
      gate_enable <= transit_valid | add_valid | (transit_level != 6'd0) | (add_level != 6'd0) | (sched_state != SCHED_IDLE) | send_valid | (fifo_level != '0) | hist_open | hold | dp_hold
                     | restart_request | answer_request | control_due;
    end
  end

  drb_clock_gate u_core_gate (
    .clk     (clk_core),
    .enable  (gate_enable),
    .scan_en (scan_en),
    .gclk    (core_gclk)
  );

  assign awake = gate_enable;

  // status and levels toward the link side
  assign idle_state = (transit_level == 6'd0) & (add_level == 6'd0) & (sched_state == SCHED_IDLE) & ~send_valid & (fifo_level == '0) & ~tx_busy_synced;

  always_ff @(posedge clk_core or negedge rst_core_n) begin
    if (!rst_core_n) begin
      idle <= 1'b1;
      frame_sent <= 1'b0;
      backlog <= 1'b0;
      link_down_request <= 1'b0;
      count_gray <= 7'd0;
    end else begin
      idle <= hold | idle_state;
      frame_sent <= hist_valid & hist_word[FW_LAST];
      backlog <= (transit_level > watermark);
      link_down_request <= send_link_down;
      count_gray <= rx_count ^ (rx_count >> 1);
    end
  end

  drb_sync u_busy_sync (
    .clk   (clk_core),
    .rst_n (rst_core_n),
    .d     (tx_busy),
    .q     (tx_busy_synced)
  );

  // Each LINK_DOWN sent, back to the link monitor. The toggle returns to 0 in a transmit reset, which must not
  // read as a LINK_DOWN, so changes are ignored while the port is held.
  drb_sync u_link_down_sent_sync (
    .clk   (clk_core),
    .rst_n (rst_core_n),
    .d     (link_down_toggle),
    .q     (link_down_toggle_synced)
  );

  always_ff @(posedge clk_core or negedge rst_core_n) begin
    if (!rst_core_n) begin
      link_down_toggle_last <= 1'b0;
      link_down_sent <= 1'b0;
    end else begin
      link_down_toggle_last <= link_down_toggle_synced;
      link_down_sent <= (link_down_toggle_synced ^ link_down_toggle_last) & ~hold;
    end
  end

  // ---------------------------------------------------------------------------
  // tx_clk side

  drb_sync u_backlog_sync (
    .clk   (tx_clk),
    .rst_n (tx_rst_n),
    .d     (backlog),
    .q     (backlog_synced)
  );

  drb_sync u_link_down_sync (
    .clk   (tx_clk),
    .rst_n (tx_rst_n),
    .d     (link_down_request),
    .q     (link_down_synced)
  );

  // Period and count clocks. The period is quasi-static, so one sample every 16 edges is enough. The
  // count matters only in a heartbeat, so its path is clocked from 8 edges before the timer ends until
  // the heartbeat has gone, which leaves it as fresh as on every edge.
  logic        period_gclk;
  logic        count_window;
  logic        count_gclk;

  drb_clock_gate u_period_gate (
    .clk     (tx_clk),
    .enable  (hb_timer[3:0] == 4'd0 || !tx_rst_n),
    .scan_en (scan_en),
    .gclk    (period_gclk)
  );

  always_ff @(posedge tx_clk or negedge tx_rst_n) begin
    if (!tx_rst_n) begin
      count_window <= 1'b0;
    end else begin
      count_window <= hb_pending || link_head_answer || (17'(hb_timer) + 17'd8 >= 17'(period_synced));
    end
  end

  drb_clock_gate u_count_gate (
    .clk     (tx_clk),
    .enable  (count_window || !tx_rst_n),
    .scan_en (scan_en),
    .gclk    (count_gclk)
  );

  // hb_period is a quasi-static register. The reset value keeps the first
  // heartbeat from going out before the period has crossed.
  drb_sync #(
    .WIDTH       (16),
    .RESET_VALUE (16'd1024)
  ) u_period_sync (
    .clk   (period_gclk),
    .rst_n (tx_rst_n),
    .d     (hb_period),
    .q     (period_synced)
  );

  drb_sync u_answer_newer_sync (
    .clk   (tx_clk),
    .rst_n (tx_rst_n),
    .d     (answer_pending),
    .q     (answer_newer)
  );

  drb_sync #(
    .WIDTH (7)
  ) u_count_sync (
    .clk   (count_gclk),
    .rst_n (tx_rst_n),
    .d     (count_gray),
    .q     (count_gray_synced)
  );

  always_comb begin
    for (int i = 0; i < 7; i++) begin
      count_decoded[i] = ^(count_gray_synced >> i);
    end
  end

  always_ff @(posedge count_gclk or negedge tx_rst_n) begin
    if (!tx_rst_n) begin
      hb_count <= 7'd0;
    end else begin
      hb_count <= count_decoded;
    end
  end

  // heartbeat timer
  always_ff @(posedge tx_clk or negedge tx_rst_n) begin
    if (!tx_rst_n) begin
      hb_timer <= 16'd0;
      hb_pending <= 1'b0;
      link_down_toggle <= 1'b0;
    end else begin
      if (hb_sent && link_down_synced) begin
        link_down_toggle <= ~link_down_toggle;
      end

      if (hb_timer + 16'd1 >= period_synced) begin
        hb_timer <= 16'd0;
        hb_pending <= 1'b1;
      end else begin
        hb_timer <= hb_timer + 16'd1;
        if (hb_sent) begin
          hb_pending <= 1'b0;
        end
      end
    end
  end

  // symbol sequencer
  assign link_head_first = link_head[FW_FIRST];
  assign gap_done = (backlog_synced | (word_added & replay_more_synced)) ? (gap_count != 2'd0) : (gap_count == 2'd2);

  // A marker word goes out as one symbol after an IDLE, ahead of any heartbeat, and sets the base that heartbeats
  // subtract. An answer first waits five count clock edges at the head, so that the synchronized count has passed
  // the answer's base and no later heartbeat goes below it. An answer with a newer one pending in the core is
  // dropped there, unsent and with the base unchanged. The drop waits for the first of those edges, since the
  // pending flag may cross one edge later than the marker that cleared it.
  assign link_head_control = ~link_empty & link_head[FW_FIRST] & link_head[FW_LAST]
                             & (link_head[FW_WRAP_HI:FW_WRAP_LO] == 2'b11);
  assign link_head_answer = link_head_control
                            & ((link_head[7:0] == SYM_RESTART_ACK_0) | (link_head[7:0] == SYM_RESTART_ACK_1));
  assign answer_drop = (link_state == LINK_GAP) & link_head_answer & answer_newer & (answer_wait != 3'd0);
  assign control_ready = link_head_control & gap_done & (~link_head_answer | ((answer_wait == 3'd5) & ~answer_newer));
  assign previous_idle = tx_ctl & (tx_data == SYM_IDLE);

  always_ff @(posedge tx_clk or negedge tx_rst_n) begin
    if (!tx_rst_n) begin
      answer_wait <= 3'd0;
      hb_base <= 7'd0;
    end else begin
      if (!link_head_answer) begin
        answer_wait <= 3'd0;
      end else if (count_window && answer_wait != 3'd5) begin
        answer_wait <= answer_wait + 3'd1;
      end

      if (link_pop && link_head_control && !answer_drop) begin
        hb_base <= link_head[14:8];
      end
    end
  end

  drb_crc32_byte u_crc (
    .crc      (crc),
    .data     (next_data),
    .crc_next (crc_updated)
  );

  always_comb begin
    link_next = link_state;
    next_ctl = 1'b1;
    next_data = SYM_IDLE;
    link_pop = answer_drop;
    load_word = 1'b0;
    fill_word = 1'b0;
    hb_sent = 1'b0;
    end_bad = 1'b0;

    case (link_state)
      LINK_GAP: begin
        if (control_ready && previous_idle) begin
          next_data = link_head[7:0];
          link_pop = 1'b1;
        end else if (link_head_control) begin
          next_data = SYM_IDLE;
        end else if (gap_done && hb_pending && previous_idle) begin
          hb_sent = 1'b1;
          next_data = link_down_synced ? SYM_LINK_DOWN : {1'b1, hb_count - hb_base};
        end else if (gap_done && !link_empty && link_head_first) begin
          next_data = {SYM_SOF[7:2], link_head[FW_WRAP_HI:FW_WRAP_LO]};
          link_pop = 1'b1;
          load_word = 1'b1;
          link_next = LINK_DATA;
        end else begin
          // words left over from a frame that ran dry
          link_pop = ~link_empty & ~link_head_first;
        end
      end
      LINK_DATA: begin
        next_ctl = 1'b0;
        case (byte_index)
          2'd0: next_data = word_data[31:24];
          2'd1: next_data = word_data[23:16];
          2'd2: next_data = word_data[15:8];
          default: next_data = word_data[7:0];
        endcase
        if (byte_index == 2'd3) begin
          if (word_last) begin
            end_bad = word_bad;
            link_next = LINK_CRC;
          end else if (!word_bad && !link_empty && !link_head_first) begin
            link_pop = 1'b1;
            load_word = 1'b1;
          end else begin
            // The FIFO ran dry inside the frame, so we send zero words up to the header length and end it as bad.
            // Its late words are dropped as leftovers after the CRC. Queued words carry bad only on a last word, so
            // word_bad on any other word means the frame is being filled.
            load_word = 1'b1;
            fill_word = 1'b1;
          end
        end
      end
      default: begin
        next_ctl = 1'b0;
        next_data = crc_bad ? crc[31:24] : ~crc[31:24];
        if (byte_index == 2'd3) begin
          link_next = LINK_GAP;
        end
      end
    endcase
  end

  always_ff @(posedge tx_clk or negedge tx_rst_n) begin
    if (!tx_rst_n) begin
      link_state <= LINK_GAP;
      gap_count <= 2'd0;
      tx_busy <= 1'b0;
      tx_ctl <= 1'b1;
      tx_data <= SYM_IDLE;
    end else begin
      link_state <= link_next;
      tx_busy <= (link_next != LINK_GAP);
      tx_ctl <= next_ctl;
      tx_data <= next_data;

      if (link_state == LINK_GAP) begin
        if (!gap_done) begin
          gap_count <= gap_count + 2'd1;
        end
      end else if (link_state != LINK_DATA) begin
        gap_count <= 2'd0;
      end
    end
  end

  // Frame word and CRC clocks. The CRC returns to its initial value with the last CRC byte, so nothing needs
  // clocking between frames. Both gates are open in reset too, since a simulation that starts in reset sees no
  // reset edge.
  logic word_gclk;
  logic crc_gclk;

  drb_clock_gate u_word_gate (
    .clk     (tx_clk),
    .enable  (load_word || !tx_rst_n),
    .scan_en (scan_en),
    .gclk    (word_gclk)
  );

  drb_clock_gate u_crc_gate (
    .clk     (tx_clk),
    .enable  (tx_busy || !tx_rst_n),
    .scan_en (scan_en),
    .gclk    (crc_gclk)
  );

  // The flag is sampled only while a frame is sent, so it holds still through the gap that follows.
  drb_sync u_replay_more_sync (
    .clk   (crc_gclk),
    .rst_n (tx_rst_n),
    .d     (replay_more),
    .q     (replay_more_synced)
  );

  always_ff @(posedge word_gclk or negedge tx_rst_n) begin
    if (!tx_rst_n) begin
      word_added <= 1'b0;
    end else if (load_word && !fill_word) begin
      word_added <= link_head[37];
    end
  end

  always_ff @(posedge word_gclk or negedge tx_rst_n) begin
    if (!tx_rst_n) begin
      word_data <= 32'd0;
      word_last <= 1'b0;
      word_bad <= 1'b0;
      payload_left <= 5'd0;
    end else if (load_word) begin
      if (fill_word) begin
        word_data <= 32'd0;
        word_last <= (payload_left == 5'd1);
        word_bad <= 1'b1;
      end else begin
        word_data <= link_head[31:0];
        word_last <= link_head[FW_LAST];
        word_bad <= link_head[FW_BAD];
      end
      payload_left <= (link_state == LINK_GAP) ? link_head[HDR_LEN_HI:HDR_LEN_LO] : payload_left - 5'd1;
    end
  end

  always_ff @(posedge crc_gclk or negedge tx_rst_n) begin
    if (!tx_rst_n) begin
      byte_index <= 2'd0;
      crc <= CRC_INIT;
      crc_bad <= 1'b0;
    end else begin
      if (link_state == LINK_DATA) begin
        byte_index <= byte_index + 2'd1;
        crc <= crc_updated;
        if (byte_index == 2'd3) begin
          crc_bad <= end_bad;
        end
      end else if (link_state != LINK_GAP) begin
        byte_index <= byte_index + 2'd1;
        crc <= (byte_index == 2'd3) ? CRC_INIT : {crc[23:0], 8'd0};
      end
    end
  end

endmodule
