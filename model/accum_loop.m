-- Accumulate loop, cycle by cycle

-- Every bank keeps bank = index mod 8, so each boundary collision of the
-- design is here. Points carry data only at one tracked address, chosen
-- when a first shot reaches it and released once the readout has read it.
-- Every other point carries an undefined value, so a forward or read from
-- a wrong address that reaches the tracked word is reported as a read of an
-- undefined value, and so is a first shot that adds to an old record. Each
-- shot adds 1 to the tracked word, which makes the word the count of its
-- shots modulo 4. Rotation and saturation act on the data alone and are
-- left out. Records have one or two shots, since a shot only ever meets
-- its predecessor in the loop, and three would take the check past five
-- minutes.
--
-- The sched output stands for the point at the banks' input registers, one
-- cycle before its read issue (R). The broadcast stages ahead of it are pure
-- delays and are left out, together with stream_ready and point_valid.
-- DMA back-pressure and the skid buffer are left open: the readout may skip
-- any free cycle, and it may finish at any cycle after its last read.

const
  SLOT_COUNT: 2;
  BANK_COUNT: 8;
  MIN_LENGTH: 4;
  MAX_LENGTH: 12;
  MAX_SHOTS: 2;
  UNKNOWN: 4;
  -- cycles from the last point's read issue to the first readout read
  READOUT_GAP: 6;
  -- longest wait of a readout read for a free bank
  READOUT_WAIT: 4;
  FIRST_CODES: SLOT_COUNT * (MAX_LENGTH - MIN_LENGTH + 1) * MAX_SHOTS;

type
  slot_t: 0..SLOT_COUNT-1;
  bank_t: 0..BANK_COUNT-1;
  index_t: 0..MAX_LENGTH-1;
  row_t: 0..(MAX_LENGTH-1)/BANK_COUNT;
  length_t: MIN_LENGTH..MAX_LENGTH;
  shots_t: 1..MAX_SHOTS;
  count_t: 0..MAX_SHOTS;
  value_t: 0..UNKNOWN;
  word_t: 0..MAX_LENGTH;
  gap_t: 0..READOUT_GAP;
  state_t: enum {EMPTY, ACCUMULATING, FULL, READING};
  select_t: enum {SEL_ZERO, SEL_READ, SEL_LAST, SEL_WRITE, SEL_QUEUE};
  port_t: enum {IDLE, ACC_READ, WRITE, READOUT};

  shot_t: record
    valid: boolean;
    index: index_t;
    last: boolean;
    slot: slot_t;
    first: boolean;
    closes: boolean;
  end;

  -- expect and data stay undefined away from the tracked address
  word_rec_t: record
    row: row_t;
    slot: slot_t;
    tracked: boolean;
    expect: value_t;
    data: value_t;
  end;

  stage_t: record
    valid: boolean;
    bank: bank_t;
    first: boolean;
    select: select_t;
    word: word_rec_t;
  end;

  entry_t: record
    valid: boolean;
    word: word_rec_t;
  end;

  port_rec_t: record
    kind: port_t;
    word: word_rec_t;
  end;

  slot_rec_t: record
    state: state_t;
    count: count_t;
    shots: shots_t;
    length: length_t;
  end;

  readout_t: record
    active: boolean;
    slot: slot_t;
    next: word_t;
    length: length_t;
  end;

var
  tracking: boolean;
  tracked_slot: slot_t;
  tracked_index: index_t;
  memory: value_t;
  entered: count_t;

  shot: shot_t;
  r_stage: stage_t;
  m_stage: stage_t;
  a_stage: stage_t;
  result: stage_t;
  port: array [bank_t] of port_rec_t;
  queue: array [bank_t] of entry_t;
  last_write: array [bank_t] of entry_t;
  queue_age: array [bank_t] of 0..1;

  slots: array [slot_t] of slot_rec_t;
  complete_wait: array [slot_t] of gap_t;
  order: array [0..SLOT_COUNT-1] of slot_t;
  order_count: 0..SLOT_COUNT;
  readout: readout_t;

  -- point history for the readout's free-cycle rule
  bank_r4: stage_t;
  readout_wait: 0..READOUT_WAIT;

-- clearing procedures
procedure ClearStage(var s: stage_t);
begin
  undefine s;
  s.valid := false;
end;

procedure ClearEntry(var e: entry_t);
begin
  undefine e;
  e.valid := false;
end;

procedure ClearPort(var p: port_rec_t);
begin
  undefine p;
  p.kind := IDLE;
