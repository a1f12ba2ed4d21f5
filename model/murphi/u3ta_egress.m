-- ----------------------------------------------------------------------------
-- u3ta_egress.m
-- Egress pipeline, cycle by cycle
-- ----------------------------------------------------------------------------

-- ----------------------------------------------------------------------------
-- Sizes and options
-- ----------------------------------------------------------------------------

const
  STREAMS   : 2;      -- one stream per adapter, each with its own blocks
  ENTRIES   : 4;      -- reorder tracker entries of all streams
  HEADERS   : 2;      -- header entries and header credits per stream
  BLOCKS    : 2;      -- blocks and data credits per stream, one word each
  PACKETS   : 2;      -- packets sent per stream and restart
  FIFO      : 2;      -- write FIFO words, STREAMS / 2 + 1
  CLEARS    : 0;      -- receive clears (restarts), 1 in the clear runs

  -- The liveness proof runs on one thread, so it is only run at small sizes.
  CHECK_LIVENESS : false;

  -- The far rewind timer as well as replay requests.
  REWIND_TIMER : false;

  -- The rebuilder reads a word only once its write has been done. Without
  -- this it relies on the DPH wait alone.
  READ_WAITS_FOR_WRITE : true;

  -- A clear also removes the words of that adapter from the write FIFO.
  CLEAR_SQUASHES_FIFO : true;

  -- The entry of the packet being emitted lives until its final word is
  -- launched, even when all its words are written earlier.
  LAUNCH_HOLDS_ENTRY : true;

  -- An entry also frees when its last segment is accepted and no word is
  -- left to write. Without this only a word write frees an entry.
  ACCEPT_FREES_ENTRY : true;

  -- The rebuilder takes length, head block and DPH kind from the header
  -- state array. Without this it takes them from a tracker hit at launch.
  STATE_FROM_ARRAY : true;

type
  stream_t  : 0..STREAMS-1;
  entry_t   : scalarset(ENTRIES);
  block_t   : 0..BLOCKS-1;
  tag_t     : 0..PACKETS;
  unit_t    : 0..1;
  beat_t    : 0..1;
  length_t  : 0..2;       -- payload beats after realignment, 0 for none
  halves_t  : 1..2;
  slot_t    : 0..HEADERS-1;
  fill_t    : 0..HEADERS;
  depth_t   : 0..FIFO;

  -- one tun_in beat after realignment, unit 0 is the DPH
  flit_t : record
    valid  : boolean;
    stream : stream_t;
    tag    : tag_t;
    unit   : unit_t;
    beat   : beat_t;
    last   : boolean;
    empty  : boolean;     -- zero-length segment
    keep   : boolean;     -- passed the checks of its first beat
    block  : block_t;
  end;

  word_t : record
    stream : stream_t;
    block  : block_t;
    tag    : tag_t;
    entry  : entry_t;
    halves : halves_t;
    old    : boolean;     -- pushed before a clear of its adapter
  end;

  tracker_t : record
    valid   : boolean;
    stream  : stream_t;
    tag     : tag_t;
    length  : length_t;
    ended   : boolean;    -- last segment accepted
    written : 0..2;       -- beats written to the data macros
  end;

  -- header queue entry with its state array, in order per stream
  packet_t : record
    tag      : tag_t;
    entry    : entry_t;    -- while the tracker entry is live
    length   : length_t;
    arrived  : boolean;    -- first segment seen by the tracker match
    placed   : boolean;    -- head block known
    block    : block_t;
    complete : boolean;    -- tracker entry freed
  end;

  memory_t : record
    owned   : boolean;
    written : 0..2;
    tag     : tag_t;      -- owner tag of the data last written
    stale   : boolean;    -- written by a packet of an earlier restart
  end;

  -- far transmitter of one stream
  source_t : record
    offered   : tag_t;
    freed     : tag_t;
    send_tag  : tag_t;
    send_unit : unit_t;
    length    : array [0..PACKETS-1] of length_t;
  end;

  rebuilder_t : enum { IDLE, PAYLOAD };

