// The one-cycle loop: forward select, counter add, overflow and credit handling.
module accumulate_stage
  import flow_counter_pkg::*;
#(
  parameter int NUM_BANKS = 8,
  localparam int BANK_BITS = $clog2(NUM_BANKS)
) (
  input  logic                       clk,
  input  logic                       reset,

  // select register
  input  logic                       select_update,
  input  logic                       select_read_clear,
  input  logic                       select_status,
  input  logic [BANK_BITS-1:0]       select_bank,
  input  logic [ROW_BITS-1:0]        select_row,
  input  logic [LENGTH_BITS-1:0]     select_length,
  input  logic [ENTRY_BITS-1:0]      select_entry,
  input  logic                       select_uncorrectable,
  input  logic                       select_same,

  // eviction credits and status counts
  input  logic                       evict_pop,
  input  logic [31:0]                status_counts,
  output logic                       status_taken,
  output logic                       refused_read_clear,

  // loop register
  output logic                       accum_write,
  output logic [BANK_BITS-1:0]       accum_bank,
  output logic [ROW_BITS-1:0]        accum_row,
  output logic [ENTRY_BITS-1:0]      accum_entry,

  // eviction records, both for the entry in accum_bank and accum_row
  output logic [1:0]                 accum_push,
  output logic [2:0]                 accum_kind,          // of the first record
  output logic [31:0]                accum_payload,
  output logic                       accum_clear_packets, // second record, else a packet overflow
  output logic [24:0]                accum_packets_payload
);

  localparam logic [5:0] CREDITS_AT_RESET = 6'(QUEUE_DEPTH);

  logic [5:0] credits;
  logic credit_one;
  logic credit_two;

  logic [ENTRY_BITS-1:0]  base;
  logic [BYTE_BITS-1:0]   byte_sum;
  logic                   byte_wrap;
  logic [PACKET_BITS-1:0] packet_sum;
  logic                   packet_wrap;
  logic                   byte_record;
  logic                   packet_record;
  logic [BYTE_BITS-1:0]   new_bytes;
  logic [PACKET_BITS-1:0] new_packets;
  logic                   new_saturate;

  logic [ENTRY_BITS-1:0]  next_entry;
  logic [1:0]             push;
  logic [2:0]             kind;             // kinds stay below 8
  logic [31:0]            payload;
  logic                   clear_packets;
  logic [1:0]             debit;

  // FORWARD SELECT
  assign base = select_same ? accum_entry : select_entry;

  // COUNTERS
  prefix_adder #(
    .WIDTH(BYTE_BITS)
  ) u_byte_adder (
    .a(base[BYTES_LSB +: BYTE_BITS]),
    .b(BYTE_BITS'(select_length)),
    .carry_in(1'b0),
    .sum(byte_sum),
    .carry_out(byte_wrap)
  );

  prefix_adder #(
    .WIDTH(PACKET_BITS)
  ) u_packet_adder (
    .a(base[PACKETS_LSB +: PACKET_BITS]),
    .b('0),
    .carry_in(1'b1),
    .sum(packet_sum),
    .carry_out(packet_wrap)
  );

  // OVERFLOW POLICY
  // With two wraps and one credit the byte record goes first and the packet counter saturates.
  assign credit_one = credits != '0;
  assign credit_two = credits[5:1] != '0;
  assign byte_record = byte_wrap && credit_one;
  assign packet_record = packet_wrap && (byte_wrap ? credit_two : credit_one);
  assign new_bytes = (byte_wrap && !byte_record) ? '1 : byte_sum;
  assign new_packets = (packet_wrap && !packet_record) ? '1 : packet_sum;
  assign new_saturate = base[SATURATE_BIT] || (byte_wrap && !byte_record) || (packet_wrap && !packet_record);

  // OPERATION
  always_comb begin
    next_entry = base;
    push = 2'b00;
    kind = KIND_BYTE_OVERFLOW[2:0];
    payload = '0;
    clear_packets = 1'b0;
    refused_read_clear = 1'b0;
    status_taken = 1'b0;
    if (select_update) begin
      if (select_uncorrectable) begin
        next_entry = '0;
        next_entry[SATURATE_BIT] = !credit_one;
        next_entry[VALID_BIT] = 1'b1;
        next_entry[PACKETS_LSB +: PACKET_BITS] = PACKET_BITS'(1);
        next_entry[BYTES_LSB +: BYTE_BITS] = BYTE_BITS'(select_length);
        push = {1'b0, credit_one};
        kind = KIND_UNCORRECTABLE[2:0];
        payload = 32'(FINDER_UPDATE);
      end else begin
        next_entry = '0;
        next_entry[SATURATE_BIT] = new_saturate;
        next_entry[VALID_BIT] = 1'b1;
        next_entry[PACKETS_LSB +: PACKET_BITS] = new_packets;
        next_entry[BYTES_LSB +: BYTE_BITS] = new_bytes;
        push = {byte_record && packet_record, byte_record || packet_record};
        kind = byte_record ? KIND_BYTE_OVERFLOW[2:0] : KIND_PACKET_OVERFLOW[2:0];
      end
    end else if (select_read_clear) begin
      if (select_uncorrectable) begin
        next_entry = '0;
        next_entry[SATURATE_BIT] = !credit_one;
        push = {1'b0, credit_one};
        kind = KIND_UNCORRECTABLE[2:0];
        payload = 32'(FINDER_READ_CLEAR);
      end else if (credit_two) begin
        next_entry[SATURATE_BIT] = 1'b0;
        next_entry[PACKETS_LSB +: PACKET_BITS] = '0;
        next_entry[BYTES_LSB +: BYTE_BITS] = '0;
        push = 2'b11;
        kind = KIND_CLEAR_BYTES[2:0];
        payload = base[BYTES_LSB +: BYTE_BITS];
        clear_packets = 1'b1;
      end else begin
        refused_read_clear = 1'b1;
      end
    end else if (select_status) begin
      push = {1'b0, credit_one};
      status_taken = credit_one;
      kind = KIND_STATUS[2:0];
      payload = status_counts;
    end
  end

  // CREDITS
  assign debit = {1'b0, push[0]} + {1'b0, push[1]};

  always_ff @(posedge clk) begin
    if (reset) begin
      credits <= CREDITS_AT_RESET;
    end else begin
      credits <= credits - 6'(debit) + 6'(evict_pop);
    end
  end

  // LOOP REGISTER
  always_ff @(posedge clk) begin
    if (reset) begin
      accum_write <= 1'b0;
      accum_push <= 2'b00;
    end else begin
      accum_write <= select_update || select_read_clear;
      accum_push <= push;
    end
  end

  always_ff @(posedge clk) begin
    if (select_update || select_read_clear) begin
      accum_bank <= select_bank;
      accum_row <= select_row;
    end
  end

  // The loop register has no enable, to keep a mux off the loop. Only entries of valid
  // writes are ever forwarded from it.
  always_ff @(posedge clk) begin
    accum_entry <= next_entry;
  end

  always_ff @(posedge clk) begin
    if (push[0]) begin
      accum_kind <= kind;
      accum_payload <= payload;
      accum_clear_packets <= clear_packets;
      accum_packets_payload <= {base[AGE_LSB +: AGE_BITS], base[VALID_BIT], base[SATURATE_BIT], base[PACKETS_LSB +: PACKET_BITS]};
    end
  end

  // ASSERTIONS
  assert property (@(posedge clk) disable iff (reset !== 1'b0) credits <= CREDITS_AT_RESET);

endmodule
