-- Pipeline of one group, one rule firing per core_clk edge, at the stage
-- numbers of the design: a descriptor accepted at edge n looks up tap i in
-- cycle 6+i, the slices read the window at edge 9+i and the vector store in
-- cycle 14+i, a window beat accepted at edge m is written at edge m+3.
-- Cut down to two vector store entries, three window slots of two rows,
-- tiles of two pixels and two passes, one tile per group. Taps draw their tags
-- from three values in sorted order and are not tied to their columns, so the
-- window check takes every column a pixel can reach (one either side, with the
-- gate margin of two) at each of its nine read edges. Left out: the weight
-- load, the group after this one, the zero-weight neighbour beyond the pass,
-- and everything after the vector store.

const
  ENTRIES: 2;
  SLOTS: 3;
  ROWS: 2;
  WIDTH: 2;
  PASSES: 2;
  TAPS: 9;
  TAGS: 3;
  REACH: 1;
  MARGIN: 2;
  SPACING: 9;
  READ_AGE: 16;
  WRITE_DELAY: 3;
  LOOKUP_AGE: 6;
  READ_STAGE: 9;
  STORE_STAGE: 14;
  COLUMNS: PASSES * WIDTH;
  PIXELS: PASSES * WIDTH;
  BEATS: ROWS * COLUMNS;
  LAST_AGE: READ_AGE;

type
  entry_t: 0..ENTRIES - 1;
  slot_t: 0..SLOTS - 1;
  row_t: 0..ROWS - 1;
  column_t: 0..COLUMNS - 1;
  pixel_t: 0..PIXELS - 1;
  pixel_count_t: 0..PIXELS;
  beat_t: 0..BEATS - 1;
  beat_count_t: 0..BEATS;
  tag_t: 0..TAGS - 1;
  pass_t: 0..PASSES - 1;
  age_t: 0..LAST_AGE;
  stage_t: 7..STORE_STAGE;
  phase_t: enum { RUN, DONE };

  pixel_record_t: record
    valid: boolean;
    age: age_t;
    pixel: pixel_t;
  end;

  tap_record_t: record
    valid: boolean;
    pixel: pixel_t;
    tag: tag_t;
    hit: boolean;
    entry: entry_t;
  end;

  beat_record_t: record
    valid: boolean;
    beat: beat_t;
  end;

  cache_entry_t: record
    valid: boolean;
    tag: tag_t;
  end;

  vector_t: record
    tag: tag_t;
    pass: pass_t;
  end;

var
  phase: phase_t;
  beats: beat_count_t;
  pixels: pixel_count_t;
  read_done: pixel_count_t;

  -- newest first, kept until the read-done count takes them; pixels are at
  -- least nine cycles apart, so two cover that span
  in_flight: array [0..1] of pixel_record_t;

  issue_previous_tag: tag_t;
  issue_previous_entry: entry_t;
  cache: array [entry_t] of cache_entry_t;
  pointer: entry_t;

  taps: array [stage_t] of tap_record_t;
  writes: array [1..WRITE_DELAY] of beat_record_t;

  window: array [slot_t] of array [row_t] of column_t;
  store: array [entry_t] of vector_t;

function minimum(a: 0..COLUMNS + MARGIN; b: 0..COLUMNS + MARGIN): 0..COLUMNS + MARGIN;
begin
  if a < b then return a; else return b; endif;
end;

function last_needed(column: column_t): pixel_t;
begin
  return (column / WIDTH) * WIDTH + minimum(column % WIDTH + MARGIN, WIDTH - 1);
end;

function descriptor_ready(): boolean;
begin
  if pixels = PIXELS then return false; endif;
  if in_flight[0].valid & in_flight[0].age < SPACING then return false; endif;
  return beats / ROWS > last_needed(pixels);
end;

function feature_ready(): boolean;
var
  column: 0..COLUMNS;
begin
  if beats = BEATS then return false; endif;
  column := beats / ROWS;
  if column < SLOTS then return true; endif;
  return read_done > last_needed(column - SLOTS);
end;

function issuing(): 0..2;
begin
  for p: 0..1 do
    if in_flight[p].valid & in_flight[p].age >= LOOKUP_AGE
       & in_flight[p].age < LOOKUP_AGE + TAPS then
      return p;
    endif;
  endfor;
  return 2;
end;

function pipeline_empty(): boolean;
begin
  return (forall s: stage_t do !taps[s].valid endforall)
         & (forall w: 1..WRITE_DELAY do !writes[w].valid endforall)
         & (forall p: 0..1 do !in_flight[p].valid endforall);
end;

-- taps issue in sorted order, and the tag input is a don't care between pixels
function tag_allowed(tag: tag_t): boolean;
var
  issuer: 0..2;
begin
  issuer := issuing();
  if issuer = 2 then return tag = 0; endif;
  if in_flight[issuer].age = LOOKUP_AGE then return true; endif;
  return tag >= issue_previous_tag;
end;

procedure empty_cache();
begin
  for e: entry_t do
    cache[e].valid := false;
    undefine cache[e].tag;
  endfor;
  pointer := 0;
end;

-- window read of one tap, sampled at this edge
procedure read_window(pixel: pixel_t; written: beat_record_t);
var
  pass: pass_t;
  x: 0..WIDTH - 1;
  low: 0..WIDTH - 1;
  high: 0..WIDTH - 1;
  column: column_t;
  slot: slot_t;
