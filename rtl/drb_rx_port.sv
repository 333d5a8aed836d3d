// Receive port. The rx_clk side registers the pad symbols, deframes them,
// checks the CRC and packs bytes into frame words, which go with the link
// events into one asynchronous FIFO so that their order is kept. The core side
// turns events into pulses and offers frame words. A frame cut short, by a
// control symbol, an overflow, a stopped link or a held domain, is filled
// with zero words up to its header length and ends bad.
module drb_rx_port
  import drb_pkg::*;
(
  input  logic        rx_clk,
  input  logic        rx_rst_n,
  input  logic        rx_ctl,
  input  logic [7:0]  rx_data,

  input  logic        clk_core,
  input  logic        rst_core_n,
  input  logic        hold,
  input  logic        scan_en,

  output logic [36:0] out_word,
  output logic        out_valid,
  input  logic        out_ready,

  output logic        hb_valid,
  output logic [6:0]  hb_count,
  output logic        link_down_seen,
  output logic        restart_seen,
  output logic        restart_ack_seen,
  output logic        symbol_tag,
  output logic [6:0]  dropped_count,
  output logic        link_error,
  output logic        sof_seen,
  output logic        frame_done,
  output logic        active
);

  localparam int FIFO_DEPTH = 32;
  localparam int ENTRY_WIDTH = 42;
  localparam int ENTRY_WORD = 37;
  localparam int ENTRY_ERROR = 38;
  localparam int ENTRY_KIND_HI = 41;
  localparam int ENTRY_KIND_LO = 39;

  // Every event kind comes from one symbol, or from a CRC word in the case of
  // FRAME_DONE, and DROPPED is pushed only into an entry of its own, so no two
  // kinds ever meet in an entry and one field carries them all.
  localparam logic [2:0] KIND_NONE = 3'd0;
  localparam logic [2:0] KIND_SOF = 3'd1;
  localparam logic [2:0] KIND_HEARTBEAT = 3'd2;
  localparam logic [2:0] KIND_LINK_DOWN = 3'd3;
  localparam logic [2:0] KIND_FRAME_DONE = 3'd4;
  localparam logic [2:0] KIND_RESTART = 3'd5;
  localparam logic [2:0] KIND_RESTART_ACK = 3'd6;
  localparam logic [2:0] KIND_DROPPED = 3'd7;

  // register after the last CRC byte, before the final XOR
  localparam logic [31:0] CRC_RESIDUE = 32'hC704_DD7B;

  localparam logic [1:0] PHASE_HEADER = 2'd0;
  localparam logic [1:0] PHASE_PAYLOAD = 2'd1;
  localparam logic [1:0] PHASE_CRC = 2'd2;

  // ---------------------------------------------------------------------------
  // rx_clk side

  logic        in_ctl;
  logic [7:0]  in_data;
  logic        rx_toggle;

  logic        is_idle;
  logic        is_sof;
  logic        is_link_down;
  logic        is_heartbeat;
  logic        is_restart;
  logic        is_restart_ack;
  logic        is_copy;
  logic        is_invalid;

  logic        last_idle;
  logic        copy_taken;

  logic        skipping;
  logic [6:0]  skip_bytes;
  logic        skip_start;
  logic [6:0]  skip_length;
  logic        skip_done;
  logic        end_lost;
  logic [6:0]  uncounted;

  logic        in_frame;
  logic        discard;
  logic        frame_open;
  logic [1:0]  phase;
  logic [1:0]  byte_index;
  logic [4:0]  words_left;
  logic [1:0]  wrap;
  logic [23:0] shift;
  logic [31:0] crc;
  logic [31:0] crc_next;
  logic        held_valid;
  logic        held_first;
  logic [31:0] held_data;
  logic        lost;

  logic [31:0] word_value;
  logic [4:0]  header_length;
  logic        word_done;
  logic        length_too_long;
  logic        crc_good;
  logic        crc_inverted;
  logic        room_one;
  logic        room_two;
  logic        room_frame;
  logic        room_word;

  logic                   entry_wanted;
  logic                   entry_push;
  logic [ENTRY_WIDTH-1:0] entry;
  logic                   take_word;
  logic                   end_overflow;
  logic [5:0]             fifo_level;
  logic                   fifo_full;

  // input register
  always_ff @(posedge rx_clk or negedge rx_rst_n) begin
    if (!rx_rst_n) begin
      in_ctl <= 1'b1;
      in_data <= SYM_IDLE;
      rx_toggle <= 1'b0;
    end else begin
      in_ctl <= rx_ctl;
      in_data <= rx_data;
      rx_toggle <= ~rx_toggle;
    end
  end

  // symbol decode
  assign is_idle = in_ctl & (in_data == SYM_IDLE);
  assign is_sof = in_ctl & (in_data[7:2] == SYM_SOF[7:2]) & (in_data[1:0] != 2'b11);
  assign is_link_down = in_ctl & (in_data == SYM_LINK_DOWN);
  assign is_heartbeat = in_ctl & in_data[7];
  assign is_restart = in_ctl & ((in_data == SYM_RESTART_0) | (in_data == SYM_RESTART_1));
  assign is_restart_ack = in_ctl & ((in_data == SYM_RESTART_ACK_0) | (in_data == SYM_RESTART_ACK_1));
  assign is_copy = is_restart | is_restart_ack;
  assign is_invalid = in_ctl & ~is_idle & ~is_sof & ~is_link_down & ~is_heartbeat & ~is_copy;

  // RESTART and RESTART_ACK count only right after an IDLE. Anywhere else, a
  // frame byte with a flipped ctl bit for example, they are link errors.
  assign copy_taken = is_copy & last_idle;

  always_ff @(posedge rx_clk or negedge rx_rst_n) begin
    if (!rx_rst_n) begin
      last_idle <= 1'b0;
    end else begin
      last_idle <= is_idle;
    end
  end

  drb_crc32_byte u_crc (
    .crc      (crc),
    .data     (in_data),
    .crc_next (crc_next)
  );

  assign word_value = {shift, in_data};
  assign header_length = word_value[HDR_LEN_HI:HDR_LEN_LO];
  assign length_too_long = header_length[4] & (header_length[3:0] != 4'd0);
  assign word_done = ~in_ctl & in_frame & (byte_index == 2'd3);
  assign crc_good = (crc_next == CRC_RESIDUE);
  assign crc_inverted = (crc_next == 32'd0);

  // One slot stays free while a frame is open so that its end word always fits.
  assign room_one = ~fifo_full;
  assign room_two = (fifo_level < 6'(FIFO_DEPTH - 1));

  // A header goes in only when the whole frame fits behind it, so that a
  // stalled core side drops whole frames rather than passing them on bad.
  assign room_frame = ((7'(fifo_level) + 7'(header_length)) < 7'(FIFO_DEPTH - 1));
  assign room_word = (phase == PHASE_HEADER) ? room_frame : room_two;

  // FIFO entry for this symbol
  always_comb begin
    entry = '0;
    entry[FW_WRAP_HI:FW_WRAP_LO] = wrap;
    take_word = 1'b0;
    end_overflow = 1'b0;

    if (in_ctl) begin
      if (in_frame) begin
        entry[ENTRY_ERROR] = 1'b1;
        if (held_valid) begin
          entry[ENTRY_WORD] = 1'b1;
          entry[FW_FIRST] = held_first;
          entry[FW_LAST] = 1'b1;
          entry[FW_BAD] = 1'b1;
          entry[31:0] = held_data;
        end else if (frame_open) begin
          entry[ENTRY_WORD] = 1'b1;
          entry[FW_LAST] = 1'b1;
          entry[FW_BAD] = 1'b1;
        end
      end
      if (is_sof) begin
        entry[ENTRY_KIND_HI:ENTRY_KIND_LO] = KIND_SOF;
      end
      if (is_link_down) begin
        entry[ENTRY_KIND_HI:ENTRY_KIND_LO] = KIND_LINK_DOWN;
      end
      if (copy_taken && is_restart) begin
        entry[ENTRY_KIND_HI:ENTRY_KIND_LO] = KIND_RESTART;
      end
      if (copy_taken && is_restart_ack) begin
        entry[ENTRY_KIND_HI:ENTRY_KIND_LO] = KIND_RESTART_ACK;
      end
      if (is_invalid || (is_copy && !last_idle)) begin
        entry[ENTRY_ERROR] = 1'b1;
      end
      // The count rides in the data bits. A word in the same entry is the
      // bad end of a truncated frame, so its data no longer matter.
      if (is_heartbeat) begin
        entry[ENTRY_KIND_HI:ENTRY_KIND_LO] = KIND_HEARTBEAT;
        entry[6:0] = in_data[6:0];
      end
      if (copy_taken) begin
        entry[0] = in_data[0];
      end
    end else if (in_frame) begin
      if (word_done) begin
        case (phase)
          PHASE_HEADER: begin
            entry[FW_FIRST] = 1'b1;
            entry[31:0] = word_value;
            // an over-long header is never passed on, only its error goes in
            if (length_too_long) begin
              entry[ENTRY_ERROR] = 1'b1;
            end else if (header_length != 5'd0) begin
              take_word = 1'b1;
            end
          end
          PHASE_PAYLOAD: begin
            entry[31:0] = word_value;
            if (words_left != 5'd1) begin
              take_word = 1'b1;
            end
          end
          default: begin
            entry[ENTRY_WORD] = 1'b1;
            entry[ENTRY_KIND_HI:ENTRY_KIND_LO] = KIND_FRAME_DONE;
            entry[FW_FIRST] = held_first;
            entry[FW_LAST] = 1'b1;
            entry[FW_BAD] = ~crc_good;
            entry[ENTRY_ERROR] = ~crc_good & ~crc_inverted;
            entry[31:0] = held_data;
          end
        endcase
      end
    end else if (!discard) begin
      entry[ENTRY_ERROR] = 1'b1;
    end

    // overflow: end an open frame as bad, or report the lost header
    if (take_word) begin
      if (room_word) begin
        entry[ENTRY_WORD] = 1'b1;
      end else begin
        end_overflow = 1'b1;
        entry[ENTRY_ERROR] = 1'b1;
        entry[FW_FIRST] = 1'b0;
        entry[31:0] = 32'd0;
        if (frame_open) begin
          entry[ENTRY_WORD] = 1'b1;
          entry[FW_LAST] = 1'b1;
          entry[FW_BAD] = 1'b1;
        end
      end
    end

    entry_wanted = entry[ENTRY_WORD] | entry[ENTRY_ERROR] | (entry[ENTRY_KIND_HI:ENTRY_KIND_LO] != KIND_NONE);

    // frames dropped whole on a full FIFO still count, in an entry of their own
    if (!entry_wanted && uncounted != 7'd0) begin
      entry[ENTRY_KIND_HI:ENTRY_KIND_LO] = KIND_DROPPED;
      entry[6:0] = uncounted;
      entry_wanted = 1'b1;
    end
    entry_push = entry_wanted & room_one;
    if (lost) begin
      entry[ENTRY_ERROR] = 1'b1;
    end
  end

  // deframer state
  always_ff @(posedge rx_clk or negedge rx_rst_n) begin
    if (!rx_rst_n) begin
      in_frame <= 1'b0;
      discard <= 1'b0;
      lost <= 1'b0;
    end else begin
      if (entry_push) begin
        lost <= 1'b0;
      end else if (entry_wanted) begin
        lost <= 1'b1;
      end

      if (in_ctl) begin
        in_frame <= is_sof;
        discard <= 1'b0;
      end else if (in_frame && word_done) begin
        case (phase)
          PHASE_HEADER: begin
            if (length_too_long || end_overflow) begin
              in_frame <= 1'b0;
              discard <= 1'b1;
            end
          end
          PHASE_PAYLOAD: begin
            if (words_left != 5'd1 && end_overflow) begin
              in_frame <= 1'b0;
              discard <= 1'b1;
            end
          end
          default: begin
            in_frame <= 1'b0;
          end
        endcase
      end
    end
  end

  // A frame dropped for lack of room still reaches its CRC word at the pins, so the heartbeat count must take it.
  // We follow its bytes to that word and keep the count until an entry can carry it.
  assign skip_start = word_done & end_overflow & ((phase == PHASE_HEADER) | (phase == PHASE_PAYLOAD));
  assign skip_length = (phase == PHASE_HEADER) ? {header_length, 2'b00} + 7'd4 : {words_left, 2'b00};
  assign skip_done = skipping & ~in_ctl & (skip_bytes == 7'd1);
  assign end_lost = (entry[ENTRY_KIND_HI:ENTRY_KIND_LO] == KIND_FRAME_DONE) & ~room_one;

  always_ff @(posedge rx_clk or negedge rx_rst_n) begin
    if (!rx_rst_n) begin
      skipping <= 1'b0;
      skip_bytes <= 7'd0;
      uncounted <= 7'd0;
    end else begin
      if (in_ctl) begin
        skipping <= 1'b0;
      end else if (skip_start) begin
        skipping <= 1'b1;
        skip_bytes <= skip_length;
      end else if (skipping) begin
        skipping <= skip_bytes != 7'd1;
        skip_bytes <= skip_bytes - 7'd1;
      end

      // The number wraps like the received count it feeds, so a long run of dropped frames stays exact modulo
      // 128, and a drop in the cycle that hands the number over starts the next one.
      if (entry_push && entry[ENTRY_KIND_HI:ENTRY_KIND_LO] == KIND_DROPPED) begin
        uncounted <= 7'((skip_done || end_lost));
      end else if (skip_done || end_lost) begin
        uncounted <= uncounted + 7'd1;
      end
    end
  end

  // Frame datapath, clocked from a SOF to the end of its frame. Outside a frame nothing reads it, and
  // the SOF symbol clears it again.
  logic frame_gclk;

  drb_clock_gate u_frame_gate (
    .clk     (rx_clk),
    .enable  (in_frame || is_sof || !rx_rst_n),
    .scan_en (scan_en),
    .gclk    (frame_gclk)
  );

  always_ff @(posedge frame_gclk or negedge rx_rst_n) begin
    if (!rx_rst_n) begin
      frame_open <= 1'b0;
      phase <= PHASE_HEADER;
      byte_index <= 2'd0;
      words_left <= 5'd0;
      wrap <= 2'd0;
      shift <= 24'd0;
      crc <= CRC_INIT;
      held_valid <= 1'b0;
      held_first <= 1'b0;
      held_data <= 32'd0;
    end else begin
      if (in_ctl) begin
        frame_open <= 1'b0;
        held_valid <= 1'b0;
        phase <= PHASE_HEADER;
        byte_index <= 2'd0;
        crc <= CRC_INIT;
        if (is_sof) begin
          wrap <= in_data[1:0];
        end
      end else if (in_frame) begin
        crc <= crc_next;
        byte_index <= byte_index + 2'd1;
        shift <= {shift[15:0], in_data};
        if (word_done) begin
          case (phase)
            PHASE_HEADER: begin
              if (length_too_long || end_overflow) begin
                phase <= PHASE_HEADER;
              end else if (header_length == 5'd0) begin
                held_valid <= 1'b1;
                held_first <= 1'b1;
                held_data <= word_value;
                phase <= PHASE_CRC;
              end else begin
                frame_open <= 1'b1;
                words_left <= header_length;
                phase <= PHASE_PAYLOAD;
              end
            end
            PHASE_PAYLOAD: begin
              if (words_left == 5'd1) begin
                held_valid <= 1'b1;
                held_first <= 1'b0;
                held_data <= word_value;
                phase <= PHASE_CRC;
              end else if (end_overflow) begin
                frame_open <= 1'b0;
              end else begin
                words_left <= words_left - 5'd1;
              end
            end
            default: begin
              frame_open <= 1'b0;
              held_valid <= 1'b0;
            end
          endcase
        end
      end
    end
  end

  // ---------------------------------------------------------------------------
  // core side

  logic [ENTRY_WIDTH-1:0] head;
  logic                   head_empty;
  logic                   pop;
  logic                   head_has_word;
  logic [2:0]             head_kind;
  logic                   head_drop;
  logic                   end_needed;
  logic                   out_free;
  logic                   load_end;
  logic                   load_word;
  logic                   out_valid_next;
  logic                   open_next;
  logic                   core_open;
  logic                   discarding;
  logic [4:0]             words_due;
  logic                   cut_short;
  logic                   fill_last;
  logic                   gate_enable;
  logic                   core_gclk;
  logic                   toggle_synced;
  logic                   toggle_last;
  logic [6:0]             quiet_count;
  logic [6:0]             quiet_next;

  drb_async_fifo #(
    .WIDTH (ENTRY_WIDTH),
    .DEPTH (FIFO_DEPTH)
  ) u_fifo (
    .scan_en  (scan_en),
    .wr_clk   (rx_clk),
    .wr_rst_n (rx_rst_n),
    .wr_clear (1'b0),
    .wr_push  (entry_push),
    .wr_data  (entry),
    .wr_full  (fifo_full),
    .wr_level (fifo_level),
    .rd_clk   (clk_core),
    .rd_rst_n (rst_core_n),
    .rd_clear (hold),
    .rd_pop   (pop),
    .rd_data  (head),
    .rd_empty (head_empty)
  );

  assign head_has_word = head[ENTRY_WORD];
  assign head_kind = head[ENTRY_KIND_HI:ENTRY_KIND_LO];
  assign head_drop = discarding & ~head[FW_FIRST];

  // A last word ahead of the header length is the zero end word of a cut
  // frame. It goes out as the first fill word, and discarding stays set
  // while the open frame is filled.
  assign cut_short = head[FW_LAST] & ~head[FW_FIRST] & (words_due != 5'd1);
  assign fill_last = (words_due == 5'd1);
  assign end_needed = core_open & (hold | ~active | discarding);
  assign out_free = ~out_valid | out_ready;
  assign load_end = gate_enable & end_needed & out_free;
  assign pop = gate_enable & ~head_empty & ~end_needed & (~head_has_word | head_drop | out_free);
  assign load_word = pop & head_has_word & ~head_drop;
  assign out_valid_next = load_end | load_word | (out_valid & ~out_ready);

  always_comb begin
    open_next = core_open;
    if (load_end) begin
      open_next = ~fill_last;
    end else if (load_word) begin
      open_next = ~head[FW_LAST] | cut_short;
    end
  end

  // The gate opens one cycle after the FIFO shows an entry. It stays open
  // while a word is offered or a frame is open, so that an end word can go out.
  always_ff @(posedge clk_core or negedge rst_core_n) begin
    if (!rst_core_n) begin
      gate_enable <= 1'b0;
    end else begin
      gate_enable <= ~head_empty | out_valid_next | open_next | hold;
    end
  end

  drb_clock_gate u_core_gate (
    .clk     (clk_core),
    .enable  (gate_enable),
    .scan_en (scan_en),
    .gclk    (core_gclk)
  );

  // output word and frame tracking
  always_ff @(posedge core_gclk or negedge rst_core_n) begin
    if (!rst_core_n) begin
      out_word <= '0;
      out_valid <= 1'b0;
      core_open <= 1'b0;
      discarding <= 1'b0;
      words_due <= 5'd0;
    end else begin
      out_valid <= out_valid_next;
      core_open <= open_next;
      if (load_end) begin
        out_word <= '0;
        out_word[FW_LAST] <= fill_last;
        out_word[FW_BAD] <= fill_last;
        discarding <= 1'b1;
        words_due <= words_due - 5'd1;
      end else if (load_word) begin
        out_word <= head[36:0];
        if (cut_short) begin
          out_word[FW_LAST] <= 1'b0;
          out_word[FW_BAD] <= 1'b0;
        end
        discarding <= cut_short;
        words_due <= head[FW_FIRST] ? head[HDR_LEN_HI:HDR_LEN_LO] : words_due - 5'd1;
      end
    end
  end

  // event pulses
  always_ff @(posedge clk_core or negedge rst_core_n) begin
    if (!rst_core_n) begin
      hb_valid <= 1'b0;
      hb_count <= 7'd0;
      link_down_seen <= 1'b0;
      restart_seen <= 1'b0;
      restart_ack_seen <= 1'b0;
      symbol_tag <= 1'b0;
      dropped_count <= 7'd0;
      link_error <= 1'b0;
      sof_seen <= 1'b0;
      frame_done <= 1'b0;
    end else begin
      hb_valid <= pop & (head_kind == KIND_HEARTBEAT);
      link_down_seen <= pop & (head_kind == KIND_LINK_DOWN);
      restart_seen <= pop & (head_kind == KIND_RESTART);
      restart_ack_seen <= pop & (head_kind == KIND_RESTART_ACK);
      dropped_count <= (pop && head_kind == KIND_DROPPED) ? head[6:0] : 7'd0;
      link_error <= pop & head[ENTRY_ERROR];
      sof_seen <= pop & (head_kind == KIND_SOF);
      frame_done <= pop & (head_kind == KIND_FRAME_DONE);
      if (pop && head_kind == KIND_HEARTBEAT) begin
        hb_count <= head[6:0];
      end
      if (pop && (head_kind == KIND_RESTART || head_kind == KIND_RESTART_ACK)) begin
        symbol_tag <= head[0];
      end
    end
  end

  // activity: a toggle on rx_clk, seen change within 64 core cycles
  drb_sync u_toggle_sync (
    .clk   (clk_core),
    .rst_n (rst_core_n),
    .d     (rx_toggle),
    .q     (toggle_synced)
  );

  always_comb begin
    quiet_next = quiet_count;
    if (toggle_synced != toggle_last) begin
      quiet_next = 7'd0;
    end else if (!quiet_count[6]) begin
      quiet_next = quiet_count + 7'd1;
    end
  end

  always_ff @(posedge clk_core or negedge rst_core_n) begin
    if (!rst_core_n) begin
      toggle_last <= 1'b0;
      quiet_count <= 7'd64;
      active <= 1'b0;
    end else begin
      toggle_last <= toggle_synced;
      quiet_count <= quiet_next;
      active <= ~hold & ~quiet_next[6];
    end
  end

endmodule
