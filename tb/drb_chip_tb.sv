// Self-checking testbench of drb_chip
module drb_chip_tb;

  timeunit 1ns;
  timeprecision 1ps;

  import drb_tb_pkg::*;

  // registers
  localparam bit [6:0] REG_ID = 7'h00;
  localparam bit [6:0] REG_CONFIG = 7'h01;
  localparam bit [6:0] REG_RESET = 7'h02;
  localparam bit [6:0] REG_STATUS = 7'h03;
  localparam bit [6:0] REG_IRQ = 7'h04;
  localparam bit [6:0] REG_IRQ_MASK = 7'h05;
  localparam bit [6:0] REG_HB_PERIOD = 7'h06;
  localparam bit [6:0] REG_TICK_DIV = 7'h07;
  localparam bit [6:0] REG_HB_TIMEOUT = 7'h08;
  localparam bit [6:0] REG_ERR_THRESH = 7'h09;
  localparam bit [6:0] REG_AGE_LIMIT = 7'h0A;
  localparam bit [6:0] REG_WATERMARK = 7'h0B;
  localparam bit [6:0] REG_MBIST_CTRL = 7'h0C;
  localparam bit [6:0] REG_MBIST_RESULT = 7'h0D;
  localparam bit [6:0] REG_MBIST_ADDR0 = 7'h10;
  localparam bit [6:0] REG_CNT_RX_WEST = 7'h20;
  localparam bit [6:0] REG_CNT_RX_EAST = 7'h21;
  localparam bit [6:0] REG_CNT_ERR_WEST = 7'h22;
  localparam bit [6:0] REG_CNT_ERR_EAST = 7'h23;
  localparam bit [6:0] REG_CNT_TX_WEST = 7'h24;
  localparam bit [6:0] REG_CNT_TX_EAST = 7'h25;
  localparam bit [6:0] REG_CNT_HOST_OUT = 7'h26;
  localparam bit [6:0] REG_CNT_HOST_IN = 7'h27;
  localparam bit [6:0] REG_CNT_HIN_DROP = 7'h28;
  localparam bit [6:0] REG_CNT_DUPLICATE = 7'h29;
  localparam bit [6:0] REG_CNT_SKIP = 7'h2A;
  localparam bit [6:0] REG_CNT_REPLAY = 7'h2B;
  localparam bit [6:0] REG_CNT_TURN_DROP = 7'h2C;
  localparam bit [6:0] REG_CNT_LOST_WEST = 7'h2D;
  localparam bit [6:0] REG_CNT_LOST_EAST = 7'h2E;

  // STATUS and IRQ bits
  localparam int ST_WRAP_WEST = 0;
  localparam int ST_WRAP_EAST = 1;
  localparam int ST_UP_WEST = 2;
  localparam int ST_UP_EAST = 3;
  localparam int ST_CLEAR_BUSY = 4;
  localparam int ST_MBIST_BUSY = 5;
  localparam int ST_MBIST_DONE = 6;
  localparam int ST_MBIST_PASS = 7;
  localparam int IRQ_WRAP_WEST = 0;
  localparam int IRQ_WRAP_EAST = 1;
  localparam int IRQ_ERROR_WEST = 2;
  localparam int IRQ_ERROR_EAST = 3;
  localparam int IRQ_MBIST_DONE = 4;
  localparam int IRQ_HIN_DROP = 5;
  localparam int IRQ_SKIP = 6;
  localparam int IRQ_REPLAY_LOST = 7;

  localparam int NODE = 10;
  localparam int SIDE_WEST = 0;
  localparam int SIDE_EAST = 1;
  localparam int KIND_LOCAL = 0;
  localparam int KIND_BROADCAST = 1;
  localparam int KIND_PASS = 2;
  localparam int STREAM_HOST = 4;

  // pins
  logic clk_core = 1'b0;
  logic clk_tx_ref = 1'b0;
  logic rst_n = 1'b1;
  logic test_mode = 1'b0;
  logic scan_en = 1'b0;
  logic spi_sck = 1'b0;
  logic spi_cs_n = 1'b1;
  logic spi_mosi = 1'b0;
  wire spi_miso;
  wire fault_irq;
  wire wrap_west;
  wire wrap_east;
  wire rxa_clk;
  wire rxa_ctl;
  wire [7:0] rxa_data;
  wire rxb_clk;
  wire rxb_ctl;
  wire [7:0] rxb_data;
  wire txa_clk;
  wire txa_ctl;
  wire [7:0] txa_data;
  wire txb_clk;
  wire txb_ctl;
  wire [7:0] txb_data;
  wire hin_clk;
  wire hin_valid;
  wire [7:0] hin_data;
  wire hout_clk;
  wire hout_valid;
  wire [7:0] hout_data;

  drb_chip dut (
    .clk_core   (clk_core),
    .clk_tx_ref (clk_tx_ref),
    .rst_n      (rst_n),
    .test_mode  (test_mode),
    .scan_en    (scan_en),
    .fault_irq  (fault_irq),
    .wrap_west  (wrap_west),
    .wrap_east  (wrap_east),
    .spi_sck    (spi_sck),
    .spi_cs_n   (spi_cs_n),
    .spi_mosi   (spi_mosi),
    .spi_miso   (spi_miso),
    .rxa_clk    (rxa_clk),
    .rxa_ctl    (rxa_ctl),
    .rxa_data   (rxa_data),
    .txb_clk    (txb_clk),
    .txb_ctl    (txb_ctl),
    .txb_data   (txb_data),
    .rxb_clk    (rxb_clk),
    .rxb_ctl    (rxb_ctl),
    .rxb_data   (rxb_data),
    .txa_clk    (txa_clk),
    .txa_ctl    (txa_ctl),
    .txa_data   (txa_data),
    .hin_clk    (hin_clk),
    .hin_valid  (hin_valid),
    .hin_data   (hin_data),
    .hout_clk   (hout_clk),
    .hout_valid (hout_valid),
    .hout_data  (hout_data)
  );

  // ring A comes from the west neighbor, ring B from the east neighbor
  drb_tb_neighbor west (
    .link_clk  (rxa_clk),
    .link_ctl  (rxa_ctl),
    .link_data (rxa_data),
    .tx_clk    (txb_clk),
    .tx_ctl    (txb_ctl),
    .tx_data   (txb_data)
  );

  drb_tb_neighbor east (
    .link_clk  (rxb_clk),
    .link_ctl  (rxb_ctl),
    .link_data (rxb_data),
    .tx_clk    (txa_clk),
    .tx_ctl    (txa_ctl),
    .tx_data   (txa_data)
  );

  drb_tb_host host (
    .hin_clk    (hin_clk),
    .hin_valid  (hin_valid),
    .hin_data   (hin_data),
    .hout_clk   (hout_clk),
    .hout_valid (hout_valid),
    .hout_data  (hout_data)
  );

  // bench state
  string test_name = "workload";
  real core_period = 7.407;
  realtime watchdog_ns = 2_000_000.0;
  int errors = 0;
  drb_ref_model model;
  drb_random rng;
  int next_tag = 1;
  bit [11:0] next_seq[256];
  bit [11:0] host_seq[256];
  int seq_step = 1;
  bit generate_ring[2] = '{1'b0, 1'b0};
  int mix_local[2] = '{0, 0};
  int mix_broadcast[2] = '{0, 0};
  int gap_min[2] = '{1, 1};
  int gap_max[2] = '{1, 1};
  int length_min = 0;
  int length_max = 16;
  bit generate_host = 1'b0;
  int expected_replays = 0;
  int expected_errors[2] = '{0, 0};
  int host_dropped = 0;
  int host_base = 0;
  bit scoreboard_on = 1'b0;

  // read by the gate monitor of the assertion bench
  bit idle_window = 1'b0;

  // receivers as the wrap pins show them
  bit receiver_failed[2] = '{1'b1, 1'b1};
  bit [1:0] force_wrap = 2'b00;
  realtime wrap_rose_ns[2] = '{0.0, 0.0};

  // clocks
  initial begin
    void'($value$plusargs("period_ns=%f", core_period));
    forever begin
      #(core_period / 2.0 * 1ns);
      clk_core = ~clk_core;
    end
  end

  always #(5ns) clk_tx_ref = ~clk_tx_ref;

  // watchdog
  initial begin
    #(1ns);
    while ($realtime < watchdog_ns)
      #(10us);
    $display("BENCH FAIL watchdog at %0.0f ns in test %s", $realtime, test_name);
    $finish;
  end

  // scoreboard feed
  always @(posedge clk_tx_ref) begin
    if (scoreboard_on) begin
      while (east.rx_frames.size() > 0)
        model.arrive_ring(PORT_TXA, east.rx_frames.pop_front());
      while (west.rx_frames.size() > 0)
        model.arrive_ring(PORT_TXB, west.rx_frames.pop_front());
      while (host.rx_frames.size() > 0)
        model.arrive_host(host.rx_frames.pop_front());
    end
  end

  // a receiver that comes up sends RESTART, which the neighbor times from the wrap pin
  function automatic void wrap_changed(int side, logic level);
    if (level === 1'b1)
      wrap_rose_ns[side] = $realtime;
    if (level === 1'b1 && side == SIDE_WEST)
      west.chip_went_down();
    if (level === 1'b1 && side == SIDE_EAST)
      east.chip_went_down();
    if (level === 1'b1 && !force_wrap[side]) begin
      receiver_failed[side] = 1'b1;
    end else if (level === 1'b0 && receiver_failed[side]) begin
      receiver_failed[side] = 1'b0;
      if (side == SIDE_WEST)
        west.chip_came_up();
      else
        east.chip_came_up();
    end
  endfunction

  always @(wrap_west)
    wrap_changed(SIDE_WEST, wrap_west);

  always @(wrap_east)
    wrap_changed(SIDE_EAST, wrap_east);

  // a receiver that comes up under a forced wrap leaves the pin high
  always @(force_wrap) begin
    west.wrap_forced = force_wrap[SIDE_WEST];
    east.wrap_forced = force_wrap[SIDE_EAST];
    if (force_wrap[SIDE_WEST])
      west.force_seen = 1'b1;
    if (force_wrap[SIDE_EAST])
      east.force_seen = 1'b1;
  end

  always @(negedge rst_n) begin
    force_wrap = 2'b00;
    receiver_failed = '{1'b1, 1'b1};
  end

  function automatic void fail(string message);
    errors++;
    $display("BENCH FAIL %0.0f ns: %s", $realtime, message);
  endfunction

  function automatic void check_equal(string what, longint got, longint expected);
    if (got != expected)
      fail($sformatf("%s is %0d (0x%0h), expected %0d (0x%0h)", what, got, got, expected, expected));
  endfunction

  function automatic void check_range(string what, longint got, longint low, longint high);
    if (got < low || got > high)
      fail($sformatf("%s is %0d, expected %0d to %0d", what, got, low, high));
  endfunction

  // SPI master, mode 0 at 10 MHz
  task automatic spi_transfer(input bit [7:0] bytes_out[$], output bit [7:0] bytes_in[$],
                              input int stop_after_bits = -1);
    int bit_count = 0;
    bit [7:0] received = 0;
    bytes_in.delete();
    spi_cs_n = 1'b0;
    foreach (bytes_out[i]) begin
      for (int b = 7; b >= 0; b--) begin
        if (stop_after_bits >= 0 && bit_count == stop_after_bits)
          break;
        spi_mosi = bytes_out[i][b];
        #(50ns);
        received[b] = spi_miso;
        spi_sck = 1'b1;
        #(50ns);
        spi_sck = 1'b0;
        bit_count++;
      end
      bytes_in.push_back(received);
    end
    #(50ns);
    spi_cs_n = 1'b1;
    spi_mosi = 1'b0;
    #(100ns);
  endtask

  task automatic spi_write(bit [6:0] address, bit [31:0] data);
    bit [7:0] bytes_out[$];
    bit [7:0] bytes_in[$];
    bytes_out = '{{1'b0, address}, data[31:24], data[23:16], data[15:8], data[7:0]};
    if (address == REG_CONFIG && data[9:8] != 0)
      force_wrap = data[9:8];
    spi_transfer(bytes_out, bytes_in);
    if (address == REG_CONFIG)
      force_wrap = data[9:8];
    foreach (bytes_in[i])
      if (bytes_in[i] != 0)
        fail($sformatf("spi_miso byte %0d of a write to 0x%02h is 0x%02h, expected zeros", i, address, bytes_in[i]));
  endtask

  task automatic spi_read(bit [6:0] address, output bit [31:0] data);
    bit [7:0] bytes_out[$];
    bit [7:0] bytes_in[$];
    bytes_out = '{{1'b1, address}, 8'h00, 8'hA5, 8'h5A, 8'hFF, 8'h00};
    spi_transfer(bytes_out, bytes_in);
    if (bytes_in[0] != 0 || bytes_in[1] != 0)
      fail($sformatf("spi_miso leading bytes of a read of 0x%02h are %02h %02h, expected zeros",
                     address, bytes_in[0], bytes_in[1]));
    data = {bytes_in[2], bytes_in[3], bytes_in[4], bytes_in[5]};
  endtask

  task automatic expect_register(bit [6:0] address, bit [31:0] expected, bit [31:0] mask = 32'hFFFF_FFFF);
    bit [31:0] data;
    spi_read(address, data);
    if ((data & mask) != (expected & mask))
      fail($sformatf("register 0x%02h reads 0x%08h, expected 0x%08h (mask 0x%08h)", address, data, expected, mask));
  endtask

  task automatic expect_counter(string name, bit [6:0] address, longint expected);
    bit [31:0] data;
    spi_read(address, data);
    check_equal(name, data, expected);
  endtask

  task automatic expect_counter_range(string name, bit [6:0] address, longint low, longint high);
    bit [31:0] data;
    spi_read(address, data);
    check_range(name, data, low, high);
  endtask

  // traffic
  function automatic drb_frame ring_frame(int side, int kind, int length);
    int source;
    int destination;
    int class_id;
    int key;
    drb_frame f;
    case (kind)
      KIND_LOCAL: begin
        source = (side == SIDE_WEST ? 16 : 40) + rng.range(0, 7);
        class_id = rng.range(0, 2);
        destination = NODE;
      end
      KIND_BROADCAST: begin
        source = (side == SIDE_WEST ? 24 : 48) + rng.range(0, 3);
        class_id = 3;
        destination = rng.range(0, 63);
      end
      default: begin
        source = (side == SIDE_WEST ? 32 : 56) + rng.range(0, 3);
        class_id = rng.range(0, 2);
        destination = rng.range(1, 9);
      end
    endcase
    key = source * 4 + class_id;
    f = drb_frame::make(destination, source, class_id, next_seq[key], length, next_tag);
    next_seq[key] = next_seq[key] + 12'(seq_step);
    next_tag++;
    return f;
  endfunction

  function automatic void send_ring(int side, drb_frame f);
    f.origin = side;
    if (side == SIDE_WEST)
      west.push_frame(f);
    else
      east.push_frame(f);
    model.offer_ring(f, side, side);
  endfunction

  function automatic drb_frame host_frame(int length);
    int destination = rng.range(0, 9);
    int class_id = rng.range(0, 3);
    int key = (class_id == 3) ? NODE * 4 + 3 : destination * 4 + class_id;
    drb_frame f = drb_frame::make(destination, NODE, class_id, host_seq[key], length, next_tag);
    host_seq[key] = host_seq[key] + 1;
    next_tag++;
    return f;
  endfunction

  function automatic void send_host(drb_frame f);
    f.origin = 2;
    host.push_frame(f);
    model.offer_host(f, STREAM_HOST);
  endfunction

  function automatic drb_frame random_ring_frame(int side);
    int pick = rng.range(0, 99);
    int kind = KIND_PASS;
    drb_frame f;
    if (pick < mix_local[side])
      kind = KIND_LOCAL;
    else if (pick < mix_local[side] + mix_broadcast[side])
      kind = KIND_BROADCAST;
    f = ring_frame(side, kind, rng.range(0, 3) == 0 ? rng.range(length_min, length_max) : length_max);
    f.gap = rng.range(gap_min[side], gap_max[side]);
    return f;
  endfunction

  always @(posedge clk_tx_ref) begin
    if (scoreboard_on) begin
      if (generate_ring[SIDE_WEST] && west.send_queue.size() < 2)
        send_ring(SIDE_WEST, random_ring_frame(SIDE_WEST));
      if (generate_ring[SIDE_EAST] && east.send_queue.size() < 2)
        send_ring(SIDE_EAST, random_ring_frame(SIDE_EAST));
      if (generate_host && host.send_queue.size() < 2)
        send_host(host_frame(rng.range(0, 3) == 0 ? rng.range(length_min, length_max) : length_max));
    end
  end

  function automatic void stop_traffic();
    generate_ring[SIDE_WEST] = 1'b0;
    generate_ring[SIDE_EAST] = 1'b0;
    generate_host = 1'b0;
  endfunction

  function automatic bit traffic_busy();
    return west.busy() || east.busy() || host.busy();
  endfunction

  function automatic int pending_all();
    return model.pending(PORT_TXA) + model.pending(PORT_TXB) + model.pending(PORT_HOST);
  endfunction

  task automatic drain(realtime limit = 60000.0);
    realtime start = $realtime;
    while (traffic_busy() && $realtime - start < limit)
      #(100ns);
    while (pending_all() > 0 && $realtime - start < limit)
      #(100ns);
    #(2us);
  endtask

  // wait until a neighbor has sent everything queued, then a margin for the chip to judge it
  task automatic settle(int side, realtime margin = 1500.0);
    if (side == SIDE_WEST) begin
      while (west.busy())
        #(20ns);
    end else begin
      while (east.busy())
        #(20ns);
    end
    #(margin * 1ns);
  endtask

  function automatic logic pin(string name);
    case (name)
      "wrap_west": return wrap_west;
      "wrap_east": return wrap_east;
      "fault_irq": return fault_irq;
      default: return 1'bx;
    endcase
  endfunction

  task automatic wait_pin(string name, logic level, realtime limit, output realtime waited);
    realtime start = $realtime;
    while (pin(name) !== level && $realtime - start < limit)
      #(20ns);
    waited = $realtime - start;
    if (pin(name) !== level)
      fail($sformatf("%s did not reach %0b within %0.0f ns", name, level, limit));
  endtask

  // reset and setup
  task automatic configure(bit [31:0] config_word, int hb_timeout = 50);
    spi_write(REG_CONFIG, config_word);
    spi_write(REG_TICK_DIV, 27);
    spi_write(REG_HB_TIMEOUT, hb_timeout);
    spi_write(REG_HB_PERIOD, 128);
    model.node_id = config_word[5:0];
    model.host_ring = config_word[6];
  endtask

  task automatic wait_links_up();
    realtime waited;
    wait_pin("wrap_west", 1'b0, 30000.0, waited);
    wait_pin("wrap_east", 1'b0, 30000.0, waited);
    expect_register(REG_STATUS, 32'h0000_000C, 32'h0000_000F);
    model.wrap_west = 1'b0;
    model.wrap_east = 1'b0;
    west.link_down_forbidden = 1'b0;
    east.link_down_forbidden = 1'b0;
  endtask

  task automatic chip_reset_start();
    bit [31:0] data;
    realtime low_ns = 100.0;

    // At power-up the chip runs from its start values for 60 ns before the first reset edge. The release
    // stays at 100 ns, so every later event keeps its phase.
    if ($realtime == 0.0) begin
      #(60ns);
      low_ns = 40.0;
    end
    rst_n = 1'b0;
    #(low_ns * 1ns);
    rst_n = 1'b1;
    #(100ns);
    west.monitor_enable = 1'b1;
    east.monitor_enable = 1'b1;
    host.monitor_enable = 1'b1;
    scoreboard_on = 1'b1;

    // first access after reset
    spi_read(REG_ID, data);
    check_equal("ID right after reset", data, 32'hD4B0_0001);
  endtask

  // with no transit backlog both IDLEs follow every frame
  function automatic void expect_two_idles(bit on);
    west.two_idles = on;
    east.two_idles = on;
  endfunction

  // Each neighbor's receiver comes up after the chip's LINK_DOWN and two heartbeats, and it then sends RESTART.
  task automatic wait_neighbors_answered(realtime limit = 10000.0);
    realtime start = $realtime;
    while (!(west.receiver_up && west.answered && east.receiver_up && east.answered) && $realtime - start < limit)
      #(20ns);
    if (!(west.receiver_up && west.answered))
      fail($sformatf("west neighbor not up with its RESTART answered within %0.0f ns", limit));
    if (!(east.receiver_up && east.answered))
      fail($sformatf("east neighbor not up with its RESTART answered within %0.0f ns", limit));
  endtask

  task automatic standard_start(bit [31:0] config_word = NODE, int hb_timeout = 50);
    chip_reset_start();
    configure(config_word, hb_timeout);
    wait_links_up();
    wait_neighbors_answered();
    spi_write(REG_IRQ, 32'h7F);
  endtask

  task automatic heartbeat_check(string what);
    if (west.chip_heartbeat_count != west.sent_since_chip_up % 128)
      fail($sformatf("%s: heartbeat count to the west is %0d, west sent %0d frames", what,
                     west.chip_heartbeat_count, west.sent_since_chip_up));
    if (east.chip_heartbeat_count != east.sent_since_chip_up % 128)
      fail($sformatf("%s: heartbeat count to the east is %0d, east sent %0d frames", what,
                     east.chip_heartbeat_count, east.sent_since_chip_up));
  endtask

  task automatic traffic_counters();
    expect_counter("CNT_RX_WEST", REG_CNT_RX_WEST, west.sent_total);
    expect_counter("CNT_RX_EAST", REG_CNT_RX_EAST, east.sent_total);
    expect_counter("CNT_TX_WEST", REG_CNT_TX_WEST, west.received_total);
    expect_counter("CNT_TX_EAST", REG_CNT_TX_EAST, east.received_total);
    expect_counter("CNT_HOST_OUT", REG_CNT_HOST_OUT, model.filter.delivered);
    expect_counter("CNT_HOST_IN", REG_CNT_HOST_IN, host.frames_sent - host_base - host_dropped);
    expect_counter("CNT_ERR_WEST", REG_CNT_ERR_WEST, expected_errors[SIDE_WEST]);
    expect_counter("CNT_ERR_EAST", REG_CNT_ERR_EAST, expected_errors[SIDE_EAST]);
  endtask

  task automatic finish_run();
    errors += model.errors;
    model.errors = 0;
    model.final_check();
    errors += model.errors + west.protocol_errors + east.protocol_errors + host.protocol_errors;
    errors += west.quiet_violations + east.quiet_violations;
    $display("frames: west sent %0d received %0d, east sent %0d received %0d, host sent %0d received %0d",
             west.sent_total, west.received_total, east.sent_total, east.received_total,
             host.frames_sent, host.frames_received);
    if (errors == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL %0d errors in test %s", errors, test_name);
    $finish;
  endtask

  // directed frames
  function automatic drb_frame directed_frame(int destination, int source, int class_id, int seq, int length = 2,
                                    bit resync = 0, int wrap = 0);
    drb_frame f = drb_frame::make(destination, source, class_id, seq, length, next_tag, resync, wrap);
    next_tag++;
    return f;
  endfunction

  task automatic send_and_settle(int side, drb_frame f, realtime margin = 1500.0);
    send_ring(side, f);
    settle(side, margin);
  endtask

  task automatic expect_irq(int irq_bit, string what);
    bit [31:0] data;
    spi_read(REG_IRQ, data);
    if (!data[irq_bit])
      fail($sformatf("IRQ bit %0d (%s) not set, IRQ 0x%02h", irq_bit, what, data));
    spi_write(REG_IRQ, 32'h1 << irq_bit);
  endtask

  // all three inputs at line rate with balanced outputs
  task automatic test_workload();
    realtime window = 40000.0;
    longint host_words_start;
    longint host_words;
    real cycles;
    real line_rate;
    real switch_load;

    standard_start();
    mix_local = '{40, 10};
    mix_broadcast = '{10, 10};
    gap_min = '{1, 1};
    gap_max = '{1, 1};
    generate_ring = '{1'b1, 1'b1};
    generate_host = 1'b1;
    #(3us);

    model.window_open = 1'b1;
    model.window_start_ns = $realtime;
    host_words_start = host.words_sent;
    $display("FIGURE window_start_ns %0d", longint'($realtime));
    #(window * 1ns);
    $display("FIGURE window_end_ns %0d", longint'($realtime));
    model.window_open = 1'b0;
    host_words = host.words_sent - host_words_start;
    stop_traffic();
    drain();

    cycles = window / core_period;
    line_rate = model.offered_words > 0 ? 100.0 * real'(model.delivered_words) / real'(model.offered_words) : 0.0;
    switch_load = 100.0 * real'(model.passing_words_in_window + host_words + model.local_words_in_window) / cycles;
    $display("window: %0d words offered, %0d delivered, %0d passing, %0d from the host, %0d to the host",
             model.offered_words, model.delivered_words, model.passing_words_in_window, host_words,
             model.local_words_in_window);
    $display("host waited for credit at %0d edges, lowest credit %0d", host.credit_waits, host.credit_min);
    $display("FIGURE line_rate_pct %0.1f", line_rate);
    $display("FIGURE switch_load_pct %0.1f", switch_load);
    $display("FIGURE cycles %0d", longint'(cycles));
    if (line_rate < 100.0)
      fail($sformatf("line rate %0.2f%%, frames were lost", line_rate));

    // both rings deliver to the host faster than hout drains
    for (int i = 0; i < 40; i++) begin
      send_ring(SIDE_WEST, ring_frame(SIDE_WEST, KIND_LOCAL, rng.range(8, 16)));
      send_ring(SIDE_EAST, ring_frame(SIDE_EAST, i % 3 ? KIND_LOCAL : KIND_BROADCAST, rng.range(8, 16)));
    end
    drain();

    // maximum-length local frames from both rings fill the host-out path, then keep it full at its drain rate
    for (int i = 0; i < 56; i++) begin
      drb_frame west_frame = ring_frame(SIDE_WEST, KIND_LOCAL, 16);
      drb_frame east_frame = ring_frame(SIDE_EAST, KIND_LOCAL, i % 5 ? 16 : 15);
      west_frame.gap = i < 16 ? 1 : 66;
      east_frame.gap = i < 16 ? 1 : 64;
      send_ring(SIDE_WEST, west_frame);
      send_ring(SIDE_EAST, east_frame);
    end
    drain();

    // short passing frames back to back
    for (int i = 0; i < 40; i++) begin
      send_ring(SIDE_WEST, ring_frame(SIDE_WEST, KIND_PASS, i % 3));
      send_ring(SIDE_EAST, ring_frame(SIDE_EAST, KIND_PASS, (i + 1) % 3));
    end
    drain();

    #(3us);
    heartbeat_check("after the workload");
    traffic_counters();
    expect_counter("CNT_DUPLICATE", REG_CNT_DUPLICATE, 0);
    expect_counter("CNT_HIN_DROP", REG_CNT_HIN_DROP, 0);
    expect_counter("CNT_REPLAY", REG_CNT_REPLAY, 0);
  endtask

  // rings carrying only IDLE and heartbeats
  task automatic test_idle();
    realtime window = 20000.0;
    int west_heartbeats;
    int east_heartbeats;
    int host_bytes;

    standard_start();
    #(2us);
    west.expect_quiet = 1;
    east.expect_quiet = 1;
    west_heartbeats = west.chip_heartbeats;
    east_heartbeats = east.chip_heartbeats;
    host_bytes = host.valid_bytes;
    $display("FIGURE idle_start_ns %0d", longint'($realtime));
    idle_window = 1'b1;
    #(window * 1ns);
    idle_window = 1'b0;
    $display("FIGURE idle_end_ns %0d", longint'($realtime));
    west.expect_quiet = 0;
    east.expect_quiet = 0;

    check_range("heartbeats to the west in the idle window", west.chip_heartbeats - west_heartbeats, 12, 17);
    check_range("heartbeats to the east in the idle window", east.chip_heartbeats - east_heartbeats, 12, 17);
    check_equal("hout bytes with valid 1 in the idle window", host.valid_bytes - host_bytes, 0);
    check_equal("credit byte at idle", host.last_credit, 32);
    heartbeat_check("idle");
    if (fault_irq !== 1'b0)
      fail("fault_irq set while idle");
    expect_register(REG_STATUS, 32'h0000_000C, 32'h0000_03FF);
    expect_register(REG_IRQ, 0);

    // The first frames after the long idle must arrive whole: a local frame from each ring, a passing frame
    // toward txb, and host frames whose first byte falls on a rising and on a falling edge of hin_clk, each
    // after 2 us of quiet.
    send_ring(SIDE_WEST, ring_frame(SIDE_WEST, KIND_LOCAL, 16));
    send_ring(SIDE_EAST, ring_frame(SIDE_EAST, KIND_LOCAL, 16));
    send_ring(SIDE_EAST, ring_frame(SIDE_EAST, KIND_PASS, 16));
    host_after_idle(1'b1);
    #(2us);
    host_after_idle(1'b0);
    drain();
    traffic_counters();
  endtask

  // a host frame sent at once, its first byte on the chosen edge of hin_clk
  task automatic host_after_idle(bit rising_first);
    drb_frame f = host_frame(16);
    bit [7:0] bytes[$];
    bit [8:0] edges[$];
    f.origin = 2;
    f.content_bytes(bytes);
    foreach (bytes[i])
      edges.push_back({1'b1, bytes[i]});
    if (rising_first)
      @(negedge hin_clk);
    else
      @(posedge hin_clk);
    host.push_edges(edges, f);
    model.offer_host(f, STREAM_HOST);
  endtask

  // A passing frame cut short upstream leaves whole or not at all. With its header received and a length of
  // at most 16, the far neighbor gets it once, at the header's length, with zero words after the words received
  // and the inverted CRC. Cut in its header, or with a length above 16, nothing of it leaves. Either way the
  // chip counts exactly one link error.
  task automatic cut_passing_frame(int side, int seq, int length, int cut);
    int port = side == SIDE_WEST ? PORT_TXA : PORT_TXB;
    int logged = side == SIDE_WEST ? east.rx_log.size() : west.rx_log.size();
    int copies = 0;
    string what = $sformatf("passing frame of length %0d cut after %0d bytes", length, cut);
    bit [31:0] data;
    drb_frame f = directed_frame(side == SIDE_WEST ? 6 : 7, side == SIDE_WEST ? 35 : 58, 0, seq, length);
    drb_frame expected;

    f.crc_mode = CRC_TRUNCATED;
    f.truncate_bytes = cut;
    expected = f.forwarded_cut();
    send_and_settle(side, f, 1500.0);

    for (int i = logged; i < (side == SIDE_WEST ? east.rx_log.size() : west.rx_log.size()); i++) begin
      drb_frame got = side == SIDE_WEST ? east.rx_log[i] : west.rx_log[i];
      copies++;
      if (cut < 4 || length > 16)
        fail($sformatf("%s: %s left as %s, %0d words, verdict %0d, expected nothing", port_name(port), what,
                       got.text(), got.words.size(), got.crc_mode));
      else if (!got.same_content(expected) || got.crc_mode != CRC_INVERTED)
        fail($sformatf("%s: %s left as %s, %0d words, verdict %0d, expected %0d words with the inverted CRC",
                       port_name(port), what, got.text(), got.words.size(), got.crc_mode, expected.words.size()));
    end
    if (cut >= 4 && length <= 16 && copies != 1)
      fail($sformatf("%s: %s left %0d times, expected once", port_name(port), what, copies));

    spi_read(side == SIDE_WEST ? REG_CNT_ERR_WEST : REG_CNT_ERR_EAST, data);
    check_equal($sformatf("link errors after a %s", what), data, expected_errors[side] + 1);
    expected_errors[side] = data;
  endtask

  // corrupted and inverted CRCs, link errors and the error threshold
  task automatic test_crc();
    drb_frame f;
    realtime waited;

    standard_start();
    expect_two_idles(1);
    spi_write(REG_ERR_THRESH, 32'hFFFF_0004);

    // local frames, corrupted, inverted and good
    send_and_settle(SIDE_WEST, directed_frame(NODE, 17, 1, 100));
    f = directed_frame(NODE, 17, 1, 101);
    f.crc_mode = CRC_CORRUPT;
    send_and_settle(SIDE_WEST, f);
    expected_errors[SIDE_WEST]++;
    expect_irq(IRQ_ERROR_WEST, "link_error_west");
    f = directed_frame(NODE, 17, 1, 101);
    f.crc_mode = CRC_INVERTED;
    send_and_settle(SIDE_WEST, f);
    expect_register(REG_IRQ, 0, 32'h0000_000C);
    expect_counter("CNT_ERR_WEST", REG_CNT_ERR_WEST, expected_errors[SIDE_WEST]);
    send_and_settle(SIDE_WEST, directed_frame(NODE, 17, 1, 101, 16));

    // passing frames keep or gain the inverted CRC
    f = directed_frame(3, 33, 0, 7, 16);
    f.crc_mode = CRC_CORRUPT;
    send_and_settle(SIDE_WEST, f);
    expected_errors[SIDE_WEST]++;
    f = directed_frame(3, 33, 0, 8, 5);
    f.crc_mode = CRC_INVERTED;
    send_and_settle(SIDE_WEST, f);
    f = directed_frame(12, 25, 3, 300, 4);
    f.crc_mode = CRC_CORRUPT;
    send_and_settle(SIDE_WEST, f);
    expected_errors[SIDE_WEST]++;
    f = directed_frame(14, 49, 3, 301, 0);
    f.crc_mode = CRC_INVERTED;
    send_and_settle(SIDE_EAST, f);
    send_and_settle(SIDE_WEST, directed_frame(3, 33, 0, 9, 1));

    // stray byte, invalid symbol and a truncated frame on the east side
    east.raw_queue.push_back({1'b0, 8'h55});
    settle(SIDE_EAST, 200.0);
    east.raw_queue.push_back({1'b1, 8'h01});
    settle(SIDE_EAST, 200.0);
    f = directed_frame(NODE, 41, 2, 500, 3);
    f.crc_mode = CRC_TRUNCATED;
    f.truncate_bytes = 6;
    send_and_settle(SIDE_EAST, f);
    expected_errors[SIDE_EAST] += 3;
    expect_irq(IRQ_ERROR_EAST, "link_error_east");
    send_and_settle(SIDE_EAST, directed_frame(NODE, 41, 2, 500, 3));
    expect_register(REG_STATUS, 32'h0000_000C, 32'h0000_000F);
    expect_counter("CNT_ERR_WEST", REG_CNT_ERR_WEST, expected_errors[SIDE_WEST]);
    expect_counter("CNT_ERR_EAST", REG_CNT_ERR_EAST, expected_errors[SIDE_EAST]);

    // every SOF counts in the heartbeat count
    #(3us);
    heartbeat_check("after bad frames");

    // the fourth error trips the west receiver
    f = directed_frame(NODE, 17, 1, 102);
    f.crc_mode = CRC_CORRUPT;
    send_ring(SIDE_WEST, f);
    expected_errors[SIDE_WEST]++;
    wait_pin("wrap_west", 1'b1, 3000.0, waited);
    model.wrap_west = 1'b1;
    expect_register(REG_STATUS, 32'h0000_0009, 32'h0000_000F);
    wait_pin("wrap_west", 1'b0, 20000.0, waited);
    model.wrap_west = 1'b0;
    expect_register(REG_STATUS, 32'h0000_000C, 32'h0000_000F);
    expect_irq(IRQ_WRAP_WEST, "wrap_west changed");

    // errors further apart than the window do not add up
    spi_write(REG_ERR_THRESH, 32'h000A_0002);
    #(3us);
    east.raw_queue.push_back({1'b0, 8'h3C});
    settle(SIDE_EAST, 6000.0);
    east.raw_queue.push_back({1'b0, 8'h3D});
    settle(SIDE_EAST, 1000.0);
    expected_errors[SIDE_EAST] += 2;
    if (wrap_east !== 1'b0)
      fail("two errors further apart than ERR_THRESH.window tripped the east receiver");
    east.raw_queue.push_back({1'b0, 8'h3E});
    east.raw_queue.push_back({1'b0, 8'h3F});
    east.raw_queue.push_back({1'b0, 8'h40});
    expected_errors[SIDE_EAST] += 3;
    wait_pin("wrap_east", 1'b1, 3000.0, waited);
    model.wrap_east = 1'b1;
    wait_pin("wrap_east", 1'b0, 20000.0, waited);
    model.wrap_east = 1'b0;
    expect_irq(IRQ_WRAP_EAST, "wrap_east changed");

    // truncated at each point of a frame, and a header with a length above 16
    spi_write(REG_ERR_THRESH, 32'hFFFF_00FF);
    for (int side = SIDE_WEST; side <= SIDE_EAST; side++) begin
      int cut[11] = '{0, 1, 2, 3, 4, 8, 16, 17, 18, 19, 6};
      int cut_length[11] = '{3, 3, 3, 3, 3, 3, 3, 3, 3, 3, 1};
      int passing_cut[7] = '{20, 2, 4, 8, 40, 52, 54};
      bit [31:0] data;
      foreach (cut[i]) begin
        f = directed_frame(NODE, side == SIDE_WEST ? 20 : 44, 1, 600 + i, cut_length[i]);
        f.crc_mode = CRC_TRUNCATED;
        f.truncate_bytes = cut[i];
        send_and_settle(side, f, 300.0);
        expected_errors[side]++;
      end

      // header-only and one-word frames back to back, cut at every byte of the header and the CRC
      for (int i = 0; i < 8; i++) begin
        int one_word_cut[8] = '{0, 1, 2, 3, 8, 9, 10, 11};
        send_ring(side, directed_frame(NODE, side == SIDE_WEST ? 21 : 45, 0, 700 + i, 0));
        f = directed_frame(NODE, side == SIDE_WEST ? 21 : 45, 0, 701 + i, 0);
        f.crc_mode = CRC_TRUNCATED;
        f.truncate_bytes = i;
        send_ring(side, f);
        send_ring(side, directed_frame(NODE, side == SIDE_WEST ? 23 : 47, 0, 800 + i, 1));
        f = directed_frame(NODE, side == SIDE_WEST ? 23 : 47, 0, 801 + i, 1);
        f.crc_mode = CRC_TRUNCATED;
        f.truncate_bytes = one_word_cut[i];
        send_ring(side, f);
        expected_errors[side] += 2;
      end
      settle(side, 1000.0);

      // both rings at line rate at once
      for (int i = 0; i < 24; i++) begin
        send_ring(SIDE_WEST, directed_frame(NODE, 22, 2, side * 24 + i, i % 2));
        send_ring(SIDE_EAST, directed_frame(NODE, 46, 2, side * 24 + i, (i + 1) % 2));
      end
      settle(SIDE_WEST, 0.0);
      settle(SIDE_EAST, 1000.0);
      expect_counter(side == SIDE_WEST ? "CNT_ERR_WEST" : "CNT_ERR_EAST",
                     side == SIDE_WEST ? REG_CNT_ERR_WEST : REG_CNT_ERR_EAST, expected_errors[side]);
      f = directed_frame(NODE, side == SIDE_WEST ? 20 : 44, 1, 610, 20);
      f.crc_mode = CRC_TRUNCATED;
      f.truncate_bytes = 4;
      send_and_settle(side, f, 300.0);
      spi_read(side == SIDE_WEST ? REG_CNT_ERR_WEST : REG_CNT_ERR_EAST, data);
      check_equal("link errors after a header with length 20", data, expected_errors[side] + 1);
      expected_errors[side] = data;

      // passing frames cut upstream, and headers with a length above 16
      cut_passing_frame(side, 620, 20, 4);
      cut_passing_frame(side, 621, 20, 36);
      for (int cut = 4; cut < 8; cut++)
        cut_passing_frame(side, 621 + cut, 0, cut);
      foreach (passing_cut[i])
        cut_passing_frame(side, 640 + i, 12, passing_cut[i]);
      send_and_settle(side, directed_frame(NODE, side == SIDE_WEST ? 20 : 44, 1, 605, 2));
      send_and_settle(side, directed_frame(side == SIDE_WEST ? 4 : 5, side == SIDE_WEST ? 34 : 57, 0, 70, 3));
    end
    expect_register(REG_STATUS, 32'h0000_000C, 32'h0000_000F);

    // traffic after recovery
    send_and_settle(SIDE_WEST, directed_frame(NODE, 17, 1, 102, 8));
    send_and_settle(SIDE_WEST, directed_frame(4, 34, 2, 10, 16));
    send_and_settle(SIDE_EAST, directed_frame(5, 57, 2, 10, 16));
    drain();
    traffic_counters();
    expect_counter("CNT_DUPLICATE", REG_CNT_DUPLICATE, 0);
  endtask

  // Twelve long frames of one key are parked over both rings, and a header-only frame closes the gap in
  // front of them. The resync frame leaves the other ring after the given delay, timed so that the filter
  // judges it while the run is still going to the host, and it reuses the number of the parked frame at the
  // given position in the run. Its own release must still wait for the whole run.
  task automatic resync_during_run(int source, int position, realtime delay);
    send_and_settle(SIDE_WEST, directed_frame(NODE, source, 0, 299, 1));
    for (int s = 301; s <= 312; s++)
      send_ring(s % 2 ? SIDE_WEST : SIDE_EAST, directed_frame(NODE, source, 0, s, 16));
    settle(SIDE_WEST, 0.0);
    settle(SIDE_EAST, 1000.0);

    send_ring(SIDE_WEST, directed_frame(NODE, source, 0, 300, 0));
    #(delay * 1ns);
    send_ring(SIDE_EAST, directed_frame(NODE, source, 0, 300 + position, 0, 1'b1));
    settle(SIDE_EAST, 0.0);
    drain();
  endtask

  // A resync judged while a run of twelve long frames goes to the host restarts the window just below the
  // number of the run's frame at the given position. A frame from the other ring then reuses that number while
  // the run's frame is still being delivered. It lands behind a gap in the new window and must wait for the
  // frame that closes it, which comes after the run.
  task automatic reuse_after_resync(int source, int position, realtime resync_delay, realtime reuse_delay,
                                    int class_id = 0);
    int number = 300 + position;
    send_and_settle(SIDE_WEST, directed_frame(NODE, source, class_id, 299, 1));
    for (int s = 301; s <= 312; s++)
      send_ring(s % 2 ? SIDE_WEST : SIDE_EAST, directed_frame(NODE, source, class_id, s, 16));
    settle(SIDE_WEST, 0.0);
    settle(SIDE_EAST, 1000.0);

    send_ring(SIDE_WEST, directed_frame(NODE, source, class_id, 300, 0));
    #(resync_delay * 1ns);
    send_ring(SIDE_EAST, directed_frame(NODE, source, class_id, number - 2, 0, 1'b1));
    #((reuse_delay - resync_delay) * 1ns);
    send_ring(number % 2 ? SIDE_EAST : SIDE_WEST, directed_frame(NODE, source, class_id, number, 1));
    drain();
    send_and_settle(SIDE_WEST, directed_frame(NODE, source, class_id, number - 1, 0));
    drain();
  endtask

  // A resync judged early in a run of twelve long frames restarts the window at the number of the run's frame
  // at the given position. The next two numbers then come again as ordinary frames, from the given side, while
  // the run has still to send its own frames of those numbers. The new frames belong to the new window and must
  // follow the resync, after the whole run.
  task automatic numbers_after_resync(int source, int position, realtime delay, int reuse_side);
    int number = 300 + position;
    send_and_settle(SIDE_WEST, directed_frame(NODE, source, 0, 299, 1));
    for (int s = 301; s <= 312; s++)
      send_ring(s % 2 ? SIDE_WEST : SIDE_EAST, directed_frame(NODE, source, 0, s, 16));
    settle(SIDE_WEST, 0.0);
    settle(SIDE_EAST, 1000.0);

    send_ring(SIDE_WEST, directed_frame(NODE, source, 0, 300, 0));
    #(delay * 1ns);
    send_ring(SIDE_EAST, directed_frame(NODE, source, 0, number, 0, 1'b1));
    settle(SIDE_EAST, 300.0);
    send_ring(reuse_side, directed_frame(NODE, source, 0, number + 1, 0));
    send_ring(reuse_side, directed_frame(NODE, source, 0, number + 2, 1));
    drain();
  endtask

  // A resync frame to 700 restarts the window and the given numbers after it are judged, then the same resync
  // frame comes again from the other ring, as a replay after a wrap would bring it. The copy must be dropped,
  // and the three numbers after the last one given must follow on without a gap.
  task automatic resync_copy(int source, int numbers[$]);
    drb_frame first = directed_frame(NODE, source, 1, 700, 1, 1'b1);
    int last = 700;
    send_and_settle(SIDE_WEST, directed_frame(NODE, source, 1, 650, 1), 500.0);
    send_and_settle(SIDE_WEST, first, 500.0);
    foreach (numbers[i]) begin
      send_and_settle(i % 2 ? SIDE_WEST : SIDE_EAST, directed_frame(NODE, source, 1, numbers[i], 1), 500.0);
      if (numbers[i] > last)
        last = numbers[i];
    end
    send_and_settle(SIDE_EAST, first.copy(), 500.0);
    for (int s = last + 1; s <= last + 3; s++)
      send_and_settle(s % 2 ? SIDE_EAST : SIDE_WEST, directed_frame(NODE, source, 1, s, 1), 500.0);
    drain();
  endtask

  // A resync frame and the fifteen numbers after it reach the host from the west, all after the chip's last
  // heartbeat to the west, and the west link then fails. The west neighbor replays all sixteen round the ring,
  // so they come back from the east one wrap count up, the copy of the resync frame with E 16 past it. The
  // copy and the fifteen after it must be dropped, and the next new number follows without a gap.
  task automatic resync_copy_by_replay(int source);
    drb_frame replayed[$];
    int heartbeats;
    int count;
    int base;
    realtime waited;

    // HB_PERIOD at 1024 leaves room for all sixteen frames between two heartbeats to the west
    spi_write(REG_HB_PERIOD, 1024);
    #(12us);
    send_and_settle(SIDE_WEST, directed_frame(NODE, source, 1, 650, 1), 500.0);
    heartbeats = west.chip_heartbeats;
    while (west.chip_heartbeats == heartbeats)
      #(2ns);
    heartbeats = west.chip_heartbeats;
    count = west.chip_heartbeat_count;
    send_ring(SIDE_WEST, directed_frame(NODE, source, 1, 700, 1, 1'b1));
    for (int s = 701; s <= 715; s++)
      send_ring(SIDE_WEST, directed_frame(NODE, source, 1, s, 1));
    settle(SIDE_WEST, 1000.0);
    check_equal("heartbeats to the west while the resync frame and the fifteen after it were sent",
                west.chip_heartbeats - heartbeats, 0);

    // the west link fails before the next heartbeat retires them
    west.running = 1'b0;
    base = west.sent_since_chip_up - ((west.sent_since_chip_up - count) % 128 + 128) % 128;
    foreach (west.sent_log[i])
      if (west.sent_log[i].index >= base)
        replayed.push_back(west.sent_log[i]);
    check_equal("frames the west neighbor replays", replayed.size(), 16);
    if (replayed.size() > 0 && !(replayed[0].resync() && replayed[0].seq() == 700))
      fail($sformatf("first frame replayed by the west neighbor is %s, not the resync frame", replayed[0].text()));
    wait_pin("wrap_west", 1'b1, 3000.0, waited);
    model.wrap_west = 1'b1;
    wait_link_down(SIDE_WEST, 12000.0, "after the west link failed with a resync frame unretired");

    foreach (replayed[i]) begin
      drb_frame f = replayed[i].copy();
      f.wrap = replayed[i].wrap + 1;
      send_ring(SIDE_EAST, f);
    end
    send_ring(SIDE_EAST, directed_frame(NODE, source, 1, 716, 1));
    send_ring(SIDE_EAST, directed_frame(NODE, source, 1, 717, 2));
    settle(SIDE_EAST, 1000.0);

    west.running = 1'b1;
    west_recovers();
    spi_write(REG_HB_PERIOD, 128);
    drain();
  endtask

  // Where the filter keeps or forgets the resync frame R, one key each. All frames are resync 700 and the numbers
  // after it unless stated.
  task automatic resync_window_edges();
    drb_frame copy_source;
    drb_frame late[$];

    // A skip over a lost 702 moves E by the gap and the run together, to 716, so a copy of 700 is still dropped.
    copy_source = directed_frame(NODE, 27, 1, 700, 1, 1'b1);
    send_and_settle(SIDE_WEST, copy_source, 500.0);
    send_and_settle(SIDE_WEST, directed_frame(NODE, 27, 1, 701, 1), 500.0);
    for (int s = 703; s <= 715; s++)
      send_ring(SIDE_WEST, directed_frame(NODE, 27, 1, s, 1));
    model.age_key(27 * 4 + 1);
    settle(SIDE_WEST, 3000.0);
    send_and_settle(SIDE_EAST, copy_source.copy(), 500.0);
    send_and_settle(SIDE_EAST, directed_frame(NODE, 27, 1, 716, 1), 500.0);

    // 716 and 717 park, and 715 moves E to 718, 17 past R. R is forgotten and the frames up to 734 follow on.
    send_and_settle(SIDE_WEST, directed_frame(NODE, 28, 1, 700, 1, 1'b1), 500.0);
    for (int s = 701; s <= 714; s++)
      send_and_settle(s % 2 ? SIDE_EAST : SIDE_WEST, directed_frame(NODE, 28, 1, s, 1), 500.0);
    send_and_settle(SIDE_EAST, directed_frame(NODE, 28, 1, 716, 1), 500.0);
    send_and_settle(SIDE_EAST, directed_frame(NODE, 28, 1, 717, 1), 500.0);
    send_and_settle(SIDE_WEST, directed_frame(NODE, 28, 1, 715, 1), 500.0);
    for (int s = 718; s <= 734; s++)
      send_and_settle(s % 2 ? SIDE_EAST : SIDE_WEST, directed_frame(NODE, 28, 1, s, 1), 500.0);

    // A frame parked at d = 16 makes the filter forget R, so the same resync frame then restarts the window
    // after the parked frame is released.
    send_and_settle(SIDE_WEST, directed_frame(NODE, 29, 1, 700, 1, 1'b1), 500.0);
    send_and_settle(SIDE_WEST, directed_frame(NODE, 29, 1, 701, 1), 500.0);
    send_and_settle(SIDE_EAST, directed_frame(NODE, 29, 1, 718, 1), 500.0);
    send_and_settle(SIDE_WEST, directed_frame(NODE, 29, 1, 700, 2, 1'b1), 500.0);
    send_and_settle(SIDE_EAST, directed_frame(NODE, 29, 1, 701, 2), 500.0);

    // A copy that trails 20 direct frames is the known limit. It restarts the window and is delivered again with
    // the copies behind it, and the next direct frame restarts the window once more.
    copy_source = directed_frame(NODE, 26, 1, 700, 1, 1'b1);
    late.push_back(copy_source);
    send_and_settle(SIDE_WEST, copy_source, 500.0);
    for (int s = 701; s <= 720; s++) begin
      drb_frame f = directed_frame(NODE, 26, 1, s, 1);
      if (s <= 702)
        late.push_back(f);
      send_and_settle(SIDE_WEST, f, 500.0);
    end
    foreach (late[i]) begin
      drb_frame f = late[i].copy();
      f.wrap = 1;
      send_and_settle(SIDE_EAST, f, 500.0);
    end
    send_and_settle(SIDE_WEST, directed_frame(NODE, 26, 1, 721, 1), 500.0);
    drain();
  endtask

  // duplicate filter cases over both rings
  task automatic test_reorder();
    int delivered;

    standard_start();
    expect_two_idles(1);
    spi_write(REG_AGE_LIMIT, 2000);
    model.strict_host_order = 1'b1;

    // one key over both rings
    send_and_settle(SIDE_WEST, directed_frame(NODE, 5, 1, 100));
    send_and_settle(SIDE_EAST, directed_frame(NODE, 5, 1, 101));
    send_and_settle(SIDE_WEST, directed_frame(NODE, 5, 1, 103, 16));
    send_and_settle(SIDE_EAST, directed_frame(NODE, 5, 1, 104, 0));
    send_and_settle(SIDE_EAST, directed_frame(NODE, 5, 1, 103, 16));
    send_and_settle(SIDE_WEST, directed_frame(NODE, 5, 1, 101));
    send_and_settle(SIDE_WEST, directed_frame(NODE, 5, 1, 102, 7));
    send_and_settle(SIDE_EAST, directed_frame(NODE, 5, 1, 107));
    send_and_settle(SIDE_WEST, directed_frame(NODE, 5, 1, 130));
    send_and_settle(SIDE_EAST, directed_frame(NODE, 5, 1, 133));
    send_and_settle(SIDE_WEST, directed_frame(NODE, 5, 1, 20, 2, 1'b1));
    send_and_settle(SIDE_WEST, directed_frame(NODE, 5, 1, 21, 3));
    send_and_settle(SIDE_EAST, directed_frame(NODE, 5, 1, 21, 3));

    // broadcasts through the sequence wrap
    send_and_settle(SIDE_EAST, directed_frame(3, 6, 3, 4094, 1));
    send_and_settle(SIDE_WEST, directed_frame(3, 6, 3, 4095, 1));
    send_and_settle(SIDE_EAST, directed_frame(3, 6, 3, 0, 1));
    send_and_settle(SIDE_EAST, directed_frame(3, 6, 3, 1, 1));
    send_and_settle(SIDE_WEST, directed_frame(3, 6, 3, 3, 1));
    send_and_settle(SIDE_EAST, directed_frame(3, 6, 3, 2, 1));
    expect_counter("CNT_DUPLICATE", REG_CNT_DUPLICATE, model.filter.duplicates);
    expect_counter("CNT_HOST_OUT", REG_CNT_HOST_OUT, model.filter.delivered);

    // the 13th parked frame in one reorder buffer ages the oldest at once
    send_ring(SIDE_WEST, directed_frame(NODE, 7, 0, 0, 1));
    send_ring(SIDE_WEST, directed_frame(NODE, 8, 0, 0, 1));
    for (int s = 2; s <= 14; s++)
      send_ring(SIDE_WEST, directed_frame(NODE, 7, 0, s, 1));
    model.age_key(7 * 4 + 0);
    for (int s = 15; s <= 17; s++)
      send_ring(SIDE_WEST, directed_frame(NODE, 7, 0, s, 1));
    for (int s = 2; s <= 10; s++)
      send_ring(SIDE_WEST, directed_frame(NODE, 8, 0, s, 1));
    settle(SIDE_WEST, 3000.0);
    send_and_settle(SIDE_WEST, directed_frame(NODE, 8, 0, 1, 1));
    expect_counter("CNT_SKIP", REG_CNT_SKIP, 1);
    expect_irq(IRQ_SKIP, "skip");

    // several parked frames released by a frame far ahead, by a resync and by the frame that closes the gap
    send_and_settle(SIDE_WEST, directed_frame(NODE, 11, 2, 200));
    send_and_settle(SIDE_EAST, directed_frame(NODE, 11, 2, 202));
    send_and_settle(SIDE_WEST, directed_frame(NODE, 11, 2, 205, 0));
    send_and_settle(SIDE_EAST, directed_frame(NODE, 11, 2, 216, 5));
    send_and_settle(SIDE_WEST, directed_frame(NODE, 11, 2, 217, 1));
    send_and_settle(SIDE_EAST, directed_frame(NODE, 11, 2, 218));
    send_and_settle(SIDE_WEST, directed_frame(NODE, 11, 2, 220));
    send_and_settle(SIDE_EAST, directed_frame(NODE, 11, 2, 221));
    send_and_settle(SIDE_WEST, directed_frame(NODE, 11, 2, 223));
    send_and_settle(SIDE_EAST, directed_frame(NODE, 11, 2, 50, 2, 1'b1));
    for (int s = 52; s <= 67; s++)
      send_and_settle(s % 2 ? SIDE_WEST : SIDE_EAST, directed_frame(NODE, 11, 2, s, s % 4), 300.0);
    send_and_settle(SIDE_WEST, directed_frame(NODE, 11, 2, 51));
    send_and_settle(SIDE_EAST, directed_frame(NODE, 11, 2, 68));
    expect_counter("CNT_DUPLICATE", REG_CNT_DUPLICATE, model.filter.duplicates);
    expect_counter("CNT_HOST_OUT", REG_CNT_HOST_OUT, model.filter.delivered);

    // sparse parked frames released by a frame far ahead and by a resync
    send_and_settle(SIDE_WEST, directed_frame(NODE, 13, 1, 400));
    send_and_settle(SIDE_EAST, directed_frame(NODE, 13, 1, 403, 1));
    send_and_settle(SIDE_WEST, directed_frame(NODE, 13, 1, 406, 16));
    send_and_settle(SIDE_EAST, directed_frame(NODE, 13, 1, 410, 0));
    send_and_settle(SIDE_WEST, directed_frame(NODE, 13, 1, 417, 3));
    send_and_settle(SIDE_EAST, directed_frame(NODE, 13, 1, 440));
    send_and_settle(SIDE_WEST, directed_frame(NODE, 13, 1, 443, 0));
    send_and_settle(SIDE_EAST, directed_frame(NODE, 13, 1, 446, 5));
    send_and_settle(SIDE_WEST, directed_frame(NODE, 13, 1, 450, 1));
    send_and_settle(SIDE_EAST, directed_frame(NODE, 13, 1, 457, 16));
    send_and_settle(SIDE_WEST, directed_frame(NODE, 13, 1, 10, 2, 1'b1));

    // each closed gap releases its run up to the next gap
    send_and_settle(SIDE_EAST, directed_frame(NODE, 13, 1, 13, 1));
    send_and_settle(SIDE_WEST, directed_frame(NODE, 13, 1, 14, 0));
    send_and_settle(SIDE_EAST, directed_frame(NODE, 13, 1, 15, 16));
    send_and_settle(SIDE_WEST, directed_frame(NODE, 13, 1, 17, 2));
    send_and_settle(SIDE_EAST, directed_frame(NODE, 13, 1, 18, 0));
    send_and_settle(SIDE_WEST, directed_frame(NODE, 13, 1, 20, 4));
    send_and_settle(SIDE_EAST, directed_frame(NODE, 13, 1, 11, 1));
    send_and_settle(SIDE_WEST, directed_frame(NODE, 13, 1, 12, 3));
    send_and_settle(SIDE_EAST, directed_frame(NODE, 13, 1, 16, 0));
    send_and_settle(SIDE_WEST, directed_frame(NODE, 13, 1, 19, 1));
    send_and_settle(SIDE_EAST, directed_frame(NODE, 13, 1, 21, 2));
    expect_counter("CNT_DUPLICATE", REG_CNT_DUPLICATE, model.filter.duplicates);
    expect_counter("CNT_HOST_OUT", REG_CNT_HOST_OUT, model.filter.delivered);

    // A resync judged while a long run is released comes after the whole run. Each delay puts the verdict
    // in the middle of the release of the frame whose number the resync reuses.
    resync_during_run(27, 1, 280.0);
    resync_during_run(28, 4, 1525.0);
    resync_during_run(29, 8, 3185.0);
    expect_counter("CNT_HOST_OUT", REG_CNT_HOST_OUT, model.filter.delivered);

    // a gap skipped by age
    spi_write(REG_AGE_LIMIT, 10);
    send_and_settle(SIDE_EAST, directed_frame(NODE, 9, 2, 50));
    delivered = host.frames_received;
    send_ring(SIDE_EAST, directed_frame(NODE, 9, 2, 52));
    settle(SIDE_EAST, 1000.0);
    check_equal("frames delivered before AGE_LIMIT", host.frames_received, delivered);
    model.age_key(9 * 4 + 2);
    settle(SIDE_EAST, 6000.0);
    check_equal("frames delivered after AGE_LIMIT", host.frames_received, delivered + 1);
    send_and_settle(SIDE_EAST, directed_frame(NODE, 9, 2, 51));
    send_and_settle(SIDE_WEST, directed_frame(NODE, 9, 2, 53));

    drain();
    expect_counter("CNT_SKIP", REG_CNT_SKIP, model.filter.skips);
    expect_irq(IRQ_SKIP, "skip");
    expect_counter("CNT_DUPLICATE", REG_CNT_DUPLICATE, model.filter.duplicates);
    traffic_counters();
  endtask

  // resync frames that reuse the number of a parked frame not yet released
  task automatic test_resync_reuse();
    drb_frame copy_source;

    standard_start();
    expect_two_idles(1);
    spi_write(REG_AGE_LIMIT, 2000);
    model.strict_host_order = 1'b1;

    // Each delay puts the verdict in the release of a frame ahead of the one whose number the resync reuses.
    resync_during_run(32, 6, 280.0);
    resync_during_run(33, 12, 1525.0);
    resync_during_run(34, 11, 3185.0);
    // A repeated release broadcast can take the reused number only in a window of about 40 ns of reuse delay,
    // which moves with the release timing. The sweep steps through that window wherever it falls near 2510 ns.
    for (int step = 0; step < 61; step++)
      reuse_after_resync(37 + step % 27, 6, 1525.0, 2390.0 + 10.0 * step, step / 27);

    // a resync that reuses the number of a frame parked behind a gap, from the other ring and from the same one
    send_and_settle(SIDE_WEST, directed_frame(NODE, 35, 0, 499, 1));
    send_and_settle(SIDE_WEST, directed_frame(NODE, 35, 0, 502, 16));
    send_and_settle(SIDE_EAST, directed_frame(NODE, 35, 0, 505, 16));
    send_and_settle(SIDE_WEST, directed_frame(NODE, 35, 0, 505, 0, 1'b1));
    send_and_settle(SIDE_EAST, directed_frame(NODE, 36, 0, 499, 1));
    send_and_settle(SIDE_EAST, directed_frame(NODE, 36, 0, 502, 16));
    send_and_settle(SIDE_WEST, directed_frame(NODE, 36, 0, 505, 16));
    send_and_settle(SIDE_WEST, directed_frame(NODE, 36, 0, 505, 0, 1'b1));

    // ordinary frames after a resync that reuse numbers the run has still to send
    numbers_after_resync(30, 2, 280.0, SIDE_EAST);
    numbers_after_resync(31, 5, 280.0, SIDE_WEST);
    numbers_after_resync(26, 7, 1525.0, SIDE_EAST);

    // A second copy of a resync frame is dropped: at once from the other ring,
    // after three numbers with one of them parked, and after six.
    send_ring(SIDE_WEST, directed_frame(NODE, 20, 1, 650, 1));
    settle(SIDE_WEST, 500.0);
    copy_source = directed_frame(NODE, 20, 1, 700, 1, 1'b1);
    send_ring(SIDE_WEST, copy_source);
    send_ring(SIDE_EAST, copy_source.copy());
    settle(SIDE_EAST, 500.0);
    send_and_settle(SIDE_WEST, directed_frame(NODE, 20, 1, 701, 1), 500.0);
    resync_copy(21, '{701, 703, 702});
    resync_copy(22, '{701, 702, 703, 704, 705, 706});
    // Seven numbers on, a resync frame with the last resync number is taken for a copy, so it is dropped with the
    // two frames after it. Once E is 17 past R the same number restarts the window.
    send_and_settle(SIDE_WEST, directed_frame(NODE, 23, 1, 700, 1, 1'b1), 500.0);
    for (int s = 701; s <= 707; s++)
      send_and_settle(s % 2 ? SIDE_EAST : SIDE_WEST, directed_frame(NODE, 23, 1, s, 1), 500.0);
    for (int s = 700; s <= 702; s++)
      send_and_settle(s % 2 ? SIDE_EAST : SIDE_WEST, directed_frame(NODE, 23, 1, s, 2, s == 700), 500.0);
    send_and_settle(SIDE_WEST, directed_frame(NODE, 24, 1, 700, 1, 1'b1), 500.0);
    for (int s = 701; s <= 716; s++)
      send_and_settle(s % 2 ? SIDE_EAST : SIDE_WEST, directed_frame(NODE, 24, 1, s, 1), 500.0);
    for (int s = 700; s <= 702; s++)
      send_and_settle(s % 2 ? SIDE_EAST : SIDE_WEST, directed_frame(NODE, 24, 1, s, 2, s == 700), 500.0);
    expect_counter("CNT_DUPLICATE", REG_CNT_DUPLICATE, model.filter.duplicates);

    // a copy of a resync frame brought 16 numbers late by a replay across the failed link
    resync_copy_by_replay(25);
    expect_counter("CNT_DUPLICATE", REG_CNT_DUPLICATE, model.filter.duplicates);
    resync_window_edges();
    expect_counter("CNT_DUPLICATE", REG_CNT_DUPLICATE, model.filter.duplicates);

    drain();
    expect_counter("CNT_HOST_OUT", REG_CNT_HOST_OUT, model.filter.delivered);
  endtask

  // one receive clock 1% fast, passing traffic at line rate
  task automatic test_offset();
    west.half_period = 4.95;
    standard_start();
    mix_local = '{0, 0};
    mix_broadcast = '{0, 0};
    gap_min = '{2, 1};
    gap_max = '{2, 1};
    generate_ring = '{1'b1, 1'b1};
    #(200us);
    stop_traffic();
    drain();
    $display("IDLEs after frames on txa: one %0d, two %0d, more %0d", east.idle_histogram[1],
             east.idle_histogram[2], east.idle_histogram[3]);
    if (east.idle_histogram[1] == 0)
      fail("no trailing IDLE was dropped on txa");
    #(2us);
    heartbeat_check("after the offset run");
    traffic_counters();
  endtask

  // wait until the host has sent everything queued, then long enough for a new credit byte
  task automatic host_settle();
    while (host.busy())
      #(20ns);
    #(1us);
  endtask

  // With the transmit ports in reset the host fills the host-in queue down to a credit of 0, one word
  // at a time at the end. The single word that takes the credit byte from 1 to 0 leaves exactly 7 words
  // free, so 7 header-only frames sent without credit must be accepted and the 8th dropped.
  task automatic host_in_capacity_round(int round);
    int credit;
    int words = 0;
    int accepted = 0;
    bit dropped = 1'b0;
    bit credit_seen = 1'b0;
    drb_frame f;

    spi_write(REG_IRQ_MASK, 32'h7F & ~(32'h1 << IRQ_HIN_DROP));
    spi_write(REG_IRQ, 32'h7F);
    spi_write(REG_RESET, 32'h4);
    west.expect_quiet = 2;
    east.expect_quiet = 2;
    host_settle();

    // fill with credit
    credit = host.last_credit;
    while (credit >= 2) begin
      int length = (credit - 1) * 8 > 17 ? 16 : (credit - 1) * 8 - 1;
      send_host(host_frame(length));
      words += length + 1;
      host_settle();
      credit = host.last_credit;
    end
    while (credit == 1) begin
      send_host(host_frame(0));
      words++;
      host_settle();
      credit = host.last_credit;
    end

    // without credit, one header-only frame at a time
    for (int i = 0; i < 9 && !dropped; i++) begin
      f = host_frame(0);
      f.origin = 2;
      host.push_forced(f);
      host_settle();
      if (host.last_credit != 0)
        credit_seen = 1'b1;
      if (fault_irq === 1'b1) begin
        dropped = 1'b1;
        host_dropped++;
      end else begin
        model.offer_host(f, STREAM_HOST);
        accepted++;
        words++;
      end
    end
    $display("capacity round %0d: %0d words with credit, %0d header-only frames accepted without credit",
             round, words - accepted, accepted);
    check_equal("header-only frames accepted with 7 words free", accepted, 7);
    if (!dropped)
      fail("no frame dropped with the host-in queue full");
    if (credit_seen)
      fail("credit byte not 0 with the host-in queue full");
    expect_irq(IRQ_HIN_DROP, "hin_drop");
    spi_write(REG_IRQ_MASK, 0);

    west.expect_quiet = 0;
    east.expect_quiet = 0;
    spi_write(REG_RESET, 0);
    drain();

    // an odd number of words in between moves the read position to the other parity
    send_host(host_frame(words % 2 ? 1 : 0));
    drain();
  endtask

  // host held off by the credit byte, and a frame sent without credit
  task automatic test_credit();
    drb_frame f;
    int stalled_for;
    realtime start;

    standard_start();
    #(1us);
    check_equal("credit byte at idle", host.last_credit, 32);

    // ring A 60% busy with passing frames, host at its full rate
    mix_local = '{0, 0};
    mix_broadcast = '{0, 0};
    gap_min = '{30, 1};
    gap_max = '{70, 1};
    generate_ring[SIDE_WEST] = 1'b1;
    generate_host = 1'b1;
    length_min = 16;
    #(25us);
    generate_host = 1'b0;
    $display("lowest credit %0d, host waited at %0d edges", host.credit_min, host.credit_waits);
    if (host.credit_min > 2 || host.credit_waits == 0)
      fail("the host was never held off by the credit byte");
    generate_ring[SIDE_WEST] = 1'b0;
    drain();
    check_equal("credit byte after the backlog drained", host.last_credit, 32);

    // transmit ports held in reset fill the host-in queue
    spi_write(REG_RESET, 32'h4);
    #(1us);
    west.expect_quiet = 2;
    east.expect_quiet = 2;
    stalled_for = 0;
    start = $realtime;
    while (stalled_for < 20 && $realtime - start < 40000.0) begin
      #(100ns);
      if (host.busy())
        stalled_for = 0;
      else if (host.space_words() >= 1)
        send_host(host_frame(rng.range(0, host.space_words() > 16 ? 16 : host.space_words() - 1)));
      else
        stalled_for++;
    end
    send_host(host_frame(0));
    #(2us);
    $display("host stalled at credit %0d with %0d frames waiting, %0d sent", host.last_credit,
             host.send_queue.size(), host.frames_sent);
    if (stalled_for < 20 || host.send_queue.size() == 0)
      fail("the host was not held off with the transmit ports in reset");

    // without credit: dropped whole and counted
    f = host_frame(16);
    f.origin = 2;
    host.push_forced(f);
    host_dropped++;
    #(3us);
    expect_counter("CNT_HIN_DROP", REG_CNT_HIN_DROP, 1);
    expect_irq(IRQ_HIN_DROP, "hin_drop");

    west.expect_quiet = 0;
    east.expect_quiet = 0;
    spi_write(REG_RESET, 32'h0);
    drain();
    check_equal("credit byte after release", host.last_credit, 32);

    // the host spends each credit byte in full, with its frames held behind the transmit reset
    for (int round = 0; round < 4; round++) begin
      spi_write(REG_RESET, 32'h4);
      west.expect_quiet = 2;
      east.expect_quiet = 2;
      send_host(host_frame(round));
      forever begin
        while (host.busy())
          #(20ns);
        #(1us);
        if (host.space_words() < 1)
          break;
        send_host(host_frame(host.space_words() > 16 ? 16 : host.space_words() - 1));
      end
      west.expect_quiet = 0;
      east.expect_quiet = 0;
      spi_write(REG_RESET, 0);
      drain();
    end
    expect_counter("CNT_HIN_DROP", REG_CNT_HIN_DROP, 1);

    // the host-in queue holds 256 words, full at two read positions of opposite parity
    for (int round = 0; round < 2; round++)
      host_in_capacity_round(round);
    expect_counter("CNT_HIN_DROP", REG_CNT_HIN_DROP, 3);

    // host frames on ring B
    spi_write(REG_CONFIG, NODE | 32'h40);
    model.host_ring = 1'b1;
    for (int i = 0; i < 5; i++)
      send_host(host_frame(i * 3));
    drain();
    traffic_counters();
    expect_counter("CNT_HIN_DROP", REG_CNT_HIN_DROP, 3);
  endtask

  // MBIST entered with traffic running
  task automatic test_mbist();
    bit [31:0] data;
    realtime start;
    realtime waited;
    int rx_west_before;
    int rx_east_before;

    standard_start();
    send_and_settle(SIDE_WEST, directed_frame(NODE, 18, 0, 100));
    send_and_settle(SIDE_WEST, directed_frame(NODE, 18, 0, 101));
    send_and_settle(SIDE_WEST, directed_frame(NODE, 18, 0, 102));
    mix_local = '{30, 30};
    mix_broadcast = '{10, 10};
    gap_min = '{1, 1};
    gap_max = '{20, 20};
    generate_ring = '{1'b1, 1'b1};
    generate_host = 1'b1;
    #(5us);

    // long local frames fill hout, so both reorder engines stall in mid-frame as MBIST starts
    for (int i = 0; i < 16; i++) begin
      drb_frame west_frame = directed_frame(NODE, 29, 0, i, 16);
      drb_frame east_frame = directed_frame(NODE, 53, 0, i, 16);
      west_frame.gap = 1;
      east_frame.gap = 1;
      send_ring(SIDE_WEST, west_frame);
      send_ring(SIDE_EAST, east_frame);
    end
    #(8us);

    start = $realtime;
    model.turn_alternative = 1'b1;
    model.replay_tolerant = 1'b1;
    model.bad_tolerated = '{1, 1, 1};
    west.tolerant = 1'b1;
    east.tolerant = 1'b1;
    spi_write(REG_MBIST_CTRL, 1);
    stop_traffic();
    spi_read(REG_STATUS, data);
    if (!data[ST_MBIST_BUSY])
      fail($sformatf("STATUS 0x%03h does not show mbist_busy", data));
    spi_write(REG_MBIST_CTRL, 1);
    #(5us);
    if (wrap_west !== 1'b1 || wrap_east !== 1'b1)
      fail("both sides must wrap while the link domains are held for MBIST");
    if (hout_clk !== 1'b0 || hout_valid !== 1'b0)
      fail("hout_clk or hout_valid not low during MBIST");

    do begin
      #(20us);
      spi_read(REG_STATUS, data);
    end while (!data[ST_MBIST_DONE] && $realtime - start < 400000.0);
    waited = $realtime - start;
    if (!data[ST_MBIST_DONE])
      fail("MBIST did not finish");
    if (data[ST_MBIST_BUSY] || !data[ST_MBIST_PASS])
      fail($sformatf("STATUS 0x%03h after MBIST, expected done and pass", data));

    spi_read(REG_MBIST_RESULT, data);
    $display("FIGURE mbist_cycles %0d", data[31:16]);
    check_equal("MBIST_RESULT fail flags", data[6:0], 0);
    check_range("MBIST cycles", data[31:16], 1000, 20000);
    check_range("MBIST time in core cycles", longint'(waited / core_period), data[31:16], data[31:16] + 8000);
    for (int m = 0; m < 7; m++)
      expect_register(REG_MBIST_ADDR0 + 7'(m), 0, 32'h0000_03FF);
    expect_register(REG_MBIST_CTRL, 0);
    expect_irq(IRQ_MBIST_DONE, "mbist_done");
    expect_register(REG_CONFIG, NODE);
    expect_register(REG_HB_PERIOD, 128);
    expect_register(REG_TICK_DIV, 27);

    // every queue starts empty and the table is clear
    resume_after_mbist();
    rx_west_before = west.sent_total;
    rx_east_before = east.sent_total;
    expect_counter_range("CNT_HOST_OUT kept over MBIST", REG_CNT_HOST_OUT, 3, model.filter.delivered + 1000);

    send_and_settle(SIDE_WEST, directed_frame(NODE, 18, 0, 50));
    generate_ring = '{1'b1, 1'b1};
    generate_host = 1'b1;
    #(10us);
    stop_traffic();
    drain();
    expect_counter_range("CNT_RX_WEST", REG_CNT_RX_WEST, rx_west_before, west.sent_total);
    expect_counter_range("CNT_RX_EAST", REG_CNT_RX_EAST, rx_east_before, east.sent_total);

    // the second MBIST makes what is still awaited optional, so the first one's traffic is judged here
    if (pending_all() > 0 || model.unmatched.size() > 0)
      fail($sformatf("%0d frames missing and %0d unexpected after the first MBIST", pending_all(),
                     model.unmatched.size()));
    mbist_during_delivery(30, 4500.0);
    mbist_during_delivery(31, 4750.0);
    mbist_stuck_cells();
  endtask

  // From this fourth MBIST on, the run's plusargs give ring A's retransmit macro (macro 3) a bit 0 stuck
  // at 1 at address 0xB4 and at 0 at 0x21. The March order reads the solid background's zeros first, so
  // 0xB4 is the first failing address, on port A. Only macro 3 fails, and traffic resumes as after any MBIST.
  task automatic mbist_stuck_cells();
    bit [31:0] data;
    realtime start;
    int frames_before;

    stop_traffic();
    drain();
    start = $realtime;
    spi_write(REG_MBIST_CTRL, 1);
    do begin
      #(20us);
      spi_read(REG_STATUS, data);
    end while (!data[ST_MBIST_DONE] && $realtime - start < 400000.0);
    if (data[ST_MBIST_BUSY] || !data[ST_MBIST_DONE] || data[ST_MBIST_PASS])
      fail($sformatf("STATUS 0x%03h after MBIST with stuck cells, expected done and not pass", data));
    expect_register(REG_MBIST_RESULT, 32'h0000_0008, 32'h0000_007F);
    for (int m = 0; m < 7; m++)
      expect_register(REG_MBIST_ADDR0 + 7'(m), m == 3 ? 32'h0000_01B4 : 0, 32'h0000_03FF);
    expect_irq(IRQ_MBIST_DONE, "mbist_done");

    resume_after_mbist();
    frames_before = host.frames_received;
    for (int i = 0; i < 4; i++) begin
      send_ring(SIDE_WEST, directed_frame(NODE, 40, 2, i, 16));
      send_ring(SIDE_EAST, directed_frame(NODE, 41, 2, i, 16));
    end
    drain();
    check_equal("frames delivered after MBIST with stuck cells", host.frames_received - frames_before, 8);
  endtask

  // MBIST lands while ring A's engine delivers a run of twelve long frames back to back, the given time
  // after the frame that closes the gap in front of them is handed to the west neighbor. Two such cuts
  // half a frame apart make sure that one of them leaves payload rows of its frame unread.
  task automatic mbist_during_delivery(int source, realtime cut_ns);
    bit [31:0] data;
    realtime start;
    int bytes_before;
    int frames_before;

    spi_write(REG_AGE_LIMIT, 2000);
    send_and_settle(SIDE_WEST, directed_frame(NODE, source, 1, 0, 1));
    for (int s = 2; s <= 13; s++)
      send_ring(SIDE_WEST, directed_frame(NODE, source, 1, s, 16));
    settle(SIDE_WEST, 1000.0);

    // frames in flight may be lost to MBIST
    model.turn_alternative = 1'b1;
    model.replay_tolerant = 1'b1;
    tolerate(1);

    // MBIST starts about 4150 ns after its SPI write begins, so the write begins that long before the cut
    send_ring(SIDE_WEST, directed_frame(NODE, source, 1, 1, 0));
    #((cut_ns - 4150.0) * 1ns);
    start = $realtime;
    spi_write(REG_MBIST_CTRL, 1);
    #(1us);
    if (hout_clk !== 1'b0 || hout_valid !== 1'b0)
      fail("hout_clk or hout_valid not low during MBIST");
    bytes_before = host.valid_bytes;

    do begin
      #(20us);
      spi_read(REG_STATUS, data);
    end while (!data[ST_MBIST_DONE] && $realtime - start < 400000.0);
    if (data[ST_MBIST_BUSY] || !data[ST_MBIST_DONE] || !data[ST_MBIST_PASS])
      fail($sformatf("STATUS 0x%03h after MBIST, expected done and pass", data));
    expect_register(REG_MBIST_RESULT, 0, 32'h0000_007F);

    // nothing reaches the host until new frames are judged
    resume_after_mbist();
    #(3us);
    check_equal("hout bytes with valid 1 after the cut delivery", host.valid_bytes, bytes_before);

    // later frames from both rings arrive whole and in order
    frames_before = host.frames_received;
    for (int i = 0; i < 4; i++) begin
      send_ring(SIDE_WEST, directed_frame(NODE, source, 1, 100 + i, 16));
      send_ring(SIDE_EAST, directed_frame(NODE, source + 24, 1, 100 + i, 16));
    end
    drain();
    check_equal("frames delivered after the cut delivery", host.frames_received - frames_before, 8);
    if (pending_all() > 0 || model.unmatched.size() > 0)
      fail($sformatf("%0d frames missing and %0d unexpected after the cut delivery", pending_all(),
                     model.unmatched.size()));
  endtask

  // frames sent inside a reset window may be lost, everything else must arrive
  task automatic tolerate(bit on);
    model.bad_tolerated = on ? '{1, 1, 1} : '{0, 0, 0};
    west.tolerant = on;
    east.tolerant = on;
  endtask

  // After MBIST every queue is empty, so frames in flight are optional and the links come up again
  task automatic resume_after_mbist();
    model.make_all_optional();
    model.filter.clear();
    wait_links_up();
    #(2us);
    model.turn_alternative = 1'b0;
    model.replay_tolerant = 1'b0;
    tolerate(0);
    spi_write(REG_IRQ, 32'h7F);
  endtask

  task automatic receive_reset(int side);
    realtime start;
    realtime release_time;
    realtime waited;
    string wrap_name = side == SIDE_WEST ? "wrap_west" : "wrap_east";

    tolerate(1);
    start = $realtime;
    spi_write(REG_RESET, side == SIDE_WEST ? 32'h1 : 32'h2);
    wait_pin(wrap_name, 1'b1, 3000.0, waited);
    #(3us);
    spi_write(REG_RESET, 0);
    release_time = $realtime;
    wait_pin(wrap_name, 1'b0, 20000.0, waited);
    model.make_optional(start - 2000.0, $realtime + 500.0, 1, 0, 1);
    #(1us);
    tolerate(0);
    $display("%s receive reset from %0.0f ns, released %0.0f ns, up again %0.0f ns later",
             side == SIDE_WEST ? "west" : "east", start, release_time, waited);
  endtask

  // The chip is reset in mid traffic, long after both neighbors' RESTARTs were answered, once each neighbor has
  // applied a count of 18 or more. Their receivers stay up through the reset, so the chip must send LINK_DOWN on
  // each link before any heartbeat. Each neighbor then comes up again, sends RESTART and restarts its sent count
  // there, and every heartbeat that it applies is checked against that count. Only passing frames run, so that the
  // duplicate filter plays no part.
  task automatic chip_reset_in_traffic(realtime low_ns);
    realtime start;
    realtime released;

    mix_local = '{0, 0};
    mix_broadcast = '{0, 0};
    length_max = 4;
    generate_ring = '{1'b1, 1'b1};
    start = $realtime;
    while (!(west.applied_count >= 18 && east.applied_count >= 18) && $realtime - start < 30000.0)
      #(100ns);
    if (!(west.receiver_up && west.answered && west.applied_count >= 18))
      fail($sformatf("west neighbor not up with 18 frames applied before the chip reset (%0d applied)",
                     west.applied_count));
    if (!(east.receiver_up && east.answered && east.applied_count >= 18))
      fail($sformatf("east neighbor not up with 18 frames applied before the chip reset (%0d applied)",
                     east.applied_count));

    tolerate(1);
    model.wrap_west = 1'b1;
    model.wrap_east = 1'b1;
    start = $realtime;
    $display("chip reset for %0.0f ns at %0.0f ns, counts %0d and %0d applied by the west and east neighbors", low_ns,
             start, west.applied_count, east.applied_count);
    rst_n = 1'b0;
    west.chip_reset();
    east.chip_reset();
    model.filter.clear();
    model.filter.delivered = 0;
    #(low_ns * 1ns);
    rst_n = 1'b1;
    released = $realtime;
    west.chip_released();
    east.chip_released();
    host.restart_receiver();
    host.last_credit = 0;
    configure(NODE);
    wait_links_up();
    wait_neighbors_answered();
    model.make_optional(start - 3000.0, $realtime + 1000.0, 1, 0, 0);
    if (west.link_down_awaited)
      fail("no LINK_DOWN to the west after the chip reset");
    if (east.link_down_awaited)
      fail("no LINK_DOWN to the east after the chip reset");
    $display("first LINK_DOWN to the west %0.0f ns and to the east %0.0f ns after the release, up %0.0f and %0.0f ns after it",
             west.first_link_down_ns - released, east.first_link_down_ns - released, west.came_up_ns - released,
             east.came_up_ns - released);
    #(2us);
    tolerate(0);

    #(4us);
    generate_ring = '{1'b0, 1'b0};
    drain();
    heartbeat_check($sformatf("after a chip reset of %0.0f ns in mid traffic", low_ns));
    length_max = 16;
    mix_local = '{40, 40};
    mix_broadcast = '{10, 10};
  endtask

  task automatic test_resets();
    realtime start;
    drb_frame f;
    int hout_activity;
    int nonzero_credit;

    standard_start();
    model.turn_alternative = 1'b1;
    model.replay_tolerant = 1'b1;
    seq_step = 20;
    mix_local = '{40, 40};
    mix_broadcast = '{10, 10};
    gap_min = '{1, 1};
    gap_max = '{6, 6};
    generate_ring = '{1'b1, 1'b1};
    generate_host = 1'b1;
    #(4us);

    // each receive domain alone
    receive_reset(SIDE_WEST);
    #(3us);
    receive_reset(SIDE_EAST);
    #(3us);

    // both transmit ports, queued frames wait
    tolerate(1);
    start = $realtime;
    $display("transmit reset from %0.0f ns", start);
    spi_write(REG_RESET, 32'h4);
    #(1us);
    west.expect_quiet = 2;
    east.expect_quiet = 2;
    #(3us);
    west.expect_quiet = 0;
    east.expect_quiet = 0;
    spi_write(REG_RESET, 0);
    model.make_optional(start - 3000.0, $realtime + 500.0, 1, 0, 1);
    model.make_optional(start - 15000.0, start + 4300.0, 0, 1, 0);
    #(1us);
    tolerate(0);
    #(3us);

    // Frames that reached a full receive FIFO during the reset still count, so the heartbeats match once the rings
    // have been quiet for a few heartbeat periods.
    generate_ring = '{1'b0, 1'b0};
    settle(SIDE_WEST, 0.0);
    settle(SIDE_EAST, 4000.0);
    heartbeat_check("after the transmit reset");
    generate_ring = '{1'b1, 1'b1};

    // host-in: a partial frame is discarded and bytes are ignored in reset
    start = $realtime;
    while (!(host.frame_bytes.size() > 8 && host.frame_bytes.size() < 40) && $realtime - start < 20000.0)
      #(10ns);
    if (host.frame_bytes.size() == 0)
      fail("no host frame in progress for the host-in reset");
    host.pause = 1'b1;
    f = host.current;
    $display("host frame %s paused with %0d bytes left", f.text(), host.frame_bytes.size());
    #(2us);
    $display("host-in reset from %0.0f ns", $realtime);
    start = $realtime;
    spi_write(REG_RESET, 32'h8);
    host.abandon();

    // the reset empties the host-in queue, whole frames included
    model.make_optional(start - 20000.0, $realtime, 0, 1, 0);
    #(1us);
    nonzero_credit = host.nonzero_credit_bytes;
    f = host_frame(4);
    host.push_forced(f);
    host.last_credit = 0;
    host.pause = 1'b0;
    #(2us);
    host.pause = 1'b1;
    if (host.nonzero_credit_bytes != nonzero_credit)
      fail("credit byte not 0 while the host-in domain is in reset");
    host.last_credit = 0;
    spi_write(REG_RESET, 0);
    host.pause = 1'b0;
    #(4us);
    expect_counter("CNT_HIN_DROP", REG_CNT_HIN_DROP, 0);

    // host-out: the frame in delivery is dropped, delivery resumes
    host.pause = 1'b1;
    start = $realtime;
    $display("host-out reset from %0.0f ns", start);
    spi_write(REG_RESET, 32'h10);
    #(500ns);
    hout_activity = 0;
    for (int i = 0; i < 400; i++) begin
      #(2.5ns);
      if (hout_clk !== 1'b0 || hout_valid !== 1'b0 || hout_data !== 8'h00)
        hout_activity++;
    end
    if (hout_activity > 0)
      fail("hout_clk, hout_valid or hout_data not 0 while the host-out domain is in reset");
    host.restart_receiver();
    #(2us);
    spi_write(REG_RESET, 0);
    model.make_optional(start - 5000.0, $realtime + 500.0, 0, 0, 1);
    host.last_credit = 0;
    host.pause = 1'b0;
    #(5us);

    // chip reset with the rings running and the host idle
    stop_traffic();
    drain();
    chip_reset_in_traffic(500.0);
    chip_reset_in_traffic(1500.0);

    // chip reset with every domain held, then the first SPI access right after
    stop_traffic();
    host.pause = 1'b1;
    settle(SIDE_WEST, 0.0);
    settle(SIDE_EAST, 0.0);
    tolerate(1);
    spi_write(REG_RESET, 32'h1F);
    $display("chip reset at %0.0f ns with every domain held by RESET", $realtime);
    rst_n = 1'b0;
    west.chip_reset();
    east.chip_reset();
    model.make_all_optional();
    model.filter.clear();
    model.filter.delivered = 0;
    host.abandon();
    host.send_queue.delete();
    #(200ns);
    host_base = host.frames_sent;
    host_dropped = 0;

    // The host-in domain leaves reset two hin_clk edges after rst_n rises. With a rising edge first, a stray
    // byte at the second edge must be ignored, and a header-only frame from the fourth edge on taken whole.
    @(negedge hin_clk);
    #(5ns);
    rst_n = 1'b1;
    west.chip_released();
    east.chip_released();
    f = host_frame(0);
    f.origin = 2;
    host.push_edges('{9'h1C3, 9'h000, {1'b1, f.words[0][31:24]}, {1'b1, f.words[0][23:16]},
                      {1'b1, f.words[0][15:8]}, {1'b1, f.words[0][7:0]}}, f);
    model.offer_host(f, STREAM_HOST);
    expect_register(REG_ID, 32'hD4B0_0001);
    expect_register(REG_CONFIG, 0);
    host.restart_receiver();
    host.last_credit = 0;
    host.pause = 1'b0;
    configure(NODE);
    wait_links_up();
    wait_neighbors_answered();
    #(2us);
    tolerate(0);
    model.turn_alternative = 1'b0;
    model.replay_tolerant = 1'b0;
    generate_ring = '{1'b1, 1'b1};
    generate_host = 1'b1;
    #(10us);
    stop_traffic();
    drain();
    heartbeat_check("after the chip reset with every domain held");
    traffic_counters();
  endtask

  // link failure, wrap, replay, turning, recovery
  task automatic wait_heartbeat_sent(int side);
    realtime start = $realtime;
    if (side == SIDE_WEST) begin
      while (west.last_heartbeat_ns <= start)
        #(10ns);
    end else begin
      while (east.last_heartbeat_ns <= start)
        #(10ns);
    end
  endtask

  // Frames that left on the side after it wrapped already have their replay expected.
  task automatic expect_replays(int side, int retired);
    drb_frame unretired[$];
    drb_frame replay_due[$];
    realtime wrapped = side == SIDE_WEST ? west_wrapped_ns : east_wrapped_ns;
    int held = 0;
    if (side == SIDE_WEST) begin
      foreach (west.rx_log[i])
        if (west.rx_log[i].index >= retired && west.rx_log[i].crc_mode == CRC_GOOD)
          unretired.push_back(west.rx_log[i]);
    end else begin
      foreach (east.rx_log[i])
        if (east.rx_log[i].index >= retired && east.rx_log[i].crc_mode == CRC_GOOD)
          unretired.push_back(east.rx_log[i]);
    end

    // unretired frames whose places were taken again before the wrap count as lost at the wrap
    foreach (unretired[i])
      if (sof_on_txb(unretired[i]) - 8.0 < wrapped)
        held++;
    if (held > 16)
      lost_at_wrap[side] += held - 16;
    for (int i = 16; i < held; i++)
      void'(unretired.pop_front());
    foreach (unretired[i]) begin
      bit deferred = 1'b0;
      foreach (model.deferred[j])
        if (model.deferred[j] == unretired[i])
          deferred = 1'b1;
      if (!deferred)
        replay_due.push_back(unretired[i]);
    end
    unretired = replay_due;
    foreach (unretired[i]) begin
      drb_frame f = unretired[i].copy();
      f.wrap = unretired[i].wrap;
      model.expect_replay(f, side == SIDE_WEST ? PORT_TXA : PORT_TXB, f.wrap + 1, unretired[i]);
    end
    expected_replays += unretired.size();
    $display("%0d frames to replay from the %s side", unretired.size(), side == SIDE_WEST ? "west" : "east");
  endtask

  // Replays that the model counts as lost on both sides, and the part of them already read from IRQ. Frames
  // lost at a wrap are counted by the chip but were never expected in CNT_REPLAY.
  int lost_cleared = 0;
  int lost_at_wrap[2] = '{0, 0};

  function automatic int replays_lost();
    return model.replays_lost(PORT_TXB) + model.replays_lost(PORT_TXA);
  endfunction

  // Both loss counters match the model, and IRQ.replay_lost is set exactly when a loss came since it was cleared.
  task automatic replay_loss_check(string what);
    bit [31:0] data;
    int lost_west = model.replays_lost(PORT_TXB) + lost_at_wrap[SIDE_WEST];
    int lost_east = model.replays_lost(PORT_TXA) + lost_at_wrap[SIDE_EAST];
    expect_counter($sformatf("CNT_LOST_WEST %s", what), REG_CNT_LOST_WEST, lost_west);
    expect_counter($sformatf("CNT_LOST_EAST %s", what), REG_CNT_LOST_EAST, lost_east);
    spi_read(REG_IRQ, data);
    check_equal($sformatf("IRQ.replay_lost %s", what), data[IRQ_REPLAY_LOST], lost_west + lost_east > lost_cleared);
    if (data[IRQ_REPLAY_LOST])
      spi_write(REG_IRQ, 32'h1 << IRQ_REPLAY_LOST);
    lost_cleared = lost_west + lost_east;
  endtask

  task automatic wait_link_down(int side, realtime limit, string what);
    realtime start = $realtime;
    int link_downs = side == SIDE_WEST ? west.chip_link_downs : east.chip_link_downs;
    while ((side == SIDE_WEST ? west.chip_link_downs : east.chip_link_downs) == link_downs
           && $realtime - start < limit)
      #(20ns);
    if ((side == SIDE_WEST ? west.chip_link_downs : east.chip_link_downs) == link_downs)
      fail($sformatf("no LINK_DOWN sent to the %s within %0.0f ns %s", side == SIDE_WEST ? "west" : "east",
                     limit, what));
  endtask

  // the first heartbeat that arrives with activity ends a fault of the chip's own
  task automatic fault_ends(int side);
    wait_heartbeat_sent(side);
    $display("%0.0f ns: first heartbeat from the %s after the fault", $realtime, side == SIDE_WEST ? "west" : "east");
    #(300ns);
    if (side == SIDE_WEST)
      west.link_down_forbidden = 1'b1;
    else
      east.link_down_forbidden = 1'b1;
  endtask

  // West heartbeats resume 1 us after its clock and the wrap must lift
  task automatic west_recovers();
    realtime waited;
    #(1us);
    west.heartbeat_enable = 1'b1;
    fault_ends(SIDE_WEST);
    wait_pin("wrap_west", 1'b0, 20000.0, waited);
    model.wrap_west = 1'b0;
    west.link_down_forbidden = 1'b0;
  endtask

  // One key keeps arriving back to back from the east while the west link dies with frames of that key
  // unretired. On txa the key must come in sequence, recovered frames first, and a destination filter that
  // expects the first unretired frame must deliver every frame of the key.
  task automatic replay_ahead_of_turn();
    localparam int KEY_SOURCE = 58;
    localparam int KEY_CLASS = 1;
    localparam int FIRST_SEQ = 300;
    localparam int BEFORE = 8;
    localparam int BURST = 20;
    realtime waited;
    int retired;
    int east_logged;
    int last_seq = -1;
    drb_frame key_frames[$];
    drb_frame start;
    drb_frame delivered[$];
    drb_filter_model destination = new();

    wait_heartbeat_sent(SIDE_WEST);
    west.heartbeat_enable = 1'b0;
    retired = west.last_heartbeat_sent;
    east_logged = east.rx_log.size();
    for (int i = 0; i < BEFORE + BURST; i++) begin
      drb_frame f = directed_frame(4, KEY_SOURCE, KEY_CLASS, FIRST_SEQ + i, 3);
      f.gap = 1;
      key_frames.push_back(f);
    end
    for (int i = 0; i < BEFORE; i++)
      send_ring(SIDE_EAST, key_frames[i]);
    settle(SIDE_EAST, 500.0);

    // the west receive clock stops 600 ns into the burst
    for (int i = BEFORE; i < BEFORE + BURST; i++)
      send_ring(SIDE_EAST, key_frames[i]);
    #(600ns);
    west.running = 1'b0;
    wait_pin("wrap_west", 1'b1, 3000.0, waited);
    model.wrap_west = 1'b1;
    settle(SIDE_EAST, 1500.0);
    expect_replays(SIDE_WEST, retired);
    drain(10000.0);

    // order of the key on txa, and what a destination that expects the first unretired frame delivers
    start = directed_frame(4, KEY_SOURCE, KEY_CLASS, FIRST_SEQ - 1, 0);
    destination.judge(start, delivered);
    for (int i = east_logged; i < east.rx_log.size(); i++) begin
      drb_frame got = east.rx_log[i];
      if (got.src() != KEY_SOURCE || got.class_id() != KEY_CLASS || got.seq() < FIRST_SEQ
          || got.seq() >= FIRST_SEQ + BEFORE + BURST)
        continue;
      if (got.seq() <= last_seq)
        fail($sformatf("txa: frame %s of the key after sequence %0d", got.text(), last_seq));
      last_seq = got.seq();
      destination.judge(got, delivered);
    end
    for (int i = 0; i < BEFORE + BURST; i++) begin
      bit found = 1'b0;
      foreach (delivered[j])
        if (delivered[j].seq() == FIRST_SEQ + i)
          found = 1'b1;
      if (!found)
        fail($sformatf("sequence %0d of the key not delivered by a destination on ring A", FIRST_SEQ + i));
    end
    $display("%0d of %0d frames of the key delivered in order after the wrap", delivered.size() - 1,
             BEFORE + BURST);

    west.running = 1'b1;
    west_recovers();
    expect_counter("CNT_REPLAY", REG_CNT_REPLAY, expected_replays + model.deferred_replays - replays_lost());
  endtask

  // The west neighbor, as a Roseroot would, replays every frame that the chip's last heartbeat before the
  // fault left unretired. Its replay goes onto ring B with the next wrap count and comes round to the chip's
  // east side, so the east neighbor sends it here. The frames were offered to the model when first sent.
  function automatic void west_neighbor_replays(int count);
    int base = west.sent_since_chip_up - ((west.sent_since_chip_up - count) % 128 + 128) % 128;
    int replayed = 0;
    foreach (west.sent_log[i]) begin
      if (west.sent_log[i].index >= base) begin
        drb_frame f = west.sent_log[i].copy();
        f.wrap = west.sent_log[i].wrap + 1;
        east.push_frame(f);
        replayed++;
      end
    end
    $display("%0.0f ns: west neighbor replays %0d frames from heartbeat count %0d", $realtime, replayed, count);
  endfunction

  task automatic west_errors_after(string what);
    bit [31:0] data;
    spi_read(REG_CNT_ERR_WEST, data);
    check_range(what, data, expected_errors[SIDE_WEST], expected_errors[SIDE_WEST] + 1);
    expected_errors[SIDE_WEST] = data;
  endtask

  // A stray SOF between frames, then loss of activity in the frame that the next heartbeat finds on the link.
  // The frame starts 60 ns before that heartbeat arrives, so the chip sent the heartbeat before the frame's SOF
  // reached it. The heartbeat count must not take the stray SOF, or that frame is retired and never replayed.
  task automatic stray_sof_then_break();
    realtime waited;
    int heartbeats;
    int count;

    west.raw_queue.push_back({1'b1, SYM_SOF});
    west.sent_total++;
    expected_errors[SIDE_WEST]++;
    settle(SIDE_WEST, 300.0);
    send_ring(SIDE_WEST, ring_frame(SIDE_WEST, KIND_LOCAL, 4));
    settle(SIDE_WEST, 300.0);
    heartbeats = west.chip_heartbeats;
    while (west.chip_heartbeats == heartbeats)
      #(1ns);
    #(1220ns);
    for (int i = 0; i < 3; i++)
      send_ring(SIDE_WEST, ring_frame(SIDE_WEST, KIND_LOCAL, 16));
    heartbeats = west.chip_heartbeats;
    while (west.chip_heartbeats == heartbeats)
      #(1ns);
    if (!(west.sending && west.frame_bytes.size() > 24))
      fail($sformatf("no west frame on the link as the heartbeat arrived (%0d bytes left)", west.frame_bytes.size()));
    count = west.chip_heartbeat_count;
    west.running = 1'b0;
    west.abandon();
    wait_pin("wrap_west", 1'b1, 3000.0, waited);
    model.wrap_west = 1'b1;
    wait_link_down(SIDE_WEST, 2000.0, "after a stray SOF and loss of activity");
    west_neighbor_replays(count);
    expect_replays(SIDE_WEST, west.last_heartbeat_sent);
    west.running = 1'b1;
    west_recovers();
    drain(20000.0);
    west_errors_after("link errors after a stray SOF and a frame cut by loss of activity");
  endtask

  // Activity lost for 100 core cycles inside a frame, with HB_PERIOD at 1024, so that the next heartbeat
  // slot comes long after the link is back. The west side must still send LINK_DOWN before it comes up.
  task automatic short_outage();
    realtime start;
    int heartbeats;
    int count;
    int link_downs;

    spi_write(REG_HB_PERIOD, 1024);
    #(12us);
    heartbeats = west.chip_heartbeats;
    while (west.chip_heartbeats == heartbeats)
      #(2ns);
    count = west.chip_heartbeat_count;
    link_downs = west.chip_link_downs;
    for (int i = 0; i < 4; i++)
      send_ring(SIDE_WEST, ring_frame(SIDE_WEST, KIND_LOCAL, 16));
    while (!(west.sending && west.frame_bytes.size() > 40))
      #(2ns);
    west.running = 1'b0;
    west.abandon();
    #(741ns);
    west.running = 1'b1;
    wait_pin("wrap_west", 1'b1, 1000.0, start);
    start = $realtime;
    while (west.chip_link_downs == link_downs && wrap_west === 1'b1 && $realtime - start < 15000.0)
      #(20ns);
    if (west.chip_link_downs == link_downs)
      fail($sformatf("west side %s %0.0f ns after a 100-cycle outage without a LINK_DOWN to the west",
                     wrap_west === 1'b1 ? "still wrapped" : "up again", $realtime - start));
    model.wrap_west = 1'b1;
    west_neighbor_replays(count);
    expect_replays(SIDE_WEST, west.last_heartbeat_sent);
    wait_pin("wrap_west", 1'b0, 20000.0, start);
    model.wrap_west = 1'b0;
    spi_write(REG_HB_PERIOD, 128);
    drain(20000.0);
    west_errors_after("link errors after a 100-cycle outage in a frame");
    spi_write(REG_IRQ, 32'h7F);
  endtask

  // The east receive clock stops for 100 core cycles between frames, just after a heartbeat to the east. The east
  // side must send LINK_DOWN to the east before it comes up again.
  // We do this twice in a row, because a LINK_DOWN sent for the first outage must not count for the second.
  task automatic short_outage_east();
    realtime start;
    int heartbeats;
    int link_downs;
    bit forbidden = east.link_down_forbidden;
    bit [31:0] data;

    spi_write(REG_HB_PERIOD, 1024);
    #(12us);
    east.link_down_forbidden = 1'b0;
    for (int outage = 1; outage <= 2; outage++) begin
      heartbeats = east.chip_heartbeats;
      while (east.chip_heartbeats == heartbeats)
        #(2ns);
      link_downs = east.chip_link_downs;
      east.running = 1'b0;
      #(741ns);
      east.running = 1'b1;
      wait_pin("wrap_east", 1'b1, 1000.0, start);
      model.wrap_east = 1'b1;
      start = $realtime;
      while (east.chip_link_downs == link_downs && wrap_east === 1'b1 && $realtime - start < 15000.0)
        #(20ns);
      if (east.chip_link_downs == link_downs)
        fail($sformatf("east side %s %0.0f ns after 100-cycle outage %0d without a LINK_DOWN to the east",
                       wrap_east === 1'b1 ? "still wrapped" : "up again", $realtime - start, outage));
      wait_pin("wrap_east", 1'b0, 20000.0, start);
      model.wrap_east = 1'b0;
    end
    spi_write(REG_HB_PERIOD, 128);
    drain(20000.0);
    east.link_down_forbidden = forbidden;

    spi_read(REG_CNT_ERR_EAST, data);
    check_range("link errors after a 100-cycle outage between frames", data, expected_errors[SIDE_EAST],
                expected_errors[SIDE_EAST] + 1);
    expected_errors[SIDE_EAST] = data;
  endtask

  // A RESTART and a RESTART_ACK that follow the last CRC byte of a frame with no IDLE between are each a link
  // error and are not taken. The chip must not answer that RESTART or restart its count on it.
  task automatic restart_without_idle();
    drb_frame f;
    bit [31:0] data;

    for (int i = 0; i < 2; i++) begin
      f = ring_frame(SIDE_WEST, KIND_LOCAL, 2);
      f.gap = 0;
      send_ring(SIDE_WEST, f);
      while (!west.sending)
        #(2ns);
      west.raw_queue.push_back({1'b1, i == 0 ? 8'h1B : 8'h05});
      settle(SIDE_WEST, 3000.0);
    end
    spi_read(REG_CNT_ERR_WEST, data);
    check_equal("link errors after a RESTART and a RESTART_ACK that follow no IDLE", data,
                expected_errors[SIDE_WEST] + 2);
    expected_errors[SIDE_WEST] = data;
    heartbeat_check("after a RESTART that follows no IDLE");
  endtask

  // On an idle link the neighbor sends RESTART with tag 0 and, one or two IDLEs later, RESTART with tag 1, so the
  // second arrives before the first can be answered. Exactly one RESTART_ACK must come back, with tag 1. The
  // neighbor's clock pauses for a few symbols and restarts at the given phase against clk_core before each pair.
  task automatic restart_pair_trial(int side, realtime phase, int gap, output bit passed);
    int answers[2];
    int after[2];
    if (side == SIDE_WEST) begin
      while (west.busy())
        #(20ns);
      answers = west.chip_answers;
      west.running = 1'b0;
      #(30ns);
      @(posedge clk_core);
      #(phase * 1ns);
      west.send_restart_pair(gap);
      west.running = 1'b1;
      #(1us);
      after = west.chip_answers;
    end else begin
      while (east.busy())
        #(20ns);
      answers = east.chip_answers;
      east.running = 1'b0;
      #(30ns);
      @(posedge clk_core);
      #(phase * 1ns);
      east.send_restart_pair(gap);
      east.running = 1'b1;
      #(1us);
      after = east.chip_answers;
    end
    passed = after[0] == answers[0] && after[1] == answers[1] + 1;
    if (!passed)
      fail($sformatf("%s: RESTART pair with %0d IDLE between, phase %0.2f ns, answered by %0d RESTART_ACK with tag 0 and %0d with tag 1, expected 0 and 1",
                     side == SIDE_WEST ? "txb" : "txa", gap, phase, after[0] - answers[0], after[1] - answers[1]));
  endtask

  task automatic restart_pairs();
    int failing = 0;
    int trials = 0;
    bit passed;
    for (int side = SIDE_WEST; side <= SIDE_EAST; side++)
      for (int step = 0; step < 8; step++) begin
        restart_pair_trial(side, step * core_period / 8.0, 1, passed);
        failing += !passed;
        trials++;
      end
    for (int step = 0; step < 4; step++) begin
      restart_pair_trial(SIDE_WEST, (2 * step + 1) * core_period / 8.0, 2, passed);
      failing += !passed;
      trials++;
    end
    $display("%0d of %0d RESTART pairs not answered by exactly one RESTART_ACK with tag 1", failing, trials);
    #(2us);
    heartbeat_check("after the RESTART pairs");
  endtask

  // Passing frames stream toward the east while the east side fails on loss of activity and comes up again. A
  // frame whose SOF reached rxa after wrap_east fell was routed after the coming up, so it must follow RESTART on txa.
  task automatic frames_follow_restart();
    realtime waited;
    realtime came_up;
    int retired;
    int ahead = 0;
    int header_bytes = 0;
    bit [31:0] header;
    drb_frame stream[$];
    drb_frame local_frames[$];

    wait_heartbeat_sent(SIDE_EAST);
    east.heartbeat_enable = 1'b0;
    retired = east.last_heartbeat_sent;
    for (int i = 0; i < 80; i++) begin
      drb_frame f = ring_frame(SIDE_WEST, KIND_PASS, i % 4);
      f.gap = 2;
      stream.push_back(f);
      send_ring(SIDE_WEST, f);
    end

    // the east clock stops and comes back, and the heartbeats resume once the replay is due
    #(1us);
    east.running = 1'b0;
    wait_pin("wrap_east", 1'b1, 3000.0, waited);
    model.wrap_east = 1'b1;
    #(200ns);
    east.running = 1'b1;

    // Local frames from the east as well, so that some follow the east neighbor's own RESTART at once. Passing
    // ones would hold txb, and the replay onto ring B would fall behind.
    for (int i = 0; i < 60; i++) begin
      drb_frame f = ring_frame(SIDE_EAST, KIND_LOCAL, i % 2);
      f.gap = 2;
      local_frames.push_back(f);
      send_ring(SIDE_EAST, f);
    end
    #(1us);
    expect_replays(SIDE_EAST, retired);
    east.heartbeat_enable = 1'b1;
    wait_pin("wrap_east", 1'b0, 20000.0, waited);
    came_up = $realtime;

    // Every frame ahead of RESTART on txa must have reached rxa before the fall of the pin. A replay still running
    // takes these frames too, so the model holds the side wrapped until RESTART.
    while ($realtime - came_up < 2000.0 && !(txa_ctl === 1'b1 && (txa_data === 8'h18 || txa_data === 8'h1B))) begin
      @(posedge txa_clk);
      #(8ns);
      if (txa_ctl === 1'b1 && txa_data[7:2] == 6'b010000) begin
        ahead++;
        header_bytes = 0;
      end else if (txa_ctl === 1'b0 && header_bytes < 4) begin
        header = {header[23:0], txa_data};
        header_bytes++;
        if (header_bytes == 4)
          foreach (stream[i])
            if (stream[i].words[0] == header && stream[i].sent_ns > came_up)
              fail($sformatf("frame %s left on txa ahead of RESTART, its SOF sent on rxa %0.0f ns after wrap_east fell",
                             stream[i].text(), stream[i].sent_ns - came_up));
      end
    end
    model.wrap_east = 1'b0;
    $display("%0.0f ns: east side up with the stream running, %0d frames on txa ahead of RESTART", came_up, ahead);
    drain(20000.0);
    #(2us);
    $display("east neighbor's RESTART at %0.0f ns, its local frames sent from %0.0f to %0.0f ns", east.restart_sent_ns,
             local_frames[0].sent_ns, local_frames[$].sent_ns);
    heartbeat_check("after both streams");
    expect_irq(IRQ_WRAP_EAST, "wrap_east changed");
    spi_write(REG_IRQ, 32'h7F);
  endtask

  // The east neighbor's receive path is slow (1.5 us), so that a heartbeat it sends before the chip's RESTART
  // reaches its count arrives at the chip after the first frame of the new count has left. The chip must not
  // retire that frame on it, because the link to the east is then cut with the frame still in the neighbor's
  // receive path, and the replay onto ring B is all that can bring it through.
  task automatic heartbeat_before_restart();
    realtime waited;
    realtime came_up;
    drb_frame f;
    drb_expect replay;

    // As in the example of the interface page, the east neighbor has counted one frame since the last restart.
    for (int i = 0; i < (129 - east.received_since_down % 128) % 128; i++) begin
      f = ring_frame(SIDE_WEST, KIND_PASS, 0);
      f.gap = 1;
      send_ring(SIDE_WEST, f);
    end
    drain(30000.0);
    east.receive_delay = 150;
    #(4us);

    // loss of activity on the east link, then the east side comes up
    east.running = 1'b0;
    wait_pin("wrap_east", 1'b1, 3000.0, waited);
    model.wrap_east = 1'b1;
    #(200ns);
    east.running = 1'b1;
    expect_replays(SIDE_EAST, east.last_heartbeat_sent);
    wait_pin("wrap_east", 1'b0, 20000.0, waited);
    model.wrap_east = 1'b0;
    came_up = $realtime;

    // the first frame of the new count leaves on txa after RESTART
    while ($realtime - came_up < 400.0 && !(txa_ctl === 1'b1 && (txa_data === 8'h18 || txa_data === 8'h1B)))
      @(posedge txa_clk);
    $display("%0.0f ns: east side up, RESTART on txa %0.0f ns later", came_up, $realtime - came_up);
    f = ring_frame(SIDE_WEST, KIND_PASS, 1);
    send_ring(SIDE_WEST, f);
    foreach (model.ring_expect[i])
      if (model.ring_expect[i].frame == f)
        replay = model.ring_expect[i];

    // a heartbeat with the count from before RESTART, then the cut
    #(600ns);
    east.heartbeat_due = 1'b1;
    #(300ns);
    $display("%0.0f ns: east heartbeat with count %0d sent, link to the east cut with %0d symbols in its receive path",
             $realtime, east.last_heartbeat_sent % 128, east.receive_line.size());
    east.lose_link();
    east.send_link_down = 1'b1;
    east.heartbeat_due = 1'b1;
    wait_pin("wrap_east", 1'b1, 3000.0, waited);
    model.wrap_east = 1'b1;

    // the frame is expected only as the replay onto ring B
    replay.port = PORT_TXB;
    replay.wrap = f.wrap + 1;
    replay.alt_port = -1;
    expected_replays++;
    drain(10000.0);
    if (!replay.arrived)
      fail($sformatf("frame %s left on txa %0.0f ns after the east side came up and was not replayed after the cut",
                     f.text(), f.sent_ns - came_up));

    // recovery with the usual receive path
    east.receive_delay = 0;
    east.restore_link();
    east.send_link_down = 1'b0;
    wait_pin("wrap_east", 1'b0, 20000.0, waited);
    model.wrap_east = 1'b0;
    #(4us);
    expect_irq(IRQ_WRAP_EAST, "wrap_east changed");
    spi_write(REG_IRQ, 32'h7F);
  endtask

  task automatic test_wrap();
    realtime waited;
    realtime last_heartbeat;
    int retired;
    int link_downs;
    int heartbeats;
    realtime wrapped_at;
    drb_frame f;
    bit [31:0] data;

    standard_start(NODE, 100);
    model.turn_alternative = 1'b1;

    // own frames, stripped with an even wrap count and passed on with count 2 after an odd one
    send_and_settle(SIDE_EAST, directed_frame(3, NODE, 0, 1, 2, 0, 0));
    send_and_settle(SIDE_EAST, directed_frame(3, NODE, 0, 2, 2, 0, 1));

    // An own broadcast turned once before the ring healed is not copied to the host and goes round once more.
    send_and_settle(SIDE_WEST, directed_frame(0, NODE, 3, 5, 2, 0, 1));
    send_and_settle(SIDE_EAST, directed_frame(0, NODE, 3, 6, 0, 0, 1));
    send_and_settle(SIDE_WEST, directed_frame(0, NODE, 3, 7, 4, 0, 2));

    // ring B traffic toward the west, then the west link dies
    mix_local = '{20, 20};
    mix_broadcast = '{0, 0};
    gap_min = '{20, 20};
    gap_max = '{60, 60};
    generate_ring = '{1'b1, 1'b1};
    generate_host = 1'b1;
    #(6us);
    generate_ring[SIDE_WEST] = 1'b0;
    settle(SIDE_WEST, 0.0);
    wait_heartbeat_sent(SIDE_WEST);
    west.heartbeat_enable = 1'b0;
    retired = west.last_heartbeat_sent;
    #(4us);
    west.running = 1'b0;
    wait_pin("wrap_west", 1'b1, 3000.0, waited);
    model.wrap_west = 1'b1;
    link_downs = west.chip_link_downs;
    heartbeats = west.chip_heartbeats;
    wrapped_at = $realtime;
    $display("west wrapped %0.0f ns after its receive clock stopped", waited);
    check_range("wrap after loss of activity (ns)", longint'(waited), 0, 1500);
    wait_link_down(SIDE_WEST, 2000.0, "after its receive clock stopped");
    #(1us);
    expect_replays(SIDE_WEST, retired);
    expect_register(REG_STATUS, 32'h0000_0009, 32'h0000_000F);
    if (fault_irq !== 1'b1)
      fail("fault_irq not set after the west side wrapped");
    expect_irq(IRQ_WRAP_WEST, "wrap_west changed");

    // turning while wrapped
    stop_traffic();
    settle(SIDE_EAST, 2000.0);
    send_and_settle(SIDE_EAST, directed_frame(4, 58, 1, 1, 3, 0, 1));
    send_and_settle(SIDE_EAST, directed_frame(4, 58, 1, 2, 3, 0, 2));
    send_and_settle(SIDE_EAST, directed_frame(4, NODE, 1, 3, 3, 0, 1));
    send_and_settle(SIDE_EAST, directed_frame(NODE, 44, 0, 7, 3));
    send_and_settle(SIDE_EAST, directed_frame(5, 49, 3, 8, 3));
    spi_write(REG_CONFIG, NODE | 32'h40);
    model.host_ring = 1'b1;
    send_host(host_frame(2));
    send_host(host_frame(16));
    while (host.busy())
      #(20ns);
    #(2us);
    spi_write(REG_CONFIG, NODE);
    model.host_ring = 1'b0;
    expect_counter("CNT_TURN_DROP", REG_CNT_TURN_DROP, model.turn_drops);

    // LINK_DOWN in place of every heartbeat while the west clock is stopped
    check_equal("heartbeats to the west while its receive clock was stopped", west.chip_heartbeats - heartbeats, 0);
    check_range("LINK_DOWN symbols to the west while its receive clock was stopped",
                west.chip_link_downs - link_downs, longint'(($realtime - wrapped_at) / 1280.0) - 1,
                longint'(($realtime - wrapped_at) / 1280.0) + 1);

    // recovery, with the clock running before the first heartbeat so that it arrives with activity
    west.running = 1'b1;
    wrapped_at = $realtime;
    west_recovers();
    $display("west up again %0.0f ns after its clock restarted, %0d LINK_DOWN sent meanwhile",
             $realtime - wrapped_at, west.chip_link_downs - link_downs);
    expect_register(REG_STATUS, 32'h0000_000C, 32'h0000_000F);
    expect_irq(IRQ_WRAP_WEST, "wrap_west changed");
    generate_ring = '{1'b1, 1'b1};
    generate_host = 1'b1;
    #(6us);
    stop_traffic();
    drain();

    // east side forced to wrap with frames it has not yet retired
    wait_heartbeat_sent(SIDE_EAST);
    east.heartbeat_enable = 1'b0;
    retired = east.last_heartbeat_sent;
    for (int i = 0; i < 18; i++) begin
      drb_frame f = ring_frame(SIDE_WEST, KIND_PASS, rng.range(0, 6));
      f.wrap = i % 2;
      send_host(host_frame(rng.range(0, 4)));
      send_ring(SIDE_WEST, f);
    end
    drain(10000.0);
    spi_write(REG_CONFIG, NODE | 32'h200);
    wait_pin("wrap_east", 1'b1, 1000.0, waited);
    model.wrap_east = 1'b1;
    east.heartbeat_enable = 1'b1;
    #(2us);
    expect_replays(SIDE_EAST, retired);
    send_host(host_frame(3));
    send_ring(SIDE_WEST, ring_frame(SIDE_WEST, KIND_PASS, 2));
    send_ring(SIDE_WEST, ring_frame(SIDE_WEST, KIND_BROADCAST, 2));
    drain(10000.0);
    expect_register(REG_STATUS, 32'h0000_000E, 32'h0000_000F);
    expect_irq(IRQ_WRAP_EAST, "wrap_east changed");
    spi_write(REG_CONFIG, NODE);
    wait_pin("wrap_east", 1'b0, 1000.0, waited);
    model.wrap_east = 1'b0;
    expect_irq(IRQ_WRAP_EAST, "wrap_east changed");

    // the east neighbor dies in mid-frame, and the frame already passing on to the west is ended as bad
    f = ring_frame(SIDE_EAST, KIND_PASS, 16);
    send_ring(SIDE_EAST, f);
    while (!(east.frame_bytes.size() > 0 && east.frame_bytes.size() < 40))
      #(1ns);
    model.bad_tolerated[PORT_TXB] = 1;
    west.tolerant = 1'b1;
    east.running = 1'b0;
    east.abandon();
    foreach (model.ring_expect[i])
      if (model.ring_expect[i].frame == f)
        model.ring_expect[i].optional = 1'b1;
    wait_pin("wrap_east", 1'b1, 3000.0, waited);
    model.wrap_east = 1'b1;
    wait_link_down(SIDE_EAST, 2000.0, "after its receive clock stopped in mid-frame");
    #(2us);
    model.bad_tolerated[PORT_TXB] = 0;
    west.tolerant = 1'b0;
    east.running = 1'b1;
    #(1us);
    fault_ends(SIDE_EAST);
    wait_pin("wrap_east", 1'b0, 20000.0, waited);
    model.wrap_east = 1'b0;
    east.link_down_forbidden = 1'b0;
    spi_read(REG_CNT_ERR_EAST, data);
    check_range("link errors after a frame cut by loss of activity", data, expected_errors[SIDE_EAST],
                expected_errors[SIDE_EAST] + 1);
    expected_errors[SIDE_EAST] = data;
    expect_irq(IRQ_WRAP_EAST, "wrap_east changed");
    spi_write(REG_IRQ, 32'h7F);
    for (int i = 0; i < 6; i++) begin
      send_ring(SIDE_EAST, ring_frame(SIDE_EAST, i % 2 ? KIND_LOCAL : KIND_PASS, 16));
      send_ring(SIDE_WEST, ring_frame(SIDE_WEST, KIND_PASS, 5));
    end
    drain(10000.0);

    // heartbeat timeout on the east side
    east.heartbeat_enable = 1'b0;
    last_heartbeat = east.last_heartbeat_ns;
    wait_pin("wrap_east", 1'b1, 30000.0, waited);
    model.wrap_east = 1'b1;
    $display("east failed %0.0f ns after its last heartbeat", $realtime - last_heartbeat);
    check_range("heartbeat timeout (ns)", longint'($realtime - last_heartbeat), 19000, 22000);
    wait_link_down(SIDE_EAST, 2000.0, "after its heartbeat timeout");
    east.heartbeat_enable = 1'b1;
    fault_ends(SIDE_EAST);
    wait_pin("wrap_east", 1'b0, 20000.0, waited);
    model.wrap_east = 1'b0;
    east.link_down_forbidden = 1'b0;
    expect_irq(IRQ_WRAP_EAST, "wrap_east changed");

    // LINK_DOWN from the west neighbor wraps the west side, and heartbeats to the west go on
    west.link_down_forbidden = 1'b1;
    heartbeats = west.chip_heartbeats;
    west.send_link_down = 1'b1;
    wait_pin("wrap_west", 1'b1, 3000.0, waited);
    model.wrap_west = 1'b1;
    expect_register(REG_STATUS, 32'h0000_0009, 32'h0000_000F);
    #(4us);
    if (wrap_west !== 1'b1)
      fail("west side up again while the west neighbor still sends LINK_DOWN");
    check_range("heartbeats to the west while it sent LINK_DOWN", west.chip_heartbeats - heartbeats, 5, 14);

    // up after the second heartbeat that follows the last LINK_DOWN
    west.send_link_down = 1'b0;
    wait_heartbeat_sent(SIDE_WEST);
    #(500ns);
    if (wrap_west !== 1'b1)
      fail("west side up again after a single heartbeat");
    wait_pin("wrap_west", 1'b0, 3000.0, waited);
    model.wrap_west = 1'b0;
    $display("west up again %0.0f ns after the first heartbeat that followed LINK_DOWN", waited + 500.0);
    west.link_down_forbidden = 1'b0;
    expect_register(REG_STATUS, 32'h0000_0004, 32'h0000_0005);
    expect_irq(IRQ_WRAP_WEST, "wrap_west changed");

    // every history slot on the west side replayed onto ring A, with odd wrap counts
    for (int round = 0; round < 2; round++) begin
      wait_heartbeat_sent(SIDE_WEST);
      west.heartbeat_enable = 1'b0;
      retired = west.last_heartbeat_sent;
      for (int i = 0; i < 20; i++) begin
        f = ring_frame(SIDE_EAST, KIND_PASS, rng.range(0, 3));
        f.wrap = i % 5 ? 1 : 0;
        send_ring(SIDE_EAST, f);
      end
      drain(10000.0);
      spi_write(REG_CONFIG, NODE | 32'h100);
      wait_pin("wrap_west", 1'b1, 1000.0, waited);
      model.wrap_west = 1'b1;
      west.heartbeat_enable = 1'b1;
      #(1us);
      expect_replays(SIDE_WEST, retired);
      drain(10000.0);
      spi_write(REG_CONFIG, NODE);
      wait_pin("wrap_west", 1'b0, 1000.0, waited);
      model.wrap_west = 1'b0;
    end
    expect_counter("CNT_REPLAY", REG_CNT_REPLAY, expected_replays + model.deferred_replays - replays_lost());

    replay_ahead_of_turn();

    stray_sof_then_break();
    short_outage();
    short_outage_east();
    restart_without_idle();
    restart_pairs();
    frames_follow_restart();
    heartbeat_before_restart();
    expect_counter("CNT_REPLAY", REG_CNT_REPLAY, expected_replays + model.deferred_replays - replays_lost());

    generate_ring = '{1'b1, 1'b1};
    generate_host = 1'b1;
    #(4us);
    stop_traffic();
    drain();
    #(2us);
    heartbeat_check("after the wrap run");
    traffic_counters();
    expect_counter("CNT_REPLAY", REG_CNT_REPLAY, expected_replays + model.deferred_replays - replays_lost());
    expect_counter("CNT_TURN_DROP", REG_CNT_TURN_DROP, model.turn_drops);
    replay_loss_check("after the wrap run");
  endtask

  // forced wrap while a frame is still leaving on that side
  task automatic test_replay_mid_frame();
    realtime waited;
    int retired;
    bit mid_frame = 1'b0;
    int bytes_at_wrap = 0;

    standard_start(NODE, 100);

    // frames out of the east side that the east neighbor does not yet retire
    wait_heartbeat_sent(SIDE_EAST);
    east.heartbeat_enable = 1'b0;
    retired = east.last_heartbeat_sent;
    for (int i = 0; i < 20; i++) begin
      drb_frame f = ring_frame(SIDE_WEST, KIND_PASS, rng.range(0, 3));
      f.wrap = i % 2;
      send_ring(SIDE_WEST, f);
    end
    drain(10000.0);

    // The SPI write ends about 4 us after it starts, so the long frame is sent 3.3 us in to be on txa then.
    // Heartbeats from the east resume with the wrap, as they would on a link that is still up.
    fork
      spi_write(REG_CONFIG, NODE | 32'h200);
      begin
        #(3300ns);
        send_ring(SIDE_WEST, ring_frame(SIDE_WEST, KIND_PASS, 16));
      end
      begin
        @(posedge wrap_east);
        mid_frame = east.in_frame;
        bytes_at_wrap = east.rx_bytes.size();
        model.wrap_east = 1'b1;
        east.heartbeat_enable = 1'b1;
      end
    join
    if (!mid_frame)
      fail("the east side wrapped between frames, not in mid-frame");
    $display("east wrapped %0d bytes into a frame on txa", bytes_at_wrap);

    // the frame in progress ends on txa and is replayed with the others
    settle(SIDE_WEST, 1500.0);
    expect_replays(SIDE_EAST, retired);
    drain(10000.0);
    expect_register(REG_STATUS, 32'h0000_000E, 32'h0000_030F);
    expect_counter("CNT_REPLAY", REG_CNT_REPLAY, expected_replays + model.deferred_replays - replays_lost());

    // traffic on both rings after the wrap is lifted
    spi_write(REG_CONFIG, NODE);
    wait_pin("wrap_east", 1'b0, 1000.0, waited);
    model.wrap_east = 1'b0;
    generate_ring = '{1'b1, 1'b1};
    #(3us);
    stop_traffic();
    drain();
    heartbeat_check("after the forced wrap");
    traffic_counters();
    expect_counter("CNT_REPLAY", REG_CNT_REPLAY, expected_replays + model.deferred_replays - replays_lost());
  endtask

  // wrap swept across frames in flight
  realtime west_wrapped_ns = 0.0;

  always @(posedge wrap_west)
    west_wrapped_ns = $realtime;

  realtime east_wrapped_ns = 0.0;

  always @(posedge wrap_east)
    east_wrapped_ns = $realtime;

  // Both link clocks pause for less than the activity window and restart at set phases against clk_core, so
  // that every trial sees the same timing and the offset steps the wrap by exactly one core cycle.
  task automatic align_link_clocks(realtime west_phase, output realtime restart);
    @(posedge clk_core);
    restart = $realtime + 2.0;
    fork
      begin
        #(2ns);
        east.running = 1'b1;
      end
      begin
        #((2.0 + west_phase) * 1ns);
        west.running = 1'b1;
      end
    join
  endtask

  // SOF of a frame on txb, taken back from the time its last CRC byte was sampled
  function automatic realtime sof_on_txb(drb_frame f);
    return f.done_ns - 10.0 * (4 * f.length() + 4);
  endfunction

  task automatic wrap_sweep_trial(int offset, realtime base);
    int lengths[4] = '{1, 3, 0, 2};
    realtime delay = base + offset * core_period;
    realtime restart;
    realtime waited;
    drb_frame stream[$];
    drb_frame unretired[$];
    int retired;
    int east_logged;
    int last_replay = -1;
    int last_turn = -1;
    int replays = 0;
    int turned = 0;
    realtime last_sof_after_wrap = 0.0;
    realtime sent;
    string left;

    // two frames that the west neighbor retires
    for (int i = 0; i < 2; i++)
      send_ring(SIDE_EAST, ring_frame(SIDE_EAST, KIND_PASS, i));
    settle(SIDE_EAST, 500.0);
    wait_heartbeat_sent(SIDE_WEST);
    west.heartbeat_enable = 1'b0;
    retired = west.rx_log.size();
    check_equal($sformatf("offset %0d: frames counted in the last west heartbeat", offset),
                west.last_heartbeat_sent, retired);
    east_logged = east.rx_log.size();

    // Start right after an east heartbeat, so that the next one falls at the same place in every trial.
    wait_heartbeat_sent(SIDE_EAST);
    west.running = 1'b0;
    east.running = 1'b0;
    #(15ns);

    // three bursts of four frames back to back, 30 IDLEs apart
    for (int burst = 0; burst < 3; burst++)
      for (int i = 0; i < 4; i++) begin
        drb_frame f = ring_frame(SIDE_EAST, KIND_PASS, lengths[i]);
        f.gap = i == 3 ? 30 : 1;
        f.wrap = i == 2 ? 1 : 0;
        stream.push_back(f);
        send_ring(SIDE_EAST, f);
      end

    // The west clock restarts at the offset's phase, so one of its rising edges falls exactly at the offset.
    align_link_clocks(delay - 10.0 * $floor(delay / 10.0), restart);
    #((restart + delay + 1.0 - $realtime) * 1ns);
    west.running = 1'b0;
    wait_pin("wrap_west", 1'b1, 3000.0, waited);
    model.wrap_west = 1'b1;

    // A frame whose header was routed west just before the wrap leaves on txb after it, and must be replayed too.
    settle(SIDE_EAST, 1500.0);
    for (int i = retired; i < west.rx_log.size(); i++)
      if (west.rx_log[i].crc_mode == CRC_GOOD)
        unretired.push_back(west.rx_log[i]);
    foreach (unretired[i]) begin
      bit deferred = 1'b0;
      foreach (model.deferred[j])
        if (model.deferred[j] == unretired[i])
          deferred = 1'b1;
      if (!deferred) begin
        model.expect_replay(unretired[i].copy(), PORT_TXA, unretired[i].wrap + 1);
        expected_replays++;
      end
      last_sof_after_wrap = sof_on_txb(unretired[i]) - west_wrapped_ns;
    end
    drain(10000.0);

    // replays oldest first and turned frames in stream order, each once
    for (int i = east_logged; i < east.rx_log.size(); i++) begin
      drb_frame got = east.rx_log[i];
      int replay_position = -1;
      int turn_position = -1;
      foreach (unretired[j])
        if (got.wrap == unretired[j].wrap + 1 && unretired[j].same_content(got))
          replay_position = j;
      foreach (stream[j])
        if (got.wrap == stream[j].wrap + 1 && stream[j].same_content(got))
          turn_position = j;
      if (replay_position >= 0) begin
        if (replay_position <= last_replay)
          fail($sformatf("offset %0d: txa: replay %s repeated or out of order", offset, got.text()));
        last_replay = replay_position;
        replays++;
      end else if (turn_position >= 0) begin
        if (turn_position <= last_turn)
          fail($sformatf("offset %0d: txa: turned frame %s repeated or out of order", offset, got.text()));
        last_turn = turn_position;
        turned++;
      end
    end

    // the scoreboard's verdict for this offset
    if (replays != unretired.size())
      fail($sformatf("offset %0d: %0d of %0d unretired frames replayed", offset, replays, unretired.size()));
    foreach (model.ring_expect[i])
      if (!model.ring_expect[i].arrived && !model.ring_expect[i].optional) begin
        drb_expect e = model.ring_expect[i];
        sent = e.frame.sent_ns;
        left = "";
        foreach (stream[j])
          if (stream[j].same_content(e.frame))
            sent = stream[j].sent_ns;
        foreach (unretired[j])
          if (unretired[j].same_content(e.frame))
            left = $sformatf(", its SOF left on txb %0.1f ns after wrap_west rose",
                             sof_on_txb(unretired[j]) - west_wrapped_ns);
        fail($sformatf("offset %0d: %s: frame %s (sent %0.1f ns) never arrived with wrap count %0d%s", offset,
                       port_name(e.port), e.frame.text(), sent, e.wrap, left));
        e.optional = 1'b1;
      end
    if (model.unmatched.size() > 0) begin
      foreach (model.unmatched[i])
        fail($sformatf("offset %0d: %s: unexpected frame %s", offset, port_name(model.unmatched_port[i]),
                       model.unmatched[i].text()));
      model.unmatched.delete();
      model.unmatched_port.delete();
    end
    $display("offset %0d: stop %0.1f ns, wrap %0.1f ns, last txb SOF %0.1f ns after it, %0d replayed, %0d turned",
             offset, delay, west_wrapped_ns - restart, last_sof_after_wrap, replays, turned);

    // recovery, with the clock running before the first heartbeat
    west.running = 1'b1;
    west_recovers();
  endtask

  // The stop moves from 442 to 731 ns after the east clock restarts with the first SOF, which puts the wrap on
  // either side of the moments at which the second burst's first two frames are routed west.
  function automatic int errors_so_far();
    return errors + model.errors + west.protocol_errors + east.protocol_errors;
  endfunction

  // After another run the sweep goes on from where that run left the chip, so that the counters and
  // heartbeat counts keep adding up.
  task automatic test_wrap_sweep(bit fresh = 1'b1);
    realtime base = 442.0;
    int failing = 0;
    int first_failing = -1;
    int errors_before;

    if (fresh)
      standard_start();
    model.turn_alternative = 1'b1;
    for (int offset = 0; offset < 40; offset++) begin
      errors_before = errors_so_far();
      wrap_sweep_trial(offset, base);
      if (errors_so_far() != errors_before) begin
        failing++;
        if (first_failing < 0)
          first_failing = offset;
      end
    end
    $display("sweep of 40 offsets, west stopped from %0.1f to %0.1f ns after the restart: %0d failed, first %0d",
             base, base + 39 * core_period, failing, first_failing);

    drain();
    heartbeat_check("after the sweep");
    traffic_counters();
    expect_counter("CNT_REPLAY", REG_CNT_REPLAY, expected_replays + model.deferred_replays - replays_lost());
    expect_counter("CNT_TURN_DROP", REG_CNT_TURN_DROP, model.turn_drops);
  endtask

  // Replay start at the pins. Each symbol is put at the forwarded clock edge that launched it.
  realtime txa_sof_ns[$];
  int txa_sof_wrap[$];
  realtime txa_heartbeat_ns = 0.0;
  realtime txb_last_byte_ns = 0.0;
  realtime txa_edge_ns = 0.0;
  realtime txb_edge_ns = 0.0;
  realtime txb_sof_ns = 0.0;
  realtime wrap_west_rise_ns = 0.0;

  always @(posedge wrap_west)
    wrap_west_rise_ns = $realtime;

  always @(posedge txa_clk) begin
    txa_edge_ns = $realtime;
    #(8ns);
    if (txa_ctl === 1'b1 && txa_data[7:2] == 6'b010000) begin
      txa_sof_ns.push_back(txa_edge_ns);
      txa_sof_wrap.push_back(txa_data[1:0]);
    end
    if (txa_ctl === 1'b1 && txa_data[7] === 1'b1)
      txa_heartbeat_ns = txa_edge_ns;
  end

  always @(posedge txb_clk) begin
    txb_edge_ns = $realtime;
    #(8ns);
    if (txb_ctl === 1'b0)
      txb_last_byte_ns = txb_edge_ns;
    if (txb_ctl === 1'b1 && txb_data[7:2] == 6'b010000)
      txb_sof_ns = txb_edge_ns;
  end

  // The west side fails by loss of activity with an unretired header-only frame oldest in its history, either
  // with txb idle or while a long frame leaves on txb. The first replayed SOF on txa is checked against the
  // wrap pin in both cases, since the replay does not wait for the frame on txb.
  task automatic replay_start_trial(bit mid_frame, realtime phase);
    realtime waited;
    realtime sof;
    realtime base;
    realtime low;
    realtime high;
    int retired;
    int sofs;
    string reference;

    wait_heartbeat_sent(SIDE_WEST);
    west.heartbeat_enable = 1'b0;
    retired = west.last_heartbeat_sent;
    send_and_settle(SIDE_EAST, ring_frame(SIDE_EAST, KIND_PASS, 0), 1000.0);
    if (mid_frame) begin
      sof = txb_sof_ns;
      send_ring(SIDE_EAST, ring_frame(SIDE_EAST, KIND_PASS, 16));
      while (txb_sof_ns == sof)
        #(1ns);
    end
    #(phase * 1ns);
    sofs = txa_sof_ns.size();
    west.running = 1'b0;
    wait_pin("wrap_west", 1'b1, 3000.0, waited);
    model.wrap_west = 1'b1;
    #(3us);
    expect_replays(SIDE_WEST, retired);

    if (mid_frame && wrap_west_rise_ns >= txb_last_byte_ns)
      fail("the west side wrapped after the last frame on txb had ended");
    reference = "wrap_west";
    base = wrap_west_rise_ns;
    low = 108.0;
    high = 127.0;
    if (txa_sof_ns.size() == sofs) begin
      fail("no SOF on txa after the west side wrapped");
    end else begin
      sof = txa_sof_ns[sofs];

      // a heartbeat that fell due went first
      if (txa_heartbeat_ns == sof - 10.0)
        sof -= 10.0;
      if (txa_sof_wrap[sofs] != 1)
        fail($sformatf("first SOF on txa after the wrap has wrap count %0d, expected a replay with 1",
                       txa_sof_wrap[sofs]));
      $display("replay SOF on txa %0.1f ns after %s, expected %0.1f to %0.1f ns", sof - base, reference, low, high);
      if (sof - base < low - 0.01 || sof - base > high + 0.01)
        fail($sformatf("replay SOF on txa %0.1f ns after %s, expected %0.1f to %0.1f ns", sof - base, reference,
                       low, high));
    end

    drain(10000.0);
    west.running = 1'b1;
    west_recovers();
  endtask

  task automatic test_replay_start();
    for (int i = 0; i < 4; i++) begin
      replay_start_trial(1'b0, 2.3 * i);
      replay_start_trial(1'b1, 2.3 * i);
    end
    drain();
    heartbeat_check("after the replay start trials");
    traffic_counters();
    expect_counter("CNT_REPLAY", REG_CNT_REPLAY, expected_replays + model.deferred_replays - replays_lost());
  endtask

  // The west side wraps inside a stream of header-only frames bound west, with a few IDLEs between them. The
  // transmit port is busy until each frame's last CRC byte has left, so the side must not turn while the
  // stream lasts, and every frame of the stream leaves on txb.
  task automatic turn_hold_trial(int gap, int after_wrap);
    int retired;
    int sent_after_wrap = 0;
    int missing = 0;
    drb_frame stream[$];

    wait_heartbeat_sent(SIDE_WEST);
    west.heartbeat_enable = 1'b0;
    retired = west.last_heartbeat_sent;
    while (sent_after_wrap < after_wrap && stream.size() < 40) begin
      drb_frame f;
      while (east.send_queue.size() > 0) begin
        #(5ns);
        if (wrap_west === 1'b1)
          model.wrap_west = 1'b1;
      end
      f = ring_frame(SIDE_EAST, KIND_PASS, 0);
      f.gap = gap;
      send_ring(SIDE_EAST, f);
      stream.push_back(f);
      if (stream.size() == 2)
        west.running = 1'b0;
      if (model.wrap_west)
        sent_after_wrap++;
    end
    if (!model.wrap_west)
      fail("the west side did not wrap inside the stream");
    settle(SIDE_EAST, 1000.0);
    expect_replays(SIDE_WEST, retired);

    foreach (stream[i]) begin
      bit seen = 1'b0;
      foreach (west.rx_log[j])
        if (west.rx_log[j].same_content(stream[i]))
          seen = 1'b1;
      if (!seen)
        missing++;
    end
    $display("stream with %0d IDLEs: %0d of %0d frames did not leave on txb", gap, missing, stream.size());
    if (missing > 0)
      fail($sformatf("the west side turned %0d frames of a stream with %0d IDLEs between frames", missing, gap));

    drain(10000.0);
    west.running = 1'b1;
    west_recovers();
  endtask

  task automatic test_turn_hold();
    for (int gap = 5; gap <= 7; gap++)
      turn_hold_trial(gap, 8);
    drain();
    heartbeat_check("after the stream trials");
    traffic_counters();
    expect_counter("CNT_REPLAY", REG_CNT_REPLAY, expected_replays + model.deferred_replays - replays_lost());
  endtask

  // The east side turns ring A while long passing frames from the west arrive back to back, and its forced wrap
  // is lifted in the middle of one of them. That frame must still leave whole, turned or not.
  task automatic turn_ends_mid_frame();
    realtime waited;
    int retired;
    for (int trial = 0; trial < 3; trial++) begin
      wait_heartbeat_sent(SIDE_EAST);
      retired = east.last_heartbeat_sent;
      spi_write(REG_CONFIG, NODE | 32'h200);
      wait_pin("wrap_east", 1'b1, 1000.0, waited);
      model.wrap_east = 1'b1;
      #(1us);
      expect_replays(SIDE_EAST, retired);
      #(1us);

      for (int i = 0; i < 12; i++) begin
        drb_frame f = ring_frame(SIDE_WEST, KIND_PASS, 16);
        f.gap = 1;
        send_ring(SIDE_WEST, f);
      end
      #((1500.0 + 230.0 * trial) * 1ns);
      spi_write(REG_CONFIG, NODE);
      wait_pin("wrap_east", 1'b0, 1000.0, waited);
      model.wrap_east = 1'b0;
      drain(20000.0);
    end
    heartbeat_check("after the wrap lifts in mid-frame");
    traffic_counters();
    expect_counter("CNT_REPLAY", REG_CNT_REPLAY, expected_replays + model.deferred_replays - replays_lost());
  endtask

  // A passing frame cut in its payload leaves on txa at its header length with the inverted CRC, so both ends
  // count it. The east heartbeat after it retires it, and the two frames sent after that heartbeat must then be
  // replayed by a forced wrap of the east side. A chip that left the cut frame out of its sent count would take
  // that heartbeat as one frame ahead and retire the first of them unsent. Once the side turns, a cut frame
  // leaves whole on txb with wrap count 1.
  task automatic cut_frame_counted();
    realtime waited;
    int retired;
    int east_logged = east.rx_log.size();
    bit [31:0] data;
    drb_frame cut = ring_frame(SIDE_WEST, KIND_PASS, 8);
    drb_frame turned = ring_frame(SIDE_WEST, KIND_PASS, 12);

    cut.crc_mode = CRC_TRUNCATED;
    cut.truncate_bytes = 20;
    send_and_settle(SIDE_WEST, cut, 1000.0);
    expected_errors[SIDE_WEST]++;
    expect_counter("CNT_ERR_WEST after a passing frame cut in its payload", REG_CNT_ERR_WEST,
                   expected_errors[SIDE_WEST]);
    for (int i = east_logged; i < east.rx_log.size(); i++)
      if (east.rx_log[i].words[0] == cut.words[0] && east.rx_log[i].crc_mode != CRC_INVERTED)
        fail($sformatf("txa: passing frame cut after 20 bytes left as %0d words, verdict %0d, expected %0d words %s",
                       east.rx_log[i].words.size(), east.rx_log[i].crc_mode, cut.words.size(),
                       "with the inverted CRC"));

    wait_heartbeat_sent(SIDE_EAST);
    east.heartbeat_enable = 1'b0;
    retired = east.last_heartbeat_sent;
    send_ring(SIDE_WEST, ring_frame(SIDE_WEST, KIND_PASS, 2));
    send_and_settle(SIDE_WEST, ring_frame(SIDE_WEST, KIND_PASS, 3), 1000.0);
    spi_write(REG_CONFIG, NODE | 32'h200);
    wait_pin("wrap_east", 1'b1, 1000.0, waited);
    model.wrap_east = 1'b1;
    east.heartbeat_enable = 1'b1;
    #(1us);
    expect_replays(SIDE_EAST, retired);
    drain(10000.0);

    turned.crc_mode = CRC_TRUNCATED;
    turned.truncate_bytes = 20;
    send_and_settle(SIDE_WEST, turned, 1500.0);
    expected_errors[SIDE_WEST]++;
    spi_write(REG_CONFIG, NODE);
    wait_pin("wrap_east", 1'b0, 1000.0, waited);
    model.wrap_east = 1'b0;
    drain(10000.0);
    expect_counter("CNT_ERR_WEST after a turned frame cut in its payload", REG_CNT_ERR_WEST,
                   expected_errors[SIDE_WEST]);
    expect_counter("CNT_REPLAY", REG_CNT_REPLAY, expected_replays + model.deferred_replays - replays_lost());
  endtask

  // txa symbols and the rise of fault_irq, kept for the loss case
  bit txa_watch = 1'b0;
  bit [8:0] txa_symbols[$];
  realtime txa_symbol_ns[$];
  realtime fault_irq_rose_ns = -1.0;
  bit loss_stream_on = 1'b0;

  always @(posedge txa_clk) begin
    #(8ns);
    if (txa_watch) begin
      txa_symbols.push_back({txa_ctl, txa_data});
      txa_symbol_ns.push_back($realtime);
    end
  end

  always @(posedge fault_irq)
    fault_irq_rose_ns = $realtime;

  // IDLEs on txa after the frame whose last CRC byte was sampled at the given time, and whether a SOF ends them
  function automatic int idles_after(realtime done_ns, output bit sof_next);
    int count = 0;
    int start = -1;
    sof_next = 1'b0;
    foreach (txa_symbol_ns[i])
      if (start < 0 && txa_symbol_ns[i] > done_ns - 1.0 && txa_symbol_ns[i] < done_ns + 1.0)
        start = i;
    if (start < 0)
      return -1;
    for (int i = start + 1; i < txa_symbols.size(); i++) begin
      if (txa_symbols[i] != {1'b1, SYM_IDLE}) begin
        sof_next = txa_symbols[i][8] && txa_symbols[i][7:2] == 6'b010000;
        return count;
      end
      count++;
    end
    return count;
  endfunction

  // The west neighbor, its clock 1.3% fast, sends ring A passing frames of 16 payload words back to back, so
  // txa keeps a transit backlog and no added frame can start there. The west side then wraps on LINK_DOWN with
  // four ring B frames unretired, and twenty more leave on txb. The replay reads the first into the east add
  // queue, which has no room for the second. Frames 17, 19, 21 and 23 take the places of 1, 3, 5 and 7, and each
  // loss makes the replay skip the next frame as well, so frames 1 to 8 are lost. When the stream pauses the
  // first frame leaves, and frames 9 to 23 follow in order once a short burst has passed. Every replayed frame
  // but the last keeps a single IDLE, because more frames are due behind it.
  task automatic replay_falls_behind();
    localparam int UNRETIRED = 4;
    localparam int AFTER_WRAP = 20;
    realtime waited;
    realtime sof_edge;
    int lost_before;
    int model_lost_before;
    int replays_before;
    int west_logged;
    int east_logged;
    int evicted;
    int gap;
    int lost_count = 0;
    int checked_idles = 0;
    bit sof_next;
    bit lost[$];
    drb_frame due[$];
    drb_frame arrived[$];
    bit [31:0] data;

    model_lost_before = model.replays_lost(PORT_TXB) + lost_at_wrap[SIDE_WEST];
    spi_read(REG_CNT_LOST_WEST, data);
    lost_before = data;
    spi_write(REG_HB_TIMEOUT, 1000);
    spi_write(REG_IRQ_MASK, 32'h7F);
    spi_write(REG_IRQ, 32'hFF);
    fault_irq_rose_ns = -1.0;

    // Passing stream from a west neighbor 1.3% fast. Its first 16 frames take a single IDLE, so that the transit
    // backlog on txa is above WATERMARK before the wrap and does not empty at any frame's end.
    west.half_period = 5.0 / 1.013;
    loss_stream_on = 1'b1;
    fork
      for (int i = 0; loss_stream_on; i++) begin
        if (west.send_queue.size() < 2) begin
          drb_frame f = ring_frame(SIDE_WEST, KIND_PASS, 16);
          f.gap = i < 16 ? 1 : 2;
          send_ring(SIDE_WEST, f);
        end
        #(100ns);
      end
    join_none
    #(16us);

    // four ring B frames out of txb after the west neighbor's last heartbeat
    replays_before = expected_replays;
    west_wraps_behind(UNRETIRED, west_logged, east_logged);
    check_equal("unretired frames due for the replay", expected_replays - replays_before, UNRETIRED);

    // twenty more ring B frames leave on txb while the replay waits
    for (int i = 0; i < AFTER_WRAP; i++) begin
      drb_frame f = ring_frame(SIDE_EAST, KIND_PASS, 16);
      f.gap = 2;
      send_ring(SIDE_EAST, f);
    end
    settle(SIDE_EAST, 1500.0);
    for (int i = west_logged; i < west.rx_log.size(); i++)
      due.push_back(west.rx_log[i]);
    check_equal("frames due for the replay on txb", due.size(), UNRETIRED + AFTER_WRAP);
    for (int i = east_logged; i < east.rx_log.size(); i++)
      if (east.rx_log[i].wrap != 0)
        fail($sformatf("txa: replayed frame %s left at %0.0f ns while the passing stream lasted, %0.0f ns after the wrap",
                       east.rx_log[i].text(), east.rx_log[i].done_ns, east.rx_log[i].done_ns - west_wrapped_ns));

    // Frames 16 to 23 took the places of 0 to 7. Frame 0 was already whole in the add queue, and every other
    // frame whose place was taken before the replay read it is lost with the frame after it.
    evicted = due.size() - 16;
    foreach (due[k])
      lost.push_back(1'b0);
    for (int k = 1; k < evicted; k++)
      if (!lost[k]) begin
        lost[k] = 1'b1;
        if (k + 1 < due.size())
          lost[k + 1] = 1'b1;
      end
    foreach (lost[k])
      lost_count += lost[k];
    expect_counter("CNT_LOST_WEST while the stream lasts", REG_CNT_LOST_WEST,
                   lost_before + lost_count);
    if (fault_irq_rose_ns < 0.0) begin
      fail("fault_irq did not rise for the first lost frame");
    end else if (due.size() > 17) begin
      sof_edge = sof_on_txb(due[17]) - 8.0;
      $display("fault_irq rose %0.1f ns after the SOF of frame 17 left txb", fault_irq_rose_ns - sof_edge);
      check_range("fault_irq rise after the SOF of frame 17 on txb (ns)", longint'(fault_irq_rose_ns - sof_edge),
                  -330, longint'(6.0 * core_period + 6.0));
    end

    // A pause of 50 IDLEs lets the held replay start, and a burst then queues behind it. HB_PERIOD at 1024 keeps
    // most heartbeats out of the gaps after the replayed frames, where they would leave the IDLE count open.
    spi_write(REG_HB_PERIOD, 1024);
    txa_symbols.delete();
    txa_symbol_ns.delete();
    txa_watch = 1'b1;
    loss_stream_on = 1'b0;
    #(200ns);
    if (west.send_queue.size() == 0)
      fail("west stream ended before its pause");
    else
      west.send_queue[$].gap = 50;
    for (int i = 0; i < 6; i++) begin
      drb_frame f = ring_frame(SIDE_WEST, KIND_PASS, 16);
      f.gap = 2;
      send_ring(SIDE_WEST, f);
    end
    settle(SIDE_WEST, 2000.0);
    drain(20000.0);
    txa_watch = 1'b0;

    // replays on txa, frame by frame, each in its place among those not lost
    for (int i = east_logged; i < east.rx_log.size(); i++)
      if (east.rx_log[i].wrap == 1)
        arrived.push_back(east.rx_log[i]);
    foreach (due[k]) begin
      int seen = 0;
      int position = -1;
      int place = 0;
      for (int j = 0; j < k; j++)
        place += !lost[j];
      foreach (arrived[j])
        if (arrived[j].same_content(due[k])) begin
          seen++;
          position = j;
        end
      if (lost[k] && seen != 0)
        fail($sformatf("txa: frame %0d %s replayed, but it was due to be lost", k, due[k].text()));
      if (!lost[k] && seen != 1)
        fail($sformatf("txa: frame %0d %s replayed %0d times, expected once", k, due[k].text(), seen));
      if (!lost[k] && seen == 1 && position != place)
        fail($sformatf("txa: frame %0d %s replayed in place %0d, expected %0d", k, due[k].text(), position, place));

      // A heartbeat after the first IDLE leaves the count open, so that frame is not judged.
      if (!lost[k] && seen == 1) begin
        gap = idles_after(arrived[position].done_ns, sof_next);
        if (k == due.size() - 1 && (gap >= 2 || sof_next)) begin
          checked_idles++;
          if (gap < 2)
            fail($sformatf("txa: last replayed frame followed by %0d IDLE, expected both", gap));
        end else if (k < due.size() - 1 && (gap >= 2 || sof_next)) begin
          checked_idles++;
          if (gap != 1)
            fail($sformatf("txa: replayed frame %0d followed by %0d IDLEs with more frames due, expected 1", k, gap));
        end
      end
    end
    $display("%0d of %0d frames due lost, %0d replayed, IDLEs judged after %0d of them", lost_count, due.size(),
             arrived.size(), checked_idles);
    check_equal("frames replayed onto ring A", arrived.size(), due.size() - lost_count);
    check_equal("replays the model counts as lost",
                model.replays_lost(PORT_TXB) + lost_at_wrap[SIDE_WEST] - model_lost_before, lost_count);

    // counters and IRQ
    expect_counter("CNT_REPLAY", REG_CNT_REPLAY, expected_replays + model.deferred_replays - replays_lost());
    if (fault_irq !== 1'b1)
      fail("fault_irq low with IRQ.replay_lost unmasked after a loss");
    replay_loss_check("after the replay fell behind");
    if (fault_irq !== 1'b0)
      fail("fault_irq still high after IRQ.replay_lost was cleared");

    // LINK_DOWN ends and the west side comes up
    west.half_period = 5.0;
    west.send_link_down = 1'b0;
    west.heartbeat_enable = 1'b1;
    wait_pin("wrap_west", 1'b0, 20000.0, waited);
    model.wrap_west = 1'b0;
    spi_write(REG_HB_PERIOD, 128);
    spi_write(REG_IRQ_MASK, 0);
    spi_write(REG_HB_TIMEOUT, 100);
    spi_write(REG_IRQ, 32'hFF);
  endtask

  // A transmit reset lands while the replay of a forced west wrap is on txa. The replayed frame that it cuts was
  // counted in CNT_REPLAY when it was read whole, so it is lost without a count and never sent again, and the
  // frames after it leave once the reset ends.
  task automatic replay_cut_by_tx_reset();
    realtime waited;
    int retired;
    int west_logged;
    int east_logged;
    int cut_count = 0;
    bit [31:0] lost_west;
    drb_frame due[$];

    spi_read(REG_CNT_LOST_WEST, lost_west);
    wait_heartbeat_sent(SIDE_WEST);
    west.heartbeat_enable = 1'b0;
    retired = west.last_heartbeat_sent;
    west_logged = west.rx_log.size();
    for (int i = 0; i < 16; i++)
      send_ring(SIDE_EAST, ring_frame(SIDE_EAST, KIND_PASS, 16));
    drain(20000.0);
    for (int i = west_logged; i < west.rx_log.size(); i++)
      due.push_back(west.rx_log[i]);
    check_equal("frames out of txb before the forced wrap", due.size(), 16);

    east_logged = east.rx_log.size();
    spi_write(REG_CONFIG, NODE | 32'h100);
    wait_pin("wrap_west", 1'b1, 1000.0, waited);
    model.wrap_west = 1'b1;
    west.heartbeat_enable = 1'b1;
    expect_replays(SIDE_WEST, retired);

    // the replay takes about 12 us on txa, and the reset holds it for 3 us in the middle
    tolerate(1);
    #(2us);
    spi_write(REG_RESET, 32'h4);
    #(3us);
    spi_write(REG_RESET, 0);
    #(1us);
    drain(20000.0);
    tolerate(0);

    for (int i = east_logged; i < east.rx_log.size(); i++)
      if (east.rx_log[i].crc_mode == CRC_TRUNCATED && east.rx_log[i].words.size() > 0)
        foreach (due[k])
          if (due[k].words[0] == east.rx_log[i].words[0]) begin
            cut_count++;
            foreach (model.ring_expect[j])
              if (model.ring_expect[j].history_frame == due[k]) begin
                model.ring_expect[j].optional = 1'b1;
                model.ring_expect[j].history_frame = null;
              end
            for (int n = i + 1; n < east.rx_log.size(); n++)
              if (east.rx_log[n].crc_mode == CRC_GOOD && east.rx_log[n].same_content(due[k]))
                fail($sformatf("txa: replayed frame %s cut by RESET.tx sent again", due[k].text()));
          end
    check_equal("replayed frames cut by RESET.tx", cut_count, 1);
    expect_counter("CNT_LOST_WEST after a replayed frame was cut by RESET.tx", REG_CNT_LOST_WEST, lost_west);
    expect_counter("CNT_REPLAY", REG_CNT_REPLAY, expected_replays + model.deferred_replays - replays_lost());

    spi_write(REG_CONFIG, NODE);
    wait_pin("wrap_west", 1'b0, 1000.0, waited);
    model.wrap_west = 1'b0;
  endtask

  // The replayed frame that RESET.tx cut reached the east neighbor short, so neither end counts it. The next
  // east heartbeat must retire every frame sent on txa, and a forced east wrap replays only the two sent after it.
  task automatic tx_cut_not_counted();
    realtime waited;
    int retired;

    wait_heartbeat_sent(SIDE_EAST);
    east.heartbeat_enable = 1'b0;
    retired = east.last_heartbeat_sent;
    send_ring(SIDE_WEST, ring_frame(SIDE_WEST, KIND_PASS, 2));
    send_and_settle(SIDE_WEST, ring_frame(SIDE_WEST, KIND_PASS, 3), 1000.0);
    spi_write(REG_CONFIG, NODE | 32'h200);
    wait_pin("wrap_east", 1'b1, 1000.0, waited);
    model.wrap_east = 1'b1;
    east.heartbeat_enable = 1'b1;
    #(1us);
    expect_replays(SIDE_EAST, retired);
    drain(10000.0);

    spi_write(REG_CONFIG, NODE);
    wait_pin("wrap_east", 1'b0, 1000.0, waited);
    model.wrap_east = 1'b0;
    drain(10000.0);
    expect_counter("CNT_REPLAY after the east wrap behind the cut frame", REG_CNT_REPLAY,
                   expected_replays + model.deferred_replays - replays_lost());
  endtask

  // copies of a frame that reached the east neighbor since its log held east_logged frames
  function automatic int txa_copies(drb_frame f, int east_logged);
    int seen = 0;
    for (int i = east_logged; i < east.rx_log.size(); i++)
      seen += east.rx_log[i].same_content(f);
    return seen;
  endfunction

  // The frames sent on txb after a first west replay are replayed once each by the second, the counters follow, and
  // the west side comes up again.
  task automatic later_replayed_once(drb_frame later[$], int east_logged, string what, bit [31:0] replays,
                                     bit [31:0] lost_west);
    realtime waited;
    int seen;
    foreach (later[k]) begin
      seen = txa_copies(later[k], east_logged);
      if (seen != 1)
        fail($sformatf("txa: later frame %0d %s replayed %0d times %s, expected once", k, later[k].text(), seen, what));
    end
    expect_counter($sformatf("CNT_REPLAY %s", what), REG_CNT_REPLAY, replays);
    expect_counter($sformatf("CNT_LOST_WEST %s", what), REG_CNT_LOST_WEST, lost_west);

    west.send_link_down = 1'b0;
    west.heartbeat_enable = 1'b1;
    wait_pin("wrap_west", 1'b0, 20000.0, waited);
    model.wrap_west = 1'b0;
    spi_write(REG_HB_TIMEOUT, 100);
  endtask

  // With the west neighbor's heartbeats held, long frames leave on txb unretired, and a forced west wrap is set
  // and lifted by the next SPI write, while its replay runs.
  task automatic lifted_west_wrap(int count, output drb_frame sent[$], output bit [31:0] lost_west,
                                  output bit [31:0] replay_count);
    realtime waited;
    int retired;
    int west_logged;
    int replays_before;

    spi_write(REG_HB_TIMEOUT, 1000);
    spi_read(REG_CNT_LOST_WEST, lost_west);
    spi_read(REG_CNT_REPLAY, replay_count);
    wait_heartbeat_sent(SIDE_WEST);
    west.heartbeat_enable = 1'b0;
    retired = west.last_heartbeat_sent;
    west_logged = west.rx_log.size();
    for (int i = 0; i < count; i++)
      send_ring(SIDE_EAST, ring_frame(SIDE_EAST, KIND_PASS, 16));
    drain(20000.0);
    sent.delete();
    for (int i = west_logged; i < west.rx_log.size(); i++)
      sent.push_back(west.rx_log[i]);
    check_equal("frames out of txb before the forced wrap", sent.size(), count);

    replays_before = expected_replays;
    spi_write(REG_CONFIG, NODE | 32'h100);
    wait_pin("wrap_west", 1'b1, 1000.0, waited);
    model.wrap_west = 1'b1;
    expect_replays(SIDE_WEST, retired);
    check_equal("frames due for the forced wrap's replay", expected_replays - replays_before, count);
    spi_write(REG_CONFIG, NODE);
    wait_pin("wrap_west", 1'b0, 1000.0, waited);
    model.wrap_west = 1'b0;
  endtask

  // Ten long frames leave on txb with no heartbeat from the west to retire them. A forced west wrap replays them
  // and is lifted while the replay runs, which then ends with the tenth. Four more frames leave on txb 3 us
  // later, and 3 us after that the west neighbor sends LINK_DOWN. The ten have left the history as they were
  // read, so the replay of this wrap carries the four alone.
  task automatic replay_not_repeated();
    localparam int FIRST = 10;
    localparam int LATER = 4;
    realtime waited;
    int west_logged;
    int east_logged;
    bit [31:0] lost_west;
    bit [31:0] replay_count;
    drb_frame first[$];
    drb_frame later[$];

    // forced wrap, lifted about 4 us later with the replay still running
    lifted_west_wrap(FIRST, first, lost_west, replay_count);
    drain(20000.0);
    #(1us);

    west_logged = west.rx_log.size();
    for (int i = 0; i < LATER; i++)
      send_ring(SIDE_EAST, ring_frame(SIDE_EAST, KIND_PASS, 16));
    settle(SIDE_EAST, 1000.0);
    for (int i = west_logged; i < west.rx_log.size(); i++)
      later.push_back(west.rx_log[i]);
    check_equal("frames out of txb after the replay", later.size(), LATER);

    // LINK_DOWN from the west, which goes out in its next heartbeat slot
    #(2us);
    east_logged = east.rx_log.size();
    west.send_link_down = 1'b1;
    wait_pin("wrap_west", 1'b1, 3000.0, waited);
    model.wrap_west = 1'b1;
    foreach (later[i]) begin
      drb_frame f = later[i].copy();
      model.expect_replay(f, PORT_TXA, f.wrap + 1, later[i]);
    end
    expected_replays += LATER;
    drain(20000.0);

    for (int i = east_logged; i < east.rx_log.size(); i++)
      foreach (first[k])
        if (east.rx_log[i].same_content(first[k]))
          fail($sformatf("txa: frame %0d of the first replay %s replayed again after LINK_DOWN", k, first[k].text()));
    later_replayed_once(later, east_logged, "after two replays", replay_count + FIRST + LATER, lost_west);
  endtask

  // A forced west wrap replays ten frames and is lifted by the next SPI write, while that replay still runs. Thirty
  // long frames then leave on txb back to back. They reach the west neighbor, so the replay must end with the
  // tenth, and none of the thirty may appear on txa.
  task automatic replay_lift_bound();
    localparam int FIRST = 10;
    localparam int AFTER_LIFT = 30;
    int west_logged;
    bit [31:0] lost_west;
    bit [31:0] replay_count;
    drb_frame first[$];
    drb_frame f;

    lifted_west_wrap(FIRST, first, lost_west, replay_count);
    west_logged = west.rx_log.size();
    for (int i = 0; i < AFTER_LIFT; i++) begin
      f = ring_frame(SIDE_EAST, KIND_PASS, 16);
      f.gap = 2;
      send_ring(SIDE_EAST, f);
    end
    drain(40000.0);
    check_equal("frames out of txb after the lift", west.rx_log.size() - west_logged, AFTER_LIFT);
    expect_counter("CNT_REPLAY after a lifted forced wrap", REG_CNT_REPLAY, replay_count + FIRST);
    expect_counter("CNT_LOST_WEST after a lifted forced wrap", REG_CNT_LOST_WEST, lost_west);

    west.heartbeat_enable = 1'b1;
    wait_heartbeat_sent(SIDE_WEST);
    #(2us);
    spi_write(REG_HB_TIMEOUT, 100);
  endtask

  // A forced west wrap replays ten frames and is lifted by the next SPI write. Two more frames leave on txb, and
  // while the ten are still being replayed the west neighbor sends LINK_DOWN, so the side wraps again. The replay
  // extended by that wrap must carry the ten once and then the two, each once.
  task automatic replay_extended_after_lift();
    localparam int FIRST = 10;
    localparam int LATER = 2;
    realtime waited;
    realtime lifted_ns;
    int west_logged;
    int east_logged;
    int seen;
    int replayed_before_wrap = 0;
    bit [31:0] lost_west;
    bit [31:0] replay_count;
    drb_frame first[$];
    drb_frame later[$];
    drb_frame f;

    east_logged = east.rx_log.size();
    lifted_west_wrap(FIRST, first, lost_west, replay_count);
    lifted_ns = $realtime;

    west_logged = west.rx_log.size();
    for (int i = 0; i < LATER; i++) begin
      f = ring_frame(SIDE_EAST, KIND_PASS, 16);
      f.gap = 2;
      send_ring(SIDE_EAST, f);
    end
    wait (west.rx_log.size() == west_logged + LATER || $realtime > lifted_ns + 3000.0);
    for (int i = west_logged; i < west.rx_log.size(); i++)
      later.push_back(west.rx_log[i]);
    check_equal("frames out of txb after the lift", later.size(), LATER);

    // LINK_DOWN from the west while the replay of the ten still runs
    west.send_link_down = 1'b1;
    wait_pin("wrap_west", 1'b1, 3000.0, waited);
    model.wrap_west = 1'b1;
    for (int i = east_logged; i < east.rx_log.size(); i++)
      replayed_before_wrap += east.rx_log[i].wrap == 1;
    $display("second west wrap %0.0f ns after the lift, %0d of the first %0d replayed by then",
             $realtime - lifted_ns, replayed_before_wrap, FIRST);
    if (replayed_before_wrap >= FIRST)
      fail("the replay of the first frames ended before the second wrap, so the case tests nothing");
    foreach (later[i]) begin
      f = later[i].copy();
      model.expect_replay(f, PORT_TXA, f.wrap + 1, later[i]);
    end
    expected_replays += LATER;
    drain(20000.0);

    foreach (first[k]) begin
      seen = txa_copies(first[k], east_logged);
      if (seen != 1)
        fail($sformatf("txa: frame %0d of the first replay %s replayed %0d times, expected once", k, first[k].text(),
                       seen));
    end
    later_replayed_once(later, east_logged, "after a wrap during a lifted wrap's replay", replay_count + FIRST + LATER,
                        lost_west);
  endtask

  // Long ring B frames leave on txb after the west neighbor's last heartbeat, and the west side wraps on its LINK_DOWN
  task automatic west_wraps_behind(int unretired, output int west_logged, output int east_logged);
    realtime waited;
    int retired;
    wait_heartbeat_sent(SIDE_WEST);
    west.heartbeat_enable = 1'b0;
    retired = west.last_heartbeat_sent;
    west_logged = west.rx_log.size();
    east_logged = east.rx_log.size();
    for (int i = 0; i < unretired; i++) begin
      drb_frame f = ring_frame(SIDE_EAST, KIND_PASS, 16);
      f.gap = 2;
      send_ring(SIDE_EAST, f);
    end
    settle(SIDE_EAST, 1000.0);
    check_equal("ring B frames out of txb before the wrap", west.rx_log.size() - west_logged, unretired);

    west.send_link_down = 1'b1;
    wait_pin("wrap_west", 1'b1, 3000.0, waited);
    model.wrap_west = 1'b1;
    expect_replays(SIDE_WEST, retired);
  endtask

  // The frames that left on txb since west_logged, due for the west replay, and the replays on txa since east_logged
  function automatic void west_replay_logs(int west_logged, int east_logged, int count, ref drb_frame due[$],
                                           ref drb_frame arrived[$]);
    for (int i = west_logged; i < west.rx_log.size(); i++)
      due.push_back(west.rx_log[i]);
    check_equal("frames due for the replay on txb", due.size(), count);
    for (int i = east_logged; i < east.rx_log.size(); i++)
      if (east.rx_log[i].wrap == 1)
        arrived.push_back(east.rx_log[i]);
  endfunction

  // How often a due frame arrived, and where the last copy is among the arrivals
  function automatic int replay_seen(drb_frame f, ref drb_frame arrived[$], output int position);
    int seen = 0;
    position = -1;
    foreach (arrived[j])
      if (arrived[j].same_content(f)) begin
        seen++;
        position = j;
      end
    return seen;
  endfunction

  // LINK_DOWN ends, the west side comes up, and both neighbors return to our rate
  task automatic west_outage_ends();
    realtime waited;
    east.half_period = 5.0;
    west.half_period = 5.0;
    east.heartbeat_period = 128;
    west.send_link_down = 1'b0;
    west.heartbeat_enable = 1'b1;
    wait_pin("wrap_west", 1'b0, 20000.0, waited);
    model.wrap_west = 1'b0;
    spi_write(REG_HB_PERIOD, 128);
  endtask

  // Ring A is idle, and ring B frames of 16 payload words bound west come back to back from an east neighbor 1.3%
  // fast, so txb sends one every 740 ns. Sixteen of them leave unretired before the west side wraps on LINK_DOWN
  // and 100 more after it. txa keeps pace with a single IDLE after each replayed frame, but reading a frame out
  // of the history takes longer than 740 ns, so now and then the frame being read is cut and the next one is
  // skipped. Lost frames must therefore come in pairs of neighbors, and every other frame due must be replayed
  // once and in order.
  task automatic replay_behind_idle_ring();
    localparam int UNRETIRED = 16;
    localparam int AFTER_WRAP = 100;
    int lost_before;
    int west_logged;
    int east_logged;
    int gap;
    int lost_count = 0;
    int run_length = 0;
    int checked_idles = 0;
    int last_position = -1;
    bit sof_next;
    bit [31:0] data;
    drb_frame due[$];
    drb_frame arrived[$];
    string pattern = "";

    spi_read(REG_CNT_LOST_WEST, data);
    lost_before = data;
    spi_write(REG_HB_TIMEOUT, 1000);
    spi_write(REG_HB_PERIOD, 1024);
    east.heartbeat_period = 1024;
    spi_write(REG_IRQ_MASK, 32'h7F);
    spi_write(REG_IRQ, 32'hFF);
    east.half_period = 5.0 / 1.013;

    west_wraps_behind(UNRETIRED, west_logged, east_logged);
    txa_symbols.delete();
    txa_symbol_ns.delete();
    txa_watch = 1'b1;
    for (int i = 0; i < AFTER_WRAP; i++) begin
      drb_frame f = ring_frame(SIDE_EAST, KIND_PASS, 16);
      f.gap = 2;
      send_ring(SIDE_EAST, f);
    end
    settle(SIDE_EAST, 2000.0);
    drain(20000.0);
    txa_watch = 1'b0;

    // frame by frame on txa
    west_replay_logs(west_logged, east_logged, UNRETIRED + AFTER_WRAP, due, arrived);
    foreach (due[k]) begin
      int position;
      int seen = replay_seen(due[k], arrived, position);
      if (seen > 1)
        fail($sformatf("txa: frame %0d %s replayed %0d times", k, due[k].text(), seen));
      if (seen == 0) begin
        lost_count++;
        run_length++;
        pattern = {pattern, $sformatf(" %0d", k)};
        continue;
      end
      if (run_length % 2 != 0)
        fail($sformatf("txa: %0d frames lost just before frame %0d, not a cut frame and the one skipped after it",
                       run_length, k));
      run_length = 0;
      if (position < last_position)
        fail($sformatf("txa: frame %0d %s replayed out of order", k, due[k].text()));
      last_position = position;
      gap = idles_after(arrived[position].done_ns, sof_next);
      if (gap >= 2 || sof_next) begin
        checked_idles++;
        if (k < due.size() - 1 && gap != 1)
          fail($sformatf("txa: replayed frame %0d followed by %0d IDLEs with more frames due, expected 1", k, gap));
        if (k == due.size() - 1 && gap < 2)
          fail($sformatf("txa: last replayed frame followed by %0d IDLE, expected both", gap));
      end
    end
    if (run_length % 2 != 0)
      fail($sformatf("txa: the last %0d frames due lost, not a cut frame and the one skipped after it", run_length));
    $display("%0d of %0d frames due lost (%s ), IDLEs judged after %0d of %0d replayed", lost_count, due.size(),
             pattern, checked_idles, arrived.size());
    if (lost_count == 0)
      fail("no frame lost although the replay reads slower than txb sends");
    expect_counter("CNT_LOST_WEST after a replay behind an idle ring", REG_CNT_LOST_WEST, lost_before + lost_count);
    expect_counter("CNT_REPLAY", REG_CNT_REPLAY, expected_replays + model.deferred_replays - replays_lost());
    if (fault_irq !== 1'b1)
      fail("fault_irq low with IRQ.replay_lost unmasked after a loss");
    replay_loss_check("after a replay behind an idle ring");

    west_outage_ends();
    spi_write(REG_IRQ_MASK, 0);
    spi_write(REG_HB_TIMEOUT, 100);
    spi_write(REG_IRQ, 32'hFF);
  endtask

  // Ring B frames of 16 payload words bound west come from an east neighbor 1.3% fast. Sixteen leave unretired
  // before the west side wraps on LINK_DOWN, and 164 more follow back to back with one IDLE, while a west neighbor
  // as fast sends 120 passing frames that hold the replay back on txa. The replay falls 16 behind and loses frames,
  // then catches up once the passing stream ends. With the passing stream started lead_ns after the ring B frames,
  // the first header written after that takes the place of the frame being read in the cycle in which its last word
  // is read (found by a sweep of lead_ns at 10 ns steps, 270 to 300 ns). That frame leaves whole and must count as
  // replayed, so the counters must match what arrives.
  task automatic replay_last_word_overwritten(realtime lead_ns);
    localparam int UNRETIRED = 16;
    localparam int AFTER_WRAP = 164;
    localparam int PASSING = 120;
    int west_logged;
    int east_logged;
    int lost_count = 0;
    int last_position = -1;
    bit [31:0] lost_before;
    bit [31:0] replays_before;
    drb_frame due[$];
    drb_frame arrived[$];
    drb_frame f;

    spi_read(REG_CNT_LOST_WEST, lost_before);
    spi_read(REG_CNT_REPLAY, replays_before);
    spi_write(REG_HB_TIMEOUT, 1000);
    spi_write(REG_HB_PERIOD, 1024);
    east.heartbeat_period = 1024;
    east.half_period = 5.0 / 1.013;
    west.half_period = 5.0 / 1.013;

    west_wraps_behind(UNRETIRED, west_logged, east_logged);
    for (int i = 0; i < AFTER_WRAP; i++) begin
      f = ring_frame(SIDE_EAST, KIND_PASS, 16);
      f.gap = 1;
      send_ring(SIDE_EAST, f);
    end
    #(lead_ns * 1ns);
    for (int i = 0; i < PASSING; i++) begin
      f = ring_frame(SIDE_WEST, KIND_PASS, 16);
      f.gap = 1;
      send_ring(SIDE_WEST, f);
    end
    settle(SIDE_EAST, 2000.0);
    settle(SIDE_WEST, 2000.0);
    drain(40000.0);

    // each due frame at most once on txa and in order, and the counters as the frames that arrived
    west_replay_logs(west_logged, east_logged, UNRETIRED + AFTER_WRAP, due, arrived);
    foreach (due[k]) begin
      int position;
      int seen = replay_seen(due[k], arrived, position);
      if (seen > 1)
        fail($sformatf("txa: frame %0d %s replayed %0d times", k, due[k].text(), seen));
      if (seen == 0)
        lost_count++;
      else if (position < last_position)
        fail($sformatf("txa: frame %0d %s replayed out of order", k, due[k].text()));
      else
        last_position = position;
    end
    $display("%0d of %0d frames due lost, %0d replayed", lost_count, due.size(), arrived.size());
    if (lost_count == 0)
      fail("no frame lost although the passing stream held the replay back");
    expect_counter("CNT_REPLAY after the replay caught up", REG_CNT_REPLAY, replays_before + arrived.size());
    expect_counter("CNT_LOST_WEST after the replay caught up", REG_CNT_LOST_WEST, lost_before + lost_count);
    replay_loss_check("after the replay caught up");

    west_outage_ends();
    spi_write(REG_HB_TIMEOUT, 100);
    spi_write(REG_IRQ, 32'hFF);
  endtask

  // Frame starts on hout, each put at the hout_clk edge that launched its first byte
  realtime hout_start_ns[$];
  bit [31:0] hout_start_header[$];
  realtime hout_edge_ns = 0.0;
  realtime hout_first_ns = 0.0;
  bit [7:0] hout_header_bytes[$];
  bit hout_in_frame = 1'b0;

  always @(hout_clk) begin
    hout_edge_ns = $realtime;
    #(8ns);
    if (hout_valid === 1'b1) begin
      if (!hout_in_frame) begin
        hout_in_frame = 1'b1;
        hout_first_ns = hout_edge_ns;
        hout_header_bytes.delete();
      end
      if (hout_header_bytes.size() < 4) begin
        hout_header_bytes.push_back(hout_data);
        if (hout_header_bytes.size() == 4) begin
          hout_start_ns.push_back(hout_first_ns);
          hout_start_header.push_back({hout_header_bytes[0], hout_header_bytes[1], hout_header_bytes[2],
                                       hout_header_bytes[3]});
        end
      end
    end else begin
      hout_in_frame = 1'b0;
    end
  end

  function automatic realtime hout_start_of(drb_frame f);
    for (int i = hout_start_header.size() - 1; i >= 0; i--)
      if (hout_start_header[i] == f.words[0])
        return hout_start_ns[i];
    return -1.0;
  endfunction

  // last CRC byte of a frame at the receive pins, from the edge that launched its SOF
  function automatic realtime crc_end_at_rx(drb_frame f);
    return f.sent_ns - 2.5 + 10.0 * (4 * f.length() + 4);
  endfunction

  // A frame parked behind a one-frame gap is delivered by the age skip. With Q = AGE_LIMIT / 4 rounded up, its
  // first byte on hout must come 4Q ticks plus 340 ns to 5Q ticks plus 390 ns and 26 ns a payload word after
  // its CRC word was received.
  task automatic age_skip_trial(int source, realtime offset, int age_limit);
    drb_frame parked;
    realtime tick_ns = 27.0 * core_period;
    int quarter = (age_limit + 3) / 4;
    realtime low;
    realtime high;
    realtime start;

    spi_write(REG_AGE_LIMIT, age_limit);
    send_and_settle(SIDE_EAST, directed_frame(NODE, source, 2, 50));
    #(offset * 1ns);
    parked = directed_frame(NODE, source, 2, 52);
    send_ring(SIDE_EAST, parked);
    model.age_key(source * 4 + 2);
    settle(SIDE_EAST, 5.0 * quarter * tick_ns + 1500.0);
    low = 4.0 * quarter * tick_ns + 340.0;
    high = 5.0 * quarter * tick_ns + 390.0 + 26.0 * parked.payload_length();
    start = hout_start_of(parked) - crc_end_at_rx(parked);
    $display("AGE_LIMIT %0d: skipped-to frame on hout %0.1f ns after its CRC, expected %0.1f to %0.1f ns",
             age_limit, start, low, high);
    if (start < low || start > high)
      fail($sformatf("AGE_LIMIT %0d: skipped-to frame on hout %0.1f ns after its CRC, expected %0.1f to %0.1f ns",
                     age_limit, start, low, high));
    send_and_settle(SIDE_EAST, directed_frame(NODE, source, 2, 51));
    drain();
  endtask

  task automatic test_age_skip_timing();
    for (int i = 0; i < 6; i++)
      age_skip_trial(1 + i % 4 + 56 * (i / 4), 61.0 * i, i % 2 ? 4 : 10);
    spi_write(REG_AGE_LIMIT, 2000);
    expect_counter("CNT_SKIP", REG_CNT_SKIP, model.filter.skips);
    expect_counter("CNT_HOST_OUT", REG_CNT_HOST_OUT, model.filter.delivered);
  endtask

  // Fourteen keys on ring A each park one frame behind a gap of one, 3 us apart, with AGE_LIMIT far out of
  // reach. The 13th and the 14th parked frame must each skip exactly one gap, that of the oldest key still
  // parked, and the frames that then close the other twelve gaps are delivered with the parked ones.
  task automatic park_limit();
    localparam int KEYS = 14;
    localparam int FIRST_SEQ = 900;
    int skips_before;
    int headers_before;
    bit skip_read = 1'b0;
    bit [31:0] skips_at_13;
    bit [31:0] data;
    drb_frame parked[KEYS];

    spi_write(REG_AGE_LIMIT, 60000);
    spi_read(REG_CNT_SKIP, data);
    skips_before = data;

    // one frame of each key delivered, with the resync flag, so that earlier windows do not matter
    for (int k = 0; k < KEYS; k++)
      send_ring(SIDE_WEST, directed_frame(NODE, NODE + 1 + k, 1, FIRST_SEQ, 1, 1'b1));
    settle(SIDE_WEST, 1500.0);

    for (int k = 0; k < KEYS; k++) begin
      headers_before = hout_start_header.size();
      parked[k] = directed_frame(NODE, NODE + 1 + k, 1, FIRST_SEQ + 2, 1);
      send_ring(SIDE_WEST, parked[k]);
      if (k >= 12)
        model.age_key((NODE + 1 + k - 12) * 4 + 1);
      if (k == 12)
        fork
          begin
            #(1us);
            spi_read(REG_CNT_SKIP, skips_at_13);
            skip_read = 1'b1;
          end
        join_none
      #(3us);

      // the host sees the frame skipped to, and nothing else
      if (hout_start_header.size() - headers_before != (k >= 12 ? 1 : 0))
        fail($sformatf("hout: %0d frames delivered after parked frame %0d, expected %0d",
                       hout_start_header.size() - headers_before, k + 1, k >= 12 ? 1 : 0));
      for (int i = headers_before; i < hout_start_header.size(); i++)
        if (k < 12 || hout_start_header[i] != parked[k - 12].words[0])
          fail($sformatf("hout: frame of source %0d sequence %0d delivered after parked frame %0d",
                         hout_start_header[i][25:20], hout_start_header[i][17:6], k + 1));
    end
    wait (skip_read);
    check_equal("CNT_SKIP after the 13th parked frame", skips_at_13, skips_before + 1);
    expect_counter("CNT_SKIP after the 14th parked frame", REG_CNT_SKIP, skips_before + 2);

    // the gaps close, behind the window for the two keys skipped
    headers_before = hout_start_header.size();
    for (int k = 0; k < KEYS; k++)
      send_ring(SIDE_WEST, directed_frame(NODE, NODE + 1 + k, 1, FIRST_SEQ + 1, 1));
    settle(SIDE_WEST, 3000.0);
    check_equal("frames delivered when the gaps close", hout_start_header.size() - headers_before, 2 * (KEYS - 2));
    expect_counter("CNT_SKIP", REG_CNT_SKIP, model.filter.skips);
    expect_counter("CNT_DUPLICATE", REG_CNT_DUPLICATE, model.filter.duplicates);
    expect_counter("CNT_HOST_OUT", REG_CNT_HOST_OUT, model.filter.delivered);
  endtask

  // The 13th and 14th frames parked on ring A arrive while ring B releases a run of thirteen long frames. The
  // release of the first skip then waits behind the run, and the 14th parks while that skip is pending. Its own
  // skip must follow as the frame skipped to first goes to the host.
  task automatic park_limit_behind_run();
    localparam int KEYS = 14;
    localparam int FIRST_SEQ = 1500;
    localparam int RUN_SOURCE = 60;
    localparam int RUN_SEQ = 700;
    int skips_before = model.filter.skips;
    int headers_before;
    drb_frame parked[KEYS];

    // fresh windows
    for (int k = 0; k < KEYS; k++)
      send_ring(SIDE_WEST, directed_frame(NODE, NODE + 1 + k, 2, FIRST_SEQ, 1, 1'b1));
    settle(SIDE_WEST, 500.0);
    send_and_settle(SIDE_EAST, directed_frame(NODE, RUN_SOURCE, 1, RUN_SEQ, 1, 1'b1));

    // twelve parked on ring A, and the run parked on ring B behind its gap
    headers_before = hout_start_header.size();
    for (int k = 0; k < KEYS; k++)
      parked[k] = directed_frame(NODE, NODE + 1 + k, 2, FIRST_SEQ + 2, 1);
    for (int k = 0; k < 12; k++)
      send_ring(SIDE_WEST, parked[k]);
    for (int s = RUN_SEQ + 2; s <= RUN_SEQ + 13; s++)
      send_ring(SIDE_EAST, directed_frame(NODE, RUN_SOURCE, 1, s, 16));
    settle(SIDE_WEST, 0.0);
    settle(SIDE_EAST, 1500.0);
    check_equal("frames delivered with twelve parked on each ring", hout_start_header.size(), headers_before);

    // the run goes out, and two more frames park on ring A meanwhile
    headers_before = hout_start_header.size();
    send_ring(SIDE_EAST, directed_frame(NODE, RUN_SOURCE, 1, RUN_SEQ + 1, 0));
    settle(SIDE_EAST, 200.0);
    for (int k = 12; k < KEYS; k++) begin
      send_ring(SIDE_WEST, parked[k]);
      model.age_key((NODE + 1 + k - 12) * 4 + 2);
    end
    settle(SIDE_WEST, 0.0);
    for (int i = 0; i < 200 && hout_start_header.size() - headers_before < 13 + 2; i++)
      #(100ns);
    #(1us);
    check_equal("frames delivered after the run with 14 parked on ring A", hout_start_header.size() - headers_before,
                13 + 2);
    expect_counter("CNT_SKIP after 14 parked behind a run", REG_CNT_SKIP, skips_before + 2);

    headers_before = hout_start_header.size();
    for (int k = 0; k < KEYS; k++)
      send_ring(SIDE_WEST, directed_frame(NODE, NODE + 1 + k, 2, FIRST_SEQ + 1, 1));
    settle(SIDE_WEST, 3000.0);
    check_equal("frames delivered when the gaps behind the run close", hout_start_header.size() - headers_before,
                2 * (KEYS - 2));
    expect_counter("CNT_HOST_OUT", REG_CNT_HOST_OUT, model.filter.delivered);
  endtask

  // Twelve keys park one frame each behind a gap of one. The last of them then closes its gap and sends the
  // next number at once, which is judged while the run it closed still waits to be released. Only eleven frames
  // wait behind a gap at any time, so no gap may be skipped, and every frame is delivered once the gaps close.
  task automatic park_limit_gap_closed(int first_seq, int length);
    localparam int KEYS = 12;
    int skips_before = model.filter.skips;
    int headers_before;
    drb_frame closing;

    spi_write(REG_AGE_LIMIT, 60000);
    for (int k = 0; k < KEYS; k++)
      send_ring(SIDE_WEST, directed_frame(NODE, NODE + 1 + k, 0, first_seq, 1, 1'b1));
    settle(SIDE_WEST, 1500.0);

    // eleven parked, then the twelfth, the key that closes its gap next
    headers_before = hout_start_header.size();
    for (int k = 1; k <= KEYS; k++) begin
      send_ring(SIDE_WEST, directed_frame(NODE, NODE + 1 + k % KEYS, 0, first_seq + 2, 1));
      #(2us);
    end
    check_equal("frames delivered with twelve parked", hout_start_header.size(), headers_before);

    #(3us);
    closing = directed_frame(NODE, NODE + 1, 0, first_seq + 1, length);
    closing.gap = 2;
    send_ring(SIDE_WEST, closing);
    send_ring(SIDE_WEST, directed_frame(NODE, NODE + 1, 0, first_seq + 3, 0));
    settle(SIDE_WEST, 0.0);
    #(4us);
    check_equal($sformatf("frames delivered after a gap closed by %0d payload words", length),
                hout_start_header.size() - headers_before, 3);
    expect_counter("CNT_SKIP after a gap closed with twelve parked", REG_CNT_SKIP, skips_before);

    headers_before = hout_start_header.size();
    for (int k = 1; k < KEYS; k++)
      send_ring(SIDE_WEST, directed_frame(NODE, NODE + 1 + k, 0, first_seq + 1, 1));
    settle(SIDE_WEST, 3000.0);
    check_equal("frames delivered when the other eleven gaps close", hout_start_header.size() - headers_before,
                2 * (KEYS - 1));
    expect_counter("CNT_SKIP", REG_CNT_SKIP, model.filter.skips);
    expect_counter("CNT_HOST_OUT", REG_CNT_HOST_OUT, model.filter.delivered);
  endtask

  // The oldest parked frame stays parked after a park-limit skip of its own key, because the skip delivered a
  // lower number of that key and left a gap in front of it. When the count next passes 12, that frame is still
  // the oldest, so the skip must take its key again and deliver it.
  task automatic park_limit_oldest_skipped();
    localparam int KEYS = 13;
    localparam int FIRST_SEQ = 2300;
    int skips_before = model.filter.skips;
    int headers_before;
    drb_frame oldest;
    drb_frame lower;

    spi_write(REG_AGE_LIMIT, 60000);
    for (int k = 0; k < KEYS; k++)
      send_ring(SIDE_WEST, directed_frame(NODE, NODE + 1 + k, 1, FIRST_SEQ, 1, 1'b1));
    settle(SIDE_WEST, 1500.0);

    headers_before = hout_start_header.size();
    oldest = directed_frame(NODE, NODE + 1, 1, FIRST_SEQ + 4, 1);
    send_ring(SIDE_WEST, oldest);
    #(3us);
    lower = directed_frame(NODE, NODE + 1, 1, FIRST_SEQ + 2, 1);
    send_ring(SIDE_WEST, lower);
    #(3us);
    for (int k = 1; k <= 10; k++) begin
      send_ring(SIDE_WEST, directed_frame(NODE, NODE + 1 + k, 1, FIRST_SEQ + 2, 1));
      #(3us);
    end
    check_equal("frames delivered with twelve parked", hout_start_header.size(), headers_before);

    // 13 parked: the oldest key's skip delivers its lower frame
    send_ring(SIDE_WEST, directed_frame(NODE, NODE + 12, 1, FIRST_SEQ + 2, 1));
    model.age_key((NODE + 1) * 4 + 1);
    #(3us);
    check_equal("frames delivered after the 13th parked frame", hout_start_header.size() - headers_before, 1);
    if (hout_start_header.size() > headers_before && hout_start_header[headers_before] != lower.words[0])
      fail($sformatf("hout: frame of source %0d sequence %0d delivered after the 13th parked frame, expected %s",
                     hout_start_header[headers_before][25:20], hout_start_header[headers_before][17:6],
                     lower.text()));

    // 13 parked again, and the oldest is still the first frame parked
    headers_before = hout_start_header.size();
    send_ring(SIDE_WEST, directed_frame(NODE, NODE + 13, 1, FIRST_SEQ + 2, 1));
    model.age_key((NODE + 1) * 4 + 1);
    #(3us);
    check_equal("frames delivered after the next 13th parked frame", hout_start_header.size() - headers_before, 1);
    if (hout_start_header.size() > headers_before && hout_start_header[headers_before] != oldest.words[0])
      fail($sformatf("hout: frame of source %0d sequence %0d delivered after the next 13th parked frame, expected %s",
                     hout_start_header[headers_before][25:20], hout_start_header[headers_before][17:6],
                     oldest.text()));
    expect_counter("CNT_SKIP after two skips of the oldest key", REG_CNT_SKIP, skips_before + 2);

    // the gaps close, behind the window for the key skipped
    headers_before = hout_start_header.size();
    send_ring(SIDE_WEST, directed_frame(NODE, NODE + 1, 1, FIRST_SEQ + 1, 1));
    send_ring(SIDE_WEST, directed_frame(NODE, NODE + 1, 1, FIRST_SEQ + 3, 1));
    for (int k = 1; k < KEYS; k++)
      send_ring(SIDE_WEST, directed_frame(NODE, NODE + 1 + k, 1, FIRST_SEQ + 1, 1));
    settle(SIDE_WEST, 3000.0);
    check_equal("frames delivered when the gaps close", hout_start_header.size() - headers_before, 2 * (KEYS - 1));
    expect_counter("CNT_SKIP", REG_CNT_SKIP, model.filter.skips);
    expect_counter("CNT_DUPLICATE", REG_CNT_DUPLICATE, model.filter.duplicates);
    expect_counter("CNT_HOST_OUT", REG_CNT_HOST_OUT, model.filter.delivered);
  endtask

  // register map, SPI framing, interrupts
  task automatic spi_pattern(bit [6:0] address, bit [31:0] mask, bit [31:0] restore);
    spi_write(address, 32'hFFFF_FFFF);
    expect_register(address, mask);
    spi_write(address, 32'hA5A5_A5A5);
    expect_register(address, 32'hA5A5_A5A5 & mask);
    spi_write(address, 32'h5A5A_5A5A);
    expect_register(address, 32'h5A5A_5A5A & mask);
    spi_write(address, restore);
  endtask

  // every RW register keeps its own value, whichever order the writes come in
  task automatic register_map_check();
    bit [6:0] address[9] = '{REG_CONFIG, REG_RESET, REG_IRQ_MASK, REG_HB_PERIOD, REG_TICK_DIV, REG_HB_TIMEOUT,
                             REG_ERR_THRESH, REG_AGE_LIMIT, REG_WATERMARK};
    bit [31:0] value[2][9] = '{
      '{32'h0000_0025, 32'h0, 32'h0000_002A, 32'h0000_0300, 32'h0000_00B1, 32'h0000_0C35, 32'h0123_0045,
        32'h0000_1D4C, 32'h0000_001B},
      '{32'h0000_0053, 32'h0, 32'h0000_0015, 32'h0000_0240, 32'h0000_0093, 32'h0000_0A71, 32'h0246_0067,
        32'h0000_2B5E, 32'h0000_002E}};
    bit [31:0] restore[9] = '{32'h0, 32'h0, 32'h0, 32'd1024, 32'd135, 32'd40, 32'h03E8_0008, 32'd100, 32'd8};
    for (int round = 0; round < 2; round++) begin
      for (int n = 0; n < 9; n++) begin
        int i = round == 0 ? n : 8 - n;
        spi_write(address[i], value[round][i]);
      end
      // writes that change nothing
      spi_write(REG_ID, 32'h0000_0000);
      spi_write(REG_STATUS, 32'hFFFF_FFFF);
      spi_write(REG_IRQ, 32'h0000_0000);
      foreach (address[i])
        expect_register(address[i], value[round][i]);
      expect_register(REG_ID, 32'hD4B0_0001);
      expect_register(REG_STATUS, 0, 32'h0000_03F0);
    end
    foreach (address[i])
      spi_write(address[i], restore[i]);
  endtask

  // Both receive clocks stop and the chip is reset, with no input but SPI reads for 25 us. The wrap pins must be 1
  // while rst_n is low and after, IRQ must read 0 and fault_irq stay 0. Each side sends LINK_DOWN in its heartbeat
  // slots, every 1024 transmit clocks from the release, and no heartbeat. Once the clocks run, both sides come up,
  // and that is the first wrap event in IRQ.
  bit quiet_watch = 1'b0;
  bit [2:0] quiet_reported = 3'b000;

  always @(wrap_west or wrap_east or fault_irq or quiet_watch) begin
    if (quiet_watch && wrap_west !== 1'b1 && !quiet_reported[0]) begin
      fail($sformatf("wrap_west is %b during or after a chip reset with no other input", wrap_west));
      quiet_reported[0] = 1'b1;
    end
    if (quiet_watch && wrap_east !== 1'b1 && !quiet_reported[1]) begin
      fail($sformatf("wrap_east is %b during or after a chip reset with no other input", wrap_east));
      quiet_reported[1] = 1'b1;
    end
    if (quiet_watch && fault_irq !== 1'b0 && !quiet_reported[2]) begin
      fail($sformatf("fault_irq is %b during or after a chip reset with no other input", fault_irq));
      quiet_reported[2] = 1'b1;
    end
  end

  task automatic quiet_reset();
    realtime released;
    int link_downs[2];
    int heartbeats[2];
    int restarts[2];

    west.running = 1'b0;
    east.running = 1'b0;
    #(100ns);
    link_downs = '{west.chip_link_downs, east.chip_link_downs};
    heartbeats = '{west.chip_heartbeats, east.chip_heartbeats};
    restarts = '{west.chip_restarts, east.chip_restarts};
    rst_n = 1'b0;
    west.chip_reset();
    east.chip_reset();
    #(10ns);
    quiet_watch = 1'b1;
    #(190ns);
    rst_n = 1'b1;
    released = $realtime;
    west.chip_released();
    east.chip_released();
    host.restart_receiver();

    // an SPI read takes about 5 us
    #(1us);
    expect_register(REG_IRQ, 0);
    expect_register(REG_STATUS, 32'h0000_0003, 32'h0000_000F);
    #((released + 12000.0 - $realtime) * 1ns);
    expect_register(REG_IRQ, 0);
    #((released + 19500.0 - $realtime) * 1ns);
    expect_register(REG_IRQ, 0);
    #((released + 25000.0 - $realtime) * 1ns);
    quiet_watch = 1'b0;

    check_equal("LINK_DOWN symbols to the west in 25 us from a chip reset without receive clocks",
                west.chip_link_downs - link_downs[SIDE_WEST], 2);
    check_equal("LINK_DOWN symbols to the east in 25 us from a chip reset without receive clocks",
                east.chip_link_downs - link_downs[SIDE_EAST], 2);
    check_equal("heartbeats to the west in 25 us from a chip reset without receive clocks",
                west.chip_heartbeats - heartbeats[SIDE_WEST], 0);
    check_equal("heartbeats to the east in 25 us from a chip reset without receive clocks",
                east.chip_heartbeats - heartbeats[SIDE_EAST], 0);
    check_range("first LINK_DOWN to the west after the release (ns)", longint'(west.first_link_down_ns - released),
                10240, 10400);
    check_range("first LINK_DOWN to the east after the release (ns)", longint'(east.first_link_down_ns - released),
                10240, 10400);
    check_range("second LINK_DOWN to the west after the first (ns)",
                longint'(west.last_link_down_ns - west.first_link_down_ns), 10230, 10250);
    check_range("second LINK_DOWN to the east after the first (ns)",
                longint'(east.last_link_down_ns - east.first_link_down_ns), 10230, 10250);
    $display("LINK_DOWN to the west %0.0f and %0.0f ns after the release, to the east %0.0f and %0.0f ns",
             west.first_link_down_ns - released, west.last_link_down_ns - released,
             east.first_link_down_ns - released, east.last_link_down_ns - released);
    check_equal("RESTART symbols from the chip without receive clocks",
                west.chip_restarts + east.chip_restarts - restarts[SIDE_WEST] - restarts[SIDE_EAST], 0);
    check_equal("frames from the chip without receive clocks", west.received_total + east.received_total, 0);

    // both links come up once the clocks run
    west.running = 1'b1;
    east.running = 1'b1;
    configure(NODE);
    wait_links_up();
    $display("west up %0.0f ns and east up %0.0f ns after the receive clocks started",
             west.came_up_ns - released - 25000.0, east.came_up_ns - released - 25000.0);
    expect_register(REG_IRQ, 32'h3);
    wait_neighbors_answered();
    spi_write(REG_IRQ, 32'h3);
  endtask

  task automatic test_spi();
    bit [31:0] data;
    bit [7:0] bytes_out[$];
    bit [7:0] bytes_in[$];
    realtime waited;
    drb_frame f;
    bit [6:0] unused[$] = '{7'h0E, 7'h0F, 7'h17, 7'h1F, 7'h2F, 7'h30, 7'h55, 7'h7F};

    chip_reset_start();
    expect_two_idles(1);

    // reset values
    expect_register(REG_CONFIG, 0);
    expect_register(REG_RESET, 0);
    expect_register(REG_IRQ, 0, 32'hFFFF_FFFC);
    expect_register(REG_IRQ_MASK, 0);
    expect_register(REG_HB_PERIOD, 1024);
    expect_register(REG_TICK_DIV, 135);
    expect_register(REG_HB_TIMEOUT, 40);
    expect_register(REG_ERR_THRESH, 32'h03E8_0008);
    expect_register(REG_AGE_LIMIT, 100);
    expect_register(REG_WATERMARK, 8);
    expect_register(REG_MBIST_CTRL, 0);
    expect_register(REG_MBIST_RESULT, 0);
    for (int m = 0; m < 7; m++)
      expect_register(REG_MBIST_ADDR0 + 7'(m), 0);
    for (int a = 'h20; a <= 'h2E; a++)
      expect_register(7'(a), 0);
    foreach (unused[i])
      expect_register(unused[i], 0);

    // writable fields, and RESET holds both receive domains for a while
    west.link_down_forbidden = 1'b0;
    east.link_down_forbidden = 1'b0;
    spi_pattern(REG_CONFIG, 32'h0000_037F, 0);
    spi_pattern(REG_RESET, 32'h0000_001F, 0);
    spi_pattern(REG_IRQ_MASK, 32'h0000_00FF, 0);
    spi_pattern(REG_HB_PERIOD, 32'h0000_FFFF, 1024);
    spi_pattern(REG_TICK_DIV, 32'h0000_FFFF, 135);
    spi_pattern(REG_HB_TIMEOUT, 32'h0000_FFFF, 40);
    spi_pattern(REG_ERR_THRESH, 32'hFFFF_00FF, 32'h03E8_0008);
    spi_pattern(REG_AGE_LIMIT, 32'h0000_FFFF, 100);
    spi_pattern(REG_WATERMARK, 32'h0000_003F, 8);
    expect_register(REG_MBIST_CTRL, 0);
    register_map_check();

    // read-only and unused addresses ignore writes
    spi_write(REG_ID, 0);
    expect_register(REG_ID, 32'hD4B0_0001);
    spi_write(REG_MBIST_RESULT, 32'hFFFF_FFFF);
    expect_register(REG_MBIST_RESULT, 0);
    spi_write(REG_CNT_RX_WEST, 32'h1234_5678);
    expect_register(REG_CNT_RX_WEST, 0);
    spi_write(REG_CNT_LOST_EAST, 32'h1234_5678);
    expect_register(REG_CNT_LOST_EAST, 0);
    spi_write(REG_MBIST_ADDR0 + 3, 32'hFFFF_FFFF);
    expect_register(REG_MBIST_ADDR0 + 3, 0);
    foreach (unused[i]) begin
      spi_write(unused[i], 32'hFFFF_FFFF);
      expect_register(unused[i], 0);
    end

    // a transfer cut short is discarded, bytes after the fifth are ignored
    bytes_out = '{{1'b0, REG_CONFIG}, 8'h00, 8'h00, 8'h00, 8'h15};
    spi_transfer(bytes_out, bytes_in, 30);
    expect_register(REG_CONFIG, 0);
    bytes_out = '{{1'b1, REG_ID}, 8'h00, 8'h00};
    spi_transfer(bytes_out, bytes_in, 20);
    bytes_out = '{{1'b0, REG_AGE_LIMIT}, 8'h00, 8'h00, 8'h12, 8'h34, 8'hFF, 8'hFF, 8'h00};
    spi_transfer(bytes_out, bytes_in);
    expect_register(REG_AGE_LIMIT, 32'h1234);
    spi_write(REG_AGE_LIMIT, 100);

    // node setup, both wrap bits changed when the links came up
    configure(NODE);
    wait_links_up();
    expect_register(REG_IRQ, 32'h3);
    if (fault_irq !== 1'b1)
      fail("fault_irq not set with unmasked IRQ bits");
    spi_write(REG_IRQ, 32'h7C);
    expect_register(REG_IRQ, 32'h3);
    spi_write(REG_IRQ, 32'h3);
    expect_register(REG_IRQ, 0);
    if (fault_irq !== 1'b0)
      fail("fault_irq still set after IRQ was cleared");

    // forced wrap west, masked then unmasked
    spi_write(REG_IRQ_MASK, 32'h01);
    spi_write(REG_CONFIG, NODE | 32'h100);
    wait_pin("wrap_west", 1'b1, 1000.0, waited);
    expect_register(REG_STATUS, 32'h0000_000D, 32'h0000_000F);
    expect_register(REG_IRQ, 32'h1);
    if (fault_irq !== 1'b0)
      fail("fault_irq set by a masked IRQ bit");
    spi_write(REG_IRQ_MASK, 0);
    #(100ns);
    if (fault_irq !== 1'b1)
      fail("fault_irq not set after unmasking");
    spi_write(REG_IRQ, 32'h1);
    #(100ns);
    if (fault_irq !== 1'b0)
      fail("fault_irq still set after IRQ.wrap_west was cleared");
    spi_write(REG_CONFIG, NODE);
    wait_pin("wrap_west", 1'b0, 1000.0, waited);
    expect_irq(IRQ_WRAP_WEST, "wrap_west changed");

    // forced wrap east
    spi_write(REG_IRQ_MASK, 32'h7D);
    spi_write(REG_CONFIG, NODE | 32'h200);
    wait_pin("wrap_east", 1'b1, 1000.0, waited);
    expect_register(REG_STATUS, 32'h0000_000E, 32'h0000_000F);
    if (fault_irq !== 1'b1)
      fail("fault_irq not set by IRQ.wrap_east");
    spi_write(REG_CONFIG, NODE);
    wait_pin("wrap_east", 1'b0, 1000.0, waited);
    expect_register(REG_IRQ, 32'h2);
    spi_write(REG_IRQ, 32'h2);

    // link error interrupts
    f = directed_frame(NODE, 19, 0, 5);
    f.crc_mode = CRC_CORRUPT;
    send_and_settle(SIDE_WEST, f);
    expected_errors[SIDE_WEST]++;
    if (fault_irq !== 1'b0)
      fail("fault_irq set by masked IRQ.link_error_west");
    expect_register(REG_IRQ, 32'h4);
    spi_write(REG_IRQ_MASK, 0);
    #(100ns);
    if (fault_irq !== 1'b1)
      fail("fault_irq not set by IRQ.link_error_west");
    spi_write(REG_IRQ, 32'h4);
    east.raw_queue.push_back({1'b0, 8'hC3});
    settle(SIDE_EAST, 500.0);
    expected_errors[SIDE_EAST]++;
    expect_register(REG_IRQ, 32'h8);
    spi_write(REG_IRQ, 32'h8);
    #(100ns);
    if (fault_irq !== 1'b0)
      fail("fault_irq still set with IRQ clear");

    // host-in reset reads credit 0
    #(1us);
    check_equal("credit byte", host.last_credit, 32);
    spi_write(REG_RESET, 32'h8);
    #(1us);
    check_equal("credit byte with the host-in domain in reset", host.last_credit, 0);
    expect_register(REG_RESET, 32'h8);
    spi_write(REG_RESET, 0);
    #(1us);
    check_equal("credit byte after release", host.last_credit, 32);

    // counters
    send_and_settle(SIDE_WEST, directed_frame(NODE, 19, 0, 6));
    send_and_settle(SIDE_WEST, directed_frame(2, 35, 0, 6, 9));
    send_and_settle(SIDE_EAST, directed_frame(2, 59, 1, 6, 16));
    send_and_settle(SIDE_EAST, directed_frame(9, 50, 3, 6, 0));
    send_host(host_frame(1));
    send_host(host_frame(11));
    drain();
    traffic_counters();
    expect_counter("CNT_DUPLICATE", REG_CNT_DUPLICATE, 0);
    expect_counter("CNT_REPLAY", REG_CNT_REPLAY, 0);

    quiet_reset();
  endtask

  bit test_start;
  bit test_done;

  initial begin
    int seed = 1;
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed));
    model = new();
    model.node_id = NODE;
    west.name = "west";
    east.name = "east";
    rng = new(seed);
    for (int k = 0; k < 256; k++) begin
      next_seq[k] = 12'(rng.range(0, 4095));
      host_seq[k] = 0;
    end
    $display("test %s, clk_core period %0.3f ns", test_name, core_period);
    if (!(test_name inside {"workload", "idle", "wrap", "replay_mid_frame", "reorder", "resync_reuse", "crc", "offset", "credit", "mbist", "resets", "spi"}))
      fail($sformatf("unknown test %s", test_name));
    else begin
      test_start = 1'b1;
      wait (test_done);
    end
    finish_run();
  end

  // One process per run. Verilator compiles each process into a C++ coroutine with the tasks it calls inlined, and
  // one process for every run grows past what the C++ compiler handles in reasonable time.

  initial begin
    wait (test_start);
    if (test_name == "workload") begin
      test_workload();
      test_done = 1'b1;
    end
  end

  initial begin
    wait (test_start);
    if (test_name == "idle") begin
      test_idle();
      test_done = 1'b1;
    end
  end

  initial begin
    wait (test_start);
    if (test_name == "wrap") begin
      test_wrap();
      test_done = 1'b1;
    end
  end

  initial begin
    wait (test_start);
    if (test_name == "replay_mid_frame") begin
      test_replay_mid_frame();
      test_wrap_sweep(1'b0);
      test_replay_start();
      test_turn_hold();
      turn_ends_mid_frame();
      cut_frame_counted();
      replay_falls_behind();
      replay_behind_idle_ring();
      replay_cut_by_tx_reset();
      tx_cut_not_counted();
      replay_not_repeated();
      replay_lift_bound();
      replay_extended_after_lift();
      replay_last_word_overwritten(290.0);
      replay_loss_check("at the end of the run");
      test_done = 1'b1;
    end
  end

  initial begin
    wait (test_start);
    if (test_name == "reorder") begin
      test_reorder();
      test_age_skip_timing();
      park_limit();
      park_limit_behind_run();
      park_limit_gap_closed(3100, 4);
      park_limit_gap_closed(3200, 12);
      park_limit_oldest_skipped();
      test_done = 1'b1;
    end
  end

  initial begin
    wait (test_start);
    if (test_name == "resync_reuse") begin
      test_resync_reuse();
      test_done = 1'b1;
    end
  end

  initial begin
    wait (test_start);
    if (test_name == "crc") begin
      test_crc();
      test_done = 1'b1;
    end
  end

  initial begin
    wait (test_start);
    if (test_name == "offset") begin
      test_offset();
      test_done = 1'b1;
    end
  end

  initial begin
    wait (test_start);
    if (test_name == "credit") begin
      test_credit();
      test_done = 1'b1;
    end
  end

  initial begin
    wait (test_start);
    if (test_name == "mbist") begin
      test_mbist();
      test_done = 1'b1;
    end
  end

  initial begin
    wait (test_start);
    if (test_name == "resets") begin
      test_resets();
      test_done = 1'b1;
    end
  end

  initial begin
    wait (test_start);
    if (test_name == "spi") begin
      test_spi();
      test_done = 1'b1;
    end
  end

endmodule
