-- SIZES

const
  ROWS: 2;                    -- rows per macro
  METERS: 4;                  -- meters of this bank in the model, two macros of ROWS
  BUFFER_DEPTH: 4;            -- write buffer entries per macro
  MERGE_QUEUE_DEPTH: 2;
  MERGE_FORCE_WAIT: 4;        -- head wait in edges that forces a merge op
  MERGE_LIMIT: 11;            -- edges from merge queue load to result register
  STALE: 1;                   -- copy age, 1 stands for one or more updates behind
  IDLE: METERS;               -- port input with no debit for this bank

  -- Setting this false leaves out the result register from the read-path
  -- search, which loses the update of a second op issued two cycles after the
  -- first one on the same meter.
  SEARCH_RESULT: true;

type
  meter_t: 0..METERS-1;
  row_t: 0..ROWS-1;
  macro_t: 0..1;
  port_t: 0..1;
  age_t: 0..STALE;
  input_t: 0..METERS;
  source_t: enum { PORT0, PORT1, MERGE, NONE };
  sweep_t: enum { WAITING, RUNNING, ENDED };

  -- Debits and merge ops take the same path and are not told apart here.
  stage_t: record
    valid: boolean;
    meter: meter_t;
    ahead: 0..2;              -- earlier ops on this meter not yet updated
    copy: age_t;              -- updates this copy is behind, readout and result only
  end;

  -- Writes to one row merge, so the buffer is kept as one slot per row.
  buffer_t: record
    count: 0..BUFFER_DEPTH;
    reserved: 0..BUFFER_DEPTH;
    held: array [row_t] of boolean;
    copy: array [row_t] of age_t;
  end;

  -- The port is cut down to the debit it presents to the bank. A new one may
  -- follow in the edge that issues the last, which covers any skid buffer.
  port_head_t: record
    valid: boolean;
    meter: meter_t;
  end;

  -- Merge ops are loaded only at phase 0 edges, so the wait is kept as the
  -- number of phase 0 edges passed since the load and the phase gives the rest.
  merge_entry_t: record
    meter: meter_t;
    laps: 0..2;
  end;

  merge_queue_t: record
    count: 0..MERGE_QUEUE_DEPTH;
    entry: array [0..MERGE_QUEUE_DEPTH-1] of merge_entry_t;
  end;

-- STATE

var
  spread: boolean;            -- traffic restricted to the spread pattern
  sweep: sweep_t;
  phase: 0..3;
  window_debit: boolean;      -- spread debit already sent in this window
  step: meter_t;
  port: array [port_t] of port_head_t;
  merge_queue: merge_queue_t;
  issue: stage_t;
  access: stage_t;
  readout: stage_t;
  result: stage_t;
  buffer: array [macro_t] of buffer_t;
  macro: array [macro_t] of array [row_t] of age_t;

-- HELPERS

function macro_of(m: meter_t): macro_t;
begin
  return m % 2;
end;

function row_of(m: meter_t): row_t;
begin
  return m / 2;
end;

function free_entry(k: macro_t): boolean;
begin
  return buffer[k].count + buffer[k].reserved < BUFFER_DEPTH;
end;

function older(a: age_t): age_t;
begin
  if a = STALE then
    return STALE;
  end;
  return a + 1;
end;

procedure clear_stage(var s: stage_t);
begin
  undefine s;
  s.valid := false;
end;

procedure pop_merge(var q: merge_queue_t);
begin
  if q.count = 2 then
    q.entry[0] := q.entry[1];
  end;
  q.count := q.count - 1;
  undefine q.entry[q.count];
end;

function merge_wait(e: merge_entry_t): 0..MERGE_LIMIT;
begin
  return 4 * e.laps + (phase + 3) % 4;
end;

function same_meter(s: stage_t; m: meter_t): boolean;
begin
  return s.valid & s.meter = m;
end;

function wants(p: port_t): boolean;
begin
  return port[p].valid & free_entry(macro_of(port[p].meter));
end;

function merge_forced(): boolean;
begin
  return merge_queue.count = MERGE_QUEUE_DEPTH
         | merge_queue.count > 0 & merge_wait(merge_queue.entry[0]) >= MERGE_FORCE_WAIT;
end;

-- Force on the head's wait as well as on a full queue, because the last step
-- of a sweep has no successor to fill the queue. Ports wait even when the
-- merge op is held by its write buffer, so the free slots drain it.
function winner(): source_t;
begin
  if merge_forced() then
    if free_entry(macro_of(merge_queue.entry[0].meter)) then
      return MERGE;
    end;
    return NONE;
  end;
  if wants(0) then
    return PORT0;
  end;
  if wants(1) then
    return PORT1;
  end;
  if merge_queue.count > 0 then
    if free_entry(macro_of(merge_queue.entry[0].meter)) then
      return MERGE;
    end;
  end;
  return NONE;
end;

