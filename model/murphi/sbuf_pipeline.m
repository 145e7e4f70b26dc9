-- =============================================================================
-- sbuf_pipeline.m : scheduler pipeline, one rule per clock edge
-- =============================================================================

-- Sizes
const
  CELLS        : 2;
  DEPTH        : 1;
  DEFER        : 1;
  READ_PORTS   : 2;
  REQUEST_SETS : 4;
  HEAD_CHOICES : 16;
  WORDS        : 2;
  BEATS        : 4;
  BANKS        : 6;
  BOUND        : DEFER + 2*DEPTH + 2;
  WAIT_LIMIT   : 4;

type
  cell_t  : 0..CELLS-1;
  word_t  : 0..WORDS-1;
  bank_t  : 0..BANKS-1;
  slot_t  : 0..DEPTH-1;
  wport_t : 0..1;
  rport_t : 0..READ_PORTS-1;
  age_t   : 0..BOUND;
  held_t  : 0..3;

  entry_t : record
    valid    : boolean;
    cell     : cell_t;
    age      : age_t;
    inflight : boolean;
  end;

  -- A completed stripe waits one edge in the stage before it enters the queue.
  -- Its cell is chosen as an input of the edge on which it enters, because
  -- the commit decision of that edge counts the queues after the entry.
  write_port_t : record
    count  : 0..BEATS-1;
    staged : boolean;
    queue  : array [slot_t] of entry_t;
  end;

  -- Only the head request is kept. Entries behind it are never looked at, so
  -- the head's cell and word are chosen when it reaches the head.
  read_port_t : record
    held  : held_t;
    wait  : 0..WAIT_LIMIT;
    cell  : cell_t;
    word  : word_t;
    ready : boolean;
  end;

  grant_t : record
    valid : boolean;
    port  : wport_t;
  end;

  use_t : record
    used : boolean;
    cell : cell_t;
  end;

var
  wport   : array [wport_t] of write_port_t;
  rport   : array [rport_t] of read_port_t;
  commit  : grant_t;
  last    : wport_t;
  pointer : rport_t;

-- =============================================================================
-- Write side
-- =============================================================================

-- The stripes that enter on the coming edge are those staged, of cells c0
-- and c1; port 0's is dropped when both are of one cell.
function enters(p : wport_t; c0 : cell_t; c1 : cell_t) : boolean;
begin
  return wport[p].staged & !(p = 0 & wport[1].staged & c0 = c1);
end;

-- A stripe stays over the coming edge when it is not written on it and no
-- entering stripe of its cell removes it. Only stripes that stay are open:
-- every stripe enters at age 1, so none is granted on its entry edge.
function stays(p : wport_t; s : slot_t; c0 : cell_t; c1 : cell_t) : boolean;
var c : cell_t;
begin
  if !wport[p].queue[s].valid | wport[p].queue[s].inflight then return false; endif;
  c := wport[p].queue[s].cell;
  return !(wport[0].staged & c0 = c) & !(wport[1].staged & c1 = c);
end;

function open(p : wport_t; c0 : cell_t; c1 : cell_t) : boolean;
begin
  return exists s : slot_t do stays(p, s, c0, c1) endexists;
end;

-- Queue full after the edge, counting the entering stripe
function full(p : wport_t; c0 : cell_t; c1 : cell_t) : boolean;
var n : 0..DEPTH+1;
begin
  n := enters(p, c0, c1) ? 1 : 0;
  for s : slot_t do
    if stays(p, s, c0, c1) then n := n + 1; endif;
  endfor;
  return n >= DEPTH;
end;

function due(p : wport_t; c0 : cell_t; c1 : cell_t) : boolean;
begin
  return (exists s : slot_t do
            stays(p, s, c0, c1) & wport[p].queue[s].age >= DEFER endexists)
         | (open(p, c0, c1) & full(p, c0, c1));
end;

-- Age of the head after the edge. The queue is ordered by age, so that is
-- the first stripe that stays.
function oldest(p : wport_t; c0 : cell_t; c1 : cell_t) : age_t;
begin
  for s : slot_t do
    if stays(p, s, c0, c1) then return wport[p].queue[s].age; endif;
  endfor;
  return 0;
end;

