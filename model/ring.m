-- Roseroot-DRB ring protocol at frame level

const
  NODES : 3;
  SOURCE : 0;
  DEST : 2;
  FRAMES : 2;

  SEQ_MOD : 8;
  WINDOW : 2;
  COUNT_MOD : 8;

  LINK_DEPTH : 3;
  TRANSIT_DEPTH : 2;
  ADD_DEPTH : 2;
  HISTORY : 2;
  SLOTS : 3;
  RELEASE_DEPTH : 4;

  -- As written, the run with recovery breaks only the span between nodes 0
  -- and 1, corrupts nothing, and judges and releases each frame at node 2 in
  -- the step that receives its end. The Makefile's other runs change these
  -- constants (ring_faults puts back any link, one corruption and the
  -- pipeline of node 2, and leaves recovery out).
  MAX_BREAKS : 1;
  MAX_CORRUPT : 0;
  LINKS_RECOVER : true;
  SPAN_BREAKS_ONLY : true;
  SIMPLE_DESTINATION : true;

  -- only ring A from node 1 to node 2 breaks, so every turn is at node 1
  ONE_SPAN : false;

  -- class 3 frames in place of unicasts, and wraps forced over SPI and lifted
  BROADCAST : false;
  MAX_FORCED : 0;

  -- Rule changes taken from this model's counterexamples. Setting one to
  -- false gives the rule that the counterexample broke.
  FIX_LINK_DOWN : true;
  FIX_COUNT : true;
  FIX_VERDICT : true;
  FIX_REPORT : true;
  FIX_RESTART : true;

  -- Rule changes for the second review's cases 3 and 5. FIX_TURN_AFTER_REPLAY
  -- keeps frames going to a wrapped side until its replay has caught up, and
  -- FIX_OWN_ODD passes an own frame with an odd count on with count 2.
  FIX_TURN_AFTER_REPLAY : true;
  FIX_OWN_ODD : true;

  -- Chip reset of node 1. Without FIX_RESET_START its receivers start
  -- failed with no fault of their own and send heartbeats.
  MAX_RESETS : 0;
  RESET_NODE : 1;
  FIX_RESET_START : true;

type
  node_t : 0..NODES-1;
  side_t : enum { WEST, EAST };
  seq_t : 0..SEQ_MOD-1;
  wrap_t : 0..2;
  count_t : 0..COUNT_MOD-1;
  tag_t : 0..1;

  kind_t : enum { HEAD, TAIL, HEARTBEAT, LINK_DOWN, RESTART, RESTART_ACK, JUNK, ABORT };
  status_t : enum { GOOD, MARKED_BAD, CRC_ERROR };

  symbol_t : record
    kind : kind_t;
    seq : seq_t;
    wrap : wrap_t;
    status : status_t;
    count : count_t;
    serial : count_t;
    home : boolean;
    tag : tag_t;
    after_reset : boolean;
  end;

  queue_t : record
    entry : array [0..LINK_DEPTH-1] of symbol_t;
    count : 0..LINK_DEPTH;
  end;

  link_t : record
    queue : queue_t;
    broken : boolean;
    cut : boolean;
  end;

  frame_t : record
    seq : seq_t;
    wrap : wrap_t;
  end;

  add_queue_t : record
    entry : array [0..ADD_DEPTH-1] of frame_t;
    count : 0..ADD_DEPTH;
  end;

  route_t : enum { NO_FRAME, ROUTE_DROP, ROUTE_PASS, ROUTE_LOCAL, ROUTE_COPY };

  receiver_t : record
    failed : boolean;
    hears : boolean;
    reported : boolean;
    heartbeats : 0..2;
    rx_count : count_t;
    route : route_t;
    out_side : side_t;
    slot : 0..SLOTS-1;
    seq : seq_t;
  end;

  history_entry_t : record
    seq : seq_t;
    wrap : wrap_t;
    bad : boolean;
    index : count_t;
    serial : count_t;
    arrived : boolean;
    kept : boolean;
    before_lift : boolean;
  end;

  transmitter_t : record
    transit : queue_t;
    owned : boolean;
    owner : side_t;
    add : add_queue_t;
    open : boolean;
    history : array [0..HISTORY-1] of history_entry_t;
    held : 0..HISTORY;
    sent : count_t;
    retired : count_t;
    replay : boolean;
    serial : count_t;
    restart_due : boolean;
    ack_due : boolean;
    awaiting : boolean;
    tag : tag_t;
    ack_tag : tag_t;
    ends_at_restart : boolean;
    ends_at_lift : boolean;
  end;

  slot_state_t : enum { FREE, RECEIVING, WAIT, DECIDED, PARKED, QUEUED };
  verdict_t : enum { DROP, PARK, QUEUE };

  slot_t : record
    state : slot_state_t;
    seq : seq_t;
    verdict : verdict_t;
  end;

