-- readout buffer crossing between clk_rd and clk_core

const
  DEPTH: 2;

  -- handshake choices; model-broken changes them
  LEVELS: 4;
  RESET_CLEARS_POINTER: false;
  RESET_WAITS_FOR_ACK: true;
  RESET_CLEARS_ACK: false;
  RESET_ALWAYS_PENDS: false;
  WAIT_EDGES: 2;

  -- a side in reset that sees the peer's reset through its synchronizer
  BOTH_SEEN: true;
  BOTH_PENDS: true;
  BOTH_CLEARS_POINTER: true;
  BOTH_CLEARS_ACK: false;

  -- a requester in PEND raises its request only after counting this many
  -- peer edges and then own edges, so that an acknowledge already on its way
  -- to answer a dropped request has arrived before the low one is trusted
  PEND_GUARD: true;
  PEND_PEER_EDGES: 4;
  PEND_OWN_EDGES: 3;
  COUNT_MAX: 4;

  -- model.mk checks safety with traffic, and liveness on the handshake alone:
  -- no rule's handshake effect depends on the beats, and every edge may fire
  -- without a beat, so traffic cannot change whether both sides reopen
  TRAFFIC: true;
  CHECK_LIVENESS: true;

type
  pointer_t: 0..2*DEPTH-1;
  index_t: 0..DEPTH-1;
  sequence_t: 0..2*DEPTH-1;
  credit_t: 0..DEPTH;
  count_t: 0..COUNT_MAX;
  own_count_t: 0..PEND_OWN_EDGES;
  side_t: enum {write_side, read_side};
  requester_t: enum {req_idle, req_pend, req_high, req_wait, req_drop};
  acknowledger_t: enum {ack_idle, ack_high};

  -- fresh is set when the source changes and cleared at the next
  -- destination edge, which is the only edge at which the first stage
  -- may still miss the change
  level_sync_t: record
    first: boolean;
    second: boolean;
    fresh: boolean;
  end;

  pointer_sync_t: record
    first: pointer_t;
    second: pointer_t;
    fresh: boolean;
  end;

  domain_t: record
    reset: boolean;
    requester: requester_t;
    acknowledger: acknowledger_t;
    wait_count: count_t;
    own_count: own_count_t;
    pointer: pointer_t;
    peer_req: level_sync_t;
    peer_ack: level_sync_t;
    peer_pointer: pointer_sync_t;
    peer_reset: level_sync_t;
  end;

  -- unread and old are not registers: unread marks a beat that the read
  -- side still owes, old one written before its last flush
  entry_t: record
    sequence: sequence_t;
    unread: boolean;
    old: boolean;
  end;

  beat_t: record
    valid: boolean;
    sequence: sequence_t;
  end;

var
  domain: array [side_t] of domain_t;

  -- write side port and credit registers
  credit_pointer: pointer_t;
  replay_active: boolean;
  replay_credit: boolean;
  input_beat: beat_t;

  -- memory controller, which numbers its beats afresh each time
  -- replay_active rises
  controller_credits: credit_t;
  controller_live: boolean;
  controller_sequence: sequence_t;

  -- buffer contents and the order in which the read side takes them
  buffer: array [index_t] of entry_t;
  read_sequence: sequence_t;

  -- set once both resets are released for good
  calm: boolean;

function other(side: side_t): side_t;
begin
  if side = write_side then
    return read_side;
  endif;
  return write_side;
end;

function increment(value: pointer_t): pointer_t;
begin
  return (value + 1) % (2*DEPTH);
end;

function distance(ahead: pointer_t; behind: pointer_t): pointer_t;
begin
  return (ahead + 2*DEPTH - behind) % (2*DEPTH);
end;

function gray(value: pointer_t): pointer_t;
begin
  return value ^ (value >> 1);
end;

function binary(code: pointer_t): pointer_t;
var
  value: pointer_t;
  shifted: pointer_t;
