-- CONSTANTS

const
  EVICT_DEPTH : 3;
  TIMEOUT_DEPTH : 2;
  FIFO_DEPTH : 2;
  ID_RANGE : 4;          -- ghost word numbers, enough to see a lost or repeated word
  CORE_PER_DMA : 3;      -- core edges between two DMA edges, 1.5 to 2.25 in silicon
  WRITE_WAIT : 16;       -- core cycles after a core reset before the FIFO takes a word

  -- clock switch, in steps of 111 ps
  HI_HALF : 4;
  LO_HALF : 6;
  SWITCH_LIMIT : 16;     -- clk_lo cycles allowed for a complete switch

-- TYPES

type
  part_t : enum { QUEUES, FIFO, CLOCK_SWITCH };
  pointer_t : 0..2*FIFO_DEPTH-1;
  id_t : 0..ID_RANGE-1;
  sweeper_t : 0..1;

  flag_sync_t : array [1..2] of boolean;
  pointer_sync_t : array [1..2] of pointer_t;

  sweep_op_t : record
    busy : boolean;
    tag : boolean;       -- ghost, tells back-to-back records of one sweeper apart
    keep : boolean;      -- not cancelled
  end;

  grant_t : record
    busy : boolean;
    sweeper : sweeper_t;
    tag : boolean;
  end;

-- STATE

var
  part : part_t;

  -- core reset
  rst_core_n : boolean;
  core_sync : boolean;
  core_reset : boolean;
  write_wait : 0..WRITE_WAIT;

  -- queues
  credits : 0..EVICT_DEPTH;
  return_records : 0..2;
  evict_count : 0..EVICT_DEPTH;
  credit_return : boolean;
  sweep_request : array [sweeper_t] of sweep_op_t;
  sweep_commit : array [sweeper_t] of sweep_op_t;
  grant : grant_t;
  grant_next : sweeper_t;
  sweep_tag : array [sweeper_t] of boolean;
  timeout_count : 0..TIMEOUT_DEPTH;
  last_was_timeout : boolean;

  -- FIFO write side
  write_pointer : pointer_t;
  read_pointer_at_core : pointer_sync_t;
  core_ack : boolean;
  dma_request_at_core : flag_sync_t;
  fifo : array [0..FIFO_DEPTH-1] of id_t;

  -- FIFO read side
  rst_dma_n : boolean;
  dma_sync : boolean;
  dma_reset : boolean;
  read_pointer : pointer_t;
  write_pointer_at_dma : pointer_sync_t;
  core_reset_at_dma : flag_sync_t;
  output_valid : boolean;
  output_word : id_t;
  dma_request : boolean;
  core_ack_at_dma : flag_sync_t;
  core_edges : 0..CORE_PER_DMA;

  -- ghost
  next_id : id_t;
  sink_id : id_t;
  stale_words : 0..FIFO_DEPTH;
  fresh_words : 0..FIFO_DEPTH;
  cleared_once : boolean;

  -- clock switch
  rate_select : boolean;
  hi_sync : boolean;
  hi_enable : boolean;
  hi_latch : boolean;
  hi_step : 0..2*HI_HALF-1;
  hi_stretched : boolean;
  lo_sync : boolean;
  lo_enable : boolean;
  lo_latch : boolean;
  lo_step : 0..2*LO_HALF-1;
  lo_stretched : boolean;
  switch_cycles : 0..SWITCH_LIMIT;
  settled_once : boolean;

-- HELPERS

function Occupancy(write : pointer_t; read : pointer_t) : 0..2*FIFO_DEPTH-1;
begin
  return (write + 2*FIFO_DEPTH - read) % (2*FIFO_DEPTH);
end;

function Increment(pointer : pointer_t) : pointer_t;
begin
  return (pointer + 1) % (2*FIFO_DEPTH);
end;

function NextId(id : id_t) : id_t;
begin
  return (id + 1) % ID_RANGE;
end;

function RecordValid() : boolean;
begin
  return output_valid & !dma_reset;
end;

function HandshakeIdle() : boolean;
begin
  return !dma_request & !core_ack &
         !dma_request_at_core[1] & !dma_request_at_core[2] & !core_ack_at_dma[1] & !core_ack_at_dma[2];
end;

function SwitchSettled() : boolean;
begin
  return hi_sync = !rate_select & hi_enable = !rate_select & hi_latch = !rate_select &
         lo_sync = rate_select & lo_enable = rate_select & lo_latch = rate_select;
end;

procedure ClearSweepOp(var operation : sweep_op_t);
begin
  undefine operation;
  operation.busy := false;
end;

