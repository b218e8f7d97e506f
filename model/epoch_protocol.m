-- SIZES AND TIMES

const
  DIES: 3;
  ROWS: 2;                    -- rows per frame and per delta buffer
  EPOCH_MAX: 4;               -- epochs above this end the path
  -- Times are in ticks of one merge step (4 core cycles, two flits).
  EPOCH_LENGTH: 3;            -- from one start to the next on the own timer
  LISTEN_TIME: 4;             -- epoch length plus the skew margin
  LINK_DELAY: 1;              -- largest extra link latency
  CHANNEL_DEPTH: 6;           -- messages on the wire of one link
  FIFO_DEPTH: 4;              -- flits in one RX FIFO, the bound and one spare
  FIFO_BOUND: 3;              -- flits, one row and the CRC
  STALL_LIMIT: 8;             -- longest time without starting a sweep
  MISS_LIMIT: 4;              -- sweeps in a row that may miss a peer frame
  FAULTS: 1;                  -- lost or corrupted messages and die resets
  CONTROL_CHANGES: 1;         -- link or frame enable writes

  -- Setting this false stops the listen time-out in a LISTEN entered after a
  -- resync, which is how the start rule was first read.
  RESYNC_LISTEN_TIMEOUT: true;

type
  die_t: 0..DIES-1;
  epoch_t: 0..EPOCH_MAX+1;
  row_t: 0..ROWS-1;
  mode_t: enum { LISTEN, IDLE, SWEEP };
  control_t: enum { DOWN, TRAINING, FRAMES };
  kind_t: enum { HEADER, ROW, CRC, GAP };
  framer_t: enum { HUNT, TAKING };

  message_t: record
    kind: kind_t;
    epoch: epoch_t;
    row: row_t;               -- ROW only
    corrupt: boolean;
    generation: 0..1;         -- sender's resets, to tell two frames of one epoch apart
    age: 0..LINK_DELAY;       -- on the wire only
    mark: boolean;            -- words were dropped ahead of this one
  end;

  -- A slot is cleared when the local sweep reads it.
  slot_t: record
    written: boolean;
    epoch: epoch_t;
    generation: 0..1;
    corrupt: boolean;
  end;

  link_t: record
    latency: 0..LINK_DELAY;
    wire_count: 0..CHANNEL_DEPTH;
    wire: array [0..CHANNEL_DEPTH-1] of message_t;
    fifo_count: 0..FIFO_DEPTH;
    fifo: array [0..FIFO_DEPTH-1] of message_t;
    overflow: boolean;
    framer: framer_t;
    gap_seen: boolean;        -- last word taken in HUNT had a valid bit low
    frame_epoch: epoch_t;
    next_row: 0..ROWS;        -- ROWS means the CRC is next
    bad: boolean;
    slot: array [row_t] of slot_t;
    sending: boolean;         -- TX frame of the sender's current sweep
  end;

  die_state_t: record
    mode: mode_t;
    started: boolean;
    epoch: epoch_t;
    timed: boolean;           -- LISTEN with the time-out running
    timer: 0..LISTEN_TIME;
    step: 0..ROWS;
    resync: boolean;
    pending: boolean;
    pending_epoch: epoch_t;
    generation: 0..1;
    apply: array [die_t] of boolean;
    apply_generation: array [die_t] of 0..1;
    good: array [die_t] of boolean;
    good_epoch: array [die_t] of epoch_t;
    good_generation: array [die_t] of 0..1;
    stall: 0..STALL_LIMIT;
    missed: 0..MISS_LIMIT;    -- sweeps in a row without every enabled peer
  end;

-- STATE

var
  die: array [die_t] of die_state_t;
  link: array [die_t] of array [die_t] of link_t;       -- link[sender][receiver]
  control: array [die_t] of array [die_t] of control_t; -- control[die][peer]
  faults_left: 0..FAULTS;
  changes_left: 0..CONTROL_CHANGES;
  delay: array [die_t] of 0..1;                         -- reset release skew