begin
  value := code;
  shifted := code >> 1;
  while shifted != 0 do
    value := value ^ shifted;
    shifted := shifted >> 1;
  end;
  return value;
end;

-- handshake levels

function req_level(d: domain_t): boolean;
begin
  if LEVELS = 2 then
    return d.requester = req_high | d.requester = req_wait | d.acknowledger = ack_high;
  endif;
  return d.requester = req_high | d.requester = req_wait;
end;

function ack_level(d: domain_t): boolean;
begin
  if LEVELS = 2 then
    return req_level(d);
  endif;
  return d.acknowledger = ack_high;
end;

function peer_req_seen(d: domain_t): boolean;
begin
  return d.peer_req.second;
end;

-- the two-level form has a single synchronizer per direction
function peer_ack_seen(d: domain_t): boolean;
begin
  if LEVELS = 2 then
    return d.peer_req.second;
  endif;
  return d.peer_ack.second;
end;

function open(d: domain_t): boolean;
begin
  return !d.reset
       & d.requester = req_idle
       & d.acknowledger = ack_idle
       & !peer_req_seen(d);
end;

function unread_entries(): credit_t;
var
  count: credit_t;
begin
  count := 0;
  for i: index_t do
    if buffer[i].unread then
      count := count + 1;
    endif;
  end;
  return count;
end;

-- pointer clear

-- beats left in the buffer when the write side clears its pointer are
-- given up, and none that is in the buffer when the read side clears its
-- own may be read
procedure clear_pointer(side: side_t);
begin
  domain[side].pointer := 0;
  if side = write_side then
    credit_pointer := 0;
    for i: index_t do
      buffer[i].unread := false;
    end;
  else
    for i: index_t do
      buffer[i].old := true;
    end;
    read_sequence := 0;
  endif;
end;

-- mark what the peer may sample late
procedure mark_changes(side: side_t; before: domain_t);
var
  peer: side_t;
begin
  peer := other(side);
  if req_level(domain[side]) != req_level(before) then
    domain[peer].peer_req.fresh := true;
  endif;
  if ack_level(domain[side]) != ack_level(before) then
    domain[peer].peer_ack.fresh := true;
  endif;
  if domain[side].pointer != before.pointer then
    domain[peer].peer_pointer.fresh := true;
  endif;
  if domain[side].reset != before.reset then
    domain[peer].peer_reset.fresh := true;
  endif;
end;

-- synchronizers and handshake of one side at its clock edge

procedure handshake_edge(side: side_t; lag_req: boolean; lag_ack: boolean; lag_pointer: boolean; lag_reset: boolean);
var
  now: domain_t;
  peer: side_t;
