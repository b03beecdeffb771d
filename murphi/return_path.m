-- Return path: vector credits, reorder buffer in stream mode, rank read-out and slice merge

const
  SLICES: 2;
  RANKS: 2;
  VEC_BEATS: 2;
  -- four and three vectors, as in the RTL
  REGION_VECTORS: 4;
  REGION_BEATS: 8;
  STREAM_BEATS: 6;
  KEEP_VECTORS: 1;
  OUT_BEATS: 2;
  RET_MAX: 5;
  SAMPLES: 2;
  TAG_MAX: 12;
  SETTINGS: 6;

type
  slice_t: 0..SLICES-1;
  rank_t: 0..RANKS-1;
  ret_t: 0..RET_MAX;
  tag_t: 0..TAG_MAX;
  region_count: 0..REGION_BEATS;
  region_index: 0..REGION_BEATS-1;
  fifo_count: 0..STREAM_BEATS;
  fifo_index: 0..STREAM_BEATS-1;
  out_count: 0..OUT_BEATS;
  out_index: 0..OUT_BEATS-1;
  vector_count: 0..REGION_VECTORS;
  turn_beats: 0..RET_MAX*VEC_BEATS;
  setting_t: 0..SETTINGS-1;

  -- The tag is a checker field. It is the beat's place in its rank's
  -- stream, counted from the next beat that the output expects.
  out_beat_t: record
    rank: rank_t;
    tag: tag_t;
    last: boolean;
    finish: boolean;  -- mrg_end
  end;

  region_t: record
    count: region_count;
    tags: array [region_index] of tag_t;
  end;

  slice_state_t: record
    ret_vectors: array [rank_t] of ret_t;

    -- return_link
    ready: boolean;
    grants_left: 0..RANKS*REGION_VECTORS;
    owed: array [rank_t] of vector_count;

    -- reorder buffer and current-rank FIFO
    region: array [rank_t] of region_t;
    fifo: array [fifo_index] of tag_t;
    fifo_used: fifo_count;

    -- turn
    turn_active: boolean;
    rank: rank_t;
    remaining: turn_beats;
    region_turn: turn_beats;
    stream_mode: boolean;

    -- mrg skid and top input FIFO
    out: array [out_index] of out_beat_t;
    out_used: out_count;
  end;

  partner_t: record
    credits: array [rank_t] of vector_count;
    beats_left: array [rank_t] of 0..VEC_BEATS;
    vectors_left: array [rank_t] of 0..SAMPLES*RET_MAX;
    next_tag: array [rank_t] of tag_t;
  end;

var
  in_reset: boolean;
  resets_left: 0..1;
  slice: array [slice_t] of slice_state_t;
  partner: array [slice_t] of partner_t;

  -- return_merge
  merge_slice: slice_t;

  -- output checker
  check_sample: 0..SAMPLES;
  check_slice: slice_t;
  check_rank: rank_t;
  check_left: turn_beats;

-- Settings

function active(s: slice_t): boolean;
begin
  return exists r: rank_t do slice[s].ret_vectors[r] > 0 endexists;
end;

function any_active(): boolean;
begin
  return exists s: slice_t do active(s) endexists;
end;

function first_rank(s: slice_t): rank_t;
begin
  for r: rank_t do
    if slice[s].ret_vectors[r] > 0 then
      return r;
    endif;
  endfor;
  return 0;
end;

function last_rank(s: slice_t; r: rank_t): boolean;
begin
  return forall q: rank_t do q > r -> slice[s].ret_vectors[q] = 0 endforall;
end;

function next_rank(s: slice_t; r: rank_t): rank_t;
begin
  for q: rank_t do
    if q > r & slice[s].ret_vectors[q] > 0 then
      return q;
    endif;
  endfor;
  return first_rank(s);
end;

function next_slice(s: slice_t): slice_t;
var t: slice_t;
begin
  t := s;
  for i: slice_t do
    if t = SLICES-1 then
      t := 0;
    else
      t := t + 1;
    endif;
    if active(t) then
      return t;
    endif;
  endfor;
  return s;
