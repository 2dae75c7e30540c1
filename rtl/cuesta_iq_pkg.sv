// Cuesta-IQ shared sizes and micro-op field positions
package cuesta_iq_pkg;

  // entries, set from the first synthesis within the plan's 40 to 56
  localparam int ENTRIES = 40;

  localparam int PORTS = 4;
  localparam int BROADCASTS = 6;
  localparam int LOAD_CHANNELS = 2;
  localparam int SLOTS = 2;
  localparam int SOURCES = 5;
  localparam int SEG_SOURCES = 3;

  // load-dependence mask: bit 3*c + k for channel c and broadcast cycle k (mod 3)
  localparam int MASK_BITS = 6;

  // physical groups of entries, one column of the die each
  localparam int GROUPS = 4;

  // copies of the cancel register, two for each group of entries
  localparam int CANCEL_COPIES = 8;

  // fields that a port reads from its granted entry and from the entry in
  // its read stage
  localparam int GRANT_FIELD_BITS = 28;
  localparam int READ_FIELD_BITS = 40;

  localparam int TAG_BITS = 8;
  localparam int PRED_TAG_BITS = 6;
  localparam int VL_TAG_BITS = 4;
  localparam int PAYLOAD_BITS = 64;
  localparam int UOP_BITS = 127;

  localparam int RAM_WORDS = 64;
  localparam int RAM_ADDRESS_BITS = 6;

  // ports and broadcasts
  localparam int PORT_FMA0 = 0;
  localparam int PORT_FMA1 = 1;
  localparam int PORT_PERMUTE = 2;
  localparam int PORT_INTEGER = 3;

  // kinds
  localparam logic [1:0] KIND_SEGMENT = 2'd0;
  localparam logic [1:0] KIND_PREDICATE = 2'd1;
  localparam logic [1:0] KIND_LENGTH = 2'd2;

  // classes
  localparam logic [1:0] CLASS_FMA = 2'd0;
  localparam logic [1:0] CLASS_PERMUTE = 2'd1;
  localparam logic [1:0] CLASS_INTEGER = 2'd2;

  // micro-op fields within one dispatch slot
  localparam int UOP_PAYLOAD_LSB = 0;
  localparam int UOP_DEST_TAG_LSB = 64;
  localparam int UOP_DEST_KIND_LSB = 72;
  localparam int UOP_DEST_VALID = 74;
  localparam int UOP_VL_TAG_LSB = 75;
  localparam int UOP_VL_READY = 79;
  localparam int UOP_VL_VALID = 80;
  localparam int UOP_PRED_TAG_LSB = 81;
  localparam int UOP_PRED_READY = 87;
  localparam int UOP_PRED_VALID = 88;
  localparam int UOP_SEG_LSB = 89;
  localparam int UOP_SEG_STRIDE = 10;
  localparam int UOP_SEG_READY_OFFSET = 8;
  localparam int UOP_SEG_VALID_OFFSET = 9;
  localparam int UOP_LATENCY_LSB = 119;
  localparam int UOP_OCCUPANCY_LSB = 121;
  localparam int UOP_CLASS_LSB = 125;
  localparam int UOP_SOURCE_BITS = UOP_LATENCY_LSB - UOP_VL_TAG_LSB;

  // configuration ring
  localparam int RING_BITS = 16;
  localparam int RING_SPEC_DISABLE = 0;
  localparam int RING_FMA_BIND = 1;
  localparam int RING_BIST_START = 2;
  localparam int RING_BIST_DONE = 3;
  localparam int RING_BIST_FAIL = 4;
  localparam int RING_BIST_REFUSED = 5;
  localparam int RING_BIST_MACRO_LSB = 6;
  localparam int RING_BIST_ADDR_LSB = 9;
  localparam int RING_BIST_BUSY = 15;

  localparam int SCAN_CHAINS = 8;

endpackage
