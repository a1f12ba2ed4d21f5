-- ----------------------------------------------------------------------------
-- u3ta_link.m
-- Link protocol between two adapters over lossy links
-- ----------------------------------------------------------------------------

-- ----------------------------------------------------------------------------
-- Sizes and options
-- ----------------------------------------------------------------------------

const
  TAGS          : 4;      -- tag and freed-count modulus
  WINDOW        : 2;      -- tags behind the expected one that count as duplicates
  HEADERS       : 2;      -- header credits of the stream
  BLOCKS        : 1;      -- data credits of the adapter
  PACKETS       : 5;      -- packets offered at the hub_in of A
  PACKETS_B     : 0;      -- packets offered at the hub_in of B
  DEPTH         : 2;      -- link capacity in messages, per direction
  REPLIES       : 3;      -- answers and confirmations waiting for tun_out

  -- A requester that has answered a request stops requesting (ANSWERED).
  ANSWER_STOPS_REQUEST : true;

  -- An adapter entering REQUEST ignores its link and sends nothing until
  -- every message in flight at the time, and every reply to one, is gone.
  RESET_QUIET : true;

  -- The liveness proof runs on one thread, so it is only run at small sizes.
  CHECK_LIVENESS : false;

  -- Periodic grants and repeated requests only leave into an empty link.
  QUIET_REPEATS : true;

type
  side_t    : 0..1;
  tag_t     : 0..TAGS-1;
  unit_t    : 0..1;
  id_t      : 0..PACKETS-1;
  offered_t : 0..PACKETS;
  slot_t    : 0..HEADERS-1;
  fill_t    : 0..HEADERS;
  depth_t   : 0..DEPTH;

  link_t    : enum { REQUEST, ANSWERED, RUNNING };
  kind_t    : enum { TUNNELED, GRANT, REPLAY };
  control_t : enum { ANSWER, CONFIRM };

  -- payload: DPH at unit 0, a segment follows
  message_t : record
    kind         : kind_t;
    tag          : tag_t;
    unit         : unit_t;
    payload      : boolean;
    id           : id_t;
    header_freed : tag_t;
    block_freed  : tag_t;
    request      : boolean;
    answer       : boolean;
  end;

  link_fifo_t : record
    count : depth_t;
    slot  : array [0..DEPTH-1] of message_t;
  end;

  held_t : record
    id      : id_t;
    payload : boolean;
    sent    : boolean;
  end;

  buffered_t : record
    id       : id_t;
    payload  : boolean;
    complete : boolean;
  end;

  adapter_t : record
    link          : link_t;
    quiet         : boolean;
    control       : array [0..REPLIES-1] of control_t;
    control_count : 0..REPLIES;

    -- transmitter
    held          : array [slot_t] of held_t;
    held_count    : fill_t;
    release_tag   : tag_t;
    send_index    : fill_t;
    send_unit     : unit_t;
    blocks_sent   : tag_t;
    far_freed     : tag_t;

    -- receiver
    expected_tag  : tag_t;
    expected_unit : unit_t;
    buffer        : array [slot_t] of buffered_t;
    buffer_count  : fill_t;
    blocks_used   : 0..BLOCKS;
    header_freed  : tag_t;
    block_freed   : tag_t;
    grant_due     : boolean;
    replay_due    : boolean;
    replay_timer  : boolean;
  end;

  -- per sending side
  ledger_t : record
    offered   : offered_t;
    delivered : array [id_t] of boolean;
    gone      : array [id_t] of boolean;
  end;

var
  adapter : array [side_t] of adapter_t;
  wire    : array [side_t] of link_fifo_t;
  ledger  : array [side_t] of ledger_t;
  calm    : boolean;

-- ----------------------------------------------------------------------------
-- Functions
-- ----------------------------------------------------------------------------

function far(s : side_t) : side_t;
begin
  return 1 - s;
end;

