-- CONSTANTS

const
  TRACKED : 0;           -- row whose counts are followed
  OTHER : 1;             -- row that only competes for ports, slots and tags
  BYTE_LIMIT : 4;
  PACKET_LIMIT : 2;
  AGE_TOP : 1;
  AGE_LIMIT : 1;
  LONG_PACKET : 3;
  CANCEL_BEFORE : 5;
  CANCEL_AFTER : 5;
  FORWARD_HISTORY : 3;   -- history registers compared at the select edge
  FAULTS : 1;

-- TYPES

type
  row_t : 0..1;
  length_t : 1..LONG_PACKET;
  credit_t : 0..2;
  kind_t : enum { UPDATE, READ_CLEAR };
  check_t : enum { CLEAN, SINGLE, DOUBLE };

  entry_t : record
    bytes : 0..BYTE_LIMIT-1;
    packets : 0..PACKET_LIMIT-1;
    age : 0..AGE_TOP;
    valid : boolean;
    saturate : boolean;
  end;

  word_t : record
    entry : entry_t;
    check : check_t;
    collided : boolean;  -- read met a write of the same row
  end;

  operation_t : record
    busy : boolean;
    kind : kind_t;
    row : row_t;
  end;

  read_t : record
    operation : operation_t;
    word : word_t;
  end;

  select_t : record
    operation : operation_t;
    loop_hit : boolean;
    base : entry_t;
    uncorrectable : boolean;
    collided : boolean;
  end;

  result_t : record
    busy : boolean;
    row : row_t;
    result : entry_t;
  end;

  sweep_t : record
    busy : boolean;
    word : word_t;
    request : boolean;
    erase : boolean;
    cancel : boolean;
    write : boolean;
  end;

  -- true count less what the host has been told, in twice the counter range
  ledger_t : record
    bytes : 0..2*BYTE_LIMIT-1;
    packets : 0..2*PACKET_LIMIT-1;
  end;

-- STATE

var
  memory : array [row_t] of word_t;

  input_stage : operation_t;
  issue_stage : operation_t;
  read_stage : read_t;
  data_stage : read_t;
  select_stage : select_t;
  loop_stage : result_t;
  write_stage : result_t;
  history : array [1..FORWARD_HISTORY] of result_t;

  -- sweep[0] is the read address register, sweep[k] the op k edges after its read
  sweep : array [0..5] of sweep_t;

  ledger : ledger_t;
  faults_left : 0..FAULTS;

-- HELPERS

procedure ClearOperation(var operation : operation_t);
begin
  undefine operation;
  operation.busy := false;
end;

procedure ClearRead(var slot : read_t);
begin
  undefine slot;
  slot.operation.busy := false;
end;

procedure ClearResult(var slot : result_t);
begin
  undefine slot;
  slot.busy := false;
end;

procedure ClearSweep(var slot : sweep_t);
begin
  undefine slot;
  slot.busy := false;
end;

procedure CancelSweep(var slot : sweep_t);
begin
  slot.cancel := true;
  undefine slot.word;
  undefine slot.request;
  undefine slot.erase;
end;

procedure ZeroEntry(var entry : entry_t);
begin
  entry.bytes := 0;
  entry.packets := 0;
  entry.age := 0;
  entry.valid := false;
  entry.saturate := false;
end;

function Arrival(choice : 0..3) : operation_t;
var
  operation : operation_t;
begin
  ClearOperation(operation);
  if choice > 0 then
    operation.busy := true;
    if choice = 1 then
      operation.kind := UPDATE;
      operation.row := TRACKED;
    elsif choice = 2 then
      operation.kind := READ_CLEAR;
      operation.row := TRACKED;
    else
      operation.row := OTHER;
    end;
  end;
  return operation;
end;

function Reads(operation : operation_t; row : row_t) : boolean;
begin
  return operation.busy & operation.row = row;
end;

function Holds(slot : result_t; row : row_t) : boolean;
begin
  return slot.busy & slot.row = row;
end;

function SweepIdle() : boolean;
begin
  -- With 128 rows a pass never reads one row twice within six cycles, so the tracked
  -- row waits until its earlier sweep op has finished.
  for position : 0..5 do
    if sweep[position].busy then
      return false;
    end;
  end;
  return true;
end;

-- HOST LEDGER

procedure CheckLedger(entry : entry_t);
begin
  if entry.saturate then
    undefine ledger;
  else
    assert !isundefined(ledger.bytes) "count trusted again without a resync";
    assert ledger.bytes = entry.bytes "byte count lost or repeated";
    assert ledger.packets = entry.packets "packet count lost or repeated";
  end;
end;

procedure Resync(bytes : 0..LONG_PACKET; packets : 0..1);
begin
  ledger.bytes := bytes;
  ledger.packets := packets;