var
  link : array [node_t] of array [side_t] of link_t;
  rx : array [node_t] of array [side_t] of receiver_t;
  tx : array [node_t] of array [side_t] of transmitter_t;

  -- reorder engines and filter of the destination node
  slot : array [side_t] of array [0..SLOTS-1] of slot_t;
  waiting_side : array [0..2*SLOTS-1] of side_t;
  waiting_slot : array [0..2*SLOTS-1] of 0..SLOTS-1;
  waits : 0..2*SLOTS;
  expected : seq_t;
  parked : array [1..WINDOW] of boolean;
  release : array [0..RELEASE_DEPTH-1] of seq_t;
  releases : 0..RELEASE_DEPTH;

  forced : array [node_t] of array [side_t] of boolean;

  -- hosts, and the broadcasts that node 1 received
  host_sent : 0..FRAMES;
  host_next : 0..FRAMES;
  delivered : array [0..FRAMES-1] of boolean;
  copied : array [0..FRAMES-1] of boolean;

  -- fault budget
  breaks : 0..MAX_BREAKS;
  forcings : 0..MAX_FORCED;
  corruptions : 0..MAX_CORRUPT;
  destroyed : boolean;
  overwritten : boolean;

  -- chip reset of node 1: the frames it found inside node 1, and the frames
  -- that heartbeats node 1 sent before it retired at a neighbor
  resets : 0..MAX_RESETS;
  inside_at_reset : array [0..FRAMES-1] of boolean;
  retired_before_reset : array [0..FRAMES-1] of boolean;


-- Topology

function other(s : side_t) : side_t;
begin
  if s = EAST then
    return WEST;
  else
    return EAST;
  endif;
end;

function peer(n : node_t; s : side_t) : node_t;
begin
  if s = EAST then
    return (n + 1) % NODES;
  else
    return (n + NODES - 1) % NODES;
  endif;
end;

function side_wrapped(n : node_t; s : side_t) : boolean;
begin
  return rx[n][s].failed | forced[n][s];
end;

function wrapped(n : node_t) : boolean;
begin
  return side_wrapped(n, WEST) | side_wrapped(n, EAST);
end;

-- Frames bound for a wrapped side still leave on it while its replay runs.
function turns(n : node_t; s : side_t) : boolean;
begin
  return side_wrapped(n, s) & !(FIX_TURN_AFTER_REPLAY & tx[n][s].replay);
end;

function has_kind(q : queue_t; kind : kind_t) : boolean;
begin
  for i : 0..LINK_DEPTH-1 do
    if i < q.count then
      if q.entry[i].kind = kind then
        return true;
      endif;
    endif;
  endfor;
  return false;
end;


-- Queues

procedure push(var q : queue_t; sym : symbol_t);
begin
  assert q.count < LINK_DEPTH "queue overflow";
  q.entry[q.count] := sym;
  q.count := q.count + 1;
end;

procedure pop(var q : queue_t);
begin
  for i : 0..LINK_DEPTH-2 do
    if i + 1 < q.count then
      q.entry[i] := q.entry[i + 1];
    endif;
  endfor;
  q.count := q.count - 1;
  undefine q.entry[q.count];
end;

procedure remove_at(var q : queue_t; position : 0..LINK_DEPTH-1);
begin
  for i : 0..LINK_DEPTH-2 do
    if i >= position & i + 1 < q.count then
      q.entry[i] := q.entry[i + 1];
    endif;
  endfor;
  q.count := q.count - 1;
  undefine q.entry[q.count];
end;

procedure empty(var q : queue_t);
begin
  undefine q.entry;
  q.count := 0;
end;

procedure push_add(var q : add_queue_t; seq : seq_t; wrap : wrap_t);
begin
  assert q.count < ADD_DEPTH "add queue overflow";
  q.entry[q.count].seq := seq;
  q.entry[q.count].wrap := wrap;
  q.count := q.count + 1;
end;

procedure pop_add(var q : add_queue_t);
begin
  for i : 0..ADD_DEPTH-2 do
    if i + 1 < q.count then
      q.entry[i] := q.entry[i + 1];
    endif;
  endfor;
  q.count := q.count - 1;
  undefine q.entry[q.count];
end;

procedure send(n : node_t; s : side_t; sym : symbol_t);
begin
  if link[n][s].broken then
    -- lost on the wire
  elsif sym.kind = TAIL & link[n][s].cut then
    -- the head went before the link came back, so the rest arrives as stray bytes
    link[n][s].cut := false;
  else
    push(link[n][s].queue, sym);
  endif;
end;


-- History

procedure history_append(n : node_t; s : side_t; var head : symbol_t);
begin
  alias t : tx[n][s] do
    if t.held = HISTORY then
      if !t.history[0].bad then
        overwritten := true;
      endif;
      for i : 0..HISTORY-2 do
        t.history[i] := t.history[i + 1];
      endfor;
      t.held := t.held - 1;
    endif;
    t.history[t.held].seq := head.seq;
    t.history[t.held].wrap := head.wrap;
    t.history[t.held].bad := false;
    t.history[t.held].index := t.sent;
    t.history[t.held].serial := t.serial;
    t.history[t.held].arrived := false;
    t.history[t.held].kept := false;
    t.history[t.held].before_lift := false;
    head.serial := t.serial;
    t.held := t.held + 1;
    t.sent := (t.sent + 1) % COUNT_MOD;
    t.serial := (t.serial + 1) % COUNT_MOD;
  endalias;
end;

procedure mark_arrived(n : node_t; s : side_t; serial : count_t);
begin
  alias t : tx[n][s] do
    for i : 0..HISTORY-1 do
      if i < t.held then
        if t.history[i].serial = serial then
          t.history[i].arrived := true;
        endif;
      endif;
    endfor;
  endalias;
end;

procedure history_remove(n : node_t; s : side_t; position : 0..HISTORY-1);
begin
  alias t : tx[n][s] do
    for i : 0..HISTORY-2 do
      if i >= position & i + 1 < t.held then
        t.history[i] := t.history[i + 1];
      endif;
    endfor;
    t.held := t.held - 1;
    undefine t.history[t.held];
  endalias;