procedure ClearQueues();
begin
  credits := EVICT_DEPTH;
  return_records := 0;
  evict_count := 0;
  credit_return := false;
  for sweeper : sweeper_t do
    ClearSweepOp(sweep_request[sweeper]);
    ClearSweepOp(sweep_commit[sweeper]);
    sweep_tag[sweeper] := false;
  end;
  undefine grant;
  grant.busy := false;
  grant_next := 0;
  timeout_count := 0;
  last_was_timeout := false;
end;

-- QUEUES

procedure QueueEdge(records : 0..2; request_0 : boolean; request_1 : boolean;
                    keep_0 : boolean; keep_1 : boolean; fifo_ready : boolean);
var
  in_reset : boolean;
  take_timeout : boolean;
  popped_evict : boolean;
  popped_timeout : boolean;
  free_slots : -1..TIMEOUT_DEPTH;
  winner : sweeper_t;
  found : boolean;
  candidate : sweeper_t;
  new_request : array [sweeper_t] of boolean;
  new_keep : array [sweeper_t] of boolean;
begin
  new_request[0] := request_0;
  new_request[1] := request_1;
  new_keep[0] := keep_0;
  new_keep[1] := keep_1;

  in_reset := core_reset;
  core_reset := core_sync;
  core_sync := !rst_core_n;

  if in_reset then
    ClearQueues();
    return;
  end;

  -- arbiter into the FIFO
  popped_evict := false;
  popped_timeout := false;
  if fifo_ready & (evict_count > 0 | timeout_count > 0) then
    if evict_count > 0 & timeout_count > 0 then
      take_timeout := !last_was_timeout;
    else
      take_timeout := timeout_count > 0;
    end;
    last_was_timeout := take_timeout;
    popped_evict := !take_timeout;
    popped_timeout := take_timeout;
  end;

  -- eviction queue and credits
  if popped_evict then
    evict_count := evict_count - 1;
  end;
  assert evict_count + return_records <= EVICT_DEPTH "eviction queue overrun";
  evict_count := evict_count + return_records;
  if credit_return then
    credits := credits + 1;
  end;
  credits := credits - records;
  return_records := records;
  credit_return := popped_evict;

  -- timeout queue write at t+5
  free_slots := TIMEOUT_DEPTH - timeout_count;
  if grant.busy then
    free_slots := free_slots - 1;
  end;
  if popped_timeout then
    timeout_count := timeout_count - 1;
  end;
  if grant.busy then
    if sweep_commit[grant.sweeper].busy & sweep_commit[grant.sweeper].keep then
      assert sweep_commit[grant.sweeper].tag = grant.tag "queue wrote another op's record";
      assert timeout_count < TIMEOUT_DEPTH "timeout queue overrun";
      timeout_count := timeout_count + 1;
    end;
  end;

  -- grant at t+4, counting the grant not yet written
  found := false;
  undefine winner;
  for offset : 0..1 do
    candidate := (grant_next + offset) % 2;
    if !found & sweep_request[candidate].busy then
      found := true;
      winner := candidate;
    end;
  end;
  undefine grant;
  grant.busy := false;
  if found & free_slots > 0 then
    grant.busy := true;
    grant.sweeper := winner;
    grant.tag := sweep_request[winner].tag;
    grant_next := (winner + 1) % 2;
  end;

  -- records at t+3, commit at t+4
  for sweeper : sweeper_t do
    sweep_commit[sweeper] := sweep_request[sweeper];
    if sweep_commit[sweeper].busy then
      sweep_commit[sweeper].keep := new_keep[sweeper];
    end;
    ClearSweepOp(sweep_request[sweeper]);
    if new_request[sweeper] then
      sweep_request[sweeper].busy := true;
      sweep_request[sweeper].tag := sweep_tag[sweeper];
      sweep_tag[sweeper] := !sweep_tag[sweeper];
    end;
  end;
end;

-- FIFO WRITE SIDE

procedure CoreEdge(word_ready : boolean);
var
  in_reset : boolean;
  read_seen : pointer_t;
  request_seen : boolean;
  busy : boolean;
