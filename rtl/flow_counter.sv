// Flow counter and idle-timeout table of one match-action stage.
module flow_counter
  import flow_counter_pkg::*;
#(
  parameter int NUM_BANKS = 10,
  parameter int SCAN_CHAINS = 9,
  localparam int BANK_BITS = $clog2(NUM_BANKS)
) (
  input  logic                   clk_hi,
  input  logic                   clk_lo,
  input  logic                   clk_dma,
  input  logic                   scan_clk,
  input  logic                   rate_select,
  input  logic                   rst_core_n,
  input  logic                   rst_dma_n,
  input  logic                   scan_mode,
  input  logic                   scan_en,
  input  logic [SCAN_CHAINS-1:0] scan_in,
  output logic [SCAN_CHAINS-1:0] scan_out,

  input  logic                   match_valid,
  input  logic [1:0]             match_type,
  input  logic [WORD_BITS-1:0]   match_data,

  output logic [WORD_BITS-1:0]   record_tdata,
  output logic                   record_tvalid,
  input  logic                   record_tready
);

  logic clk_core;
  logic clk_dma_tree;
  logic core_reset;
  logic dma_reset;

  // input and issue
  logic                       in_valid;
  logic [1:0]                 in_type;
  logic [23:0]                in_data;
  logic [7:0]                 in_address;
  logic                       blocked_word;
  logic                       reserved_word;
  logic                       range_word;
  logic [NUM_BANKS-1:0]       update_read;
  logic [ROW_BITS-1:0]        update_row;
  logic                       issue_update;
  logic                       issue_read_clear;
  logic                       issue_status;
  logic [BANK_BITS-1:0]       issue_bank;
  logic [ROW_BITS-1:0]        issue_row;
  logic [LENGTH_BITS-1:0]     issue_length;

  // configuration
  logic                     config_write;
  logic [7:0]               config_address;
  logic [15:0]              config_value;
  logic                     first_config;
  logic [STAGE_ID_BITS-1:0] stage_id;
  logic [15:0]              sweep_period;
  logic [AGE_BITS-1:0]      age_limit;
  logic [31:0]              status_counts;
  logic                     status_taken;
  logic                     refused_read_clear;

  // banks
  logic                                  pass_start;
  logic [NUM_BANKS-1:0]                  clearing;
  logic                                  table_clear;
  logic [NUM_BANKS-1:0][ENTRY_BITS-1:0]  bank_entry;
  logic [NUM_BANKS-1:0]                  bank_uncorrectable;
  logic [NUM_BANKS-1:0]                  sweep_req;
  logic [NUM_BANKS-1:0][RECORD_BITS-1:0] sweep_record;
  logic [NUM_BANKS-1:0]                  sweep_grant;
  logic [NUM_BANKS-1:0]                  sweep_commit;

  // select, accumulate and return
  logic                       select_update;
  logic                       select_read_clear;
  logic                       select_status;
  logic [BANK_BITS-1:0]       select_bank;
  logic [ROW_BITS-1:0]        select_row;
  logic [LENGTH_BITS-1:0]     select_length;
  logic [ENTRY_BITS-1:0]      select_entry;
  logic                       select_uncorrectable;
  logic                       select_same;
  logic                       accum_write;
  logic [BANK_BITS-1:0]       accum_bank;
  logic [ROW_BITS-1:0]        accum_row;
  logic [ENTRY_BITS-1:0]      accum_entry;
  logic [1:0]                 accum_push;
  logic [2:0]                 accum_kind;
  logic [31:0]                accum_payload;
  logic                       accum_clear_packets;
  logic [24:0]                accum_packets_payload;
  logic [1:0]                 history_write;
  logic [1:0][BANK_BITS-1:0]  history_bank;
  logic [1:0][ROW_BITS-1:0]   history_row;
  logic [2:0][ENTRY_BITS-1:0] history_entry;

  // record path
  logic [1:0]             evict_push;
  logic [RECORD_BITS-1:0] evict_record0;
  logic [RECORD_BITS-1:0] evict_record1;
  logic                   evict_pop;
  logic                   evict_valid;
  logic [RECORD_BITS-1:0] evict_record;
  logic                   evict_ready;
  logic                   timeout_valid;
  logic [RECORD_BITS-1:0] timeout_record;
  logic                   timeout_ready;
  logic                   fifo_write;
  logic [WORD_BITS-1:0]   fifo_word;
  logic                   fifo_ready;
  logic                   fifo_clearing;
  logic                   fifo_valid;
  logic [WORD_BITS-1:0]   fifo_data;
  logic                   fifo_accept;

  // CLOCKS AND RESETS
  clock_reset u_clock_reset (
    .clk_hi(clk_hi),
    .clk_lo(clk_lo),
    .clk_dma(clk_dma),
    .scan_clk(scan_clk),
    .scan_mode(scan_mode),
    .rate_select(rate_select),
    .rst_core_n(rst_core_n),
    .rst_dma_n(rst_dma_n),
    .clk_core(clk_core),
    .clk_dma_tree(clk_dma_tree),
    .core_reset(core_reset),
    .dma_reset(dma_reset)
  );

  // Chains are stitched in layout, so the RTL only ties the outputs.
  assign scan_out = '0;

  // MATCH PORT AND ISSUE
  assign table_clear = |clearing;

  input_stage u_input (
    .clk(clk_core),
    .reset(core_reset),
    .port_open(!table_clear),
    .match_valid(match_valid),
    .match_type(match_type),
    .match_address(match_data[39:32]),
    .match_value(match_data[23:0]),
    .in_valid(in_valid),
    .in_type(in_type),
    .in_data(in_data),
    .in_address(in_address),
    .blocked_word(blocked_word)
  );

  issue_stage #(
    .NUM_BANKS(NUM_BANKS)
  ) u_issue (
    .clk(clk_core),
    .reset(core_reset),
    .in_valid(in_valid),
    .in_type(in_type),
    .in_data(in_data),
    .in_address(in_address),
    .first_config(first_config),
    .update_read(update_read),
    .update_row(update_row),
    .config_write(config_write),
    .config_address(config_address),
    .config_value(config_value),
    .reserved_word(reserved_word),
    .range_word(range_word),
    .issue_update(issue_update),
    .issue_read_clear(issue_read_clear),
    .issue_status(issue_status),
    .issue_bank(issue_bank),
    .issue_row(issue_row),
    .issue_length(issue_length)
  );

  config_registers #(
    .NUM_BANKS(NUM_BANKS)
  ) u_config (
    .clk(clk_core),
    .reset(core_reset),
    .config_write(config_write),
    .config_address(config_address),
    .config_value(config_value),
    .first_config(first_config),
    .stage_id(stage_id),
    .sweep_period(sweep_period),
    .age_limit(age_limit),
    .blocked_word(blocked_word),
    .fifo_clearing(fifo_clearing),
    .reserved_word(reserved_word),
    .range_word(range_word),
    .refused_read_clear(refused_read_clear),
    .status_taken(status_taken),
    .status_counts(status_counts)
  );

  // BANKS
  sweep_timer u_sweep_timer (
    .clk(clk_core),
    .reset(core_reset),
    .clearing(table_clear),
    .sweep_period(sweep_period),
    .pass_start(pass_start)
  );

  for (genvar bank = 0; bank < NUM_BANKS; bank++) begin : g_bank
    bank_slice #(
      .NUM_BANKS(NUM_BANKS),
      .BANK(bank)
    ) u_bank (
      .clk(clk_core),
      .reset(core_reset),
      .pass_start(pass_start),
      .age_limit(age_limit),
      .update_read(update_read[bank]),
      .update_row(update_row),
      .read_entry(bank_entry[bank]),
      .read_uncorrectable(bank_uncorrectable[bank]),
      .result_write(accum_write),
      .result_bank(accum_bank),
      .result_row(accum_row),
      .result_entry(accum_entry),
      .sweep_req(sweep_req[bank]),
      .sweep_record(sweep_record[bank]),
      .sweep_grant(sweep_grant[bank]),
      .sweep_commit(sweep_commit[bank]),
      .clearing(clearing[bank])
    );
  end

  // UPDATE PIPELINE
  select_stage #(
    .NUM_BANKS(NUM_BANKS)
  ) u_select (
    .clk(clk_core),
    .reset(core_reset),
    .issue_update(issue_update),
    .issue_read_clear(issue_read_clear),
    .issue_status(issue_status),
    .issue_bank(issue_bank),
    .issue_row(issue_row),
    .issue_length(issue_length),
    .bank_entry(bank_entry),
    .bank_uncorrectable(bank_uncorrectable),
    .accum_write(accum_write),
    .accum_bank(accum_bank),
    .accum_row(accum_row),
    .accum_entry(accum_entry),
    .history_write(history_write),
    .history_bank(history_bank),
    .history_row(history_row),
    .history_entry(history_entry),
    .select_update(select_update),
    .select_read_clear(select_read_clear),
    .select_status(select_status),
    .select_bank(select_bank),
    .select_row(select_row),
    .select_length(select_length),
    .select_entry(select_entry),
    .select_uncorrectable(select_uncorrectable),
    .select_same(select_same)
  );

  accumulate_stage #(
    .NUM_BANKS(NUM_BANKS)
  ) u_accumulate (
    .clk(clk_core),
    .reset(core_reset),
    .select_update(select_update),
    .select_read_clear(select_read_clear),
    .select_status(select_status),
    .select_bank(select_bank),
    .select_row(select_row),
    .select_length(select_length),
    .select_entry(select_entry),
    .select_uncorrectable(select_uncorrectable),
    .select_same(select_same),
    .evict_pop(evict_pop),
    .status_counts(status_counts),
    .status_taken(status_taken),
    .refused_read_clear(refused_read_clear),
    .accum_write(accum_write),
    .accum_bank(accum_bank),
    .accum_row(accum_row),
    .accum_entry(accum_entry),
    .accum_push(accum_push),
    .accum_kind(accum_kind),
    .accum_payload(accum_payload),
    .accum_clear_packets(accum_clear_packets),
    .accum_packets_payload(accum_packets_payload)
  );

  return_stage #(
    .NUM_BANKS(NUM_BANKS)
  ) u_return (
    .clk(clk_core),
    .reset(core_reset),
    .accum_write(accum_write),
    .accum_bank(accum_bank),
    .accum_row(accum_row),
    .accum_entry(accum_entry),
    .accum_push(accum_push),
    .accum_kind(accum_kind),
    .accum_payload(accum_payload),
    .accum_clear_packets(accum_clear_packets),
    .accum_packets_payload(accum_packets_payload),
    .history_write(history_write),
    .history_bank(history_bank),
    .history_row(history_row),
    .history_entry(history_entry),
    .evict_push(evict_push),
    .evict_record0(evict_record0),
    .evict_record1(evict_record1)
  );

  // RECORD QUEUES
  eviction_queue u_eviction_queue (
    .clk(clk_core),
    .reset(core_reset),
    .scan_en(scan_en),
    .push(evict_push),
    .push_record0(evict_record0),
    .push_record1(evict_record1),
    .out_valid(evict_valid),
    .out_record(evict_record),
    .out_ready(evict_ready),
    .evict_pop(evict_pop)
  );

  timeout_queue #(
    .NUM_BANKS(NUM_BANKS)
  ) u_timeout_queue (
    .clk(clk_core),
    .reset(core_reset),
    .scan_en(scan_en),
    .sweep_req(sweep_req),
    .sweep_record(sweep_record),
    .sweep_grant(sweep_grant),
    .sweep_commit(sweep_commit),
    .out_valid(timeout_valid),
    .out_record(timeout_record),
    .out_ready(timeout_ready)
  );

  record_arbiter u_arbiter (
    .clk(clk_core),
    .reset(core_reset),
    .stage_id(stage_id),
    .evict_valid(evict_valid),
    .evict_record(evict_record),
    .evict_ready(evict_ready),
    .timeout_valid(timeout_valid),
    .timeout_record(timeout_record),
    .timeout_ready(timeout_ready),
    .fifo_write(fifo_write),
    .fifo_word(fifo_word),
    .fifo_ready(fifo_ready)
  );

  // STREAM OUTPUT
  async_fifo u_fifo (
    .write_clk(clk_core),
    .write_reset(core_reset),
    .scan_en(scan_en),
    .write_enable(fifo_write),
    .write_data(fifo_word),
    .write_ready(fifo_ready),
    .write_clearing(fifo_clearing),
    .read_clk(clk_dma_tree),
    .read_reset(dma_reset),
    .read_valid(fifo_valid),
    .read_data(fifo_data),
    .read_accept(fifo_accept)
  );

  stream_output u_stream (
    .clk(clk_dma_tree),
    .reset(dma_reset),
    .fifo_valid(fifo_valid),
    .fifo_data(fifo_data),
    .fifo_accept(fifo_accept),
    .record_tdata(record_tdata),
    .record_tvalid(record_tvalid),
    .record_tready(record_tready)
  );

endmodule