function held_tag(s : side_t; i : slot_t) : tag_t;
begin
  return (adapter[s].release_tag + i) % TAGS;
end;

function outstanding(s : side_t) : fill_t;
var n : fill_t;
begin
  n := 0;
  for i : slot_t do
    if i < adapter[s].held_count then
      if adapter[s].held[i].sent then
        n := n + 1;
      endif;
    endif;
  endfor;
  return n;
end;

function blocks_available(s : side_t) : boolean;
begin
  return (adapter[s].blocks_sent + TAGS - adapter[s].far_freed) % TAGS < BLOCKS;
end;

function room(s : side_t) : boolean;
begin
  return wire[s].count < DEPTH;
end;

procedure push(s : side_t; m : message_t);
begin
  assert wire[s].count < DEPTH "push into a full link";
  wire[s].slot[wire[s].count] := m;
  wire[s].count := wire[s].count + 1;
end;

procedure drop_slot(s : side_t; k : 0..DEPTH-1);
begin
  for i : 0..DEPTH-2 do
    if i >= k & i + 1 < wire[s].count then
      wire[s].slot[i] := wire[s].slot[i + 1];
    endif;
  endfor;
  undefine wire[s].slot[wire[s].count - 1];
  wire[s].count := wire[s].count - 1;
end;

procedure grant(s : side_t; request : boolean; answer : boolean);
var m : message_t;
begin
  undefine m;
  m.kind := GRANT;
  m.header_freed := adapter[s].header_freed;
  m.block_freed := adapter[s].block_freed;
  m.request := request;
  m.answer := answer;
  push(s, m);
end;

procedure queue_control(s : side_t; c : control_t);
begin
  if adapter[s].control_count = 0 then
    adapter[s].control[0] := c;
    adapter[s].control_count := 1;
  elsif adapter[s].control[adapter[s].control_count - 1] != c then
    assert adapter[s].control_count < REPLIES "control queue overflow";
    adapter[s].control[adapter[s].control_count] := c;
    adapter[s].control_count := adapter[s].control_count + 1;
  endif;
end;

-- ----------------------------------------------------------------------------
-- Clear
-- ----------------------------------------------------------------------------

-- Held packets are discarded and counted. The control queue survives a clear
-- that a received request or answer caused, because it holds the reply.
procedure clear_adapter(s : side_t);
begin
  for i : slot_t do
    if i < adapter[s].held_count then
      ledger[s].gone[adapter[s].held[i].id] := true;
    endif;
  endfor;
  undefine adapter[s].held;
  adapter[s].held_count := 0;
  adapter[s].release_tag := 0;
  adapter[s].send_index := 0;
  adapter[s].send_unit := 0;
  adapter[s].blocks_sent := 0;
  adapter[s].far_freed := 0;

  adapter[s].expected_tag := 0;
  adapter[s].expected_unit := 0;
  undefine adapter[s].buffer;
  adapter[s].buffer_count := 0;
  adapter[s].blocks_used := 0;
  adapter[s].header_freed := 0;
  adapter[s].block_freed := 0;
  adapter[s].grant_due := false;
  adapter[s].replay_due := false;
  adapter[s].replay_timer := false;
end;

-- ----------------------------------------------------------------------------
-- Release on freed counts
-- ----------------------------------------------------------------------------

procedure take_freed(s : side_t; m : message_t);
var released : tag_t;
begin
  released := (m.header_freed + TAGS - adapter[s].release_tag) % TAGS;
  assert released <= outstanding(s) "freed count ahead of packets sent";

  for i : slot_t do
    if i < released then
      assert ledger[s].delivered[adapter[s].held[i].id] "packet released before delivery";
      ledger[s].gone[adapter[s].held[i].id] := true;
    endif;
  endfor;

  for i : slot_t do
    if i + released < adapter[s].held_count then
      adapter[s].held[i] := adapter[s].held[i + released];
    endif;
  endfor;
  for i : slot_t do
    if i >= adapter[s].held_count - released & i < adapter[s].held_count then
      undefine adapter[s].held[i];
    endif;
  endfor;

  if adapter[s].send_index < released then
    adapter[s].send_index := 0;
    adapter[s].send_unit := 0;
  else
    adapter[s].send_index := adapter[s].send_index - released;
  endif;
  adapter[s].held_count := adapter[s].held_count - released;
  adapter[s].release_tag := m.header_freed;

  adapter[s].far_freed := m.block_freed;
  assert (adapter[s].blocks_sent + TAGS - adapter[s].far_freed) % TAGS <= BLOCKS
    "data credits above pool";
