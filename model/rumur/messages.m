-- Messages between the top and the slices at the smallest colliding size:
-- two slices, two vector store entries, three window slots, tiles of two
-- pixels with two taps each, two passes, weight words of two quarters.
-- Every message takes effect in the slice in the order the top sends it, which
-- is the order of the SRAM accesses in the fixed-latency pipeline, and a slice
-- may lag the top by up to two messages. The eight window rows are one beat,
-- a pixel reaches one column either side (the gates keep a margin of two),
-- and the read-done count is the number of pixels whose taps are all sent.
-- Cycle timing, the zero-weight neighbour and the arithmetic are left out.

const
  SLICES: 2;
  ENTRIES: 2;
  SLOTS: 3;
  WIDTH: 2;
  PASSES: 2;
  TAPS: 2;
  QUARTERS: 2;
  REACH: 1;
  MARGIN: 2;
  DEPTH: 2;
  COLUMNS: PASSES * WIDTH;
  PIXELS: PASSES * WIDTH;
  WORDS: PASSES * TAPS;
  TAGS: 2 * WIDTH;
  ISSUES: PIXELS * TAPS;

type
  slice_t: 0..SLICES - 1;
  entry_t: 0..ENTRIES - 1;
  slot_t: 0..SLOTS - 1;
  column_t: 0..COLUMNS - 1;
  column_count_t: 0..COLUMNS;
  pixel_count_t: 0..PIXELS;
  local_t: 0..WIDTH - 1;
  pass_t: 0..PASSES - 1;
  word_t: 0..WORDS - 1;
  quarter_t: 0..QUARTERS - 1;
  tag_t: 0..TAGS - 1;
  frac_t: 0..1;
  tap_t: 0..TAPS - 1;
  issue_t: 0..ISSUES - 1;
  issue_count_t: 0..ISSUES;
  generation_t: 0..1;
  depth_t: 0..DEPTH;
  phase_t: enum { IDLE, LOAD, RUN, DRAIN };
  kind_t: enum { WEIGHT, WINDOW, TAP };

  message_t: record
    kind: kind_t;
    generation: generation_t;
    address: word_t;
    quarter: quarter_t;
    slot: slot_t;
    column: column_t;
    frac: frac_t;
    tag: tag_t;
    hit: boolean;
    entry: entry_t;
    pass: pass_t;
    id: issue_t;
  end;

  sorted_tap_t: record
    tap: tap_t;
    local: local_t;
    frac: frac_t;
    tag: tag_t;
  end;

  cache_entry_t: record
    valid: boolean;
    tag: tag_t;
  end;

  window_cell_t: record
    column: column_t;
    generation: generation_t;
  end;

  vector_t: record
    tag: tag_t;
    pass: pass_t;
    generation: generation_t;
  end;

  weight_word_t: record
    quarters: 0..QUARTERS;
    generation: generation_t;
  end;

var
  phase: phase_t;
  generation: generation_t;
  weights_sent: 0..WORDS * QUARTERS;
  columns_sent: column_count_t;
  pixels_accepted: pixel_count_t;
  pixels_issued: pixel_count_t;
  taps_issued: issue_count_t;
  returned: array [slice_t] of issue_count_t;

  pending: array [tap_t] of sorted_tap_t;
  pending_next: 0..TAPS;
  previous_tag: tag_t;
  previous_entry: entry_t;

  cache: array [entry_t] of cache_entry_t;
  pointer: entry_t;

  inbound: array [slice_t] of array [0..DEPTH - 1] of message_t;
  inbound_count: array [slice_t] of depth_t;
  outbound: array [slice_t] of array [0..DEPTH - 1] of issue_t;
  outbound_count: array [slice_t] of depth_t;

  window: array [slice_t] of array [slot_t] of window_cell_t;
  store: array [slice_t] of array [entry_t] of vector_t;
  weights: array [slice_t] of array [word_t] of weight_word_t;

-- helpers

function minimum(a: 0..COLUMNS + MARGIN; b: 0..COLUMNS + MARGIN): 0..COLUMNS + MARGIN;
begin
  if a < b then return a; else return b; endif;
end;

function last_needed(column: column_t): 0..PIXELS - 1;
begin
  return (column / WIDTH) * WIDTH + minimum(column % WIDTH + MARGIN, WIDTH - 1);
end;

function inbound_space(): boolean;
begin
  for k: slice_t do
    if inbound_count[k] = DEPTH then return false; endif;
  endfor;
  return true;
end;

procedure broadcast(message: message_t);
begin
  for k: slice_t do
    inbound[k][inbound_count[k]] := message;
    inbound_count[k] := inbound_count[k] + 1;
  endfor;
end;

procedure pop_inbound(k: slice_t);
begin
  for i: 0..DEPTH - 2 do
    if i + 1 < inbound_count[k] then
      inbound[k][i] := inbound[k][i + 1];
    endif;
  endfor;
  undefine inbound[k][inbound_count[k] - 1];
  inbound_count[k] := inbound_count[k] - 1;