end;

procedure history_pop(n : node_t; s : side_t);
begin
  history_remove(n, s, 0);
end;

-- Entries kept from before a count restart wait for their replay, and only
-- the entries after them are matched against the count.
procedure retire(n : node_t; s : side_t; count : count_t; after_reset : boolean);
var
  ahead : count_t;
  first : 0..HISTORY;
begin
  alias t : tx[n][s] do
    ahead := (count + COUNT_MOD - t.retired) % COUNT_MOD;
    first := 0;
    for i : 0..HISTORY-1 do
      if i < t.held then
        if t.history[i].kept then
          first := i + 1;
        endif;
      endif;
    endfor;
    for i : 0..HISTORY-1 do
      if first < t.held then
        if (t.history[first].index + COUNT_MOD - t.retired) % COUNT_MOD < ahead then
          assert t.history[first].arrived | t.history[first].bad "frame retired before the neighbor received it";
          if MAX_RESETS > 0 & peer(n, s) = RESET_NODE & !after_reset & t.history[first].seq < FRAMES then
            retired_before_reset[t.history[first].seq] := true;
          endif;
          history_remove(n, s, first);
        endif;
      endif;
    endfor;
    t.retired := count;
  endalias;
end;


-- Link monitor

-- hears is false during a fault of the receiver's own, and reported says
-- that LINK_DOWN has gone out since that fault began.
procedure fail(n : node_t; s : side_t; own_cause : boolean);
begin
  alias r : rx[n][s] do
    if !side_wrapped(n, s) then
      tx[n][s].replay := true;
    endif;
    tx[n][s].ends_at_restart := false;
    tx[n][s].ends_at_lift := false;
    r.failed := true;
    r.heartbeats := 0;
    if own_cause then
      r.hears := false;
      r.reported := false;
    endif;
  endalias;
end;

procedure hear(n : node_t; s : side_t);
begin
  if rx[n][s].reported | !FIX_REPORT then
    rx[n][s].hears := true;
  endif;
end;

procedure restart_sent(n : node_t; s : side_t);
begin
  alias t : tx[n][s] do
    t.sent := 0;
    t.retired := 0;
    if t.replay then
      for i : 0..HISTORY-1 do
        if i < t.held then
          t.history[i].kept := true;
        endif;
      endfor;
      t.ends_at_restart := true;
    else
      undefine t.history;
      t.held := 0;
    endif;
  endalias;
end;

procedure come_up(n : node_t; s : side_t);
begin
  alias r : rx[n][s] do
    r.failed := false;
    r.heartbeats := 0;
    if FIX_RESTART then
      tx[n][s].restart_due := true;
      tx[n][s].awaiting := true;
      tx[n][s].tag := 1 - tx[n][s].tag;
    else
      r.rx_count := 0;
      restart_sent(n, s);
    endif;
  endalias;
end;

function may_come_up(r : receiver_t) : boolean;
begin
  return r.reported | !FIX_REPORT;
end;

procedure count_frame(n : node_t; s : side_t);
begin
  rx[n][s].rx_count := (rx[n][s].rx_count + 1) % COUNT_MOD;
end;

procedure link_error(n : node_t; s : side_t);
begin
  rx[n][s].heartbeats := 0;
end;

function sends_link_down(n : node_t; s : side_t) : boolean;
begin
  if FIX_LINK_DOWN then
    return !rx[n][s].hears;
  else
    return rx[n][s].failed;
  endif;
end;

function retires(n : node_t; s : side_t) : boolean;
begin
  return !rx[n][s].failed & (!FIX_RESTART | !tx[n][s].awaiting);
end;

-- Heartbeats go out every HB_PERIOD. We send one only when it can change
-- the far side, so a state with nothing else to do is a real end state.
function heartbeat_useful(n : node_t; s : side_t) : boolean;
var
  far : node_t;
begin
  far := peer(n, s);
  alias r : rx[far][other(s)]; q : link[n][s].queue do
    if link[n][s].broken | tx[n][s].open | q.count = LINK_DEPTH then
      return false;
    endif;
    if sends_link_down(n, s) then
      return !has_kind(q, LINK_DOWN)
             & (!rx[n][s].reported | !r.failed | r.heartbeats > 0 | (!r.hears & may_come_up(r)));
    else
      return !has_kind(q, HEARTBEAT)
             & ((r.failed & (r.heartbeats = 0 | may_come_up(r)))
                | (!r.hears & may_come_up(r))
                | (retires(far, other(s)) & tx[far][other(s)].retired != rx[n][s].rx_count));
    endif;
  endalias;
end;

function replay_reached_bound(n : node_t; s : side_t) : boolean;
begin
  alias t : tx[n][s] do
    return (t.ends_at_restart & (t.held = 0 | !t.history[0].kept))
           | (t.ends_at_lift & (t.held = 0 | !t.history[0].before_lift));
  endalias;
end;

function control_pending() : boolean;
begin
  return exists n : node_t do exists s : side_t do
      heartbeat_useful(n, s) | tx[n][s].restart_due | tx[n][s].ack_due
    endexists endexists;
end;


-- Duplicate filter of the destination node

procedure append_release(seq : seq_t);
begin
  assert releases < RELEASE_DEPTH "release FIFO overflow";
  release[releases] := seq;
  releases := releases + 1;
end;