end;

procedure HostAddBytes(amount : 0..2*BYTE_LIMIT-1);
begin
  if !isundefined(ledger.bytes) then
    ledger.bytes := (ledger.bytes + 2*BYTE_LIMIT - amount) % (2*BYTE_LIMIT);
  end;
end;

procedure HostAddPackets(amount : 0..2*PACKET_LIMIT-1);
begin
  if !isundefined(ledger.packets) then
    ledger.packets := (ledger.packets + 2*PACKET_LIMIT - amount) % (2*PACKET_LIMIT);
  end;
end;

-- ACCUMULATE

function Accumulate(credits : credit_t; length : length_t) : entry_t;
var
  base : entry_t;
  result : entry_t;
  uncorrectable : boolean;
  byte_sum : 0..BYTE_LIMIT-1+LONG_PACKET;
  packet_sum : 0..PACKET_LIMIT;
  byte_wrap : boolean;
  packet_wrap : boolean;
begin
  -- loop result wins over the pre-selected value
  if select_stage.loop_hit then
    base := loop_stage.result;
    uncorrectable := false;
  else
    assert !select_stage.collided "collision word used as data";
    base := select_stage.base;
    uncorrectable := select_stage.uncorrectable;
  end;

  result := base;

  if select_stage.operation.kind = UPDATE then
    if !isundefined(ledger.bytes) then
      ledger.bytes := (ledger.bytes + length) % (2*BYTE_LIMIT);
      ledger.packets := (ledger.packets + 1) % (2*PACKET_LIMIT);
    end;
    result.age := 0;
    result.valid := true;

    if uncorrectable then
      -- restart from this packet, error record if a credit is free
      result.bytes := length;
      result.packets := 1;
      result.saturate := (credits = 0);
      Resync(length, 1);
    else
      byte_sum := base.bytes + length;
      packet_sum := base.packets + 1;
      byte_wrap := byte_sum >= BYTE_LIMIT;
      packet_wrap := packet_sum >= PACKET_LIMIT;
      result.bytes := byte_sum % BYTE_LIMIT;
      result.packets := packet_sum % PACKET_LIMIT;

      -- overflow records against credits
      if byte_wrap & packet_wrap then
        if credits = 2 then
          HostAddBytes(BYTE_LIMIT);
          HostAddPackets(PACKET_LIMIT);
        elsif credits = 1 then
          HostAddBytes(BYTE_LIMIT);
          result.packets := PACKET_LIMIT - 1;
          result.saturate := true;
        else
          result.bytes := BYTE_LIMIT - 1;
          result.packets := PACKET_LIMIT - 1;
          result.saturate := true;
        end;
      elsif byte_wrap then
        if credits >= 1 then
          HostAddBytes(BYTE_LIMIT);
        else
          result.bytes := BYTE_LIMIT - 1;
          result.saturate := true;
        end;
      elsif packet_wrap then
        if credits >= 1 then
          HostAddPackets(PACKET_LIMIT);
        else
          result.packets := PACKET_LIMIT - 1;
          result.saturate := true;
        end;
      end;
    end;
  else
    if uncorrectable then
      -- zero the entry, error record if a credit is free
      ZeroEntry(result);
      result.saturate := (credits = 0);
      Resync(0, 0);
    elsif credits = 2 then
      -- bytes record then packets record
      if base.saturate then
        Resync(0, 0);
      else
        HostAddBytes(base.bytes);
        HostAddPackets(base.packets);
      end;
      result.bytes := 0;
      result.packets := 0;
      result.saturate := false;
    end;
  end;

  CheckLedger(result);
  return result;
end;

-- SELECT

function Select() : select_t;
var
  next : select_t;
  row : row_t;
  hit : boolean;
begin
  undefine next;
  next.operation := data_stage.operation;
  if !data_stage.operation.busy then
    return next;
  end;
  row := data_stage.operation.row;

  -- equal-entry compare one stage early
  next.loop_hit := Reads(select_stage.operation, row);
  if next.loop_hit | row = OTHER then
    return next;
  end;

  -- youngest older result first
  hit := false;
  if Holds(loop_stage, row) then
    next.base := loop_stage.result;
    hit := true;
  end;
  for index : 1..FORWARD_HISTORY do
    if !hit & Holds(history[index], row) then
      next.base := history[index].result;
      hit := true;
    end;
  end;

  -- a hit masks the macro word
  if hit then
    next.uncorrectable := false;
    next.collided := false;
  else
    next.base := data_stage.word.entry;
    next.uncorrectable := (data_stage.word.check = DOUBLE);
    next.collided := data_stage.word.collided;
  end;
  return next;
end;

-- SWEEP DECISION

procedure SweepDecide(var slot : sweep_t);
var
  entry : entry_t;