end;

procedure pop_outbound(k: slice_t);
begin
  for i: 0..DEPTH - 2 do
    if i + 1 < outbound_count[k] then
      outbound[k][i] := outbound[k][i + 1];
    endif;
  endfor;
  undefine outbound[k][outbound_count[k] - 1];
  outbound_count[k] := outbound_count[k] - 1;
end;

procedure empty_cache();
begin
  for e: entry_t do
    cache[e].valid := false;
    undefine cache[e].tag;
  endfor;
  pointer := 0;
end;

-- group control in the top

rule "start group with weight load"
  phase = IDLE
==>
begin
  phase := LOAD;
  generation := 1 - generation;
  weights_sent := 0;
  columns_sent := 0;
  pixels_accepted := 0;
  pixels_issued := 0;
  taps_issued := 0;
  for k: slice_t do
    returned[k] := 0;
  endfor;
  empty_cache();
  undefine previous_tag;
  undefine previous_entry;
end;

rule "send weight beat"
  phase = LOAD & inbound_space()
==>
var
  message: message_t;
begin
  undefine message;
  message.kind := WEIGHT;
  message.generation := generation;
  message.address := weights_sent / QUARTERS;
  message.quarter := weights_sent % QUARTERS;
  broadcast(message);
  weights_sent := weights_sent + 1;
  if weights_sent = WORDS * QUARTERS then
    phase := RUN;
  endif;
end;

rule "send window beat"
  phase = RUN & columns_sent < COLUMNS & inbound_space()
  & (columns_sent < SLOTS | pixels_issued > last_needed(columns_sent - SLOTS))
==>
var
  message: message_t;
begin
  undefine message;
  message.kind := WINDOW;
  message.generation := generation;
  message.slot := columns_sent % SLOTS;
  message.column := columns_sent;
  broadcast(message);
  columns_sent := columns_sent + 1;
end;

-- each tap picks a column offset (-1, 0, +1) and a half-column fraction
ruleset offset0: 0..2; frac0: frac_t; offset1: 0..2; frac1: frac_t do
rule "accept descriptor"
  phase = RUN & pending_next = TAPS & pixels_accepted < PIXELS
  & columns_sent > last_needed(pixels_accepted)
==>
var
  x: local_t;
  low: local_t;
  high: local_t;
  position: -2..2 * WIDTH + 2;
  offset: 0..2;
  frac: frac_t;
  taps: array [tap_t] of sorted_tap_t;
  swap: sorted_tap_t;
begin
  x := pixels_accepted % WIDTH;
  if x > REACH then low := x - REACH; else low := 0; endif;
  if x + REACH < WIDTH - 1 then high := x + REACH; else high := WIDTH - 1; endif;

  for t: tap_t do
    if t = 0 then offset := offset0; frac := frac0; else offset := offset1; frac := frac1; endif;
    position := 2 * (x + offset - 1) + frac;
    if position < 2 * low then position := 2 * low; endif;
    if position > 2 * high then position := 2 * high; endif;
    taps[t].tap := t;
    taps[t].local := position / 2;
    taps[t].frac := position % 2;
    taps[t].tag := position;
  endfor;

  if taps[1].tag < taps[0].tag then
    swap := taps[0];
    taps[0] := taps[1];
    taps[1] := swap;
  endif;

  pending := taps;
  pending_next := 0;
  pixels_accepted := pixels_accepted + 1;
end;
endruleset;

rule "issue tap"
  pending_next < TAPS & inbound_space()
==>
var
  selected: sorted_tap_t;
  message: message_t;
  pixel: 0..PIXELS - 1;
  pass: pass_t;
  hit: boolean;
  entry: entry_t;
  found: boolean;
  index: entry_t;
begin
  selected := pending[pending_next];
  pixel := pixels_accepted - 1;
  pass := pixel / WIDTH;

  if pending_next = 0 & pixel % WIDTH = 0 then
    empty_cache();
  endif;

  if pending_next = 0 | selected.tag != previous_tag then
    -- oldest valid match first, counted from the allocation pointer
    found := false;
    for age: entry_t do
      index := (pointer + age) % ENTRIES;
      if !found & cache[index].valid & cache[index].tag = selected.tag then
        found := true;
        entry := index;
      endif;
    endfor;
    if found then
      hit := true;
    else
      hit := false;
      entry := pointer;
      cache[pointer].valid := true;
      cache[pointer].tag := selected.tag;
      pointer := (pointer + 1) % ENTRIES;
    endif;
  else
    hit := true;
    entry := previous_entry;
  endif;
  previous_tag := selected.tag;
  previous_entry := entry;

  undefine message;
  message.kind := TAP;
  message.generation := generation;
  message.slot := (pass * WIDTH + selected.local) % SLOTS;
  message.column := pass * WIDTH + selected.local;
  message.frac := selected.frac;
  message.tag := selected.tag;
  message.hit := hit;
  message.entry := entry;
  message.address := pass * TAPS + selected.tap;
  message.pass := pass;
  message.id := taps_issued;
  broadcast(message);
  taps_issued := taps_issued + 1;

  undefine pending[pending_next];
  pending_next := pending_next + 1;
  if pending_next = TAPS then
    undefine pending;
    undefine previous_tag;
    undefine previous_entry;
    pixels_issued := pixels_issued + 1;
    if pixels_issued = PIXELS then
      phase := DRAIN;
    endif;
  endif;
