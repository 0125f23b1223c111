-- banks stand in for the eight row banks, so the row after a window's
-- bottom row lands in the bank of its top row

const
  BANKS: 3;
  WORDS: 4;
  HEIGHT: 4;
  STARS: 2;
  LANES: 2;
  FIFO_DEPTH: 1;
  SLAB_DEPTH: 2;
  SHAPES: 4;
  OLD: -5;

  -- rule switches, rewritten by the Makefile for each run
  DROP_ANY_LATER_ROW: true;
  FILL_FRAME_CHECK: true;
  SHARE_HALF_LANDED: false;
  SHORT_ROWS: true;

type
  Rel: -5..4;
  Word: 0..WORDS-1;
  Count: 0..WORDS;
  Beats: 0..2*WORDS;
  Half: 0..1;
  Shape: 0..SHAPES-1;
  Star: 0..STARS-1;
  Lane: 0..LANES-1;
  Age: 0..2;
  Bank: 0..BANKS-1;
  Done: 0..3;

  Part: enum { FULL, FIRST, SECOND };
  EventKind: enum { WRITE, FRAME };

  Event: record
    kind: EventKind;
    row: Rel;
    word: Word;
    part: Part;
  end;

  Entry: record
    valid: boolean;
    shape: Shape;
    bottom: Rel;
    done: Done;
    haslane: boolean;
    lane: Lane;
    age: Age;
  end;

  Offer: record
    valid: boolean;
    star: Star;
    shape: Shape;
    bottom: Rel;
    age: Age;
  end;

  LaneState: enum { IDLE, ACTIVE, DRAIN, RESULT };

  LaneRec: record
    state: LaneState;
    star: Star;
    shape: Shape;
    got: Done;
  end;

  Slab: record
    word: Word;
    take: array [Lane] of boolean;
    star: array [Lane] of Star;
    good: array [Lane] of boolean;
  end;

var
  -- writer: pixel port, packer and write stage
  w_row: 0..HEIGHT-1;
  w_beats: Beats;
  w_lone: boolean;
  w_start0: Rel;
  w_start1: Rel;
  bank: array [Bank] of array [Word] of array [Half] of Rel;

  -- scheduler
  entry: array [Star] of Entry;
  land_row: Rel;
  land_words: Count;
  land_half: boolean;
  sched_start: Rel;

  -- predictor
  offer: Offer;
  pred_next: 0..STARS;
  pred_stale: boolean;

  -- slab bus and lanes
  slabs: array [0..SLAB_DEPTH-1] of Slab;
  slab_count: 0..SLAB_DEPTH;
  lane: array [Lane] of LaneRec;

  -- finalizer
  records: 0..FIFO_DEPTH+1;

-- window shapes

function first_word(s: Shape): Word;
begin
  if s = 3 then return 1; else return 0; end;
end;

function slab_total(s: Shape): Done;
begin
  if s = 0 then return 2; else return 3; end;
end;

function last_word(s: Shape): Word;
begin
  return first_word(s) + slab_total(s) - 1;
end;

-- last pixel in the first half of the last word
function ends_early(s: Shape): boolean;
begin
  return s = 1 | s = 3;
end;

function next_word(e: Star): Word;
begin
  return first_word(entry[e].shape) + entry[e].done;
end;

function needs_half(s: Shape; w: Word; h: Half): boolean;
begin
  return w >= first_word(s) & w <= last_word(s)
         & !(w = last_word(s) & ends_early(s) & h = 1);
end;

-- scheduler view

function waiting(e: Star): boolean;
begin
  return entry[e].valid & entry[e].done < slab_total(entry[e].shape);
end;

-- rule 2: landed words of the bottom row, a lone first half only for the
-- window whose last pixel lies in it
function readable(e: Star): boolean;
var w: Word;
begin
  w := next_word(e);
  if land_row > entry[e].bottom then return true; end;
  if land_row < entry[e].bottom then return false; end;
  if land_words > w then return true; end;
  return land_words = w & land_half & w = last_word(entry[e].shape)
         & ends_early(entry[e].shape);
end;

function before(e: Star; f: Star): boolean;
begin
  if entry[e].bottom != entry[f].bottom then
    return entry[e].bottom < entry[f].bottom;
  end;
  if last_word(entry[e].shape) != last_word(entry[f].shape) then
    return last_word(entry[e].shape) < last_word(entry[f].shape);
  end;
  return e < f;
end;

function may_read(e: Star): boolean;
begin
  return waiting(e) & entry[e].haslane & readable(e);
end;

function leads(e: Star): boolean;
begin
  return may_read(e)
         & forall f: Star do f = e | !may_read(f) | before(e, f) end;