begin
  slot.request := false;
  slot.erase := false;
  entry := slot.word.entry;
  if slot.word.check = DOUBLE then
    slot.request := true;
    slot.erase := true;
    ZeroEntry(entry);
  elsif entry.valid then
    if entry.age < AGE_TOP then
      entry.age := entry.age + 1;
    end;
    if AGE_LIMIT > 0 & entry.age >= AGE_LIMIT then
      slot.request := true;
      entry.valid := false;
    end;
  end;
  slot.word.entry := entry;
  slot.word.check := CLEAN;
end;

-- DEAD VALUES

function ShadowedAtRead(row : row_t) : boolean;
begin
  if Reads(data_stage.operation, row) | Reads(select_stage.operation, row) | Holds(loop_stage, row) then
    return true;
  end;
  for index : 1..FORWARD_HISTORY-1 do
    if Holds(history[index], row) then
      return true;
    end;
  end;
  return false;
end;

function ShadowedAtData(row : row_t) : boolean;
begin
  if Reads(select_stage.operation, row) | Holds(loop_stage, row) then
    return true;
  end;
  for index : 1..FORWARD_HISTORY do
    if Holds(history[index], row) then
      return true;
    end;
  end;
  return false;
end;

procedure DropDeadValues();
var
  live : boolean;
  younger : boolean;
begin
  -- Values that no later compare can reach are undefined to keep the state count down.
  -- A wrong drop shows up as a read of an undefined value.

  -- live history entries
  younger := Holds(loop_stage, TRACKED);
  for index : 1..FORWARD_HISTORY do
    live := false;
    if history[index].busy & history[index].row = TRACKED then
      if Reads(data_stage.operation, TRACKED) & !Reads(select_stage.operation, TRACKED) & !younger then
        live := true;
      end;
      if index + 1 <= FORWARD_HISTORY & Reads(read_stage.operation, TRACKED) &
         !Reads(data_stage.operation, TRACKED) & !Reads(select_stage.operation, TRACKED) & !younger then
        live := true;
      end;
      if index + 2 <= FORWARD_HISTORY & Reads(issue_stage, TRACKED) & !Reads(read_stage.operation, TRACKED) &
         !Reads(data_stage.operation, TRACKED) & !Reads(select_stage.operation, TRACKED) & !younger then
        live := true;
      end;
      younger := true;
    end;
    if !live then
      ClearResult(history[index]);
    end;
  end;

  -- an update in flight rewrites the stored word before any unshadowed read
  if Reads(read_stage.operation, TRACKED) | Reads(data_stage.operation, TRACKED) |
     Reads(select_stage.operation, TRACKED) | Holds(loop_stage, TRACKED) | Holds(write_stage, TRACKED) then
    undefine memory[TRACKED].entry;
    memory[TRACKED].check := CLEAN;
  end;

  if read_stage.operation.busy then
    if read_stage.operation.row = OTHER | ShadowedAtRead(read_stage.operation.row) then
      undefine read_stage.word;
    end;
  end;
  if data_stage.operation.busy then
    if data_stage.operation.row = OTHER | ShadowedAtData(data_stage.operation.row) then
      undefine data_stage.word;
    end;
  end;
end;

-- CLOCK EDGE

procedure Edge(arrival : operation_t; credits : credit_t; length : length_t; take_slot : boolean; granted : boolean);
var
  update_write : boolean;
  sweep_write : boolean;
  read_word : word_t;
  next_select : select_t;
  next_loop : result_t;
  next_sweep : array [0..5] of sweep_t;
