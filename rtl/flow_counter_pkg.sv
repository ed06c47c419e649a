// Shared widths, record kinds and entry layout of the flow counter table.
package flow_counter_pkg;

  // SIZES
  localparam int FLOW_BITS = 10;
  localparam int LENGTH_BITS = 14;
  localparam int ROW_BITS = 7;
  localparam int ROWS = 128;
  localparam int WORD_BITS = 64;
  localparam int ENTRY_BITS = 57;
  localparam int BYTE_BITS = 32;
  localparam int PACKET_BITS = 20;
  localparam int AGE_BITS = 3;
  localparam int RECORD_BITS = 48;
  localparam int PAYLOAD_BITS = 34;
  localparam int QUEUE_DEPTH = 32;
  localparam int FIFO_DEPTH = 8;
  localparam int STAGE_ID_BITS = 6;
  localparam int SEQUENCE_BITS = 8;
  localparam int MIN_SWEEP_PERIOD = 2200;

  // ENTRY FIELDS
  localparam int BYTES_LSB = 0;
  localparam int PACKETS_LSB = 32;
  localparam int AGE_LSB = 52;
  localparam int VALID_BIT = 55;
  localparam int SATURATE_BIT = 56;

  // MATCH TYPES
  localparam logic [1:0] TYPE_UPDATE = 2'd0;
  localparam logic [1:0] TYPE_CONFIG = 2'd1;
  localparam logic [1:0] TYPE_READ_CLEAR = 2'd2;
  localparam logic [1:0] TYPE_RESERVED = 2'd3;

  // RECORD KINDS
  localparam logic [3:0] KIND_BYTE_OVERFLOW = 4'd1;
  localparam logic [3:0] KIND_PACKET_OVERFLOW = 4'd2;
  localparam logic [3:0] KIND_IDLE_TIMEOUT = 4'd3;
  localparam logic [3:0] KIND_CLEAR_BYTES = 4'd4;
  localparam logic [3:0] KIND_CLEAR_PACKETS = 4'd5;
  localparam logic [3:0] KIND_UNCORRECTABLE = 4'd6;
  localparam logic [3:0] KIND_STATUS = 4'd7;

  // UNCORRECTABLE FINDERS
  localparam logic [1:0] FINDER_UPDATE = 2'd0;
  localparam logic [1:0] FINDER_READ_CLEAR = 2'd1;
  localparam logic [1:0] FINDER_SWEEPER = 2'd2;

  // STREAM SOURCES
  localparam logic [1:0] SOURCE_EVICTION = 2'd0;
  localparam logic [1:0] SOURCE_TIMEOUT = 2'd1;

  // CONFIGURATION ADDRESSES
  localparam logic [7:0] ADDR_STAGE_ID = 8'd0;
  localparam logic [7:0] ADDR_SWEEP_PERIOD = 8'd1;
  localparam logic [7:0] ADDR_AGE_LIMIT = 8'd2;
  localparam logic [7:0] ADDR_STATUS_REQUEST = 8'd3;

endpackage
