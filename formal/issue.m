-- Issue pipeline of one engine, one rule per clock cycle.
-- Fetch brings in a schedule chosen one operation at a time, and the issue
-- rule picks the oldest ready entry of the window as the engine does. Every
-- row keeps the number of the operation that last wrote each half, so a read
-- can be checked against the value that sequential execution gives.

const
  WINDOW: 3;
  UNITS: 2;
  ROWS: 4;
  BANKS: 4;
  OPS: 4;
  DRAIN_WORDS: 4;
  LAST_SLOT: 7;
  WRITEBACK_BOUND: 7;
  UNIT_INTERVAL: 4;

  -- A dependant loaded at its producer's issue reaches zero in the cycle of
  -- the producer's last write, so its first read comes a cycle after it.
  COUNTDOWN_LOAD: LAST_SLOT - 1;

type
  row_t: 0..ROWS-1;
  bank_t: 0..BANKS-1;
  kind_t: enum { XOR, SCALE, EMIT };
  seq_t: 0..OPS;
  pos_t: 0..WINDOW-1;
  count_t: 0..WINDOW;
  age_t: 1..LAST_SLOT;
  slot_t: 0..LAST_SLOT;
  countdown_t: 0..COUNTDOWN_LOAD;
  unit_t: 0..UNITS-1;
  busy_t: 0..UNIT_INTERVAL;
  word_count_t: 0..DRAIN_WORDS;
  credit_t: 0..2 * OPS;
  drain_pos_t: 0..DRAIN_WORDS-1;
  half_t: 0..1;

  -- XOR stands for SCALE_ADD as well, since both read src and dst and write
  -- dst in the same slots and the model carries no coefficients.
  op_t: record
    kind: kind_t;
    src: row_t;
    dst: row_t;
    seq: seq_t;
    src_version: seq_t;
    dst_version: seq_t;
    emit: seq_t;
  end;

  word_t: record
    emit: seq_t;
    half: half_t;
  end;

var
  window: array [pos_t] of op_t;
  window_count: count_t;
  depends: array [pos_t] of array [pos_t] of boolean;
  countdown: array [pos_t] of countdown_t;
  flight: array [age_t] of op_t;
  reserved: array [bank_t] of array [slot_t] of boolean;
  unit_busy: array [unit_t] of busy_t;
  drain: array [drain_pos_t] of word_t;
  drain_count: word_count_t;
  drain_credit: credit_t;
  fetched: seq_t;
  emits_fetched: seq_t;
  emits_sent: seq_t;
  next_half: half_t;
  row_low: array [row_t] of seq_t;
  row_high: array [row_t] of seq_t;
  sequential: array [row_t] of seq_t;

-- Four rows on four banks, so rows 0 and 2 share a bank pair as rows 0 and 4
-- do in the engine.
function low_bank(row: row_t): bank_t;
begin
  return 2 * (row % 2);
end;

function high_bank(row: row_t): bank_t;
begin
  return 2 * (row % 2) + 1;
end;

-- bank slots
function uses_slot(op: op_t; slot: slot_t): boolean;
begin
  switch slot
  case 1, 2:
    return op.kind = XOR;
  case 3, 4:
    return true;
  case 6, 7:
    return op.kind != EMIT;
  else
    return false;
  end;
end;

function slot_bank(op: op_t; slot: slot_t): bank_t;
begin
  switch slot
  case 1:
    return low_bank(op.src);
  case 2:
    return high_bank(op.src);
  case 3, 6:
    return low_bank(op.dst);
  else
    return high_bank(op.dst);
  end;
end;

-- row hazards
function writes(op: op_t): boolean;
begin
  return op.kind != EMIT;
end;

function reads(op: op_t; row: row_t): boolean;
begin
  return op.dst = row | (op.kind = XOR & op.src = row);
end;

-- An EMIT takes every older row operation as its producer, whatever its row,
-- so that its packet starts only after the replay has written back.
function read_after_write(younger: op_t; older: op_t): boolean;
begin
  return writes(older) & (younger.kind = EMIT | reads(younger, older.dst));
end;

function write_after_read(younger: op_t; older: op_t): boolean;
begin
  return writes(younger) & reads(older, younger.dst);
end;

function emit_order(younger: op_t; older: op_t): boolean;
begin
  return younger.kind = EMIT & older.kind = EMIT;
end;

function depends_on(younger: op_t; older: op_t): boolean;
begin
  return read_after_write(younger, older)
       | write_after_read(younger, older)
       | emit_order(younger, older);
end;

-- ready rule
function slots_free(op: op_t): boolean;
begin
  for slot: age_t do
    if uses_slot(op, slot) & reserved[slot_bank(op, slot)][slot] then
      return false;
    end;
  end;
  return true;
end;

function resource_free(op: op_t): boolean;
begin
  if op.kind = EMIT then
    return drain_credit + 2 <= DRAIN_WORDS;
  end;
  return exists unit: unit_t do unit_busy[unit] = 0 end;
