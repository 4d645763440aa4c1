-- Ammonite-GTPU session lane: stages L0 to L5, cycle by cycle

const
  -- Two slots and a 2-bit sequence number. Packets come in order or one ahead, which
  -- gives forward, hold, release and duplicate. Far-ahead (distance 2) and late
  -- (distance 3) outcomes are left to the message-level model.
  SLOTS : 2;
  SEQ_SPACE : 4;
  HALF_SPACE : 3;

  -- five entries let five tokens follow one another from an empty queue, the
  -- fewest that give every same-session spacing up to four
  QUEUE_ENTRIES : 5;

  -- 0 is the design, 1 to 6 are known-bad variants that the checks must catch
  --   1: L1 does not capture the write that lands on its own read edge
  --   2: a token returns its credit when it writes its entry, not when that leaves
  --   3: L0 holds only while an install or remove is in L1 or L2
  --   4: the L3 loop ignores its own last result
  --   5: a token that makes no entry keeps its credit
  --   6: L2 does not merge the token at L4
  MUTATION : 0;

type
  Way : 0 .. 1;
  Seq : 0 .. SEQ_SPACE - 1;
  Slot : 0 .. SLOTS - 1;
  Entries : 0 .. QUEUE_ENTRIES;
  Teid : enum { TEID_A, TEID_B };
  Op : enum { PACKET, SWEEP, READ, INSTALL, REMOVE };
  Request : enum {
    IDLE,
    PACKET_A_IN_ORDER, PACKET_A_AHEAD, PACKET_B_IN_ORDER, PACKET_B_AHEAD,
    READ_A, SWEEP_0, SWEEP_1,
    INSTALL_A, INSTALL_B, REMOVE_A, REMOVE_B
  };

  Context : record
    started : boolean;
    expected : Seq;
    held : array [Slot] of boolean;
  end;

  -- the handle of a held packet names its session and sequence number
  Handle : record
    way : Way;
    seq : Seq;
  end;

  Decision : record
    writes : boolean;
    hold : boolean;
    hold_slot : Slot;
    release : array [Slot] of boolean;
    release_origin : Seq;
    entry : boolean;
  end;

  -- L1 to L3. A sweep names its session. For the rest the model compares TEIDs as
  -- it reads them at L1, which gives what L2 gets because no table write meets a
  -- token in flight.
  Front : record
    op : Op;
    teid : Teid;
    seq : Seq;
    hit : boolean;
    way : Way;

    -- what the sequential lane gives this token, taken at L0
    expect_hit : boolean;
    expect_way : Way;
    expect_context : Context;
  end;

  -- L4
  Back : record
    op : Op;
    teid : Teid;
    seq : Seq;
    hit : boolean;
    way : Way;
    result : Context;
    decision : Decision;
  end;

var
  -- memories: TEID table and context words of one set, held handles of its sessions
  table_valid : array [Way] of boolean;
  table_teid : array [Way] of Teid;
  context_memory : array [Way] of Context;
  handle_memory : array [Way] of array [Slot] of Handle;

  -- stage registers (L0 is the admission itself)
  front_valid : array [1 .. 3] of boolean;
  front : array [1 .. 3] of Front;
  back_valid : boolean;
  back : Back;
  entry_at_l5 : boolean;
  valid_at_l5 : boolean;

  -- L2: the word read at L1 and the write that landed on the same edge
  read_context : Context;
  captured_valid : boolean;
  captured : Context;

  -- L3: the merged word and the registered match with the token ahead
  merged : Context;
  loop_match : boolean;

  release_queue : Entries;
  credits : Entries;
  held_total : 0 .. 2 * SLOTS;

  -- sequential reference lane
  reference_valid : array [Way] of boolean;
  reference_teid : array [Way] of Teid;
  reference_context : array [Way] of Context;

-- helpers

function distance(origin : Seq; target : Seq) : Seq;
begin
  return (target + SEQ_SPACE - origin) % SEQ_SPACE;
