-- carry-state swap through the lane pipeline, one rule firing per clk_core cycle

const
  TAGS: 3;
  LANES: 2;
  COUNT: 2;

  -- model-broken clears them
  HOLD_RULE: true;
  SOURCE_RETURNS: true;

type
  tag_t: scalarset(TAGS);
  lane_t: scalarset(LANES);
  count_t: 0..COUNT-1;
  run_t: 0..9;
  hold_t: 0..9;

  -- pipeline registers C1 to M7; I0 is the issue decision itself
  stage_t: 1..7;

  -- stages with a state slice: H2, R3, G4, A5, D6, M7
  stateful_t: 2..7;

  -- a slice is modelled as the segment it belongs to and the number of that
  -- segment's beats it has taken in, modulo COUNT; the carry-state memory
  -- keeps one slice for each segment, since a write-back is checked to hold
  -- the same slice for every stage
  slice_t: record
    owner: tag_t;
    count: count_t;
  end;

  -- what a beat carries for one lane: skip for a segment whose valid bit is
  -- clear, made for a swap whose write-back this lane makes, and the swap
  -- register slice that travels one register per stage behind H2
  lane_beat_t: record
    skip: boolean;
    made: boolean;
    slice: slice_t;
  end;

  -- ordinal is the number of beats of its segment issued before it since
  -- the first; final is the old segment's beat count at a swap
  beat_t: record
    valid: boolean;
    tag: tag_t;
    swap: boolean;
    old_tag: tag_t;
    ordinal: count_t;
    final: count_t;
    lane: array [lane_t] of lane_beat_t;
  end;

  head_t: record
    valid: boolean;
    tag: tag_t;
    first: boolean;
  end;

  lane_state_t: record
    enabled: boolean;
    valid: array [tag_t] of boolean;
    memory: array [tag_t] of slice_t;
    state: array [stateful_t] of slice_t;
    write_back: array [stateful_t] of slice_t;
    write_now: boolean;
    write_address: tag_t;
    write_final: count_t;
  end;

var
  head: head_t;
  current: tag_t;
  pipe: array [stage_t] of beat_t;
  lane: array [lane_t] of lane_state_t;
  write_slot: boolean;

  -- beats issued for each segment since its first beat, modulo COUNT
  issued: array [tag_t] of count_t;

  -- beats issued since the last swap, and cycles the head swap has waited
  run: run_t;
  held: hold_t;

function is_swap(h: head_t): boolean;
begin
  if !h.valid then
    return false;
  endif;
  if h.first | isundefined(current) then
    return true;
  endif;
  return h.tag != current;
end;

-- the write slot of a swap is cycle i+8 whether or not a lane writes in it,
-- so the hold depends on no lane's valid bits or enable
function write_back_pending(): boolean;
begin
  if write_slot then
    return true;
  endif;
  return exists k: stage_t do pipe[k].valid & pipe[k].swap endexists;
end;

function any_enabled(): boolean;
begin
  return exists l: lane_t do lane[l].enabled endexists;
end;

function head_taken(): boolean;
begin
  if !head.valid then
    return true;
  endif;
  return any_enabled() & !(HOLD_RULE & is_swap(head) & write_back_pending());
end;

procedure clear_beat(var b: beat_t);
begin
  b.valid := false;
  undefine b.tag;
  undefine b.swap;
  undefine b.old_tag;
  undefine b.ordinal;
  undefine b.final;
  undefine b.lane;
end;

-- a disabled lane stops at once: its beats in flight, its write-back and its
-- valid bits are dropped
procedure disable_lane(l: lane_t);
begin
  lane[l].enabled := false;
  for t: tag_t do
    lane[l].valid[t] := false;
  end;
  undefine lane[l].memory;
  undefine lane[l].state;
  undefine lane[l].write_back;
  lane[l].write_now := false;
  undefine lane[l].write_address;
  undefine lane[l].write_final;
  for k: stage_t do
    if pipe[k].valid then
      pipe[k].lane[l].skip := true;
      pipe[k].lane[l].made := false;
      undefine pipe[k].lane[l].slice;
    endif;
  end;
end;