end;

function shares(e: Star; f: Star): boolean;
begin
  return f != e & waiting(f) & entry[f].haslane
         & entry[f].bottom = entry[e].bottom
         & next_word(f) = next_word(e)
         & (readable(f) | SHARE_HALF_LANDED);
end;

function unassigned(e: Star): boolean;
begin
  return entry[e].valid & !entry[e].haslane;
end;

function picked(e: Star): boolean;
begin
  return unassigned(e)
         & forall f: Star do f = e | !unassigned(f) | before(e, f) end;
end;

function early_need(w: Word): boolean;
begin
  return exists e: Star do
    waiting(e) & entry[e].bottom = 0 & last_word(entry[e].shape) = w
    & ends_early(entry[e].shape)
  end;
end;

-- data that a slab read returns for one window, against the bank contents

function data_good(s: Shape; b: Rel; a: Age; w: Word): boolean;
var r: Rel; t: Rel;
begin
  if b > 0 then return false; end;
  if a = 1 & b >= w_start0 then return false; end;
  if a >= 2 & b >= w_start1 then return false; end;
  for j: 0..BANKS-1 do
    r := b - j;
    for h: Half do
      if needs_half(s, w, h) then
        t := bank[(0 - r) % BANKS][w][h];
        -- a short row leaves the older contents of its bank in place
        if !(t = r | (t < r & r < 0)) then return false; end;
      end;
    end;
  end;
  return true;
end;

-- aging and shifting

procedure older(var r: Rel);
begin
  if r = OLD then return; end;
  r := r - 1;
end;

procedure shift_rows();
var top: array [Word] of array [Half] of Rel;
begin
  top := bank[BANKS-1];
  for k := BANKS-1 to 1 by -1 do
    bank[k] := bank[k-1];
  end;
  bank[0] := top;
  for k: Bank do for w: Word do for h: Half do older(bank[k][w][h]); end; end; end;

  for e: Star do
    if entry[e].valid then
      assert entry[e].bottom > OLD + 1 "model bound: window outlives the row window";
      entry[e].bottom := entry[e].bottom - 1;
    end;
  end;
  if offer.valid then
    assert offer.bottom > OLD + 1 "model bound: offer outlives the row window";
    offer.bottom := offer.bottom - 1;
  end;
  older(land_row);
  older(sched_start);
  older(w_start0);
  older(w_start1);
end;

procedure age_up(var a: Age);
begin
  if a < 2 then a := a + 1; end;
end;

procedure age_all();
begin
  for e: Star do if entry[e].valid then age_up(entry[e].age); end; end;
  if offer.valid then age_up(offer.age); end;
end;

-- lanes and entries

function in_flight(l: Lane): 0..SLAB_DEPTH;
var n: 0..SLAB_DEPTH;
begin
  n := 0;
  for i: 0..SLAB_DEPTH-1 do
    if i < slab_count then
      if slabs[i].take[l] then n := n + 1; end;
    end;
  end;
  return n;
end;

procedure clear_entry(e: Star);
begin
  entry[e].valid := false;
  undefine entry[e].shape;
  undefine entry[e].bottom;
  undefine entry[e].done;
  entry[e].haslane := false;
  undefine entry[e].lane;
  undefine entry[e].age;
end;

procedure clear_offer();
begin
  offer.valid := false;
  undefine offer.star;
  undefine offer.shape;
  undefine offer.bottom;
  undefine offer.age;
end;

procedure free_lane(l: Lane);
begin
  lane[l].state := IDLE;
  undefine lane[l].star;
  undefine lane[l].shape;
  undefine lane[l].got;
end;

procedure take_offer();
var e: Star;
begin
  e := offer.star;
  assert !entry[e].valid "entry filled while not free";
  if FILL_FRAME_CHECK & offer.age > 0 & offer.bottom >= sched_start then
    -- treated as a window of an earlier frame at frame start
    clear_offer();
    return;
  end;
  entry[e].valid := true;
  entry[e].shape := offer.shape;
  entry[e].bottom := offer.bottom;
  entry[e].done := 0;
  entry[e].haslane := false;
  undefine entry[e].lane;
  entry[e].age := offer.age;
  clear_offer();
end;

procedure release(e: Star);
begin
  clear_entry(e);
  if offer.valid & offer.star = e then take_offer(); end;
end;

-- rule 4 and frame start: a lane that holds the window is aborted
procedure drop(e: Star);
var l: Lane;
begin
  if entry[e].haslane then
    l := entry[e].lane;
    if lane[l].state != ACTIVE then error "abort sent to a lane not reading"; end;
    -- an aborted lane stays busy until its issued slabs have passed
    lane[l].state := DRAIN;
    if in_flight(l) = 0 then free_lane(l); end;
  end;
  release(e);
