// Register file behind the SPI slave, with the event counters, the interrupt and the tick.
// Writes and read requests arrive as toggles through drb_sync, and the address and data
// they qualify stay still in the spi_sck domain until the next transfer, so the core takes
// them directly. A read captures the register into read_hold a few cycles after the
// address byte, well before the slave shifts it out after the turnaround byte. The registers,
// each counter and the read capture run on clocks gated by the strobe that loads them.
module drb_spi_regs (
  input  logic        spi_sck,
  input  logic        spi_cs_n,
  input  logic        spi_mosi,
  output logic        spi_miso,
  input  logic        spi_rst_n,
  input  logic        test_mode,
  input  logic        scan_en,

  input  logic        clk_core,
  input  logic        rst_core_n,

  output logic [5:0]  node_id,
  output logic        host_ring,
  output logic        force_wrap_west,
  output logic        force_wrap_east,
  output logic [4:0]  domain_reset,
  output logic [15:0] hb_period,
  output logic [15:0] tick_div,
  output logic [15:0] hb_timeout,
  output logic [7:0]  err_count,
  output logic [15:0] err_window,
  output logic [15:0] age_limit,
  output logic [5:0]  watermark,
  output logic        tick,
  output logic        mbist_start,

  input  logic [9:0]  status,
  input  logic [7:0]  irq_events,
  output logic        fault_irq,

  input  logic [6:0]  mbist_fail,
  input  logic [15:0] mbist_cycles,
  input  logic [69:0] mbist_addr,

  input  logic [14:0] count_events
);

  localparam logic [31:0] CHIP_ID = 32'hD4B0_0001;
  localparam int COUNTERS = 15;

  localparam logic [6:0] ADDR_ID = 7'h00;
  localparam logic [6:0] ADDR_CONFIG = 7'h01;
  localparam logic [6:0] ADDR_RESET = 7'h02;
  localparam logic [6:0] ADDR_STATUS = 7'h03;
  localparam logic [6:0] ADDR_IRQ = 7'h04;
  localparam logic [6:0] ADDR_IRQ_MASK = 7'h05;
  localparam logic [6:0] ADDR_HB_PERIOD = 7'h06;
  localparam logic [6:0] ADDR_TICK_DIV = 7'h07;
  localparam logic [6:0] ADDR_HB_TIMEOUT = 7'h08;
  localparam logic [6:0] ADDR_ERR_THRESH = 7'h09;
  localparam logic [6:0] ADDR_AGE_LIMIT = 7'h0A;
  localparam logic [6:0] ADDR_WATERMARK = 7'h0B;
  localparam logic [6:0] ADDR_MBIST_CTRL = 7'h0C;
  localparam logic [6:0] ADDR_MBIST_RESULT = 7'h0D;
  localparam logic [6:0] ADDR_MBIST_ADDR = 7'h10;
  localparam logic [6:0] ADDR_COUNTER = 7'h20;

  // spi_sck side
  logic        write_toggle;
  logic [6:0]  write_addr;
  logic [31:0] write_data;
  logic        read_toggle;
  logic [6:0]  read_addr;
  logic [31:0] read_hold;

  drb_spi_slave u_slave (
    .spi_sck      (spi_sck),
    .spi_cs_n     (spi_cs_n),
    .spi_mosi     (spi_mosi),
    .spi_miso     (spi_miso),
    .spi_rst_n    (spi_rst_n),
    .test_mode    (test_mode),
    .write_toggle (write_toggle),
    .write_addr   (write_addr),
    .write_data   (write_data),
    .read_toggle  (read_toggle),
    .read_addr    (read_addr),
    .read_data    (read_hold)
  );

  // request crossing
  logic [1:0] toggle_sync;
  logic [1:0] toggle_seen;
  logic       write_request;
  logic       read_request;

  drb_sync #(
    .WIDTH (2)
  ) u_sync_toggle (
    .clk   (clk_core),
    .rst_n (rst_core_n),
    .d     ({read_toggle, write_toggle}),
    .q     (toggle_sync)
  );

  always_ff @(posedge clk_core or negedge rst_core_n) begin
    if (!rst_core_n) begin
      toggle_seen <= 2'b00;
      write_request <= 1'b0;
      read_request <= 1'b0;
    end else begin
      toggle_seen <= toggle_sync;
      write_request <= toggle_sync[0] ^ toggle_seen[0];
      read_request <= toggle_sync[1] ^ toggle_seen[1];
    end
  end

  // writable registers
  logic [31:0] config_reg;
  logic [7:0]  irq_pending;
  logic [7:0]  irq_mask;
  logic        write_hit;
  logic        write_gclk;

  // open in reset too, since a simulation that starts in reset sees no reset edge
  drb_clock_gate u_write_gate (
    .clk     (clk_core),
    .enable  (write_request || !rst_core_n),
    .scan_en (scan_en),
    .gclk    (write_gclk)
  );

  always_ff @(posedge write_gclk or negedge rst_core_n) begin
    if (!rst_core_n) begin
      node_id <= 6'd0;
      host_ring <= 1'b0;
      force_wrap_west <= 1'b0;
      force_wrap_east <= 1'b0;
      domain_reset <= 5'd0;
      irq_mask <= 8'd0;
      hb_period <= 16'd1024;
      tick_div <= 16'd135;
      hb_timeout <= 16'd40;
      err_count <= 8'd8;
      err_window <= 16'd1000;
      age_limit <= 16'd100;
      watermark <= 6'd8;
    end else begin
      if (write_request) begin
        case (write_addr)
          ADDR_CONFIG: begin
            node_id <= write_data[5:0];
            host_ring <= write_data[6];
            force_wrap_west <= write_data[8];
            force_wrap_east <= write_data[9];
          end
          ADDR_RESET: domain_reset <= write_data[4:0];
          ADDR_IRQ_MASK: irq_mask <= write_data[7:0];
          ADDR_HB_PERIOD: hb_period <= write_data[15:0];
          ADDR_TICK_DIV: tick_div <= write_data[15:0];
          ADDR_HB_TIMEOUT: hb_timeout <= write_data[15:0];
          ADDR_ERR_THRESH: begin
            err_count <= write_data[7:0];
            err_window <= write_data[31:16];
          end
          ADDR_AGE_LIMIT: age_limit <= write_data[15:0];
          ADDR_WATERMARK: watermark <= write_data[5:0];
          default: begin
          end
        endcase
      end
    end
  end

  // the start pulse must fall on the next edge, so it stays on the free clock
  always_ff @(posedge clk_core or negedge rst_core_n) begin
    if (!rst_core_n) begin
      mbist_start <= 1'b0;
    end else begin
      mbist_start <= write_request && (write_addr == ADDR_MBIST_CTRL) && write_data[0];
    end
  end

  // A new event wins over a clear of the same bit in one cycle, so no event is lost.
  assign write_hit = write_request && (write_addr == ADDR_IRQ);

  always_ff @(posedge clk_core or negedge rst_core_n) begin
    if (!rst_core_n) begin
      irq_pending <= 8'd0;
      fault_irq <= 1'b0;
    end else begin
      irq_pending <= (irq_pending & ~(write_hit ? write_data[7:0] : 8'd0)) | irq_events;
      fault_irq <= |(irq_pending & ~irq_mask);
    end
  end

  // event counters
  logic [31:0] counter [COUNTERS];

  for (genvar index = 0; index < COUNTERS; index++) begin : g_counter
    logic        counter_gclk;
    logic [31:0] count;

    drb_clock_gate u_gate (
      .clk     (clk_core),
      .enable  (count_events[index] || !rst_core_n),
      .scan_en (scan_en),
      .gclk    (counter_gclk)
    );

    // The gate passes a clock only with the event, so the count steps on every clock it
    // gets. Keeping the event out of the adder keeps it off the carry chain, since the
    // event registers sit across the core on clocks up to 1.5 ns later than this gate's.
    always_ff @(posedge counter_gclk or negedge rst_core_n) begin
      if (!rst_core_n) begin
        count <= 32'd0;
      end else begin
        count <= count + 32'd1;
      end
    end

    assign counter[index] = count;
  end

  // tick
  logic [15:0] tick_count;

  always_ff @(posedge clk_core or negedge rst_core_n) begin
    if (!rst_core_n) begin
      tick_count <= 16'd0;
      tick <= 1'b0;
    end else begin
      tick <= (tick_count == 16'd0);
      if (tick_count == 16'd0) begin
        tick_count <= (tick_div > 16'd1) ? (tick_div - 16'd1) : 16'd0;
      end else begin
        tick_count <= tick_count - 16'd1;
      end
    end
  end

  // read capture
  logic [31:0] read_value;

  assign config_reg = {22'd0, force_wrap_east, force_wrap_west, 1'b0, host_ring, node_id};

  always_comb begin
    read_value = 32'd0;
    case (read_addr)
      ADDR_ID: read_value = CHIP_ID;
      ADDR_CONFIG: read_value = config_reg;
      ADDR_RESET: read_value = {27'd0, domain_reset};
      ADDR_STATUS: read_value = {22'd0, status};
      ADDR_IRQ: read_value = {24'd0, irq_pending};
      ADDR_IRQ_MASK: read_value = {24'd0, irq_mask};
      ADDR_HB_PERIOD: read_value = {16'd0, hb_period};
      ADDR_TICK_DIV: read_value = {16'd0, tick_div};
      ADDR_HB_TIMEOUT: read_value = {16'd0, hb_timeout};
      ADDR_ERR_THRESH: read_value = {err_window, 8'd0, err_count};
      ADDR_AGE_LIMIT: read_value = {16'd0, age_limit};
      ADDR_WATERMARK: read_value = {26'd0, watermark};
      ADDR_MBIST_RESULT: read_value = {mbist_cycles, 9'd0, mbist_fail};
      default: begin
        if (read_addr[6:3] == ADDR_MBIST_ADDR[6:3] && read_addr[2:0] != 3'd7) begin
          read_value = {22'd0, mbist_addr[10*read_addr[2:0] +: 10]};
        end
        if (read_addr[6:4] == ADDR_COUNTER[6:4] && read_addr[3:0] < 4'(COUNTERS)) begin
          read_value = counter[read_addr[3:0]];
        end
      end
    endcase
  end

  logic read_gclk;

  drb_clock_gate u_read_gate (
    .clk     (clk_core),
    .enable  (read_request || !rst_core_n),
    .scan_en (scan_en),
    .gclk    (read_gclk)
  );

  always_ff @(posedge read_gclk or negedge rst_core_n) begin
    if (!rst_core_n) begin
      read_hold <= 32'd0;
    end else begin
      if (read_request) begin
        read_hold <= read_value;
      end
    end
  end

endmodule
