// Sizes and header field positions shared by every unit.
package rlb_pkg;

  // SIZES
  localparam int NUM_PEERS      = 32;
  localparam int PEER_BITS      = $clog2(NUM_PEERS);
  localparam int PEER_FIELD     = 5;
  localparam int SEQ_BITS       = 12;
  localparam int SESSION_BITS   = 4;
  localparam int WINDOW         = 8;
  localparam int BEAT_BITS      = 64;
  localparam int FLIT_BEATS     = 8;
  localparam int FLIT_BITS      = BEAT_BITS * FLIT_BEATS;
  localparam int PHY_BITS       = 256;
  localparam int RING_BITS      = 384;
  localparam int NUM_PORTS      = 4;
  localparam int TX_QUEUE_BEATS = 16;
  localparam int RX_SKID_BEATS  = 8;
  localparam int BANK_WORDS     = NUM_PEERS * 4;
  localparam int BANK_ADDR_BITS = $clog2(BANK_WORDS);
  localparam int TIMER_BITS     = 16;
  localparam int COUNTER_BITS   = 16;

  // HEADER FIELDS OF BEAT 0
  localparam int DEST_LSB       = 0;
  localparam int SRC_LSB        = 8;
  localparam int SEQ_LSB        = 16;
  localparam int RESEND_BIT     = 28;
  localparam int RESTART_BIT    = 29;
  localparam int SESSION_LSB    = 32;

  // CRC FIELD OF BEAT 7
  localparam int CRC_LSB        = 32;
  localparam logic [31:0] CRC_POLY_REFLECTED = 32'hEDB8_8320;

  // RESET PIPELINES
  localparam int RESET_PIPE_STAGES = 2;  // sequencer to partition pins
  localparam int PORT_RESET_STAGES = 1;  // partition pin register ahead of its divider and domain

  // STATUS COUNTERS, IN REGISTER ORDER FROM 0x020
  localparam int FIRST_COUNTER_WORD     = 8;
  localparam int NUM_COUNTERS           = 9;
  localparam int COUNT_RX_FLITS         = 0;
  localparam int COUNT_TX_FLITS         = 1;
  localparam int COUNT_RX_CRC_ERRORS    = 2;
  localparam int COUNT_RX_FRAME_ERRORS  = 3;
  localparam int COUNT_RX_DROP_OLD      = 4;
  localparam int COUNT_RX_DROP_WINDOW   = 5;
  localparam int COUNT_RX_OVERFLOW      = 6;
  localparam int COUNT_RTX_REQUESTS     = 7;
  localparam int COUNT_RX_HEADER_ERRORS = 8;

  // CONFIGURATION DEFAULTS
  localparam logic [31:0] ID_VALUE            = 32'h524C_4202;  // low byte: layout revision
  localparam logic [15:0] GAP_TIMEOUT_DEFAULT = 16'h0200;
  localparam logic [3:0]  PORT_ENABLE_DEFAULT = 4'hF;

endpackage