procedure advance_window();
begin
  expected := (expected + 1) % SEQ_MOD;
  for i : 1..WINDOW do
    if i < WINDOW then
      parked[i] := parked[i + 1];
    endif;
  endfor;
  parked[WINDOW] := false;
end;

-- Release the in-order run starting at expected.
procedure release_run();
var
  more : boolean;
begin
  more := true;
  for i : 0..WINDOW do
    if more then
      append_release(expected);
      more := parked[1];
      advance_window();
    endif;
  endfor;
end;

procedure release_all_parked();
begin
  for i : 1..WINDOW do
    if parked[i] then
      append_release((expected + i) % SEQ_MOD);
    endif;
    parked[i] := false;
  endfor;
end;

function lookup(seq : seq_t) : verdict_t;
var
  distance : seq_t;
begin
  distance := (seq + SEQ_MOD - expected) % SEQ_MOD;
  if distance = 0 then
    release_run();
    return QUEUE;
  elsif distance <= WINDOW then
    if parked[distance] then
      return DROP;
    endif;
    parked[distance] := true;
    return PARK;
  elsif distance >= SEQ_MOD / 2 then
    return DROP;
  else
    release_all_parked();
    append_release(seq);
    expected := (seq + 1) % SEQ_MOD;
    return QUEUE;
  endif;
end;

function verdict_pending() : boolean;
begin
  return exists s : side_t do exists i : 0..SLOTS-1 do slot[s][i].state = DECIDED endexists endexists;
end;

function any_parked() : boolean;
begin
  return exists i : 1..WINDOW do parked[i] endexists;
end;

-- A frame that node 1 held at its reset after a heartbeat of node 1 had
-- retired it at the neighbor could not be recovered.
function lost_to_reset(seq : seq_t) : boolean;
begin
  return seq < FRAMES & inside_at_reset[seq] & retired_before_reset[seq];
end;

procedure deliver(seq : seq_t);
begin
  assert seq < FRAMES "frame that was never sent";
  assert seq >= host_next "host got a frame out of order or twice";
  host_next := seq + 1;
  delivered[seq] := true;
end;

procedure release_one();
var
  seq : seq_t;
  hit : boolean;
begin
  seq := release[0];
  for i : 0..RELEASE_DEPTH-2 do
    if i + 1 < releases then
      release[i] := release[i + 1];
    endif;
  endfor;
  releases := releases - 1;
  undefine release[releases];

  hit := false;
  for s : side_t do
    for i : 0..SLOTS-1 do
      if !hit & (slot[s][i].state = PARKED | slot[s][i].state = QUEUED) then
        if slot[s][i].seq = seq then
          hit := true;
          deliver(seq);
          slot[s][i].state := FREE;
          undefine slot[s][i].seq;
        endif;
      endif;
    endfor;
  endfor;
end;

procedure judge_at_once(s : side_t; i : 0..SLOTS-1);
begin
  switch lookup(slot[s][i].seq)
  case DROP:
    slot[s][i].state := FREE;
    undefine slot[s][i].seq;
  case PARK:
    slot[s][i].state := PARKED;
  case QUEUE:
    slot[s][i].state := QUEUED;
  endswitch;
  while releases > 0 do
    release_one();
  endwhile;
end;


-- Receive side

function free_slot(s : side_t) : boolean;
begin
  return exists i : 0..SLOTS-1 do slot[s][i].state = FREE endexists;
end;

function head_route(n : node_t; s : side_t; sym : symbol_t) : route_t;
begin
  if n = SOURCE & (sym.wrap % 2 = 0 | wrapped(n)) then
    return ROUTE_DROP;
  elsif n = DEST & !BROADCAST then
    return ROUTE_LOCAL;
  elsif n = DEST & turns(n, other(s)) & sym.wrap = 2 then
    return ROUTE_LOCAL;
  elsif n = DEST then
    return ROUTE_COPY;
  elsif turns(n, other(s)) & sym.wrap = 2 then
    return ROUTE_DROP;
  else
    return ROUTE_PASS;
  endif;
end;

function pass_side(n : node_t; s : side_t) : side_t;
begin
  if turns(n, other(s)) then
    return s;
  else
    return other(s);
  endif;
end;

function can_receive(n : node_t; s : side_t) : boolean;
var
  far : node_t;
  out : side_t;
begin
  far := peer(n, s);
  alias q : link[far][other(s)].queue; r : rx[n][s] do
    if q.count = 0 then
      return false;
    endif;
    if q.entry[0].kind = HEAD then
      switch head_route(n, s, q.entry[0])
      case ROUTE_LOCAL:
        return free_slot(s);
      case ROUTE_PASS:
        out := pass_side(n, s);
        return !tx[n][out].owned & tx[n][out].transit.count < TRANSIT_DEPTH;
      case ROUTE_COPY:
        out := pass_side(n, s);
        return free_slot(s) & !tx[n][out].owned & tx[n][out].transit.count < TRANSIT_DEPTH;
      else
        return true;
      endswitch;
    elsif (q.entry[0].kind = TAIL | q.entry[0].kind = ABORT) & (r.route = ROUTE_PASS | r.route = ROUTE_COPY) then
      return tx[n][r.out_side].transit.count < TRANSIT_DEPTH;
    else
      return true;
    endif;
  endalias;
end;

procedure end_frame(n : node_t; s : side_t; good : boolean);
var
  sym : symbol_t;
