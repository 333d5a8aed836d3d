// Shared constants
package drb_pkg;

  // frame word on the core's internal streams
  localparam int FW_WIDTH = 37;
  localparam int FW_FIRST = 36;
  localparam int FW_LAST = 35;
  localparam int FW_WRAP_HI = 34;
  localparam int FW_WRAP_LO = 33;
  localparam int FW_BAD = 32;

  // header fields
  localparam int HDR_DEST_HI = 31;
  localparam int HDR_DEST_LO = 26;
  localparam int HDR_SRC_HI = 25;
  localparam int HDR_SRC_LO = 20;
  localparam int HDR_CLASS_HI = 19;
  localparam int HDR_CLASS_LO = 18;
  localparam int HDR_SEQ_HI = 17;
  localparam int HDR_SEQ_LO = 6;
  localparam int HDR_LEN_HI = 5;
  localparam int HDR_LEN_LO = 1;
  localparam int HDR_RESYNC = 0;
  localparam int MAX_PAYLOAD = 16;

  // link control symbols, with ctl at 1
  localparam logic [7:0] SYM_IDLE = 8'h00;
  localparam logic [7:0] SYM_SOF = 8'h40;
  localparam logic [7:0] SYM_LINK_DOWN = 8'h20;
  localparam logic [7:0] SYM_HEARTBEAT = 8'h80;
  localparam logic [7:0] SYM_RESTART_0 = 8'h18;
  localparam logic [7:0] SYM_RESTART_1 = 8'h1B;
  localparam logic [7:0] SYM_RESTART_ACK_0 = 8'h06;
  localparam logic [7:0] SYM_RESTART_ACK_1 = 8'h05;

  // CRC-32/BZIP2
  localparam logic [31:0] CRC_POLY = 32'h04C1_1DB7;
  localparam logic [31:0] CRC_INIT = 32'hFFFF_FFFF;

  // frames tracked per ring by each reorder and retransmit engine
  localparam int OUTSTANDING = 16;
  localparam int SLOT_BITS = 4;
  localparam int PARK_LIMIT = 12;

  // MBIST march shared by the controllers of one macro kind
  localparam int MARCH_BITS = 30;

  // filter verdicts
  localparam logic [1:0] VERDICT_DROP = 2'd0;
  localparam logic [1:0] VERDICT_PARK = 2'd1;
  localparam logic [1:0] VERDICT_QUEUE = 2'd2;

endpackage
