// One chip edge: the receive port and its classification, the transmit port, the link monitor, the reorder
// engine of the received ring, the history of the sent ring and the MBIST controllers of their two SRAMs.
// Each frame leaving the receive FIFO is classified on its header and the decision holds to its last word.
// Own frames that have crossed the ring are stripped, class 3 is copied to both the switch and the reorder
// engine, frames for this node go to the reorder engine and the rest pass on through the switch.
module drb_link_side
  import drb_pkg::*;
#(
  parameter int MBIST_FOLLOW = 0
) (
  input  logic        clk_core,
  input  logic        rst_core_n,
  input  logic        dp_hold,
  input  logic        tick,

  input  logic        rx_clk,
  input  logic        rx_rst_n,
  input  logic        rx_hold,
  input  logic        rx_ctl,
  input  logic [7:0]  rx_data,

  input  logic        tx_clk,
  input  logic        tx_rst_n,
  input  logic        tx_hold,
  output logic        tx_ctl,
  output logic [7:0]  tx_data,

  input  logic [5:0]  node_id,
  input  logic        node_wrapped,

  input  logic [15:0] hb_period,
  input  logic [5:0]  watermark,
  input  logic [15:0] hb_timeout,
  input  logic [7:0]  err_count,
  input  logic [15:0] err_window,
  input  logic [15:0] age_limit,

  input  logic        clear_busy,

  output logic [36:0] pass_word,
  output logic        pass_valid,
  input  logic        pass_ready,

  input  logic [36:0] transit_word,
  input  logic        transit_valid,
  output logic        transit_ready,
  input  logic [36:0] add_word,
  input  logic        add_valid,
  output logic        add_ready,

  output logic [36:0] dlv_word,
  output logic        dlv_valid,
  input  logic        dlv_ready,

  output logic [36:0] rpl_word,
  output logic        rpl_valid,
  input  logic        rpl_ready,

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
  output logic        rel_done,

  output logic        sk_valid,
  input  logic        sk_ready,
  output logic [7:0]  sk_key,
  output logic [11:0] sk_seq,

  output logic        failed,
  input  logic        replay_start,
  input  logic        replay_lift,
  output logic        replay_busy,
  output logic        replay_caught_up,
  output logic        add_empty,
  input  logic        other_add_empty,
  output logic        replay_due,
  input  logic        other_replay_busy,
  input  logic        other_replay_due,

  output logic        ev_rx_frame,
  output logic        ev_link_error,
  output logic        ev_tx_frame,
  output logic        ev_replayed,
  output logic        ev_lost,

  input  logic        mb_start,
  output logic [1:0]  mb_busy,
  output logic [1:0]  mb_done,
  output logic [1:0]  mb_fail,
  output logic [15:0] mb_fail_addr,
  output logic [1:0]  mb_fail_port,
  output logic [MARCH_BITS-1:0] mb_march,
  input  logic [MARCH_BITS-1:0] mb_lead,

  input  logic        scan_en
);

  // receive port
  logic [FW_WIDTH-1:0] rx_word;
  logic rx_valid;
  logic rx_ready;
  logic hb_valid;
  logic [6:0] hb_count;
  logic link_down_seen;
  logic restart_seen;
  logic restart_ack_seen;
  logic symbol_tag;
  logic [6:0] dropped_count;
  logic own_fault;
  logic link_error;
  logic sof_seen;
  logic frame_done;
  logic active;

  drb_rx_port u_rx_port (
    .rx_clk         (rx_clk),
    .rx_rst_n       (rx_rst_n),
    .rx_ctl         (rx_ctl),
    .rx_data        (rx_data),
    .clk_core       (clk_core),
    .rst_core_n     (rst_core_n),
    .hold           (rx_hold),
    .scan_en        (scan_en),
    .out_word       (rx_word),
    .out_valid      (rx_valid),
    .out_ready      (rx_ready),
    .hb_valid       (hb_valid),
    .hb_count       (hb_count),
    .link_down_seen (link_down_seen),
    .restart_seen   (restart_seen),
    .restart_ack_seen (restart_ack_seen),
    .symbol_tag     (symbol_tag),
    .dropped_count  (dropped_count),
    .link_error     (link_error),
    .sof_seen       (sof_seen),
    .frame_done     (frame_done),
    .active         (active)
  );

  // link monitor
  logic came_up;
  logic restart_tag;
  logic answer_request;
  logic answer_tag;
  logic [6:0] answer_base;
  logic [6:0] rx_count;
  logic hb_retire_valid;
  logic [6:0] hb_retire_count;
  logic link_down_sent;

  drb_link_monitor u_link_monitor (
    .clk_core        (clk_core),
    .rst_core_n      (rst_core_n),
    .scan_en         (scan_en),
    .tick            (tick),
    .active          (active),
    .link_error      (link_error),
    .hb_valid        (hb_valid),
    .hb_count        (hb_count),
    .link_down_seen  (link_down_seen),
    .restart_seen    (restart_seen),
    .restart_ack_seen (restart_ack_seen),
    .symbol_tag      (symbol_tag),
    .frame_done      (frame_done),
    .dropped_count   (dropped_count),
    .link_down_sent  (link_down_sent),
    .hb_timeout      (hb_timeout),
    .err_count       (err_count),
    .err_window      (err_window),
    .failed          (failed),
    .own_fault       (own_fault),
    .came_up         (came_up),
    .restart_tag     (restart_tag),
    .answer_request  (answer_request),
    .answer_tag      (answer_tag),
    .answer_base     (answer_base),
    .rx_count        (rx_count),
    .hb_retire_valid (hb_retire_valid),
    .hb_retire_count (hb_retire_count)
  );

  assign ev_rx_frame = sof_seen;
  assign ev_link_error = link_error;

  // header classification
  logic [5:0] header_dest;
  logic [5:0] header_source;
  logic [1:0] header_class;
  logic strip_own;
  logic own_return;
  logic [FW_WIDTH-1:0] class_word;
  logic copy_frame;
  logic for_us;
  logic header_pass;
  logic header_local;
  logic frame_pass;
  logic frame_local;
  logic word_pass;
  logic word_local;
  logic rx_take;
  logic rx_first;
  logic class_gclk;

  assign header_dest = rx_word[HDR_DEST_HI:HDR_DEST_LO];
  assign header_source = rx_word[HDR_SRC_HI:HDR_SRC_LO];
  assign header_class = rx_word[HDR_CLASS_HI:HDR_CLASS_LO];
  assign rx_first = rx_word[FW_FIRST];

  assign strip_own = header_source == node_id && (!rx_word[FW_WRAP_LO] || node_wrapped);
  assign own_return = header_source == node_id && !strip_own;
  assign copy_frame = header_class == 2'd3;
  assign for_us = header_dest == node_id;
  assign header_pass = !strip_own && (own_return || copy_frame || !for_us);
  assign header_local = !strip_own && !own_return && (copy_frame || for_us);

  // An own frame back with count 1 was turned on its way out. It goes round once more with count 2, so that it
  // is stripped when it next comes home or dropped at the next turn.
  always_comb begin
    class_word = rx_word;
    if (rx_first && own_return) begin
      class_word[FW_WRAP_HI:FW_WRAP_LO] = 2'd2;
    end
  end

  assign word_pass = rx_first ? header_pass : frame_pass;
  assign word_local = rx_first ? header_local : frame_local;
  assign rx_take = rx_valid && rx_ready;

  always_ff @(posedge class_gclk or negedge rst_core_n) begin
    if (!rst_core_n) begin
      frame_pass <= 1'b0;
      frame_local <= 1'b0;
    end else if (dp_hold) begin
      frame_pass <= 1'b0;
      frame_local <= 1'b0;
    end else if (rx_take && rx_first) begin
      frame_pass <= header_pass;
      frame_local <= header_local;
    end
  end

  // Classification register with one spare entry. The receive port sees only the spare's state as its
  // ready, so the switch and reorder handshakes never reach back into the receive FIFO in one cycle.
  logic head_valid;
  logic [FW_WIDTH-1:0] head_word;
  logic head_pass;
  logic head_local;
  logic spare_valid;
  logic [FW_WIDTH-1:0] spare_word;
  logic spare_pass;
  logic spare_local;
  logic head_done;
  logic push;

  logic [FW_WIDTH-1:0] local_word;
  logic local_valid;
  logic local_ready;

  // Classification clock, open while a word is offered or held. The enable is an OR of flops, not one
  // flop, because a cycle of wake-up here shifts which frames a wrap catches before its replay starts.
  drb_clock_gate u_class_gate (
    .clk     (clk_core),
    .enable  (rx_valid || head_valid || spare_valid || dp_hold || !rst_core_n),
    .scan_en (scan_en),
    .gclk    (class_gclk)
  );

  assign rx_ready = !spare_valid && !dp_hold;
  assign push = rx_take && (word_pass || word_local);
  assign head_done = (!head_pass || pass_ready) && (!head_local || local_ready);

  assign pass_word = head_word;
  assign pass_valid = head_valid && head_pass;
  assign local_word = head_word;
  assign local_valid = head_valid && head_local;

  always_ff @(posedge class_gclk or negedge rst_core_n) begin
    if (!rst_core_n) begin
      head_valid <= 1'b0;
      head_word <= '0;
      head_pass <= 1'b0;
      head_local <= 1'b0;
      spare_valid <= 1'b0;
      spare_word <= '0;
      spare_pass <= 1'b0;
      spare_local <= 1'b0;
    end else if (dp_hold) begin
      head_valid <= 1'b0;
      head_pass <= 1'b0;
      head_local <= 1'b0;
      spare_valid <= 1'b0;
    end else if (!head_valid || head_done) begin
      if (spare_valid) begin
        head_valid <= 1'b1;
        head_word <= spare_word;
        head_pass <= spare_pass;
        head_local <= spare_local;
        spare_valid <= 1'b0;
      end else begin
        head_valid <= push;
        head_word <= class_word;
        head_pass <= push && word_pass;
        head_local <= push && word_local;
      end
    end else begin
      // a copied word may be taken by one side before the other
      head_pass <= head_pass && !pass_ready;
      head_local <= head_local && !local_ready;
      if (push) begin
        spare_valid <= 1'b1;
        spare_word <= class_word;
        spare_pass <= word_pass;
        spare_local <= word_local;
      end
    end
  end

  // reorder engine of the received ring
  logic reorder_lk_valid;
  logic reorder_lk_ready;
  logic [63:0] reorder_ram_q;
  logic reorder_bist_en;
  logic reorder_bist_men;
  logic reorder_bist_wen;
  logic reorder_bist_ren;
  logic [7:0] reorder_bist_addr;
  logic [63:0] reorder_bist_din;
  logic [63:0] reorder_bist_bm;

  // lookups wait while the filter clears its table
  assign lk_valid = reorder_lk_valid && !clear_busy;
  assign reorder_lk_ready = lk_ready && !clear_busy;

  drb_reorder u_reorder (
    .clk_core    (clk_core),
    .rst_core_n  (rst_core_n),
    .dp_hold     (dp_hold),
    .tick        (tick),
    .scan_en     (scan_en),
    .local_word  (local_word),
    .local_valid (local_valid),
    .local_ready (local_ready),
    .lk_valid    (reorder_lk_valid),
    .lk_ready    (reorder_lk_ready),
    .lk_key      (lk_key),
    .lk_seq      (lk_seq),
    .lk_resync   (lk_resync),
    .lk_tag      (lk_tag),
    .vd_valid    (vd_valid),
    .vd_tag      (vd_tag),
    .vd_verdict  (vd_verdict),
    .vd_entry    (vd_entry),
    .decided_valid (decided_valid),
    .rel_valid   (rel_valid),
    .rel_key     (rel_key),
    .rel_seq     (rel_seq),
    .rel_tail    (rel_tail),
    .rel_entry   (rel_entry),
    .rel_ack     (rel_ack),
    .rel_hit     (rel_hit),
    .out_word    (dlv_word),
    .out_valid   (dlv_valid),
    .out_ready   (dlv_ready),
    .rel_done    (rel_done),
    .sk_valid    (sk_valid),
    .sk_ready    (sk_ready),
    .sk_key      (sk_key),
    .sk_seq      (sk_seq),
    .age_limit   (age_limit),
    .dropped_bad (),
    .bist_en     (reorder_bist_en),
    .bist_men    (reorder_bist_men),
    .bist_wen    (reorder_bist_wen),
    .bist_ren    (reorder_bist_ren),
    .bist_addr   (reorder_bist_addr),
    .bist_din    (reorder_bist_din),
    .bist_bm     (reorder_bist_bm),
    .ram_q       (reorder_ram_q)
  );

  // The transmit queues raise ready only once their clock gate has opened, which happens after a word is
  // offered. The switch needs room before it offers, so each queue gets an input register here and the
  // switch sees that register's state as its ready.
  logic [FW_WIDTH-1:0] transit_stage_word;
  logic transit_stage_valid;
  logic transit_stage_ready;
  logic [FW_WIDTH-1:0] add_stage_word;
  logic add_stage_valid;
  logic add_stage_ready;

  assign transit_ready = !transit_stage_valid && !dp_hold;
  assign add_ready = !add_stage_valid && !dp_hold;

  // Stage word clocks, on the switch's valid. Open in reset too, since a simulation that starts in reset sees no
  // reset edge.
  logic transit_stage_gclk;
  logic add_stage_gclk;

  drb_clock_gate u_transit_stage_gate (
    .clk     (clk_core),
    .enable  (transit_valid || !rst_core_n),
    .scan_en (scan_en),
    .gclk    (transit_stage_gclk)
  );

  drb_clock_gate u_add_stage_gate (
    .clk     (clk_core),
    .enable  (add_valid || !rst_core_n),
    .scan_en (scan_en),
    .gclk    (add_stage_gclk)
  );

  always_ff @(posedge clk_core or negedge rst_core_n) begin
    if (!rst_core_n) begin
      transit_stage_valid <= 1'b0;
    end else if (dp_hold) begin
      transit_stage_valid <= 1'b0;
    end else if (!transit_stage_valid) begin
      transit_stage_valid <= transit_valid;
    end else if (transit_stage_ready) begin
      transit_stage_valid <= 1'b0;
    end
  end

  always_ff @(posedge transit_stage_gclk or negedge rst_core_n) begin
    if (!rst_core_n) begin
      transit_stage_word <= '0;
    end else if (!dp_hold && !transit_stage_valid) begin
      transit_stage_word <= transit_word;
    end
  end

  always_ff @(posedge clk_core or negedge rst_core_n) begin
    if (!rst_core_n) begin
      add_stage_valid <= 1'b0;
    end else if (dp_hold) begin
      add_stage_valid <= 1'b0;
    end else if (!add_stage_valid) begin
      add_stage_valid <= add_valid;
    end else if (add_stage_ready) begin
      add_stage_valid <= 1'b0;
    end
  end

  always_ff @(posedge add_stage_gclk or negedge rst_core_n) begin
    if (!rst_core_n) begin
      add_stage_word <= '0;
    end else if (!dp_hold && !add_stage_valid) begin
      add_stage_word <= add_word;
    end
  end

  // transmit port
  logic [FW_WIDTH-1:0] hist_word;
  logic hist_valid;
  logic hist_restart;
  logic hist_awake;
  logic tx_idle;

  drb_tx_port u_tx_port (
    .clk_core       (clk_core),
    .rst_core_n     (rst_core_n),
    .hold           (tx_hold),
    .dp_hold        (dp_hold),
    .scan_en        (scan_en),
    .transit_word   (transit_stage_word),
    .transit_valid  (transit_stage_valid),
    .transit_ready  (transit_stage_ready),
    .add_word       (add_stage_word),
    .add_valid      (add_stage_valid),
    .add_ready      (add_stage_ready),
    .hist_word      (hist_word),
    .hist_valid     (hist_valid),
    .hist_restart   (hist_restart),
    .awake          (hist_awake),
    .idle           (tx_idle),
    .add_empty      (add_empty),
    .transit_level  (),
    .frame_sent     (ev_tx_frame),
    .rx_count       (rx_count),
    .restart_request (came_up),
    .restart_tag    (restart_tag),
    .answer_request (answer_request),
    .answer_tag     (answer_tag),
    .answer_base    (answer_base),
    .send_link_down (own_fault),
    .link_down_sent (link_down_sent),
    .hb_period      (hb_period),
    .watermark      (watermark),
    .replay_busy    (other_replay_busy),
    .replay_due     (other_replay_due),
    .tx_clk         (tx_clk),
    .tx_rst_n       (tx_rst_n),
    .tx_ctl         (tx_ctl),
    .tx_data        (tx_data)
  );

  // history of the sent ring
  logic [63:0] history_ram_q;
  logic history_bist_en;
  logic history_bist_men;
  logic history_bist_wen;
  logic history_bist_ren;
  logic [7:0] history_bist_addr;
  logic [63:0] history_bist_din;
  logic [63:0] history_bist_bm;

  drb_retransmit u_retransmit (
    .clk_core        (clk_core),
    .rst_core_n      (rst_core_n),
    .dp_hold         (dp_hold),
    .scan_en         (scan_en),
    .hist_word       (hist_word),
    .hist_valid      (hist_valid),
    .hist_awake      (hist_awake),
    .hb_retire_valid (hb_retire_valid),
    .hb_retire_count (hb_retire_count),
    .hist_restart    (hist_restart),
    .replay_start    (replay_start),
    .replay_lift     (replay_lift),
    .tx_idle         (tx_idle),
    .other_add_empty (other_add_empty),
    .replay_busy     (replay_busy),
    .replay_caught_up (replay_caught_up),
    .replay_word     (rpl_word),
    .replay_valid    (rpl_valid),
    .replay_ready    (rpl_ready),
    .replayed        (ev_replayed),
    .replay_due      (replay_due),
    .lost            (ev_lost),
    .bist_en         (history_bist_en),
    .bist_men        (history_bist_men),
    .bist_wen        (history_bist_wen),
    .bist_ren        (history_bist_ren),
    .bist_addr       (history_bist_addr),
    .bist_din        (history_bist_din),
    .bist_bm         (history_bist_bm),
    .ram_q           (history_ram_q)
  );

  // MBIST, [0] reorder SRAM and [1] history SRAM. The history controller follows the reorder controller,
  // which follows the other side's when MBIST_FOLLOW is 1.
  logic [MARCH_BITS-1:0] reorder_march;

  assign mb_march = reorder_march;

  drb_mbist #(
    .TWO_PORT (0),
    .WIDTH    (64),
    .FOLLOW   (MBIST_FOLLOW)
  ) u_mbist_reorder (
    .clk_core    (clk_core),
    .rst_core_n  (rst_core_n),
    .scan_en     (scan_en),
    .active      (dp_hold),
    .start       (mb_start),
    .busy        (mb_busy[0]),
    .done        (mb_done[0]),
    .fail        (mb_fail[0]),
    .fail_addr   (mb_fail_addr[7:0]),
    .fail_port   (mb_fail_port[0]),
    .bist_en     (reorder_bist_en),
    .bist_men    (reorder_bist_men),
    .bist_wen    (reorder_bist_wen),
    .bist_ren    (reorder_bist_ren),
    .bist_addr   (reorder_bist_addr),
    .bist_din    (reorder_bist_din),
    .bist_bm     (reorder_bist_bm),
    .b_bist_en   (),
    .b_bist_men  (),
    .b_bist_wen  (),
    .b_bist_ren  (),
    .b_bist_addr (),
    .b_bist_din  (),
    .b_bist_bm   (),
    .q_a         (reorder_ram_q),
    .q_b         (64'd0),
    .march       (reorder_march),
    .lead        (mb_lead)
  );

  drb_mbist #(
    .TWO_PORT (0),
    .WIDTH    (64),
    .FOLLOW   (1)
  ) u_mbist_history (
    .clk_core    (clk_core),
    .rst_core_n  (rst_core_n),
    .scan_en     (scan_en),
    .active      (dp_hold),
    .start       (mb_start),
    .busy        (mb_busy[1]),
    .done        (mb_done[1]),
    .fail        (mb_fail[1]),
    .fail_addr   (mb_fail_addr[15:8]),
    .fail_port   (mb_fail_port[1]),
    .bist_en     (history_bist_en),
    .bist_men    (history_bist_men),
    .bist_wen    (history_bist_wen),
    .bist_ren    (history_bist_ren),
    .bist_addr   (history_bist_addr),
    .bist_din    (history_bist_din),
    .bist_bm     (history_bist_bm),
    .b_bist_en   (),
    .b_bist_men  (),
    .b_bist_wen  (),
    .b_bist_ren  (),
    .b_bist_addr (),
    .b_bist_din  (),
    .b_bist_bm   (),
    .q_a         (history_ram_q),
    .q_b         (64'd0),
    .march       (),
    .lead        ((MBIST_FOLLOW != 0) ? mb_lead : reorder_march)
  );

endmodule