begin
  alias r : rx[n][s] do
    if r.route = ROUTE_PASS | r.route = ROUTE_COPY then
      undefine sym;
      sym.kind := TAIL;
      sym.status := good ? GOOD : MARKED_BAD;
      push(tx[n][r.out_side].transit, sym);
      tx[n][r.out_side].owned := false;
      undefine tx[n][r.out_side].owner;
    endif;
    if !isundefined(r.seq) then
      if good then
        copied[r.seq] := true;
      endif;
      undefine r.seq;
    endif;
    if r.route = ROUTE_LOCAL | r.route = ROUTE_COPY then
      if good & SIMPLE_DESTINATION then
        judge_at_once(s, r.slot);
      elsif good then
        slot[s][r.slot].state := WAIT;
        waiting_side[waits] := s;
        waiting_slot[waits] := r.slot;
        waits := waits + 1;
      else
        slot[s][r.slot].state := FREE;
        undefine slot[s][r.slot].seq;
      endif;
    endif;
    r.route := NO_FRAME;
    undefine r.out_side;
    undefine r.slot;
  endalias;
end;

procedure start_frame(n : node_t; s : side_t; head : symbol_t);
var
  sym : symbol_t;
  out : side_t;
begin
  alias r : rx[n][s] do
    r.route := head_route(n, s, head);
    if BROADCAST & n != SOURCE & n != DEST then
      r.seq := head.seq;
    endif;
    if r.route = ROUTE_LOCAL | r.route = ROUTE_COPY then
      for i : 0..SLOTS-1 do
        if isundefined(r.slot) & slot[s][i].state = FREE then
          r.slot := i;
          slot[s][i].state := RECEIVING;
          slot[s][i].seq := head.seq;
        endif;
      endfor;
    endif;
    if r.route = ROUTE_PASS | r.route = ROUTE_COPY then
      out := pass_side(n, s);
      sym := head;
      if out = s then
        sym.wrap := head.wrap + 1;
      endif;
      if n = SOURCE then
        assert !head.home "frame passes its source a second time";
        sym.home := true;
        if FIX_OWN_ODD then
          sym.wrap := head.wrap + 1;
        endif;
      endif;
      push(tx[n][out].transit, sym);
      tx[n][out].owned := true;
      tx[n][out].owner := s;
      r.out_side := out;
    endif;
  endalias;
end;

procedure receive(n : node_t; s : side_t);
var
  far : node_t;
  sym : symbol_t;
begin
  far := peer(n, s);
  sym := link[far][other(s)].queue.entry[0];
  pop(link[far][other(s)].queue);

  alias r : rx[n][s] do
    switch sym.kind
    case HEAD:
      assert r.route = NO_FRAME "head inside an open frame";
      mark_arrived(far, other(s), sym.serial);
      if !FIX_COUNT then
        count_frame(n, s);
      endif;
      start_frame(n, s, sym);

    case TAIL:
      assert r.route != NO_FRAME "frame end outside a frame";
      if FIX_COUNT then
        count_frame(n, s);
      endif;
      if sym.status = CRC_ERROR then
        link_error(n, s);
      endif;
      end_frame(n, s, sym.status = GOOD);

    case ABORT:
      assert r.route != NO_FRAME "abort outside a frame";
      end_frame(n, s, false);

    case JUNK:
      assert r.route = NO_FRAME "stray SOF inside an open frame";
      if !FIX_COUNT then
        count_frame(n, s);
      endif;
      link_error(n, s);

    case HEARTBEAT:
      assert r.route = NO_FRAME "heartbeat inside an open frame";
      hear(n, s);
      if r.failed then
        if r.heartbeats = 1 & may_come_up(r) then
          come_up(n, s);
        else
          r.heartbeats := 1;
        endif;
      elsif retires(n, s) then
        retire(n, s, sym.count, sym.after_reset);
      endif;

    case LINK_DOWN:
      assert r.route = NO_FRAME "LINK_DOWN inside an open frame";
      hear(n, s);
      fail(n, s, false);

    -- both counts of this link restart here
    case RESTART:
      assert r.route = NO_FRAME "restart inside an open frame";
      r.rx_count := 0;
      tx[n][s].ack_due := true;
      tx[n][s].ack_tag := sym.tag;

    case RESTART_ACK:
      assert r.route = NO_FRAME "RESTART_ACK inside an open frame";
      if sym.tag = tx[n][s].tag then
        tx[n][s].awaiting := false;
      endif;
    endswitch;
  endalias;
end;


-- State summaries

function transmitter_idle(n : node_t; s : side_t) : boolean;
begin
  alias t : tx[n][s] do
    return t.transit.count = 0 & !t.owned & !t.open & t.add.count = 0;
  endalias;
end;

function quiescent() : boolean;
begin
  return host_sent = FRAMES
    & releases = 0
    & (forall n : node_t do forall s : side_t do
         link[n][s].queue.count = 0
         & transmitter_idle(n, s)
         & !tx[n][s].replay
         & rx[n][s].route = NO_FRAME
       endforall endforall)
    & (forall s : side_t do forall i : 0..SLOTS-1 do
         slot[s][i].state = FREE | slot[s][i].state = PARKED | slot[s][i].state = QUEUED
       endforall endforall);
end;

-- Start: links up and counting from zero, the destination's entry for the
-- key already valid with expected 0