var
  phase      : boolean;                 -- true on write cycles
  source     : array [stream_t] of source_t;
  burst      : flit_t;                  -- unit on tun_in still being sent
  port       : flit_t;                  -- tun_in port register
  check      : flit_t;                  -- header and position check
  match      : flit_t;                  -- tracker match
  assembly   : flit_t;                  -- first half of a word

  expected_tag  : array [stream_t] of tag_t;
  expected_unit : array [stream_t] of unit_t;
  open_keep     : array [stream_t] of boolean;

  tracker    : array [entry_t] of tracker_t;
  queue      : array [stream_t] of array [slot_t] of packet_t;
  queued     : array [stream_t] of fill_t;
  memory     : array [stream_t] of array [block_t] of memory_t;

  fifo       : array [0..FIFO-1] of word_t;
  fifo_count : depth_t;

  rebuilder  : rebuilder_t;
  out_stream : stream_t;
  out_beat   : beat_t;
  out_length : length_t;
  following  : boolean;                 -- packet was incomplete at launch
  out_entry  : entry_t;
  hub_valid  : boolean;
  hub_stream : stream_t;
  hub_tag    : tag_t;
  hub_last   : boolean;
  hub_frees  : boolean;                  -- last beat of a packet
  emitted    : array [stream_t] of tag_t;

  clears     : 0..CLEARS;

-- ----------------------------------------------------------------------------
-- Functions
-- ----------------------------------------------------------------------------

procedure idle_flit(var f : flit_t);
begin
  undefine f;
  f.valid := false;
end;

procedure idle_entry(e : entry_t);
begin
  undefine tracker[e];
  tracker[e].valid := false;
end;

procedure idle_rebuilder();
begin
  rebuilder := IDLE;
  undefine out_stream;
  undefine out_beat;
  undefine out_length;
  following := false;
  undefine out_entry;
end;

function entry_free() : boolean;
begin
  return exists e : entry_t do !tracker[e].valid endexists;
end;

-- Free entries are alike, so any one can be taken.
function free_entry() : entry_t;
begin
  for e : entry_t do
    if !tracker[e].valid then
      return e;
    endif;
  endfor;
  error "no free tracker entry";
end;

function free_block(s : stream_t) : 0..BLOCKS;
begin
  for b : block_t do
    if !memory[s][b].owned then
      return b;
    endif;
  endfor;
  return BLOCKS;
end;

-- queue index of the packet with tag t
function slot_of(s : stream_t; t : tag_t) : 0..HEADERS;
begin
  for i : slot_t do
    if i < queued[s] then
      if queue[s][i].tag = t then
        return i;
      endif;
    endif;
  endfor;
  return HEADERS;
end;

-- key match of stream s and tag t against the tracker
function entry_hit(s : stream_t; t : tag_t) : boolean;
begin
  return exists e : entry_t do
           tracker[e].valid & tracker[e].stream = s & tracker[e].tag = t
         endexists;
end;

function entry_of(s : stream_t; t : tag_t) : entry_t;
begin
  for e : entry_t do
    if tracker[e].valid then
      if tracker[e].stream = s & tracker[e].tag = t then
        return e;
      endif;
    endif;
  endfor;
  error "no tracker hit";
end;

procedure push_word(w : word_t);
begin
  assert fifo_count < FIFO "write FIFO overflow";
  fifo[fifo_count] := w;
  fifo_count := fifo_count + 1;
  cover "write FIFO full" fifo_count = FIFO;
end;

procedure pop_word();
begin
  for i : 0..FIFO-2 do
    if i + 1 < fifo_count then
      fifo[i] := fifo[i + 1];
    endif;
  endfor;
  undefine fifo[fifo_count - 1];
  fifo_count := fifo_count - 1;
end;

-- ----------------------------------------------------------------------------
-- Entry lifetime
-- ----------------------------------------------------------------------------

function entry_done(e : entry_t) : boolean;
begin
  return tracker[e].ended
         & tracker[e].written = tracker[e].length
         & (ACCEPT_FREES_ENTRY | tracker[e].length > 0);
end;

function entry_held(e : entry_t) : boolean;
begin
  return LAUNCH_HOLDS_ENTRY & rebuilder = PAYLOAD & following & out_entry = e;
end;