begin
  pass := pixel / WIDTH;
  x := pixel % WIDTH;
  if x > REACH then low := x - REACH; else low := 0; endif;
  if x + REACH < WIDTH - 1 then high := x + REACH; else high := WIDTH - 1; endif;
  for local: 0..WIDTH - 1 do
    if local >= low & local <= high then
      column := pass * WIDTH + local;
      slot := column % SLOTS;
      for r: row_t do
        if written.valid & written.beat / ROWS % SLOTS = slot & written.beat % ROWS = r then
          error "window read meets a write of the same address";
        endif;
        if isundefined(window[slot][r]) then
          error "window read before the column is written";
        endif;
        if window[slot][r] != column then
          error "window read after the column is overwritten";
        endif;
      endfor;
    endif;
  endfor;
end;

-- one core_clk edge with the valids and the issuing tap's tag as inputs
ruleset feature_valid: boolean; descriptor_valid: boolean; tag: tag_t do
rule "edge"
  phase = RUN & tag_allowed(tag)
==>
var
  take_beat: boolean;
  take_descriptor: boolean;
  issuer: 0..2;
  issued: tap_record_t;
  found: boolean;
  index: entry_t;
  pixel: pixel_t;
  tap: 0..TAPS - 1;
  written: beat_record_t;
  head: tap_record_t;
begin
  -- registered readys
  take_beat := feature_valid & feature_ready();
  take_descriptor := descriptor_valid & descriptor_ready();

  -- tag lookup, select and allocate in cycle 6+i
  undefine issued;
  issued.valid := false;
  issuer := issuing();
  if issuer != 2 then
    pixel := in_flight[issuer].pixel;
    tap := in_flight[issuer].age - LOOKUP_AGE;
    if tap = 0 & pixel % WIDTH = 0 then
      empty_cache();
    endif;

    issued.valid := true;
    issued.pixel := pixel;
    issued.tag := tag;
    if tap = 0 | tag != issue_previous_tag then
      found := false;
      for age: entry_t do
        index := (pointer + age) % ENTRIES;
        if !found & cache[index].valid & cache[index].tag = tag then
          found := true;
          issued.entry := index;
        endif;
      endfor;
      issued.hit := found;
      if !found then
        issued.entry := pointer;
        cache[pointer].valid := true;
        cache[pointer].tag := tag;
        pointer := (pointer + 1) % ENTRIES;
      endif;
    else
      issued.hit := true;
      issued.entry := issue_previous_entry;
    endif;

    if tap = TAPS - 1 then
      undefine issue_previous_tag;
      undefine issue_previous_entry;
    else
      issue_previous_tag := tag;
      issue_previous_entry := issued.entry;
    endif;
  endif;

  -- window write and tap read at this edge
  written := writes[WRITE_DELAY];
  if taps[READ_STAGE].valid then
    read_window(taps[READ_STAGE].pixel, written);
  endif;
  if written.valid then
    window[written.beat / ROWS % SLOTS][written.beat % ROWS] := written.beat / ROWS;
  endif;

  -- vector store in cycle 14+i, written at its end
  head := taps[STORE_STAGE];
  if head.valid then
    if head.hit then
      if isundefined(store[head.entry].tag)
         | store[head.entry].tag != head.tag
         | store[head.entry].pass != head.pixel / WIDTH then
        error "hit reads a vector of another tag";
      endif;
    else
      store[head.entry].tag := head.tag;
      store[head.entry].pass := head.pixel / WIDTH;
    endif;
  endif;

  -- advance the tap records
  for s := STORE_STAGE to 8 by -1 do
    taps[s] := taps[s - 1];
  endfor;
  if issued.valid then
    taps[7] := issued;
  else
    undefine taps[7];
    taps[7].valid := false;
  endif;

  -- advance the window beats
  for w := WRITE_DELAY to 2 by -1 do
    writes[w] := writes[w - 1];
  endfor;
  undefine writes[1];
  writes[1].valid := take_beat;
  if take_beat then
    writes[1].beat := beats;
    beats := beats + 1;
  endif;

  -- age the pixels
  for p: 0..1 do
    if in_flight[p].valid then
      if in_flight[p].age + 1 = READ_AGE then
        read_done := read_done + 1;
      endif;
      if in_flight[p].age = LAST_AGE then
        undefine in_flight[p];
        in_flight[p].valid := false;
      else
        in_flight[p].age := in_flight[p].age + 1;
      endif;
    endif;
  endfor;
  if take_descriptor then
    if in_flight[1].valid then
      error "more than two pixels before the read-done count";
    endif;
    in_flight[1] := in_flight[0];
    in_flight[0].valid := true;
    in_flight[0].age := 1;
    in_flight[0].pixel := pixels;
    pixels := pixels + 1;
  endif;

  if pixels = PIXELS & beats = BEATS & pipeline_empty() then
    phase := DONE;
  endif;
end;
endruleset;

rule "group done"
  phase = DONE
==>
begin
end;

startstate
begin
  phase := RUN;
  beats := 0;
  pixels := 0;
  read_done := 0;
  undefine in_flight;
  for p: 0..1 do
    in_flight[p].valid := false;
  endfor;
  undefine issue_previous_tag;
  undefine issue_previous_entry;
  undefine cache;
  empty_cache();
  undefine taps;
  for s: stage_t do
    taps[s].valid := false;
  endfor;
  undefine writes;
  for w: 1..WRITE_DELAY do
    writes[w].valid := false;
  endfor;
  undefine window;
  undefine store;
end;

invariant "cache and vector store agree with no tap in flight"
  (forall s: stage_t do !taps[s].valid endforall) & issuing() = 2
  -> forall e: entry_t do
       cache[e].valid -> (!isundefined(store[e].tag) & store[e].tag = cache[e].tag)
     endforall;

liveness "group completes" phase = DONE;