startstate "links up"
  undefine link;
  undefine rx;
  undefine tx;
  for n : node_t do
    for s : side_t do
      empty(link[n][s].queue);
      link[n][s].broken := false;
      link[n][s].cut := false;

      rx[n][s].failed := false;
      rx[n][s].hears := true;
      rx[n][s].reported := true;
      rx[n][s].heartbeats := 0;
      rx[n][s].rx_count := 0;
      rx[n][s].route := NO_FRAME;
      forced[n][s] := false;

      empty(tx[n][s].transit);
      tx[n][s].owned := false;
      tx[n][s].add.count := 0;
      tx[n][s].open := false;
      tx[n][s].held := 0;
      tx[n][s].sent := 0;
      tx[n][s].retired := 0;
      tx[n][s].replay := false;
      tx[n][s].serial := 0;
      tx[n][s].restart_due := false;
      tx[n][s].ack_due := false;
      tx[n][s].awaiting := false;
      tx[n][s].tag := 0;
      tx[n][s].ends_at_restart := false;
      tx[n][s].ends_at_lift := false;
    endfor;
  endfor;

  undefine slot;
  undefine waiting_side;
  undefine waiting_slot;
  waits := 0;
  for s : side_t do
    for i : 0..SLOTS-1 do
      slot[s][i].state := FREE;
    endfor;
  endfor;
  expected := 0;
  for i : 1..WINDOW do
    parked[i] := false;
  endfor;
  undefine release;
  releases := 0;

  host_sent := 0;
  host_next := 0;
  for i : 0..FRAMES-1 do
    delivered[i] := false;
    copied[i] := false;
  endfor;
  breaks := 0;
  forcings := 0;
  corruptions := 0;
  destroyed := false;
  overwritten := false;
  resets := 0;
  for i : 0..FRAMES-1 do
    inside_at_reset[i] := false;
    retired_before_reset[i] := false;
  endfor;
endstartstate;


-- Source host

rule "host sends a frame"
  host_sent < FRAMES
  & (turns(SOURCE, EAST) ? tx[SOURCE][WEST].add.count < ADD_DEPTH
                         : tx[SOURCE][EAST].add.count < ADD_DEPTH)
==>
begin
  if turns(SOURCE, EAST) then
    push_add(tx[SOURCE][WEST].add, host_sent, 1);
  else
    push_add(tx[SOURCE][EAST].add, host_sent, 0);
  endif;
  host_sent := host_sent + 1;
endrule;