-- The tracker writes the completion into the header state array as it
-- frees the entry.
procedure release_entry(e : entry_t);
var s : stream_t;
    i : 0..HEADERS;
begin
  s := tracker[e].stream;
  i := slot_of(s, tracker[e].tag);
  assert i < HEADERS "tracker entry without a header entry";
  assert !queue[s][i].complete & queue[s][i].entry = e "tracker entry freed twice";
  queue[s][i].complete := true;
  undefine queue[s][i].entry;
  idle_entry(e);
end;

procedure try_release(e : entry_t);
begin
  if entry_done(e) & !entry_held(e) then
    release_entry(e);
  endif;
end;

-- Header entry and block of the oldest packet of stream s.
procedure free_head(s : stream_t);
var p : packet_t;
begin
  p := queue[s][0];
  assert p.complete "packet left hub_out still holding its tracker entry";
  if p.length > 0 then
    assert p.placed & memory[s][p.block].owned "block freed twice";
    memory[s][p.block].owned := false;
    memory[s][p.block].written := 0;
    undefine memory[s][p.block].tag;
    memory[s][p.block].stale := false;
  endif;

  for i : 0..HEADERS-2 do
    if i + 1 < queued[s] then
      queue[s][i] := queue[s][i + 1];
    endif;
  endfor;
  undefine queue[s][queued[s] - 1];
  queued[s] := queued[s] - 1;
end;

-- ----------------------------------------------------------------------------
-- Receive clear
-- ----------------------------------------------------------------------------

procedure clear_stream(s : stream_t);
var kept : depth_t;
begin
  for e : entry_t do
    if tracker[e].valid then
      if tracker[e].stream = s then
        idle_entry(e);
      endif;
    endif;
  endfor;
  undefine queue[s];
  queued[s] := 0;
  for b : block_t do
    memory[s][b].owned := false;
    memory[s][b].written := 0;
    undefine memory[s][b].tag;
    memory[s][b].stale := false;
  endfor;
  expected_tag[s] := 0;
  expected_unit[s] := 0;
  open_keep[s] := false;
  emitted[s] := 0;

  -- Beats of s still in the match and assembly stages are dropped.
  if match.valid then
    if match.stream = s then
      idle_flit(match);
    endif;
  endif;
  if assembly.valid then
    if assembly.stream = s then
      idle_flit(assembly);
    endif;
  endif;

  for i : 0..FIFO-1 do
    if i < fifo_count then
      if fifo[i].stream = s then
        fifo[i].old := true;
      endif;
    endif;
  endfor;
  if CLEAR_SQUASHES_FIFO then
    kept := 0;
    for i : 0..FIFO-1 do
      if i < fifo_count then
        if fifo[i].stream != s then
          fifo[kept] := fifo[i];
          kept := kept + 1;
        endif;
      endif;
    endfor;
    for i : 0..FIFO-1 do
      if i >= kept then
        undefine fifo[i];
      endif;
    endfor;
    fifo_count := kept;
  endif;

  -- Payload open at hub_out is ended with an error mark.
  if rebuilder = PAYLOAD & out_stream = s then
    idle_rebuilder();
  endif;
  if hub_valid then
    if hub_stream = s then
      hub_frees := false;
      hub_last := true;
    endif;
  endif;

  -- The far end restarts with the link.
  source[s].offered := 0;
  source[s].freed := 0;
  source[s].send_tag := 0;
  source[s].send_unit := 0;
  undefine source[s].length;
end;

-- ----------------------------------------------------------------------------
-- Start
-- ----------------------------------------------------------------------------

startstate
begin
  phase := true;
  idle_flit(burst);
  idle_flit(port);
  idle_flit(check);
  idle_flit(match);
  idle_flit(assembly);
  for e : entry_t do
    idle_entry(e);
  endfor;
  undefine fifo;
  fifo_count := 0;
  idle_rebuilder();
  hub_valid := false;
  undefine hub_stream;
  undefine hub_tag;
  hub_last := false;
  hub_frees := false;
  clears := 0;
  for s : stream_t do
    undefine memory[s];
    clear_stream(s);
  endfor;
end;

-- ----------------------------------------------------------------------------
-- Far transmitter
-- ----------------------------------------------------------------------------