-- forget what no check can read any more, so that equal futures give equal
-- states
procedure forget_dead_fields();
begin
  for t: tag_t do
    if !exists l: lane_t do lane[l].valid[t] endexists then
      undefine issued[t];
    endif;
  end;
  for k: stage_t do
    if pipe[k].valid then
      if forall l: lane_t do pipe[k].lane[l].skip endforall then
        undefine pipe[k].ordinal;
      endif;
      if pipe[k].swap & forall l: lane_t do !pipe[k].lane[l].made endforall then
        undefine pipe[k].old_tag;
        undefine pipe[k].final;
      endif;
    endif;
  end;
end;

startstate "after reset"
begin
  head.valid := false;
  undefine head.tag;
  undefine head.first;
  undefine current;
  for k: stage_t do
    clear_beat(pipe[k]);
  end;
  for l: lane_t do
    lane[l].enabled := true;
    for t: tag_t do
      lane[l].valid[t] := false;
    end;
    undefine lane[l].memory;
    undefine lane[l].state;
    undefine lane[l].write_back;
    lane[l].write_now := false;
    undefine lane[l].write_address;
    undefine lane[l].write_final;
  end;
  write_slot := false;
  undefine issued;
  run := 0;
  held := 0;
end;

-- lane enable register, written at any cycle boundary

ruleset l: lane_t do
rule "lane disabled"
  lane[l].enabled
==>
begin
  disable_lane(l);
  forget_dead_fields();
end;

rule "lane enabled"
  !lane[l].enabled
==>
begin
  lane[l].enabled := true;
end;
end;

-- one clk_core cycle

procedure clock_cycle(offer: head_t);
var
  swap: boolean;
  hold: boolean;
  issue: boolean;
  entering: beat_t;
  read_value: slice_t;
  input: slice_t;
  b: beat_t;
begin
  -- issue decision
  swap := is_swap(head);
  hold := HOLD_RULE & swap & write_back_pending();
  issue := head.valid & any_enabled() & !hold;
  if hold then
    assert run < 9 "a run of nine beats or more stalls";
    held := held + 1;
    assert held <= 8 "a held swap does not issue";
  elsif issue then
    held := 0;
  endif;

  -- I0: the readout read, and the carry-state read of a swap
  clear_beat(entering);
  if issue then
    entering.valid := true;
    entering.tag := head.tag;
    entering.swap := swap;
    if swap & !isundefined(current) then
      entering.old_tag := current;
      if !isundefined(issued[current]) then
        entering.final := issued[current];
      endif;
    endif;
    if head.first then
      entering.ordinal := 0;
      issued[head.tag] := 1;
    elsif !isundefined(issued[head.tag]) then
      entering.ordinal := issued[head.tag];
      issued[head.tag] := (issued[head.tag] + 1) % COUNT;
    endif;

    for l: lane_t do
      if !lane[l].enabled then
        entering.lane[l].skip := true;
        entering.lane[l].made := false;
      else
        entering.lane[l].made := swap & !isundefined(current);
        if entering.lane[l].made then
          entering.lane[l].made := lane[l].valid[current];
        endif;
        if head.first then
          lane[l].valid[head.tag] := true;
        endif;
        entering.lane[l].skip := !lane[l].valid[head.tag];
        if swap & !entering.lane[l].skip then
          if head.first then
            entering.lane[l].slice.owner := head.tag;
            entering.lane[l].slice.count := 0;
          else
            assert !lane[l].write_now "carry-state read and write in one cycle";
            read_value := lane[l].memory[head.tag];
            assert !isundefined(read_value.owner) "swap read of a segment never written back";
            assert read_value.owner = head.tag "swap read returns another segment's state";
            assert read_value.count = entering.ordinal "swap read returns stale state";
            entering.lane[l].slice := read_value;
          endif;
        endif;
      endif;
    end;

    if swap then
      run := 1;
    elsif run < 9 then
      run := run + 1;
    endif;
    current := head.tag;
  endif;

  -- carry-state write in cycle i+8
  for l: lane_t do
    if lane[l].write_now then
      for k: stateful_t do
        assert lane[l].write_back[k].owner = lane[l].write_address "write-back holds another segment's slice";
        assert lane[l].write_back[k].count = lane[l].write_final "write-back slice has the wrong beat count";
      end;
      lane[l].memory[lane[l].write_address] := lane[l].write_back[2];
      lane[l].write_now := false;
      undefine lane[l].write_address;
      undefine lane[l].write_final;
      undefine lane[l].write_back;
    endif;
  end;

  -- stateful stages; the write-back register copies a stage's outputs in
  -- the cycle after the old segment's last beat has left it
  for k: stateful_t do
    b := pipe[k];
    if b.valid then
      for l: lane_t do
        if b.swap & b.lane[l].made then
          lane[l].write_back[k] := lane[l].state[k];
        endif;
        if b.swap & b.lane[l].skip then
          undefine lane[l].state[k];
        endif;
        if !b.lane[l].skip then
          if b.swap then
            input := b.lane[l].slice;
          else
            input := lane[l].state[k];
          endif;
          assert !isundefined(input.owner) "stage has no state for its beat";
          assert input.owner = b.tag "stage works on another segment's state";
          assert input.count = b.ordinal "stage state has the wrong beat count";
          lane[l].state[k].owner := b.tag;
          lane[l].state[k].count := (b.ordinal + 1) % COUNT;
        endif;
      end;
    endif;
  end;

  -- after M7 has handed over, the write follows in the next cycle
  b := pipe[7];
  write_slot := b.valid & b.swap;
  if write_slot then
    for l: lane_t do
      if b.lane[l].made then
        lane[l].write_now := true;
        lane[l].write_address := b.old_tag;
        lane[l].write_final := b.final;
      endif;
    end;
  endif;

  -- advance the pipeline
  for k := 7 to 2 by -1 do
    pipe[k] := pipe[k-1];
  end;
  pipe[1] := entering;

  -- source: a new head once the old one has gone
  if issue | !head.valid then
    head := offer;
  endif;

  forget_dead_fields();