-- Of two qualifying ports a full queue goes first, then the older head, and
-- equal ages alternate.
function first_port(c0 : cell_t; c1 : cell_t) : wport_t;
begin
  if full(0, c0, c1) & !full(1, c0, c1) then return 0; endif;
  if full(1, c0, c1) & !full(0, c0, c1) then return 1; endif;
  if oldest(0, c0, c1) > oldest(1, c0, c1) then return 0; endif;
  if oldest(1, c0, c1) > oldest(0, c0, c1) then return 1; endif;
  return 1 - last;
end;

procedure clear_entry(var e : entry_t);
begin
  e.valid := false;
  undefine e.cell;
  undefine e.age;
  e.inflight := false;
end;

procedure remove_slot(p : wport_t; s : slot_t);
begin
  for k : slot_t do
    if k >= s & k < DEPTH-1 then
      wport[p].queue[k] := wport[p].queue[k+1];
    endif;
  endfor;
  clear_entry(wport[p].queue[DEPTH-1]);
end;

-- Older stripes of a cell leave both queues. The head in flight was
-- written earlier on the same edge, so none is in flight here.
procedure cancel_older(c : cell_t);
var s : slot_t;
begin
  for p : wport_t do
    for step : slot_t do
      s := DEPTH-1-step;
      if wport[p].queue[s].valid & wport[p].queue[s].cell = c then
        remove_slot(p, s);
      endif;
    endfor;
  endfor;
end;

procedure enqueue(p : wport_t; c : cell_t);
var placed : boolean;
begin
  placed := false;
  for s : slot_t do
    if !placed & !wport[p].queue[s].valid then
      wport[p].queue[s].valid := true;
      wport[p].queue[s].cell := c;
      wport[p].queue[s].age := 1;
      wport[p].queue[s].inflight := false;
      placed := true;
    endif;
  endfor;
  assert placed "stripe entered a full queue";
end;

-- =============================================================================
-- Read side
-- =============================================================================

function waiting(r : rport_t) : boolean;
begin
  return rport[r].held > 0;
end;

function any_waiting() : boolean;
begin
  return exists r : rport_t do waiting(r) endexists;
end;

function port_at(rank : rport_t) : rport_t;
begin
  return (pointer + rank) % READ_PORTS;
end;

-- Bank use table, one cell per bank and cycle
procedure claim(var table : array [bank_t] of use_t; b : bank_t; c : cell_t);
begin
  assert !table[b].used | table[b].cell = c "bank granted at two cells in one cycle";
  table[b].used := true;
  table[b].cell := c;
end;

-- Step 1 and step 2 of the read grants, returns the ports served
procedure read_grants(var served : array [rport_t] of boolean);
var table : array [bank_t] of use_t;
    r : rport_t;
    t : rport_t;
    usable : 0..BANKS;
    left_out : bank_t;
    rebuilt : boolean;
    target : rport_t;
begin
  for b : bank_t do
    table[b].used := false;
    undefine table[b].cell;
  endfor;
  for q : rport_t do served[q] := false; endfor;

  -- direct grants and their merges
  for rank : rport_t do
    r := port_at(rank);
    if waiting(r) & !served[r] & !table[rport[r].word].used then
      claim(table, rport[r].word, rport[r].cell);
      for other : rport_t do
        t := port_at(other);
        if waiting(t) & rport[t].cell = rport[r].cell
           & rport[t].word = rport[r].word then
          served[t] := true;
        endif;
      endfor;
    endif;
  endfor;

  -- one rebuild and its merges
  rebuilt := false;
  for rank : rport_t do
    r := port_at(rank);
    if !rebuilt & waiting(r) & !served[r] then
      usable := 0;
      left_out := BANKS-1;
      for b : bank_t do
        if b != rport[r].word then
          if !table[b].used | table[b].cell = rport[r].cell then
            usable := usable + 1;
          else
            left_out := b;
          endif;
        endif;
      endfor;
      if usable >= BANKS-2 then
        rebuilt := true;
        target := r;
        for b : bank_t do
          if b != rport[r].word & b != left_out then
            claim(table, b, rport[r].cell);
          endif;
        endfor;
      endif;
    endif;
  endfor;

  if rebuilt then
    for q : rport_t do
      if waiting(q) & !served[q] & rport[q].cell = rport[target].cell
         & rport[q].word = rport[target].word then
        served[q] := true;
      endif;
    endfor;
  endif;