-- Between units, a stream may rewind to the oldest unfreed packet or to the
-- receiver's expected tag. This stands for replay requests and the rewind
-- timer.
ruleset s : stream_t do
  rule "rewind to oldest"
    REWIND_TIMER
    & !burst.valid
    & source[s].offered > source[s].freed
    & !(source[s].send_tag = source[s].freed & source[s].send_unit = 0)
  ==>
  begin
    source[s].send_tag := source[s].freed;
    source[s].send_unit := 0;
  end;

  rule "replay expected"
    !burst.valid
    & expected_tag[s] < source[s].offered
    & expected_tag[s] >= source[s].freed
    & !(source[s].send_tag = expected_tag[s] & source[s].send_unit = 0)
  ==>
  begin
    source[s].send_tag := expected_tag[s];
    source[s].send_unit := 0;
  end;
endruleset;

-- ----------------------------------------------------------------------------
-- One core cycle
-- ----------------------------------------------------------------------------

-- start: 0 idle, 1 continue a unit, 2 + s start a unit of stream s
ruleset start : 0..STREAMS+1; length : length_t; ready : boolean do
  rule "cycle"
    (!ready -> hub_valid)
    & (start = 1 -> burst.valid)
    & (start >= 2 -> !burst.valid
                     & source[start - 2].send_tag < PACKETS
                     & (source[start - 2].send_tag < source[start - 2].offered
                        | source[start - 2].offered - source[start - 2].freed < HEADERS))
    & (length != 1 -> start >= 2
                      & source[start - 2].send_tag = source[start - 2].offered)
  ==>
  var s    : stream_t;
      i    : 0..HEADERS;
      e    : entry_t;
      b    : 0..BLOCKS;
      w    : word_t;
      p    : packet_t;
      next : flit_t;
      ok   : boolean;
  begin

    -- hub_out transfer
    if hub_valid & ready then
      if hub_frees then
        s := hub_stream;
        free_head(s);
        source[s].freed := source[s].freed + 1;
        emitted[s] := emitted[s] + 1;
      endif;
      hub_valid := false;
      undefine hub_stream;
      undefine hub_tag;
      hub_last := false;
      hub_frees := false;
    endif;

    -- rebuilder launch
    if !hub_valid then
      if rebuilder = IDLE then
        for r : stream_t do
          if rebuilder = IDLE & queued[r] > 0 then
            if queue[r][0].arrived then
              p := queue[r][0];
              assert p.tag = emitted[r] "packets of a stream leave out of order";
              hub_valid := true;
              hub_stream := r;
              hub_tag := p.tag;
              if STATE_FROM_ARRAY then
                ok := true;
                following := !p.complete;
                if following then
                  out_entry := p.entry;
                endif;
                out_length := p.length;
              else
                ok := entry_hit(r, p.tag);
                if ok then
                  e := entry_of(r, p.tag);
                  following := true;
                  out_entry := e;
                  out_length := tracker[e].length;
                endif;
              endif;
              assert ok "DPH left hub_out without its data";
              rebuilder := PAYLOAD;
              out_stream := r;
              out_beat := 0;
              hub_last := false;
              hub_frees := false;
            endif;
          endif;
        endfor;
      else
        s := out_stream;
        p := queue[s][0];
        if out_beat = 1 then
          hub_valid := true;
          hub_stream := s;
          hub_tag := p.tag;
          hub_last := true;
          hub_frees := true;
          idle_rebuilder();
        elsif out_length = 0 then
          -- CRC-32 alone, once the empty segment is accepted
          if !following | tracker[out_entry].ended then
            hub_valid := true;
            hub_stream := s;
            hub_tag := p.tag;
            hub_last := true;
            hub_frees := true;
            if following then
              following := false;
              try_release(out_entry);
            endif;
            idle_rebuilder();
          endif;
        elsif !phase & p.placed then
          ok := !following | tracker[out_entry].written = out_length;
          if READ_WAITS_FOR_WRITE & !ok then
            cover "rebuilder waits for a write" true;
          else
            assert memory[s][p.block].written = p.length "read of an unwritten word";
            assert !memory[s][p.block].stale & memory[s][p.block].tag = p.tag
              "read returns data of another packet";
            hub_valid := true;
            hub_stream := s;
            hub_tag := p.tag;
            if following then
              following := false;
              try_release(out_entry);
              undefine out_entry;
            endif;
            if out_length = 1 then
              hub_last := true;
              hub_frees := true;
              idle_rebuilder();
            else
              hub_last := false;
              hub_frees := false;
              out_beat := 1;
            endif;
          endif;
        endif;
      endif;
    endif;

    -- data macros, write slot
    if phase & fifo_count > 0 then
      w := fifo[0];
      pop_word();
      if memory[w.stream][w.block].owned then
        memory[w.stream][w.block].written := w.halves;
        memory[w.stream][w.block].tag := w.tag;
        memory[w.stream][w.block].stale := w.old;
      endif;
      if memory[w.stream][w.block].owned then
        i := slot_of(w.stream, w.tag);
        if i = HEADERS then
          memory[w.stream][w.block].stale := true;
        elsif !queue[w.stream][i].placed | queue[w.stream][i].block != w.block then
          memory[w.stream][w.block].stale := true;
        endif;
      endif;
      if !w.old then
        assert tracker[w.entry].valid & tracker[w.entry].stream = w.stream & tracker[w.entry].tag = w.tag
          "word written for a freed tracker entry";
        tracker[w.entry].written := w.halves;
        try_release(w.entry);
      endif;
    endif;

    -- word assembly into the write FIFO
    if match.valid & match.keep & match.unit = 1 & !match.empty then
      if match.beat = 0 & !match.last then
        assembly := match;
      else
        if match.beat = 1 then
          assert assembly.valid & assembly.stream = match.stream & assembly.tag = match.tag
            "word assembled from two segments";
        endif;
        w.stream := match.stream;
        w.block := match.block;
        w.tag := match.tag;
        w.entry := entry_of(match.stream, match.tag);
        w.halves := match.beat + 1;
        w.old := false;
        push_word(w);
        idle_flit(assembly);
      endif;
    endif;

    -- tracker match
    next := check;
    if next.valid & next.keep & next.unit = 1 then
      s := next.stream;
      i := slot_of(s, next.tag);
      assert i < HEADERS "segment without a header entry";
      assert entry_hit(s, next.tag) "segment without a tracker entry";
      e := entry_of(s, next.tag);
      assert !queue[s][i].complete & queue[s][i].entry = e "segment matched to another entry";
      if next.beat = 0 then
        queue[s][i].arrived := true;
        if !next.empty then
          b := free_block(s);
          assert b < BLOCKS "segment beyond free blocks";
          memory[s][b].owned := true;
          memory[s][b].written := 0;
          queue[s][i].placed := true;
          queue[s][i].block := b;
        endif;
      endif;
      if !next.empty then
        next.block := queue[s][i].block;
      endif;
      if next.last then
        tracker[e].ended := true;
        try_release(e);
      endif;
    endif;
    match := next;

    -- header check and expected position
    next := port;
    if next.valid then
      s := next.stream;
      if next.beat = 0 then
        next.keep := false;
        if next.tag = expected_tag[s] & next.unit = expected_unit[s] then
          if next.unit = 0 then
            assert entry_free() "DPH within its credits refused for want of a tracker entry";
            e := free_entry();
            assert queued[s] < HEADERS "DPH beyond free header entries";
            tracker[e].valid := true;
            tracker[e].stream := s;
            tracker[e].tag := next.tag;
            tracker[e].length := source[s].length[next.tag];
            tracker[e].ended := false;
            tracker[e].written := 0;
            queue[s][queued[s]].tag := next.tag;
            queue[s][queued[s]].entry := e;
            queue[s][queued[s]].length := source[s].length[next.tag];
            queue[s][queued[s]].arrived := false;
            queue[s][queued[s]].placed := false;
            undefine queue[s][queued[s]].block;
            queue[s][queued[s]].complete := false;
            queued[s] := queued[s] + 1;
            expected_unit[s] := 1;
            next.keep := true;
          else
            expected_tag[s] := expected_tag[s] + 1;
            expected_unit[s] := 0;
            next.keep := true;
          endif;
        endif;
        open_keep[s] := next.keep;
      else
        next.keep := open_keep[s];
      endif;
    endif;
    check := next;

    -- tun_in port register
    if start = 0 then
      idle_flit(port);
    elsif start = 1 then
      port := burst;
      port.beat := 1;
      port.last := true;
      idle_flit(burst);
    else
      s := start - 2;
      undefine next;
      next.valid := true;
      next.stream := s;
      next.tag := source[s].send_tag;
      next.unit := source[s].send_unit;
      next.beat := 0;
      if source[s].send_tag = source[s].offered then
        source[s].length[source[s].send_tag] := length;
        source[s].offered := source[s].offered + 1;
      endif;
      next.last := next.unit = 0 | source[s].length[source[s].send_tag] <= 1;
      next.empty := next.unit = 1 & source[s].length[source[s].send_tag] = 0;
      port := next;
      if !next.last then
        burst := next;
      endif;
      if next.unit = 0 then
        source[s].send_unit := 1;
      else
        source[s].send_tag := source[s].send_tag + 1;
        source[s].send_unit := 0;
      endif;
    endif;

    phase := !phase;
  end;
