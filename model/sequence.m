-- Ammonite-GTPU session lane: sequence rules of one session, record by record

const
  -- The 16-bit sequence space is cut to 5 bits. Eight slots still divide it, and
  -- window, far-ahead and behind distances all still exist (0-7, 8-15, 16-31).
  SEQ_SPACE : 32;
  HALF_SPACE : 16;
  SLOTS : 8;
  HANDLES : 8;

  -- 0 is the design, 1 to 3 are known-bad variants that the checks must catch
  --   1: remove and install clear the context without a drop record
  --   2: the aging sweep and a far-ahead packet release in slot order
  --   3: the sweep runs only while two or more packets are held
  MUTATION : 0;

type
  Seq : 0 .. SEQ_SPACE - 1;
  Slot : 0 .. SLOTS - 1;
  Count : 0 .. SLOTS;
  Handle : 0 .. HANDLES - 1;
  Teid : enum { TEID_A, TEID_B };
  Kind : enum { FORWARD, HOLD, LATE, DUPLICATE, MISS };
  PacketState : enum { IDLE, IN_LANE, HELD };

  HandleList : record
    count : Count;
    entry : array [0 .. SLOTS - 2] of Handle;
  end;

var
  -- TEID table: the way that the session occupies
  entry_valid : boolean;
  entry_teid : Teid;

  -- session context
  started : boolean;
  expected : Seq;
  held : array [Slot] of boolean;
  timed_out : boolean;

  -- held handle store and the lane's held count
  store : array [Slot] of Handle;
  held_count : Count;

  -- scheduler: every handle it gave out and the last sequence number sent on
  packet_state : array [Handle] of PacketState;
  packet_seq_valid : array [Handle] of boolean;
  packet_seq : array [Handle] of Seq;
  delivered_valid : boolean;
  delivered : Seq;

  traffic_stopped : boolean;

-- helpers

function distance(origin : Seq; target : Seq) : Seq;
begin
  return (target + SEQ_SPACE - origin) % SEQ_SPACE;
end;

function anything_held() : boolean;
begin
  return exists k : Slot do held[k] end;
end;

function held_slots() : Count;
var n : Count;
begin
  n := 0;
  for k : Slot do
    if held[k] then
      n := n + 1;
    end;
  end;
  return n;
end;

-- The lane never looks inside a handle, so any handle that no held packet owns will
-- do. Taking the one numbered after the packet's slot keeps handle permutations out
-- of the state space.
function new_handle(preferred : Handle) : Handle;
begin
  if packet_state[preferred] = IDLE then
    return preferred;
  end;
  for h : Handle do
    if packet_state[h] = IDLE then
      return h;
    end;
  end;
  error "no free handle";
end;

-- scheduler side: a record that the packet's state does not expect is an error

procedure check_order(s : Seq);
begin
  if delivered_valid then
    assert distance(delivered, s) >= 1 & distance(delivered, s) <= HALF_SPACE
      "packets leave in sequence order";
  end;
  delivered_valid := true;
  delivered := s;
end;

procedure retire(h : Handle);
begin
  packet_state[h] := IDLE;
  undefine packet_seq_valid[h];
  undefine packet_seq[h];
end;

procedure receive_packet_record(kind : Kind; h : Handle);
begin
  assert packet_state[h] = IN_LANE "record for a packet that is not in the lane";
  switch kind
  case FORWARD:
    if packet_seq_valid[h] then
      check_order(packet_seq[h]);
    end;
    retire(h);
  case HOLD:
    assert packet_seq_valid[h] "hold of a packet without a sequence number";
    packet_state[h] := HELD;
  else
    retire(h);
  end;
end;

procedure receive_release(list : HandleList);
begin
  assert list.count >= 1 "release record without handles";
  for i : 0 .. SLOTS - 2 do
    if i < list.count then
      assert packet_state[list.entry[i]] = HELD "release of a packet that is not held";
      check_order(packet_seq[list.entry[i]]);
      retire(list.entry[i]);
    end;
  end;
end;

procedure receive_drop(list : HandleList);
var previous : Seq;
begin
  assert list.count >= 1 "drop record without handles";
  for i : 0 .. SLOTS - 2 do
    if i < list.count then
      assert packet_state[list.entry[i]] = HELD "drop of a packet that is not held";
      if i > 0 then
        assert distance(previous, packet_seq[list.entry[i]]) >= 1
             & distance(previous, packet_seq[list.entry[i]]) < SLOTS
          "drop record in sequence order";
      end;
      previous := packet_seq[list.entry[i]];
      retire(list.entry[i]);
    end;
  end;
end;

procedure session_restarts();
begin
  delivered_valid := false;
  undefine delivered;
end;

-- lane side

procedure take_slot(k : Slot; var list : HandleList);
begin
  list.entry[list.count] := store[k];
  list.count := list.count + 1;
  held[k] := false;
  undefine store[k];
  held_count := held_count - 1;
end;

-- everything held, oldest first, and the number after the last one
procedure take_all(var list : HandleList; var next : Seq);
var k : Slot;
begin
  undefine list;
  list.count := 0;
  undefine next;
  for i := 0 to SLOTS - 1 do
    k := (expected + 1 + i) % SLOTS;
    if MUTATION = 2 then
      k := i;
    end;
    if held[k] then
      take_slot(k, list);
      next := (expected + 1 + i + 1) % SEQ_SPACE;
    end;
  end;
