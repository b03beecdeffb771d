-- Send path of one slice: scheduler accounting, pipeline, send buffer and link

const
  DESTS: 2;
  LANES: 2;
  BANK_LINES: 2;
  BATCHES: 3;
  RUN_MAX: 4;
  RUNS_PER_DEST: 1;
  CREDITS: 2;
  SLOTS: 4;
  POSITIONS: 20;

type
  dest_t: 0..DESTS-1;
  lanes_t: 0..LANES;
  fill_t: 0..LANES-1;
  pos_t: 0..POSITIONS;
  batch_t: 0..BATCHES;
  bank_id: 0..1;
  line_count: 0..BANK_LINES;
  credit_t: 0..CREDITS;
  slot_count: 0..SLOTS;
  slot_t: 0..SLOTS-1;
  line_index: 0..BANK_LINES-1;

  kind_t: enum { RUN_LINE, TAIL, MARKER };
  bank_state_t: enum { FREE, OPEN, CLOSED };
  phase_t: enum { START, RUNS, TAIL_CHECK, MARK };

  item_t: record
    kind: kind_t;
    dest: dest_t;
    lanes: lanes_t;
  end;

  -- The position is a checker field, kept relative to the next index that
  -- the NIC expects for the destination.
  line_t: record
    dest: dest_t;
    lanes: lanes_t;
    pos: pos_t;
  end;

  bank_t: record
    state: bank_state_t;
    count: line_count;
    sent: line_count;
    by_marker: boolean;
    dest_lines: array [dest_t] of line_count;
    last_lanes: array [dest_t] of lanes_t;
    lines: array [line_index] of line_t;
  end;

var
  in_reset: boolean;
  resets_left: 0..1;

  -- scheduler
  sched_phase: phase_t;
  sched_batch: batch_t;
  sched_dest: dest_t;
  sched_runs: 0..RUNS_PER_DEST;
  sched_flush: boolean;
  sched_fill: array [dest_t] of fill_t;
  open_lines: line_count;
  other_free: boolean;
  issued: array [dest_t] of pos_t;

  -- Issue to bank write. The queue may advance at any time, which covers
  -- the fixed latency. Issue waits while it is full, which the real
  -- pipeline never needs.
  pipe: array [slot_t] of item_t;
  pipe_count: slot_count;

  -- slice
  merge_fill: array [dest_t] of fill_t;
  written: array [dest_t] of pos_t;
  bank: array [bank_id] of bank_t;
  write_bank: bank_id;
  drain_bank: bank_id;
  free_pulses: 0..2;
  link_ready: boolean;
  link_credits: credit_t;

  -- NIC
  nic_granted: credit_t;
  nic_held: credit_t;

-- Helpers

function lines_for_run(fill: fill_t; count: 1..RUN_MAX): 0..BANK_LINES;
begin
  return (fill + count) / LANES;
end;

function fits(lines: 0..BANK_LINES): boolean;
var space: 0..2*BANK_LINES;
begin
  space := BANK_LINES - open_lines;
  if other_free then
    space := space + BANK_LINES;
  endif;
  return lines <= space;
end;

procedure clear_bank(b: bank_id);
begin
  bank[b].state := FREE;
  bank[b].count := 0;
  bank[b].sent := 0;
  bank[b].by_marker := false;
  for d: dest_t do
    bank[b].dest_lines[d] := 0;
    bank[b].last_lanes[d] := 0;
  endfor;
  undefine bank[b].lines;
end;

-- Scheduler accounting

procedure close_open_mirror();
begin
  if other_free then
    other_free := false;
    open_lines := 0;
  else
    open_lines := BANK_LINES;
  endif;
end;

-- A full open bank with the other bank still closed stays at BANK_LINES,
-- which leaves no space until the next bc_bank_free.
procedure account(lines: 0..BANK_LINES);
var total: 0..2*BANK_LINES;
begin
  total := open_lines + lines;
  if total < BANK_LINES then
    open_lines := total;
  elsif other_free then
    other_free := false;
    open_lines := total - BANK_LINES;
  else
    assert total = BANK_LINES "accounting past a closed bank";
    open_lines := BANK_LINES;
  endif;