end;

ruleset k: slice_t do
rule "receive slice sum"
  outbound_count[k] > 0
==>
begin
  if phase != RUN & phase != DRAIN then
    error "slice sum outside a group";
  endif;
  if outbound[k][0] != returned[k] | returned[k] >= taps_issued then
    error "slice sum out of order";
  endif;
  returned[k] := returned[k] + 1;
  pop_outbound(k);
end;
endruleset;

rule "drain done"
  phase = DRAIN & forall k: slice_t do returned[k] = ISSUES endforall
==>
begin
  phase := IDLE;
  undefine pending;
  empty_cache();
end;

-- slices

ruleset k: slice_t do
rule "slice takes message"
  inbound_count[k] > 0 & (inbound[k][0].kind != TAP | outbound_count[k] < DEPTH)
==>
var
  message: message_t;
  next: slot_t;
begin
  message := inbound[k][0];
  pop_inbound(k);

  switch message.kind
  case WEIGHT:
    if message.quarter = 0 then
      weights[k][message.address].quarters := 1;
      weights[k][message.address].generation := message.generation;
    elsif weights[k][message.address].generation != message.generation
          | weights[k][message.address].quarters != message.quarter then
      error "weight quarter out of order";
    else
      weights[k][message.address].quarters := message.quarter + 1;
    endif;

  case WINDOW:
    for a: word_t do
      if weights[k][a].quarters > 0 & weights[k][a].quarters < QUARTERS then
        error "window beat inside a weight word";
      endif;
    endfor;
    window[k][message.slot].column := message.column;
    window[k][message.slot].generation := message.generation;

  case TAP:
    if isundefined(weights[k][message.address].quarters)
       | weights[k][message.address].quarters != QUARTERS
       | weights[k][message.address].generation != message.generation then
      error "tap reads a weight word of another load";
    endif;
    if isundefined(window[k][message.slot].column)
       | window[k][message.slot].column != message.column
       | window[k][message.slot].generation != message.generation then
      error "tap reads a window slot that holds another column";
    endif;
    if message.frac = 1 then
      next := (message.slot + 1) % SLOTS;
      if isundefined(window[k][next].column)
         | window[k][next].column != message.column + 1
         | window[k][next].generation != message.generation then
        error "tap reads a neighbour slot that holds another column";
      endif;
    endif;
    if message.hit then
      if isundefined(store[k][message.entry].tag)
         | store[k][message.entry].tag != message.tag
         | store[k][message.entry].pass != message.pass
         | store[k][message.entry].generation != message.generation then
        error "hit reads a vector of another tag";
      endif;
    else
      store[k][message.entry].tag := message.tag;
      store[k][message.entry].pass := message.pass;
      store[k][message.entry].generation := message.generation;
    endif;
    outbound[k][outbound_count[k]] := message.id;
    outbound_count[k] := outbound_count[k] + 1;
  endswitch;
end;
endruleset;

startstate
begin
  phase := IDLE;
  generation := 0;
  weights_sent := 0;
  columns_sent := 0;
  pixels_accepted := 0;
  pixels_issued := 0;
  taps_issued := 0;
  for k: slice_t do
    returned[k] := 0;
    inbound_count[k] := 0;
    outbound_count[k] := 0;
  endfor;
  undefine pending;
  pending_next := TAPS;
  undefine previous_tag;
  undefine previous_entry;
  undefine cache;
  empty_cache();
  undefine inbound;
  undefine outbound;
  undefine window;
  undefine store;
  undefine weights;
end;

-- properties

invariant "no weight beat while a tap is in flight"
  phase = LOAD -> (pending_next = TAPS & forall k: slice_t do outbound_count[k] = 0 endforall);

invariant "cache and vector stores agree when the slices are idle"
  (forall k: slice_t do inbound_count[k] = 0 endforall) & (phase = RUN | phase = DRAIN)
  -> forall e: entry_t do
       cache[e].valid -> forall k: slice_t do
         !isundefined(store[k][e].tag) & store[k][e].tag = cache[e].tag
         & store[k][e].generation = generation
       endforall
     endforall;

liveness "group completes" phase = IDLE;