end;

procedure clear_context();
begin
  started := false;
  undefine expected;
  for k : Slot do
    held[k] := false;
    undefine store[k];
  end;
  undefine timed_out;
end;

procedure drop_all();
var list : HandleList;
var next : Seq;
begin
  if anything_held() then
    take_all(list, next);
    if MUTATION != 1 then
      receive_drop(list);
    end;
  end;
end;

procedure packet_arrives(h : Handle; teid : Teid; seq_valid : boolean; s : Seq);
var d : Seq;
var list : HandleList;
var next : Seq;
var k : Slot;
begin
  packet_state[h] := IN_LANE;
  packet_seq_valid[h] := seq_valid;
  if seq_valid then
    packet_seq[h] := s;
  end;

  if !(entry_valid & entry_teid = teid) then
    receive_packet_record(MISS, h);
    return;
  end;

  if !seq_valid then
    receive_packet_record(FORWARD, h);
    return;
  end;

  if !started then
    started := true;
    expected := (s + 1) % SEQ_SPACE;
    receive_packet_record(FORWARD, h);
    return;
  end;

  d := distance(expected, s);

  -- in order: forward, then the run of held packets behind it
  if d = 0 then
    receive_packet_record(FORWARD, h);
    expected := (s + 1) % SEQ_SPACE;
    undefine list;
    list.count := 0;
    while held[expected % SLOTS] do
      take_slot(expected % SLOTS, list);
      expected := (expected + 1) % SEQ_SPACE;
    end;
    if list.count > 0 then
      receive_release(list);
      if anything_held() then
        timed_out := false;
      else
        undefine timed_out;
      end;
    end;

  -- inside the window
  elsif d < SLOTS then
    k := s % SLOTS;
    if held[k] then
      receive_packet_record(DUPLICATE, h);
    else
      if !anything_held() then
        timed_out := false;
      end;
      held[k] := true;
      store[k] := h;
      held_count := held_count + 1;
      receive_packet_record(HOLD, h);
    end;

  -- far ahead: flush the window and restart behind this packet
  elsif d < HALF_SPACE then
    take_all(list, next);
    if list.count > 0 then
      receive_release(list);
    end;
    receive_packet_record(FORWARD, h);
    expected := (s + 1) % SEQ_SPACE;
    undefine timed_out;

  else
    receive_packet_record(LATE, h);
  end;
end;

-- start after the clear that follows a core reset: nothing installed

startstate "cleared"
begin
  entry_valid := false;
  undefine entry_teid;
  clear_context();
  held_count := 0;
  for h : Handle do
    packet_state[h] := IDLE;
    undefine packet_seq_valid[h];
    undefine packet_seq[h];
  end;
  session_restarts();
  traffic_stopped := false;
end;

-- packets

ruleset teid : Teid; s : Seq do
  rule "packet"
    !traffic_stopped
  ==>
  begin
    packet_arrives(new_handle(s % SLOTS), teid, true, s);
  end;
end;

ruleset teid : Teid do
  rule "packet without sequence number"
    !traffic_stopped
  ==>
  begin
    packet_arrives(new_handle(0), teid, false, 0);
  end;
end;

-- commands, ordered with the packets

ruleset teid : Teid do
  rule "install"
    !traffic_stopped & (!entry_valid | entry_teid = teid)
  ==>
  begin
    if entry_valid then
      drop_all();
    end;
    clear_context();
    entry_valid := true;
    entry_teid := teid;
    session_restarts();
    assert forall h : Handle do packet_state[h] != HELD end
      "install over a live session drops its held packets";
  end;

  rule "remove"
    !traffic_stopped & entry_valid & entry_teid = teid
  ==>
  begin
    drop_all();
    clear_context();
    entry_valid := false;
    undefine entry_teid;
    session_restarts();
    assert forall h : Handle do packet_state[h] != HELD end
      "remove drops the held packets";
  end;
end;

-- aging

rule "hold time reaches the timeout"
  anything_held() & !timed_out
==>
begin
  timed_out := true;
end;

rule "sweep"
  held_count > 0 & (MUTATION != 3 | held_count > 1)
==>
var list : HandleList;
var next : Seq;
begin
  if anything_held() & timed_out then
    take_all(list, next);
    expected := next;
    receive_release(list);
    undefine timed_out;
  end;
end;

-- from here on only the aging sweep acts

rule "traffic stops"
  !traffic_stopped
==>
begin
  traffic_stopped := true;
end;

-- properties

invariant "every packet is reported"
  forall h : Handle do packet_state[h] != IN_LANE end;

invariant "held count matches the bitmap"
  held_count = held_slots();

invariant "held packets sit in their own slot inside the window"
  forall k : Slot do
    held[k] ->
      (packet_state[store[k]] = HELD
       & packet_seq[store[k]] % SLOTS = k
       & distance(expected, packet_seq[store[k]]) >= 1
       & distance(expected, packet_seq[store[k]]) < SLOTS)
  end;

invariant "every held packet is in the store"
  forall h : Handle do
    packet_state[h] = HELD -> exists k : Slot do held[k] & store[k] = h end
  end;

invariant "expected follows the last packet sent on"
  started -> (delivered_valid & expected = (delivered + 1) % SEQ_SPACE);

invariant "nothing is held before the first packet"
  !started -> !anything_held();

liveness "held packets leave"
  forall h : Handle do packet_state[h] != HELD end;
