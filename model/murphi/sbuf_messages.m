-- =============================================================================
-- sbuf_messages.m : write, commit and read message model
-- =============================================================================

-- Sizes
const
  CELLS : 2;
  WORDS : 2;
  DEPTH : 2;

type
  cell_t  : 0..CELLS-1;
  count_t : 0..WORDS-1;
  slot_t  : 0..DEPTH-1;
  wport_t : 0..1;
  bit_t   : 0..1;

  entry_t : record
    valid    : boolean;
    cell     : cell_t;
    value    : bit_t;
    inflight : boolean;
  end;

  write_port_t : record
    open  : boolean;
    cell  : cell_t;
    count : count_t;
    queue : array [slot_t] of entry_t;
  end;

  -- Every word of an ingress cell carries the cell's value. The block keeps
  -- only the address and the word count, and the framing check makes sure it
  -- saw each beat of the ingress cell it completes.
  ingress_t : record
    next   : count_t;
    cell   : cell_t;
    value  : bit_t;
    intact : boolean;
  end;

  grant_t : record
    valid : boolean;
    port  : wport_t;
  end;

  stage_t : enum { IDLE, GRANTED, ACCESSED };

  access_t : record
    stage  : stage_t;
    data   : bit_t;
    expect : bit_t;
  end;

var
  port      : array [wport_t] of write_port_t;
  ingress   : array [wport_t] of ingress_t;
  decision  : grant_t;
  bank      : array [cell_t] of bit_t;
  committed : array [cell_t] of bit_t;
  newest    : array [cell_t] of bit_t;
  request   : boolean;
  access    : access_t;
  pending   : 0..2;

-- =============================================================================
-- Functions
-- =============================================================================

function queue_count(p : wport_t) : 0..DEPTH;
var n : 0..DEPTH;
begin
  n := 0;
  for s : slot_t do
    if port[p].queue[s].valid then n := n + 1; endif;
  endfor;
  return n;
end;

-- A stripe enters its queue one edge after its last beat, in the order in
-- which the stripes completed, so completion and entry are one step here.
-- Write ready stays high outside reset, and the pipeline model shows that a
-- queue has room when a stripe enters, so only a completing beat waits.
function room(p : wport_t) : boolean;
begin
  return !(port[p].open & port[p].count = WORDS-1 & queue_count(p) = DEPTH);
end;

-- A stripe waits when it is queued and not in flight.
function waiting(p : wport_t; s : slot_t) : boolean;
begin
  return port[p].queue[s].valid & !port[p].queue[s].inflight;
end;

function grantable(p : wport_t) : boolean;
begin
  return exists s : slot_t do waiting(p, s) endexists;
end;

function older_waiting(c : cell_t) : boolean;
begin
  return exists p : wport_t do exists s : slot_t do
           waiting(p, s) & port[p].queue[s].cell = c
         endexists endexists;
end;

-- A stripe that takes over no age is not granted on its entry edge, so while
-- a grant of its port is decided and not yet registered it waits for that
-- edge to pass. It would enter behind the granted stripe either way.
function may_complete(p : wport_t) : boolean;
begin
  return !(decision.valid & decision.port = p & port[p].open
           & port[p].count = WORDS-1 & !older_waiting(port[p].cell));
end;

procedure clear_entry(var e : entry_t);
begin
  e.valid := false;
  undefine e.cell;
  undefine e.value;
  e.inflight := false;
end;

procedure remove_slot(p : wport_t; s : slot_t);
begin
  for k : slot_t do
    if k >= s & k < DEPTH-1 then
      port[p].queue[k] := port[p].queue[k+1];
    endif;
  endfor;
  clear_entry(port[p].queue[DEPTH-1]);
end;

procedure close_cell(p : wport_t);
begin
  port[p].open := false;
  undefine port[p].cell;
  port[p].count := 0;
end;

procedure close_ingress(p : wport_t);
begin
  ingress[p].next := 0;
  undefine ingress[p].cell;
  undefine ingress[p].value;
  ingress[p].intact := false;
end;

procedure clear_access();
begin
  access.stage := IDLE;
  undefine access.data;
  undefine access.expect;
end;

procedure clear_reads();
begin
  request := false;
  clear_access();
  pending := 0;
end;

procedure clear_decision();
begin
  decision.valid := false;
  undefine decision.port;
end;

