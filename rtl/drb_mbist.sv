// March C- memory test on one SRAM macro through its BIST ports.
// We run the six elements with a solid and then a checkerboard background, on port A and
// then port B, one operation per cycle. Read data come back through the wrapper's read
// register two cycles after the request, so the expected value follows in a matching
// pipeline, and only the first mismatch is recorded. The controller runs on a clock gated by active,
// which the run control raises before start and drops only after done, when nothing here changes any more.
// All macros of one kind start together and run the same march, so one leader runs it for them. A follower
// (FOLLOW = 1) drives its macro and compares its read data from the leader's march, and synthesis removes
// its own sequencer, whose outputs then drive nothing.
module drb_mbist
  import drb_pkg::*;
#(
  parameter int TWO_PORT = 0,
  parameter int WIDTH = 64,
  parameter int FOLLOW = 0
) (
  input  logic             clk_core,
  input  logic             rst_core_n,
  input  logic             scan_en,

  input  logic             active,
  input  logic             start,
  output logic             busy,
  output logic             done,
  output logic             fail,
  output logic [7:0]       fail_addr,
  output logic             fail_port,

  output logic             bist_en,
  output logic             bist_men,
  output logic             bist_wen,
  output logic             bist_ren,
  output logic [7:0]       bist_addr,
  output logic [WIDTH-1:0] bist_din,
  output logic [WIDTH-1:0] bist_bm,

  output logic             b_bist_en,
  output logic             b_bist_men,
  output logic             b_bist_wen,
  output logic             b_bist_ren,
  output logic [7:0]       b_bist_addr,
  output logic [WIDTH-1:0] b_bist_din,
  output logic [WIDTH-1:0] b_bist_bm,

  input  logic [WIDTH-1:0] q_a,
  input  logic [WIDTH-1:0] q_b,

  output logic [MARCH_BITS-1:0] march,
  input  logic [MARCH_BITS-1:0] lead
);

  localparam logic [2:0] ST_IDLE = 3'd0;
  localparam logic [2:0] ST_GUARD_IN = 3'd1;
  localparam logic [2:0] ST_RUN = 3'd2;
  localparam logic [2:0] ST_DRAIN = 3'd3;
  localparam logic [2:0] ST_GUARD_OUT = 3'd4;

  localparam logic [2:0] LAST_ELEMENT = 3'd5;

  logic       gclk;

  // open in reset too, since a simulation that starts in reset sees no reset edge
  drb_clock_gate u_gate (
    .clk     (clk_core),
    .enable  (active || !rst_core_n),
    .scan_en (scan_en),
    .gclk    (gclk)
  );

  logic [2:0] state;
  logic [2:0] drain_count;
  logic       run_busy;
  logic       run_done;
  logic       run_bist_en;

  // march position
  logic       port;
  logic       checkerboard;
  logic [2:0] element;
  logic [7:0] step;
  logic       phase;

  logic       descending;
  logic [7:0] address;
  logic       single_op;
  logic       op_read;
  logic       op_value;
  logic       last_op;
  logic       last_step;
  logic       last_element;
  logic       last_background;
  logic       last_port;

  // request registers, shared by both ports
  logic       req_men;
  logic       req_wen;
  logic       req_ren;
  logic       req_port;
  logic [7:0] req_addr;
  logic       req_even;
  logic       req_odd;

  // expected read data, aligned with the wrapper's q
  logic       exp1_valid;
  logic       exp1_port;
  logic [7:0] exp1_addr;
  logic       exp1_even;
  logic       exp1_odd;
  logic       exp2_valid;
  logic       exp2_port;
  logic [7:0] exp2_addr;
  logic       exp2_even;
  logic       exp2_odd;

  logic [WIDTH-1:0] expected;
  logic [WIDTH-1:0] read_data;
  logic             mismatch;

  // element table: 0 w0 up, 1 r0 w1 up, 2 r1 w0 up, 3 r0 w1 down, 4 r1 w0 down, 5 r0
  assign descending = (element == 3'd3) || (element == 3'd4);
  assign address = descending ? ~step : step;
  assign single_op = (element == 3'd0) || (element == LAST_ELEMENT);
  assign op_read = (element != 3'd0) && !phase;

  always_comb begin
    case (element)
      3'd1: op_value = phase;
      3'd2: op_value = !phase;
      3'd3: op_value = phase;
      3'd4: op_value = !phase;
      default: op_value = 1'b0;
    endcase
  end

  assign last_op = single_op || phase;
  assign last_step = (step == 8'hFF);
  assign last_element = (element == LAST_ELEMENT);
  assign last_background = checkerboard;
  assign last_port = (TWO_PORT == 0) || port;

  // sequencer
  always_ff @(posedge gclk or negedge rst_core_n) begin
    if (!rst_core_n) begin
      state <= ST_IDLE;
      drain_count <= 3'd0;
      port <= 1'b0;
      checkerboard <= 1'b0;
      element <= 3'd0;
      step <= 8'd0;
      phase <= 1'b0;
      run_busy <= 1'b0;
      run_done <= 1'b0;
      run_bist_en <= 1'b0;
    end else begin
      case (state)
        ST_IDLE: begin
          if (start) begin
            state <= ST_GUARD_IN;
            run_busy <= 1'b1;
            run_done <= 1'b0;
            run_bist_en <= 1'b1;
            port <= 1'b0;
            checkerboard <= 1'b0;
            element <= 3'd0;
            step <= 8'd0;
            phase <= 1'b0;
          end
        end

        ST_GUARD_IN: begin
          state <= ST_RUN;
        end

        ST_RUN: begin
          if (!last_op) begin
            phase <= 1'b1;
          end else begin
            phase <= 1'b0;
            step <= step + 8'd1;
            if (last_step) begin
              if (!last_element) begin
                element <= element + 3'd1;
              end else begin
                element <= 3'd0;
                checkerboard <= !checkerboard;
                if (last_background) begin
                  port <= !port;
                  if (last_port) begin
                    state <= ST_DRAIN;
                    drain_count <= 3'd0;
                  end
                end
              end
            end
          end
        end

        ST_DRAIN: begin
          drain_count <= drain_count + 3'd1;
          if (drain_count == 3'd3) begin
            state <= ST_GUARD_OUT;
          end
        end

        ST_GUARD_OUT: begin
          state <= ST_IDLE;
          run_bist_en <= 1'b0;
          run_busy <= 1'b0;
          run_done <= 1'b1;
        end

        default: begin
          state <= ST_IDLE;
        end
      endcase
    end
  end

  // request stage
  always_ff @(posedge gclk or negedge rst_core_n) begin
    if (!rst_core_n) begin
      req_men <= 1'b0;
      req_wen <= 1'b0;
      req_ren <= 1'b0;
      req_port <= 1'b0;
      req_addr <= 8'd0;
      req_even <= 1'b0;
      req_odd <= 1'b0;
    end else begin
      req_men <= (state == ST_RUN);
      req_wen <= (state == ST_RUN) && !op_read;
      req_ren <= (state == ST_RUN) && op_read;
      req_port <= port;
      req_addr <= address;
      req_even <= op_value ^ (checkerboard & address[0]);
      req_odd <= op_value ^ (checkerboard & !address[0]);
    end
  end

  // expected data pipeline
  always_ff @(posedge gclk or negedge rst_core_n) begin
    if (!rst_core_n) begin
      exp1_valid <= 1'b0;
      exp1_port <= 1'b0;
      exp1_addr <= 8'd0;
      exp1_even <= 1'b0;
      exp1_odd <= 1'b0;
      exp2_valid <= 1'b0;
      exp2_port <= 1'b0;
      exp2_addr <= 8'd0;
      exp2_even <= 1'b0;
      exp2_odd <= 1'b0;
    end else begin
      exp1_valid <= req_men && req_ren;
      exp1_port <= req_port;
      exp1_addr <= req_addr;
      exp1_even <= req_even;
      exp1_odd <= req_odd;
      exp2_valid <= exp1_valid;
      exp2_port <= exp1_port;
      exp2_addr <= exp1_addr;
      exp2_even <= exp1_even;
      exp2_odd <= exp1_odd;
    end
  end

  // march applied here, this controller's own or the leader's
  logic       m_busy;
  logic       m_done;
  logic       m_bist_en;
  logic       m_men;
  logic       m_wen;
  logic       m_ren;
  logic       m_port;
  logic [7:0] m_addr;
  logic       m_even;
  logic       m_odd;
  logic       m_clear;
  logic       m_check;
  logic       m_check_port;
  logic [7:0] m_check_addr;
  logic       m_check_even;
  logic       m_check_odd;

  assign march = {run_busy, run_done, run_bist_en, req_men, req_wen, req_ren, req_port, req_addr, req_even, req_odd,
                  start && (state == ST_IDLE), exp2_valid, exp2_port, exp2_addr, exp2_even, exp2_odd};
  assign {m_busy, m_done, m_bist_en, m_men, m_wen, m_ren, m_port, m_addr, m_even, m_odd,
          m_clear, m_check, m_check_port, m_check_addr, m_check_even, m_check_odd} = (FOLLOW != 0) ? lead : march;

  assign busy = m_busy;
  assign done = m_done;
  assign bist_en = m_bist_en;

  // port A, or the only port
  assign bist_men = m_men && !m_port;
  assign bist_wen = m_wen;
  assign bist_ren = m_ren;
  assign bist_addr = m_addr;
  assign bist_bm = {WIDTH{1'b1}};

  // port B, unused on a single-port macro
  assign b_bist_en = (TWO_PORT != 0) && m_bist_en;
  assign b_bist_men = (TWO_PORT != 0) && m_men && m_port;
  assign b_bist_wen = m_wen;
  assign b_bist_ren = m_ren;
  assign b_bist_addr = m_addr;
  assign b_bist_bm = {WIDTH{1'b1}};

  // even and odd data bits come from two flops each
  genvar bit_index;
  generate
    for (bit_index = 0; bit_index < WIDTH; bit_index++) begin : g_data
      if (bit_index % 2 == 0) begin : g_even
        assign bist_din[bit_index] = m_even;
        assign b_bist_din[bit_index] = m_even;
        assign expected[bit_index] = m_check_even;
      end else begin : g_odd
        assign bist_din[bit_index] = m_odd;
        assign b_bist_din[bit_index] = m_odd;
        assign expected[bit_index] = m_check_odd;
      end
    end
  endgenerate

  // compare
  assign read_data = (m_check_port && (TWO_PORT != 0)) ? q_b : q_a;
  assign mismatch = m_check && (read_data != expected);

  always_ff @(posedge gclk or negedge rst_core_n) begin
    if (!rst_core_n) begin
      fail <= 1'b0;
      fail_addr <= 8'd0;
      fail_port <= 1'b0;
    end else begin
      if (m_clear) begin
        fail <= 1'b0;
        fail_addr <= 8'd0;
        fail_port <= 1'b0;
      end else if (mismatch && !fail) begin
        fail <= 1'b1;
        fail_addr <= m_check_addr;
        fail_port <= m_check_port;
      end
    end
  end

endmodule
