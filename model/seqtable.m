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

  -- bitmap patterns, 2 to the power WINDOW
  PARK_PATTERNS : 4;

  -- E - R is kept up to RESYNC_SPAN after the resync frame R that restarted
  -- a key (16 in the chip). The word holds E - R - 1 in the last bitmap bit
  -- (bit 0) and the spare field, which is 3 bits in the chip and 1 here.
  UPPER_MAX : 1;
  RESYNC_SPAN : 4;

type
  key_t : 0..KEYS-1;
  seq_t : 0..SEQ_MOD-1;
  source_t : enum { RING_A, RING_B };
  kind_t : enum { LOOKUP, SKIP };
  verdict_t : enum { DROP, PARK, QUEUE, IGNORED };

  -- table word: expected, bitmap, tracking bit and spare field
  entry_t : record
    expected : seq_t;
    bitmap : array [1..WINDOW] of boolean;
    tracking : boolean;
    upper : 0..UPPER_MAX;
  end;

  -- atomic filter, with R in full
  window_t : record
    valid : boolean;
    expected : seq_t;
    parked : array [1..WINDOW] of boolean;
    resync_known : boolean;
    resync_seq : seq_t;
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
  reference : array [key_t] of window_t;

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


-- Atomic filter, with R in full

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

procedure forget_resync(var window : window_t);
begin
  window.resync_known := false;
  undefine window.resync_seq;
end;

procedure advance(var window : window_t);
begin
  window.expected := (window.expected + 1) % SEQ_MOD;
  for i : 1..WINDOW-1 do
    window.parked[i] := window.parked[i + 1];
  endfor;
  window.parked[WINDOW] := false;
  if window.resync_known then
    if (window.expected + SEQ_MOD - window.resync_seq) % SEQ_MOD > RESYNC_SPAN then
      forget_resync(window);
    endif;
  endif;
end;

-- Release expected and the parked run after it, then move past them.
procedure release_run(key : key_t; var window : window_t);
var
  mask : mask_t;
  base : seq_t;
  more : boolean;
begin
  base := window.expected;
  for i : 0..WINDOW do
    mask[i] := false;
  endfor;
  more := true;
  for i : 0..WINDOW do
    if more then
      mask[i] := true;
      more := window.parked[1];
      advance(window);
    endif;
  endfor;
  append_release(key, base, mask);
end;

procedure release_parked(key : key_t; var window : window_t);
var
  mask : mask_t;
  any : boolean;
begin
  mask[0] := false;
  any := false;
  for i : 1..WINDOW do
    mask[i] := window.parked[i];
    any := any | window.parked[i];
    window.parked[i] := false;
  endfor;
  if any then
    append_release(key, window.expected, mask);
  endif;
end;

procedure restart(key : key_t; var window : window_t; seq : seq_t; resync : boolean);
var
  mask : mask_t;
begin
  for i : 0..WINDOW do
    mask[i] := i = 0;
  endfor;
  append_release(key, seq, mask);
  window.valid := true;
  window.expected := (seq + 1) % SEQ_MOD;
  for i : 1..WINDOW do
    window.parked[i] := false;
  endfor;
  if resync then
    window.resync_known := true;
    window.resync_seq := seq;
  else
    forget_resync(window);
  endif;
end;

function judge(request : request_t; var window : window_t) : verdict_t;
var
  distance : seq_t;
  in_order : verdict_t;
begin
  if request.kind = SKIP then
    if !window.valid then
      return IGNORED;
    endif;
    distance := (request.seq + SEQ_MOD - window.expected) % SEQ_MOD;
    if distance = 0 | distance > WINDOW then
      return IGNORED;
    endif;
    if !window.parked[distance] then
      return IGNORED;
    endif;
    for i : 1..WINDOW do
      if i <= distance then
        advance(window);
      endif;
    endfor;
    release_run(request.key, window);
    return QUEUE;
  endif;

  -- a second copy of the resync frame that restarted the window
  if window.valid & request.resync & window.resync_known then
    if request.seq = window.resync_seq then
      return DROP;
    endif;
  endif;

  if !window.valid | request.resync then
    if window.valid then
      release_parked(request.key, window);
    endif;
    restart(request.key, window, request.seq, request.resync);
    return QUEUE;
  endif;

  distance := (request.seq + SEQ_MOD - window.expected) % SEQ_MOD;
  if distance = 0 then
    in_order := key_pending(request.key) ? PARK : QUEUE;
    release_run(request.key, window);
    return in_order;
  elsif distance <= WINDOW then
    if window.parked[distance] then
      return DROP;
    endif;
    window.parked[distance] := true;
    -- the table word needs the last bitmap bit for it
    if distance = WINDOW then
      forget_resync(window);
    endif;
    return PARK;
  elsif distance >= SEQ_MOD / 2 then
    return DROP;
  else
    release_parked(request.key, window);
    restart(request.key, window, request.seq, false);
    return QUEUE;
  endif;
