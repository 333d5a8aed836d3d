// Link monitor. A receiver starts failed and comes up after two heartbeats in
// a row with activity and nothing wrong between them. While up it fails on
// loss of activity, LINK_DOWN, too many link errors in one window or a
// heartbeat timeout. Windows and timeouts count ticks. own_fault marks a
// failure found here rather than reported by the neighbor, and only that one
// makes the transmit side send LINK_DOWN. It lasts until a LINK_DOWN has gone
// out, so that the neighbor always hears of it. The chip reset is such a fault
// too, quiet time included, so a neighbor that stayed up stops matching our
// heartbeats against its old count. Each coming up asks for a RESTART with a
// new tag, and no heartbeat retires until its answer is back.
// The timers and counts take the core clock only on a tick or a receive
// event, or while failed.
module drb_link_monitor (
  input  logic        clk_core,
  input  logic        rst_core_n,
  input  logic        scan_en,
  input  logic        tick,

  input  logic        active,
  input  logic        link_error,
  input  logic        hb_valid,
  input  logic [6:0]  hb_count,
  input  logic        link_down_seen,
  input  logic        restart_seen,
  input  logic        restart_ack_seen,
  input  logic        symbol_tag,
  input  logic        frame_done,
  input  logic [6:0]  dropped_count,
  input  logic        link_down_sent,

  input  logic [15:0] hb_timeout,
  input  logic [7:0]  err_count,
  input  logic [15:0] err_window,

  output logic        failed,
  output logic        own_fault,
  output logic        came_up,
  output logic        restart_tag,
  output logic        answer_request,
  output logic        answer_tag,
  output logic [6:0]  answer_base,
  output logic [6:0]  rx_count,
  output logic        hb_retire_valid,
  output logic [6:0]  hb_retire_count
);

  logic        armed;
  logic [15:0] hb_timer;
  logic [15:0] window_timer;
  logic [7:0]  window_errors;
  logic        window_end;
  logic        hb_expired;
  logic        errors_reached;
  logic        fail_now;
  logic        come_up_now;
  logic        reported;
  logic        fault_now;
  logic        fault_begins;
  logic        awaiting;
  logic        answer_match;
  logic        timer_restart;
  logic        answer_due;
  logic [7:0]  dropped_pending;
  logic        count_step;

  // From coming up until the RESTART_ACK with our latest tag, heartbeats
  // neither retire nor hold off the timeout, so a lost answer ends in a fault.
  assign answer_match = restart_ack_seen & awaiting & (symbol_tag == restart_tag);
  assign timer_restart = (hb_valid & ~awaiting) | answer_match;

  // Each count is held against its limit less one, which is a register setting and stays put,
  // so no adder sits behind the count. In run 35 the window's compare through an adder, then
  // the error count's, held a 6 ns path into own_fault.
  logic [15:0] window_last;
  logic [15:0] hb_last;
  logic [7:0]  errors_last;

  assign window_last = err_window - 16'd1;
  assign hb_last = hb_timeout - 16'd1;
  assign errors_last = err_count - 8'd1;

  assign window_end = tick & (err_window == 16'd0 | window_timer >= window_last);
  assign hb_expired = tick & ~timer_restart & (hb_timeout == 16'd0 | hb_timer >= hb_last);
  // a window that ends here counts this error as its first
  assign errors_reached = link_error & (err_count == 8'd0
                                        | (window_end ? errors_last == 8'd0 : window_errors >= errors_last));
  assign fail_now = ~failed & (~active | link_down_seen | errors_reached | hb_expired);
  assign come_up_now = failed & hb_valid & armed & active & ~link_error & ~link_down_seen & reported;
  assign fault_now = ~active | (~failed & (errors_reached | hb_expired));
  assign fault_begins = ~own_fault & fault_now;

  // state
  always_ff @(posedge clk_core or negedge rst_core_n) begin
    if (!rst_core_n) begin
      failed <= 1'b1;
      own_fault <= 1'b1;
      reported <= 1'b0;
      armed <= 1'b0;
      came_up <= 1'b0;
      awaiting <= 1'b0;
      restart_tag <= 1'b1;
      answer_request <= 1'b0;
      answer_due <= 1'b0;
      answer_tag <= 1'b0;
      answer_base <= 7'd0;
    end else begin
      came_up <= come_up_now;

      // count restart
      if (come_up_now) begin
        awaiting <= 1'b1;
        restart_tag <= ~restart_tag;
      end else if (answer_match) begin
        awaiting <= 1'b0;
      end
      // The received count runs free and steps by one. The transmit port
      // subtracts the count at RESTART from the answer on, so no jump crosses
      // its synchronizer. Dropped frames still owed to the count hold the
      // answer back until they are in.
      answer_request <= answer_due & (dropped_pending == 8'd0) & ~restart_seen;
      if (restart_seen) begin
        answer_due <= 1'b1;
        answer_tag <= symbol_tag;
        answer_base <= rx_count + dropped_pending[6:0];
      end else if (dropped_pending == 8'd0) begin
        answer_due <= 1'b0;
      end

      // Any symbol from the neighbor ends our own fault, so two ends that both
      // failed and both send LINK_DOWN still come up once the link is mended.
      if (come_up_now || (active && reported && (hb_valid || link_down_seen))) begin
        own_fault <= 1'b0;
      end else if (fault_now) begin
        own_fault <= 1'b1;
      end

      // A fault shorter than a heartbeat period could otherwise end before
      // the neighbor heard of it, and the neighbor would never replay.
      if (fault_begins) begin
        reported <= 1'b0;
      end else if (link_down_sent) begin
        reported <= 1'b1;
      end

      if (fail_now) begin
        failed <= 1'b1;
      end else if (come_up_now) begin
        failed <= 1'b0;
      end

      // A heartbeat that arrives with an error pulse still starts a new pair,
      // because the error came first in the receive order.
      if (!failed || !active || link_down_seen) begin
        armed <= 1'b0;
      end else if (hb_valid) begin
        armed <= 1'b1;
      end else if (link_error) begin
        armed <= 1'b0;
      end
    end
  end

  // timer and count clock
  logic count_gclk;

  drb_clock_gate u_gate (
    .clk     (clk_core),
    .enable  (tick || hb_valid || link_error || frame_done || count_step || failed || hb_retire_valid || restart_ack_seen
              || !rst_core_n),
    .scan_en (scan_en),
    .gclk    (count_gclk)
  );

  // heartbeat timeout and error window, both restarted while failed
  always_ff @(posedge count_gclk or negedge rst_core_n) begin
    if (!rst_core_n) begin
      hb_timer <= 16'd0;
      window_timer <= 16'd0;
      window_errors <= 8'd0;
    end else if (failed) begin
      hb_timer <= 16'd0;
      window_timer <= 16'd0;
      window_errors <= 8'd0;
    end else begin
      if (timer_restart) begin
        hb_timer <= 16'd0;
      end else if (tick && hb_timer != 16'hFFFF) begin
        hb_timer <= hb_timer + 16'd1;
      end

      if (window_end) begin
        window_timer <= 16'd0;
        window_errors <= {7'd0, link_error};
      end else begin
        if (tick) begin
          window_timer <= window_timer + 16'd1;
        end
        if (link_error && window_errors != 8'hFF) begin
          window_errors <= window_errors + 8'd1;
        end
      end
    end
  end

  // Frames that the receive port dropped whole arrive as one number and go
  // into the count one a cycle, so that it still steps by one.
  assign count_step = frame_done | (dropped_pending != 8'd0);

  always_ff @(posedge clk_core or negedge rst_core_n) begin
    if (!rst_core_n) begin
      dropped_pending <= 8'd0;
    end else begin
      dropped_pending <= dropped_pending + 8'(dropped_count) - 8'(dropped_pending != 8'd0 && !frame_done);
    end
  end

  // frame count and heartbeat counts for the history
  always_ff @(posedge count_gclk or negedge rst_core_n) begin
    if (!rst_core_n) begin
      rx_count <= 7'd0;
      hb_retire_valid <= 1'b0;
      hb_retire_count <= 7'd0;
    end else begin
      if (count_step) begin
        rx_count <= rx_count + 7'd1;
      end
      hb_retire_valid <= hb_valid & ~failed & ~awaiting;
      if (hb_valid) begin
        hb_retire_count <= hb_count;
      end
    end
  end

endmodule
