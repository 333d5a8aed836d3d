// Retransmit engine, holding the last OUTSTANDING frames sent on one ring until the neighbor's heartbeats retire them.
// Every word the transmit port sends lands here, the header in a tag store of flops and the payload in the
// SRAM (slot s owns rows 8s to 8s+7, two words a row, the even word in the upper half). On a replay request
// we send every good frame from the oldest one neither retired nor replayed, oldest first and unchanged, and keep
// the side from turning until we have caught up with what it still sends. History writes always own the SRAM, so a
// replay read waits for a free cycle.
module drb_retransmit
  import drb_pkg::*;
(
  input  logic        clk_core,
  input  logic        rst_core_n,
  input  logic        dp_hold,
  input  logic        scan_en,

  input  logic [36:0] hist_word,
  input  logic        hist_valid,
  input  logic        hist_awake,

  input  logic        hb_retire_valid,
  input  logic [6:0]  hb_retire_count,
  input  logic        hist_restart,

  input  logic        replay_start,
  input  logic        replay_lift,
  input  logic        tx_idle,
  input  logic        other_add_empty,
  output logic        replay_busy,
  output logic        replay_caught_up,
  output logic [36:0] replay_word,
  output logic        replay_valid,
  input  logic        replay_ready,
  output logic        replayed,
  output logic        replay_due,
  output logic        lost,

  input  logic        bist_en,
  input  logic        bist_men,
  input  logic        bist_wen,
  input  logic        bist_ren,
  input  logic [7:0]  bist_addr,
  input  logic [63:0] bist_din,
  input  logic [63:0] bist_bm,
  output logic [63:0] ram_q
);

  // input stage on the free-running clock
  logic [FW_WIDTH-1:0] in_word;
  logic in_valid;
  logic in_retire;
  logic [6:0] in_retire_count;
  logic in_restart;
  logic in_replay_start;
  logic in_lift;
  logic clock_enable;
  logic [7:0] lost_pending;
  logic clk_engine;

  logic ram_men;
  logic ram_wen;
  logic ram_ren;
  logic [7:0] ram_addr;
  logic [63:0] ram_din;
  logic [63:0] ram_bm;

  always_ff @(posedge clk_core or negedge rst_core_n) begin
    if (!rst_core_n) begin
      in_valid <= 1'b0;
      in_retire <= 1'b0;
      in_restart <= 1'b0;
      in_replay_start <= 1'b0;
      in_lift <= 1'b0;
    end else begin
      in_valid <= hist_valid;
      in_retire <= hb_retire_valid;
      in_restart <= hist_restart;
      in_replay_start <= replay_start;
      in_lift <= replay_lift;
    end
  end

  // Word and retire count clocks. The word's gate takes the transmit port's gate enable, a flop that is high
  // whenever that port can offer a word. Both are open in reset too, since a simulation that starts in reset sees
  // no reset edge.
  logic word_gclk;
  logic retire_gclk;

  drb_clock_gate u_word_gate (
    .clk     (clk_core),
    .enable  (hist_awake || !rst_core_n),
    .scan_en (scan_en),
    .gclk    (word_gclk)
  );

  drb_clock_gate u_retire_gate (
    .clk     (clk_core),
    .enable  (hb_retire_valid || !rst_core_n),
    .scan_en (scan_en),
    .gclk    (retire_gclk)
  );

  always_ff @(posedge word_gclk or negedge rst_core_n) begin
    if (!rst_core_n) begin
      in_word <= '0;
    end else begin
      in_word <= hist_word;
    end
  end

  always_ff @(posedge retire_gclk or negedge rst_core_n) begin
    if (!rst_core_n) begin
      in_retire_count <= '0;
    end else begin
      in_retire_count <= hb_retire_count;
    end
  end

  assert property (@(posedge clk_core) disable iff (!rst_core_n) !hist_valid || hist_awake);

  // The gate opens one cycle ahead of the work, from the raw inputs, and stays open while a replay
  // runs, an SRAM access is in flight, losses wait to be reported or the datapath is held (MBIST runs then).
  always_ff @(posedge clk_core or negedge rst_core_n) begin
    if (!rst_core_n) begin
      clock_enable <= 1'b1;
    end else begin
      clock_enable <= dp_hold || hist_valid || in_valid || hb_retire_valid || hist_restart || replay_start
                      || replay_lift || replay_busy || replayed || ram_men || lost_pending != 8'd0;
    end
  end

  drb_clock_gate u_clock_gate (
    .clk     (clk_core),
    .enable  (clock_enable),
    .scan_en (scan_en),
    .gclk    (clk_engine)
  );

  // tag store
  logic [OUTSTANDING-1:0][31:0] tag_header;
  logic [OUTSTANDING-1:0][1:0] tag_wrap;
  logic [OUTSTANDING-1:0][4:0] tag_length;
  logic [OUTSTANDING-1:0] tag_bad;

  // Frame counts. The neighbor counts from our last RESTART, which sent held as count_base when it went out.
  logic [6:0] sent;
  logic [6:0] acked;
  logic [6:0] count_base;
  logic [6:0] outstanding;
  logic [6:0] retire_index;
  logic [6:0] retire_step;
  logic retire_ok;

  assign outstanding = sent - acked;
  assign retire_index = count_base + in_retire_count;
  assign retire_step = retire_index - acked;
  assign retire_ok = retire_step <= outstanding;

  // history write
  logic writing;
  logic [SLOT_BITS-1:0] write_slot;
  logic [4:0] write_count;
  logic in_first;
  logic in_last;
  logic ram_write;
  logic [SLOT_BITS-1:0] new_slot;
  logic [4:0] write_length;
  logic frame_short;

  assign in_first = in_valid && in_word[FW_FIRST];
  assign in_last = in_word[FW_LAST];
  assign ram_write = in_valid && !in_word[FW_FIRST] && writing && !write_count[4];
  assign new_slot = sent[SLOT_BITS-1:0];

  // A frame that ends before its header length, cut upstream or by a transmit reset, never reaches its CRC
  // word at the neighbor, which therefore does not count it. It is taken back out of the count here.
  assign frame_short = in_first ? (in_last && in_word[HDR_LEN_HI:HDR_LEN_LO] != 5'd0)
                                : (in_valid && writing && in_last && write_count + 5'd1 != write_length);

  // replay
  localparam logic [2:0] R_IDLE = 3'd0;
  localparam logic [2:0] R_WAIT_IDLE = 3'd1;
  localparam logic [2:0] R_SELECT = 3'd2;
  localparam logic [2:0] R_SEND = 3'd3;
  localparam logic [2:0] R_READ = 3'd4;
  localparam logic [2:0] R_ADDRESS = 3'd5;
  localparam logic [2:0] R_CAPTURE = 3'd6;
  localparam logic [2:0] R_DATA = 3'd7;

  logic [2:0] state;
  logic [6:0] replay_index;
  logic [6:0] replay_end;
  logic [4:0] replay_count;
  logic [SLOT_BITS-1:0] replay_slot;
  logic replay_gone;
  logic replay_skip;
  logic [31:0] replay_half;
  logic [FW_WIDTH-1:0] header_word;
  logic [FW_WIDTH-1:0] payload_word;
  logic [6:0] replay_age;
  logic replay_bounded;
  logic [6:0] bound_distance;
  logic bound_reached;
  logic next_due;
  logic [2:0] quiet_count;
  logic holding;
  logic [6:0] complete_end;
  logic caught_up;
  logic quiet;
  logic [6:0] replay_lead;
  logic replay_ahead;

  // losses
  logic [SLOT_BITS-1:0] next_slot;
  logic reading;
  logic tied;
  logic hand_whole;
  logic overwrite;
  logic [1:0] overwrite_lost;
  logic [1:0] overwrite_step;
  logic detached;
  logic cut;
  logic start_waiting;
  logic [6:0] overrun;
  logic forced_retire;
  logic [7:0] start_lost;

  // The frame still being written is not whole yet. A heartbeat may already have retired it, and the replay then
  // starts level with sent.
  assign complete_end = sent - 7'(writing);
  assign caught_up = replay_index == complete_end || replay_index == sent;
  assign quiet = tx_idle && !in_valid && !writing && (other_add_empty || !holding);

  // A frame is gone once newer frames have wrapped over its slot. A RESTART in the middle of a replay bounds it
  // at the last frame sent before the RESTART, since the frames after it belong to the new counts.
  assign replay_slot = replay_index[SLOT_BITS-1:0];
  assign replay_age = sent - replay_index;
  assign replay_gone = replay_age > 7'(OUTSTANDING) || replay_age == 7'd0;
  assign replay_skip = replay_gone || tag_bad[replay_slot];

  // After a RESTART the frames from the bound on belong to the new counts and are not due here, so a loss never
  // skips across the bound and the index stops exactly on it.
  assign bound_distance = replay_end - replay_index;
  assign bound_reached = replay_bounded && bound_distance == 7'd0;
  assign next_due = !replay_bounded || bound_distance != 7'd1;

  assign header_word = {1'b1, tag_length[replay_slot] == 5'd0, tag_wrap[replay_slot], 1'b0, tag_header[replay_slot]};
  assign replay_half = replay_count[0] ? ram_q[31:0] : ram_q[63:32];

  // A new header that takes the place of the frame due next loses that frame, unless its last word is already in
  // hand or is being taken from the SRAM in that cycle. We then also skip the next frame, whose place goes two headers later, so that it can be read whole in time.
  // The index thus never falls more than 16 behind sent, and the 7-bit distances stay exact however long the add
  // queue stalls us. A frame in hand that loses its place is detached from the index and, if not whole, cut.
  assign next_slot = replay_slot + SLOT_BITS'(1);
  assign reading = state == R_SEND || state == R_READ || state == R_ADDRESS || state == R_CAPTURE || state == R_DATA;
  assign tied = reading && !detached;
  assign hand_whole = (state == R_SEND && replay_word[FW_LAST])
                      || (state == R_DATA && replay_count + 5'd1 == tag_length[replay_slot]);
  assign overwrite = in_first && !dp_hold && replay_age == 7'(OUTSTANDING) && !bound_reached
                     && (reading || (state == R_SELECT && (holding || replay_index != replay_end)));

  always_comb begin
    overwrite_lost = 2'd0;
    overwrite_step = 2'd0;
    if (overwrite) begin
      if (tied && hand_whole) begin
        overwrite_step = 2'd1;
      end else if ((tied || !tag_bad[replay_slot]) && next_due) begin
        overwrite_lost = 2'd1 + 2'(!tag_bad[next_slot]);
        overwrite_step = 2'd2;
      end else if (tied || !tag_bad[replay_slot]) begin
        overwrite_lost = 2'd1;
        overwrite_step = 2'd1;
      end else begin
        overwrite_step = 2'd1;
      end
    end
  end

  assign replay_due = state != R_IDLE && (replay_index != complete_end || reading);

  // Between replays the index stays on the first frame not yet replayed and is pulled up to acked whenever a
  // retire passes it. The frames from acked up to it have been replayed, so they are neither due nor lost.
  assign replay_lead = replay_index - acked;
  assign replay_ahead = replay_lead != 7'd0 && replay_lead <= outstanding;

  // A start that meets a forced retire of a frame not yet replayed loses that entry as well, since the replay
  // begins at the old acked.
  assign forced_retire = in_first && !frame_short && outstanding == 7'(OUTSTANDING);
  assign start_lost = (state == R_IDLE && in_replay_start) ? 8'(overrun) + 8'(forced_retire && !replay_ahead)
                                                           : 8'd0;

  // A slot overwritten in the middle of its replay ends the frame as bad, so the receiver drops it.
  always_comb begin
    if (replay_gone || cut) begin
      payload_word = {1'b0, 1'b1, 2'd0, 1'b1, 32'd0};
    end else begin
      payload_word = {1'b0, replay_count + 5'd1 == tag_length[replay_slot], 2'd0, 1'b0, replay_half};
    end
  end

  always_ff @(posedge clk_engine or negedge rst_core_n) begin
    if (!rst_core_n) begin
      tag_header <= '0;
      tag_wrap <= '0;
      tag_length <= '0;
      tag_bad <= '0;
    end else if (!dp_hold) begin
      if (in_first) begin
        tag_header[new_slot] <= in_word[31:0];
        tag_wrap[new_slot] <= in_word[FW_WRAP_HI:FW_WRAP_LO];
        tag_length[new_slot] <= '0;
        tag_bad[new_slot] <= in_last && in_word[FW_BAD];
        if (writing) begin
          tag_bad[write_slot] <= 1'b1;
        end
      end else if (ram_write) begin
        tag_length[write_slot] <= write_count + 5'd1;
        if (in_last) begin
          tag_bad[write_slot] <= in_word[FW_BAD];
        end
      end else if (in_valid && writing) begin
        tag_bad[write_slot] <= 1'b1;
      end
    end
  end

  // counters and write pointer
  always_ff @(posedge clk_engine or negedge rst_core_n) begin
    if (!rst_core_n) begin
      sent <= '0;
      acked <= '0;
      count_base <= '0;
      writing <= 1'b0;
      write_slot <= '0;
      write_count <= '0;
      write_length <= '0;
    end else if (dp_hold) begin
      sent <= '0;
      acked <= '0;
      count_base <= '0;
      writing <= 1'b0;
      write_count <= '0;
    end else if (in_restart) begin
      acked <= sent;
      count_base <= sent;
    end else begin
      if (in_first) begin
        sent <= sent + 7'(!frame_short);
        writing <= !in_last;
        write_slot <= new_slot;
        write_count <= '0;
        write_length <= in_word[HDR_LEN_HI:HDR_LEN_LO];
      end else if (in_valid && writing) begin
        write_count <= write_count + 5'd1;
        writing <= !in_last && !write_count[4];
        if (frame_short) begin
          sent <= sent - 7'd1;
        end
      end

      // The oldest frame is retired when its slot is reused, so sent - acked never exceeds OUTSTANDING.
      if (in_first && !frame_short && outstanding == 7'(OUTSTANDING)) begin
        acked <= acked + 7'd1;
      end else if (in_retire && retire_ok) begin
        acked <= retire_index;
      end
    end
  end

  // SRAM port, every input from a flop
  always_ff @(posedge clk_engine or negedge rst_core_n) begin
    if (!rst_core_n) begin
      ram_men <= 1'b0;
      ram_wen <= 1'b0;
      ram_ren <= 1'b0;
      ram_addr <= '0;
      ram_din <= '0;
      ram_bm <= '0;
    end else if (dp_hold) begin
      ram_men <= 1'b0;
      ram_wen <= 1'b0;
      ram_ren <= 1'b0;
    end else if (ram_write) begin
      ram_men <= 1'b1;
      ram_wen <= 1'b1;
      ram_ren <= 1'b0;
      ram_addr <= {write_slot, write_count[3:1]};
      ram_din <= {in_word[31:0], in_word[31:0]};
      ram_bm <= write_count[0] ? {32'd0, 32'hFFFF_FFFF} : {32'hFFFF_FFFF, 32'd0};
    end else if (state == R_READ) begin
      ram_men <= 1'b1;
      ram_wen <= 1'b0;
      ram_ren <= 1'b1;
      ram_addr <= {replay_slot, replay_count[3:1]};
    end else begin
      ram_men <= 1'b0;
      ram_wen <= 1'b0;
      ram_ren <= 1'b0;
    end
  end

  drb_ram_sp256x64 u_ram (
    .clk       (clk_engine),
    .men       (ram_men),
    .wen       (ram_wen),
    .ren       (ram_ren),
    .addr      (ram_addr),
    .din       (ram_din),
    .bm        (ram_bm),
    .q         (ram_q),
    .bist_en   (bist_en),
    .bist_men  (bist_men),
    .bist_wen  (bist_wen),
    .bist_ren  (bist_ren),
    .bist_addr (bist_addr),
    .bist_din  (bist_din),
    .bist_bm   (bist_bm)
  );

  // replay sequence
  always_ff @(posedge clk_engine or negedge rst_core_n) begin
    if (!rst_core_n) begin
      state <= R_IDLE;
      replay_busy <= 1'b0;
      replay_index <= '0;
      replay_end <= '0;
      replay_count <= '0;
      replay_word <= '0;
      replay_valid <= 1'b0;
      replayed <= 1'b0;
      replay_bounded <= 1'b0;
      quiet_count <= '0;
      holding <= 1'b0;
      replay_caught_up <= 1'b0;
      detached <= 1'b0;
      cut <= 1'b0;
      start_waiting <= 1'b0;
    end else if (dp_hold) begin
      state <= R_IDLE;
      replay_busy <= 1'b0;
      replay_index <= '0;
      replay_valid <= 1'b0;
      replayed <= 1'b0;
      replay_bounded <= 1'b0;
      holding <= 1'b0;
      replay_caught_up <= 1'b1;
      detached <= 1'b0;
      cut <= 1'b0;
      start_waiting <= 1'b0;
    end else begin
      replayed <= 1'b0;
      replay_caught_up <= 1'b0;

      if (overwrite) begin
        replay_index <= replay_index + 7'(overwrite_step);
        if (tied) begin
          detached <= 1'b1;
          cut <= !hand_whole;
        end
      end

      // A wrap while we run extends this replay from where it is. Once a RESTART or a lift has bounded it, the
      // frames after the bound are taken up when the bounded part ends, from the bound or from acked if a retire
      // has passed it.
      if (in_replay_start && state != R_IDLE) begin
        holding <= 1'b1;
        quiet_count <= '0;
        if (replay_bounded) begin
          start_waiting <= 1'b1;
        end
      end

      // A forced wrap that lifts bounds the replay at the frames already whole in the history, since the later
      // ones leave on the side itself. A bound set earlier stays.
      if (in_lift && state != R_IDLE && !replay_bounded) begin
        replay_bounded <= 1'b1;
        replay_end <= complete_end;
      end

      if (in_restart && state != R_IDLE) begin
        replay_bounded <= 1'b1;
        replay_end <= sent;
      end

      case (state)
        R_IDLE: begin
          replay_bounded <= 1'b0;
          if (!replay_ahead) begin
            replay_index <= acked;
          end
          if (in_replay_start) begin
            // The start point is taken now, since heartbeats arriving while the frame in progress ends may retire
            // the frames due for replay.
            replay_busy <= 1'b1;
            quiet_count <= '0;
            holding <= 1'b1;
            state <= R_SELECT;
          end
        end

        // While holding, the side does not turn yet and we replay each frame it sends once it is whole. After
        // eight quiet cycles with nothing left to replay we let the side turn. A frame that the switch routed
        // here just before that is still in the bus and stage registers, and the port's idle flag is
        // registered, so the port reads idle for up to four cycles before that frame reaches it. The end of
        // the replay is therefore taken only after eight more idle cycles in a row.
        R_WAIT_IDLE: begin
          if (replay_bounded) begin
            state <= R_SELECT;
          end else if (in_replay_start) begin
            quiet_count <= '0;
          end else if (holding && !caught_up) begin
            quiet_count <= '0;
            state <= R_SELECT;
          end else if (quiet) begin
            quiet_count <= quiet_count + 3'd1;
            if (quiet_count == 3'd7) begin
              if (holding) begin
                holding <= 1'b0;
                replay_caught_up <= 1'b1;
              end else begin
                replay_end <= sent;
                state <= R_SELECT;
              end
            end
          end else begin
            quiet_count <= '0;
          end
        end

        R_SELECT: begin
          if (bound_reached && (start_waiting || in_replay_start)) begin
            replay_bounded <= 1'b0;
            start_waiting <= 1'b0;
            if (!replay_ahead) begin
              replay_index <= acked;
            end
          end else if (bound_reached) begin
            replay_busy <= 1'b0;
            holding <= 1'b0;
            replay_caught_up <= holding;
            state <= R_IDLE;
          end else if (holding && caught_up) begin
            quiet_count <= '0;
            state <= R_WAIT_IDLE;
          end else if (!holding && replay_index == replay_end && !in_replay_start) begin
            replay_busy <= 1'b0;
            state <= R_IDLE;
          end else if (replay_skip && !overwrite) begin
            replay_index <= replay_index + 7'd1;
          end else if (!overwrite) begin
            replay_word <= header_word;
            replay_valid <= 1'b1;
            replay_count <= '0;
            state <= R_SEND;
          end
        end

        R_SEND: begin
          if (replay_ready) begin
            replay_valid <= 1'b0;
            if (replay_word[FW_LAST]) begin
              replayed <= !cut;
              if (!detached) begin
                replay_index <= replay_index + 7'd1;
              end
              detached <= 1'b0;
              cut <= 1'b0;
              state <= R_SELECT;
            end else begin
              state <= R_READ;
            end
          end
        end

        // the read is issued here unless a history write takes the SRAM
        R_READ: begin
          if (!ram_write) begin
            state <= R_ADDRESS;
          end
        end

        R_ADDRESS: begin
          state <= R_CAPTURE;
        end

        R_CAPTURE: begin
          state <= R_DATA;
        end

        R_DATA: begin
          replay_word <= payload_word;
          replay_valid <= 1'b1;
          replay_count <= replay_count + 5'd1;
          state <= R_SEND;
        end

        default: begin
          state <= R_IDLE;
        end
      endcase
    end
  end

  // Unretired frames, not replayed, whose places were reused while no replay ran. A heartbeat that still reaches
  // into them confirms those below its count. They are counted as lost when the next replay starts.
  always_ff @(posedge clk_engine or negedge rst_core_n) begin
    if (!rst_core_n) begin
      overrun <= '0;
    end else if (dp_hold || in_restart) begin
      overrun <= '0;
    end else if (state == R_IDLE && in_replay_start) begin
      overrun <= '0;
    end else if (state == R_IDLE && forced_retire && !replay_ahead) begin
      if (overrun != 7'h7F) begin
        overrun <= overrun + 7'd1;
      end
    end else if (in_retire && retire_ok) begin
      overrun <= '0;
    end else if (in_retire && acked - retire_index <= overrun) begin
      overrun <= acked - retire_index;
    end
  end

  // Lost frames, reported one a cycle. A loss is reported only in a cycle whose edge also takes it off the count,
  // because the counter behind it runs on the free clock.
  always_ff @(posedge clk_engine or negedge rst_core_n) begin
    if (!rst_core_n) begin
      lost_pending <= '0;
    end else if (dp_hold) begin
      lost_pending <= '0;
    end else begin
      lost_pending <= lost_pending + 8'(overwrite_lost) + start_lost - 8'(lost);
    end
  end

  assign lost = lost_pending != 8'd0 && clock_enable;

endmodule