begin
  -- MACRO PORTS
  update_write := write_stage.busy;
  sweep_write := sweep[5].busy & sweep[5].write;
  assert !(update_write & sweep_write) "two writes at one edge";
  assert !(issue_stage.busy & sweep[0].busy) "two reads at one edge";

  undefine read_word;
  if Reads(issue_stage, TRACKED) | sweep[0].busy then
    read_word := memory[TRACKED];
    read_word.collided := false;
    -- the macro returns the old word with two bits flipped
    if Holds(write_stage, TRACKED) | sweep_write then
      read_word.check := DOUBLE;
      read_word.collided := true;
    end;
  end;

  if Holds(write_stage, TRACKED) then
    memory[TRACKED].entry := write_stage.result;
    memory[TRACKED].check := CLEAN;
  end;
  if sweep_write then
    memory[TRACKED].entry := sweep[5].word.entry;
    memory[TRACKED].check := CLEAN;
    if sweep[5].erase then
      Resync(0, 0);
    else
      CheckLedger(sweep[5].word.entry);
    end;
  end;

  -- SWEEP PIPELINE
  for position : 0..5 do
    ClearSweep(next_sweep[position]);
  end;

  -- commit at t+4 with the last late compare, write at t+5
  if sweep[4].busy then
    next_sweep[5] := sweep[4];
    if 4 < CANCEL_AFTER & Reads(input_stage, TRACKED) then
      CancelSweep(next_sweep[5]);
    end;
    if next_sweep[5].cancel then
      next_sweep[5].write := false;
    else
      assert !next_sweep[5].word.collided "collision word used by the sweeper";
      next_sweep[5].write := !next_sweep[5].request | granted;
    end;
  end;

  for position : 1..3 do
    if sweep[position].busy then
      next_sweep[position + 1] := sweep[position];
      if position < CANCEL_AFTER & Reads(input_stage, TRACKED) then
        CancelSweep(next_sweep[position + 1]);
      end;
    end;
  end;
  if next_sweep[4].busy & !next_sweep[4].cancel then
    SweepDecide(next_sweep[4]);
  end;

  -- read at t, early side compared against the five older reads
  if sweep[0].busy then
    next_sweep[1] := sweep[0];
    next_sweep[1].word := read_word;
    next_sweep[1].cancel := false;
    if (1 <= CANCEL_BEFORE & Reads(read_stage.operation, TRACKED)) |
       (2 <= CANCEL_BEFORE & Reads(data_stage.operation, TRACKED)) |
       (3 <= CANCEL_BEFORE & Reads(select_stage.operation, TRACKED)) |
       (4 <= CANCEL_BEFORE & Holds(loop_stage, TRACKED)) |
       (5 <= CANCEL_BEFORE & Holds(write_stage, TRACKED)) |
       (0 < CANCEL_AFTER & Reads(input_stage, TRACKED)) then
      CancelSweep(next_sweep[1]);
    end;
  end;

  -- free read slot
  if take_slot then
    next_sweep[0].busy := true;
    next_sweep[0].cancel := false;
  end;

  -- UPDATE PIPELINE
  next_select := Select();

  ClearResult(next_loop);
  if select_stage.operation.busy then
    next_loop.busy := true;
    next_loop.row := select_stage.operation.row;
    if select_stage.operation.row = TRACKED then
      next_loop.result := Accumulate(credits, length);
    end;
  end;

  for index := FORWARD_HISTORY to 2 by -1 do
    history[index] := history[index - 1];
  end;
  history[1] := loop_stage;
  write_stage := loop_stage;
  loop_stage := next_loop;
  select_stage := next_select;
  data_stage := read_stage;
  read_stage.operation := issue_stage;
  read_stage.word := read_word;
  issue_stage := input_stage;
  input_stage := arrival;
  sweep := next_sweep;
  DropDeadValues();
end;

-- START

startstate "table cleared"
begin
  undefine memory;
  ZeroEntry(memory[TRACKED].entry);
  memory[TRACKED].check := CLEAN;
  memory[TRACKED].collided := false;
  Resync(0, 0);
  ClearOperation(input_stage);
  ClearOperation(issue_stage);
  ClearRead(read_stage);
  ClearRead(data_stage);
  undefine select_stage;
  select_stage.operation.busy := false;
  ClearResult(loop_stage);
  ClearResult(write_stage);
  for index : 1..FORWARD_HISTORY do
    ClearResult(history[index]);
  end;
  for position : 0..5 do
    ClearSweep(sweep[position]);
  end;
  faults_left := FAULTS;
end;

-- RULES

ruleset choice : 0..3; credits : credit_t; long_packet : boolean; take_slot : boolean; granted : boolean do
  rule "clock"
    (credits = 2 | Reads(select_stage.operation, TRACKED)) &
    (!long_packet | (Reads(select_stage.operation, TRACKED) & select_stage.operation.kind = UPDATE)) &
    (!take_slot | (!input_stage.busy & SweepIdle())) &
    (!granted | (sweep[4].busy & !sweep[4].cancel & sweep[4].request))
  ==>
  begin
    if long_packet then
      Edge(Arrival(choice), credits, LONG_PACKET, take_slot, granted);
    else
      Edge(Arrival(choice), credits, 1, take_slot, granted);
    end;
  end;
end;

ruleset double : boolean do
  rule "bit error"
    faults_left > 0 & memory[TRACKED].check = CLEAN & !isundefined(memory[TRACKED].entry.bytes)
  ==>
  begin
    faults_left := faults_left - 1;
    if double then
      memory[TRACKED].check := DOUBLE;
    else
      memory[TRACKED].check := SINGLE;
    end;
  end;
end;

-- PROPERTIES

invariant "stored counts agree with the host"
  isundefined(memory[TRACKED].entry.bytes) |
  memory[TRACKED].check = DOUBLE | memory[TRACKED].entry.saturate |
  (!isundefined(ledger.bytes) &
   ledger.bytes = memory[TRACKED].entry.bytes &
   ledger.packets = memory[TRACKED].entry.packets);