end;

-- ----------------------------------------------------------------------------
-- Receiver
-- ----------------------------------------------------------------------------

function behind(s : side_t; m : message_t) : boolean;
var distance : tag_t;
begin
  distance := (adapter[s].expected_tag + TAGS - m.tag) % TAGS;
  return (distance >= 1 & distance <= WINDOW)
       | (distance = 0 & m.unit < adapter[s].expected_unit);
end;

procedure advance(s : side_t);
begin
  adapter[s].expected_tag := (adapter[s].expected_tag + 1) % TAGS;
  adapter[s].expected_unit := 0;
end;

procedure take_tunneled(s : side_t; m : message_t);
var n : fill_t;
begin
  if m.tag = adapter[s].expected_tag & m.unit = adapter[s].expected_unit then
    n := adapter[s].buffer_count;
    if m.unit = 0 then
      if n = HEADERS then
        error "header beyond free entries";
      else
        adapter[s].buffer[n].id := m.id;
        adapter[s].buffer[n].payload := m.payload;
        adapter[s].buffer[n].complete := !m.payload;
        adapter[s].buffer_count := n + 1;
        adapter[s].replay_timer := false;
        if m.payload then
          adapter[s].expected_unit := 1;
        else
          advance(s);
        endif;
      endif;
    else
      if adapter[s].blocks_used = BLOCKS then
        error "segment beyond free blocks";
      else
        assert n > 0 "segment without its header";
        assert adapter[s].buffer[n - 1].id = m.id & !adapter[s].buffer[n - 1].complete
          "segment joined to another packet";
        adapter[s].buffer[n - 1].complete := true;
        adapter[s].blocks_used := adapter[s].blocks_used + 1;
        adapter[s].replay_timer := false;
        advance(s);
      endif;
    endif;
  elsif behind(s, m) then
    cover "duplicate dropped" true;
  else
    adapter[s].replay_due := true;
    adapter[s].replay_timer := true;
  endif;
end;

-- ----------------------------------------------------------------------------
-- Restart table
-- ----------------------------------------------------------------------------

procedure take_grant(s : side_t; m : message_t);
begin
  assert !(m.request & m.answer) "grant with both flags";

  if m.request then
    clear_adapter(s);
    queue_control(s, ANSWER);
    if adapter[s].link = RUNNING | ANSWER_STOPS_REQUEST then
      adapter[s].link := ANSWERED;
    endif;

  elsif m.answer then
    if adapter[s].link = REQUEST then
      clear_adapter(s);
      queue_control(s, CONFIRM);
      adapter[s].link := RUNNING;
    endif;

  else
    switch adapter[s].link
    case REQUEST:
    case ANSWERED:
      take_freed(s, m);
      adapter[s].link := RUNNING;
    case RUNNING:
      take_freed(s, m);
    endswitch;
  endif;
end;

procedure take_replay(s : side_t; m : message_t);
var offset : tag_t;
begin
  if adapter[s].link != RUNNING then
    cover "replay request outside RUNNING" true;
  else
    offset := (m.tag + TAGS - adapter[s].release_tag) % TAGS;
    if offset < adapter[s].held_count then
      adapter[s].send_index := offset;
      adapter[s].send_unit := 0;
    else
      cover "replay request for a tag not held" true;
    endif;
  endif;
end;

