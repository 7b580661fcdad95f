// Shared widths, codes and pipeline offsets of the session engine.
package pse_pkg;

  // SIZES
  localparam int KEY_W        = 88;
  localparam int INDEX_W      = 11;
  localparam int SESSIONS     = 2048;
  localparam int SLOT_W       = 100;
  localparam int BUCKET_W     = 200;
  localparam int BANK_ROWS    = 256;
  localparam int RECORD_W     = 156;
  localparam int HDR_W        = 512;
  localparam int LEN_W        = 14;
  localparam int PORT_W       = 4;
  localparam int SEQ_W        = 16;
  localparam int TIME_W       = 16;
  localparam int VERDICT_W    = 128;
  localparam int BEAT_W       = 256;
  localparam int HDR_DEPTH    = 12;   // header buffer entries and credits
  localparam int ENTRY_W      = 4;
  localparam int VFIFO_DEPTH  = 8;
  localparam int PUNT_LIST    = 4;
  localparam int PUNT_BEATS   = 128;
  localparam int PUNT_MSGS    = 42;
  localparam int MAX_MOVES    = 8;
  localparam int REFRESH_GAP  = 4096; // core cycles between refresh slots
  localparam int TICK_PERIODS = 64;   // tref_clk periods per refill tick
  localparam int CFG_PORT     = 15;

  // PIPELINE OFFSETS
  // Cycle numbers count from the cycle in which the header is on the port.
  localparam int ISSUE_CYCLE    = 2;
  localparam int LOOKUP_CYCLE   = 4;  // key and lookup request present
  localparam int LOOKUP_STAGES  = 3;  // lookup result present in cycle 7
  localparam int HIT_CYCLE      = LOOKUP_CYCLE + LOOKUP_STAGES;

  // ETHERTYPES
  localparam logic [15:0] ETH_VLAN     = 16'h8100;
  localparam logic [15:0] ETH_QINQ     = 16'h88A8;
  localparam logic [15:0] ETH_QINQ_OLD = 16'h9100;
  localparam logic [15:0] ETH_PPPOE_D  = 16'h8863;
  localparam logic [15:0] ETH_PPPOE_S  = 16'h8864;
  localparam logic [15:0] ETH_CONFIG   = 16'h88B5;
  localparam logic [15:0] PPP_LCP      = 16'hC021;

  // FRAME CLASSES
  typedef enum logic [2:0] {
    CLASS_NOT_PPPOE = 3'd0,
    CLASS_MALFORMED = 3'd1,
    CLASS_DISCOVERY = 3'd2,
    CLASS_LCP_ECHO  = 3'd3,
    CLASS_CONTROL   = 3'd4,
    CLASS_DATA      = 3'd5,
    CLASS_CONFIG    = 3'd6
  } frame_class_t;

  // VERDICT ACTIONS
  localparam logic [3:0] ACT_FORWARD = 4'd1;
  localparam logic [3:0] ACT_DROP    = 4'd2;
  localparam logic [3:0] ACT_PUNT    = 4'd3;
  localparam logic [3:0] ACT_HOST    = 4'd4;
  localparam logic [3:0] ACT_CONFIG  = 4'd5;

  // REASONS
  localparam logic [3:0] RSN_NONE        = 4'd0;
  localparam logic [3:0] RSN_NOT_PPPOE   = 4'd1;
  localparam logic [3:0] RSN_MALFORMED   = 4'd2;
  localparam logic [3:0] RSN_MISS        = 4'd3;
  localparam logic [3:0] RSN_MRU         = 4'd4;
  localparam logic [3:0] RSN_POLICED     = 4'd5;
  localparam logic [3:0] RSN_BLOCKED     = 4'd6;
  localparam logic [3:0] RSN_DISCOVERY   = 4'd7;
  localparam logic [3:0] RSN_LCP_ECHO    = 4'd8;
  localparam logic [3:0] RSN_CONTROL     = 4'd9;
  localparam logic [3:0] RSN_CONFIG_OK   = 4'd10;
  localparam logic [3:0] RSN_CONFIG_DROP = 4'd11;

  // CONFIGURATION OPCODES AND STATUS
  localparam logic [7:0] OP_INSERT        = 8'h01;
  localparam logic [7:0] OP_DELETE        = 8'h02;
  localparam logic [7:0] OP_WRITE_PARAMS  = 8'h03;
  localparam logic [7:0] OP_READ_COUNTERS = 8'h04;
  localparam logic [7:0] OP_READ_STATS    = 8'h05;

  localparam logic [7:0] ST_OK          = 8'd0;
  localparam logic [7:0] ST_KEY_PRESENT = 8'd1;
  localparam logic [7:0] ST_TABLE_FULL  = 8'd2;
  localparam logic [7:0] ST_NOT_FOUND   = 8'd3;
  localparam logic [7:0] ST_BAD_OP      = 8'd4;

  localparam logic [1:0] LOC_WAY0  = 2'd0;
  localparam logic [1:0] LOC_WAY1  = 2'd1;
  localparam logic [1:0] LOC_STASH = 2'd2;
  localparam logic [1:0] LOC_NONE  = 2'd3;

  // SESSION STATE OPERATIONS FROM CONFIGURATION
  localparam logic [1:0] SOP_WRITE_PARAMS  = 2'd1;
  localparam logic [1:0] SOP_READ_COUNTERS = 2'd2;

  // BUCKET HASH POLYNOMIALS
  localparam logic [9:0] CRC_POLY_WAY0 = 10'h233;
  localparam logic [9:0] CRC_POLY_WAY1 = 10'h3D9;

  // SESSION AND VERDICT OFFSETS
  localparam int STATE_CYCLE   = HIT_CYCLE;          // state address to the state macros
  localparam int UPDATE_CYCLE  = STATE_CYCLE + 3;    // session update, state write sampled
  localparam int VERDICT_CYCLE = UPDATE_CYCLE + 1;   // verdict assembly
  localparam int DRAIN_CYCLES  = UPDATE_CYCLE - ISSUE_CYCLE;

  // HEADER BYTES READ BY THE PARSER
  localparam int PARSE_FIRST_BYTE = 6;
  localparam int PARSE_BYTES      = 32;

  // SESSION RECORD
  localparam int PART_W    = 39;   // one state macro word
  localparam int TOKEN_W   = 24;
  localparam int RATE_W    = 16;
  localparam int BURST_W   = 12;
  localparam int PACKETS_W = 32;
  localparam int BYTES_W   = 40;
  localparam int REC_BYTES   = 0;
  localparam int REC_TOKENS  = 40;
  localparam int REC_MRU     = 64;
  localparam int REC_PACKETS = 78;
  localparam int REC_TIME    = 110;
  localparam int REC_RATE    = 126;
  localparam int REC_BURST   = 142;
  localparam int REC_POLICE  = 154;
  localparam int REC_BLOCK   = 155;

  // PUNT MESSAGE KINDS
  localparam logic [3:0] KIND_FRAME    = 4'd1;
  localparam logic [3:0] KIND_RESPONSE = 4'd2;

endpackage
