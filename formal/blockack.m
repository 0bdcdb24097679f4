-- Block-ack scoreboard pipeline of merge_blockack, one rule per clock edge.
--
-- Scaled down from the RTL:
--   one session instead of 64, so the (user, TID) lookup is three plain
--   stages, every update hits, every update in the engine is of the
--   session in the fetch stage, and an access to any other session only
--   shows as an access that holds the fetch and, for a write, the engine's
--   writes
--   the sequence number of an update is chosen at the edge where it leaves
--   the fetch, the first edge that uses it, and old numbers, which all
--   leave the scoreboard alone, are represented by one
--   sequence numbers modulo 18 instead of 4096 and a window of 6 instead
--   of 1024, in 3 lines of 2 bits instead of 8 lines of 128, so that a
--   move can pass a whole line between its first line and the line of s,
--   and old sequence numbers span one window instead of two
--   states stored with the start rotated into the first window, so that a
--   session write, which offers start 7, stands for every start of 1
--   modulo 6 (not on a line boundary)
--   banks chosen by line bit 0 and rows by the line divided by 2, as in
--   the RTL, with the same stage order, bank priority, masks, commit and
--   forwarding of the commit values into the fetch
--   the enable, user and TID fields of a session write
-- Left out:
--   the status line path and the update queue in front of the lookup,
--   which only decide when an update waits at the head of the queue: the
--   lookup may find one there in any cycle in which it can take one, which
--   covers every timing the queue can give
--   updates that match no session, which leave at the fetch without
--   reaching the engine
--   the read port's output register after the bank read: the response is
--   checked at the edge where the bank is read and the valid bit and
--   start are sampled, since that register only carries it
--   reset in mid-traffic
--   the contents of a line whose valid bit is clear, which are held
--   undefined, so that any use without the valid mask is an error
--
-- Checked: a response shows no sequence number that has not arrived in the
-- ideal scoreboard at its start, a response taken while the engine is idle
-- equals the ideal line, the committed start is the ideal start, every
-- line equals the ideal when the engine is idle, a session access is
-- served within two cycles, and the work left in the pipeline falls in
-- every cycle without a read, an access or a new update, so the pipeline
-- always drains.

const
  SESSION_LINES: 3;
  LINE_BITS: 2;
  WINDOW: 6;
  MODULUS: 18;
  ROWS: 2;
  NO_REQUEST: 3;
  NO_ACCESS: 0;
  WRITE_THIS: 1;
  WRITE_OTHER: 2;
  READ_ANY: 3;
  WRITE_START: 7;

type
  seq_t: 0..MODULUS - 1;
  line_t: 0..SESSION_LINES - 1;
  bit_t: 0..LINE_BITS - 1;
  bank_t: 0..1;
  row_t: 0..ROWS - 1;
  word_t: array [bit_t] of boolean;
  lines_t: array [line_t] of boolean;
  map_t: array [0..WINDOW - 1] of boolean;
  access_t: NO_ACCESS..READ_ANY;
  lookup_t: enum { LOOKUP_IDLE, MATCH, SELECT, FETCH };
  engine_t: enum { ENGINE_IDLE, READ, MODIFY, WRITE };

  design_t: record
    -- session table and banks
    start: seq_t;
    valid: lines_t;
    memory: array [bank_t] of array [row_t] of word_t;
    rdata: array [bank_t] of word_t;

    -- read port request register
    request_valid: boolean;
    request_line: line_t;

    -- lookup stages
    lookup: lookup_t;

    -- update engine
    state: engine_t;
    last: boolean;
    seq: seq_t;
    start_sample: seq_t;
    valid_sample: lines_t;
    move: boolean;
    first_line: line_t;
    first_bit: bit_t;
    last_line: line_t;
    last_bit: bit_t;
    same: boolean;
    wrap: boolean;
    new_start: seq_t;
    wdata: word_t;

    -- session access held by the register block
    access: access_t;
  end;

  ideal_t: record
    start: seq_t;
    received: map_t;
  end;

var
  d: design_t;
  ideal: ideal_t;
  access_wait: 0..4;

-- FUNCTIONS

function bank_of(l: line_t): bank_t;
begin
  return l % 2;
end;

function row_of(l: line_t): row_t;
begin
  return l / 2;
end;

function line_of(s: seq_t): line_t;
begin
  return (s % WINDOW) / LINE_BITS;
end;

function bit_of(s: seq_t): bit_t;
begin
  return s % LINE_BITS;
end;

function distance(s: seq_t; origin: seq_t): seq_t;
begin
  return (s + MODULUS - origin) % MODULUS;
end;

