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

  // STORED FORMS
  // Queue and FIFO entries keep only the record bits that can vary. Kind bit 3 and payload
  // bits 33:32 are 0 in every record, and source bit 1 in every stream word. The timeout
  // queue holds idle timeouts (payload is the new age) and sweeper error records (payload
  // is the finder), so kind bit 2 and three payload bits cover both.
  localparam int EVICTION_STORED_BITS = RECORD_BITS - 3;
  localparam int TIMEOUT_STORED_BITS = 1 + FLOW_BITS + AGE_BITS;
  localparam int WORD_STORED_BITS = WORD_BITS - 4;

  function automatic logic [EVICTION_STORED_BITS-1:0] eviction_store(input logic [RECORD_BITS-1:0] record);
    return {record[46:34], record[31:0]};
  endfunction

  function automatic logic [RECORD_BITS-1:0] eviction_load(input logic [EVICTION_STORED_BITS-1:0] stored);
    return {1'b0, stored[44:32], 2'b00, stored[31:0]};
  endfunction

  function automatic logic [TIMEOUT_STORED_BITS-1:0] timeout_store(input logic [RECORD_BITS-1:0] record);
    return {record[46], record[43:34], record[AGE_BITS-1:0]};
  endfunction

  function automatic logic [RECORD_BITS-1:0] timeout_load(input logic [TIMEOUT_STORED_BITS-1:0] stored);
    logic [3:0] kind;
    kind = stored[TIMEOUT_STORED_BITS-1] ? KIND_UNCORRECTABLE : KIND_IDLE_TIMEOUT;
    return {kind, stored[AGE_BITS +: FLOW_BITS], PAYLOAD_BITS'(stored[AGE_BITS-1:0])};
  endfunction

  function automatic logic [WORD_STORED_BITS-1:0] word_store(input logic [WORD_BITS-1:0] word);
    return {word[63:58], word[56:48], word[46:34], word[31:0]};
  endfunction

  function automatic logic [WORD_BITS-1:0] word_load(input logic [WORD_STORED_BITS-1:0] stored);
    return {stored[59:54], 1'b0, stored[53:45], 1'b0, stored[44:32], 2'b00, stored[31:0]};
  endfunction

  // CONFIGURATION ADDRESSES
  localparam logic [7:0] ADDR_STAGE_ID = 8'd0;
  localparam logic [7:0] ADDR_SWEEP_PERIOD = 8'd1;
  localparam logic [7:0] ADDR_AGE_LIMIT = 8'd2;
  localparam logic [7:0] ADDR_STATUS_REQUEST = 8'd3;

  // SEC-DED LAYOUT
  // Word bit 0 holds the overall parity and bits 1 to 63 are Hamming positions, so the
  // check bits sit at the powers of two and the 57 data bits fill the rest in order.
  localparam int CHECK_BITS = 6;

  function automatic logic [WORD_BITS-1:0] secded_check_mask(input int check);
    logic [WORD_BITS-1:0] mask;
    mask = '0;
    for (int position = 1; position < WORD_BITS; position++) begin
      mask[position] = ((position >> check) & 1) == 1;
    end
    return mask;
  endfunction

  // The overall parity of a codeword equals the parity of the data bits at positions with
  // an even number of ones. A data bit at a position with an odd number of ones is also
  // counted by an odd number of check bits and drops out. The encoder uses this to keep
  // the parity tree as shallow as the check trees.
  function automatic logic [WORD_BITS-1:0] secded_parity_mask();
    logic [WORD_BITS-1:0] mask;
    mask = '0;
    for (int position = 1; position < WORD_BITS; position++) begin
      mask[position] = (position & (position - 1)) != 0 && ($countones(position) % 2) == 0;
    end
    return mask;
  endfunction

  function automatic logic [WORD_BITS-1:0] secded_place(input logic [ENTRY_BITS-1:0] data);
    logic [WORD_BITS-1:0] word;
    int index;
    word = '0;
    index = 0;
    for (int position = 1; position < WORD_BITS; position++) begin
      if ((position & (position - 1)) != 0) begin
        word[position] = data[index];
        index++;
      end
    end
    return word;
  endfunction

  function automatic logic [ENTRY_BITS-1:0] secded_extract(input logic [WORD_BITS-1:0] word);
    logic [ENTRY_BITS-1:0] data;
    int index;
    data = '0;
    index = 0;
    for (int position = 1; position < WORD_BITS; position++) begin
      if ((position & (position - 1)) != 0) begin
        data[index] = word[position];
        index++;
      end
    end
    return data;
  endfunction

  function automatic int secded_position(input int index);
    int position;
    int count;
    position = 0;
    count = 0;
    for (int candidate = 1; candidate < WORD_BITS; candidate++) begin
      if ((candidate & (candidate - 1)) != 0) begin
        if (count == index) begin
          position = candidate;
        end
        count++;
      end
    end
    return position;
  endfunction

  // FLOW HASH
  // Eight banks use the xor fold. Any other bank count uses flow mod N and flow div N, with
  // the division written as restoring steps on constants so that synthesis folds it.
  localparam int BANK_INDEX_BITS = 4;

  function automatic logic [BANK_INDEX_BITS-1:0] hash_bank(input logic [FLOW_BITS-1:0] flow, input int num_banks);
    logic [FLOW_BITS:0] remainder;
    if (num_banks == 8) begin
      return {1'b0, flow[2:0] ^ flow[5:3] ^ flow[8:6]};
    end
    remainder = {1'b0, flow};
    for (int step = ROW_BITS - 1; step >= 0; step--) begin
      if (remainder >= (FLOW_BITS + 1)'(num_banks << step)) begin
        remainder = remainder - (FLOW_BITS + 1)'(num_banks << step);
      end
    end
    return BANK_INDEX_BITS'(remainder);
  endfunction

  function automatic logic [ROW_BITS-1:0] hash_row(input logic [FLOW_BITS-1:0] flow, input int num_banks);
    logic [FLOW_BITS:0] remainder;
    logic [ROW_BITS-1:0] quotient;
    if (num_banks == 8) begin
      return flow[9:3];
    end
    remainder = {1'b0, flow};
    quotient = '0;
    for (int step = ROW_BITS - 1; step >= 0; step--) begin
      if (remainder >= (FLOW_BITS + 1)'(num_banks << step)) begin
        remainder = remainder - (FLOW_BITS + 1)'(num_banks << step);
        quotient[step] = 1'b1;
      end
    end
    return quotient;
  endfunction

  function automatic logic [FLOW_BITS-1:0] flow_of(input logic [BANK_INDEX_BITS-1:0] bank, input logic [ROW_BITS-1:0] row, input int num_banks);
    if (num_banks == 8) begin
      return {row, bank[2:0] ^ row[2:0] ^ row[5:3]};
    end
    return FLOW_BITS'(row * num_banks + bank);
  endfunction

endpackage