end;

function anything_held(c : Context) : boolean;
begin
  return exists k : Slot do c.held[k] end;
end;

function same_context(a : Context; b : Context) : boolean;
begin
  if a.started != b.started then
    return false;
  end;
  if a.started & a.expected != b.expected then
    return false;
  end;
  for k : Slot do
    if a.held[k] != b.held[k] then
      return false;
    end;
  end;
  return true;
end;

procedure clear_context(var c : Context);
begin
  c.started := false;
  undefine c.expected;
  for k : Slot do
    c.held[k] := false;
  end;
end;

-- every held slot, oldest first
procedure release_all(var c : Context; var d : Decision);
begin
  d.release_origin := (c.expected + 1) % SEQ_SPACE;
  for k : Slot do
    d.release[k] := c.held[k];
    c.held[k] := false;
  end;
end;

-- session update, the same in the L3 loop and in the reference lane
procedure update(var c : Context; op : Op; hit : boolean; seq : Seq; var d : Decision);
var offset : Seq;
var last : Seq;
begin
  undefine d;
  d.writes := false;
  d.hold := false;
  for k : Slot do
    d.release[k] := false;
  end;
  d.entry := false;

  switch op

  case PACKET:
    d.entry := true;
    if !hit then
      return;
    end;
    d.writes := true;
    if !c.started then
      c.started := true;
      c.expected := (seq + 1) % SEQ_SPACE;
      return;
    end;
    offset := distance(c.expected, seq);
    if offset = 0 then
      c.expected := (seq + 1) % SEQ_SPACE;
      d.release_origin := c.expected;
      while c.held[c.expected % SLOTS] do
        d.release[c.expected % SLOTS] := true;
        c.held[c.expected % SLOTS] := false;
        c.expected := (c.expected + 1) % SEQ_SPACE;
      end;
    elsif offset < SLOTS then
      if !c.held[seq % SLOTS] then
        c.held[seq % SLOTS] := true;
        d.hold := true;
        d.hold_slot := seq % SLOTS;
      end;
    elsif offset < HALF_SPACE then
      release_all(c, d);
      c.expected := (seq + 1) % SEQ_SPACE;
    end;

  -- Every sweep token here finds its session aged. One that does not acts as a read.
  case SWEEP:
    if anything_held(c) then
      undefine last;
      for i := 1 to SLOTS - 1 do
        if c.held[(c.expected + i) % SLOTS] then
          last := (c.expected + i) % SEQ_SPACE;
        end;
      end;
      release_all(c, d);
      c.expected := (last + 1) % SEQ_SPACE;
      d.writes := true;
      d.entry := true;
    end;

  case READ:

  case INSTALL, REMOVE:
    if op = INSTALL | hit then
      if hit & anything_held(c) then
        release_all(c, d);
        d.entry := true;
      end;
      clear_context(c);
      d.writes := true;
    end;
  end;
end;

function releases(d : Decision) : boolean;
begin
  return exists k : Slot do d.release[k] end;
end;

-- the sequential lane: each token whole, in admission order
procedure reference(var t : Front);
var d : Decision;
var w : Way;
begin
  undefine t.expect_way;
  undefine t.expect_context;
  t.expect_hit := false;

  if t.op = SWEEP then
    t.expect_hit := true;
    t.expect_way := t.way;
  else
    for v : Way do
      if !t.expect_hit & reference_valid[v] & reference_teid[v] = t.teid then
        t.expect_hit := true;
        t.expect_way := v;
      end;
    end;
    if t.op = INSTALL & !t.expect_hit then
      assert !(reference_valid[0] & reference_valid[1]) "install into a full set";
      t.expect_way := (reference_valid[0] ? 1 : 0);
    end;
  end;

  if t.expect_hit | t.op = INSTALL then
    w := t.expect_way;
    t.expect_context := reference_context[w];
    update(reference_context[w], t.op, t.expect_hit, t.seq, d);
    if t.op = INSTALL then
      reference_valid[w] := true;
      reference_teid[w] := t.teid;
    elsif t.op = REMOVE & t.expect_hit then
      reference_valid[w] := false;
      undefine reference_teid[w];
    end;
  end;