end;

procedure push_item(kind: kind_t; dest: dest_t; lanes: lanes_t);
begin
  assert pipe_count < SLOTS "pipeline overrun";
  pipe[pipe_count].kind := kind;
  pipe[pipe_count].dest := dest;
  pipe[pipe_count].lanes := lanes;
  pipe_count := pipe_count + 1;
end;

procedure next_dest();
begin
  sched_runs := 0;
  if sched_dest = DESTS-1 then
    sched_phase := MARK;
  else
    sched_dest := sched_dest + 1;
    sched_phase := RUNS;
  endif;
end;

-- Slice bank control

procedure close_bank(b: bank_id; marker: boolean);
begin
  bank[b].state := CLOSED;
  bank[b].by_marker := marker;
  write_bank := 1 - b;
  if bank[1-b].state = FREE then
    bank[1-b].state := OPEN;
  endif;
end;

procedure write_line(d: dest_t; lanes: lanes_t);
var b: bank_id;
var n: line_count;
begin
  b := write_bank;
  if bank[b].state != OPEN then
    error "line written into a closed or undrained bank";
  endif;
  n := bank[b].count;
  bank[b].lines[n].dest := d;
  bank[b].lines[n].lanes := lanes;
  bank[b].lines[n].pos := written[d];
  bank[b].dest_lines[d] := bank[b].dest_lines[d] + 1;
  bank[b].last_lanes[d] := lanes;
  bank[b].count := n + 1;
  written[d] := written[d] + lanes;
  if n + 1 = BANK_LINES then
    close_bank(b, false);
  endif;
end;

-- Send link: destination and lanes from the per-destination counts only
function link_dest(b: bank_id; k: line_index): dest_t;
var below: 0..BANK_LINES;
begin
  below := 0;
  for d: dest_t do
    below := below + bank[b].dest_lines[d];
    if k < below then
      return d;
    endif;
  endfor;
  error "line index past the bank contents";
  return 0;
end;

function link_lanes(b: bank_id; k: line_index): lanes_t;
var below: 0..BANK_LINES;
begin
  below := 0;
  for d: dest_t do
    below := below + bank[b].dest_lines[d];
    if k < below then
      if k = below - 1 then
        return bank[b].last_lanes[d];
      else
        return LANES;
      endif;
    endif;
  endfor;
  error "line index past the bank contents";
  return 0;
end;

-- Checker sums

function pipe_lanes(d: dest_t): pos_t;
var sum: pos_t;
begin
  sum := 0;
  for i: slot_t do
    if i < pipe_count then
      if pipe[i].kind = RUN_LINE & pipe[i].dest = d then
        sum := sum + pipe[i].lanes;
      endif;
    endif;
  endfor;
  return sum;
end;

function bank_lanes(d: dest_t): pos_t;
var sum: pos_t;
begin
  sum := 0;
  for b: bank_id do
    for k: line_index do
      if bank[b].state != FREE & k >= bank[b].sent & k < bank[b].count then
        if bank[b].lines[k].dest = d then
          sum := sum + bank[b].lines[k].lanes;
        endif;
      endif;
    endfor;
  endfor;
  return sum;
end;

-- Positions move down by the lanes the NIC has taken, which keeps
-- histories that differ only in length from becoming separate states.
procedure consume(d: dest_t; lanes: lanes_t);
begin
  issued[d] := issued[d] - lanes;
  written[d] := written[d] - lanes;
  for b: bank_id do
    for k: line_index do
      if bank[b].state != FREE & k >= bank[b].sent & k < bank[b].count then
        if bank[b].lines[k].dest = d then
          bank[b].lines[k].pos := bank[b].lines[k].pos - lanes;
        endif;
      endif;
    endfor;
  endfor;
end;

-- Reset