-- COMMON PROCEDURES

function flits(m: message_t): 0..2;
begin
  return m.kind = ROW ? 2 : 1;
end;

function fifo_flits(s: die_t; d: die_t): 0..2*FIFO_DEPTH;
var
  total: 0..2*FIFO_DEPTH;
begin
  total := 0;
  for i := 0 to FIFO_DEPTH - 1 do
    if i < link[s][d].fifo_count then
      total := total + flits(link[s][d].fifo[i]);
    end;
  end;
  return total;
end;

procedure clear_message(var m: message_t);
begin
  undefine m;
end;

procedure send(s: die_t; d: die_t; kind: kind_t; epoch: epoch_t; row: row_t);
var
  n: 0..CHANNEL_DEPTH;
begin
  n := link[s][d].wire_count;
  assert n < CHANNEL_DEPTH "wire overflow";
  undefine link[s][d].wire[n];
  link[s][d].wire[n].kind := kind;
  if kind != GAP then
    link[s][d].wire[n].epoch := epoch;
  end;
  if kind = ROW then
    link[s][d].wire[n].row := row;
  end;
  link[s][d].wire[n].corrupt := false;
  link[s][d].wire[n].generation := die[s].generation;
  link[s][d].wire[n].age := 0;
  link[s][d].wire[n].mark := false;
  link[s][d].wire_count := n + 1;
end;

procedure pop_wire(s: die_t; d: die_t);
begin
  for i := 0 to CHANNEL_DEPTH - 2 do
    if i + 1 < link[s][d].wire_count then
      link[s][d].wire[i] := link[s][d].wire[i + 1];
    end;
  end;
  link[s][d].wire_count := link[s][d].wire_count - 1;
  clear_message(link[s][d].wire[link[s][d].wire_count]);
end;

procedure pop_fifo(s: die_t; d: die_t);
begin
  for i := 0 to FIFO_DEPTH - 2 do
    if i + 1 < link[s][d].fifo_count then
      link[s][d].fifo[i] := link[s][d].fifo[i + 1];
    end;
  end;
  link[s][d].fifo_count := link[s][d].fifo_count - 1;
  clear_message(link[s][d].fifo[link[s][d].fifo_count]);
end;

procedure hunt(s: die_t; d: die_t);
begin
  link[s][d].framer := HUNT;
  undefine link[s][d].frame_epoch;
  undefine link[s][d].next_row;
  undefine link[s][d].bad;
end;

procedure reset_receiver(s: die_t; d: die_t);
begin
  for i := 0 to FIFO_DEPTH - 1 do
    clear_message(link[s][d].fifo[i]);
  end;
  link[s][d].fifo_count := 0;
  link[s][d].overflow := false;
  hunt(s, d);
  link[s][d].gap_seen := false;
end;

procedure clear_misses();
begin
  for d: die_t do
    die[d].missed := 0;
  end;
end;

function good_path(): boolean;
begin
  return faults_left = FAULTS & changes_left = CONTROL_CHANGES;
end;

-- One tick of extra link latency takes the whole margin between the sweep and
-- the epoch. A peer is held to the follow check only when neither its frames
-- nor the headers it follows are delayed.
function follow_checked(s: die_t; d: die_t): boolean;
begin
  if control[d][s] != FRAMES | control[s][d] != FRAMES | link[s][d].latency > 0 then
    return false;
  end;
  for t: die_t do
    if t != s & link[t][s].latency > 0 then
      return false;
    end;
  end;
  return true;
end;

procedure clear_slot(var slot: slot_t);
begin
  undefine slot;
  slot.written := false;
end;

-- START RULE

procedure header_seen(d: die_t; e: epoch_t);
begin
  if die[d].pending then
    if e > die[d].pending_epoch then
      die[d].resync := true;
    end;
  elsif die[d].mode = SWEEP then
    if e > die[d].epoch then
      die[d].resync := true;
    end;
  elsif !die[d].started | e > die[d].epoch then
    die[d].pending := true;
    die[d].pending_epoch := e;
  end;