end;

-- =============================================================================
-- Schedule
-- =============================================================================

-- Decision of one cycle, from the state after the previous edge
procedure schedule(var commit_next : grant_t; var reads : boolean;
                   var served : array [rport_t] of boolean; c0 : cell_t; c1 : cell_t);
begin
  commit_next.valid := false;
  undefine commit_next.port;
  reads := false;
  for q : rport_t do served[q] := false; endfor;

  if due(0, c0, c1) | due(1, c0, c1) then
    commit_next.valid := true;
    if due(0, c0, c1) & due(1, c0, c1) then commit_next.port := first_port(c0, c1);
    elsif due(0, c0, c1) then commit_next.port := 0;
    else commit_next.port := 1;
    endif;
  elsif !any_waiting() & (open(0, c0, c1) | open(1, c0, c1)) then
    commit_next.valid := true;
    if open(0, c0, c1) & open(1, c0, c1) then commit_next.port := first_port(c0, c1);
    elsif open(0, c0, c1) then commit_next.port := 0;
    else commit_next.port := 1;
    endif;
  elsif any_waiting() then
    reads := true;
    read_grants(served);
  endif;
end;

function requested(requests : 0..REQUEST_SETS-1; q : rport_t) : boolean;
begin
  return (requests / (1 << q)) % 2 = 1;
end;

function head_digit(heads : 0..HEAD_CHOICES-1; q : rport_t) : 0..CELLS*WORDS-1;
begin
  return (heads / (1 << (2*q))) % (CELLS * WORDS);
end;

-- Inputs that change nothing are left at zero, so that each successor state
-- is reached by one choice only.
function relevant(beat0 : boolean; beat1 : boolean; cell0 : cell_t;
                  cell1 : cell_t; requests : 0..REQUEST_SETS-1;
                  heads : 0..HEAD_CHOICES-1) : boolean;
var commit_next : grant_t;
    reads : boolean;
    served : array [rport_t] of boolean;
    after : 0..4;
    busy : boolean;
begin
  if cell0 != 0 & !wport[0].staged then return false; endif;
  if cell1 != 0 & !wport[1].staged then return false; endif;

  busy := false;
  for q : rport_t do
    if requested(requests, q) & !rport[q].ready then return false; endif;
    if head_digit(heads, q) != 0 & rport[q].held = 0
       & !requested(requests, q) then
      return false;
    endif;
    if head_digit(heads, q) != 0 & rport[q].held > 0 then busy := true; endif;
  endfor;

  -- A new head for an empty buffer is always taken, so the schedule is needed
  -- only where a held head may be served.
  if !busy then return true; endif;

  schedule(commit_next, reads, served, cell0, cell1);
  for q : rport_t do
    after := rport[q].held + (requested(requests, q) ? 1 : 0) - (served[q] ? 1 : 0);
    if head_digit(heads, q) != 0
       & !(after > 0 & (served[q] | rport[q].held = 0)) then
      return false;
    endif;
  endfor;
  return true;
end;

-- =============================================================================
-- Clock edge
-- =============================================================================

-- Inputs of one cycle: a beat on each write port, the cell of a stripe that
-- enters its queue, a request on each read port, and the cell and word of each new
-- head request.
ruleset beat0 : boolean; beat1 : boolean; cell0 : cell_t; cell1 : cell_t;
        requests : 0..REQUEST_SETS-1; heads : 0..HEAD_CHOICES-1 do
rule "clock edge"
  relevant(beat0, beat1, cell0, cell1, requests, heads)
==>
var commit_next : grant_t;
    reads : boolean;
    served : array [rport_t] of boolean;
    beat : array [wport_t] of boolean;
    cell : array [wport_t] of cell_t;
    done : array [wport_t] of boolean;
    accepted : boolean;
    before : held_t;
    choice : 0..CELLS*WORDS-1;
    now : 0..BOUND;