function allowed(in0: input_t; in1: input_t; merge_in: boolean): boolean;
begin
  -- A sweep sends a merge op at every phase 0 edge. The next sweep waits
  -- until the queue has drained, because the real gap is far longer than the
  -- pipeline.
  if phase != 0 | sweep = ENDED then
    if merge_in then
      return false;
    end;
  end;

  -- The bank issues one op per edge, so one new debit per edge from either
  -- port yields every issue sequence that two could.
  if in0 != IDLE & in1 != IDLE then
    return false;
  end;

  -- one debit per four cycles, one merge op per four cycles
  if spread then
    if merge_in != (phase = 0) then
      return false;
    end;
    if window_debit & (in0 != IDLE | in1 != IDLE) then
      return false;
    end;
    if !window_debit & phase = 3 & in0 = IDLE & in1 = IDLE then
      return false;
    end;
  end;

  -- a port holding a debit takes a new one only as it issues
  if in0 != IDLE & port[0].valid then
    if winner() != PORT0 then
      return false;
    end;
  end;
  if in1 != IDLE & port[1].valid then
    if winner() != PORT1 then
      return false;
    end;
  end;
  return true;
end;

-- RESET

ruleset spread_only: boolean do
startstate "reset"
begin
  spread := spread_only;
  sweep := spread_only ? RUNNING : WAITING;
  phase := 0;
  window_debit := false;
  step := 0;
  for p: port_t do
    undefine port[p];
    port[p].valid := false;
  end;
  undefine merge_queue;
  merge_queue.count := 0;
  clear_stage(issue);
  clear_stage(access);
  clear_stage(readout);
  clear_stage(result);
  for k: macro_t do
    undefine buffer[k];
    buffer[k].count := 0;
    buffer[k].reserved := 0;
    for r: row_t do
      buffer[k].held[r] := false;
      macro[k][r] := 0;
    end;
  end;
end;
end;

-- CLOCK EDGE

ruleset in0: input_t; in1: input_t; merge_in: boolean do
rule "clock edge"
  allowed(in0, in1, merge_in)
==>
var
  next_issue: stage_t;
  next_access: stage_t;
  next_readout: stage_t;
  next_result: stage_t;
  updated: boolean;
  updated_meter: meter_t;
  source: age_t;
  read_macro: boolean;
  k: macro_t;
  r: row_t;
  found: boolean;
  issued_port: array [port_t] of boolean;
  issued_merge: boolean;
  chosen: source_t;
  swap: port_head_t;