end;

function in_flight() : 0 .. 5;
var n : 0 .. 5;
begin
  n := 0;
  for i := 1 to 3 do
    if front_valid[i] then
      n := n + 1;
    end;
  end;
  if back_valid then
    n := n + 1;
  end;
  if valid_at_l5 then
    n := n + 1;
  end;
  return n;
end;

function is_command(op : Op) : boolean;
begin
  return op = INSTALL | op = REMOVE;
end;

-- an install or remove holds L0 until it has left L4
function command_in_flight() : boolean;
begin
  for i := 1 to 3 do
    if front_valid[i] & is_command(front[i].op) & (i <= 2 | MUTATION != 3) then
      return true;
    end;
  end;
  return back_valid & is_command(back.op) & MUTATION != 3;
end;

function held_in_memory() : 0 .. 2 * SLOTS;
var n : 0 .. 2 * SLOTS;
begin
  n := 0;
  for v : Way do
    for k : Slot do
      if context_memory[v].held[k] then
        n := n + 1;
      end;
    end;
  end;
  return n;
end;

function pipeline_empty() : boolean;
begin
  return in_flight() = 0;
end;

function request_op(r : Request) : Op;
begin
  switch r
  case READ_A: return READ;
  case SWEEP_0, SWEEP_1: return SWEEP;
  case INSTALL_A, INSTALL_B: return INSTALL;
  case REMOVE_A, REMOVE_B: return REMOVE;
  else return PACKET;
  end;
end;

function request_teid(r : Request) : Teid;
begin
  switch r
  case PACKET_B_IN_ORDER, PACKET_B_AHEAD, INSTALL_B, REMOVE_B: return TEID_B;
  else return TEID_A;
  end;
end;

function started_way(teid : Teid) : Way;
var w : Way;
begin
  undefine w;
  for v : Way do
    if reference_valid[v] & reference_teid[v] = teid & reference_context[v].started then
      w := v;
    end;
  end;
  return w;
end;

function session_started(teid : Teid) : boolean;
begin
  return exists v : Way do
    reference_valid[v] & reference_teid[v] = teid & reference_context[v].started
  end;
end;

function admissible(r : Request) : boolean;
begin
  if r = IDLE then
    return true;
  end;
  if credits = 0 | command_in_flight() then
    return false;
  end;
  switch request_op(r)
  case SWEEP:
    return held_total > 0;
  case INSTALL, REMOVE:
    return pipeline_empty();
  case PACKET:
    -- a packet that misses, or starts its session, needs only one name
    return session_started(request_teid(r))
         | r = PACKET_A_IN_ORDER | r = PACKET_B_IN_ORDER;
  else
    return true;
  end;
end;

-- a packet's sequence number is what its session expects once L0 takes it, or one more
function packet_seq(r : Request) : Seq;
var offset : Seq;
begin
  offset := (r = PACKET_A_AHEAD | r = PACKET_B_AHEAD ? 1 : 0);
  if session_started(request_teid(r)) then
    return (reference_context[started_way(request_teid(r))].expected + offset) % SEQ_SPACE;
  end;
  return 0;
end;

function has_session(op : Op; hit : boolean) : boolean;
begin
  return hit | op = INSTALL;
end;

