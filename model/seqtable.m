-- Roseroot-DRB sequence-table pipeline, cycle by cycle

const
  KEYS : 2;
  SEQ_MOD : 8;
  WINDOW : 2;
  RELEASE_DEPTH : 4;
  MAX_REQUESTS : 4;

  -- Lookups carry 0 to 3 (in order, early, far ahead from the start) and
  -- reach behind the window once expected has moved on.
  LOOKUP_SEQS : 4;

  -- newer writes compared in the update stage (write register and two
  -- already written)
  BYPASS_DEPTH : 3;

  -- E - R kept for the resync frame R that restarted a key (7 in the chip)
  SINCE_LIMIT : 2;

type
  key_t : 0..KEYS-1;
  seq_t : 0..SEQ_MOD-1;
  source_t : enum { RING_A, RING_B };
  kind_t : enum { LOOKUP, SKIP };
  verdict_t : enum { DROP, PARK, QUEUE, IGNORED };

  entry_t : record
    valid : boolean;
    expected : seq_t;
    parked : array [1..WINDOW] of boolean;
    since : 0..SINCE_LIMIT;
  end;

  request_t : record
    valid : boolean;
    kind : kind_t;
    key : key_t;
    seq : seq_t;
    resync : boolean;
  end;

  -- request plus the table word read for it
  read_t : record
    request : request_t;
    data : entry_t;
    undefined_data : boolean;
  end;

  write_t : record
    valid : boolean;
    key : key_t;
    data : entry_t;
  end;

  mask_t : array [0..WINDOW] of boolean;

  release_t : record
    key : key_t;
    base : seq_t;
    mask : mask_t;
  end;

var
  table : array [key_t] of entry_t;
  reference : array [key_t] of entry_t;

  pending : array [source_t] of request_t;
  last_grant : source_t;
  requests : 0..MAX_REQUESTS;

  -- pipeline registers
  request_reg : request_t;
  macro_out : read_t;
  read_reg : read_t;
  write_reg : write_t;
  bypass : array [1..2] of write_t;

  release : array [0..RELEASE_DEPTH-1] of release_t;
  releases : 0..RELEASE_DEPTH;
  sequencer_busy : boolean;
  sequencer_key : key_t;


-- Window rules, shared by the pipeline and the atomic reference

function key_pending(key : key_t) : boolean;
begin
  if sequencer_busy & sequencer_key = key then
    return true;
  endif;
  for i : 0..RELEASE_DEPTH-1 do
    if i < releases then
      if release[i].key = key then
        return true;
      endif;
    endif;
  endfor;
  return false;
end;

procedure append_release(key : key_t; base : seq_t; mask : mask_t);
begin
  assert releases < RELEASE_DEPTH "release FIFO overflow";
  release[releases].key := key;
  release[releases].base := base;
  release[releases].mask := mask;
  releases := releases + 1;
end;

procedure advance(var entry : entry_t);
begin
  if entry.since = SINCE_LIMIT then
    entry.since := 0;
  elsif entry.since != 0 then
    entry.since := entry.since + 1;
  endif;
  entry.expected := (entry.expected + 1) % SEQ_MOD;
  for i : 1..WINDOW-1 do
    entry.parked[i] := entry.parked[i + 1];
  endfor;
  entry.parked[WINDOW] := false;
end;

-- Release expected and the parked run after it, then move past them.
procedure release_run(key : key_t; var entry : entry_t);
var
  mask : mask_t;
  base : seq_t;
  more : boolean;
begin
  base := entry.expected;
  for i : 0..WINDOW do
    mask[i] := false;
  endfor;
  more := true;
  for i : 0..WINDOW do
    if more then
      mask[i] := true;
      more := entry.parked[1];
      advance(entry);
    endif;
  endfor;
  append_release(key, base, mask);
end;

procedure release_parked(key : key_t; var entry : entry_t);
var
  mask : mask_t;
  any : boolean;
begin
  mask[0] := false;
  any := false;
  for i : 1..WINDOW do
    mask[i] := entry.parked[i];
    any := any | entry.parked[i];
    entry.parked[i] := false;
  endfor;
  if any then
    append_release(key, entry.expected, mask);
  endif;