begin
  now := domain[side];
  peer := other(side);

  -- synchronizers
  domain[side].peer_req.second := now.peer_req.first;
  if !lag_req then
    domain[side].peer_req.first := req_level(domain[peer]);
  endif;
  domain[side].peer_req.fresh := false;
  domain[side].peer_ack.second := now.peer_ack.first;
  if !lag_ack then
    domain[side].peer_ack.first := ack_level(domain[peer]);
  endif;
  domain[side].peer_ack.fresh := false;
  domain[side].peer_pointer.second := now.peer_pointer.first;
  if !lag_pointer then
    domain[side].peer_pointer.first := gray(domain[peer].pointer);
  endif;
  domain[side].peer_pointer.fresh := false;
  domain[side].peer_reset.second := now.peer_reset.first;
  if !lag_reset then
    domain[side].peer_reset.first := domain[peer].reset;
  endif;
  domain[side].peer_reset.fresh := false;

  -- the peer's wait is counted in edges of this clock
  if domain[peer].requester = req_wait & domain[peer].wait_count < WAIT_EDGES then
    domain[peer].wait_count := domain[peer].wait_count + 1;
  endif;
  if PEND_GUARD & domain[peer].requester = req_pend & !domain[peer].reset
     & domain[peer].wait_count < PEND_PEER_EDGES then
    domain[peer].wait_count := domain[peer].wait_count + 1;
  endif;

  -- acknowledger
  if !(RESET_CLEARS_ACK & now.reset) then
    switch now.acknowledger
    case ack_idle:
      if peer_req_seen(now) & (LEVELS = 4 | now.requester = req_idle) then
        domain[side].acknowledger := ack_high;
        clear_pointer(side);
      endif;
    case ack_high:
      if !peer_req_seen(now) then
        domain[side].acknowledger := ack_idle;
      endif;
    endswitch;
  endif;

  -- both resets: a side in reset that sees the peer's reset clears its
  -- pointer and waits in PEND, a state that no longer depends on its own
  if now.reset & BOTH_SEEN & now.peer_reset.second then
    if BOTH_PENDS then
      domain[side].requester := req_pend;
      domain[side].wait_count := 0;
      domain[side].own_count := 0;
    else
      domain[side].requester := req_high;
      undefine domain[side].wait_count;
      undefine domain[side].own_count;
    endif;
    if BOTH_CLEARS_ACK then
      domain[side].acknowledger := ack_idle;
    endif;
    if BOTH_CLEARS_POINTER then
      clear_pointer(side);
    endif;
  endif;

  if now.reset then
    return;
  endif;

  -- requester
  switch now.requester
  case req_pend:
    if PEND_GUARD & (now.wait_count < PEND_PEER_EDGES | now.own_count < PEND_OWN_EDGES) then
      if now.wait_count = PEND_PEER_EDGES then
        domain[side].own_count := now.own_count + 1;
      endif;
    elsif !peer_ack_seen(now) then
      domain[side].requester := req_high;
      undefine domain[side].wait_count;
      undefine domain[side].own_count;
    endif;
  case req_high:
    if peer_ack_seen(now) then
      domain[side].requester := req_wait;
      domain[side].wait_count := 0;
      clear_pointer(side);
    endif;
  case req_wait:
    if now.wait_count = WAIT_EDGES then
      domain[side].requester := req_drop;
      undefine domain[side].wait_count;
    endif;
  case req_drop:
    if !peer_ack_seen(now) then
      domain[side].requester := req_idle;
    endif;
  endswitch;
end;

function lag_allowed(d: domain_t; lag_req: boolean; lag_ack: boolean; lag_pointer: boolean; lag_reset: boolean): boolean;
begin
  return (!lag_req | d.peer_req.fresh)
       & (!lag_ack | d.peer_ack.fresh)
       & (!lag_pointer | d.peer_pointer.fresh)
       & (!lag_reset | d.peer_reset.fresh);
end;

-- start once both resets have been asserted together for three edges of
-- each clock, so the synchronizers and acknowledgers have settled; the
-- pointers may hold any value

-- start at the end of the power-up sequence: both resets asserted together
-- for their minimum length, so that each side has seen the other's reset,
-- cleared its pointer, and waits in PEND, and every synchronizer and both
-- acknowledgers show the requests low; the four-state simulation shows that
-- the netlist reaches this state from an unknown one

startstate "both resets asserted"
begin
  for side: side_t do
    domain[side].reset := true;
    domain[side].requester := req_pend;
    domain[side].acknowledger := ack_idle;
    domain[side].wait_count := 0;
    domain[side].own_count := 0;
    domain[side].pointer := 0;
    domain[side].peer_req.first := false;
    domain[side].peer_req.second := false;
    domain[side].peer_req.fresh := false;
    domain[side].peer_ack.first := false;
    domain[side].peer_ack.second := false;
    domain[side].peer_ack.fresh := false;
    domain[side].peer_pointer.first := 0;
    domain[side].peer_pointer.second := 0;
    domain[side].peer_pointer.fresh := false;
    domain[side].peer_reset.first := true;
    domain[side].peer_reset.second := true;
    domain[side].peer_reset.fresh := false;
  end;
  credit_pointer := 0;
  replay_active := false;
  replay_credit := false;
  input_beat.valid := false;
  undefine input_beat.sequence;
  controller_credits := 0;
  controller_live := false;
  undefine controller_sequence;
  for i: index_t do
    undefine buffer[i].sequence;
    buffer[i].unread := false;
    buffer[i].old := true;
  end;
  read_sequence := 0;
  calm := false;