end;

rule "clk_core cycle, source idle"
  true
==>
var
  offer: head_t;
begin
  offer.valid := false;
  undefine offer.tag;
  undefine offer.first;
  clock_cycle(offer);
end;

-- an offer only matters when the head moves on
ruleset tag: tag_t; first: boolean do
rule "clk_core cycle, source offers a beat"
  head_taken()
==>
var
  offer: head_t;
begin
  offer.valid := true;
  offer.tag := tag;
  offer.first := first;
  clock_cycle(offer);
end;
end;

-- with SOURCE_RETURNS clear, the source neither restarts the current segment
-- nor goes back to one whose write-back is in flight, which leaves the plain
-- A, B, C case
function returns_early(): boolean;
begin
  if !is_swap(head) then
    return false;
  endif;
  if !isundefined(current) & head.tag = current then
    return true;
  endif;
  if exists k: stage_t do
       pipe[k].valid & pipe[k].swap & !isundefined(pipe[k].old_tag) & pipe[k].old_tag = head.tag
     endexists then
    return true;
  endif;
  return exists l: lane_t do lane[l].write_now & lane[l].write_address = head.tag endexists;
end;

assume "source returns only where allowed"
  SOURCE_RETURNS | !returns_early();

-- reachability of the cases that matter

cover "swap held after a run of eight beats"
  is_swap(head) & write_back_pending() & run = 8;

cover "swap back to a segment held after a run of one beat"
  is_swap(head) & run = 1 & pipe[1].valid & pipe[1].swap
  & !isundefined(pipe[1].old_tag) & head.tag = pipe[1].old_tag;

cover "write-back of one lane while another is disabled"
  LANES = 1
  | (exists l: lane_t do lane[l].write_now endexists)
    & (exists l: lane_t do !lane[l].enabled endexists);

cover "replay_first with an unchanged tag"
  pipe[1].valid & pipe[1].swap & !isundefined(pipe[1].old_tag) & pipe[1].tag = pipe[1].old_tag;

cover "segment skipped in one lane and decoded in another"
  LANES = 1
  | exists k: stage_t do
      pipe[k].valid
      & (exists l: lane_t do pipe[k].lane[l].skip endexists)
      & (exists l: lane_t do !pipe[k].lane[l].skip endexists)
    endexists;

cover "every lane disabled"
  !any_enabled();