end;

procedure ClearShot(var s: shot_t);
begin
  undefine s;
  s.valid := false;
end;

function Bank(i: index_t): bank_t;
begin
  return i % BANK_COUNT;
end;

function Row(i: index_t): row_t;
begin
  return i / BANK_COUNT;
end;

function Tracked(s: slot_t; i: index_t): boolean;
begin
  return tracking & s = tracked_slot & i = tracked_index;
end;

function Same(a: word_rec_t; b: word_rec_t): boolean;
begin
  return a.row = b.row & a.slot = b.slot;
end;

-- add one shot to a known value
function Next(v: value_t): value_t;
begin
  if v = UNKNOWN then
    return UNKNOWN;
  end;
  return (v + 1) % 4;
end;

-- any point, result or queued write of slot s still inside the loop
function InFlight(s: slot_t): boolean;
begin
  if shot.valid & shot.slot = s then return true; end;
  if r_stage.valid & r_stage.word.slot = s then return true; end;
  if m_stage.valid & m_stage.word.slot = s then return true; end;
  if a_stage.valid & a_stage.word.slot = s then return true; end;
  if result.valid & result.word.slot = s then return true; end;
  for b: bank_t do
    if queue[b].valid & queue[b].word.slot = s then return true; end;
    if port[b].kind = WRITE & port[b].word.slot = s then return true; end;
  end;
  return false;
end;

-- readout's free-cycle rule for an issue in the next cycle: no point of
-- the bank reads then, and none was read four or five cycles before
function BankFree(b: bank_t): boolean;
begin
  if shot.valid & Bank(shot.index) = b then return false; end;
  if result.valid & result.bank = b then return false; end;
  if bank_r4.valid & bank_r4.bank = b then return false; end;
  return true;
end;

startstate "reset"
  tracking := false;
  undefine tracked_slot;
  undefine tracked_index;
  undefine memory;
  undefine entered;
  ClearShot(shot);
  ClearStage(r_stage);
  ClearStage(m_stage);
  ClearStage(a_stage);
  ClearStage(result);
  ClearStage(bank_r4);
  for b: bank_t do
    ClearPort(port[b]);
    ClearEntry(queue[b]);
    ClearEntry(last_write[b]);
    queue_age[b] := 0;
  end;
  for s: slot_t do
    undefine slots[s];
    slots[s].state := EMPTY;
    slots[s].count := 0;
    complete_wait[s] := 0;
  end;
  undefine order;
  order_count := 0;
  undefine readout;
  readout.active := false;
  readout_wait := 0;
end;

-- One clock edge. Only accepted triggers are offered, since a rejected
-- trigger changes nothing in the loop. Trigger 0 is none, 1 and 2 start a
-- later shot in slot 0 or 1, and the rest start a record's first shot with
-- its slot, length and shots.
ruleset trigger: 0..SLOT_COUNT+FIRST_CODES;
        step: 0..2; track: boolean do
alias
  later: trigger >= 1 & trigger <= SLOT_COUNT;
  first: trigger > SLOT_COUNT;
  code: (trigger + FIRST_CODES - SLOT_COUNT - 1) % FIRST_CODES;
  read_go: step = 1;
  finish: step = 2
do
rule "cycle"
  (trigger = 0 | (!shot.valid | shot.last)) &
  (later -> slots[trigger - 1].state = ACCUMULATING) &
  (first -> slots[code % SLOT_COUNT].state = EMPTY) &
  (track -> (!tracking & shot.valid & shot.first)) &
  (finish -> (readout.active & readout.next = readout.length)) &
  (read_go -> (readout.active & readout.next < readout.length &
               BankFree(Bank(readout.next))))
==>
var
  next_shot: shot_t;
  next_r: stage_t;
  next_m: stage_t;
  next_a: stage_t;
  next_result: stage_t;
  next_port: array [bank_t] of port_rec_t;
  next_queue: array [bank_t] of entry_t;
  next_last: array [bank_t] of entry_t;
  next_age: array [bank_t] of 0..1;
  next_slots: array [slot_t] of slot_rec_t;
  next_wait: array [slot_t] of gap_t;
  next_readout: readout_t;
  next_entered: count_t;
  next_memory: value_t;
  point_bank: bank_t;
  base: value_t;
  s: slot_t;
  release: boolean;