end;

function first_slice(): slice_t;
begin
  for s: slice_t do
    if active(s) then
      return s;
    endif;
  endfor;
  return 0;
end;

-- Slice helpers

-- outstanding beats of a rank, credited and not yet arrived
function in_flight(s: slice_t; r: rank_t): 0..REGION_BEATS;
begin
  return partner[s].credits[r] * VEC_BEATS + partner[s].beats_left[r];
end;

function held_for_turn(s: slice_t): 0..RET_MAX*VEC_BEATS+STREAM_BEATS;
begin
  if !slice[s].turn_active then
    return 0;
  endif;
  return slice[s].region_turn + slice[s].fifo_used;
end;

-- beats of this turn not yet arrived (turn_missing)
function missing(s: slice_t): turn_beats;
begin
  if !slice[s].turn_active then
    return 0;
  endif;
  return slice[s].remaining - held_for_turn(s);
end;

-- beats of a rank's current vector already sent
function phase(s: slice_t; r: rank_t): 0..VEC_BEATS-1;
begin
  if slice[s].turn_active & slice[s].rank = r then
    return (VEC_BEATS - slice[s].remaining % VEC_BEATS) % VEC_BEATS;
  endif;
  return 0;
end;

procedure give_credit(s: slice_t; r: rank_t);
begin
  if in_flight(s, r) + VEC_BEATS > REGION_BEATS then
    error "credit past the region";
  endif;
  partner[s].credits[r] := partner[s].credits[r] + 1;
end;

-- Guards of the credits of the rank being read (turn_ok, a refill once the
-- turn is fully credited, stand_credit)
function current_credit(s: slice_t): boolean;
begin
  return slice[s].turn_active & slice[s].owed[slice[s].rank] > 0
         & in_flight(s, slice[s].rank) + slice[s].fifo_used + VEC_BEATS <= STREAM_BEATS
         & in_flight(s, slice[s].rank) + VEC_BEATS <= missing(s);
end;

function covered_credit(s: slice_t): boolean;
begin
  return slice[s].turn_active & slice[s].owed[slice[s].rank] > 0
         & in_flight(s, slice[s].rank) + VEC_BEATS > missing(s);
end;

function standing_credit(s: slice_t): boolean;
begin
  return slice[s].turn_active & slice[s].stream_mode
         & slice[s].fifo_used = 0 & slice[s].region_turn = 0
         & slice[s].owed[slice[s].rank] > 0
         & in_flight(s, slice[s].rank) + VEC_BEATS > STREAM_BEATS
         & in_flight(s, slice[s].rank) + VEC_BEATS <= missing(s);
end;

-- A refill or early credit for the next rank can go out in the cycle its
-- turn starts, after next_fits was formed.
function start_credit_possible(s: slice_t): boolean;
var n: rank_t;
begin
  n := next_rank(s, slice[s].rank);
  return slice[s].turn_active & slice[s].remaining = 1
         & n != slice[s].rank & slice[s].owed[n] > 0;
end;

procedure start_turn(s: slice_t; r: rank_t; late_credit: boolean);
var need: turn_beats;
begin
  need := slice[s].ret_vectors[r] * VEC_BEATS;
  slice[s].turn_active := true;
  slice[s].rank := r;
  slice[s].remaining := need;
  if slice[s].region[r].count < need then
    slice[s].region_turn := slice[s].region[r].count;
  else
    slice[s].region_turn := need;
  endif;

  -- next_fits, with one more credit that may go out in the start cycle
  slice[s].stream_mode := in_flight(s, r) + VEC_BEATS <= STREAM_BEATS;
  cover slice[s].stream_mode & slice[s].region_turn > 0
    "turn streams from its first cycle behind region beats";

  if late_credit then
    slice[s].owed[r] := slice[s].owed[r] - 1;
    give_credit(s, r);
    cover slice[s].stream_mode "credit in the first cycle of a streaming turn";
  endif;
end;