begin
  -- SYNCHRONIZER OUTPUTS
  in_reset := core_reset;
  read_seen := read_pointer_at_core[2];
  request_seen := dma_request_at_core[2];
  busy := request_seen | core_ack;

  core_reset := core_sync;
  core_sync := !rst_core_n;
  read_pointer_at_core[2] := read_pointer_at_core[1];
  read_pointer_at_core[1] := read_pointer;
  dma_request_at_core[2] := dma_request_at_core[1];
  dma_request_at_core[1] := dma_request;

  -- ARBITER WRITE
  if in_reset then
    write_wait := WRITE_WAIT;
    stale_words := stale_words + fresh_words;
    fresh_words := 0;
  elsif write_wait > 0 then
    write_wait := write_wait - 1;
  elsif word_ready & !busy & Occupancy(write_pointer, read_seen) < FIFO_DEPTH then
    assert fresh_words + stale_words < FIFO_DEPTH "FIFO overrun";
    fifo[write_pointer % FIFO_DEPTH] := next_id;
    next_id := NextId(next_id);
    write_pointer := Increment(write_pointer);
    fresh_words := fresh_words + 1;
  end;

  -- CLEAR ANSWER
  if request_seen then
    write_pointer := 0;
  end;
  core_ack := request_seen;

  if core_edges < CORE_PER_DMA then
    core_edges := core_edges + 1;
  end;
end;

-- FIFO READ SIDE

procedure DmaEdge(ready : boolean);
var
  in_reset : boolean;
  write_seen : pointer_t;
  core_reset_seen : boolean;
  ack_seen : boolean;
  busy : boolean;
  presented : boolean;
  presented_word : id_t;
  transfer : boolean;
begin
  -- SYNCHRONIZER OUTPUTS
  in_reset := dma_reset;
  write_seen := write_pointer_at_dma[2];
  core_reset_seen := core_reset_at_dma[2];
  ack_seen := core_ack_at_dma[2];
  busy := dma_request | ack_seen;

  dma_reset := dma_sync;
  dma_sync := !rst_dma_n;
  write_pointer_at_dma[2] := write_pointer_at_dma[1];
  write_pointer_at_dma[1] := write_pointer;
  core_reset_at_dma[2] := core_reset_at_dma[1];
  core_reset_at_dma[1] := core_reset;
  core_ack_at_dma[2] := core_ack_at_dma[1];
  core_ack_at_dma[1] := core_ack;

  -- STREAM PORT
  presented := output_valid & !in_reset;
  undefine presented_word;
  if presented then
    presented_word := output_word;
  end;
  transfer := presented & ready;
  if transfer then
    assert output_word = sink_id "word lost or repeated";
    sink_id := NextId(sink_id);
    read_pointer := Increment(read_pointer);
    if stale_words > 0 then
      stale_words := stale_words - 1;
    else
      assert fresh_words > 0 "word taken from an empty FIFO";
      fresh_words := fresh_words - 1;
    end;
  end;

  -- OUTPUT REGISTER
  if in_reset then
    output_valid := false;
  elsif transfer | !output_valid then
    if busy | read_pointer = write_seen then
      output_valid := false;
    else
      output_valid := true;
      output_word := fifo[read_pointer % FIFO_DEPTH];
    end;
  end;
  if !output_valid then
    undefine output_word;
  end;

  -- CLEAR REQUEST
  if dma_request then
    dma_request := !ack_seen;
  else
    dma_request := in_reset & core_reset_seen & !ack_seen;
  end;
  if dma_request then
    assert !output_valid "clear with a word presented";
    assert fresh_words = 0 "word written after the core reset was flushed";
    read_pointer := 0;
    stale_words := 0;
    sink_id := next_id;
    cleared_once := true;
  end;

  -- stream handshake
  if presented & !transfer & !dma_reset then
    assert output_valid & output_word = presented_word "presented word withdrawn or changed";
  end;

  core_edges := 0;
end;

procedure Canonicalize();
var
  slot : pointer_t;
begin
  -- Word numbers are kept relative to the next one the sink expects, and FIFO slots
  -- outside the occupied range are undefined. A stale slot that is read shows up as a
  -- read of an undefined value.
  next_id := (next_id + ID_RANGE - sink_id) % ID_RANGE;
  if output_valid then
    output_word := (output_word + ID_RANGE - sink_id) % ID_RANGE;
  end;
  for index : 0..FIFO_DEPTH-1 do
    if !isundefined(fifo[index]) then
      fifo[index] := (fifo[index] + ID_RANGE - sink_id) % ID_RANGE;
    end;
  end;
  sink_id := 0;

  -- during a clear the reader may still present a word behind the zeroed write pointer
  if HandshakeIdle() & Occupancy(write_pointer, read_pointer) <= FIFO_DEPTH then
    for index : 0..FIFO_DEPTH-1 do
      slot := (read_pointer + index) % (2*FIFO_DEPTH);
      if index >= Occupancy(write_pointer, read_pointer) then
        undefine fifo[slot % FIFO_DEPTH];
      end;
    end;
  end;
end;

-- CLOCK SWITCH

