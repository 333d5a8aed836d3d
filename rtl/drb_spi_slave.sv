// SPI mode 0 slave: shifts in the command and data, hands writes and read requests to the core by toggles.
// spi_cs_n high clears the shift logic directly, so a transfer starts cleanly even when
// spi_sck has not run since reset. The toggles and the words they qualify are reset by
// spi_rst_n only, because the core samples them after spi_cs_n has gone high again.
// A read loads the answer at the end of the turnaround byte, long after the core captured it.
module drb_spi_slave (
  input  logic        spi_sck,
  input  logic        spi_cs_n,
  input  logic        spi_mosi,
  output logic        spi_miso,
  input  logic        spi_rst_n,
  input  logic        test_mode,

  output logic        write_toggle,
  output logic [6:0]  write_addr,
  output logic [31:0] write_data,
  output logic        read_toggle,
  output logic [6:0]  read_addr,
  input  logic [31:0] read_data
);

  localparam logic [5:0] BITS_COMMAND = 6'd8;
  localparam logic [5:0] BITS_TURNAROUND = 6'd16;
  localparam logic [5:0] BITS_WRITE = 6'd40;

  logic        shift_rst_n;
  logic [5:0]  bit_count;
  logic [30:0] shift_in;
  logic        command_read;
  logic [6:0]  command_addr;
  logic [31:0] shift_out;

  // Scan test takes this reset from the chip reset like every other domain,
  // because spi_cs_n is idle high during shift.
  assign shift_rst_n = test_mode ? spi_rst_n : !spi_cs_n;

  // receive
  always_ff @(posedge spi_sck or negedge shift_rst_n) begin
    if (!shift_rst_n) begin
      bit_count <= 6'd0;
      shift_in <= 31'd0;
      command_read <= 1'b0;
      command_addr <= 7'd0;
    end else begin
      shift_in <= {shift_in[29:0], spi_mosi};
      if (bit_count != BITS_WRITE) begin
        bit_count <= bit_count + 6'd1;
      end
      if (bit_count == BITS_COMMAND - 6'd1) begin
        command_read <= shift_in[6];
        command_addr <= {shift_in[5:0], spi_mosi};
      end
    end
  end

  // requests toward the core
  always_ff @(posedge spi_sck or negedge spi_rst_n) begin
    if (!spi_rst_n) begin
      write_toggle <= 1'b0;
      write_addr <= 7'd0;
      write_data <= 32'd0;
      read_toggle <= 1'b0;
      read_addr <= 7'd0;
    end else begin
      if ((bit_count == BITS_COMMAND - 6'd1) && shift_in[6]) begin
        read_addr <= {shift_in[5:0], spi_mosi};
        read_toggle <= !read_toggle;
      end
      if ((bit_count == BITS_WRITE - 6'd1) && !command_read) begin
        write_addr <= command_addr;
        write_data <= {shift_in[30:0], spi_mosi};
        write_toggle <= !write_toggle;
      end
    end
  end

  // transmit on the falling edge
  always_ff @(negedge spi_sck or negedge shift_rst_n) begin
    if (!shift_rst_n) begin
      shift_out <= 32'd0;
    end else begin
      if ((bit_count == BITS_TURNAROUND) && command_read) begin
        shift_out <= read_data;
      end else begin
        shift_out <= {shift_out[30:0], 1'b0};
      end
    end
  end

  assign spi_miso = shift_out[31];

endmodule