end;


-- Table word, as the RTL keeps it

function seen(entry : entry_t) : boolean;
begin
  return entry.tracking | entry.upper != 0;
end;

-- E - R, or 0 when the entry does not track R
function since(entry : entry_t) : 0..RESYNC_SPAN;
begin
  if !entry.tracking then
    return 0;
  endif;
  return 2 * entry.upper + (entry.bitmap[WINDOW] ? 1 : 0) + 1;
end;

-- bitmap with the borrowed bit masked
function parked(entry : entry_t; i : 1..WINDOW) : boolean;
begin
  return entry.bitmap[i] & !(entry.tracking & i = WINDOW);
end;

function encode(window : window_t) : entry_t;
var
  entry : entry_t;
  distance : seq_t;
begin
  entry.expected := 0;
  for i : 1..WINDOW do
    entry.bitmap[i] := false;
  endfor;
  entry.tracking := false;
  entry.upper := 0;
  if !window.valid then
    return entry;
  endif;

  entry.expected := window.expected;
  for i : 1..WINDOW do
    entry.bitmap[i] := window.parked[i];
  endfor;
  entry.upper := UPPER_MAX;
  if window.resync_known then
    distance := (window.expected + SEQ_MOD - window.resync_seq) % SEQ_MOD;
    assert distance >= 1 & distance <= RESYNC_SPAN "R kept beyond its span";
    assert !window.parked[WINDOW] "R kept with the last bitmap bit parked";
    entry.tracking := true;
    entry.upper := (distance - 1) / 2;
    entry.bitmap[WINDOW] := (distance - 1) % 2 = 1;
  endif;
  return entry;
end;

-- E moves by steps, the skipped gap and the run together, and E - R - 1
-- grows by the same amount in one add, as in the RTL.
procedure move_word(var entry : entry_t; steps : 1..WINDOW+1);
var
  sum : 0..RESYNC_SPAN+WINDOW;
begin
  if entry.tracking then
    sum := since(entry) - 1 + steps;
  endif;
  for step : 1..WINDOW+1 do
    if step <= steps then
      entry.expected := (entry.expected + 1) % SEQ_MOD;
      for i : 1..WINDOW-1 do
        entry.bitmap[i] := parked(entry, i + 1);
      endfor;
      entry.bitmap[WINDOW] := false;
    endif;
  endfor;
  if entry.tracking then
    if sum >= RESYNC_SPAN then
      entry.tracking := false;
      entry.upper := UPPER_MAX;
    else
      entry.upper := sum / 2;
      entry.bitmap[WINDOW] := sum % 2 = 1;
    endif;
  endif;
end;

-- advance of E for a run that starts at E + start (start is 0 for a lookup
-- of E, or the parked number a skip goes to)
function run_steps(entry : entry_t; start : 0..WINDOW) : 1..WINDOW+1;
var
  steps : 1..WINDOW+1;
  more : boolean;
begin
  steps := start + 1;
  more := true;
  for i : 1..WINDOW do
    if more & i > start then
      if parked(entry, i) then
        steps := i + 1;
      else
        more := false;
      endif;
    endif;
  endfor;
  return steps;
end;

procedure restart_word(var entry : entry_t; seq : seq_t; resync : boolean);
begin
  entry.expected := (seq + 1) % SEQ_MOD;
  for i : 1..WINDOW do
    entry.bitmap[i] := false;
  endfor;
  entry.tracking := resync;
  entry.upper := resync ? 0 : UPPER_MAX;
end;

-- Verdict and new word from the word alone. Releases come from the
-- atomic filter.
function judge_word(request : request_t; var entry : entry_t) : verdict_t;
var
  distance : seq_t;
  in_order : verdict_t;