procedure clock(r : Request; ready : boolean);
var effective : Context;
var next_read : Context;
var next_captured_valid : boolean;
var next_captured : Context;
var next_merged : Context;
var next_match : boolean;
var handle : Handle;
var k : Slot;
var entries : Entries;
var push : boolean;
var d : Decision;
var w : Way;
begin
  undefine next_read;
  undefine next_captured;
  undefine next_merged;
  next_captured_valid := false;
  next_match := false;
  push := valid_at_l5 & entry_at_l5;

  -- L5: the token writes its entry, or hands back its credit
  if valid_at_l5 & !entry_at_l5 & MUTATION != 5 then
    credits := credits + 1;
  end;
  if push & MUTATION = 2 then
    credits := credits + 1;
  end;

  -- L1: TEID table and context, where a word that L4 writes on this edge reads as the old one
  if front_valid[1] then
    assert !(back_valid & is_command(back.op)) "TEID table read and written in one cycle";
    if front[1].op != SWEEP then
      front[1].hit := false;
      for v : Way do
        if !front[1].hit & table_valid[v] & table_teid[v] = front[1].teid then
          front[1].hit := true;
          front[1].way := v;
        end;
      end;
      if front[1].op = INSTALL & !front[1].hit then
        front[1].way := (table_valid[0] ? 1 : 0);
      end;
    end;
    if has_session(front[1].op, front[1].hit) then
      next_read := context_memory[front[1].way];
      if back_valid & back.decision.writes & back.way = front[1].way & MUTATION != 1 then
        next_captured_valid := true;
        next_captured := back.result;
      end;
    end;
  end;

  -- L2: the token at L4 over the captured write over the word read
  if front_valid[2] & has_session(front[2].op, front[2].hit) then
    next_merged := read_context;
    if captured_valid then
      next_merged := captured;
    end;
    if back_valid & back.decision.writes & back.way = front[2].way & MUTATION != 6 then
      next_merged := back.result;
    end;
    next_match := front_valid[3] & has_session(front[3].op, front[3].hit)
                & front[3].way = front[2].way;
  end;

  -- L3: the loop, a 2:1 mux of the merged word and its own last result, now at L4
  undefine effective;
  if front_valid[3] then
    assert front[3].hit = front[3].expect_hit
         & (!has_session(front[3].op, front[3].hit) | front[3].way = front[3].expect_way)
      "session lookup";
    if has_session(front[3].op, front[3].hit) then
      if loop_match & back_valid & back.decision.writes & MUTATION != 4 then
        effective := back.result;
      else
        effective := merged;
      end;
      assert same_context(effective, front[3].expect_context) "context seen at L3";
    end;
    update(effective, front[3].op, front[3].hit, front[3].seq, d);
  end;

  -- L4: handles of the released slots come out in sequence order, then the writes land
  if back_valid & has_session(back.op, back.hit) then
    w := back.way;
    if releases(back.decision) then
      for i := 0 to SLOTS - 1 do
        k := (back.decision.release_origin + i) % SLOTS;
        if back.decision.release[k] then
          handle := handle_memory[w][k];
          assert handle.way = w & handle.seq = (back.decision.release_origin + i) % SEQ_SPACE
            "released handles";
          undefine handle_memory[w][k];
          held_total := held_total - 1;
        end;
      end;
    end;
    if back.decision.hold then
      handle_memory[w][back.decision.hold_slot].way := w;
      handle_memory[w][back.decision.hold_slot].seq := back.seq;
      held_total := held_total + 1;
    end;
    if back.decision.writes then
      context_memory[w] := back.result;
    end;
    if back.op = INSTALL then
      table_valid[w] := true;
      table_teid[w] := back.teid;
    elsif back.op = REMOVE & back.hit then
      table_valid[w] := false;
      undefine table_teid[w];
    end;
  end;

  -- release queue: an entry leaves in a cycle with le_ready high. A two-record
  -- entry takes two such cycles, which the choice of le_ready already covers.
  entries := release_queue;
  if push then
    assert entries < QUEUE_ENTRIES "release queue overflow";
  end;
  if ready & entries > 0 then
    entries := entries - 1;
    if MUTATION != 2 then
      credits := credits + 1;
    end;
  end;
  if push then
    entries := entries + 1;
  end;
  release_queue := entries;

  -- advance
  valid_at_l5 := back_valid;
  entry_at_l5 := back_valid & back.decision.entry;

  back_valid := front_valid[3];
  undefine back;
  if front_valid[3] then
    back.op := front[3].op;
    back.hit := front[3].hit;
    back.decision := d;
    if has_session(front[3].op, front[3].hit) then
      back.way := front[3].way;
    end;
    if d.writes then
      back.result := effective;
    end;
    if d.hold then
      back.seq := front[3].seq;
    end;
    if front[3].op = INSTALL then
      back.teid := front[3].teid;
    end;
  end;

  front_valid[3] := front_valid[2];
  if front_valid[2] then
    front[3] := front[2];
  else
    undefine front[3];
  end;
  if front_valid[3] & has_session(front[3].op, front[3].hit) then
    merged := next_merged;
    loop_match := next_match;
  else
    undefine merged;
    loop_match := false;
  end;

  front_valid[2] := front_valid[1];
  if front_valid[1] then
    front[2] := front[1];
  else
    undefine front[2];
  end;
  if front_valid[2] & has_session(front[2].op, front[2].hit) then
    read_context := next_read;
    captured_valid := next_captured_valid;
    if next_captured_valid then
      captured := next_captured;
    else
      undefine captured;
    end;
  else
    undefine read_context;
    captured_valid := false;
    undefine captured;
  end;

  -- L0: take one request and run it through the reference lane
  front_valid[1] := r != IDLE;
  undefine front[1];
  if r != IDLE then
    credits := credits - 1;
    front[1].op := request_op(r);
    if front[1].op = SWEEP then
      front[1].hit := true;
      front[1].way := (r = SWEEP_0 ? 0 : 1);
    else
      front[1].teid := request_teid(r);
    end;
    if front[1].op = PACKET then
      front[1].seq := packet_seq(r);
    end;
    reference(front[1]);
  end;