end;

procedure restart(key : key_t; var entry : entry_t; seq : seq_t; resync : boolean);
var
  mask : mask_t;
begin
  for i : 0..WINDOW do
    mask[i] := i = 0;
  endfor;
  append_release(key, seq, mask);
  entry.valid := true;
  entry.expected := (seq + 1) % SEQ_MOD;
  for i : 1..WINDOW do
    entry.parked[i] := false;
  endfor;
  entry.since := resync ? 1 : 0;
end;

function judge(request : request_t; var entry : entry_t) : verdict_t;
var
  distance : seq_t;
  in_order : verdict_t;
begin
  if request.kind = SKIP then
    if !entry.valid then
      return IGNORED;
    endif;
    distance := (request.seq + SEQ_MOD - entry.expected) % SEQ_MOD;
    if distance = 0 | distance > WINDOW then
      return IGNORED;
    endif;
    if !entry.parked[distance] then
      return IGNORED;
    endif;
    for i : 1..WINDOW do
      if i <= distance then
        advance(entry);
      endif;
    endfor;
    release_run(request.key, entry);
    return QUEUE;
  endif;

  -- a second copy of the resync frame that restarted the window
  if entry.valid & request.resync & entry.since != 0
     & (entry.expected + SEQ_MOD - request.seq) % SEQ_MOD = entry.since then
    return DROP;
  endif;

  if !entry.valid | request.resync then
    if entry.valid then
      release_parked(request.key, entry);
    endif;
    restart(request.key, entry, request.seq, request.resync);
    return QUEUE;
  endif;

  distance := (request.seq + SEQ_MOD - entry.expected) % SEQ_MOD;
  if distance = 0 then
    in_order := key_pending(request.key) ? PARK : QUEUE;
    release_run(request.key, entry);
    return in_order;
  elsif distance <= WINDOW then
    if entry.parked[distance] then
      return DROP;
    endif;
    entry.parked[distance] := true;
    return PARK;
  elsif distance >= SEQ_MOD / 2 then
    return DROP;
  else
    release_parked(request.key, entry);
    restart(request.key, entry, request.seq, false);
    return QUEUE;
  endif;
end;


-- Flow control

function in_flight() : 0..3;
var
  count : 0..3;
begin
  count := 0;
  if request_reg.valid then
    count := count + 1;
  endif;
  if macro_out.request.valid then
    count := count + 1;
  endif;
  if read_reg.request.valid then
    count := count + 1;
  endif;
  return count;
end;

-- Every request can append two release entries.
function can_accept() : boolean;
begin
  return releases + 2 * (in_flight() + 1) <= RELEASE_DEPTH;
end;

function pipeline_busy() : boolean;
begin
  return request_reg.valid | macro_out.request.valid | read_reg.request.valid | write_reg.valid;
end;


startstate
  for k : key_t do
    table[k].valid := k = 0;
    table[k].expected := 0;
    for i : 1..WINDOW do
      table[k].parked[i] := false;
    endfor;
    table[k].since := 0;
  endfor;
  reference := table;

  undefine pending;
  for s : source_t do
    pending[s].valid := false;
  endfor;
  last_grant := RING_B;
  requests := 0;

  undefine request_reg;
  request_reg.valid := false;
  undefine macro_out;
  macro_out.request.valid := false;
  undefine read_reg;
  read_reg.request.valid := false;
  undefine write_reg;
  write_reg.valid := false;
  undefine bypass;
  for i : 1..2 do
    bypass[i].valid := false;
  endfor;

  undefine release;
  releases := 0;
  sequencer_busy := false;
  undefine sequencer_key;
endstartstate;


-- Reorder engines raise requests

ruleset s : source_t; k : key_t; q : 0..LOOKUP_SEQS-1; r : boolean do
  rule "lookup request"
    !pending[s].valid & requests < MAX_REQUESTS
  ==>
  begin
    pending[s].valid := true;
    pending[s].kind := LOOKUP;
    pending[s].key := k;
    pending[s].seq := q;
    pending[s].resync := r;
    requests := requests + 1;
  endrule;