procedure emit(s: slice_t; tag: tag_t; late_credit: boolean);
var remaining: turn_beats;
var r: rank_t;
var n: out_count;
begin
  r := slice[s].rank;
  remaining := slice[s].remaining;
  n := slice[s].out_used;
  assert n < OUT_BEATS "mrg beat with mrg_ready low";
  slice[s].out[n].rank := r;
  slice[s].out[n].tag := tag;
  slice[s].out[n].last := (remaining - 1) % VEC_BEATS = 0;
  slice[s].out[n].finish := remaining = 1 & last_rank(s, r);
  slice[s].out_used := n + 1;

  -- one vector credit owed per vector that leaves the reorder buffer
  if (remaining - 1) % VEC_BEATS = 0 then
    slice[s].owed[r] := slice[s].owed[r] + 1;
  endif;

  -- the next turn starts in the cycle of the last beat
  if remaining = 1 then
    if slice[s].fifo_used > 0 | slice[s].region_turn > 0 then
      error "FIFO or region beats left at the end of a turn";
    endif;
    start_turn(s, next_rank(s, r), late_credit);
  else
    slice[s].remaining := remaining - 1;
  endif;
end;

procedure region_write(s: slice_t; r: rank_t; tag: tag_t);
var n: region_count;
begin
  n := slice[s].region[r].count;
  if n = REGION_BEATS then
    error "beat for a full region";
  endif;
  slice[s].region[r].tags[n] := tag;
  slice[s].region[r].count := n + 1;
end;

function region_read(s: slice_t; r: rank_t): tag_t;
var tag: tag_t;
var n: region_count;
begin
  n := slice[s].region[r].count;
  if n = 0 then
    error "read of an empty region";
  endif;
  tag := slice[s].region[r].tags[0];
  for i: region_index do
    if i + 1 < n then
      slice[s].region[r].tags[i] := slice[s].region[r].tags[i+1];
    endif;
  endfor;
  undefine slice[s].region[r].tags[n-1];
  slice[s].region[r].count := n - 1;
  return tag;
end;

function fifo_read(s: slice_t): tag_t;
var tag: tag_t;
var n: fifo_count;
begin
  n := slice[s].fifo_used;
  tag := slice[s].fifo[0];
  for i: fifo_index do
    if i + 1 < n then
      slice[s].fifo[i] := slice[s].fifo[i+1];
    endif;
  endfor;
  undefine slice[s].fifo[n-1];
  slice[s].fifo_used := n - 1;
  return tag;
end;

function pending_grants(s: slice_t; r: rank_t): vector_count;
var n: vector_count;
begin
  n := 0;
  for k: 0..RANKS*REGION_VECTORS-1 do
    if k >= RANKS * REGION_VECTORS - slice[s].grants_left & k % RANKS = r then
      n := n + 1;
    endif;
  endfor;
  return n;
end;

-- Reset

procedure reset_core();
begin
  in_reset := true;
  for s: slice_t do
    slice[s].ready := false;
    slice[s].grants_left := RANKS * REGION_VECTORS;
    for r: rank_t do
      slice[s].owed[r] := 0;
      slice[s].region[r].count := 0;
      undefine slice[s].region[r].tags;

      -- the partner sees ready fall, drops its credits and starts over
      partner[s].credits[r] := 0;
      partner[s].beats_left[r] := 0;
      partner[s].vectors_left[r] := SAMPLES * slice[s].ret_vectors[r];
      partner[s].next_tag[r] := 0;
    endfor;
    undefine slice[s].fifo;
    slice[s].fifo_used := 0;
    slice[s].turn_active := false;
    slice[s].rank := first_rank(s);
    undefine slice[s].remaining;
    undefine slice[s].region_turn;
    slice[s].stream_mode := false;
    undefine slice[s].out;
    slice[s].out_used := 0;
  endfor;

  merge_slice := first_slice();
  check_sample := 0;
  check_slice := first_slice();
  check_rank := first_rank(check_slice);
  check_left := slice[check_slice].ret_vectors[check_rank] * VEC_BEATS;
  if !any_active() then
    check_sample := SAMPLES;
  endif;