-- =============================================================================
-- Write port
-- =============================================================================

-- Beat outcome, true when the beat completes a stripe
function accept_beat(p : wport_t; first : boolean; c : cell_t) : boolean;
begin
  if first then
    port[p].open := true;
    port[p].cell := c;
    port[p].count := 1;
    return false;
  endif;

  if !port[p].open then
    return false;
  endif;

  if port[p].count < WORDS-1 then
    port[p].count := port[p].count + 1;
    return false;
  endif;

  return true;
end;

procedure check_framing(p : wport_t);
begin
  assert ingress[p].intact & ingress[p].next = WORDS-1
         & ingress[p].cell = port[p].cell
    "stripe completed from beats of another cell";
end;

-- Cancellation of older stripes of one cell in both queues
procedure cancel_older(c : cell_t);
var s : slot_t;
begin
  for p : wport_t do
    for step : slot_t do
      s := DEPTH-1-step;
      if waiting(p, s) & port[p].queue[s].cell = c then
        remove_slot(p, s);
      endif;
    endfor;
  endfor;
end;

procedure enqueue(p : wport_t);
var placed : boolean;
    c : cell_t;
begin
  c := port[p].cell;
  placed := false;
  for s : slot_t do
    if !placed & !port[p].queue[s].valid then
      port[p].queue[s].valid := true;
      port[p].queue[s].cell := c;
      port[p].queue[s].value := ingress[p].value;
      port[p].queue[s].inflight := false;
      placed := true;
    endif;
  endfor;
  assert placed "stripe entered a full queue";
  newest[c] := ingress[p].value;
  close_cell(p);
end;

-- The scheduler sees a stripe one edge before it enters. A decided grant
-- whose port is left with no waiting stripe was never made.
procedure complete(p : wport_t);
begin
  check_framing(p);
  cancel_older(port[p].cell);
  enqueue(p);
  if decision.valid & !grantable(decision.port) then
    clear_decision();
  endif;
end;

procedure ingress_advance(p : wport_t);
begin
  if ingress[p].next = WORDS-1 then
    close_ingress(p);
  else
    ingress[p].next := ingress[p].next + 1;
  endif;
end;

ruleset p : wport_t; c : cell_t; v : bit_t do
  rule "first beat"
    ingress[p].next = 0
  ==>
  begin
    ingress[p].cell := c;
    ingress[p].value := v;
    ingress[p].intact := true;
    if accept_beat(p, true, c) then endif;
    ingress[p].next := 1;
  end;
endruleset;

ruleset p : wport_t do
  rule "next beat"
    ingress[p].next != 0 & room(p) & may_complete(p)
  ==>
  begin
    if accept_beat(p, false, 0) then
      complete(p);
    else
      assert !(ingress[p].next = WORDS-1 & ingress[p].intact)
        "intact cell did not complete";
    endif;
    ingress_advance(p);
  end;

  -- The ingress abandons its cell, and its next beat is a first beat.
  rule "ingress restart"
    ingress[p].next != 0
  ==>
  begin
    close_ingress(p);
  end;
endruleset;

-- Both ports accept their last beat on one edge, so their stripes enter on one
-- edge, and port 1 wins a shared cell
rule "last beats on one edge"
  ingress[0].next = WORDS-1 & ingress[1].next = WORDS-1
  & room(0) & room(1) & may_complete(0) & may_complete(1)
==>
var done0 : boolean;
    done1 : boolean;
begin
  done0 := accept_beat(0, false, 0);
  done1 := accept_beat(1, false, 0);

  if done0 & done1 & port[0].cell = port[1].cell then
    check_framing(0);
    close_cell(0);
    complete(1);
  else
    if done0 then complete(0); endif;
    if done1 then complete(1); endif;
  endif;

  assert done0 | !ingress[0].intact "intact cell did not complete";
  assert done1 | !ingress[1].intact "intact cell did not complete";
  ingress_advance(0);
  ingress_advance(1);
end;

-- =============================================================================
-- Commit
-- =============================================================================

ruleset p : wport_t do
  rule "commit decision"
    !decision.valid & grantable(p)
  ==>
  begin
    decision.valid := true;
    decision.port := p;
  end;
endruleset;

-- The commit in flight, of either port, is written on the edge that
-- registers this grant. The grant takes the head that the edge leaves.
rule "commit grant registered"
  decision.valid & !port[0].queue[0].inflight & !port[1].queue[0].inflight