end;

procedure start_sweep(d: die_t; k: epoch_t);
var
  complete: boolean;
begin
  die[d].mode := SWEEP;
  die[d].started := true;
  die[d].epoch := k;
  die[d].timed := false;
  die[d].timer := 0;
  die[d].step := 0;
  die[d].pending := false;
  undefine die[d].pending_epoch;
  die[d].stall := 0;
  complete := true;
  for s: die_t do
    if s != d then
      die[d].apply[s] := die[d].good[s] & k > 0;
      if die[d].apply[s] then
        die[d].apply[s] := die[d].good_epoch[s] = k - 1;
      end;
      undefine die[d].apply_generation[s];
      if die[d].apply[s] then
        die[d].apply_generation[s] := die[d].good_generation[s];
      end;
      die[d].good[s] := false;
      undefine die[d].good_epoch[s];
      undefine die[d].good_generation[s];
      if follow_checked(s, d) & !die[d].apply[s] then
        complete := false;
      end;

      -- a frame older than the new sweep is lost
      if link[s][d].framer = TAKING then
        if link[s][d].frame_epoch < k then
          hunt(s, d);
          link[s][d].gap_seen := false;
        end;
      end;

      link[d][s].sending := control[d][s] = FRAMES;
    end;
  end;

  -- follow check
  if complete then
    die[d].missed := 0;
  else
    assert die[d].missed < MISS_LIMIT "die misses the frames of an enabled peer";
    die[d].missed := die[d].missed + 1;
  end;
end;

-- RX FRAMER

function may_write(s: die_t; d: die_t; r: row_t): boolean;
var
  j: epoch_t;
begin
  j := link[s][d].frame_epoch;
  if !die[d].started then
    return false;
  end;
  if die[d].epoch > j then
    return true;
  end;
  if die[d].epoch < j then
    return false;
  end;
  return die[d].mode != SWEEP | die[d].step > r;
end;

-- Take one word off the FIFO if the framer can, and say whether it did.
function framer_step(s: die_t; d: die_t): boolean;
var
  m: message_t;
begin
  if link[s][d].fifo_count = 0 then
    return false;
  end;
  m := link[s][d].fifo[0];

  -- A header counts only right after a word with a valid bit low, which the
  -- sender puts before every header.
  if link[s][d].framer = HUNT then
    if m.kind = HEADER & !m.corrupt & link[s][d].gap_seen then
      header_seen(d, m.epoch);
      if !(die[d].started & m.epoch < die[d].epoch) then
        link[s][d].framer := TAKING;
        link[s][d].frame_epoch := m.epoch;
        link[s][d].next_row := 0;
        link[s][d].bad := false;
      end;
    end;
    link[s][d].gap_seen := m.kind = GAP;
    pop_fifo(s, d);
    return true;
  end;

  -- The word that ends a frame is used up, even when it is a header.
  if m.kind = GAP | m.mark then
    hunt(s, d);
    link[s][d].gap_seen := m.kind = GAP;
    pop_fifo(s, d);
    return true;
  end;

  if link[s][d].next_row < ROWS then
    if m.kind != ROW then
      error "unexpected message inside a frame";
    end;
    if m.epoch != link[s][d].frame_epoch | m.row != link[s][d].next_row then
      error "row out of order";
    end;
    if !may_write(s, d, m.row) then
      return false;
    end;
    -- ownership
    if link[s][d].slot[m.row].written & die[d].good[s] then
      assert !(die[d].good_epoch[s] = link[s][d].slot[m.row].epoch
               & die[d].good_generation[s] = link[s][d].slot[m.row].generation)
             "row of a good frame overwritten before the local sweep read it";
    end;
    link[s][d].slot[m.row].written := true;
    link[s][d].slot[m.row].epoch := m.epoch;
    link[s][d].slot[m.row].generation := m.generation;
    link[s][d].slot[m.row].corrupt := m.corrupt;
    link[s][d].bad := link[s][d].bad | m.corrupt;
    link[s][d].next_row := link[s][d].next_row + 1;
    pop_fifo(s, d);
    return true;
  end;

  if m.kind != CRC | m.epoch != link[s][d].frame_epoch then
    error "unexpected message at the end of a frame";
  end;
  if !link[s][d].bad & !m.corrupt then
    die[d].good[s] := true;
    die[d].good_epoch[s] := link[s][d].frame_epoch;
    die[d].good_generation[s] := m.generation;
  end;
  hunt(s, d);
  link[s][d].gap_seen := false;
  pop_fifo(s, d);
  return true;