procedure HiRise();
begin
  hi_enable := hi_sync;
  hi_sync := !rate_select & !lo_enable;
end;

procedure LoRise();
begin
  lo_enable := lo_sync;
  lo_sync := rate_select & !hi_enable;
  if SwitchSettled() then
    switch_cycles := 0;
  elsif settled_once then
    assert switch_cycles < SWITCH_LIMIT "switch takes more than 16 clk_lo cycles";
    switch_cycles := switch_cycles + 1;
  end;
end;

procedure Tick(stretch_hi : boolean; stretch_lo : boolean; hi_first : boolean);
var
  hi_rises : boolean;
  lo_rises : boolean;
begin
  -- A low phase may last one step longer once a period, which lets the two clocks
  -- drift against each other.
  hi_rises := false;
  lo_rises := false;
  if stretch_hi then
    hi_stretched := true;
  else
    hi_step := (hi_step + 1) % (2*HI_HALF);
    if hi_step = 0 then
      hi_rises := true;
      hi_stretched := false;
    elsif hi_step = HI_HALF then
      -- the clock gate latches its enable in the low phase
      hi_latch := hi_enable;
    end;
  end;
  if stretch_lo then
    lo_stretched := true;
  else
    lo_step := (lo_step + 1) % (2*LO_HALF);
    if lo_step = 0 then
      lo_rises := true;
      lo_stretched := false;
    elsif lo_step = LO_HALF then
      lo_latch := lo_enable;
    end;
  end;

  -- rising edges in the same step are taken in either order
  if hi_first then
    if hi_rises then
      HiRise();
    end;
    if lo_rises then
      LoRise();
    end;
  else
    if lo_rises then
      LoRise();
    end;
    if hi_rises then
      HiRise();
    end;
  end;

  if SwitchSettled() then
    settled_once := true;
  end;
end;

-- START

procedure UndefineAll();
begin
  undefine rst_core_n;
  undefine core_sync;
  undefine core_reset;
  undefine write_wait;
  undefine credits;
  undefine return_records;
  undefine evict_count;
  undefine credit_return;
  undefine sweep_request;
  undefine sweep_commit;
  undefine grant;
  undefine grant_next;
  undefine sweep_tag;
  undefine timeout_count;
  undefine last_was_timeout;
  undefine write_pointer;
  undefine read_pointer_at_core;
  undefine core_ack;
  undefine dma_request_at_core;
  undefine fifo;
  undefine rst_dma_n;
  undefine dma_sync;
  undefine dma_reset;
  undefine read_pointer;
  undefine write_pointer_at_dma;
  undefine core_reset_at_dma;
  undefine output_valid;
  undefine output_word;
  undefine dma_request;
  undefine core_ack_at_dma;
  undefine core_edges;
  undefine next_id;
  undefine sink_id;
  undefine stale_words;
  undefine fresh_words;
  undefine cleared_once;
  undefine rate_select;
  undefine hi_sync;
  undefine hi_enable;
  undefine hi_latch;
  undefine hi_step;
  undefine hi_stretched;
  undefine lo_sync;
  undefine lo_enable;
  undefine lo_latch;
  undefine lo_step;
  undefine lo_stretched;
  undefine switch_cycles;
  undefine settled_once;
end;

startstate "queues after reset"
begin
  UndefineAll();
  part := QUEUES;
  rst_core_n := false;
  core_sync := true;
  core_reset := true;
  ClearQueues();
end;

ruleset write_start : pointer_t; read_start : pointer_t;
        core_ack_start : boolean; dma_request_start : boolean do
  startstate "FIFO power-up"
  begin
    UndefineAll();
    part := FIFO;

    -- the model starts once both reset synchronizers have filled
    rst_core_n := false;
    core_sync := true;
    core_reset := true;
    write_wait := WRITE_WAIT;
    write_pointer := write_start;
    read_pointer_at_core[1] := read_start;
    read_pointer_at_core[2] := read_start;
    core_ack := core_ack_start;
    dma_request_at_core[1] := dma_request_start;
    dma_request_at_core[2] := dma_request_start;

    rst_dma_n := false;
    dma_sync := true;
    dma_reset := true;
    read_pointer := read_start;
    write_pointer_at_dma[1] := write_start;
    write_pointer_at_dma[2] := write_start;
    core_reset_at_dma[1] := true;
    core_reset_at_dma[2] := true;
    output_valid := false;
    dma_request := dma_request_start;
    core_ack_at_dma[1] := core_ack_start;
    core_ack_at_dma[2] := core_ack_start;
    core_edges := 1;

    next_id := 0;
    sink_id := 0;
    stale_words := 0;
    fresh_words := 0;
    cleared_once := false;
  end;