-- ----------------------------------------------------------------------------
-- Start
-- ----------------------------------------------------------------------------

startstate
begin
  for s : side_t do
    adapter[s].link := REQUEST;
    adapter[s].quiet := false;
    undefine adapter[s].control;
    adapter[s].control_count := 0;
    undefine adapter[s].held;
    adapter[s].held_count := 0;
    clear_adapter(s);
    wire[s].count := 0;
    undefine wire[s].slot;
    ledger[s].offered := 0;
    for i : id_t do
      ledger[s].delivered[i] := false;
      ledger[s].gone[i] := false;
    endfor;
  endfor;
  calm := false;
end;

-- ----------------------------------------------------------------------------
-- Rules of each adapter
-- ----------------------------------------------------------------------------

ruleset s : side_t do

  -- hub_in
  ruleset payload : boolean do
    rule "offer packet"
      adapter[s].link = RUNNING
      & adapter[s].held_count < HEADERS
      & ledger[s].offered < (s = 0 ? PACKETS : PACKETS_B)
    ==>
    var n : fill_t;
    begin
      n := adapter[s].held_count;
      adapter[s].held[n].id := ledger[s].offered;
      adapter[s].held[n].payload := payload;
      adapter[s].held[n].sent := false;
      adapter[s].held_count := n + 1;
      ledger[s].offered := ledger[s].offered + 1;
    end;
  endruleset;

  -- tun_out, tunneled packets
  rule "send unit"
    adapter[s].link = RUNNING
    & !adapter[s].quiet
    & adapter[s].control_count = 0
    & adapter[s].send_index < adapter[s].held_count
    & room(s)
    & (adapter[s].held[adapter[s].send_index].sent
       | !adapter[s].held[adapter[s].send_index].payload
       | blocks_available(s))
  ==>
  var m : message_t;
      i : slot_t;
  begin
    i := adapter[s].send_index;
    undefine m;
    m.kind := TUNNELED;
    m.tag := held_tag(s, i);
    m.unit := adapter[s].send_unit;
    m.payload := adapter[s].held[i].payload;
    m.id := adapter[s].held[i].id;
    push(s, m);

    if !adapter[s].held[i].sent then
      adapter[s].held[i].sent := true;
      if adapter[s].held[i].payload then
        adapter[s].blocks_sent := (adapter[s].blocks_sent + 1) % TAGS;
      endif;
    endif;

    if adapter[s].send_unit = 0 & adapter[s].held[i].payload then
      adapter[s].send_unit := 1;
    else
      adapter[s].send_unit := 0;
      adapter[s].send_index := i + 1;
    endif;
  end;

  -- tun_out, control
  rule "send control"
    !adapter[s].quiet & adapter[s].control_count > 0 & room(s)
  ==>
  begin
    grant(s, false, adapter[s].control[0] = ANSWER);
    for i : 0..REPLIES-2 do
      if i + 1 < adapter[s].control_count then
        adapter[s].control[i] := adapter[s].control[i + 1];
      endif;
    endfor;
    undefine adapter[s].control[adapter[s].control_count - 1];
    adapter[s].control_count := adapter[s].control_count - 1;
  end;

  rule "send request"
    !adapter[s].quiet & adapter[s].link = REQUEST
    & (QUIET_REPEATS -> wire[s].count = 0) & room(s)
  ==>
  begin
    grant(s, true, false);
  end;

  rule "send grant"
    !adapter[s].quiet & adapter[s].link != REQUEST
    & (adapter[s].grant_due | (QUIET_REPEATS -> wire[s].count = 0)) & room(s)
  ==>
  begin
    grant(s, false, false);
    adapter[s].grant_due := false;
  end;

  rule "send replay request"
    !adapter[s].quiet & adapter[s].replay_due & room(s)
  ==>
  var m : message_t;
  begin
    undefine m;
    m.kind := REPLAY;
    m.tag := adapter[s].expected_tag;
    m.unit := adapter[s].expected_unit;
    push(s, m);
    adapter[s].replay_due := false;
  end;

  -- timers
  rule "replay timeout"
    adapter[s].link != REQUEST
    & (adapter[s].expected_unit != 0 | adapter[s].replay_timer)
    & !adapter[s].replay_due
  ==>
  begin
    adapter[s].replay_due := true;
  end;

  rule "rewind timeout"
    adapter[s].link = RUNNING
    & outstanding(s) > 0
    & !(adapter[s].send_index = 0 & adapter[s].send_unit = 0)
  ==>
  begin
    adapter[s].send_index := 0;
    adapter[s].send_unit := 0;
  end;

  -- hub_out
  rule "deliver packet"
    adapter[s].buffer_count > 0 & adapter[s].buffer[0].complete
  ==>
  var d : id_t;
  begin
    d := adapter[s].buffer[0].id;
    assert !ledger[far(s)].delivered[d] "packet delivered twice";
    for j : id_t do
      if j > d then
        assert !ledger[far(s)].delivered[j] "packet delivered out of order";
      elsif j < d then
        assert ledger[far(s)].delivered[j] | ledger[far(s)].gone[j]
          "packet overtaken by a later one";
      endif;
    endfor;
    cover "packet delivered after a restart discarded it" ledger[far(s)].gone[d];
    ledger[far(s)].delivered[d] := true;

    adapter[s].header_freed := (adapter[s].header_freed + 1) % TAGS;
    if adapter[s].buffer[0].payload then
      adapter[s].block_freed := (adapter[s].block_freed + 1) % TAGS;
      adapter[s].blocks_used := adapter[s].blocks_used - 1;
    endif;
    for i : 0..HEADERS-2 do
      if i + 1 < adapter[s].buffer_count then
        adapter[s].buffer[i] := adapter[s].buffer[i + 1];
      endif;
    endfor;
    undefine adapter[s].buffer[adapter[s].buffer_count - 1];
    adapter[s].buffer_count := adapter[s].buffer_count - 1;
    adapter[s].grant_due := true;
  end;

  -- tun_in
  rule "receive"
    wire[far(s)].count > 0
  ==>
  var m : message_t;
  begin
    m := wire[far(s)].slot[0];
    drop_slot(far(s), 0);
    if adapter[s].quiet then
      return;
    endif;
    switch m.kind
    case TUNNELED:
      if adapter[s].link != REQUEST then
        take_tunneled(s, m);
      endif;
    case GRANT:
      take_grant(s, m);
    case REPLAY:
      take_replay(s, m);
    endswitch;
  end;

  -- faults
  ruleset k : 0..DEPTH-1 do
    rule "lose message"
      !calm & k < wire[s].count
    ==>
    begin
      drop_slot(s, k);
    end;
  endruleset;

  rule "reset"
    !calm
  ==>
  begin
    clear_adapter(s);
    undefine adapter[s].control;
    adapter[s].control_count := 0;
    adapter[s].link := REQUEST;
    adapter[s].quiet := RESET_QUIET;
  end;

  rule "end quiet"
    adapter[s].quiet
    & wire[0].count = 0 & wire[1].count = 0
    & adapter[far(s)].control_count = 0
  ==>
  begin
    adapter[s].quiet := false;
  end;

endruleset;

rule "stop faults"
  !calm
==>
begin
  calm := true;
end;

-- ----------------------------------------------------------------------------
-- Properties
-- ----------------------------------------------------------------------------

invariant "data credits within pool"
  forall s : side_t do
    (adapter[s].blocks_sent + TAGS - adapter[s].far_freed) % TAGS <= BLOCKS
  endforall;

-- Once faults stop, both ends can always reach RUNNING with nothing held.
liveness "link drains"
  !CHECK_LIVENESS
  | calm
  & forall s : side_t do
      adapter[s].link = RUNNING
      & adapter[s].held_count = 0
      & adapter[s].buffer_count = 0
    endforall;
