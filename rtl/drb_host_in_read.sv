// Host-in queue read side: committed frames from port B toward the switch.
// Reads are issued ahead into a four-entry buffer, counting the two words that can be
// in the macro's read pipeline, so host_ready never reaches the macro pins. The buffer
// marks the first and last word of each frame from the header's length.
module drb_host_in_read
  import drb_pkg::*;
(
  input  logic                clk_core,
  input  logic                rst_core_n,
  input  logic                scan_en,
  input  logic                clear,

  input  logic [8:0]          commit_gray,
  output logic [8:0]          read_gray,

  output logic                ram_men,
  output logic                ram_ren,
  output logic [7:0]          ram_addr,
  input  logic [31:0]         ram_q,

  output logic [FW_WIDTH-1:0] host_word,
  output logic                host_valid,
  input  logic                host_ready
);

  localparam int DEPTH = 4;

  logic [8:0] commit_binary;

  drb_host_gray_sync u_commit_sync (
    .clk    (clk_core),
    .rst_n  (rst_core_n),
    .gray   (commit_gray),
    .binary (commit_binary)
  );

  // read issue
  logic [8:0] read_addr;
  logic       issue;
  logic       read_stage1;
  logic       read_stage2;
  logic [1:0] in_flight;
  logic [2:0] occupancy;
  logic [2:0] buffer_count;

  assign in_flight = {1'b0, ram_ren} + {1'b0, read_stage1} + {1'b0, read_stage2};
  assign occupancy = buffer_count + {1'b0, in_flight};
  assign issue = !clear && (commit_binary != read_addr) && (occupancy < 3'(DEPTH));

  // Read clock. Open in reset too, since a simulation that starts in reset sees no reset edge.
  logic read_gclk;

  drb_clock_gate u_read_gate (
    .clk     (clk_core),
    .enable  (clear || commit_binary != read_addr || ram_ren || read_stage1 || read_stage2 || buffer_count != 3'd0
              || !rst_core_n),
    .scan_en (scan_en),
    .gclk    (read_gclk)
  );

  always_ff @(posedge read_gclk or negedge rst_core_n) begin
    if (!rst_core_n) begin
      read_addr <= 9'd0;
      read_gray <= 9'd0;
      ram_men <= 1'b0;
      ram_ren <= 1'b0;
      ram_addr <= 8'd0;
      read_stage1 <= 1'b0;
      read_stage2 <= 1'b0;
    end else begin
      if (clear) begin
        read_addr <= 9'd0;
        read_gray <= 9'd0;
        ram_men <= 1'b0;
        ram_ren <= 1'b0;
        read_stage1 <= 1'b0;
        read_stage2 <= 1'b0;
      end else begin
        ram_men <= issue;
        ram_ren <= issue;
        read_stage1 <= ram_ren;
        read_stage2 <= read_stage1;
        if (issue) begin
          ram_addr <= read_addr[7:0];
          read_addr <= read_addr + 9'd1;
          read_gray <= (read_addr + 9'd1) ^ ((read_addr + 9'd1) >> 1);
        end
      end
    end
  end

  // frame marking
  logic [4:0] words_left;
  logic       word_first;
  logic       word_last;

  assign word_first = (words_left == 5'd0);
  assign word_last = word_first ? (ram_q[HDR_LEN_HI:HDR_LEN_LO] == 5'd0) : (words_left == 5'd1);

  always_ff @(posedge read_gclk or negedge rst_core_n) begin
    if (!rst_core_n) begin
      words_left <= 5'd0;
    end else begin
      if (clear) begin
        words_left <= 5'd0;
      end else if (read_stage2) begin
        words_left <= word_first ? ram_q[HDR_LEN_HI:HDR_LEN_LO] : (words_left - 5'd1);
      end
    end
  end

  // output buffer
  logic [33:0] buffer [DEPTH];
  logic [1:0]  push_index;
  logic [1:0]  pop_index;
  logic        pop;

  assign pop = host_valid && host_ready && !clear;

  always_ff @(posedge read_gclk or negedge rst_core_n) begin
    if (!rst_core_n) begin
      push_index <= 2'd0;
      pop_index <= 2'd0;
      buffer_count <= 3'd0;
    end else begin
      if (clear) begin
        push_index <= 2'd0;
        pop_index <= 2'd0;
        buffer_count <= 3'd0;
      end else begin
        if (read_stage2) begin
          push_index <= push_index + 2'd1;
        end
        if (pop) begin
          pop_index <= pop_index + 2'd1;
        end
        buffer_count <= buffer_count + {2'd0, read_stage2} - {2'd0, pop};
      end
    end
  end

  // buffer clock
  logic buffer_gclk;

  drb_clock_gate u_buffer_gate (
    .clk     (clk_core),
    .enable  (read_stage2 || !rst_core_n),
    .scan_en (scan_en),
    .gclk    (buffer_gclk)
  );

  always_ff @(posedge buffer_gclk or negedge rst_core_n) begin
    if (!rst_core_n) begin
      for (int index = 0; index < DEPTH; index++) begin
        buffer[index] <= 34'd0;
      end
    end else if (!clear && read_stage2) begin
      buffer[push_index] <= {word_first, word_last, ram_q};
    end
  end

  // A frame cut by clear after its header went out is ended with a bad last word, so the switch
  // releases the add queue and the transmit port drops the frame.
  logic frame_open;
  logic end_word;

  assign end_word = clear && frame_open;

  always_ff @(posedge read_gclk or negedge rst_core_n) begin
    if (!rst_core_n) begin
      frame_open <= 1'b0;
    end else if (end_word) begin
      frame_open <= !host_ready;
    end else if (pop) begin
      frame_open <= !buffer[pop_index][32];
    end
  end

  always_comb begin
    host_valid = (buffer_count != 3'd0) && !clear;
    host_word = {buffer[pop_index][33:32], 2'b00, 1'b0, buffer[pop_index][31:0]};
    if (end_word) begin
      host_valid = 1'b1;
      host_word = '0;
      host_word[FW_LAST] = 1'b1;
      host_word[FW_BAD] = 1'b1;
    end
  end

endmodule