end;

procedure run_framer(s: die_t; d: die_t);
begin
  while framer_step(s, d) do
  end;
end;

-- The FIFO is counted in flits. A row that does not fit is dropped whole.
procedure receive(s: die_t; d: die_t; m: message_t);
var
  total: 0..3*FIFO_DEPTH;
begin
  total := fifo_flits(s, d) + flits(m);
  if good_path() then
    assert total <= FIFO_BOUND "RX FIFO above its bound on a good link";
  end;
  if total > FIFO_DEPTH then
    link[s][d].overflow := true;
  else
    link[s][d].fifo[link[s][d].fifo_count] := m;
    undefine link[s][d].fifo[link[s][d].fifo_count].age;
    link[s][d].fifo[link[s][d].fifo_count].mark := link[s][d].overflow;
    link[s][d].overflow := false;
    link[s][d].fifo_count := link[s][d].fifo_count + 1;
  end;
  run_framer(s, d);
end;

procedure run_framers();
var
  moved: boolean;
begin
  moved := true;
  while moved do
    moved := false;
    for s: die_t do
      for d: die_t do
        if s != d then
          if framer_step(s, d) then
            moved := true;
          end;
        end;
      end;
    end;
  end;
end;

-- EPOCH NUMBERS
-- Only order and the k-1 match matter, so all epoch numbers are moved down
-- together whenever none is 0. A die that has not started blocks the shift,
-- because its first own-timer epoch is 0.

function lowest_epoch_used(): boolean;
begin
  for d: die_t do
    if !die[d].started then
      return true;
    end;
    if die[d].epoch = 0 then
      return true;
    end;
    if die[d].pending then
      if die[d].pending_epoch = 0 then
        return true;
      end;
    end;
    for s: die_t do
      if s != d then
        if die[d].good[s] then
          if die[d].good_epoch[s] = 0 then
            return true;
          end;
        end;
        if link[s][d].framer = TAKING then
          if link[s][d].frame_epoch = 0 then
            return true;
          end;
        end;
        for r: row_t do
          if link[s][d].slot[r].written then
            if link[s][d].slot[r].epoch = 0 then
              return true;
            end;
          end;
        end;
        for i := 0 to CHANNEL_DEPTH - 1 do
          if i < link[s][d].wire_count & link[s][d].wire[i].kind != GAP then
            if link[s][d].wire[i].epoch = 0 then
              return true;
            end;
          end;
        end;
        for i := 0 to FIFO_DEPTH - 1 do
          if i < link[s][d].fifo_count & link[s][d].fifo[i].kind != GAP then
            if link[s][d].fifo[i].epoch = 0 then
              return true;
            end;
          end;
        end;
      end;
    end;
  end;
  return false;
end;