ruleset n : node_t; s : side_t do

  -- Transmit port

  rule "start a passing frame"
    !tx[n][s].open & !tx[n][s].restart_due & tx[n][s].transit.count > 0 & link[n][s].queue.count < LINK_DEPTH
  ==>
  var
    sym : symbol_t;
  begin
    sym := tx[n][s].transit.entry[0];
    assert sym.kind = HEAD "transit queue does not start with a head";
    pop(tx[n][s].transit);
    history_append(n, s, sym);
    send(n, s, sym);
    tx[n][s].open := true;
  endrule;

  rule "end a passing frame"
    tx[n][s].open & tx[n][s].transit.count > 0 & link[n][s].queue.count < LINK_DEPTH
  ==>
  var
    sym : symbol_t;
  begin
    sym := tx[n][s].transit.entry[0];
    assert sym.kind = TAIL "head inside a passing frame";
    pop(tx[n][s].transit);
    send(n, s, sym);
    if sym.status != GOOD & tx[n][s].held > 0 then
      tx[n][s].history[tx[n][s].held - 1].bad := true;
    endif;
    tx[n][s].open := false;
  endrule;

  rule "send an added frame"
    !tx[n][s].open & !tx[n][s].restart_due & !tx[n][s].owned & tx[n][s].transit.count = 0
    & tx[n][s].add.count > 0 & link[n][s].queue.count + 2 <= LINK_DEPTH
  ==>
  var
    sym : symbol_t;
  begin
    undefine sym;
    sym.kind := HEAD;
    sym.seq := tx[n][s].add.entry[0].seq;
    sym.wrap := tx[n][s].add.entry[0].wrap;
    sym.home := false;
    history_append(n, s, sym);
    send(n, s, sym);
    undefine sym;
    sym.kind := TAIL;
    sym.status := GOOD;
    send(n, s, sym);
    pop_add(tx[n][s].add);
  endrule;

  rule "send a heartbeat or LINK_DOWN"
    heartbeat_useful(n, s)
  ==>
  var
    sym : symbol_t;
  begin
    undefine sym;
    if sends_link_down(n, s) then
      sym.kind := LINK_DOWN;
      rx[n][s].reported := true;
    else
      sym.kind := HEARTBEAT;
      sym.count := rx[n][s].rx_count;
      sym.after_reset := n = RESET_NODE & resets > 0;
    endif;
    send(n, s, sym);
  endrule;

  -- Count restart, between frames and ahead of any later frame

  rule "send a count restart"
    tx[n][s].restart_due & !tx[n][s].open & link[n][s].queue.count < LINK_DEPTH
  ==>
  var
    sym : symbol_t;
  begin
    undefine sym;
    sym.kind := RESTART;
    sym.tag := tx[n][s].tag;
    restart_sent(n, s);
    tx[n][s].restart_due := false;
    send(n, s, sym);
  endrule;

  rule "answer a count restart"
    tx[n][s].ack_due & !tx[n][s].open & link[n][s].queue.count < LINK_DEPTH
  ==>
  var
    sym : symbol_t;
  begin
    undefine sym;
    sym.kind := RESTART_ACK;
    sym.tag := tx[n][s].ack_tag;
    tx[n][s].ack_due := false;
    undefine tx[n][s].ack_tag;
    send(n, s, sym);
  endrule;

  -- Replay onto the other ring, turned

  -- With FIX_TURN_AFTER_REPLAY every whole frame is replayed as soon as it is
  -- held, and the side starts to turn only once the history is empty, the
  -- port idle and every replayed frame has left the other side's add queue.
  rule "replay from the history"
    tx[n][s].replay & !replay_reached_bound(n, s)
    & (FIX_TURN_AFTER_REPLAY
       ? (tx[n][s].held = 0
          ? transmitter_idle(n, s) & tx[n][other(s)].add.count = 0
          : !(tx[n][s].held = 1 & tx[n][s].open))
       : transmitter_idle(n, s))
    & (tx[n][s].held = 0
       | tx[n][s].history[0].bad
       | tx[n][s].history[0].wrap = 2
       | tx[n][other(s)].add.count < ADD_DEPTH)
  ==>
  begin
    alias t : tx[n][s] do
      if t.held = 0 then
        t.replay := false;
      else
        if !t.history[0].bad & t.history[0].wrap < 2 then
          push_add(tx[n][other(s)].add, t.history[0].seq, t.history[0].wrap + 1);
        endif;
        history_pop(n, s);
      endif;
    endalias;
  endrule;

  -- A replay that was still running when RESTART went out ends with the last
  -- frame sent before it. The later frames are covered by the new counts. One
  -- that was running when a forced wrap lifted ends with the last frame whole
  -- in the history then, because the later frames reach the neighbor.
  rule "replay ends at its bound"
    tx[n][s].replay & replay_reached_bound(n, s)
  ==>
  begin
    tx[n][s].replay := false;
    tx[n][s].ends_at_restart := false;
    tx[n][s].ends_at_lift := false;
  endrule;

  -- CONFIG.force_wrap set and cleared
  rule "force a wrap"
    forcings < MAX_FORCED & !side_wrapped(n, s) & !tx[n][s].replay
  ==>
  begin
    forcings := forcings + 1;
    forced[n][s] := true;
    tx[n][s].replay := true;
  endrule;

  rule "lift a forced wrap"
    forced[n][s]
  ==>
  begin
    forced[n][s] := false;
    alias t : tx[n][s] do
      if t.replay & !rx[n][s].failed & !t.ends_at_restart then
        for i : 0..HISTORY-1 do
          if i < t.held & !(i = t.held - 1 & t.open) then
            t.history[i].before_lift := true;
          endif;
        endfor;
        t.ends_at_lift := true;
      endif;
    endalias;
  endrule;

  -- Receive port

  rule "receive a symbol"
    can_receive(n, s)
  ==>
  begin
    receive(n, s);
  endrule;

  -- Faults

  rule "link breaks"
    breaks < MAX_BREAKS & !link[n][s].broken & (!ONE_SPAN | (n = 1 & s = EAST))
    & (!SPAN_BREAKS_ONLY | (n = 0 & s = EAST) | (n = 1 & s = WEST))
  ==>
  var
    far : node_t;
    sym : symbol_t;
  begin
    breaks := breaks + 1;
    link[n][s].broken := true;
    empty(link[n][s].queue);

    -- loss of activity ends the open frame at once
    far := peer(n, s);
    if rx[far][other(s)].route != NO_FRAME then
      undefine sym;
      sym.kind := ABORT;
      push(link[n][s].queue, sym);
    endif;
    fail(far, other(s), true);
  endrule;

  rule "link comes back"
    LINKS_RECOVER & link[n][s].broken
  ==>
  begin
    link[n][s].broken := false;
    link[n][s].cut := tx[n][s].open;
  endrule;

  rule "stray SOF between frames"
    corruptions < MAX_CORRUPT & breaks = 0 & s = EAST & !link[n][s].broken & !tx[n][s].open
    & link[n][s].queue.count < LINK_DEPTH
  ==>
  var
    sym : symbol_t;
  begin
    corruptions := corruptions + 1;
    undefine sym;
    sym.kind := JUNK;
    push(link[n][s].queue, sym);
  endrule;

endruleset;


ruleset n : node_t; s : side_t; i : 0..LINK_DEPTH-1 do
  rule "CRC error on a frame"
    corruptions < MAX_CORRUPT & breaks = 0 & s = EAST & i < link[n][s].queue.count
    & link[n][s].queue.entry[i].kind = TAIL
    & link[n][s].queue.entry[i].status = GOOD
  ==>
  begin
    corruptions := corruptions + 1;
    destroyed := true;
    link[n][s].queue.entry[i].status := CRC_ERROR;
  endrule;
endruleset;


-- Chip reset of node 1

procedure note_inside(seq : seq_t);
begin
  if seq < FRAMES then
    inside_at_reset[seq] := true;
  endif;
end;

-- Everything inside node 1 is lost. The links keep what is on them, the rest
-- of a frame that node 1 was receiving arrives as stray bytes, and a frame
-- that node 1 was sending is cut. The reset waits for room for that cut on a
-- full link, which only delays it past a receive at the far end.
rule "chip reset of node 1"
  resets < MAX_RESETS
  & forall s : side_t do
      !(tx[RESET_NODE][s].open & !link[RESET_NODE][s].broken & !link[RESET_NODE][s].cut
        & link[RESET_NODE][s].queue.count = LINK_DEPTH)
    endforall