end;

-- scheduler side of the write events, in landing order

procedure write_event(ev: Event);
begin
  if ev.row = land_row then
    if ev.part = SECOND then
      if !(land_half & ev.word = land_words) then error "second half without its first"; end;
      land_words := land_words + 1;
      land_half := false;
    elsif ev.word != land_words | land_half then
      error "write out of word order";
    elsif ev.part = FIRST then
      land_half := true;
    else
      land_words := land_words + 1;
    end;
  elsif ev.row = land_row + 1 then
    if ev.word != 0 | ev.part = SECOND then error "new row does not start at word 0"; end;
    land_row := ev.row;
    land_words := 0;
    land_half := false;
    if ev.part = FIRST then land_half := true; else land_words := 1; end;
  else
    error "write event for an unexpected row";
  end;

  for e: Star do
    if waiting(e) then
      if ev.row = entry[e].bottom + 1 & next_word(e) <= ev.word then
        drop(e);
      elsif DROP_ANY_LATER_ROW & ev.row > entry[e].bottom + 1 then
        drop(e);
      end;
    end;
  end;
end;

procedure frame_event(ev: Event);
begin
  if ev.row != land_row + 1 then error "frame start before the last row has landed"; end;
  sched_start := ev.row;
  for e: Star do
    if entry[e].valid & entry[e].bottom >= ev.row then drop(e); end;
  end;
  pred_stale := true;
end;

-- writer side

-- the write reaches the bank-local registers
procedure land(w: Word; p: Part);
var ev: Event;
begin
  if p != SECOND then bank[0][w][0] := 0; end;
  if p != FIRST then bank[0][w][1] := 0; end;
  ev.kind := WRITE;
  ev.row := 0;
  ev.word := w;
  ev.part := p;
  write_event(ev);
end;

-- a first half still held when its row ends is written alone
procedure flush_half();
begin
  if w_beats % 2 = 1 & !w_lone then
    land(w_beats / 2, FIRST);
  end;
end;

startstate
begin
  w_row := 0;
  w_beats := 1;
  w_lone := false;
  w_start0 := 0;
  w_start1 := OLD;
  for k: Bank do for w: Word do for h: Half do bank[k][w][h] := OLD; end; end; end;

  for e: Star do clear_entry(e); end;
  land_row := -1;
  land_words := WORDS;
  land_half := false;
  sched_start := 0;

  clear_offer();
  pred_next := 0;
  pred_stale := false;

  for i: 0..SLAB_DEPTH-1 do undefine slabs[i]; end;
  slab_count := 0;
  for l: Lane do free_lane(l); end;

  records := 0;
end;

-- pixel port and packer

-- a short row ends in the first half of word 1 or after word 1
function short_or_full(): boolean;
begin
  return w_beats = 2 * WORDS | (SHORT_ROWS & (w_beats = 3 | w_beats = 4));
end;

rule "word"
  w_beats % 2 = 0 & w_beats < 2 * WORDS
==>
begin
  land(w_beats / 2, FULL);
  w_beats := w_beats + 2;
end;

-- a gap after a first half matters only to a window that ends in it, or
-- to a row that ends there
rule "first half"
  w_beats % 2 = 0 & w_beats < 2 * WORDS
  & ((SHORT_ROWS & w_beats = 2) | early_need(w_beats / 2))
==>
begin
  w_beats := w_beats + 1;
end;

rule "second half"
  w_beats % 2 = 1
==>
begin
  if w_lone then land(w_beats / 2, SECOND); else land(w_beats / 2, FULL); end;
  w_lone := false;
  w_beats := w_beats + 1;
end;

rule "lone first half"
  w_beats % 2 = 1 & !w_lone & early_need(w_beats / 2)
==>
begin
  land(w_beats / 2, FIRST);
  w_lone := true;
end;

rule "row start"
  w_row < HEIGHT - 1 & short_or_full()
==>
begin
  flush_half();
  shift_rows();
  w_row := w_row + 1;
  w_beats := 1;
  w_lone := false;
end;

-- the frame marker leaves the write stage behind the last write of the frame
rule "frame start"
  short_or_full()
==>
var ev: Event;
begin
  flush_half();
  shift_rows();
  age_all();
  w_start1 := w_start0;
  w_start0 := 0;
  w_row := 0;
  w_beats := 1;
  w_lone := false;
  ev.kind := FRAME;
  ev.row := 0;
  undefine ev.word;
  undefine ev.part;
  frame_event(ev);
end;

-- predictor

rule "predictor restart"
  pred_stale