procedure shift_epochs();
begin
  for d: die_t do
    die[d].epoch := die[d].epoch - 1;
    if die[d].pending then
      die[d].pending_epoch := die[d].pending_epoch - 1;
    end;
    for s: die_t do
      if s != d then
        if die[d].good[s] then
          die[d].good_epoch[s] := die[d].good_epoch[s] - 1;
        end;
        if link[s][d].framer = TAKING then
          link[s][d].frame_epoch := link[s][d].frame_epoch - 1;
        end;
        for r: row_t do
          if link[s][d].slot[r].written then
            link[s][d].slot[r].epoch := link[s][d].slot[r].epoch - 1;
          end;
        end;
        for i := 0 to CHANNEL_DEPTH - 1 do
          if i < link[s][d].wire_count & link[s][d].wire[i].kind != GAP then
            link[s][d].wire[i].epoch := link[s][d].wire[i].epoch - 1;
          end;
        end;
        for i := 0 to FIFO_DEPTH - 1 do
          if i < link[s][d].fifo_count & link[s][d].fifo[i].kind != GAP then
            link[s][d].fifo[i].epoch := link[s][d].fifo[i].epoch - 1;
          end;
        end;
      end;
    end;
  end;
end;

-- RESET

procedure reset_die(d: die_t);
begin
  die[d].mode := LISTEN;
  die[d].started := false;
  undefine die[d].epoch;
  die[d].timed := true;
  die[d].timer := 0;
  undefine die[d].step;
  die[d].resync := false;
  die[d].pending := false;
  undefine die[d].pending_epoch;
  die[d].stall := 0;
  die[d].missed := 0;
  for s: die_t do
    die[d].apply[s] := false;
    undefine die[d].apply_generation[s];
    die[d].good[s] := false;
    undefine die[d].good_epoch[s];
    undefine die[d].good_generation[s];
  end;
end;

ruleset latency01: 0..1; latency02: 0..1; latency12: 0..1;
        skew0: 0..1; skew1: 0..1; skew2: 0..1 do
startstate "common power-on"
begin
  faults_left := FAULTS;
  changes_left := CONTROL_CHANGES;
  delay[0] := skew0;
  delay[1] := skew1;
  delay[2] := skew2;
  for d: die_t do
    reset_die(d);
    die[d].generation := 0;
    for s: die_t do
      undefine link[s][d];
      undefine control[d][s];
      if s != d then
        control[d][s] := FRAMES;
        link[s][d].wire_count := 0;
        reset_receiver(s, d);
        for r: row_t do
          clear_slot(link[s][d].slot[r]);
        end;
        link[s][d].sending := false;
      end;
    end;
  end;
  link[0][1].latency := latency01;
  link[1][0].latency := latency01;
  link[0][2].latency := latency02;
  link[2][0].latency := latency02;
  link[1][2].latency := latency12;
  link[2][1].latency := latency12;
end;
end;

-- TICK

rule "tick"
  true
==>
var
  k: epoch_t;