==>
var
  far : node_t;
  found : boolean;
  sym : symbol_t;
begin
  resets := resets + 1;

  for s : side_t do
    alias t : tx[RESET_NODE][s]; r : rx[RESET_NODE][s] do
      -- frames lost with node 1
      for i : 0..TRANSIT_DEPTH-1 do
        if i < t.transit.count then
          if t.transit.entry[i].kind = HEAD then
            note_inside(t.transit.entry[i].seq);
          endif;
        endif;
      endfor;
      for i : 0..ADD_DEPTH-1 do
        if i < t.add.count then
          note_inside(t.add.entry[i].seq);
        endif;
      endfor;
      if t.open & t.held > 0 then
        note_inside(t.history[t.held - 1].seq);
      endif;

      -- rest of the frame being received
      far := peer(RESET_NODE, s);
      if r.route != NO_FRAME then
        found := false;
        for i : 0..LINK_DEPTH-1 do
          if !found & i < link[far][other(s)].queue.count then
            if link[far][other(s)].queue.entry[i].kind = TAIL | link[far][other(s)].queue.entry[i].kind = ABORT then
              found := true;
              remove_at(link[far][other(s)].queue, i);
            endif;
          endif;
        endfor;
        if !found then
          link[far][other(s)].cut := true;
        endif;
      endif;

      -- frame being sent
      if t.open & !link[RESET_NODE][s].broken then
        if link[RESET_NODE][s].cut then
          link[RESET_NODE][s].cut := false;
        else
          undefine sym;
          sym.kind := ABORT;
          push(link[RESET_NODE][s].queue, sym);
        endif;
      endif;

      empty(t.transit);
      t.owned := false;
      undefine t.owner;
      undefine t.add;
      t.add.count := 0;
      t.open := false;
      undefine t.history;
      t.held := 0;
      t.sent := 0;
      t.retired := 0;
      t.replay := false;
      t.restart_due := false;
      t.ack_due := false;
      undefine t.ack_tag;
      t.awaiting := false;
      -- first RESTART after the reset carries tag 0
      t.tag := 1;
      t.ends_at_restart := false;
      t.ends_at_lift := false;

      r.failed := true;
      r.hears := !FIX_RESET_START;
      r.reported := !FIX_RESET_START;
      r.heartbeats := 0;
      r.rx_count := 0;
      r.route := NO_FRAME;
      undefine r.out_side;
      undefine r.slot;
      undefine r.seq;
      forced[RESET_NODE][s] := false;
    endalias;
  endfor;
endrule;


-- Reorder engines and the release sequencer

ruleset s : side_t; i : 0..SLOTS-1 do

  -- Lookups go in the order in which frames ended, over both engines, because a lookup takes a few cycles and a
  -- frame far longer.
  rule "lookup"
    waits > 0 & waiting_side[0] = s & waiting_slot[0] = i & releases + WINDOW + 1 <= RELEASE_DEPTH
  ==>
  begin
    for j : 0..2*SLOTS-2 do
      if j + 1 < waits then
        waiting_side[j] := waiting_side[j + 1];
        waiting_slot[j] := waiting_slot[j + 1];
      endif;
    endfor;
    waits := waits - 1;
    undefine waiting_side[waits];
    undefine waiting_slot[waits];
    slot[s][i].verdict := lookup(slot[s][i].seq);
    slot[s][i].state := DECIDED;
  endrule;

  rule "verdict reaches the engine"
    slot[s][i].state = DECIDED
  ==>
  begin
    switch slot[s][i].verdict
    case DROP:
      slot[s][i].state := FREE;
      undefine slot[s][i].seq;
    case PARK:
      slot[s][i].state := PARKED;
    case QUEUE:
      slot[s][i].state := QUEUED;
    endswitch;
    undefine slot[s][i].verdict;
  endrule;

endruleset;

rule "release sequencer"
  releases > 0 & (!FIX_VERDICT | !verdict_pending())
==>
begin
  release_one();
endrule;

-- AGE_LIMIT is taken as longer than any path through the ring and than the
-- heartbeat exchange that wraps a side, so a gap is skipped only once nothing
-- is left in flight and no heartbeat or LINK_DOWN can start a replay.
rule "skip an aged gap"
  quiescent() & any_parked() & !control_pending()
==>
begin
  while !parked[1] do
    assert destroyed | overwritten | lost_to_reset(expected) "gap skipped although every frame could be recovered";
    advance_window();
  endwhile;
  advance_window();
  release_run();
endrule;


-- End state

rule "traffic drained"
  quiescent() & !any_parked() & !control_pending()
==>
begin
  assert forall s : side_t do forall i : 0..SLOTS-1 do slot[s][i].state = FREE endforall endforall
    "reorder slot left holding a frame";
  -- A forced wrap together with a break is two faults, after which a frame may be lost.
  assert destroyed | overwritten | (forcings > 0 & breaks > 0)
    | forall i : 0..FRAMES-1 do delivered[i] | lost_to_reset(i) endforall
    "frame lost";
  assert !BROADCAST | destroyed | overwritten | (forcings > 0 & breaks > 0)
    | forall i : 0..FRAMES-1 do copied[i] endforall
    "broadcast never reached node 1";
  assert forall n : node_t do forall s : side_t do
      rx[n][s].failed -> (link[peer(n, s)][other(s)].broken | link[n][s].broken)
    endforall endforall
    "receiver can never come up on a working span";
endrule;