end;

-- resets, on either side alone or both, of any length

ruleset side: side_t do
rule "reset asserted"
  !calm & !domain[side].reset
==>
var
  before: domain_t;
begin
  before := domain[side];
  domain[side].reset := true;
  if RESET_ALWAYS_PENDS
     | RESET_WAITS_FOR_ACK & LEVELS = 4
       & (before.requester = req_drop | before.requester = req_pend) then
    domain[side].requester := req_pend;
  else
    domain[side].requester := req_high;
  endif;
  if RESET_CLEARS_ACK then
    domain[side].acknowledger := ack_idle;
  endif;
  undefine domain[side].wait_count;
  undefine domain[side].own_count;
  if domain[side].requester = req_pend then
    domain[side].wait_count := 0;
    domain[side].own_count := 0;
  endif;
  if RESET_CLEARS_POINTER then
    clear_pointer(side);
  endif;
  if side = write_side then
    replay_active := false;
    replay_credit := false;
    input_beat.valid := false;
    undefine input_beat.sequence;
  endif;
  mark_changes(side, before);
end;

rule "reset released"
  domain[side].reset
==>
var
  before: domain_t;
begin
  before := domain[side];
  domain[side].reset := false;
  mark_changes(side, before);
end;
end;

rule "resets stay released"
  !calm & !domain[write_side].reset & !domain[read_side].reset
==>
begin
  calm := true;
end;

-- clk_rd edge: replay ingress and the memory controller

ruleset lag_req: boolean; lag_ack: boolean; lag_pointer: boolean; lag_reset: boolean; send: boolean do
rule "clk_rd edge"
  lag_allowed(domain[write_side], lag_req, lag_ack, lag_pointer, lag_reset)
  & (!send | (TRAFFIC & replay_active & controller_credits > 0))
==>
var
  before: domain_t;
  was_open: boolean;
  read_view: pointer_t;
  limit: pointer_t;
  next_beat: beat_t;
begin
  before := domain[write_side];
  was_open := open(before);
  read_view := binary(before.peer_pointer.second);

  -- controller, from the outputs registered at the last edge
  next_beat.valid := false;
  undefine next_beat.sequence;
  if !replay_active then
    assert !replay_credit "credit while replay_active is low";
    controller_credits := 0;
    controller_live := false;
    undefine controller_sequence;
  else
    if !controller_live then
      controller_live := true;
      controller_sequence := 0;
    endif;
    if send then
      next_beat.valid := true;
      next_beat.sequence := controller_sequence;
      controller_sequence := (controller_sequence + 1) % (2*DEPTH);
      controller_credits := controller_credits - 1;
    endif;
    if replay_credit then
      assert controller_credits < DEPTH "controller holds more credits than entries";
      controller_credits := controller_credits + 1;
    endif;
  endif;

  -- buffer write, or discard while closed
  if input_beat.valid & was_open then
    assert credit_pointer != before.pointer "beat without an outstanding credit";
    assert !buffer[before.pointer % DEPTH].unread "entry overwritten before it was read";
    buffer[before.pointer % DEPTH].sequence := input_beat.sequence;
    buffer[before.pointer % DEPTH].unread := true;
    buffer[before.pointer % DEPTH].old := false;
    domain[write_side].pointer := increment(before.pointer);
  endif;

  -- credit return, chasing the read pointer plus the depth
  if was_open then
    assert distance(before.pointer, read_view) <= DEPTH "write side sees more beats than the buffer holds";
    assert distance(credit_pointer, read_view) <= DEPTH "write side has credited more entries than the buffer holds";
    limit := (read_view + DEPTH) % (2*DEPTH);
    replay_credit := credit_pointer != limit;
    if replay_credit then
      credit_pointer := increment(credit_pointer);
    endif;
  else
    replay_credit := false;
  endif;
  replay_active := was_open;
  input_beat := next_beat;

  handshake_edge(write_side, lag_req, lag_ack, lag_pointer, lag_reset);
  mark_changes(write_side, before);
