// Host: DDR sender with the credit rule, and DDR receiver of delivered frames and credit bytes
module drb_tb_host (
  output logic       hin_clk,
  output logic       hin_valid,
  output logic [7:0] hin_data,
  input  logic       hout_clk,
  input  logic       hout_valid,
  input  logic [7:0] hout_data
);

  timeunit 1ns;
  timeprecision 1ps;

  import drb_tb_pkg::*;

  realtime launch_delay = 2.5;
  realtime sample_delay = 8.0;
  realtime credit_window = 400.0;

  // sender
  drb_frame send_queue[$];
  drb_frame sent_log[$];
  bit pause = 1'b0;
  bit ignore_credit = 1'b0;
  bit force_next = 1'b0;
  bit [8:0] edge_queue[$];
  bit [7:0] frame_bytes[$];
  drb_frame current;
  int bytes_sent_in_frame = 0;
  realtime word_times[$];
  int frames_sent = 0;
  longint words_sent = 0;
  int credit_waits = 0;

  // receiver
  bit monitor_enable = 1'b0;
  drb_frame rx_frames[$];
  bit [7:0] rx_bytes[$];
  int rx_expected_bytes = 0;
  bit gap_seen = 1'b1;
  int last_credit = 0;
  realtime last_credit_ns = 0;
  int credit_min = 1000;
  int credit_max = -1;
  int credit_bytes = 0;
  int nonzero_credit_bytes = 0;
  int protocol_errors = 0;
  int frames_received = 0;
  int valid_bytes = 0;

  function automatic void push_frame(drb_frame f);
    send_queue.push_back(f);
  endfunction

  // the next frame goes out whatever the credit
  function automatic void push_forced(drb_frame f);
    send_queue.push_front(f);
    force_next = 1'b1;
  endfunction

  function automatic bit busy();
    return send_queue.size() > 0 || frame_bytes.size() > 0;
  endfunction

  // words the last credit byte may not yet reflect
  function automatic int recent_words();
    while (word_times.size() > 0 && word_times[0] < last_credit_ns - credit_window)
      void'(word_times.pop_front());
    return word_times.size();
  endfunction

  // words the host may send now under the credit rule
  function automatic int space_words();
    return last_credit * 8 - recent_words();
  endfunction

  function automatic bit may_start(drb_frame f);
    return ignore_credit || (last_credit * 8 >= f.length() + recent_words());
  endfunction

  // {hin_valid, hin_data} for each coming edge, ahead of the queue and of pause, and the frame they carry
  function automatic void push_edges(bit [8:0] edges[$], drb_frame f);
    edge_queue = edges;
    f.sent_ns = $realtime;
    frames_sent++;
    sent_log.push_back(f);
  endfunction

  // drop the frame in progress, as after a host-in reset
  function automatic void abandon();
    frame_bytes.delete();
    bytes_sent_in_frame = 0;
  endfunction

  function automatic void drive_next();
    hin_valid = 1'b0;
    hin_data = 8'h00;
    if (edge_queue.size() > 0) begin
      {hin_valid, hin_data} = edge_queue.pop_front();
      return;
    end
    if (pause)
      return;
    if (frame_bytes.size() == 0 && send_queue.size() > 0) begin
      if (force_next || may_start(send_queue[0])) begin
        force_next = 1'b0;
        current = send_queue.pop_front();
        current.content_bytes(frame_bytes);
        current.sent_ns = $realtime;
        bytes_sent_in_frame = 0;
        frames_sent++;
        sent_log.push_back(current);
      end else begin
        credit_waits++;
      end
    end
    if (frame_bytes.size() > 0) begin
      hin_valid = 1'b1;
      hin_data = frame_bytes.pop_front();
      bytes_sent_in_frame++;
      if (bytes_sent_in_frame % 4 == 0) begin
        word_times.push_back($realtime);
        words_sent++;
      end
      if (frame_bytes.size() == 0)
        current.done_ns = $realtime;
    end
  endfunction

  // 50 MHz, a byte after each edge
  initial begin
    hin_clk = 1'b0;
    hin_valid = 1'b0;
    hin_data = 8'h00;
    current = null;
    forever begin
      #((10.0 - launch_delay) * 1ns);
      hin_clk = ~hin_clk;
      #(launch_delay * 1ns);
      drive_next();
    end
  end

  function automatic void receive(bit valid, bit [7:0] data);
    if (!valid) begin
      credit_bytes++;
      last_credit = data;

      // the byte reached the pins after the edge that launched it, so we count from that edge
      last_credit_ns = $realtime - sample_delay;
      if (data != 0)
        nonzero_credit_bytes++;
      if (data < credit_min)
        credit_min = data;
      if (data > credit_max)
        credit_max = data;
      if (data > 32) begin
        protocol_errors++;
        $display("BENCH FAIL %0.0f ns: credit byte %0d above 32", $realtime, data);
      end
      if (rx_bytes.size() == 0)
        gap_seen = 1'b1;
      return;
    end

    valid_bytes++;
    if (rx_bytes.size() == 0) begin
      if (!gap_seen) begin
        protocol_errors++;
        $display("BENCH FAIL %0.0f ns: hout frame starts with no byte of valid 0 after the last one", $realtime);
      end
      rx_expected_bytes = 4;
    end
    rx_bytes.push_back(data);
    if (rx_bytes.size() == 4)
      rx_expected_bytes = 4 * (1 + rx_bytes[3][5:1]);
    if (rx_bytes.size() == rx_expected_bytes) begin
      drb_frame f = new();
      for (int w = 0; w < rx_bytes.size() / 4; w++)
        f.words.push_back({rx_bytes[4 * w], rx_bytes[4 * w + 1], rx_bytes[4 * w + 2], rx_bytes[4 * w + 3]});
      f.done_ns = $realtime;
      rx_frames.push_back(f);
      frames_received++;
      rx_bytes.delete();
      gap_seen = 1'b0;
    end
  endfunction

  // the chip launches on both edges of hout_clk
  realtime last_edge_ns = 0;

  always @(hout_clk) begin
    last_edge_ns = $realtime;
    #(sample_delay * 1ns);
    if (monitor_enable)
      receive(hout_valid, hout_data);
  end

  // hout_clk stops while the host-out domain is in reset, and the frame in delivery is dropped
  always #(100ns) begin
    if ($realtime - last_edge_ns > 60.0 && rx_bytes.size() > 0)
      restart_receiver();
  end

  // discard a partial frame, as after a host-out reset
  function automatic void restart_receiver();
    rx_bytes.delete();
    gap_seen = 1'b1;
  endfunction

endmodule
