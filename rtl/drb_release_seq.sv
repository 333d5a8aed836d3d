// Release sequencer: one release in flight across both reorder engines. The release bus also announces each run
// as the filter decides it, and a broadcast due in that cycle waits one cycle.
module drb_release_seq (
  input  logic        clk_core,
  input  logic        rst_core_n,
  input  logic        dp_hold,

  input  logic        entry_valid,
  input  logic [7:0]  entry_key,
  input  logic [11:0] entry_base,
  input  logic [16:0] entry_mask,
  input  logic        entry_tail,
  input  logic [4:0]  entry_number,
  output logic        entry_pop,

  output logic        busy,

  input  logic        note_valid,
  input  logic [7:0]  note_key,
  input  logic [3:0]  note_base,
  input  logic [4:0]  note_limit,
  output logic        decided_valid,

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
  input  logic        rel_done_b
);

  localparam logic [2:0] PHASE_ISSUE = 3'd0;
  localparam logic [2:0] PHASE_SENT = 3'd1;
  localparam logic [2:0] PHASE_WAIT = 3'd2;
  localparam logic [2:0] PHASE_ACK = 3'd3;
  localparam logic [2:0] PHASE_DONE = 3'd4;

  logic        holding;
  logic [7:0]  key;
  logic [11:0] base;
  logic [16:0] remaining;
  logic        tail;
  logic [4:0]  number;
  logic [2:0]  phase;
  logic        wait_a;
  logic        wait_b;

  logic [4:0]  next_index;
  logic [16:0] next_bit;
  logic        release_finished;

  // lowest mask bit still to release
  always_comb begin
    next_index = 5'd0;
    for (int i = 16; i >= 0; i--) begin
      if (remaining[i]) begin
        next_index = 5'(i);
      end
    end
  end

  assign next_bit = 17'd1 << next_index;

  assign release_finished = (phase == PHASE_DONE) && !(wait_a && !rel_done_a) && !(wait_b && !rel_done_b);
  assign entry_pop = !dp_hold && !holding && entry_valid;

  assign busy = holding;

  always_ff @(posedge clk_core or negedge rst_core_n) begin
    if (!rst_core_n) begin
      holding <= 1'b0;
      key <= 8'd0;
      base <= 12'd0;
      remaining <= 17'd0;
      tail <= 1'b0;
      number <= 5'd0;
      phase <= PHASE_ISSUE;
      wait_a <= 1'b0;
      wait_b <= 1'b0;
      rel_valid <= 1'b0;
      rel_key <= 8'd0;
      rel_seq <= 12'd0;
      rel_tail <= 1'b0;
      rel_entry <= 5'd0;
      decided_valid <= 1'b0;
    end else if (dp_hold) begin
      holding <= 1'b0;
      remaining <= 17'd0;
      phase <= PHASE_ISSUE;
      wait_a <= 1'b0;
      wait_b <= 1'b0;
      rel_valid <= 1'b0;
      decided_valid <= 1'b0;
    end else begin
      rel_valid <= 1'b0;
      decided_valid <= note_valid;
      if (note_valid) begin
        rel_key <= note_key;
        rel_seq <= {3'd0, note_limit, note_base};
      end

      // take the next entry
      if (entry_pop) begin
        holding <= 1'b1;
        key <= entry_key;
        base <= entry_base;
        remaining <= entry_mask;
        tail <= entry_tail;
        number <= entry_number;
        phase <= PHASE_ISSUE;
      end

      if (holding) begin
        case (phase)
          PHASE_ISSUE: begin
            if (remaining == 17'd0) begin
              holding <= 1'b0;
            end else if (!note_valid) begin
              rel_valid <= 1'b1;
              rel_key <= key;
              rel_seq <= base + 12'(next_index);
              rel_tail <= tail;
              rel_entry <= number;
              remaining <= remaining & ~next_bit;
              phase <= PHASE_SENT;
            end
          end

          PHASE_SENT: begin
            phase <= PHASE_WAIT;
          end

          PHASE_WAIT: begin
            phase <= PHASE_ACK;
          end

          // both engines answer in this cycle, two after the broadcast
          PHASE_ACK: begin
            wait_a <= rel_ack_a && rel_hit_a && !rel_done_a;
            wait_b <= rel_ack_b && rel_hit_b && !rel_done_b;
            phase <= PHASE_DONE;
          end

          default: begin
            if (rel_done_a) begin
              wait_a <= 1'b0;
            end
            if (rel_done_b) begin
              wait_b <= 1'b0;
            end
            if (release_finished) begin
              wait_a <= 1'b0;
              wait_b <= 1'b0;
              phase <= PHASE_ISSUE;
              if (remaining == 17'd0) begin
                holding <= 1'b0;
              end
            end
          end
        endcase
      end
    end
  end

  // The engines must answer exactly two cycles after each broadcast.
  logic rel_valid_d1;
  logic rel_valid_d2;

  always_ff @(posedge clk_core or negedge rst_core_n) begin
    if (!rst_core_n) begin
      rel_valid_d1 <= 1'b0;
      rel_valid_d2 <= 1'b0;
    end else begin
      rel_valid_d1 <= rel_valid && !dp_hold;
      rel_valid_d2 <= rel_valid_d1 && !dp_hold;
    end
  end

  assert property (@(posedge clk_core) disable iff (!rst_core_n || dp_hold)
    !rel_valid_d2 || (rel_ack_a && rel_ack_b));

endmodule
