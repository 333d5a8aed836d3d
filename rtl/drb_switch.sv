// Forwarding switch between the seven frame sources and the five destination queues.
// One word per cycle crosses a shared bus into a single bus register, which drives every destination.
// A destination belongs to one frame from its first word to its last, and each source keeps the route
// chosen on its header until its last word. Passing words win the bus, the two rings taking turns, and
// the host, delivery and replay sources share what is left round-robin. The switch runs on a clock that
// opens the cycle after a source offers a word, and no source is served before it has opened.
module drb_switch
  import drb_pkg::*;
(
  input  logic        clk_core,
  input  logic        rst_core_n,
  input  logic        dp_hold,
  input  logic        scan_en,

  input  logic        turn_west,
  input  logic        turn_east,
  input  logic        host_ring,

  input  logic [36:0] pass_w_word,
  input  logic        pass_w_valid,
  output logic        pass_w_ready,
  input  logic [36:0] pass_e_word,
  input  logic        pass_e_valid,
  output logic        pass_e_ready,
  input  logic [36:0] host_word,
  input  logic        host_valid,
  output logic        host_ready,
  input  logic [36:0] dlv_a_word,
  input  logic        dlv_a_valid,
  output logic        dlv_a_ready,
  input  logic [36:0] dlv_b_word,
  input  logic        dlv_b_valid,
  output logic        dlv_b_ready,
  input  logic [36:0] rpl_w_word,
  input  logic        rpl_w_valid,
  output logic        rpl_w_ready,
  input  logic [36:0] rpl_e_word,
  input  logic        rpl_e_valid,
  output logic        rpl_e_ready,

  output logic [36:0] transit_w_word,
  output logic        transit_w_valid,
  input  logic        transit_w_ready,
  output logic [36:0] transit_e_word,
  output logic        transit_e_valid,
  input  logic        transit_e_ready,
  output logic [36:0] add_w_word,
  output logic        add_w_valid,
  input  logic        add_w_ready,
  output logic [36:0] add_e_word,
  output logic        add_e_valid,
  input  logic        add_e_ready,
  output logic [36:0] hout_word,
  output logic        hout_valid,
  input  logic        hout_ready,

  output logic        turn_dropped
);

  // source and destination numbering
  localparam int SOURCES = 7;
  localparam int SRC_PASS_W = 0;
  localparam int SRC_PASS_E = 1;
  localparam int SRC_HOST = 2;
  localparam int SRC_DLV_A = 3;
  localparam int SRC_DLV_B = 4;
  localparam int SRC_RPL_W = 5;
  localparam int SRC_RPL_E = 6;

  localparam int DESTS = 5;
  localparam logic [2:0] DST_TRANSIT_W = 3'd0;
  localparam logic [2:0] DST_TRANSIT_E = 3'd1;
  localparam logic [2:0] DST_ADD_W = 3'd2;
  localparam logic [2:0] DST_ADD_E = 3'd3;
  localparam logic [2:0] DST_HOUT = 3'd4;

  logic [SOURCES-1:0][FW_WIDTH-1:0] source_word;
  logic [SOURCES-1:0] source_valid;
  logic [SOURCES-1:0] take;
  logic [DESTS-1:0] dest_ready;

  assign source_word[SRC_PASS_W] = pass_w_word;
  assign source_word[SRC_PASS_E] = pass_e_word;
  assign source_word[SRC_HOST] = host_word;
  assign source_word[SRC_DLV_A] = dlv_a_word;
  assign source_word[SRC_DLV_B] = dlv_b_word;
  assign source_word[SRC_RPL_W] = rpl_w_word;
  assign source_word[SRC_RPL_E] = rpl_e_word;

  assign source_valid[SRC_PASS_W] = pass_w_valid;
  assign source_valid[SRC_PASS_E] = pass_e_valid;
  assign source_valid[SRC_HOST] = host_valid;
  assign source_valid[SRC_DLV_A] = dlv_a_valid;
  assign source_valid[SRC_DLV_B] = dlv_b_valid;
  assign source_valid[SRC_RPL_W] = rpl_w_valid;
  assign source_valid[SRC_RPL_E] = rpl_e_valid;

  assign pass_w_ready = take[SRC_PASS_W];
  assign pass_e_ready = take[SRC_PASS_E];
  assign host_ready = take[SRC_HOST];
  assign dlv_a_ready = take[SRC_DLV_A];
  assign dlv_b_ready = take[SRC_DLV_B];
  assign rpl_w_ready = take[SRC_RPL_W];
  assign rpl_e_ready = take[SRC_RPL_E];

  assign dest_ready[DST_TRANSIT_W] = transit_w_ready;
  assign dest_ready[DST_TRANSIT_E] = transit_e_ready;
  assign dest_ready[DST_ADD_W] = add_w_ready;
  assign dest_ready[DST_ADD_E] = add_e_ready;
  assign dest_ready[DST_HOUT] = hout_ready;

  // routes of a header word
  logic host_side_wrapped;
  logic host_leaves_west;
  logic [SOURCES-1:0][2:0] header_dest;
  logic [SOURCES-1:0] header_turn;

  assign host_side_wrapped = host_ring ? turn_west : turn_east;
  assign host_leaves_west = host_ring ^ host_side_wrapped;

  assign header_dest[SRC_PASS_W] = turn_east ? DST_TRANSIT_W : DST_TRANSIT_E;
  assign header_dest[SRC_PASS_E] = turn_west ? DST_TRANSIT_E : DST_TRANSIT_W;
  assign header_dest[SRC_HOST] = host_leaves_west ? DST_ADD_W : DST_ADD_E;
  assign header_dest[SRC_DLV_A] = DST_HOUT;
  assign header_dest[SRC_DLV_B] = DST_HOUT;
  assign header_dest[SRC_RPL_W] = DST_ADD_E;
  assign header_dest[SRC_RPL_E] = DST_ADD_W;

  assign header_turn[SRC_PASS_W] = turn_east;
  assign header_turn[SRC_PASS_E] = turn_west;
  assign header_turn[SRC_HOST] = host_side_wrapped;
  assign header_turn[SRC_DLV_A] = 1'b0;
  assign header_turn[SRC_DLV_B] = 1'b0;
  assign header_turn[SRC_RPL_W] = 1'b1;
  assign header_turn[SRC_RPL_E] = 1'b1;

  // per-source frame state
  logic [SOURCES-1:0] in_frame;
  logic [SOURCES-1:0][2:0] frame_dest;
  logic [SOURCES-1:0] frame_drop;

  logic [SOURCES-1:0][2:0] route_dest;
  logic [SOURCES-1:0] route_drop;
  logic [SOURCES-1:0] word_last;

  // destination state and the bus register
  logic [DESTS-1:0] dest_owned;
  logic [DESTS-1:0] dest_open;
  logic bus_valid;
  logic [2:0] bus_dest;
  logic [DESTS-1:0] bus_to;
  logic [FW_WIDTH-1:0] bus_word;

  // clock gate
  logic gclk;
  logic gate_on;

  always_ff @(posedge clk_core or negedge rst_core_n) begin
    if (!rst_core_n) begin
      gate_on <= 1'b1;
    end else begin
      gate_on <= (|source_valid) || bus_valid || dp_hold;
    end
  end

  drb_clock_gate u_gate (
    .clk     (clk_core),
    .enable  (gate_on),
    .scan_en (scan_en),
    .gclk    (gclk)
  );

  // A destination takes no word in the cycle after it was sent one. Its ready then still means room
  // for two words when the bus register presents, so every presented word is accepted at once.
  always_comb begin
    for (int d = 0; d < DESTS; d++) begin
      dest_open[d] = dest_ready[d] && !(bus_valid && bus_dest == 3'(d));
    end
  end

  // eligibility
  logic [SOURCES-1:0] eligible;
  logic [SOURCES-1:0] drop_through;
  logic [SOURCES-1:0] header_open;
  logic [SOURCES-1:0] frame_open;

  for (genvar s = 0; s < SOURCES; s++) begin : g_source
    assign word_last[s] = source_word[s][FW_LAST];
    assign route_dest[s] = in_frame[s] ? frame_dest[s] : header_dest[s];
    assign route_drop[s] = in_frame[s] ? frame_drop[s] : (header_turn[s] && source_word[s][FW_WRAP_HI]);

    // the rest of a dropped frame is consumed without using the bus
    assign drop_through[s] = gate_on && source_valid[s] && in_frame[s] && frame_drop[s];

    assign header_open[s] = dest_open[header_dest[s]] && !dest_owned[header_dest[s]];
    assign frame_open[s] = !frame_drop[s] && dest_open[frame_dest[s]];
    assign eligible[s] = gate_on && source_valid[s] && (in_frame[s] ? frame_open[s] : (route_drop[s] || header_open[s]));
  end

  // arbitration
  logic pass_prefer_west;
  logic [4:0] local_mask;
  logic [4:0] local_request;
  logic [4:0] local_masked;
  logic [4:0] local_pick;
  logic [4:0] local_grant;
  logic [SOURCES-1:0] grant;
  logic any_pass;
  logic any_grant;

  assign any_pass = eligible[SRC_PASS_W] || eligible[SRC_PASS_E];
  assign grant[SRC_PASS_W] = eligible[SRC_PASS_W] && (!eligible[SRC_PASS_E] || pass_prefer_west);
  assign grant[SRC_PASS_E] = eligible[SRC_PASS_E] && (!eligible[SRC_PASS_W] || !pass_prefer_west);

  assign local_request = eligible[SOURCES-1:2];
  assign local_masked = local_request & local_mask;
  assign local_pick = (|local_masked) ? local_masked : local_request;
  assign local_grant = any_pass ? 5'd0 : (local_pick & (~local_pick + 5'd1));
  assign grant[SOURCES-1:2] = local_grant;

  assign any_grant = |grant;
  assign take = dp_hold ? '0 : (grant | drop_through);

  // winning word and route
  logic [FW_WIDTH-1:0] win_word;
  logic [2:0] win_dest;
  logic win_first;
  logic win_turn;
  logic win_drop;
  logic [FW_WIDTH-1:0] bus_next;

  always_comb begin
    win_word = '0;
    win_dest = '0;
    win_first = 1'b0;
    win_turn = 1'b0;
    win_drop = 1'b0;
    for (int s = 0; s < SOURCES; s++) begin
      if (grant[s]) begin
        win_word = win_word | source_word[s];
        win_dest = win_dest | route_dest[s];
        win_first = win_first | !in_frame[s];
        win_turn = win_turn | header_turn[s];
        win_drop = win_drop | route_drop[s];
      end
    end
  end

  logic [1:0] win_wrap;

  assign win_wrap = win_word[FW_WRAP_HI:FW_WRAP_LO] + 2'(win_first && win_turn);
  assign bus_next = {win_word[FW_FIRST:FW_LAST], win_wrap, win_word[FW_BAD:0]};

  // bus register
  always_ff @(posedge gclk or negedge rst_core_n) begin
    if (!rst_core_n) begin
      bus_valid <= 1'b0;
      bus_to <= '0;
      bus_dest <= '0;
      bus_word <= '0;
    end else if (dp_hold) begin
      bus_valid <= 1'b0;
      bus_to <= '0;
    end else begin
      bus_valid <= any_grant && !win_drop;
      bus_to <= (any_grant && !win_drop) ? (DESTS'(1) << win_dest) : '0;
      if (any_grant && !win_drop) begin
        bus_dest <= win_dest;
        bus_word <= bus_next;
      end
    end
  end

  // source frame tracking
  always_ff @(posedge gclk or negedge rst_core_n) begin
    if (!rst_core_n) begin
      in_frame <= '0;
      frame_dest <= '0;
      frame_drop <= '0;
    end else if (dp_hold) begin
      in_frame <= '0;
    end else begin
      for (int s = 0; s < SOURCES; s++) begin
        if (take[s]) begin
          if (!in_frame[s]) begin
            in_frame[s] <= !word_last[s];
            frame_dest[s] <= route_dest[s];
            frame_drop[s] <= route_drop[s];
          end else if (word_last[s]) begin
            in_frame[s] <= 1'b0;
          end
        end
      end
    end
  end

  // destination ownership
  always_ff @(posedge gclk or negedge rst_core_n) begin
    if (!rst_core_n) begin
      dest_owned <= '0;
    end else if (dp_hold) begin
      dest_owned <= '0;
    end else if (any_grant && !win_drop) begin
      dest_owned[win_dest] <= !win_word[FW_LAST];
    end
  end

  // arbitration state
  always_ff @(posedge gclk or negedge rst_core_n) begin
    if (!rst_core_n) begin
      pass_prefer_west <= 1'b1;
      local_mask <= '1;
    end else if (dp_hold) begin
      pass_prefer_west <= 1'b1;
      local_mask <= '1;
    end else begin
      if (any_pass) begin
        pass_prefer_west <= grant[SRC_PASS_E];
      end
      if (|local_grant) begin
        local_mask <= ~((local_grant << 1) - 5'd1);
      end
    end
  end

  always_ff @(posedge gclk or negedge rst_core_n) begin
    if (!rst_core_n) begin
      turn_dropped <= 1'b0;
    end else begin
      turn_dropped <= !dp_hold && any_grant && win_drop;
    end
  end

  // destinations
  logic bus_live;

  assign bus_live = bus_valid && !dp_hold;

  assign transit_w_word = bus_word;
  assign transit_e_word = bus_word;
  assign add_w_word = bus_word;
  assign add_e_word = bus_word;
  assign hout_word = bus_word;

  // one flop per destination, so that each valid can open a clock gate there
  assign transit_w_valid = bus_to[DST_TRANSIT_W] && !dp_hold;
  assign transit_e_valid = bus_to[DST_TRANSIT_E] && !dp_hold;
  assign add_w_valid = bus_to[DST_ADD_W] && !dp_hold;
  assign add_e_valid = bus_to[DST_ADD_E] && !dp_hold;
  assign hout_valid = bus_to[DST_HOUT] && !dp_hold;

  // A presented word must be taken in its one cycle on the bus.
  assert property (@(posedge clk_core) disable iff (!rst_core_n || dp_hold)
    !bus_valid || dest_ready[bus_dest]);

  // Pass-through bound. A passing word offered with its route clear reaches its transit output on the
  // next cycle, or one cycle later if the other ring took the bus first and the route is still clear.
  logic pass_w_clear;
  logic pass_e_clear;

  assign pass_w_clear = eligible[SRC_PASS_W] && !route_drop[SRC_PASS_W];
  assign pass_e_clear = eligible[SRC_PASS_E] && !route_drop[SRC_PASS_E];

  assert property (@(posedge clk_core) disable iff (!rst_core_n || dp_hold)
    !$past(pass_w_clear && !grant[SRC_PASS_E])
    || (bus_live && bus_dest == $past(route_dest[SRC_PASS_W]) && bus_word[31:0] == $past(pass_w_word[31:0])));
  assert property (@(posedge clk_core) disable iff (!rst_core_n || dp_hold)
    !$past(pass_e_clear && !grant[SRC_PASS_W])
    || (bus_live && bus_dest == $past(route_dest[SRC_PASS_E]) && bus_word[31:0] == $past(pass_e_word[31:0])));
  assert property (@(posedge clk_core) disable iff (!rst_core_n || dp_hold)
    !($past(pass_w_clear && grant[SRC_PASS_E], 2) && $past(pass_w_clear))
    || (bus_live && bus_dest == $past(route_dest[SRC_PASS_W]) && bus_word[31:0] == $past(pass_w_word[31:0])));
  assert property (@(posedge clk_core) disable iff (!rst_core_n || dp_hold)
    !($past(pass_e_clear && grant[SRC_PASS_W], 2) && $past(pass_e_clear))
    || (bus_live && bus_dest == $past(route_dest[SRC_PASS_E]) && bus_word[31:0] == $past(pass_e_word[31:0])));

endmodule