end;

ruleset select_start : boolean; hi_sync_start : boolean; hi_enable_start : boolean; hi_latch_start : boolean;
        lo_sync_start : boolean; lo_enable_start : boolean; lo_latch_start : boolean;
        hi_step_start : 0..2*HI_HALF-1; lo_step_start : 0..2*LO_HALF-1 do
  startstate "clock switch power-up"
  begin
    UndefineAll();
    part := CLOCK_SWITCH;
    rate_select := select_start;
    hi_sync := hi_sync_start;
    hi_enable := hi_enable_start;
    hi_latch := hi_latch_start;
    hi_step := hi_step_start;
    hi_stretched := false;
    lo_sync := lo_sync_start;
    lo_enable := lo_enable_start;
    lo_latch := lo_latch_start;
    lo_step := lo_step_start;
    lo_stretched := false;
    switch_cycles := 0;
    settled_once := SwitchSettled();
  end;
end;

-- QUEUE RULES

ruleset records : 0..2; request_0 : boolean; request_1 : boolean;
        keep_0 : boolean; keep_1 : boolean; fifo_ready : boolean do
  rule "core edge, queues"
    part = QUEUES &
    (records = 0 | (!core_reset & records <= credits)) &
    (!(request_0 | request_1) | !core_reset) &
    (keep_0 | (!core_reset & sweep_request[0].busy)) &
    (keep_1 | (!core_reset & sweep_request[1].busy)) &
    (fifo_ready | (!core_reset & evict_count + timeout_count > 0))
  ==>
  begin
    QueueEdge(records, request_0, request_1, keep_0, keep_1, fifo_ready);
  end;
end;

rule "core reset input, queues"
  part = QUEUES
==>
begin
  rst_core_n := !rst_core_n;
end;

-- FIFO RULES

ruleset word_ready : boolean do
  rule "core edge, FIFO"
    part = FIFO & core_edges < CORE_PER_DMA
  ==>
  begin
    CoreEdge(word_ready);
    Canonicalize();
  end;
end;

ruleset ready : boolean do
  rule "dma edge"
    part = FIFO & core_edges > 0 &
    (ready | (output_valid & !dma_reset))
  ==>
  begin
    DmaEdge(ready);
    Canonicalize();
  end;
end;

-- Both resets are held at power-up until the first clear has been taken.
rule "core reset input, FIFO"
  part = FIFO & cleared_once
==>
begin
  rst_core_n := !rst_core_n;
end;

rule "dma reset input"
  part = FIFO & cleared_once
==>
begin
  rst_dma_n := !rst_dma_n;
end;

-- CLOCK SWITCH RULES

ruleset stretch_hi : boolean; stretch_lo : boolean; hi_first : boolean do
  rule "time step"
    part = CLOCK_SWITCH &
    (!stretch_hi | (!hi_stretched & hi_step = 2*HI_HALF-1)) &
    (!stretch_lo | (!lo_stretched & lo_step = 2*LO_HALF-1)) &
    (hi_first | (hi_step = 2*HI_HALF-1 & lo_step = 2*LO_HALF-1 & !stretch_hi & !stretch_lo))
  ==>
  begin
    Tick(stretch_hi, stretch_lo, hi_first);
  end;
end;

-- The select may change again only once the last switch has completed. A reversal in
-- mid-switch lets both sides request and overlaps the two clock gates.
rule "rate select"
  part = CLOCK_SWITCH & SwitchSettled()
==>
begin
  rate_select := !rate_select;
  switch_cycles := 0;
  if SwitchSettled() then
    settled_once := true;
  end;
end;

-- PROPERTIES

invariant "credits balance"
  part != QUEUES |
  credits + return_records + evict_count + (credit_return ? 1 : 0) = EVICT_DEPTH;

invariant "record_tvalid low in DMA reset"
  part != FIFO | !dma_reset | !RecordValid();

invariant "pointers agree after a clear"
  part != FIFO | !cleared_once | !HandshakeIdle() |
  Occupancy(write_pointer, read_pointer) = stale_words + fresh_words;

invariant "no overlap of clock enables"
  part != CLOCK_SWITCH | !settled_once | !(hi_latch & lo_latch);

liveness "FIFO drains"
  part != FIFO |
  (HandshakeIdle() & !core_reset & !dma_reset & !output_valid & stale_words + fresh_words = 0);

liveness "queues drain"
  part != QUEUES |
  (!core_reset & evict_count = 0 & timeout_count = 0 & return_records = 0 & !grant.busy);

liveness "clock switch settles"
  part != CLOCK_SWITCH | SwitchSettled();