procedure reset_core();
begin
  in_reset := true;

  sched_phase := START;
  sched_batch := 0;
  sched_dest := 0;
  sched_runs := 0;
  sched_flush := false;
  open_lines := 0;
  other_free := true;
  for d: dest_t do
    sched_fill[d] := 0;
    issued[d] := 0;
    merge_fill[d] := 0;
    written[d] := 0;
  endfor;

  undefine pipe;
  pipe_count := 0;

  for b: bank_id do
    clear_bank(b);
  endfor;
  bank[0].state := OPEN;
  write_bank := 0;
  drain_bank := 0;
  free_pulses := 0;
  link_ready := false;
  link_credits := 0;

  -- the NIC sees ready fall and drops every credit it has granted
  nic_granted := 0;
end;

startstate "power on"
begin
  resets_left := 1;
  nic_held := 0;
  reset_core();
end;

rule "core reset"
  !in_reset & resets_left > 0
==>
begin
  resets_left := 0;
  reset_core();
end;

rule "reset release"
  in_reset
==>
begin
  in_reset := false;
  link_ready := true;
end;

-- NIC

rule "nic grants a credit"
  !in_reset & link_ready & nic_granted + nic_held < CREDITS
==>
begin
  if link_credits = CREDITS then
    error "credit past the link counter";
  endif;
  nic_granted := nic_granted + 1;
  link_credits := link_credits + 1;
end;

rule "nic forwards a line"
  nic_held > 0
==>
begin
  nic_held := nic_held - 1;
end;

-- Scheduler

ruleset flush: boolean do
  rule "batch start"
    !in_reset & sched_phase = START & sched_batch < BATCHES
  ==>
  begin
    sched_flush := flush;
    sched_dest := 0;
    sched_phase := RUNS;
  end;
end;

ruleset count: 1..RUN_MAX do
  rule "issue run"
    !in_reset & sched_phase = RUNS & sched_runs < RUNS_PER_DEST
    & fits(lines_for_run(sched_fill[sched_dest], count))
    & pipe_count + (count + LANES - 1) / LANES <= SLOTS
  ==>
  var d: dest_t;
  var left: 0..RUN_MAX;
  var lines: 0..BANK_LINES;
  begin
    d := sched_dest;
    lines := lines_for_run(sched_fill[d], count);
    cover "run ends exactly at a full bank"
      lines > 0 & open_lines + lines = BANK_LINES;
    cover "run spans both banks" open_lines + lines > BANK_LINES;
    account(lines);
    sched_fill[d] := (sched_fill[d] + count) % LANES;
    issued[d] := issued[d] + count;

    left := count;
    while left > 0 do
      if left >= LANES then
        push_item(RUN_LINE, d, LANES);
        left := left - LANES;
      else
        push_item(RUN_LINE, d, left);
        left := 0;
      endif;
    endwhile;

    sched_runs := sched_runs + 1;
  end;
end;

rule "no run for destination"
  !in_reset & sched_phase = RUNS
==>
begin
  if sched_flush then
    sched_phase := TAIL_CHECK;
  else
    next_dest();
  endif;
end;

rule "issue tail"
  !in_reset & sched_phase = TAIL_CHECK & sched_fill[sched_dest] != 0
  & fits(1) & pipe_count < SLOTS
==>
begin
  account(1);
  push_item(TAIL, sched_dest, 0);
  sched_fill[sched_dest] := 0;
  next_dest();
end;

rule "no tail"
  !in_reset & sched_phase = TAIL_CHECK & sched_fill[sched_dest] = 0
==>
begin
  next_dest();
end;

rule "issue marker"
  !in_reset & sched_phase = MARK & pipe_count < SLOTS
==>
begin
  push_item(MARKER, 0, 0);
  if open_lines > 0 & open_lines < BANK_LINES then
    close_open_mirror();
  endif;
  sched_batch := sched_batch + 1;
  sched_phase := START;
end;

rule "scheduler takes bc_bank_free"
  !in_reset & free_pulses > 0
==>
begin
  free_pulses := free_pulses - 1;
  if other_free then
    error "bc_bank_free with no closed bank";
  endif;
  other_free := true;
  if open_lines = BANK_LINES then
    other_free := false;
    open_lines := 0;
  endif;
end;

-- Pipeline end: merge and bank write