==>
var p : wport_t;
begin
  p := decision.port;
  assert port[p].queue[0].valid "commit grant with an empty queue";
  assert !port[p].queue[0].inflight "second grant of an in-flight stripe";

  port[p].queue[0].inflight := true;
  clear_decision();
end;

ruleset p : wport_t do
  rule "commit write"
    port[p].queue[0].inflight
  ==>
  var c : cell_t;
  begin
    assert port[p].queue[0].valid "commit write with an empty queue";
    c := port[p].queue[0].cell;
    bank[c] := port[p].queue[0].value;
    committed[c] := port[p].queue[0].value;
    remove_slot(p, 0);
  end;
endruleset;

-- =============================================================================
-- Reads
-- =============================================================================

-- One read port reads cell 0, which stands for either cell. Requests are
-- served in order, so the pending count replaces the tags.
rule "read request"
  !request & pending < 2
==>
begin
  request := true;
  pending := pending + 1;
end;

rule "read grant"
  request & access.stage = IDLE
==>
begin
  access.stage := GRANTED;
  request := false;
end;

rule "bank access"
  access.stage = GRANTED
==>
begin
  access.data := bank[0];
  access.expect := committed[0];
  access.stage := ACCESSED;
end;

rule "read response"
  access.stage = ACCESSED
==>
begin
  assert pending = (request ? 2 : 1) "response with no request or out of order";
  assert access.data = access.expect
    "response is not the stripe committed before the access";
  pending := pending - 1;
  clear_access();
end;

-- =============================================================================
-- Reset
-- =============================================================================

-- Queued stripes and partial cells are dropped. A head whose grant has
-- registered is still written, so it becomes the newest stripe of its cell.
rule "block reset"
  true
==>
begin
  for c : cell_t do newest[c] := committed[c]; endfor;

  for p : wport_t do
    close_cell(p);
    ingress[p].intact := false;
    for s : slot_t do
      if !port[p].queue[s].inflight then
        clear_entry(port[p].queue[s]);
      endif;
    endfor;
    if port[p].queue[0].valid then
      newest[port[p].queue[0].cell] := port[p].queue[0].value;
    endif;
  endfor;

  clear_decision();
  clear_reads();
end;

-- =============================================================================
-- Start state
-- =============================================================================

startstate
begin
  for p : wport_t do
    close_cell(p);
    for s : slot_t do clear_entry(port[p].queue[s]); endfor;
    close_ingress(p);
  endfor;

  clear_decision();

  for c : cell_t do
    bank[c] := 0;
    committed[c] := 0;
    newest[c] := 0;
  endfor;

  clear_reads();
end;

-- =============================================================================
-- Invariants
-- =============================================================================

invariant "queue packed, in flight only at the head"
  forall p : wport_t do
    forall s : slot_t do
      (s > 0 -> (port[p].queue[s].valid -> port[p].queue[s-1].valid))
      & (s > 0 -> !port[p].queue[s].inflight)
      & (port[p].queue[s].inflight -> port[p].queue[s].valid)
    endforall
  endforall;

invariant "at most one commit in flight"
  !(port[0].queue[0].inflight & port[1].queue[0].inflight);

invariant "one waiting stripe per cell"
  forall p : wport_t do forall s : slot_t do
  forall q : wport_t do forall t : slot_t do
    (waiting(p, s) & waiting(q, t)
     & port[p].queue[s].cell = port[q].queue[t].cell)
    -> (p = q & s = t)
  endforall endforall
  endforall endforall;

invariant "drained cell holds its newest stripe"
  forall c : cell_t do
    (forall p : wport_t do forall s : slot_t do
       !(port[p].queue[s].valid & port[p].queue[s].cell = c)
     endforall endforall)
    -> bank[c] = newest[c]
  endforall;

-- The newest stripe of a cell is the youngest one waiting, or it is stored.
invariant "last completed stripe wins"
  forall c : cell_t do
    forall p : wport_t do forall s : slot_t do
      (waiting(p, s) & port[p].queue[s].cell = c)
      -> port[p].queue[s].value = newest[c]
    endforall endforall
  endforall;

liveness "writes and reads drain"
  !port[0].queue[0].valid & !port[1].queue[0].valid
  & !decision.valid & !request & access.stage = IDLE;
