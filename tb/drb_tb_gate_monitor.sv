// Clock gate monitor, bound to the kit's clock-gate cell
module drb_tb_gate_monitor (
  input wire CLK,
  input wire GATE,
  input wire GCLK
);

  timeunit 1ns;
  timeprecision 1ps;

  // Gates that may open in the idle window, every other gate must pass no edge there. A name is matched as part
  // of the instance path. A limit of N allows one edge in N (plus one for the window's ends), 0 states none.
  localparam int OPEN_COUNT = 8;
  localparam string OPEN_AT_IDLE [OPEN_COUNT] = '{
    "u_rx_port.u_core_gate",
    "u_rx_port.u_fifo.",
    "u_link_monitor.u_gate",
    "u_tx_port.u_period_gate",
    "u_tx_port.u_count_gate",
    "u_retransmit.u_retire_gate",
    "u_retransmit.u_clock_gate",
    "u_host_out.u_sample_gate"
  };
  localparam int OPEN_LIMIT [OPEN_COUNT] = '{0, 0, 0, 16, 0, 0, 0, 4};

  string name;
  bit shut_at_idle = 1'b1;
  int idle_limit = 0;
  bit clock_was_low = 1'b0;
  bit enable_latched = 1'b0;
  bit stray_reported = 1'b0;
  bit idle_counting = 1'b0;
  longint idle_clock_edges = 0;
  longint idle_passed_edges = 0;

  function automatic bit contains(string text, string part);
    for (int i = 0; i + part.len() <= text.len(); i++)
      if (text.substr(i, i + part.len() - 1) == part)
        return 1'b1;
    return 1'b0;
  endfunction

  // instance name without the bench and cell levels
  initial begin
    string path = $sformatf("%m");
    int first = 0;
    int last = path.len() - 1;
    for (int i = 0; i + 4 < path.len(); i++)
      if (path.substr(i, i + 4) == ".dut.")
        first = i + 5;
    for (int i = last; i > first; i--)
      if (path.substr(i, i + 7) == ".u_cell.") begin
        last = i - 1;
        break;
      end
    name = path.substr(first, last);
    foreach (OPEN_AT_IDLE[i])
      if (contains(name, OPEN_AT_IDLE[i])) begin
        shut_at_idle = 1'b0;
        idle_limit = OPEN_LIMIT[i];
      end
  end

  // enable as the cell's latch holds it
  always @(CLK or GATE)
    if (!CLK) begin
      clock_was_low = 1'b1;
      enable_latched = GATE;
    end

  // check A: no edge passes a closed gate outside scan
  always @(posedge GCLK)
    if (clock_was_low && !enable_latched && drb_chip_tb.scan_en !== 1'b1 && !stray_reported) begin
      stray_reported = 1'b1;
      drb_chip_tb.fail($sformatf("clock gate %s passed a clock edge with its enable low", name));
    end

  // check B: edges counted over the idle window
  always @(posedge CLK)
    if (idle_counting)
      idle_clock_edges++;

  always @(posedge GCLK)
    if (idle_counting)
      idle_passed_edges++;

  always @(drb_chip_tb.idle_window)
    if (drb_chip_tb.idle_window) begin
      idle_counting = 1'b1;
    end else if (idle_counting) begin
      idle_counting = 1'b0;
      if ($test$plusargs("gate_shares"))
        $display("gate share %s %0d of %0d edges%s", name, idle_passed_edges, idle_clock_edges,
                 shut_at_idle ? " (shut)" : "");
      if (shut_at_idle && idle_passed_edges > 0)
        drb_chip_tb.fail($sformatf("clock gate %s passed %0d of %0d edges in the idle window, where it stays shut",
                                   name, idle_passed_edges, idle_clock_edges));
      if (idle_limit > 0 && idle_passed_edges * idle_limit > idle_clock_edges + idle_limit)
        drb_chip_tb.fail($sformatf("clock gate %s passed %0d of %0d edges in the idle window, more than one in %0d",
                                   name, idle_passed_edges, idle_clock_edges, idle_limit));
    end

endmodule

bind sg13g2_slgcp_1 drb_tb_gate_monitor u_gate_monitor (
  .CLK  (CLK),
  .GATE (GATE),
  .GCLK (GCLK)
);