rule "pipeline writes"
  !in_reset & pipe_count > 0
==>
var item: item_t;
var d: dest_t;
var total: 0..2*LANES;
begin
  item := pipe[0];
  for i: slot_t do
    if i + 1 < pipe_count then
      pipe[i] := pipe[i+1];
    endif;
  endfor;
  undefine pipe[pipe_count - 1];
  pipe_count := pipe_count - 1;

  d := item.dest;
  switch item.kind
  case RUN_LINE:
    total := merge_fill[d] + item.lanes;
    if total >= LANES then
      write_line(d, LANES);
      merge_fill[d] := total - LANES;
    else
      merge_fill[d] := total;
    endif;

  case TAIL:
    if merge_fill[d] = 0 then
      error "tail for an empty partial line";
    endif;
    write_line(d, merge_fill[d]);
    merge_fill[d] := 0;

  case MARKER:
    cover "marker with both banks closed" bank[write_bank].state = CLOSED;
    cover "marker after a full bank"
      bank[write_bank].state = OPEN & bank[write_bank].count = 0
      & bank[1-write_bank].state = CLOSED & !bank[1-write_bank].by_marker;
    if bank[write_bank].state = OPEN & bank[write_bank].count > 0 then
      close_bank(write_bank, true);
    endif;
  endswitch;
end;

-- Send link

rule "link sends a line"
  !in_reset & link_ready & link_credits > 0
  & bank[drain_bank].state = CLOSED
  & bank[drain_bank].sent < bank[drain_bank].count
==>
var b: bank_id;
var k: line_index;
var d: dest_t;
var lanes: lanes_t;
var last: boolean;
var line: line_t;
begin
  b := drain_bank;
  k := bank[b].sent;
  d := link_dest(b, k);
  lanes := link_lanes(b, k);
  last := bank[b].by_marker & k + 1 = bank[b].count;
  line := bank[b].lines[k];
  link_credits := link_credits - 1;
  bank[b].sent := k + 1;
  undefine bank[b].lines[k];

  -- NIC receives
  if nic_granted = 0 then
    error "line without a credit";
  endif;
  nic_granted := nic_granted - 1;
  nic_held := nic_held + 1;

  assert d = line.dest "snd_dest differs from the line written";
  assert lanes = line.lanes "snd_lanes differs from the line written";
  assert line.pos = 0 "line lost, repeated or out of order";
  consume(d, lanes);

  cover "tail ahead of another destination"
    lanes < LANES & k + 1 < bank[b].count;
  cover "snd_last" last;
end;

rule "link frees the drained bank"
  !in_reset & bank[drain_bank].state = CLOSED
  & bank[drain_bank].sent = bank[drain_bank].count
==>
var b: bank_id;
begin
  b := drain_bank;
  clear_bank(b);
  if write_bank = b then
    bank[b].state := OPEN;
  endif;
  drain_bank := 1 - b;
  free_pulses := free_pulses + 1;
end;

-- Properties

invariant "no index lost or repeated"
  forall d: dest_t do
    issued[d] = bank_lanes(d) + merge_fill[d] + pipe_lanes(d)
  endforall;

invariant "closed bank holds lines"
  forall b: bank_id do
    bank[b].state = CLOSED -> bank[b].count > 0
  endforall;

invariant "accounting agrees with the slice when idle"
  pipe_count = 0 & free_pulses = 0
  ->
  (forall d: dest_t do sched_fill[d] = merge_fill[d] endforall)
  & (bank[write_bank].state = OPEN
       -> open_lines = bank[write_bank].count)
  & (bank[write_bank].state = CLOSED
       -> open_lines = BANK_LINES & !other_free)
  & ((bank[1-write_bank].state = CLOSED) = !other_free);

cover "scheduler waits for bc_bank_free"
  !in_reset & sched_phase = RUNS & open_lines = BANK_LINES;

liveness "every batch drains"
  sched_batch = BATCHES & sched_phase = START & pipe_count = 0
  & free_pulses = 0
  & bank[0].state != CLOSED & bank[1].state != CLOSED
  & bank[write_bank].count = 0;