begin
  -- wire delivery, after the link latency
  for s: die_t do
    for d: die_t do
      if s != d then
        while link[s][d].wire_count > 0 & link[s][d].wire[0].age = link[s][d].latency do
          if control[d][s] = FRAMES & delay[d] = 0 then
            receive(s, d, link[s][d].wire[0]);
          end;
          pop_wire(s, d);
        end;
        for i := 0 to CHANNEL_DEPTH - 1 do
          if i < link[s][d].wire_count then
            link[s][d].wire[i].age := link[s][d].wire[i].age + 1;
          end;
        end;
      end;
    end;
  end;

  -- epoch sequencers
  for d: die_t do
    if delay[d] = 1 then
      delay[d] := 0;
    else
      if die[d].pending then
        start_sweep(d, die[d].pending_epoch);
      elsif die[d].mode = IDLE & die[d].timer >= EPOCH_LENGTH then
        start_sweep(d, die[d].epoch + 1);
      elsif die[d].mode = LISTEN & die[d].timed & die[d].timer >= LISTEN_TIME then
        k := die[d].started ? die[d].epoch + 1 : 0;
        start_sweep(d, k);
      elsif die[d].mode != SWEEP then
        if die[d].mode = IDLE | die[d].timed then
          die[d].timer := die[d].timer + 1;
        end;
        assert die[d].stall < STALL_LIMIT "die stopped starting sweeps";
        die[d].stall := die[d].stall + 1;
      end;

      -- sweep step
      if die[d].mode = SWEEP then
        for s: die_t do
          if s != d then
            if die[d].apply[s] then
              assert link[s][d].slot[die[d].step].written
                     & link[s][d].slot[die[d].step].epoch = die[d].epoch - 1
                     & link[s][d].slot[die[d].step].generation = die[d].apply_generation[s]
                     & !link[s][d].slot[die[d].step].corrupt
                     "applied row is not the sender's frame of the previous epoch";
            end;
            clear_slot(link[s][d].slot[die[d].step]);

            if link[d][s].sending then
              if die[d].step = 0 then
                send(d, s, GAP, 0, 0);
                send(d, s, HEADER, die[d].epoch, 0);
              end;
              send(d, s, ROW, die[d].epoch, die[d].step);
              if die[d].step = ROWS - 1 then
                send(d, s, CRC, die[d].epoch, 0);
                link[d][s].sending := false;
              end;
            end;
          end;
        end;
        die[d].timer := die[d].timer + 1;
        die[d].step := die[d].step + 1;
        if die[d].step = ROWS then
          undefine die[d].step;
          if die[d].resync then
            die[d].mode := LISTEN;
            die[d].resync := false;
            die[d].timed := RESYNC_LISTEN_TIMEOUT;
            if RESYNC_LISTEN_TIMEOUT then
              die[d].timer := 0;
            else
              undefine die[d].timer;
            end;
          else
            die[d].mode := IDLE;
          end;
        end;
      end;
    end;
  end;

  run_framers();

  while !lowest_epoch_used() do
    shift_epochs();
  end;
end;

-- FAULTS

ruleset s: die_t; d: die_t; i: 0..CHANNEL_DEPTH-1 do
  rule "lose a word on the wire"
    s != d & faults_left > 0 & i < link[s][d].wire_count
  ==>
  begin
    faults_left := faults_left - 1;
    clear_misses();
    link[s][d].wire[i].kind := GAP;
    undefine link[s][d].wire[i].epoch;
    undefine link[s][d].wire[i].row;
  end;

  rule "corrupt a word on the wire"
    s != d & faults_left > 0 & i < link[s][d].wire_count
    & link[s][d].wire[i].kind != GAP
  ==>
  begin
    faults_left := faults_left - 1;
    clear_misses();
    link[s][d].wire[i].corrupt := true;
  end;
end;

-- The partition controls are left as they were, as software writes them
-- again well inside the listen time.
ruleset d: die_t do
  rule "reset one die"
    faults_left > 0
  ==>
  begin
    faults_left := faults_left - 1;
    clear_misses();
    reset_die(d);
    die[d].generation := 1 - die[d].generation;
    for s: die_t do
      if s != d then
        reset_receiver(s, d);
        while link[s][d].wire_count > 0 do
          pop_wire(s, d);
        end;
        for r: row_t do
          clear_slot(link[s][d].slot[r]);
        end;
        if link[d][s].sending then
          send(d, s, GAP, 0, 0);
          link[d][s].sending := false;
        end;
      end;
    end;
  end;
end;

ruleset d: die_t; s: die_t; value: control_t do
  rule "write link control"
    s != d & changes_left > 0 & control[d][s] != value
  ==>
  begin
    changes_left := changes_left - 1;
    clear_misses();
    control[d][s] := value;
    if value != FRAMES then
      reset_receiver(s, d);
    end;
    if value = DOWN & link[d][s].sending then
      send(d, s, GAP, die[d].epoch, 0);
      link[d][s].sending := false;
    end;
  end;
end;

-- BOUND

assume "epochs within the model's range"
  forall d: die_t do !die[d].started | die[d].epoch <= EPOCH_MAX end;