endruleset;

-- A restart of one adapter. The words of s already past the tracker match
-- are the hazard, so the clear may fall on any cycle.
ruleset s : stream_t do
  rule "receive clear"
    clears < CLEARS
    & !(port.valid & port.stream = s)
    & !(check.valid & check.stream = s)
    & !(burst.valid & burst.stream = s)
  ==>
  begin
    clear_stream(s);
    clears := clears + 1;
  end;
endruleset;

-- ----------------------------------------------------------------------------
-- Properties
-- ----------------------------------------------------------------------------

invariant "every owned block belongs to one queued packet"
  forall s : stream_t do
    forall b : block_t do
      memory[s][b].owned
      -> exists i : slot_t do
           i < queued[s] & queue[s][i].placed & queue[s][i].block = b
         endexists
    endforall
  endforall;

invariant "every live tracker entry belongs to an incomplete queued packet"
  forall e : entry_t do
    tracker[e].valid
    -> exists i : slot_t do
         i < queued[tracker[e].stream]
         & queue[tracker[e].stream][i].tag = tracker[e].tag
         & !queue[tracker[e].stream][i].complete
         & queue[tracker[e].stream][i].entry = e
       endexists
  endforall;

invariant "every incomplete queued packet holds its own entry"
  forall s : stream_t do
    forall i : slot_t do
      (i < queued[s] & !queue[s][i].complete)
      -> tracker[queue[s][i].entry].valid
         & tracker[queue[s][i].entry].stream = s
         & tracker[queue[s][i].entry].tag = queue[s][i].tag
    endforall
  endforall;