end;

-- RET_VECTORS of slice 0 ranks 0 and 1 and of slice 1 rank 0 (rank 1 at 0)
procedure set_vectors(k: setting_t);
var v: array [0..2] of ret_t;
begin
  switch k
    case 0: v[0] := 1; v[1] := 1; v[2] := 0;
    case 1: v[0] := 3; v[1] := 5; v[2] := 0;
    case 2: v[0] := 5; v[1] := 2; v[2] := 0;
    case 3: v[0] := 4; v[1] := 1; v[2] := 1;
    case 4: v[0] := 0; v[1] := 0; v[2] := 5;
    case 5: v[0] := 0; v[1] := 5; v[2] := 1;
  endswitch;
  slice[0].ret_vectors[0] := v[0];
  slice[0].ret_vectors[1] := v[1];
  slice[1].ret_vectors[0] := v[2];
  slice[1].ret_vectors[1] := 0;
end;

ruleset k: setting_t do
  startstate "RET_VECTORS"
  begin
    set_vectors(k);
    resets_left := 1;
    reset_core();
  end;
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
  for s: slice_t do
    slice[s].ready := true;
  endfor;
end;

ruleset s: slice_t do

  -- Credits

  rule "grant after reset"
    !in_reset & slice[s].ready & slice[s].grants_left > 0
  ==>
  var r: rank_t;
  begin
    r := (RANKS * REGION_VECTORS - slice[s].grants_left) % RANKS;
    slice[s].grants_left := slice[s].grants_left - 1;
    give_credit(s, r);
  end;

  -- Credits of the rank being read go back when the vector is needed in
  -- this turn and fits the stream FIFO (turn_ok).
  rule "credit of the current rank"
    !in_reset & slice[s].ready & slice[s].grants_left = 0
    & current_credit(s)
  ==>
  begin
    slice[s].owed[slice[s].rank] := slice[s].owed[slice[s].rank] - 1;
    give_credit(s, slice[s].rank);
  end;

  -- A streaming turn with nothing stored and an empty FIFO stands while no
  -- beat of its rank arrives. It gives back an owed credit that the FIFO
  -- can't cover and leaves stream mode, so the beats of that credit bypass or
  -- go to the region (stand_credit).
  rule "credit of a standing turn"
    !in_reset & slice[s].ready & slice[s].grants_left = 0
    & standing_credit(s)
  ==>
  begin
    slice[s].owed[slice[s].rank] := slice[s].owed[slice[s].rank] - 1;
    give_credit(s, slice[s].rank);
    slice[s].stream_mode := false;
    cover check_sample = SAMPLES "credit of a standing turn at rest";
  end;

  ruleset r: rank_t; late_credit: boolean do
    -- Other ranks, and the current rank once its turn is fully credited, go
    -- back while the output is stalled or the reader has waited (refill_ok).
    -- A reader without a beat to issue may wait at any time here, so the
    -- rule is always open.
    rule "refill credit"
      !late_credit & !in_reset & slice[s].ready & slice[s].grants_left = 0
      & slice[s].owed[r] > 0
      & !(slice[s].turn_active & slice[s].rank = r
          & in_flight(s, r) + VEC_BEATS <= missing(s))
    ==>
    begin
      slice[s].owed[r] := slice[s].owed[r] - 1;
      give_credit(s, r);
    end;

    -- Link beat, routed on arrival because the link can't stall

    rule "partner sends a beat"
      !in_reset & slice[s].ready
      & (late_credit -> start_credit_possible(s) & r = slice[s].rank)
      & (partner[s].beats_left[r] > 0
         | partner[s].credits[r] > 0 & partner[s].vectors_left[r] > 0)
    ==>
    var tag: tag_t;
    begin
      if partner[s].beats_left[r] = 0 then
        partner[s].credits[r] := partner[s].credits[r] - 1;
        partner[s].vectors_left[r] := partner[s].vectors_left[r] - 1;
        partner[s].beats_left[r] := VEC_BEATS;
      endif;
      partner[s].beats_left[r] := partner[s].beats_left[r] - 1;
      tag := partner[s].next_tag[r];
      partner[s].next_tag[r] := tag + 1;

      if r = slice[s].rank & missing(s) > 0 then
        if slice[s].region_turn = 0 & slice[s].fifo_used = 0
           & slice[s].out_used < OUT_BEATS then
          emit(s, tag, late_credit);
        elsif slice[s].stream_mode then
          if slice[s].fifo_used = STREAM_BEATS then
            error "beat for a full stream FIFO";
          endif;
          slice[s].fifo[slice[s].fifo_used] := tag;
          slice[s].fifo_used := slice[s].fifo_used + 1;
        else
          region_write(s, r, tag);
          slice[s].region_turn := slice[s].region_turn + 1;
        endif;
      else
        region_write(s, r, tag);
      endif;
    end;
  end;

  -- Early refill of the next turn's rank while this turn streams with all
  -- its remaining beats credited (early_ok).
  rule "early refill credit"
    !in_reset & slice[s].ready & slice[s].grants_left = 0
    & slice[s].turn_active & slice[s].stream_mode & slice[s].region_turn = 0
    & in_flight(s, slice[s].rank) + VEC_BEATS > missing(s)
    & next_rank(s, slice[s].rank) != slice[s].rank
    & slice[s].owed[next_rank(s, slice[s].rank)] > KEEP_VECTORS
    & in_flight(s, next_rank(s, slice[s].rank)) + 2 * VEC_BEATS <= STREAM_BEATS
  ==>
  var n: rank_t;
  begin
    n := next_rank(s, slice[s].rank);
    slice[s].owed[n] := slice[s].owed[n] - 1;
    give_credit(s, n);
    cover slice[s].out_used < OUT_BEATS "early refill with the output free";
  end;

  -- Turns

  rule "first turn starts"
    !in_reset & slice[s].ready & slice[s].grants_left = 0
    & active(s) & !slice[s].turn_active
  ==>
  begin
    start_turn(s, first_rank(s), false);
  end;

  -- Once the rank's open credits fit the FIFO the turn streams to its end.
  rule "stream mode"
    !in_reset & slice[s].turn_active & !slice[s].stream_mode
    & in_flight(s, slice[s].rank) + slice[s].fifo_used <= STREAM_BEATS
  ==>
  begin
    slice[s].stream_mode := true;
    cover missing(s) > 0 & slice[s].region_turn > 0
      "stream mode entered during a turn";
  end;

  -- Read-out: this turn's region beats, then the current-rank FIFO

  ruleset late_credit: boolean do
    rule "slice sends a beat"
      !in_reset & slice[s].turn_active & slice[s].out_used < OUT_BEATS
      & held_for_turn(s) > 0
      & (late_credit -> start_credit_possible(s))
    ==>
    var r: rank_t;
    var tag: tag_t;
    begin
      r := slice[s].rank;
      if slice[s].region_turn > 0 then
        tag := region_read(s, r);
        slice[s].region_turn := slice[s].region_turn - 1;
      else
        tag := fifo_read(s);
      endif;
      emit(s, tag, late_credit);
    end;
  end;

  -- return_merge takes a beat of this slice

  rule "merge takes a beat"
    !in_reset & merge_slice = s & slice[s].out_used > 0
  ==>
  var beat: out_beat_t;
  var s2: slice_t;
  var r: rank_t;
  var n: out_count;
  begin
    beat := slice[s].out[0];
    n := slice[s].out_used;
    for i: out_index do
      if i + 1 < n then
        slice[s].out[i] := slice[s].out[i+1];
      endif;
    endfor;
    undefine slice[s].out[n-1];
    slice[s].out_used := n - 1;

    -- slices whose RET_VECTORS are all zero send nothing and are skipped
    if beat.finish then
      merge_slice := next_slice(s);
    endif;

    -- checker
    assert check_sample < SAMPLES "beat after the last sample";
    assert s = check_slice "slice out of order";
    assert beat.rank = check_rank "rank out of order";
    assert beat.tag = 0 "beat lost, repeated or out of order";
    assert beat.last = ((check_left - 1) % VEC_BEATS = 0) "mrg_last misplaced";
    assert beat.finish = (check_left = 1 & last_rank(s, check_rank))
      "mrg_end misplaced";

    -- every other beat of this rank moves one place forward
    r := beat.rank;
    partner[s].next_tag[r] := partner[s].next_tag[r] - 1;
    for i: region_index do
      if i < slice[s].region[r].count then
        slice[s].region[r].tags[i] := slice[s].region[r].tags[i] - 1;
      endif;
    endfor;
    if slice[s].turn_active & slice[s].rank = r then
      for i: fifo_index do
        if i < slice[s].fifo_used then
          slice[s].fifo[i] := slice[s].fifo[i] - 1;
        endif;
      endfor;
    endif;
    for i: out_index do
      if i < slice[s].out_used & slice[s].out[i].rank = r then
        slice[s].out[i].tag := slice[s].out[i].tag - 1;
      endif;
    endfor;

    if check_left > 1 then
      check_left := check_left - 1;
    elsif !last_rank(s, check_rank) then
      check_rank := next_rank(s, check_rank);
      check_left := slice[s].ret_vectors[check_rank] * VEC_BEATS;
    else
      s2 := next_slice(s);
      if s2 <= s then
        check_sample := check_sample + 1;
      endif;
      check_slice := s2;
      check_rank := first_rank(s2);
      check_left := slice[s2].ret_vectors[check_rank] * VEC_BEATS;
    endif;
  end;