begin
  distance := (request.seq + SEQ_MOD - entry.expected) % SEQ_MOD;
  if request.kind = SKIP then
    if !seen(entry) | distance = 0 | distance > WINDOW then
      return IGNORED;
    endif;
    if !parked(entry, distance) then
      return IGNORED;
    endif;
    move_word(entry, run_steps(entry, distance));
    return QUEUE;
  endif;

  if request.resync & entry.tracking & distance = SEQ_MOD - since(entry) then
    return DROP;
  endif;

  if !seen(entry) | request.resync then
    restart_word(entry, request.seq, request.resync);
    return QUEUE;
  endif;

  if distance = 0 then
    in_order := key_pending(request.key) ? PARK : QUEUE;
    move_word(entry, run_steps(entry, 0));
    return in_order;
  elsif distance <= WINDOW then
    if parked(entry, distance) then
      return DROP;
    endif;
    entry.bitmap[distance] := true;
    if distance = WINDOW then
      entry.tracking := false;
      entry.upper := UPPER_MAX;
    endif;
    return PARK;
  elsif distance >= SEQ_MOD / 2 then
    return DROP;
  else
    restart_word(entry, request.seq, false);
    return QUEUE;
  endif;
end;


-- Every window that the atomic filter can hold, with every request on it

procedure check_request(window : window_t; request : request_t);
var
  full : window_t;
  word : entry_t;
  word_verdict : verdict_t;
  verdict : verdict_t;
begin
  full := window;
  word := encode(window);
  word_verdict := judge_word(request, word);
  verdict := judge(request, full);
  assert word_verdict = verdict "table word gives another verdict than R in full";
  assert word = encode(full) "table word differs from the atomic filter";
  releases := 0;
  undefine release;
end;

procedure check_window(window : window_t);
var
  request : request_t;
begin
  request.valid := true;
  request.key := 0;
  for busy : boolean do
    sequencer_busy := busy;
    sequencer_key := 0;
    for q : seq_t do
      request.seq := q;
      request.kind := LOOKUP;
      for r : boolean do
        request.resync := r;
        check_request(window, request);
      endfor;
      request.kind := SKIP;
      request.resync := false;
      check_request(window, request);
    endfor;
  endfor;
  sequencer_busy := false;
  undefine sequencer_key;
end;

procedure check_every_window();
var
  window : window_t;
  weight : 1..PARK_PATTERNS;
begin
  window.valid := false;
  window.expected := 0;
  for i : 1..WINDOW do
    window.parked[i] := false;
  endfor;
  forget_resync(window);
  check_window(window);

  window.valid := true;
  for e : seq_t do
    window.expected := e;
    for pattern : 0..PARK_PATTERNS-1 do
      weight := 1;
      for i : 1..WINDOW do
        window.parked[i] := (pattern / weight) % 2 = 1;
        if i < WINDOW then
          weight := 2 * weight;
        endif;
      endfor;
      forget_resync(window);
      check_window(window);
      if !window.parked[WINDOW] then
        for distance : 1..RESYNC_SPAN do
          window.resync_known := true;
          window.resync_seq := (e + SEQ_MOD - distance) % SEQ_MOD;
          check_window(window);
        endfor;
      endif;
    endfor;
  endfor;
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
    reference[k].valid := k = 0;
    reference[k].expected := 0;
    for i : 1..WINDOW do
      reference[k].parked[i] := false;
    endfor;
    forget_resync(reference[k]);
    table[k] := encode(reference[k]);
  endfor;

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

  check_every_window();
endstartstate;


-- Reorder engines raise requests

-- Only key 0 takes the resync flag, to keep the run within five minutes.
-- Key 1 still restarts on its first frame.
ruleset s : source_t; k : key_t; q : 0..LOOKUP_SEQS-1; r : boolean do
  rule "lookup request"
    !pending[s].valid & requests < MAX_REQUESTS & (!r | k = 0)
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
  window : window_t;
  hit : boolean;
  verdict : verdict_t;
  word_verdict : verdict_t;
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

      -- The atomic filter holds the window as left by every earlier
      -- lookup, and the word must be its encoding. The word alone then
      -- gives the same verdict and new word.
      window := reference[request.key];
      assert entry = encode(window) "pipeline read a stale table entry";
      word_verdict := judge_word(request, entry);
      verdict := judge(request, window);
      assert word_verdict = verdict "table word gives another verdict than R in full";
      assert entry = encode(window) "table word differs from the atomic filter";
      reference[request.key] := window;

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
  for k : key_t do
    assert table[k] = encode(reference[k]) "table differs from the atomic filter";
  endfor;
endrule;