-- Lines passed over by a move, from the first line up to the line of s.
function line_cleared(l: line_t; first: line_t; last: line_t; wrap: boolean): boolean;
begin
  if last < first | (first = last & wrap) then
    return l >= first | l < last;
  else
    return l >= first & l < last;
  endif;
end;

-- Valid bits that the engine's commit leaves.
function commit_valid(e: design_t): lines_t;
var
  v: lines_t;
begin
  for l: line_t do
    if l = e.last_line then
      v[l] := true;
    elsif e.move & !e.same & l = e.first_line & e.first_bit != 0 then
      v[l] := true;
    elsif e.move & line_cleared(l, e.first_line, e.last_line, e.same & e.wrap) then
      v[l] := false;
    else
      v[l] := e.valid_sample[l];
    endif;
  endfor;
  return v;
end;

-- Start that the fetch sees. Old sequence numbers all leave the scoreboard
-- alone, so one of them stands for all in the choice of inputs below.
function fetch_origin(e: design_t): seq_t;
begin
  if e.state = WRITE & e.last & e.move then
    return e.new_start;
  else
    return e.start;
  endif;
end;

-- The fetch can leave in this cycle, and so can take a sequence number.
function fetch_loads(e: design_t): boolean;
var
  op_line: line_t;
begin
  if e.lookup != FETCH | e.access != NO_ACCESS then
    return false;
  elsif e.state = ENGINE_IDLE then
    return true;
  elsif e.state = WRITE & e.last then
    op_line := e.last_line;
    return !(e.request_valid & bank_of(e.request_line) = bank_of(op_line));
  else
    return false;
  endif;
end;

-- The lookup can take an update from the queue in this cycle.
function lookup_free(e: design_t): boolean;
begin
  return e.lookup = LOOKUP_IDLE | fetch_loads(e) | (e.lookup = FETCH & e.access = WRITE_THIS);
end;

-- Cycles of work left in the pipeline when nothing else arrives. An update
-- in the lookup weighs more than the most that it can give the engine.
function remaining(e: design_t): 0..30;
var
  engine: 0..6;
  lookup: 0..3;
begin
  switch e.state
  case ENGINE_IDLE:
    engine := 0;
  case READ:
    engine := 3;
  case MODIFY:
    engine := 2;
  case WRITE:
    engine := 1;
  endswitch;
  if e.state != ENGINE_IDLE & !e.last then
    engine := engine + 3;
  endif;
  switch e.lookup
  case LOOKUP_IDLE:
    lookup := 0;
  case MATCH:
    lookup := 3;
  case SELECT:
    lookup := 2;
  case FETCH:
    lookup := 1;
  endswitch;
  return engine + 7 * lookup;
end;

-- IDEAL SCOREBOARD

procedure ideal_update(s: seq_t);
var
  k: seq_t;
  gap: seq_t;
begin
  gap := distance(s, ideal.start);
  if gap < WINDOW then
    ideal.received[s % WINDOW] := true;
  elsif gap < 2 * WINDOW then
    for i: 0..WINDOW - 1 do
      k := (ideal.start + WINDOW + i) % MODULUS;
      if distance(k, ideal.start) < gap then
        ideal.received[k % WINDOW] := false;
      endif;
    endfor;
    ideal.received[s % WINDOW] := true;
    ideal.start := (s + MODULUS - (WINDOW - 1)) % MODULUS;
  endif;
end;

-- RESET

startstate "reset"
begin
  undefine d;
  d.start := 0;
  for l: line_t do
    d.valid[l] := false;
  endfor;
  d.request_valid := false;
  d.lookup := LOOKUP_IDLE;
  d.state := ENGINE_IDLE;
  d.access := NO_ACCESS;

  ideal.start := 0;
  for p: 0..WINDOW - 1 do
    ideal.received[p] := false;
  endfor;

  access_wait := 0;
end;

-- CLOCK EDGE

-- The inputs that the design ignores in a cycle are held at one value, so
-- that no edge is explored twice.
ruleset request: 0..NO_REQUEST; status: boolean; access: access_t; s: seq_t do
rule "clock"
  (!status | lookup_free(d)) & (access = NO_ACCESS | d.access = NO_ACCESS)
  & (s = 0 | fetch_loads(d) & distance(s, fetch_origin(d)) <= 2 * WINDOW)
==>
var
  n: design_t;
  gap: seq_t;
  shift: 0..MODULUS;
  op_line: line_t;
  op_bank: bank_t;
  bank_free: boolean;
  engine_go: boolean;
  engine_read: boolean;
  engine_write: boolean;
  engine_free: boolean;
  lookup_busy: boolean;
  access_ack: boolean;
  write_apply: boolean;
  cancel: boolean;
  lookup_cancel: boolean;
  commit: boolean;
  forward: boolean;
  fetch_start: seq_t;
  fetch_valid: lines_t;
  fetch_load: boolean;
  fetch_old: boolean;
  lookup_done: boolean;
  issue: boolean;
  pop: boolean;
  first_rmw: boolean;
  old: boolean;
  clear_bit: boolean;
  set_bit: boolean;
  shown: boolean;