endruleset;

ruleset s : source_t; k : key_t; q : 1..WINDOW do
  rule "skip request"
    !pending[s].valid & requests < MAX_REQUESTS
  ==>
  begin
    pending[s].valid := true;
    pending[s].kind := SKIP;
    pending[s].key := k;
    pending[s].seq := q;
    pending[s].resync := false;
    requests := requests + 1;
  endrule;
endruleset;


-- Release sequencer, at its own pace

rule "sequencer takes an entry"
  !sequencer_busy & releases > 0
==>
begin
  sequencer_busy := true;
  sequencer_key := release[0].key;
  for i : 0..RELEASE_DEPTH-2 do
    if i + 1 < releases then
      release[i] := release[i + 1];
    endif;
  endfor;
  releases := releases - 1;
  undefine release[releases];
endrule;

rule "sequencer finishes an entry"
  sequencer_busy
==>
begin
  sequencer_busy := false;
  undefine sequencer_key;
endrule;


-- One core clock edge

rule "clock"
  pipeline_busy() | ((pending[RING_A].valid | pending[RING_B].valid) & can_accept())
==>
var
  next_macro_out : read_t;
  next_write : write_t;
  entry : entry_t;
  hit : boolean;
  verdict : verdict_t;
  grant : source_t;
  granted : boolean;
begin
  -- port A read of the request register; a write to the same word on this
  -- edge leaves the read data undefined
  undefine next_macro_out;
  next_macro_out.request := request_reg;
  next_macro_out.undefined_data := false;
  if request_reg.valid then
    if write_reg.valid & write_reg.key = request_reg.key then
      next_macro_out.undefined_data := true;
    else
      next_macro_out.data := table[request_reg.key];
    endif;
  endif;

  -- update stage, newest matching write first
  undefine next_write;
  next_write.valid := false;
  if read_reg.request.valid then
    alias request : read_reg.request do
      hit := false;
      if write_reg.valid & write_reg.key = request.key then
        entry := write_reg.data;
        hit := true;
      endif;
      for i : 1..2 do
        if !hit & i < BYPASS_DEPTH & bypass[i].valid & bypass[i].key = request.key then
          entry := bypass[i].data;
          hit := true;
        endif;
      endfor;
      if !hit then
        assert !read_reg.undefined_data "update used undefined read data";
        entry := read_reg.data;
      endif;

      -- The atomic filter holds the entry as left by every earlier lookup.
      -- Equal inputs give equal verdicts, releases and new entries.
      assert entry = reference[request.key] "pipeline read a stale table entry";
      verdict := judge(request, entry);
      reference[request.key] := entry;

      next_write.valid := true;
      next_write.key := request.key;
      next_write.data := entry;
    endalias;
  endif;

  -- port B write of the write register
  if write_reg.valid then
    table[write_reg.key] := write_reg.data;
  endif;

  -- bypass keeps the last writes after they reach the table
  bypass[2] := bypass[1];
  bypass[1] := write_reg;

  write_reg := next_write;
  read_reg := macro_out;
  macro_out := next_macro_out;

  -- arbiter, rings alternate when both wait
  undefine request_reg;
  request_reg.valid := false;
  granted := false;
  if can_accept() then
    if pending[RING_A].valid & pending[RING_B].valid then
      grant := last_grant = RING_A ? RING_B : RING_A;
      granted := true;
    elsif pending[RING_A].valid then
      grant := RING_A;
      granted := true;
    elsif pending[RING_B].valid then
      grant := RING_B;
      granted := true;
    endif;
    if granted then
      request_reg := pending[grant];
      last_grant := grant;
      undefine pending[grant];
      pending[grant].valid := false;
    endif;
  endif;
endrule;


rule "all requests done"
  requests = MAX_REQUESTS & !pipeline_busy()
  & !pending[RING_A].valid & !pending[RING_B].valid
  & releases = 0 & !sequencer_busy
==>
begin
  assert table = reference "table differs from the atomic filter";
endrule;
