// Roseroot-DRB core: both chip edges, the switch, the filter, the host port,
// registers, MBIST and the clocks. The scan muxes on hout_data sit here too.
module drb_core
  import drb_pkg::*;
(
  input  logic       rxa_clk,
  input  logic       rxa_ctl,
  input  logic [7:0] rxa_data,
  output logic       txb_clk,
  output logic       txb_ctl,
  output logic [7:0] txb_data,

  input  logic       rxb_clk,
  input  logic       rxb_ctl,
  input  logic [7:0] rxb_data,
  output logic       txa_clk,
  output logic       txa_ctl,
  output logic [7:0] txa_data,

  input  logic       hin_clk,
  input  logic       hin_valid,
  input  logic [7:0] hin_data,
  output logic       hout_clk,
  output logic       hout_valid,
  output logic [7:0] hout_data,

  input  logic       clk_core,
  input  logic       clk_tx_ref,
  input  logic       rst_n,
  input  logic       test_mode,
  input  logic       scan_en,
  output logic       fault_irq,
  output logic       wrap_west,
  output logic       wrap_east,

  input  logic       spi_sck,
  input  logic       spi_cs_n,
  input  logic       spi_mosi,
  output logic       spi_miso
);

  // clocks and resets
  logic clk_rxa;
  logic clk_rxb;
  logic clk_tx;
  logic clk_hin;
  logic clk_spi;
  logic rst_core_n;
  logic rst_rxa_n;
  logic rst_rxb_n;
  logic rst_tx_n;
  logic rst_hin_n;
  logic rst_hout_n;
  logic rst_spi_n;
  logic [4:0] domain_hold;
  logic [4:0] domain_reset;
  logic mbist_active;

  assign domain_hold = domain_reset | {5{mbist_active}};

  drb_clocks u_clocks (
    .clk_core       (clk_core),
    .clk_tx_ref_pad (clk_tx_ref),
    .rxa_clk_pad    (rxa_clk),
    .rxb_clk_pad    (rxb_clk),
    .hin_clk_pad    (hin_clk),
    .spi_sck_pad    (spi_sck),
    .rst_n          (rst_n),
    .test_mode      (test_mode),
    .domain_hold    (domain_hold),
    .clk_rxa        (clk_rxa),
    .clk_rxb        (clk_rxb),
    .clk_tx         (clk_tx),
    .clk_hin        (clk_hin),
    .clk_spi        (clk_spi),
    .rst_core_n     (rst_core_n),
    .rst_rxa_n      (rst_rxa_n),
    .rst_rxb_n      (rst_rxb_n),
    .rst_tx_n       (rst_tx_n),
    .rst_hin_n      (rst_hin_n),
    .rst_hout_n     (rst_hout_n),
    .rst_spi_n      (rst_spi_n),
    .txa_clk_out    (txa_clk),
    .txb_clk_out    (txb_clk)
  );

  // register file
  logic [5:0]  node_id;
  logic        host_ring;
  logic        force_wrap_west;
  logic        force_wrap_east;
  logic [15:0] hb_period;
  logic [15:0] tick_div;
  logic [15:0] hb_timeout;
  logic [7:0]  err_count;
  logic [15:0] err_window;
  logic [15:0] age_limit;
  logic [5:0]  watermark;
  logic        tick;
  logic        mbist_start;
  logic [9:0]  status;
  logic [7:0]  irq_events;
  logic [14:0] count_events;
  logic [6:0]  mbist_fail;
  logic [15:0] mbist_cycles;
  logic [69:0] mbist_addr;

  drb_spi_regs u_regs (
    .spi_sck         (clk_spi),
    .spi_cs_n        (spi_cs_n),
    .spi_mosi        (spi_mosi),
    .spi_miso        (spi_miso),
    .spi_rst_n       (rst_spi_n),
    .test_mode       (test_mode),
    .scan_en         (scan_en),
    .clk_core        (clk_core),
    .rst_core_n      (rst_core_n),
    .node_id         (node_id),
    .host_ring       (host_ring),
    .force_wrap_west (force_wrap_west),
    .force_wrap_east (force_wrap_east),
    .domain_reset    (domain_reset),
    .hb_period       (hb_period),
    .tick_div        (tick_div),
    .hb_timeout      (hb_timeout),
    .err_count       (err_count),
    .err_window      (err_window),
    .age_limit       (age_limit),
    .watermark       (watermark),
    .tick            (tick),
    .mbist_start     (mbist_start),
    .status          (status),
    .irq_events      (irq_events),
    .fault_irq       (fault_irq),
    .mbist_fail      (mbist_fail),
    .mbist_cycles    (mbist_cycles),
    .mbist_addr      (mbist_addr),
    .count_events    (count_events)
  );

  // switch ports
  logic [FW_WIDTH-1:0] pass_w_word;
  logic                pass_w_valid;
  logic                pass_w_ready;
  logic [FW_WIDTH-1:0] pass_e_word;
  logic                pass_e_valid;
  logic                pass_e_ready;
  logic [FW_WIDTH-1:0] host_word;
  logic                host_valid;
  logic                host_ready;
  logic [FW_WIDTH-1:0] dlv_a_word;
  logic                dlv_a_valid;
  logic                dlv_a_ready;
  logic [FW_WIDTH-1:0] dlv_b_word;
  logic                dlv_b_valid;
  logic                dlv_b_ready;
  logic [FW_WIDTH-1:0] rpl_w_word;
  logic                rpl_w_valid;
  logic                rpl_w_ready;
  logic [FW_WIDTH-1:0] rpl_e_word;
  logic                rpl_e_valid;
  logic                rpl_e_ready;
  logic [FW_WIDTH-1:0] transit_w_word;
  logic                transit_w_valid;
  logic                transit_w_ready;
  logic [FW_WIDTH-1:0] transit_e_word;
  logic                transit_e_valid;
  logic                transit_e_ready;
  logic [FW_WIDTH-1:0] add_w_word;
  logic                add_w_valid;
  logic                add_w_ready;
  logic [FW_WIDTH-1:0] add_e_word;
  logic                add_e_valid;
  logic                add_e_ready;
  logic [FW_WIDTH-1:0] hout_word;
  logic                hout_word_valid;
  logic                hout_ready;
  logic                turn_dropped;

  // filter ports, ring A on the west side and ring B on the east side
  logic        lk_valid_a;
  logic        lk_ready_a;
  logic [7:0]  lk_key_a;
  logic [11:0] lk_seq_a;
  logic        lk_resync_a;
  logic [4:0]  lk_tag_a;
  logic        lk_valid_b;
  logic        lk_ready_b;
  logic [7:0]  lk_key_b;
  logic [11:0] lk_seq_b;
  logic        lk_resync_b;
  logic [4:0]  lk_tag_b;
  logic        vd_valid_a;
  logic [4:0]  vd_tag_a;
  logic [1:0]  vd_verdict_a;
  logic        vd_valid_b;
  logic [4:0]  vd_tag_b;
  logic [1:0]  vd_verdict_b;
  logic [4:0]  vd_entry;
  logic        decided_valid;
  logic        sk_valid_a;
  logic        sk_ready_a;
  logic [7:0]  sk_key_a;
  logic [11:0] sk_seq_a;
  logic        sk_valid_b;
  logic        sk_ready_b;
  logic [7:0]  sk_key_b;
  logic [11:0] sk_seq_b;
  logic        rel_valid;
  logic [7:0]  rel_key;
  logic [11:0] rel_seq;
  logic        rel_tail;
  logic [4:0]  rel_entry;
  logic        rel_ack_a;
  logic        rel_hit_a;
  logic        rel_done_a;
  logic        rel_ack_b;
  logic        rel_hit_b;
  logic        rel_done_b;
  logic        clear_busy;
  logic        duplicate;
  logic        skipped;

  // wrap state
  logic failed_west;
  logic failed_east;
  logic replay_start_west;
  logic replay_start_east;
  logic replay_lift_west;
  logic replay_lift_east;
  logic replay_busy_west;
  logic replay_busy_east;
  logic replay_caught_up_west;
  logic replay_caught_up_east;
  logic add_empty_west;
  logic add_empty_east;
  logic turn_west;
  logic turn_east;
  logic irq_wrap_west;
  logic irq_wrap_east;
  logic node_wrapped;

  assign node_wrapped = wrap_west | wrap_east;

  // events
  logic ev_rx_west;
  logic ev_rx_east;
  logic ev_error_west;
  logic ev_error_east;
  logic ev_tx_west;
  logic ev_tx_east;
  logic ev_replayed_west;
  logic ev_replayed_east;
  logic ev_lost_west;
  logic ev_lost_east;
  logic replay_due_west;
  logic replay_due_east;
  logic host_in_frame;
  logic hin_dropped;
  logic host_out_frame;

  // MBIST results: 0 ring A reorder, 1 ring B history, 2 ring B reorder,
  // 3 ring A history, 4 sequence table, 5 host-in queue, 6 host-out queue
  logic        mb_start;
  logic [6:0]  mb_busy;
  logic [6:0]  mb_done;
  logic [6:0]  mb_fail;
  logic [55:0] mb_fail_addr;
  logic [6:0]  mb_fail_port;
  logic        mbist_busy;
  logic        mbist_done;
  logic        mbist_pass;
  logic        mbist_done_pulse;

  // Every single-port controller follows the ring A reorder one, every two-port controller the host-in one
  logic [MARCH_BITS-1:0] single_march;
  logic [MARCH_BITS-1:0] double_march;

  // west edge: ring A in, ring B out
  drb_link_side u_west (
    .clk_core      (clk_core),
    .rst_core_n    (rst_core_n),
    .dp_hold       (mbist_active),
    .tick          (tick),
    .rx_clk        (clk_rxa),
    .rx_rst_n      (rst_rxa_n),
    .rx_hold       (domain_hold[0]),
    .rx_ctl        (rxa_ctl),
    .rx_data       (rxa_data),
    .tx_clk        (clk_tx),
    .tx_rst_n      (rst_tx_n),
    .tx_hold       (domain_hold[2]),
    .tx_ctl        (txb_ctl),
    .tx_data       (txb_data),
    .node_id       (node_id),
    .node_wrapped  (node_wrapped),
    .hb_period     (hb_period),
    .watermark     (watermark),
    .hb_timeout    (hb_timeout),
    .err_count     (err_count),
    .err_window    (err_window),
    .age_limit     (age_limit),
    .clear_busy    (clear_busy),
    .pass_word     (pass_w_word),
    .pass_valid    (pass_w_valid),
    .pass_ready    (pass_w_ready),
    .transit_word  (transit_w_word),
    .transit_valid (transit_w_valid),
    .transit_ready (transit_w_ready),
    .add_word      (add_w_word),
    .add_valid     (add_w_valid),
    .add_ready     (add_w_ready),
    .dlv_word      (dlv_a_word),
    .dlv_valid     (dlv_a_valid),
    .dlv_ready     (dlv_a_ready),
    .rpl_word      (rpl_w_word),
    .rpl_valid     (rpl_w_valid),
    .rpl_ready     (rpl_w_ready),
    .lk_valid      (lk_valid_a),
    .lk_ready      (lk_ready_a),
    .lk_key        (lk_key_a),
    .lk_seq        (lk_seq_a),
    .lk_resync     (lk_resync_a),
    .lk_tag        (lk_tag_a),
    .vd_valid      (vd_valid_a),
    .vd_tag        (vd_tag_a),
    .vd_verdict    (vd_verdict_a),
    .vd_entry      (vd_entry),
    .decided_valid (decided_valid),
    .rel_valid     (rel_valid),
    .rel_key       (rel_key),
    .rel_seq       (rel_seq),
    .rel_tail      (rel_tail),
    .rel_entry     (rel_entry),
    .rel_ack       (rel_ack_a),
    .rel_hit       (rel_hit_a),
    .rel_done      (rel_done_a),
    .sk_valid      (sk_valid_a),
    .sk_ready      (sk_ready_a),
    .sk_key        (sk_key_a),
    .sk_seq        (sk_seq_a),
    .failed        (failed_west),
    .replay_start  (replay_start_west),
    .replay_lift   (replay_lift_west),
    .replay_busy   (replay_busy_west),
    .replay_caught_up (replay_caught_up_west),
    .add_empty     (add_empty_west),
    .other_add_empty (add_empty_east),
    .replay_due    (replay_due_west),
    .other_replay_busy (replay_busy_east),
    .other_replay_due (replay_due_east),
    .ev_rx_frame   (ev_rx_west),
    .ev_link_error (ev_error_west),
    .ev_tx_frame   (ev_tx_west),
    .ev_replayed   (ev_replayed_west),
    .ev_lost       (ev_lost_west),
    .mb_start      (mb_start),
    .mb_busy       (mb_busy[1:0]),
    .mb_done       (mb_done[1:0]),
    .mb_fail       (mb_fail[1:0]),
    .mb_fail_addr  (mb_fail_addr[15:0]),
    .mb_fail_port  (mb_fail_port[1:0]),
    .mb_march      (single_march),
    .mb_lead       ('0),
    .scan_en       (scan_en)
  );

  // east edge: ring B in, ring A out
  drb_link_side #(
    .MBIST_FOLLOW (1)
  ) u_east (
    .clk_core      (clk_core),
    .rst_core_n    (rst_core_n),
    .dp_hold       (mbist_active),
    .tick          (tick),
    .rx_clk        (clk_rxb),
    .rx_rst_n      (rst_rxb_n),
    .rx_hold       (domain_hold[1]),
    .rx_ctl        (rxb_ctl),
    .rx_data       (rxb_data),
    .tx_clk        (clk_tx),
    .tx_rst_n      (rst_tx_n),
    .tx_hold       (domain_hold[2]),
    .tx_ctl        (txa_ctl),
    .tx_data       (txa_data),
    .node_id       (node_id),
    .node_wrapped  (node_wrapped),
    .hb_period     (hb_period),
    .watermark     (watermark),
    .hb_timeout    (hb_timeout),
    .err_count     (err_count),
    .err_window    (err_window),
    .age_limit     (age_limit),
    .clear_busy    (clear_busy),
    .pass_word     (pass_e_word),
    .pass_valid    (pass_e_valid),
    .pass_ready    (pass_e_ready),
    .transit_word  (transit_e_word),
    .transit_valid (transit_e_valid),
    .transit_ready (transit_e_ready),
    .add_word      (add_e_word),
    .add_valid     (add_e_valid),
    .add_ready     (add_e_ready),
    .dlv_word      (dlv_b_word),
    .dlv_valid     (dlv_b_valid),
    .dlv_ready     (dlv_b_ready),
    .rpl_word      (rpl_e_word),
    .rpl_valid     (rpl_e_valid),
    .rpl_ready     (rpl_e_ready),
    .lk_valid      (lk_valid_b),
    .lk_ready      (lk_ready_b),
    .lk_key        (lk_key_b),
    .lk_seq        (lk_seq_b),
    .lk_resync     (lk_resync_b),
    .lk_tag        (lk_tag_b),
    .vd_valid      (vd_valid_b),
    .vd_tag        (vd_tag_b),
    .vd_verdict    (vd_verdict_b),
    .vd_entry      (vd_entry),
    .decided_valid (decided_valid),
    .rel_valid     (rel_valid),
    .rel_key       (rel_key),
    .rel_seq       (rel_seq),
    .rel_tail      (rel_tail),
    .rel_entry     (rel_entry),
    .rel_ack       (rel_ack_b),
    .rel_hit       (rel_hit_b),
    .rel_done      (rel_done_b),
    .sk_valid      (sk_valid_b),
    .sk_ready      (sk_ready_b),
    .sk_key        (sk_key_b),
    .sk_seq        (sk_seq_b),
    .failed        (failed_east),
    .replay_start  (replay_start_east),
    .replay_lift   (replay_lift_east),
    .replay_busy   (replay_busy_east),
    .replay_caught_up (replay_caught_up_east),
    .add_empty     (add_empty_east),
    .other_add_empty (add_empty_west),
    .replay_due    (replay_due_east),
    .other_replay_busy (replay_busy_west),
    .other_replay_due (replay_due_west),
    .ev_rx_frame   (ev_rx_east),
    .ev_link_error (ev_error_east),
    .ev_tx_frame   (ev_tx_east),
    .ev_replayed   (ev_replayed_east),
    .ev_lost       (ev_lost_east),
    .mb_start      (mb_start),
    .mb_busy       (mb_busy[3:2]),
    .mb_done       (mb_done[3:2]),
    .mb_fail       (mb_fail[3:2]),
    .mb_fail_addr  (mb_fail_addr[31:16]),
    .mb_fail_port  (mb_fail_port[3:2]),
    .mb_march      (),
    .mb_lead       (single_march),
    .scan_en       (scan_en)
  );

  drb_switch u_switch (
    .clk_core        (clk_core),
    .rst_core_n      (rst_core_n),
    .dp_hold         (mbist_active),
    .scan_en         (scan_en),
    .turn_west       (turn_west),
    .turn_east       (turn_east),
    .host_ring       (host_ring),
    .pass_w_word     (pass_w_word),
    .pass_w_valid    (pass_w_valid),
    .pass_w_ready    (pass_w_ready),
    .pass_e_word     (pass_e_word),
    .pass_e_valid    (pass_e_valid),
    .pass_e_ready    (pass_e_ready),
    .host_word       (host_word),
    .host_valid      (host_valid),
    .host_ready      (host_ready),
    .dlv_a_word      (dlv_a_word),
    .dlv_a_valid     (dlv_a_valid),
    .dlv_a_ready     (dlv_a_ready),
    .dlv_b_word      (dlv_b_word),
    .dlv_b_valid     (dlv_b_valid),
    .dlv_b_ready     (dlv_b_ready),
    .rpl_w_word      (rpl_w_word),
    .rpl_w_valid     (rpl_w_valid),
    .rpl_w_ready     (rpl_w_ready),
    .rpl_e_word      (rpl_e_word),
    .rpl_e_valid     (rpl_e_valid),
    .rpl_e_ready     (rpl_e_ready),
    .transit_w_word  (transit_w_word),
    .transit_w_valid (transit_w_valid),
    .transit_w_ready (transit_w_ready),
    .transit_e_word  (transit_e_word),
    .transit_e_valid (transit_e_valid),
    .transit_e_ready (transit_e_ready),
    .add_w_word      (add_w_word),
    .add_w_valid     (add_w_valid),
    .add_w_ready     (add_w_ready),
    .add_e_word      (add_e_word),
    .add_e_valid     (add_e_valid),
    .add_e_ready     (add_e_ready),
    .hout_word       (hout_word),
    .hout_valid      (hout_word_valid),
    .hout_ready      (hout_ready),
    .turn_dropped    (turn_dropped)
  );

  // sequence table and its BIST controller
  logic        table_a_bist_en;
  logic        table_a_bist_men;
  logic        table_a_bist_wen;
  logic        table_a_bist_ren;
  logic [7:0]  table_a_bist_addr;
  logic [31:0] table_a_bist_din;
  logic [31:0] table_a_bist_bm;
  logic        table_b_bist_en;
  logic        table_b_bist_men;
  logic        table_b_bist_wen;
  logic        table_b_bist_ren;
  logic [7:0]  table_b_bist_addr;
  logic [31:0] table_b_bist_din;
  logic [31:0] table_b_bist_bm;
  logic [31:0] table_q_a;
  logic [31:0] table_q_b;

  drb_dup_filter u_filter (
    .clk_core     (clk_core),
    .rst_core_n   (rst_core_n),
    .dp_hold      (mbist_active),
    .scan_en      (scan_en),
    .clear_busy   (clear_busy),
    .lk_valid_a   (lk_valid_a),
    .lk_key_a     (lk_key_a),
    .lk_seq_a     (lk_seq_a),
    .lk_resync_a  (lk_resync_a),
    .lk_tag_a     (lk_tag_a),
    .lk_ready_a   (lk_ready_a),
    .lk_valid_b   (lk_valid_b),
    .lk_key_b     (lk_key_b),
    .lk_seq_b     (lk_seq_b),
    .lk_resync_b  (lk_resync_b),
    .lk_tag_b     (lk_tag_b),
    .lk_ready_b   (lk_ready_b),
    .vd_valid_a   (vd_valid_a),
    .vd_tag_a     (vd_tag_a),
    .vd_verdict_a (vd_verdict_a),
    .vd_valid_b   (vd_valid_b),
    .vd_tag_b     (vd_tag_b),
    .vd_verdict_b (vd_verdict_b),
    .vd_entry     (vd_entry),
    .decided_valid (decided_valid),
    .sk_valid_a   (sk_valid_a),
    .sk_key_a     (sk_key_a),
    .sk_seq_a     (sk_seq_a),
    .sk_ready_a   (sk_ready_a),
    .sk_valid_b   (sk_valid_b),
    .sk_key_b     (sk_key_b),
    .sk_seq_b     (sk_seq_b),
    .sk_ready_b   (sk_ready_b),
    .rel_valid    (rel_valid),
    .rel_key      (rel_key),
    .rel_seq      (rel_seq),
    .rel_tail     (rel_tail),
    .rel_entry    (rel_entry),
    .rel_ack_a    (rel_ack_a),
    .rel_hit_a    (rel_hit_a),
    .rel_done_a   (rel_done_a),
    .rel_ack_b    (rel_ack_b),
    .rel_hit_b    (rel_hit_b),
    .rel_done_b   (rel_done_b),
    .duplicate    (duplicate),
    .skipped      (skipped),
    .a_bist_en    (table_a_bist_en),
    .a_bist_men   (table_a_bist_men),
    .a_bist_wen   (table_a_bist_wen),
    .a_bist_ren   (table_a_bist_ren),
    .a_bist_addr  (table_a_bist_addr),
    .a_bist_din   (table_a_bist_din),
    .a_bist_bm    (table_a_bist_bm),
    .b_bist_en    (table_b_bist_en),
    .b_bist_men   (table_b_bist_men),
    .b_bist_wen   (table_b_bist_wen),
    .b_bist_ren   (table_b_bist_ren),
    .b_bist_addr  (table_b_bist_addr),
    .b_bist_din   (table_b_bist_din),
    .b_bist_bm    (table_b_bist_bm),
    .ram_q_a      (table_q_a),
    .ram_q_b      (table_q_b)
  );

  drb_mbist #(
    .TWO_PORT (1),
    .WIDTH    (32)
  ) u_filter_mbist (
    .clk_core    (clk_core),
    .rst_core_n  (rst_core_n),
    .scan_en     (scan_en),
    .active      (mbist_active),
    .start       (mb_start),
    .busy        (mb_busy[4]),
    .done        (mb_done[4]),
    .fail        (mb_fail[4]),
    .fail_addr   (mb_fail_addr[39:32]),
    .fail_port   (mb_fail_port[4]),
    .bist_en     (table_a_bist_en),
    .bist_men    (table_a_bist_men),
    .bist_wen    (table_a_bist_wen),
    .bist_ren    (table_a_bist_ren),
    .bist_addr   (table_a_bist_addr),
    .bist_din    (table_a_bist_din),
    .bist_bm     (table_a_bist_bm),
    .b_bist_en   (table_b_bist_en),
    .b_bist_men  (table_b_bist_men),
    .b_bist_wen  (table_b_bist_wen),
    .b_bist_ren  (table_b_bist_ren),
    .b_bist_addr (table_b_bist_addr),
    .b_bist_din  (table_b_bist_din),
    .b_bist_bm   (table_b_bist_bm),
    .q_a         (table_q_a),
    .q_b         (table_q_b),
    .march       (),
    .lead        (double_march)
  );

  // host port and both queues
  logic       hout_clk_div;
  logic       hout_valid_func;
  logic [7:0] hout_data_func;

  drb_host_port u_host (
    .hin_clk         (clk_hin),
    .hin_rst_n       (rst_hin_n),
    .hin_valid       (hin_valid),
    .hin_data        (hin_data),
    .tx_clk          (clk_tx),
    .hout_rst_n      (rst_hout_n),
    .hout_clk_div    (hout_clk_div),
    .hout_valid      (hout_valid_func),
    .hout_data       (hout_data_func),
    .clk_core        (clk_core),
    .rst_core_n      (rst_core_n),
    .dp_hold         (mbist_active),
    .hin_hold        (domain_hold[3]),
    .hout_hold       (domain_hold[4]),
    .mbist_mode      (mbist_active),
    .scan_en         (scan_en),
    .host_word       (host_word),
    .host_valid      (host_valid),
    .host_ready      (host_ready),
    .hout_word       (hout_word),
    .hout_word_valid (hout_word_valid),
    .hout_ready      (hout_ready),
    .host_in_frame   (host_in_frame),
    .hin_dropped     (hin_dropped),
    .host_out_frame  (host_out_frame),
    .mb_start        (mb_start),
    .mb_busy         (mb_busy[6:5]),
    .mb_done         (mb_done[6:5]),
    .mb_fail         (mb_fail[6:5]),
    .mb_fail_addr    (mb_fail_addr[55:40]),
    .mb_fail_port    (mb_fail_port[6:5]),
    .mb_march        (double_march)
  );

  drb_clock_forward u_hout_clk_forward (
    .clk     (hout_clk_div),
    .clk_out (hout_clk)
  );

  assign hout_valid = hout_valid_func;

  // scan outputs share the host-out data pins; the chain ends are joined to
  // the A1 inputs when scan is stitched, so these cells must stay as placed
  for (genvar bit_index = 0; bit_index < 8; bit_index++) begin : g_scan_out
    sg13g2_mux2_1 u_mux (
      .A0 (hout_data_func[bit_index]),
      .A1 (1'b0),
      .S  (test_mode),
      .X  (hout_data[bit_index])
    );
  end

  drb_wrap_ctrl u_wrap (
    .clk_core          (clk_core),
    .rst_core_n        (rst_core_n),
    .failed_west       (failed_west),
    .failed_east       (failed_east),
    .force_wrap_west   (force_wrap_west),
    .force_wrap_east   (force_wrap_east),
    .replay_caught_up_west (replay_caught_up_west),
    .replay_caught_up_east (replay_caught_up_east),
    .wrap_west         (wrap_west),
    .wrap_east         (wrap_east),
    .turn_west         (turn_west),
    .turn_east         (turn_east),
    .replay_start_west (replay_start_west),
    .replay_start_east (replay_start_east),
    .replay_lift_west  (replay_lift_west),
    .replay_lift_east  (replay_lift_east),
    .irq_wrap_west     (irq_wrap_west),
    .irq_wrap_east     (irq_wrap_east)
  );

  drb_mbist_seq u_mbist_seq (
    .clk_core      (clk_core),
    .rst_core_n    (rst_core_n),
    .scan_en       (scan_en),
    .start         (mbist_start),
    .mbist_active  (mbist_active),
    .mb_start      (mb_start),
    .mb_done       (mb_done),
    .mb_fail       (mb_fail),
    .mb_fail_addr  (mb_fail_addr),
    .mb_fail_port  (mb_fail_port),
    .busy          (mbist_busy),
    .done          (mbist_done),
    .pass          (mbist_pass),
    .done_pulse    (mbist_done_pulse),
    .result_fail   (mbist_fail),
    .result_cycles (mbist_cycles),
    .result_addr   (mbist_addr)
  );

  // status, interrupts and counters
  assign status = {
    replay_busy_east,
    replay_busy_west,
    mbist_pass,
    mbist_done,
    mbist_busy,
    clear_busy,
    ~failed_east,
    ~failed_west,
    wrap_east,
    wrap_west
  };

  assign irq_events = {
    ev_lost_west | ev_lost_east,
    skipped,
    hin_dropped,
    mbist_done_pulse,
    ev_error_east,
    ev_error_west,
    irq_wrap_east,
    irq_wrap_west
  };

  assign count_events = {
    ev_lost_east,
    ev_lost_west,
    turn_dropped,
    ev_replayed_west | ev_replayed_east,
    skipped,
    duplicate,
    hin_dropped,
    host_in_frame,
    host_out_frame,
    ev_tx_east,
    ev_tx_west,
    ev_error_east,
    ev_error_west,
    ev_rx_east,
    ev_rx_west
  };

endmodule