end;

function ready(position: pos_t): boolean;
begin
  for older: pos_t do
    if older < position & depends[position][older] then
      return false;
    end;
  end;
  return countdown[position] = 0
       & resource_free(window[position])
       & slots_free(window[position]);
end;

function idle(): boolean;
begin
  return fetched = OPS
       & window_count = 0
       & drain_count = 0
       & forall age: age_t do isundefined(flight[age].kind) end;
end;


-- one clock cycle
procedure clock(fetching: boolean; kind: kind_t; src: row_t; dst: row_t; out_ready: boolean);
var
  uses: array [bank_t] of 0..LAST_SLOT;
  bank: bank_t;
  arriving: array [half_t] of word_t;
  arriving_count: 0..2;
  picked: count_t;
  issued: op_t;
  load: array [pos_t] of boolean;
  taken: boolean;
  entering: op_t;
  start: countdown_t;
  position: count_t;
begin
  -- bank use
  for bank: bank_t do
    uses[bank] := 0;
  end;
  for age: age_t do
    if !isundefined(flight[age].kind) then
      if uses_slot(flight[age], age) then
        bank := slot_bank(flight[age], age);
        uses[bank] := uses[bank] + 1;
      end;
    end;
  end;
  for bank: bank_t do
    assert uses[bank] <= 1 "two uses of one bank in one cycle";
  end;

  -- reads and write-backs, oldest operation first
  arriving_count := 0;
  for age := LAST_SLOT to 1 by -1 do
    alias op: flight[age] do
      if !isundefined(op.kind) then
        if uses_slot(op, age) then
          switch age
          case 1:
            assert row_low[op.src] = op.src_version "src low read sees the wrong version";
          case 2:
            assert row_high[op.src] = op.src_version "src high read sees the wrong version";
          case 3:
            assert row_low[op.dst] = op.dst_version "dst low read sees the wrong version";
          case 4:
            assert row_high[op.dst] = op.dst_version "dst high read sees the wrong version";
          case 6:
            assert age <= WRITEBACK_BOUND "write-back later than the bound";
            row_low[op.dst] := op.seq;
          case 7:
            assert age <= WRITEBACK_BOUND "write-back later than the bound";
            row_high[op.dst] := op.seq;
          end;
          if op.kind = EMIT then
            arriving[arriving_count].emit := op.emit;
            arriving[arriving_count].half := age - 3;
            arriving_count := arriving_count + 1;
          end;
        end;
      end;
    end;
  end;

  -- output port
  if out_ready & drain_count > 0 then
    assert drain[0].emit = emits_sent & drain[0].half = next_half "EMIT word out of schedule order";
    for slot: drain_pos_t do
      if slot + 1 < drain_count then
        drain[slot] := drain[slot + 1];
      end;
    end;
    undefine drain[drain_count - 1];
    drain_count := drain_count - 1;
    drain_credit := drain_credit - 1;
    if next_half = 1 then
      emits_sent := emits_sent + 1;
      next_half := 0;
    else
      next_half := 1;
    end;
  end;

  -- drain buffer
  for word := 0 to 1 do
    if word < arriving_count then
      assert drain_count < DRAIN_WORDS "drain buffer overflow";
      drain[drain_count] := arriving[word];
      drain_count := drain_count + 1;
    end;
  end;

  -- pick the oldest ready entry
  picked := WINDOW;
  for position: pos_t do
    if picked = WINDOW & position < window_count then
      if ready(position) then
        picked := position;
      end;
    end;
  end;

  -- issue
  undefine issued;
  for position: pos_t do
    load[position] := false;
  end;
  if picked < WINDOW then
    issued := window[picked];
    if issued.kind = EMIT then
      for position: pos_t do
        if position < picked then
          assert window[position].kind = EMIT "an EMIT issued before an older row operation wrote back";
        end;
      end;
      -- An operation in the last slot wrote its high half above, in this cycle.
      for age: age_t do
        if !isundefined(flight[age].kind) then
          if writes(flight[age]) & flight[age].seq < issued.seq then
            assert age = LAST_SLOT "an EMIT issued before an older row operation wrote back";
          end;
        end;
      end;
    end;
    for slot: age_t do
      if uses_slot(issued, slot) then
        reserved[slot_bank(issued, slot)][slot] := true;
      end;
    end;
    for position: pos_t do
      if position > picked & position < window_count then
        if depends[position][picked] & read_after_write(window[position], issued) then
          load[position] := true;
        end;
      end;
    end;
    if issued.kind = EMIT then
      drain_credit := drain_credit + 2;
    else
      taken := false;
      for unit: unit_t do
        if !taken & unit_busy[unit] = 0 then
          unit_busy[unit] := UNIT_INTERVAL;
          taken := true;
        end;
      end;
    end;
  end;

  -- countdowns
  for position: pos_t do
    if position < window_count & position != picked then
      if load[position] then
        countdown[position] := COUNTDOWN_LOAD;
      elsif countdown[position] > 0 then
        countdown[position] := countdown[position] - 1;
      end;
    end;
  end;

  -- remove the issued entry
  if picked < WINDOW then
    for row := 0 to WINDOW - 2 do
      if row >= picked & row + 1 < window_count then
        window[row] := window[row + 1];
        countdown[row] := countdown[row + 1];
        for column := 0 to WINDOW - 2 do
          if column < row then
            if column < picked then
              depends[row][column] := depends[row + 1][column];
            else
              depends[row][column] := depends[row + 1][column + 1];
            end;
          end;
        end;
      end;
    end;
    window_count := window_count - 1;
    undefine window[window_count];
    undefine countdown[window_count];
    undefine depends[window_count];
  end;

  -- fetch one entry
  if fetching then
    undefine entering;
    entering.kind := kind;
    entering.dst := dst;
    entering.seq := fetched + 1;
    entering.dst_version := sequential[dst];
    if kind = XOR then
      entering.src := src;
      entering.src_version := sequential[src];
    end;
    if kind = EMIT then
      entering.emit := emits_fetched;
      emits_fetched := emits_fetched + 1;
    else
      sequential[dst] := fetched + 1;
    end;
    fetched := fetched + 1;

    position := window_count;
    window[position] := entering;
    for column: pos_t do
      if column < position then
        depends[position][column] := depends_on(entering, window[column]);
      end;
    end;

    -- The entry issued in this same cycle is not yet in the in-flight table,
    -- so it is compared here as well, at the full countdown.
    start := 0;
    if picked < WINDOW then
      if read_after_write(entering, issued) then
        start := COUNTDOWN_LOAD;
      end;
    end;
    for age: age_t do
      if !isundefined(flight[age].kind) & age < COUNTDOWN_LOAD then
        if read_after_write(entering, flight[age]) & COUNTDOWN_LOAD - age > start then
          start := COUNTDOWN_LOAD - age;
        end;
      end;
    end;
    countdown[position] := start;
    window_count := window_count + 1;
  end;

  -- advance the tables
  for bank: bank_t do
    for slot := 0 to LAST_SLOT - 1 do
      reserved[bank][slot] := reserved[bank][slot + 1];
    end;
    reserved[bank][LAST_SLOT] := false;
  end;
  for unit: unit_t do
    if unit_busy[unit] > 0 then
      unit_busy[unit] := unit_busy[unit] - 1;
    end;
  end;
  for age := LAST_SLOT to 2 by -1 do
    if isundefined(flight[age - 1].kind) then
      undefine flight[age];
    else
      flight[age] := flight[age - 1];
    end;
  end;
  if picked < WINDOW then
    flight[1] := issued;
  else
    undefine flight[1];
  end;
