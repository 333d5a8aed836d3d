// Wrap state of both chip edges, with replay requests and wrap-change interrupts
module drb_wrap_ctrl (
  input  logic clk_core,
  input  logic rst_core_n,

  input  logic failed_west,
  input  logic failed_east,
  input  logic force_wrap_west,
  input  logic force_wrap_east,
  input  logic replay_caught_up_west,
  input  logic replay_caught_up_east,

  output logic wrap_west,
  output logic wrap_east,
  output logic turn_west,
  output logic turn_east,
  output logic replay_start_west,
  output logic replay_start_east,
  output logic replay_lift_west,
  output logic replay_lift_east,
  output logic irq_wrap_west,
  output logic irq_wrap_east
);

  logic wrap_west_next;
  logic wrap_east_next;
  logic started_west;
  logic started_east;
  logic request_west;
  logic request_east;
  logic hold_west;
  logic hold_east;
  logic failed_west_q;
  logic failed_east_q;

  assign wrap_west_next = failed_west || force_wrap_west;
  assign wrap_east_next = failed_east || force_wrap_east;

  // A wrap that rises again while the previous replay of that side still runs extends that replay.
  assign request_west = wrap_west_next && !wrap_west;
  assign request_east = wrap_east_next && !wrap_east;

  // Both sides are wrapped from reset on, since every receiver starts failed. The reset therefore raises no
  // wrap interrupt and starts no replay of the empty history.
  always_ff @(posedge clk_core or negedge rst_core_n) begin
    if (!rst_core_n) begin
      wrap_west <= 1'b1;
      wrap_east <= 1'b1;
      irq_wrap_west <= 1'b0;
      irq_wrap_east <= 1'b0;
    end else begin
      wrap_west <= wrap_west_next;
      wrap_east <= wrap_east_next;
      irq_wrap_west <= wrap_west_next != wrap_west;
      irq_wrap_east <= wrap_east_next != wrap_east;
    end
  end

  // A side that wraps turns nothing until its replay has caught up with the frames it still sends. A catch-up
  // reported in the two cycles before the engine takes a start belongs to the old replay and is ignored.
  assign turn_west = wrap_west && !hold_west;
  assign turn_east = wrap_east && !hold_east;

  always_ff @(posedge clk_core or negedge rst_core_n) begin
    if (!rst_core_n) begin
      hold_west <= 1'b0;
      hold_east <= 1'b0;
    end else begin
      if (!wrap_west_next) begin
        hold_west <= 1'b0;
      end else if (!wrap_west) begin
        hold_west <= 1'b1;
      end else if (replay_caught_up_west && !replay_start_west && !started_west) begin
        hold_west <= 1'b0;
      end
      if (!wrap_east_next) begin
        hold_east <= 1'b0;
      end else if (!wrap_east) begin
        hold_east <= 1'b1;
      end else if (replay_caught_up_east && !replay_start_east && !started_east) begin
        hold_east <= 1'b0;
      end
    end
  end

  // Replay requests, and the lift of a wrap that only CONFIG.force_wrap held. The frames that the side sends
  // after that lift reach its neighbor, so the replay ends with those sent before it. A receiver that comes up
  // bounds the replay at its RESTART instead.
  always_ff @(posedge clk_core or negedge rst_core_n) begin
    if (!rst_core_n) begin
      started_west <= 1'b0;
      started_east <= 1'b0;
      replay_start_west <= 1'b0;
      replay_start_east <= 1'b0;
      failed_west_q <= 1'b1;
      failed_east_q <= 1'b1;
      replay_lift_west <= 1'b0;
      replay_lift_east <= 1'b0;
    end else begin
      replay_start_west <= request_west;
      replay_start_east <= request_east;
      started_west <= replay_start_west;
      started_east <= replay_start_east;
      failed_west_q <= failed_west;
      failed_east_q <= failed_east;
      replay_lift_west <= wrap_west && !wrap_west_next && !failed_west_q;
      replay_lift_east <= wrap_east && !wrap_east_next && !failed_east_q;
    end
  end

endmodule