begin
  beat[0] := beat0;
  beat[1] := beat1;
  cell[0] := cell0;
  cell[1] := cell1;

  -- schedule
  schedule(commit_next, reads, served, cell0, cell1);
  if reads then
    assert !commit_next.valid "commit granted with reads";
    assert (exists q : rport_t do waiting(q) & (exists o : rport_t do
              o != q & waiting(o) endexists) endexists)
           -> (exists q : rport_t do served[q] & (exists o : rport_t do
              o != q & served[o] endexists) endexists)
      "two waiting reads not served in one read cycle";
    assert exists q : rport_t do served[q] endexists "read cycle serves nothing";
    pointer := (pointer + 1) % READ_PORTS;
  endif;

  -- bank access edge of the previous commit grant
  if commit.valid then
    assert wport[commit.port].queue[0].valid & wport[commit.port].queue[0].inflight
      "commit write without its stripe";
    now := wport[commit.port].queue[0].age + 1;
    assert now >= 3 "stripe committed before T + 3";
    remove_slot(commit.port, 0);
  endif;

  -- ages
  for p : wport_t do
    for s : slot_t do
      if wport[p].queue[s].valid then
        assert wport[p].queue[s].age < BOUND "stripe not committed by T + L + 2D + 2";
        wport[p].queue[s].age := wport[p].queue[s].age + 1;
      endif;
    endfor;
  endfor;

  -- stripes completed on the previous edge enter their queues
  if wport[0].staged & wport[1].staged & cell[0] = cell[1] then
    wport[0].staged := false;
  endif;
  for p : wport_t do
    if wport[p].staged then
      cancel_older(cell[p]);
      enqueue(p, cell[p]);
    endif;
  endfor;

  -- The grant registers take the head that the edge leaves in the granted
  -- queue, after the entries and removals above.
  commit := commit_next;
  if commit.valid then
    wport[commit.port].queue[0].inflight := true;
    last := commit.port;
  endif;

  -- write beats and completions
  for p : wport_t do
    done[p] := false;
    if beat[p] then
      if wport[p].count = BEATS-1 then
        done[p] := true;
        wport[p].count := 0;
      else
        wport[p].count := wport[p].count + 1;
      endif;
    endif;
  endfor;

  -- Write ready stays high outside reset, so beats are never refused here.
  -- Room for each staged stripe is checked when it enters.
  for p : wport_t do
    wport[p].staged := done[p];
  endfor;

  -- read requests, buffers and ready registers
  for q : rport_t do
    choice := head_digit(heads, q);
    before := rport[q].held;
    accepted := rport[q].ready & requested(requests, q);

    if served[q] then
      assert before > 0 "grant to an empty request buffer";
      rport[q].held := before - 1;
    endif;
    if accepted then
      assert rport[q].held < 3 "request buffer overflow";
      rport[q].held := rport[q].held + 1;
    endif;

    if served[q] | rport[q].held = 0 then
      rport[q].wait := 0;
    else
      assert rport[q].wait < WAIT_LIMIT "read request starves";
      rport[q].wait := rport[q].wait + 1;
    endif;

    if rport[q].held = 0 then
      undefine rport[q].cell;
      undefine rport[q].word;
    elsif served[q] | before = 0 then
      rport[q].cell := choice / WORDS;
      rport[q].word := choice % WORDS;
    endif;

    rport[q].ready := before + (accepted ? 1 : 0) <= 2;
  endfor;
end;
endruleset;

-- =============================================================================
-- Start state
-- =============================================================================

startstate
begin
  for p : wport_t do
    wport[p].count := 0;
    wport[p].staged := false;
    for s : slot_t do clear_entry(wport[p].queue[s]); endfor;
  endfor;
  for q : rport_t do
    rport[q].held := 0;
    rport[q].wait := 0;
    undefine rport[q].cell;
    undefine rport[q].word;
    rport[q].ready := true;
  endfor;
  commit.valid := false;
  undefine commit.port;
  last := 0;
  pointer := 0;
end;

-- =============================================================================
-- Invariants
-- =============================================================================

invariant "in flight only at the head of one port"
  !(wport[0].queue[0].inflight & wport[1].queue[0].inflight)
  & forall p : wport_t do
      forall s : slot_t do
        (s > 0 -> !wport[p].queue[s].inflight)
        & (wport[p].queue[s].inflight -> commit.valid & commit.port = p)
      endforall
    endforall;