end;

-- Properties

invariant "vector credits conserved"
  forall s: slice_t do forall r: rank_t do
    in_reset
    | (partner[s].credits[r] + slice[s].owed[r] + pending_grants(s, r))
      * VEC_BEATS
      + partner[s].beats_left[r] + slice[s].region[r].count
      + (slice[s].turn_active & slice[s].rank = r ? slice[s].fifo_used : 0)
      + phase(s, r)
      = REGION_VECTORS * VEC_BEATS
  endforall endforall;

invariant "turn state consistent"
  forall s: slice_t do
    (!slice[s].turn_active -> slice[s].fifo_used = 0 & !slice[s].stream_mode)
    & (slice[s].turn_active
       -> slice[s].region_turn <= slice[s].region[slice[s].rank].count
          & held_for_turn(s) <= slice[s].remaining
          & (slice[s].fifo_used > 0 -> slice[s].stream_mode))
  endforall;

-- At rest (every sample checked) an owed credit of the rank being read has a
-- rule that returns it, or the turn can still enter stream mode first. The
-- other ranks' refill rule is always open.
invariant "owed credit of the rank being read can go back at rest"
  forall s: slice_t do
    (!in_reset & slice[s].ready & slice[s].grants_left = 0
     & check_sample = SAMPLES & slice[s].turn_active
     & slice[s].owed[slice[s].rank] > 0)
    -> (current_credit(s) | covered_credit(s) | standing_credit(s)
        | (!slice[s].stream_mode
           & in_flight(s, slice[s].rank) + slice[s].fifo_used <= STREAM_BEATS))
  endforall;

cover "bypass with output free"
  exists s: slice_t do slice[s].out_used = 1 & slice[s].fifo_used = 0 endexists;

cover "stream FIFO full"
  exists s: slice_t do slice[s].fifo_used = STREAM_BEATS endexists;

cover "region full"
  exists s: slice_t do exists r: rank_t do
    slice[s].region[r].count = REGION_BEATS
  endexists endexists;

cover "turn waits outside stream mode"
  exists s: slice_t do
    slice[s].turn_active & !slice[s].stream_mode & missing(s) > 0
  endexists;

liveness "every sample leaves"
  check_sample = SAMPLES;