end;

procedure reset();
begin
  undefine window;
  undefine depends;
  undefine countdown;
  undefine flight;
  undefine drain;
  window_count := 0;
  for bank: bank_t do
    for slot: slot_t do
      reserved[bank][slot] := false;
    end;
  end;
  for unit: unit_t do
    unit_busy[unit] := 0;
  end;
  drain_count := 0;
  drain_credit := 0;
  fetched := 0;
  emits_fetched := 0;
  emits_sent := 0;
  next_half := 0;
  for row: row_t do
    row_low[row] := 0;
    row_high[row] := 0;
    sequential[row] := 0;
  end;
end;

startstate "reset"
begin
  reset();
end;

-- Any row can be mapped onto row 0 by swapping the two rows of a bank pair or
-- the two pairs, and row 3 onto row 1 while row 0 stays put, so the first
-- operation is taken to write row 0 and to read row 1 or 2.
ruleset kind: kind_t; src: row_t; dst: row_t; out_ready: boolean do
  rule "fetch"
    !idle() & fetched < OPS & window_count < WINDOW
    & (kind = XOR ? src != dst : src = 0)
    & (fetched = 0 -> dst = 0 & src <= 2)
  ==>
  begin
    clock(true, kind, src, dst, out_ready);
  end;
end;

ruleset out_ready: boolean do
  rule "fetch stall"
    !idle()
  ==>
  begin
    clock(false, XOR, 0, 0, out_ready);
  end;
end;

invariant "every row ends at its sequential version"
  idle() -> forall row: row_t do
              row_low[row] = sequential[row] & row_high[row] = sequential[row]
            end;

invariant "every EMIT leaves exactly once"
  idle() -> emits_sent = emits_fetched & next_half = 0;

-- A schedule that can no longer make progress ends in a state that no rule
-- changes, which the checker reports as a deadlock. The finished engine starts
-- a new schedule, so a completed run is never reported.
rule "next schedule"
  idle()
==>
begin
  reset();
end;