==>
begin
  pred_stale := false;
  pred_next := 0;
  clear_offer();
end;

ruleset s: Shape; row: BANKS-1..HEIGHT-1 do
rule "predictor offer"
  !pred_stale & !offer.valid & pred_next < STARS & 0 - sched_start < BANKS - 1
==>
begin
  offer.valid := true;
  offer.star := pred_next;
  offer.shape := s;
  offer.bottom := sched_start + row;
  offer.age := 0;
  pred_next := pred_next + 1;
  if !entry[offer.star].valid then take_offer(); end;
end;
end;

rule "predictor skip"
  !pred_stale & !offer.valid & pred_next < STARS
==>
begin
  pred_next := pred_next + 1;
end;

-- rule 1: lane assignment

ruleset l: Lane; e: Star do
rule "assign"
  lane[l].state = IDLE & (forall m: Lane do m >= l | lane[m].state != IDLE end)
  & picked(e)
==>
begin
  entry[e].haslane := true;
  entry[e].lane := l;
  lane[l].state := ACTIVE;
  lane[l].star := e;
  lane[l].shape := entry[e].shape;
  lane[l].got := 0;
end;
end;

-- rule 3: slab read with sharing; the scheduler has seen every write that
-- reached the banks before it issues a read, which the pipeline model checks

ruleset e: Star do
rule "read"
  slab_count < SLAB_DEPTH & leads(e)
==>
var w: Word; slab: Slab; with: array [Star] of boolean;
begin
  w := next_word(e);
  for f: Star do with[f] := f = e | shares(e, f); end;

  slab.word := w;
  for l: Lane do
    slab.take[l] := false;
    undefine slab.star[l];
    undefine slab.good[l];
  end;
  for f: Star do
    if with[f] then
      slab.take[entry[f].lane] := true;
      slab.star[entry[f].lane] := f;
      slab.good[entry[f].lane] := data_good(entry[f].shape, entry[f].bottom, entry[f].age, w);
    end;
  end;
  slabs[slab_count] := slab;
  slab_count := slab_count + 1;

  -- the lane keeps the window, so its entry is free after the last read
  for f: Star do
    if with[f] then
      entry[f].done := entry[f].done + 1;
      if entry[f].done = slab_total(entry[f].shape) then release(f); end;
    end;
  end;
end;
end;

-- slab bus to the lanes

rule "slab"
  slab_count > 0
==>
var slab: Slab;
begin
  slab := slabs[0];
  for i: 0..SLAB_DEPTH-1 do
    if i + 1 < SLAB_DEPTH then slabs[i] := slabs[i+1]; else undefine slabs[i]; end;
  end;
  slab_count := slab_count - 1;

  for l: Lane do
    if slab.take[l] then
      if lane[l].state = ACTIVE then
        assert lane[l].star = slab.star[l] "slab for another window";
        assert first_word(lane[l].shape) + lane[l].got = slab.word "slab out of order";
        assert slab.good[l] "slab data not from the rows of the window";
        lane[l].got := lane[l].got + 1;
        if lane[l].got = slab_total(lane[l].shape) then
          free_lane(l);
          lane[l].state := RESULT;
        end;
      elsif lane[l].state = DRAIN then
        assert lane[l].star = slab.star[l] "stale slab for another window";
        if in_flight(l) = 0 then free_lane(l); end;
      else
        error "slab for a lane that holds no window";
      end;
    end;
  end;
end;

ruleset l: Lane do
rule "finalizer takes result"
  lane[l].state = RESULT & records < FIFO_DEPTH + 1
==>
begin
  records := records + 1;
  free_lane(l);
end;
end;

-- record link: the FIFO and the output register

rule "record taken"
  records > 0
==>
begin
  records := records - 1;
end;

-- ownership

invariant "a lane holds one window"
  forall e: Star do forall f: Star do
    e = f | !entry[e].haslane | !entry[f].haslane | entry[e].lane != entry[f].lane
  end end;

invariant "an entry's lane reads that window"
  forall e: Star do
    !entry[e].haslane
    | (lane[entry[e].lane].state = ACTIVE & lane[entry[e].lane].star = e
)
  end;

invariant "a reading lane has its entry or all its slabs"
  forall l: Lane do
    lane[l].state != ACTIVE
    | (entry[lane[l].star].valid & entry[lane[l].star].haslane & entry[lane[l].star].lane = l)
    | lane[l].got + in_flight(l) = slab_total(lane[l].shape)
  end;

-- deadlock freedom: with rec_ready taken high, every window ends
liveness "every window ends"
  (forall e: Star do !entry[e].valid end) & !offer.valid
  & (forall l: Lane do lane[l].state = IDLE end)
  & records = 0;
