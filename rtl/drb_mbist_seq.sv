// MBIST run control: holds the datapath, starts the seven macro controllers and keeps the results
module drb_mbist_seq (
  input  logic        clk_core,
  input  logic        rst_core_n,
  input  logic        scan_en,

  input  logic        start,
  output logic        mbist_active,
  output logic        mb_start,

  input  logic [6:0]  mb_done,
  input  logic [6:0]  mb_fail,
  input  logic [55:0] mb_fail_addr,
  input  logic [6:0]  mb_fail_port,

  output logic        busy,
  output logic        done,
  output logic        pass,
  output logic        done_pulse,
  output logic [6:0]  result_fail,
  output logic [15:0] result_cycles,
  output logic [69:0] result_addr
);

  localparam logic [1:0] ST_IDLE = 2'd0;
  localparam logic [1:0] ST_SETTLE = 2'd1;
  localparam logic [1:0] ST_RUN = 2'd2;
  localparam logic [1:0] ST_FINISH = 2'd3;

  logic [1:0]  state;
  logic [1:0]  settle_count;
  logic [15:0] cycle_count;

  always_ff @(posedge clk_core or negedge rst_core_n) begin
    if (!rst_core_n) begin
      state <= ST_IDLE;
      settle_count <= 2'd0;
      mbist_active <= 1'b0;
      mb_start <= 1'b0;
      busy <= 1'b0;
      done <= 1'b0;
      done_pulse <= 1'b0;
    end else begin
      mb_start <= 1'b0;
      done_pulse <= 1'b0;

      case (state)
        ST_IDLE: begin
          if (start) begin
            state <= ST_SETTLE;
            settle_count <= 2'd0;
            mbist_active <= 1'b1;
            busy <= 1'b1;
            done <= 1'b0;
          end
        end

        // the domain resets and the queue clock muxes settle before any macro access
        ST_SETTLE: begin
          settle_count <= settle_count + 2'd1;
          if (settle_count == 2'd3) begin
            state <= ST_RUN;
            mb_start <= 1'b1;
          end
        end

        // mb_done still shows the last run while mb_start is high
        ST_RUN: begin
          if (!mb_start && (&mb_done)) begin
            state <= ST_FINISH;
          end
        end

        ST_FINISH: begin
          state <= ST_IDLE;
          mbist_active <= 1'b0;
          busy <= 1'b0;
          done <= 1'b1;
          done_pulse <= 1'b1;
        end

        default: begin
          state <= ST_IDLE;
        end
      endcase
    end
  end

  // run counter and results
  logic gclk;

  // open in reset too, since a simulation that starts in reset sees no reset edge
  drb_clock_gate u_gate (
    .clk     (clk_core),
    .enable  (mbist_active || !rst_core_n),
    .scan_en (scan_en),
    .gclk    (gclk)
  );

  always_ff @(posedge gclk or negedge rst_core_n) begin
    if (!rst_core_n) begin
      cycle_count <= 16'd0;
      pass <= 1'b0;
      result_fail <= 7'd0;
      result_cycles <= 16'd0;
      result_addr <= 70'd0;
    end else begin
      case (state)
        ST_SETTLE: begin
          if (settle_count == 2'd3) begin
            cycle_count <= 16'd0;
          end
        end

        ST_RUN: begin
          if (cycle_count != 16'hFFFF) begin
            cycle_count <= cycle_count + 16'd1;
          end
        end

        ST_FINISH: begin
          pass <= !(|mb_fail);
          result_fail <= mb_fail;
          result_cycles <= cycle_count;
          for (int macro = 0; macro < 7; macro++) begin
            result_addr[10*macro +: 8] <= mb_fail_addr[8*macro +: 8];
            result_addr[10*macro + 8] <= mb_fail[macro];
            result_addr[10*macro + 9] <= mb_fail[macro] && mb_fail_port[macro];
          end
        end

        default: begin
        end
      endcase
    end
  end

endmodule