end;
end;

-- clk_core edge: issue reads the buffer, or holds

ruleset lag_req: boolean; lag_ack: boolean; lag_pointer: boolean; lag_reset: boolean; take: boolean do
rule "clk_core edge"
  lag_allowed(domain[read_side], lag_req, lag_ack, lag_pointer, lag_reset)
  & (!take | (TRAFFIC & open(domain[read_side])
              & binary(domain[read_side].peer_pointer.second) != domain[read_side].pointer))
==>
var
  before: domain_t;
  write_view: pointer_t;
  index: index_t;
begin
  before := domain[read_side];
  write_view := binary(before.peer_pointer.second);

  if open(before) then
    assert distance(write_view, before.pointer) <= DEPTH "read side sees more beats than the buffer holds";
  endif;

  if take then
    index := before.pointer % DEPTH;
    assert !buffer[index].old "beat read that was written before the last flush";
    assert buffer[index].unread "beat read twice or after the write side gave it up";
    assert buffer[index].sequence = read_sequence "beat read out of order";
    read_sequence := (read_sequence + 1) % (2*DEPTH);
    buffer[index].unread := false;
    domain[read_side].pointer := increment(before.pointer);
  endif;

  handshake_edge(read_side, lag_req, lag_ack, lag_pointer, lag_reset);
  mark_changes(read_side, before);
end;
end;

-- properties

invariant "controller never holds more credits than free entries"
  controller_credits
  + (replay_credit ? 1 : 0)
  + (input_beat.valid ? 1 : 0)
  + unread_entries() <= DEPTH;

invariant "replay_active is low during a write side reset"
  replay_active -> !domain[write_side].reset;

-- every state before calm can reach calm by releasing its resets, so it is
-- enough that both sides reopen from every calm state
liveness "both sides reopen"
  !CHECK_LIVENESS | !calm | open(domain[write_side]) & open(domain[read_side]);

invariant "acknowledge seen high while nothing is requested"
  LEVELS = 2
  | (domain[write_side].requester = req_idle -> !peer_ack_seen(domain[write_side]))
  & (domain[read_side].requester = req_idle -> !peer_ack_seen(domain[read_side]));

invariant "acknowledge falls during the wait"
  LEVELS = 2
  | (domain[write_side].requester = req_wait -> peer_ack_seen(domain[write_side]))
  & (domain[read_side].requester = req_wait -> peer_ack_seen(domain[read_side]));

-- reachability of the cases that matter

cover "buffer full"
  !TRAFFIC | unread_entries() = DEPTH;

cover "controller holds every credit"
  !TRAFFIC | controller_credits = DEPTH;

cover "read pointer about to wrap"
  !TRAFFIC | domain[read_side].pointer = 2*DEPTH-1 & buffer[DEPTH-1].unread;

cover "beat discarded at a flush"
  !TRAFFIC | input_beat.valid & !open(domain[write_side]);

cover "flush with beats in the buffer"
  !TRAFFIC | !open(domain[write_side]) & !open(domain[read_side]) & buffer[0].unread;

cover "write side reset alone during traffic"
  !TRAFFIC | domain[write_side].reset & !domain[read_side].reset & buffer[0].unread;

cover "read side reset alone during traffic"
  !TRAFFIC | domain[read_side].reset & !domain[write_side].reset & buffer[0].unread;