begin
  n := d;

  -- SESSION ACCESS
  lookup_busy := d.lookup = MATCH | d.lookup = SELECT;
  access_ack := d.access != NO_ACCESS & !lookup_busy;
  write_apply := access_ack & (d.access = WRITE_THIS | d.access = WRITE_OTHER);
  cancel := write_apply & d.access = WRITE_THIS & d.state != ENGINE_IDLE;
  lookup_cancel := write_apply & d.access = WRITE_THIS & d.lookup = FETCH;

  -- BANK PRIORITY
  if d.state = READ | d.state = MODIFY | d.state = WRITE then
    if d.last then
      op_line := d.last_line;
    else
      op_line := d.first_line;
    endif;
    op_bank := bank_of(op_line);
    bank_free := !(d.request_valid & bank_of(d.request_line) = op_bank);
  else
    bank_free := false;
  endif;

  -- The engine's writes also wait for a cycle without a session write.
  engine_go := bank_free & !(d.state = WRITE & write_apply);
  engine_read := d.state = READ & engine_go;
  engine_write := d.state = WRITE & engine_go;
  commit := engine_write & d.last;
  engine_free := d.state = ENGINE_IDLE | commit;

  -- FETCH
  -- The record is read again in every waiting cycle, and the commit
  -- values stand in for it at the commit edge.
  fetch_load := d.lookup = FETCH & d.access = NO_ACCESS & engine_free;
  fetch_old := false;
  if fetch_load then
    forward := d.state = WRITE & d.last;
    if forward then
      fetch_valid := commit_valid(d);
      if d.move then
        fetch_start := d.new_start;
      else
        fetch_start := d.start_sample;
      endif;
    else
      fetch_valid := d.valid;
      fetch_start := d.start;
    endif;
    fetch_old := distance(s, fetch_start) >= 2 * WINDOW;
  endif;
  issue := fetch_load & !fetch_old;
  lookup_done := d.lookup = FETCH & (lookup_cancel | fetch_load);
  pop := status & (d.lookup = LOOKUP_IDLE | lookup_done);

  -- READ PORT
  -- The bank read, the valid bit and the start are sampled at this edge.
  if d.request_valid then
    for i: bit_t do
      shown := d.valid[d.request_line] & d.memory[bank_of(d.request_line)][row_of(d.request_line)][i];
      assert !shown | ideal.received[d.request_line * LINE_BITS + i] "response shows a sequence number that has not arrived";
      if d.state = ENGINE_IDLE then
        assert shown = ideal.received[d.request_line * LINE_BITS + i] "response taken while idle differs from the ideal line";
      endif;
    endfor;
    assert d.start = ideal.start "response start is not the committed start";
  endif;

  n.request_valid := request != NO_REQUEST;
  if request != NO_REQUEST then
    n.request_line := request;
  else
    undefine n.request_line;
  endif;

  -- BANKS
  for b: bank_t do
    if d.request_valid & bank_of(d.request_line) = b then
      n.rdata[b] := d.memory[b][row_of(d.request_line)];
    elsif (engine_read | engine_write) & op_bank = b then
      n.rdata[b] := d.memory[b][row_of(op_line)];
      if engine_write then
        n.memory[b][row_of(op_line)] := d.wdata;
      endif;
    endif;
  endfor;

  -- LOOKUP STAGES
  switch d.lookup
  case MATCH:
    n.lookup := SELECT;

  case SELECT:
    n.lookup := FETCH;

  case FETCH:
    if lookup_done then
      n.lookup := LOOKUP_IDLE;
    endif;
  endswitch;

  if pop then
    n.lookup := MATCH;
  endif;

  -- UPDATE ENGINE
  switch d.state
  case READ:
    if engine_go then
      n.state := MODIFY;
    endif;

  case MODIFY:
    -- Thermometer masks, at or above the first bit and below the bit of s.
    for i: bit_t do
      old := d.valid_sample[op_line] & d.rdata[op_bank][i];
      if !d.last then
        clear_bit := i >= d.first_bit;
        set_bit := false;
      elsif !d.move then
        clear_bit := false;
        set_bit := i = d.last_bit;
      else
        if !d.same then
          clear_bit := i < d.last_bit;
        elsif d.wrap then
          clear_bit := i >= d.first_bit | i < d.last_bit;
        else
          clear_bit := i >= d.first_bit & i < d.last_bit;
        endif;
        set_bit := i = d.last_bit;
      endif;
      n.wdata[i] := (old & !clear_bit) | set_bit;
    endfor;
    n.state := WRITE;

  case WRITE:
    if engine_go then
      if d.last then
        n.state := ENGINE_IDLE;
      else
        n.last := true;
        n.state := READ;
      endif;
    endif;
  endswitch;

  if cancel then
    n.state := ENGINE_IDLE;
  endif;

  -- COMMIT
  if commit then
    n.valid := commit_valid(d);
    for l: line_t do
      if !n.valid[l] then
        undefine n.memory[bank_of(l)][row_of(l)];
      endif;
    endfor;
    if d.move then
      n.start := d.new_start;
    endif;
    ideal_update(d.seq);
  endif;

  -- ISSUE
  if fetch_load then
    gap := distance(s, fetch_start);
    n.seq := s;
    n.start_sample := fetch_start;
    n.valid_sample := fetch_valid;
    n.move := gap >= WINDOW;
    n.last_line := line_of(s);
    n.last_bit := bit_of(s);
    n.first_line := line_of(fetch_start);
    n.first_bit := bit_of(fetch_start);
    n.same := line_of(s) = line_of(fetch_start);
    n.wrap := bit_of(s) < bit_of(fetch_start);
    n.new_start := (s + MODULUS - (WINDOW - 1)) % MODULUS;
    first_rmw := n.move & !n.same & n.first_bit != 0;
    n.last := !first_rmw;
    if issue then
      n.state := READ;
    else
      -- An old number changes nothing, in the ideal as in the design.
      ideal_update(s);
    endif;
  endif;

  -- SESSION WRITE
  if write_apply & d.access = WRITE_THIS then
    n.start := WRITE_START;
    for l: line_t do
      n.valid[l] := false;
    endfor;
    undefine n.memory;
    ideal.start := WRITE_START;
    for p: 0..WINDOW - 1 do
      ideal.received[p] := false;
    endfor;
  endif;

  if access != NO_ACCESS then
    n.access := access;
  elsif access_ack then
    n.access := NO_ACCESS;
  endif;

  if d.access != NO_ACCESS & !access_ack then
    access_wait := access_wait + 1;
  else
    access_wait := 0;
  endif;

  -- IDLE FIELDS
  if n.state = ENGINE_IDLE then
    undefine n.last;
    undefine n.seq;
    undefine n.start_sample;
    undefine n.valid_sample;
    undefine n.move;
    undefine n.first_line;
    undefine n.first_bit;
    undefine n.last_line;
    undefine n.last_bit;
    undefine n.same;
    undefine n.wrap;
    undefine n.new_start;
  endif;
  if n.state != WRITE then
    undefine n.wdata;
  endif;

  -- WINDOW ROTATION
  -- Shifting every sequence number by a whole window keeps every line and
  -- bit position, so states are stored with the start in the first window.
  shift := MODULUS - (n.start / WINDOW) * WINDOW;
  n.start := (n.start + shift) % MODULUS;
  ideal.start := (ideal.start + shift) % MODULUS;
  if n.state != ENGINE_IDLE then
    n.seq := (n.seq + shift) % MODULUS;
    n.start_sample := (n.start_sample + shift) % MODULUS;
    n.new_start := (n.new_start + shift) % MODULUS;
  endif;

  -- Read data is kept only for the engine's modify cycle, so that a use in
  -- any other cycle reads an undefined value.
  for b: bank_t do
    if n.state != MODIFY then
      undefine n.rdata[b];
    elsif n.last & bank_of(n.last_line) != b then
      undefine n.rdata[b];
    elsif !n.last & bank_of(n.first_line) != b then
      undefine n.rdata[b];
    endif;
  endfor;

  -- PROGRESS
  -- Without a read, an access or a new update, the pipeline must drain.
  if !d.request_valid & d.access = NO_ACCESS & !status & remaining(d) > 0 then
    assert remaining(n) < remaining(d) "pipeline makes no progress";
  endif;

  d := n;
end;
end;

-- PROPERTIES

invariant "committed start equals the ideal start"
  d.start = ideal.start;

invariant "banks never show a sequence number that has not arrived"
  forall l: line_t do
    d.valid[l] ->
      forall i: bit_t do
        d.memory[bank_of(l)][row_of(l)][i] -> ideal.received[l * LINE_BITS + i]
      endforall
  endforall;

invariant "idle engine leaves every line equal to the ideal"
  d.state = ENGINE_IDLE ->
    forall l: line_t do
      forall i: bit_t do
        (d.valid[l] & d.memory[bank_of(l)][row_of(l)][i]) = ideal.received[l * LINE_BITS + i]
      endforall
    endforall;

invariant "session access served within two cycles"
  access_wait <= 2;