begin
  release := false;

  -- start tracking the address that a first shot reaches now
  if track then
    tracking := true;
    tracked_slot := shot.slot;
    tracked_index := shot.index;
    memory := UNKNOWN;
    entered := 0;
  end;

  next_slots := slots;
  next_readout := readout;
  if tracking then
    next_entered := entered;
    next_memory := memory;
  end;
  next_wait := complete_wait;

  -- SRAM edge for the writes at the pins
  for b: bank_t do
    if port[b].kind = WRITE & port[b].word.tracked then
      assert port[b].word.data = port[b].word.expect "written word differs from the sum of its shots";
      next_memory := port[b].word.data;
    end;
  end;

  -- readout reads only words whose last write has been issued
  for b: bank_t do
    if port[b].kind = READOUT then
      assert !InFlight(port[b].word.slot) "readout reads a slot with writes in flight";
      if port[b].word.tracked then
        assert memory = slots[port[b].word.slot].shots "readout sees an unfinished word";
        release := true;
      end;
    end;
  end;

  -- shot scheduler
  if trigger != 0 then
    if later then
      s := trigger - 1;
    else
      s := code % SLOT_COUNT;
    end;
    next_shot.valid := true;
    next_shot.index := 0;
    next_shot.last := false;
    next_shot.slot := s;
    next_shot.first := first;
    if first then
      next_slots[s].length := MIN_LENGTH + (code / SLOT_COUNT) % (MAX_LENGTH - MIN_LENGTH + 1);
      next_slots[s].shots := 1 + code / (SLOT_COUNT * (MAX_LENGTH - MIN_LENGTH + 1));
      next_slots[s].count := 1;
    else
      next_slots[s].count := slots[s].count + 1;
    end;
    next_shot.closes := next_slots[s].count = next_slots[s].shots;
    if next_shot.closes then
      next_slots[s].state := FULL;
    else
      next_slots[s].state := ACCUMULATING;
    end;
  elsif shot.valid & !shot.last then
    next_shot := shot;
    next_shot.index := shot.index + 1;
    next_shot.last := shot.index + 2 = slots[shot.slot].length;
  else
    ClearShot(next_shot);
  end;

  -- R stage takes the point at the bank input
  if shot.valid then
    next_r.valid := true;
    next_r.bank := Bank(shot.index);
    next_r.first := shot.first;
    undefine next_r.select;
    next_r.word.row := Row(shot.index);
    next_r.word.slot := shot.slot;
    next_r.word.tracked := Tracked(shot.slot, shot.index);
    undefine next_r.word.data;
    if next_r.word.tracked then
      if shot.first then
        next_entered := 1;
      else
        next_entered := (entered + 1) % 4;
      end;
      next_r.word.expect := next_entered;
    else
      undefine next_r.word.expect;
    end;
    if shot.last & shot.closes then
      next_wait[shot.slot] := READOUT_GAP - 1;
    end;
  else
    ClearStage(next_r);
  end;

  -- bank ports: accumulate read, then queue, then result, then readout
  for b: bank_t do
    next_queue[b] := queue[b];
    next_age[b] := 0;
    if shot.valid & Bank(shot.index) = b & !shot.first then
      next_port[b].kind := ACC_READ;
      undefine next_port[b].word;
      next_port[b].word.row := Row(shot.index);
      next_port[b].word.slot := shot.slot;
      next_port[b].word.tracked := Tracked(shot.slot, shot.index);
      if queue[b].valid then
        assert queue_age[b] = 0 "write waits more than one cycle";
        next_age[b] := 1;
        assert !(result.valid & result.bank = b) "write queue overflows";
      elsif result.valid & result.bank = b then
        next_queue[b].valid := true;
        next_queue[b].word := result.word;
      end;
    elsif queue[b].valid then
      next_port[b].kind := WRITE;
      next_port[b].word := queue[b].word;
      if result.valid & result.bank = b then
        next_queue[b].word := result.word;
      else
        ClearEntry(next_queue[b]);
      end;
    elsif result.valid & result.bank = b then
      next_port[b].kind := WRITE;
      next_port[b].word := result.word;
    elsif read_go & Bank(readout.next) = b then
      next_port[b].kind := READOUT;
      undefine next_port[b].word;
      next_port[b].word.row := Row(readout.next);
      next_port[b].word.slot := readout.slot;
      next_port[b].word.tracked := Tracked(readout.slot, readout.next);
    else
      ClearPort(next_port[b]);
    end;
    if read_go & Bank(readout.next) = b then
      assert next_port[b].kind = READOUT "readout read refused by its bank";
    end;

    -- write issued this cycle, for the forward from the last write
    if port[b].kind = WRITE then
      next_last[b].valid := true;
      next_last[b].word := port[b].word;
    else
      ClearEntry(next_last[b]);
    end;
  end;

  -- M stage takes the read data
  if r_stage.valid then
    next_m := r_stage;
    if r_stage.word.tracked & !r_stage.first then
      next_m.word.data := memory;
    end;
  else
    ClearStage(next_m);
  end;

  -- M stage compare against the forward sources as they stand in its A
  -- cycle, registered as the select; the youngest match wins
  if m_stage.valid then
    next_a := m_stage;
    point_bank := m_stage.bank;
    if m_stage.first then
      next_a.select := SEL_ZERO;
    elsif next_queue[point_bank].valid & Same(next_queue[point_bank].word, m_stage.word) then
      next_a.select := SEL_QUEUE;
    elsif next_port[point_bank].kind = WRITE & Same(next_port[point_bank].word, m_stage.word) then
      next_a.select := SEL_WRITE;
    elsif port[point_bank].kind = WRITE & Same(port[point_bank].word, m_stage.word) then
      next_a.select := SEL_LAST;
    else
      next_a.select := SEL_READ;
    end;
  else
    ClearStage(next_a);
  end;

  -- A stage: forward mux and add
  if a_stage.valid then
    next_result := a_stage;
    undefine next_result.select;
    if a_stage.word.tracked then
      switch a_stage.select
      case SEL_ZERO:
        base := 0;
      case SEL_READ:
        base := a_stage.word.data;
      case SEL_LAST:
        base := last_write[a_stage.bank].word.data;
      case SEL_WRITE:
        base := port[a_stage.bank].word.data;
      case SEL_QUEUE:
        base := queue[a_stage.bank].word.data;
      end;
      next_result.word.data := Next(base);
    end;
  else
    ClearStage(next_result);
  end;

  -- readout order and progress
  for t: slot_t do
    if complete_wait[t] = 1 then
      order[order_count] := t;
      order_count := order_count + 1;
    end;
    if complete_wait[t] > 0 then
      next_wait[t] := complete_wait[t] - 1;
    end;
  end;
  if read_go then
    next_readout.next := readout.next + 1;
  end;
  if readout.active & readout.next < readout.length & !BankFree(Bank(readout.next)) then
    assert readout_wait < READOUT_WAIT "readout starved by the point stream";
    readout_wait := readout_wait + 1;
  else
    readout_wait := 0;
  end;
  if finish then
    next_slots[readout.slot].state := EMPTY;
    undefine next_slots[readout.slot].shots;
    undefine next_slots[readout.slot].length;
    next_slots[readout.slot].count := 0;
    undefine next_readout;
    next_readout.active := false;
  elsif !readout.active & order_count > 0 then
    next_readout.active := true;
    next_readout.slot := order[0];
    next_readout.next := 0;
    next_readout.length := slots[order[0]].length;
    next_slots[order[0]].state := READING;
    if order_count = 2 then
      order[0] := order[1];
      undefine order[1];
    else
      undefine order[0];
    end;
    order_count := order_count - 1;
  end;

  -- bank of the point read four cycles before the next one
  undefine bank_r4;
  bank_r4.valid := result.valid;
  if result.valid then
    bank_r4.bank := result.bank;
  end;

  shot := next_shot;
  r_stage := next_r;
  m_stage := next_m;
  a_stage := next_a;
  result := next_result;
  port := next_port;
  queue := next_queue;
  last_write := next_last;
  queue_age := next_age;
  slots := next_slots;
  complete_wait := next_wait;
  readout := next_readout;
  if tracking then
    entered := next_entered;
    memory := next_memory;
  end;
  if release then
    tracking := false;
    undefine tracked_slot;
    undefine tracked_index;
    undefine memory;
    undefine entered;
  end;
end;
end;
end;

invariant "only the last write is ever forwarded"
  a_stage.valid -> (a_stage.select != SEL_QUEUE & a_stage.select != SEL_WRITE);

invariant "a reading slot is the readout's"
  forall t: slot_t do
    slots[t].state = READING -> (readout.active & readout.slot = t)
  end;

cover "forward from the last write" a_stage.valid & a_stage.select = SEL_LAST;
cover "write waits a cycle" exists b: bank_t do queue[b].valid end;
cover "both slots full" forall t: slot_t do
  slots[t].state = FULL | slots[t].state = READING
end;