invariant "the rebuilder follows only its own packet's entry"
  (rebuilder = PAYLOAD & following)
  -> tracker[out_entry].valid
     & tracker[out_entry].stream = out_stream
     & tracker[out_entry].tag = queue[out_stream][0].tag;

invariant "header entry freed on the last beat only"
  hub_valid & hub_frees -> hub_last;

invariant "no two packets share a block or an entry"
  forall s : stream_t do
    forall i : slot_t do
      forall j : slot_t do
        (i < j & j < queued[s])
        -> !(!queue[s][i].complete & !queue[s][j].complete & queue[s][i].entry = queue[s][j].entry)
           & !(queue[s][i].placed & queue[s][j].placed & queue[s][i].block = queue[s][j].block)
      endforall
    endforall
  endforall;

cover "cut-through packet followed through its entry"
  rebuilder = PAYLOAD & following;

cover "complete packet emitted from the state array"
  rebuilder = PAYLOAD & !following & out_length > 0;

cover "empty payload freed before its launch"
  exists s : stream_t do
    queued[s] > 0 & queue[s][0].length = 0 & queue[s][0].complete
    & !(rebuilder = PAYLOAD & out_stream = s)
  endexists;

-- Every stream can still deliver all its packets.
liveness "all packets leave hub_out"
  !CHECK_LIVENESS
  | forall s : stream_t do emitted[s] = PACKETS endforall;
