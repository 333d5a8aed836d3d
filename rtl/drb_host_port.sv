// Host port: host-in and host-out queues with their clock-domain sides and MBIST controllers.
// The host-in queue is written on hin_clk through port A and read by the core through
// port B. The host-out queue is written by the core through port B and read on
// clk_tx_ref through port A. Both queues pass whole frames only. During MBIST the port A
// clocks move to clk_core, with both host domains held in reset.
module drb_host_port
  import drb_pkg::*;
(
  input  logic                hin_clk,
  input  logic                hin_rst_n,
  input  logic                hin_valid,
  input  logic [7:0]          hin_data,

  input  logic                tx_clk,
  input  logic                hout_rst_n,
  output logic                hout_clk_div,
  output logic                hout_valid,
  output logic [7:0]          hout_data,

  input  logic                clk_core,
  input  logic                rst_core_n,
  input  logic                dp_hold,
  input  logic                hin_hold,
  input  logic                hout_hold,
  input  logic                mbist_mode,
  input  logic                scan_en,

  output logic [FW_WIDTH-1:0] host_word,
  output logic                host_valid,
  input  logic                host_ready,

  input  logic [FW_WIDTH-1:0] hout_word,
  input  logic                hout_word_valid,
  output logic                hout_ready,

  output logic                host_in_frame,
  output logic                hin_dropped,
  output logic                host_out_frame,

  input  logic                mb_start,
  output logic [1:0]          mb_busy,
  output logic [1:0]          mb_done,
  output logic [1:0]          mb_fail,
  output logic [15:0]         mb_fail_addr,
  output logic [1:0]          mb_fail_port,
  output logic [MARCH_BITS-1:0] mb_march
);

  // port A clocks
  logic hin_queue_clk;
  logic hout_queue_clk;

  drb_clock_mux u_mux_hin_queue (
    .clk0   (hin_clk),
    .clk1   (clk_core),
    .select (mbist_mode),
    .clk    (hin_queue_clk)
  );

  drb_clock_mux u_mux_hout_queue (
    .clk0   (tx_clk),
    .clk1   (clk_core),
    .select (mbist_mode),
    .clk    (hout_queue_clk)
  );

  // host-in
  logic [8:0]  hin_commit_gray;
  logic [8:0]  hin_fill_gray;
  logic [8:0]  hin_read_gray;
  logic        hin_frame_toggle;
  logic        hin_drop_toggle;
  logic        hin_a_men;
  logic        hin_a_wen;
  logic [7:0]  hin_a_addr;
  logic [31:0] hin_a_din;
  logic [31:0] hin_a_q;
  logic        hin_b_men;
  logic        hin_b_ren;
  logic [7:0]  hin_b_addr;
  logic [31:0] hin_b_q;

  drb_host_in u_host_in (
    .hin_clk      (hin_clk),
    .hin_rst_n    (hin_rst_n),
    .scan_en      (scan_en),
    .hin_valid    (hin_valid),
    .hin_data     (hin_data),
    .read_gray    (hin_read_gray),
    .commit_gray  (hin_commit_gray),
    .fill_gray    (hin_fill_gray),
    .ram_men      (hin_a_men),
    .ram_wen      (hin_a_wen),
    .ram_addr     (hin_a_addr),
    .ram_din      (hin_a_din),
    .frame_toggle (hin_frame_toggle),
    .drop_toggle  (hin_drop_toggle)
  );

  drb_host_in_read u_host_in_read (
    .clk_core    (clk_core),
    .rst_core_n  (rst_core_n),
    .scan_en     (scan_en),
    .clear       (hin_hold || dp_hold),
    .commit_gray (hin_commit_gray),
    .read_gray   (hin_read_gray),
    .ram_men     (hin_b_men),
    .ram_ren     (hin_b_ren),
    .ram_addr    (hin_b_addr),
    .ram_q       (hin_b_q),
    .host_word   (host_word),
    .host_valid  (host_valid),
    .host_ready  (host_ready)
  );

  // host-in events
  logic [1:0] hin_toggle_sync;
  logic [1:0] hin_toggle_seen;

  drb_sync #(
    .WIDTH (2)
  ) u_sync_hin_events (
    .clk   (clk_core),
    .rst_n (rst_core_n),
    .d     ({hin_drop_toggle, hin_frame_toggle}),
    .q     (hin_toggle_sync)
  );

  // The toggles return to 0 when the host-in domain is reset, so edges seen during a hold are not events.
  always_ff @(posedge clk_core or negedge rst_core_n) begin
    if (!rst_core_n) begin
      hin_toggle_seen <= 2'b00;
      host_in_frame <= 1'b0;
      hin_dropped <= 1'b0;
    end else begin
      hin_toggle_seen <= hin_toggle_sync;
      host_in_frame <= !hin_hold && (hin_toggle_sync[0] ^ hin_toggle_seen[0]);
      hin_dropped <= !hin_hold && (hin_toggle_sync[1] ^ hin_toggle_seen[1]);
    end
  end

  // host-out
  logic [8:0]  hout_commit_gray;
  logic [8:0]  hout_read_gray;
  logic        hout_a_men;
  logic        hout_a_ren;
  logic [7:0]  hout_a_addr;
  logic [31:0] hout_a_q;
  logic        hout_b_men;
  logic        hout_b_wen;
  logic [7:0]  hout_b_addr;
  logic [31:0] hout_b_din;
  logic [31:0] hout_b_q;

  drb_host_out_write u_host_out_write (
    .clk_core    (clk_core),
    .rst_core_n  (rst_core_n),
    .scan_en     (scan_en),
    .hout_hold   (hout_hold),
    .dp_hold     (dp_hold),
    .hout_word   (hout_word),
    .hout_valid  (hout_word_valid),
    .hout_ready  (hout_ready),
    .read_gray   (hout_read_gray),
    .commit_gray (hout_commit_gray),
    .ram_men     (hout_b_men),
    .ram_wen     (hout_b_wen),
    .ram_addr    (hout_b_addr),
    .ram_din     (hout_b_din),
    .frame_done  (host_out_frame)
  );

  drb_host_out u_host_out (
    .tx_clk        (tx_clk),
    .hout_rst_n    (hout_rst_n),
    .scan_en       (scan_en),
    .commit_gray   (hout_commit_gray),
    .read_gray     (hout_read_gray),
    .ram_men       (hout_a_men),
    .ram_ren       (hout_a_ren),
    .ram_addr      (hout_a_addr),
    .ram_q         (hout_a_q),
    .hin_rst_n     (hin_rst_n),
    .hin_fill_gray (hin_fill_gray),
    .hin_read_gray (hin_read_gray),
    .hout_clk_div  (hout_clk_div),
    .hout_valid    (hout_valid),
    .hout_data     (hout_data)
  );

  // BIST controllers, [0] host-in queue, [1] host-out queue. The host-in controller leads every two-port macro.
  logic        hin_bist_en;
  logic        hin_bist_men;
  logic        hin_bist_wen;
  logic        hin_bist_ren;
  logic [7:0]  hin_bist_addr;
  logic [31:0] hin_bist_din;
  logic [31:0] hin_bist_bm;
  logic        hin_b_bist_en;
  logic        hin_b_bist_men;
  logic        hin_b_bist_wen;
  logic        hin_b_bist_ren;
  logic [7:0]  hin_b_bist_addr;
  logic [31:0] hin_b_bist_din;
  logic [31:0] hin_b_bist_bm;
  logic        hout_bist_en;
  logic        hout_bist_men;
  logic        hout_bist_wen;
  logic        hout_bist_ren;
  logic [7:0]  hout_bist_addr;
  logic [31:0] hout_bist_din;
  logic [31:0] hout_bist_bm;
  logic        hout_b_bist_en;
  logic        hout_b_bist_men;
  logic        hout_b_bist_wen;
  logic        hout_b_bist_ren;
  logic [7:0]  hout_b_bist_addr;
  logic [31:0] hout_b_bist_din;
  logic [31:0] hout_b_bist_bm;

  drb_mbist #(
    .TWO_PORT (1),
    .WIDTH    (32)
  ) u_mbist_hin (
    .clk_core    (clk_core),
    .rst_core_n  (rst_core_n),
    .scan_en     (scan_en),
    .active      (mbist_mode),
    .start       (mb_start),
    .busy        (mb_busy[0]),
    .done        (mb_done[0]),
    .fail        (mb_fail[0]),
    .fail_addr   (mb_fail_addr[7:0]),
    .fail_port   (mb_fail_port[0]),
    .bist_en     (hin_bist_en),
    .bist_men    (hin_bist_men),
    .bist_wen    (hin_bist_wen),
    .bist_ren    (hin_bist_ren),
    .bist_addr   (hin_bist_addr),
    .bist_din    (hin_bist_din),
    .bist_bm     (hin_bist_bm),
    .b_bist_en   (hin_b_bist_en),
    .b_bist_men  (hin_b_bist_men),
    .b_bist_wen  (hin_b_bist_wen),
    .b_bist_ren  (hin_b_bist_ren),
    .b_bist_addr (hin_b_bist_addr),
    .b_bist_din  (hin_b_bist_din),
    .b_bist_bm   (hin_b_bist_bm),
    .q_a         (hin_a_q),
    .q_b         (hin_b_q),
    .march       (mb_march),
    .lead        ('0)
  );

  drb_mbist #(
    .TWO_PORT (1),
    .WIDTH    (32),
    .FOLLOW   (1)
  ) u_mbist_hout (
    .clk_core    (clk_core),
    .rst_core_n  (rst_core_n),
    .scan_en     (scan_en),
    .active      (mbist_mode),
    .start       (mb_start),
    .busy        (mb_busy[1]),
    .done        (mb_done[1]),
    .fail        (mb_fail[1]),
    .fail_addr   (mb_fail_addr[15:8]),
    .fail_port   (mb_fail_port[1]),
    .bist_en     (hout_bist_en),
    .bist_men    (hout_bist_men),
    .bist_wen    (hout_bist_wen),
    .bist_ren    (hout_bist_ren),
    .bist_addr   (hout_bist_addr),
    .bist_din    (hout_bist_din),
    .bist_bm     (hout_bist_bm),
    .b_bist_en   (hout_b_bist_en),
    .b_bist_men  (hout_b_bist_men),
    .b_bist_wen  (hout_b_bist_wen),
    .b_bist_ren  (hout_b_bist_ren),
    .b_bist_addr (hout_b_bist_addr),
    .b_bist_din  (hout_b_bist_din),
    .b_bist_bm   (hout_b_bist_bm),
    .q_a         (hout_a_q),
    .q_b         (hout_b_q),
    .march       (),
    .lead        (mb_march)
  );

  // queues
  drb_ram_tp256x32 u_hin_queue (
    .scan_en     (scan_en),
    .a_clk       (hin_queue_clk),
    .a_men       (hin_a_men),
    .a_wen       (hin_a_wen),
    .a_ren       (1'b0),
    .a_addr      (hin_a_addr),
    .a_din       (hin_a_din),
    .a_bm        ({32{1'b1}}),
    .a_q         (hin_a_q),
    .b_clk       (clk_core),
    .b_men       (hin_b_men),
    .b_wen       (1'b0),
    .b_ren       (hin_b_ren),
    .b_addr      (hin_b_addr),
    .b_din       (32'd0),
    .b_bm        (32'd0),
    .b_q         (hin_b_q),
    .bist_clk    (clk_core),
    .a_bist_en   (hin_bist_en),
    .a_bist_men  (hin_bist_men),
    .a_bist_wen  (hin_bist_wen),
    .a_bist_ren  (hin_bist_ren),
    .a_bist_addr (hin_bist_addr),
    .a_bist_din  (hin_bist_din),
    .a_bist_bm   (hin_bist_bm),
    .b_bist_en   (hin_b_bist_en),
    .b_bist_men  (hin_b_bist_men),
    .b_bist_wen  (hin_b_bist_wen),
    .b_bist_ren  (hin_b_bist_ren),
    .b_bist_addr (hin_b_bist_addr),
    .b_bist_din  (hin_b_bist_din),
    .b_bist_bm   (hin_b_bist_bm)
  );

  drb_ram_tp256x32 u_hout_queue (
    .scan_en     (scan_en),
    .a_clk       (hout_queue_clk),
    .a_men       (hout_a_men),
    .a_wen       (1'b0),
    .a_ren       (hout_a_ren),
    .a_addr      (hout_a_addr),
    .a_din       (32'd0),
    .a_bm        (32'd0),
    .a_q         (hout_a_q),
    .b_clk       (clk_core),
    .b_men       (hout_b_men),
    .b_wen       (hout_b_wen),
    .b_ren       (1'b0),
    .b_addr      (hout_b_addr),
    .b_din       (hout_b_din),
    .b_bm        ({32{1'b1}}),
    .b_q         (hout_b_q),
    .bist_clk    (clk_core),
    .a_bist_en   (hout_bist_en),
    .a_bist_men  (hout_bist_men),
    .a_bist_wen  (hout_bist_wen),
    .a_bist_ren  (hout_bist_ren),
    .a_bist_addr (hout_bist_addr),
    .a_bist_din  (hout_bist_din),
    .a_bist_bm   (hout_bist_bm),
    .b_bist_en   (hout_b_bist_en),
    .b_bist_men  (hout_b_bist_men),
    .b_bist_wen  (hout_b_bist_wen),
    .b_bist_ren  (hout_b_bist_ren),
    .b_bist_addr (hout_b_bist_addr),
    .b_bist_din  (hout_b_bist_din),
    .b_bist_bm   (hout_b_bist_bm)
  );

endmodule