end;

-- after the clear that follows a core reset

startstate "cleared"
begin
  for v : Way do
    table_valid[v] := false;
    undefine table_teid[v];
    clear_context(context_memory[v]);
    undefine handle_memory[v];
    reference_valid[v] := false;
    undefine reference_teid[v];
    clear_context(reference_context[v]);
  end;
  for i := 1 to 3 do
    front_valid[i] := false;
  end;
  undefine front;
  back_valid := false;
  undefine back;
  valid_at_l5 := false;
  entry_at_l5 := false;
  undefine read_context;
  captured_valid := false;
  undefine captured;
  undefine merged;
  loop_match := false;
  release_queue := 0;
  credits := QUEUE_ENTRIES;
  held_total := 0;
end;

-- le_ready matters only while the release queue holds something
ruleset request : Request; ready : boolean do
  rule "cycle"
    admissible(request) & (!ready | release_queue > 0)
  ==>
  begin
    clock(request, ready);
  end;
end;

-- properties

invariant "an idle lane matches the reference lane"
  pipeline_empty() ->
    forall v : Way do
      table_valid[v] = reference_valid[v]
      & (table_valid[v] -> table_teid[v] = reference_teid[v])
      & same_context(context_memory[v], reference_context[v])
    end;

invariant "held handles sit in their own slot"
  forall v : Way do
    forall k : Slot do
      (pipeline_empty() & context_memory[v].held[k]) ->
        (handle_memory[v][k].way = v
         & handle_memory[v][k].seq % SLOTS = k
         & distance(context_memory[v].expected, handle_memory[v][k].seq) >= 1
         & distance(context_memory[v].expected, handle_memory[v][k].seq) < SLOTS)
    end
  end;

invariant "held count of an idle lane"
  pipeline_empty() -> held_total = held_in_memory();

-- The pipeline never stalls after L0 and the queue gives up an entry in every cycle
-- with le_ready high, so a lane that is empty and still refuses a request is the
-- only way it can hang.
invariant "an empty lane takes a request"
  (pipeline_empty() & release_queue = 0) -> credits > 0;