begin
  chosen := winner();
  issued_port[0] := chosen = PORT0;
  issued_port[1] := chosen = PORT1;
  issued_merge := chosen = MERGE;

  -- macro access and buffer search
  next_readout := access;
  if access.valid then
    k := macro_of(access.meter);
    r := row_of(access.meter);
    next_readout.copy := macro[k][r];
    if buffer[k].held[r] then
      next_readout.copy := buffer[k].copy[r];
    end;
    if SEARCH_RESULT & same_meter(result, access.meter) then
      next_readout.copy := result.copy;
    end;
  end;

  -- update stage
  updated := false;
  clear_stage(next_result);
  if readout.valid then
    source := readout.copy;
    if same_meter(result, readout.meter) then
      source := result.copy;
    end;
    assert source = 0 "lost update";
    assert readout.ahead = 0 "update out of issue order";
    updated := true;
    updated_meter := readout.meter;
    next_result.valid := true;
    next_result.meter := readout.meter;
    next_result.copy := 0;
  end;

  -- write buffer drain
  for j: macro_t do
    read_macro := access.valid & macro_of(access.meter) = j;
    found := false;
    for i: row_t do
      -- Skip the row that the result register writes at this edge, because
      -- a merge into a draining entry would be lost.
      if !read_macro & !found & buffer[j].held[i]
         & !(result.valid & macro_of(result.meter) = j & row_of(result.meter) = i) then
        found := true;
        macro[j][i] := buffer[j].copy[i];
        buffer[j].held[i] := false;
        undefine buffer[j].copy[i];
        buffer[j].count := buffer[j].count - 1;
      end;
    end;
  end;

  -- write buffer fill
  if result.valid then
    k := macro_of(result.meter);
    r := row_of(result.meter);
    if !buffer[k].held[r] then
      assert buffer[k].count < BUFFER_DEPTH "write buffer overflow";
      buffer[k].held[r] := true;
      buffer[k].count := buffer[k].count + 1;
    end;
    buffer[k].copy[r] := result.copy;
    assert buffer[k].reserved > 0 "write without reservation";
    buffer[k].reserved := buffer[k].reserved - 1;
  end;

  -- issue
  next_access := issue;
  clear_stage(next_issue);

  if issued_merge then
    assert merge_wait(merge_queue.entry[0]) + 4 <= MERGE_LIMIT "merge op late";
    next_issue.valid := true;
    next_issue.meter := merge_queue.entry[0].meter;
    pop_merge(merge_queue);
  end;
  for p: port_t do
    if issued_port[p] then
      next_issue.valid := true;
      next_issue.meter := port[p].meter;
      undefine port[p];
      port[p].valid := false;
    end;
  end;
  if next_issue.valid then
    next_issue.ahead := 0;
    if same_meter(issue, next_issue.meter) then
      next_issue.ahead := next_issue.ahead + 1;
    end;
    if same_meter(access, next_issue.meter) then
      next_issue.ahead := next_issue.ahead + 1;
    end;
    k := macro_of(next_issue.meter);
    buffer[k].reserved := buffer[k].reserved + 1;
  end;

  -- spread traffic must never wait
  for p: port_t do
    if spread & port[p].valid & !issued_port[p] then
      error "spread debit held";
    end;
  end;

  -- order tags
  if updated then
    if same_meter(next_access, updated_meter) then
      next_access.ahead := next_access.ahead - 1;
    end;
    if same_meter(next_readout, updated_meter) then
      next_readout.ahead := next_readout.ahead - 1;
    end;
  end;

  -- port accept
  if in0 != IDLE then
    assert !port[0].valid "port overrun";
    port[0].valid := true;
    port[0].meter := in0;
  end;
  if in1 != IDLE then
    assert !port[1].valid "port overrun";
    port[1].valid := true;
    port[1].meter := in1;
  end;

  -- merge queue
  for i := 0 to MERGE_QUEUE_DEPTH - 1 do
    if i < merge_queue.count then
      assert merge_wait(merge_queue.entry[i]) + 5 <= MERGE_LIMIT "merge op late";
      if phase = 0 then
        merge_queue.entry[i].laps := merge_queue.entry[i].laps + 1;
      end;
    end;
  end;
  if merge_in then
    assert merge_queue.count < MERGE_QUEUE_DEPTH "merge queue overflow";
    merge_queue.entry[merge_queue.count].meter := step;
    merge_queue.entry[merge_queue.count].laps := 0;
    merge_queue.count := merge_queue.count + 1;
    step := (step + 1) % METERS;
  end;

  -- copies of the updated meter fall one update behind
  if updated then
    k := macro_of(updated_meter);
    r := row_of(updated_meter);
    macro[k][r] := older(macro[k][r]);
    if buffer[k].held[r] then
      buffer[k].copy[r] := older(buffer[k].copy[r]);
    end;
    if same_meter(next_readout, updated_meter) then
      next_readout.copy := older(next_readout.copy);
    end;
  end;

  -- A macro row shadowed by a buffer entry is never read before the drain
  -- overwrites it, so drop its age.
  for j: macro_t do
    for i: row_t do
      if buffer[j].held[i] then
        macro[j][i] := STALE;
      end;
    end;
  end;

  -- A readout copy shadowed by the bypass is never used, so drop it.
  if next_readout.valid & same_meter(next_result, next_readout.meter) then
    next_readout.copy := STALE;
  end;

  issue := next_issue;
  access := next_access;
  readout := next_readout;
  result := next_result;

  -- Keep the ports sorted by meter to fold mirror states. On a conflict the
  -- lower meter therefore wins, which serves these checks as well as any
  -- other arbiter.
  if port[0].valid & (!port[1].valid | port[1].valid & port[0].meter > port[1].meter) then
    swap := port[0];
    port[0] := port[1];
    port[1] := swap;
  end;

  -- spread window
  if phase = 3 then
    window_debit := false;
  elsif spread & (in0 != IDLE | in1 != IDLE) then
    window_debit := true;
  end;
  -- The phase is held at 0 between sweeps, so a sweep may start at any edge.
  if sweep = WAITING & merge_in then
    sweep := RUNNING;
  elsif phase = 0 & sweep = RUNNING & !merge_in then
    sweep := ENDED;
  elsif sweep = ENDED & merge_queue.count = 0 then
    sweep := WAITING;
    step := 0;
  end;
  if sweep = WAITING then
    phase := 0;
  else
    phase := (phase + 1) % 4;
  end;
end;
end;

-- INVARIANTS

invariant "reservations match ops in flight"
  forall k: macro_t do
    buffer[k].reserved =
      (issue.valid & macro_of(issue.meter) = k ? 1 : 0)
    + (access.valid & macro_of(access.meter) = k ? 1 : 0)
    + (readout.valid & macro_of(readout.meter) = k ? 1 : 0)
    + (result.valid & macro_of(result.meter) = k ? 1 : 0)
  end;

invariant "write buffer within depth"
  forall k: macro_t do
    buffer[k].count + buffer[k].reserved <= BUFFER_DEPTH
  end;

invariant "buffer count matches rows held"
  forall k: macro_t do
    buffer[k].count = (buffer[k].held[0] ? 1 : 0) + (buffer[k].held[1] ? 1 : 0)
  end;
