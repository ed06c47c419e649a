// Round trip of the SEC-DED encoder and decoder.
module secded_tb;
  import flow_counter_pkg::*;

  logic [ENTRY_BITS-1:0] data;
  logic [WORD_BITS-1:0] word;
  logic [WORD_BITS-1:0] flip;
  logic [WORD_BITS-1:0] received;
  logic [CHECK_BITS-1:0] syndrome;
  logic parity_error;
  logic [ENTRY_BITS-1:0] decoded;
  logic corrected;
  logic uncorrectable;
  int errors = 0;
  int checks = 0;

  secded_encode u_encode (
    .data(data),
    .word(word)
  );

  assign received = word ^ flip;

  secded_syndrome u_syndrome (
    .word(received),
    .syndrome(syndrome),
    .parity_error(parity_error)
  );

  secded_decode u_decode (
    .stored(secded_extract(received)),
    .syndrome(syndrome),
    .parity_error(parity_error),
    .data(decoded),
    .corrected(corrected),
    .uncorrectable(uncorrectable)
  );

  task automatic check(input string what, input logic want_corrected, input logic want_uncorrectable);
    #1;
    checks++;
    if (corrected !== want_corrected || uncorrectable !== want_uncorrectable || (!want_uncorrectable && decoded !== data)) begin
      errors++;
      if (errors < 10) begin
        $display("FAIL %s data %015h flip %016h: decoded %015h corrected %b uncorrectable %b", what, data, flip, decoded, corrected, uncorrectable);
      end
    end
  endtask

  initial begin
    logic [ENTRY_BITS-1:0] samples [0:5];
    samples[0] = '0;
    samples[1] = '1;
    samples[2] = 57'h0aa_aaaa_aaaa_aaaa;
    samples[3] = 57'h155_5555_5555_5555;
    samples[4] = {$urandom, $urandom};
    samples[5] = {$urandom, $urandom};

    // zero entry must encode to a zero word for the table clear
    data = '0;
    flip = '0;
    #1;
    if (word !== '0) begin
      errors++;
      $display("FAIL zero entry encodes to %016h", word);
    end

    // CLEAN AND SINGLE-BIT
    for (int sample = 0; sample < 2000; sample++) begin
      data = sample < 6 ? samples[sample] : {$urandom, $urandom};
      flip = '0;
      check("clean", 1'b0, 1'b0);
      for (int position = 0; position < WORD_BITS; position++) begin
        flip = WORD_BITS'(1) << position;
        check("single", 1'b1, 1'b0);
      end
    end

    // DOUBLE-BIT, every pair on the fixed samples and random pairs after that
    for (int sample = 0; sample < 6; sample++) begin
      data = samples[sample];
      for (int first = 0; first < WORD_BITS; first++) begin
        for (int second = first + 1; second < WORD_BITS; second++) begin
          flip = (WORD_BITS'(1) << first) | (WORD_BITS'(1) << second);
          check("double", 1'b0, 1'b1);
        end
      end
    end
    for (int sample = 0; sample < 20000; sample++) begin
      int first;
      int second;
      data = {$urandom, $urandom};
      first = $urandom_range(WORD_BITS - 1);
      second = (first + 1 + $urandom_range(WORD_BITS - 2)) % WORD_BITS;
      flip = (WORD_BITS'(1) << first) | (WORD_BITS'(1) << second);
      check("double", 1'b0, 1'b1);
    end

    $display("secded: %0d checks, %0d errors", checks, errors);
    if (errors == 0) begin
      $display("TEST PASS");
    end else begin
      $display("TEST FAIL");
    end
    $finish;
  end

endmodule
