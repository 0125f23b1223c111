-- one rule firing is one core_clk cycle; rows are counted relative to the
-- row that the packer is filling

const
  BANKS: 3;
  WORDS: 4;
  HEIGHT: 4;
  STARS: 2;
  LANES: 2;
  FIFO_DEPTH: 1;
  SHAPES: 4;
  CHOICES: 9;
  OLD: -5;

  -- rule switches, rewritten by the Makefile for each run
  DROP_BYPASS: true;
  SHARE_HALF_LANDED: false;
  SLOT_EVERY_SECOND: false;
  ABORT_FREES_LANE: true;

type
  Rel: -5..4;
  Word: 0..WORDS-1;
  Count: 0..WORDS;
  Beats: 0..2*WORDS;
  Half: 0..1;
  Shape: 0..SHAPES-1;
  Star: 0..STARS-1;
  Lane: 0..LANES-1;
  Bank: 0..BANKS-1;
  Done: 0..3;
  Choice: 0..CHOICES-1;

  Part: enum { FULL, FIRST, SECOND };
  Op: enum { NONE, WRITE, READ };

  Write: record
    valid: boolean;
    word: Word;
    part: Part;
    row: Rel;
  end;

  -- a read carries the windows it serves, for the checks at the banks
  Access: record
    op: Op;
    word: Word;
    part: Part;
    row: Rel;
    take: array [Lane] of boolean;
    star: array [Lane] of Star;
    shape: array [Lane] of Shape;
    bottom: array [Lane] of Rel;
  end;

  Slab: record
    valid: boolean;
    word: Word;
    take: array [Lane] of boolean;
    star: array [Lane] of Star;
  end;

  Entry: record
    valid: boolean;
    shape: Shape;
    bottom: Rel;
    done: Done;
    haslane: boolean;
    lane: Lane;
  end;

  Offer: record
    valid: boolean;
    shape: Shape;
    bottom: Rel;
  end;

  LaneState: enum { IDLE, ACTIVE, DRAIN, RESULT };

  LaneRec: record
    state: LaneState;
    star: Star;
    shape: Shape;
    got: Done;
  end;

var
  -- pixel port
  port_row: 0..HEIGHT-1;
  port_beats: Beats;

  -- pixel input register and packer
  pix_valid: boolean;
  pix_start: boolean;
  pix_frame: boolean;
  pack_row: 0..HEIGHT-1;
  pack_beats: Beats;
  pack_lone: boolean;

  -- write stage, bank-local registers, capture and slab bus registers
  stage: Write;
  stage_marker: boolean;
  local: Access;
  capture: Slab;
  slab: Slab;
  bank: array [Bank] of array [Word] of array [Half] of Rel;

  -- landing state of the line buffer
  land_row: Rel;
  land_words: Count;
  land_half: boolean;

  -- scheduler
  entry: array [Star] of Entry;
  offer: array [Star] of Offer;

  lane: array [Lane] of LaneRec;
  records: 0..FIFO_DEPTH+1;
  predicting: boolean;

  -- ghost: bank-claimed cycles in a row
  writes_in_row: 0..3;

-- window shapes: words 0-1, 0-2 ending in the first half of word 2,
-- 0-2 ending in its second half, 1-3 ending in the first half of word 3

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

function ends_early(s: Shape): boolean;
begin
  return s = 1 | s = 3;
end;

function needs_half(s: Shape; w: Word; h: Half): boolean;
begin
  return w >= first_word(s) & w <= last_word(s)
         & !(w = last_word(s) & ends_early(s) & h = 1);
end;

function next_word(e: Star): Word;
begin
  return first_word(entry[e].shape) + entry[e].done;
end;

function waiting(e: Star): boolean;
begin
  return entry[e].valid & entry[e].done < slab_total(entry[e].shape);
end;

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

-- rule 4 against the write in the bank-local registers this cycle
function hit_by_write(e: Star): boolean;
begin
  if local.op != WRITE | !waiting(e) then return false; end;
  if local.row = entry[e].bottom + 1 & next_word(e) <= local.word then return true; end;
  return local.row > entry[e].bottom + 1;
end;

function may_read(e: Star): boolean;
begin
  return waiting(e) & entry[e].haslane & readable(e)
         & !(DROP_BYPASS & hit_by_write(e));
end;

function leads(e: Star): boolean;
begin
  return may_read(e)
         & forall f: Star do f = e | !may_read(f) | before(e, f) end;
end;

function shares(e: Star; f: Star): boolean;
begin
  return f != e & waiting(f) & entry[f].haslane
         & !(DROP_BYPASS & hit_by_write(f))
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

-- bank contents against the rows and columns of the window
function data_good(s: Shape; b: Rel; w: Word): boolean;
var r: Rel; t: Rel;
begin
  if b > 0 then return false; end;
  for j: 0..BANKS-1 do
    r := b - j;
    for h: Half do
      if needs_half(s, w, h) then
        t := bank[(0 - r) % BANKS][w][h];
        if t != r then return false; end;
      end;
    end;
  end;
  return true;
end;

function in_flight(l: Lane): boolean;
begin
  return (local.op = READ & local.take[l])
         | (capture.valid & capture.take[l])
         | (slab.valid & slab.take[l]);
end;

procedure older(var r: Rel);
begin
  if r = OLD then return; end;
  r := r - 1;
end;

procedure clear_write(var x: Write);
begin
  x.valid := false;
  undefine x.word;
  undefine x.part;
  undefine x.row;
end;

procedure clear_access(var x: Access);
begin
  x.op := NONE;
  undefine x.word;
  undefine x.part;
  undefine x.row;
  undefine x.take;
  undefine x.star;
  undefine x.shape;
  undefine x.bottom;
end;

procedure clear_slab(var x: Slab);
begin
  x.valid := false;
  undefine x.word;
  undefine x.take;
  undefine x.star;
end;

procedure clear_entry(e: Star);
begin
  entry[e].valid := false;
  undefine entry[e].shape;
  undefine entry[e].bottom;
  undefine entry[e].done;
  entry[e].haslane := false;
  undefine entry[e].lane;
end;

procedure clear_offer(e: Star);
begin
  offer[e].valid := false;
  undefine offer[e].shape;
  undefine offer[e].bottom;
end;

procedure free_lane(l: Lane);
begin
  lane[l].state := IDLE;
  undefine lane[l].star;
  undefine lane[l].shape;
  undefine lane[l].got;
end;

procedure drop(e: Star);
var l: Lane;
begin
  if entry[e].haslane then
    l := entry[e].lane;
    if lane[l].state != ACTIVE then error "abort sent to a lane not reading"; end;
    lane[l].state := DRAIN;
  end;
  clear_entry(e);
end;

-- the packer starts a row: every relative row moves up by one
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
    if offer[e].valid then offer[e].bottom := offer[e].bottom - 1; end;
  end;
  if stage.valid then older(stage.row); end;
  if local.op = WRITE then older(local.row); end;
  if local.op = READ then
    for l: Lane do if local.take[l] then older(local.bottom[l]); end; end;
  end;
  older(land_row);
end;

startstate
begin
  port_row := HEIGHT - 1;
  port_beats := 2 * WORDS;
  pix_valid := false;
  undefine pix_start;
  undefine pix_frame;
  pack_row := HEIGHT - 1;
  pack_beats := 2 * WORDS;
  pack_lone := false;

  clear_write(stage);
  stage_marker := false;
  clear_access(local);
  clear_slab(capture);
  clear_slab(slab);
  for k: Bank do for w: Word do for h: Half do bank[k][w][h] := OLD; end; end; end;

  land_row := 0;
  land_words := WORDS;
  land_half := false;

  for e: Star do clear_entry(e); clear_offer(e); end;
  for l: Lane do free_lane(l); end;
  records := 0;
  predicting := false;
  writes_in_row := 0;
end;

-- the predictor's windows for a frame, chosen at frame start in no time
-- (0 none, else shape and bottom row)

ruleset pick0: Choice; pick1: Choice do
rule "predict"
  predicting
==>
var pick: Choice;
begin
  for e: Star do
    clear_offer(e);
    if e = 0 then pick := pick0; else pick := pick1; end;
    if pick != 0 then
      offer[e].valid := true;
      offer[e].shape := (pick - 1) % SHAPES;
      offer[e].bottom := BANKS - 1 + (pick - 1) / SHAPES;
    end;
  end;
  predicting := false;
end;
end;

-- inputs of one cycle: pixel port (0 gap, 1 beat, 2 first beat of a frame)
-- and rec_ready

ruleset pix: 0..2; ready: boolean do
rule "cycle"
  !predicting
  & (pix != 2 | port_beats = 2 * WORDS)
  & (pix != 1 | port_beats < 2 * WORDS | port_row < HEIGHT - 1)
  & (!ready | records > 0)
==>
var
  reading: boolean;
  lead: Star;
  with: array [Star] of boolean;
  next_local: Access;
  next_stage: Write;
  next_marker: boolean;
  new_row: boolean;
  l: Lane;
  found: boolean;
  w: Word;
begin
  -- slab bus register into the lanes
  if slab.valid then
    for m: Lane do
      if slab.take[m] then
        if lane[m].state = ACTIVE then
          assert lane[m].star = slab.star[m] "slab for another window";
          assert first_word(lane[m].shape) + lane[m].got = slab.word "slab out of order";
          lane[m].got := lane[m].got + 1;
          if lane[m].got = slab_total(lane[m].shape) then
            free_lane(m);
            lane[m].state := RESULT;
          end;
        elsif lane[m].state = DRAIN then
          assert lane[m].star = slab.star[m] "stale slab for another window";
        else
          error "slab for a lane that holds no window";
        end;
      end;
    end;
  end;

  -- banks: the bank-local registers act at the end of the cycle
  slab := capture;
  clear_slab(capture);
  if local.op = READ then
    capture.valid := true;
    capture.word := local.word;
    capture.take := local.take;
    capture.star := local.star;
    for m: Lane do
      if local.take[m] then
        assert data_good(local.shape[m], local.bottom[m], local.word)
          "slab data not from the rows of the window";
      end;
    end;
  end;

  -- scheduler: read issue in a cycle that no write claims
  reading := false;
  undefine lead;
  for e: Star do
    if may_read(e) & forall f: Star do f = e | !may_read(f) | before(e, f) end then
      reading := true;
      lead := e;
    end;
  end;
  if stage.valid then reading := false; end;

  clear_access(next_local);
  if reading then
    w := next_word(lead);
    next_local.op := READ;
    next_local.word := w;
    for m: Lane do next_local.take[m] := false; end;
    for f: Star do
      with[f] := f = lead | shares(lead, f);
      if with[f] then
        l := entry[f].lane;
        next_local.take[l] := true;
        next_local.star[l] := f;
        next_local.shape[l] := entry[f].shape;
        next_local.bottom[l] := entry[f].bottom;
      end;
    end;
  elsif stage.valid then
    next_local.op := WRITE;
    next_local.word := stage.word;
    next_local.part := stage.part;
    next_local.row := stage.row;
  end;

  -- rule 4 on wr_event and frame start, taking effect at the clock edge
  for e: Star do
    if hit_by_write(e) & !(reading & with[e]) then drop(e); end;
  end;
  if stage_marker then
    for e: Star do
      if entry[e].valid & entry[e].bottom >= 0 then drop(e); end;
    end;
  end;

  -- a window read and dropped in the same cycle has its read in flight
  if reading then
    for f: Star do
      if with[f] then
        if hit_by_write(f) then
          drop(f);
        else
          entry[f].done := entry[f].done + 1;
          if entry[f].done = slab_total(entry[f].shape) then clear_entry(f); end;
        end;
      end;
    end;
  end;

  -- bank write, then landing state as the next write enters the registers
  if local.op = WRITE then
    if local.part != SECOND then bank[(0 - local.row) % BANKS][local.word][0] := local.row; end;
    if local.part != FIRST then bank[(0 - local.row) % BANKS][local.word][1] := local.row; end;
  end;
  if next_local.op = WRITE then
    if next_local.row = land_row + 1 then
      assert next_local.word = 0 & next_local.part != SECOND "new row does not start at word 0";
      land_row := next_local.row;
      land_words := 0;
      land_half := false;
    end;
    assert next_local.row = land_row "write event for an unexpected row";
    if next_local.part = FIRST then
      assert !land_half & next_local.word = land_words "write out of word order";
      land_half := true;
    elsif next_local.part = SECOND then
      assert land_half & next_local.word = land_words "second half without its first";
      land_half := false;
      land_words := land_words + 1;
    else
      assert !land_half & next_local.word = land_words "write out of word order";
      land_words := land_words + 1;
    end;
  end;
  local := next_local;

  if local.op = WRITE then
    assert writes_in_row < 2 "three bank writes in a row";
    writes_in_row := writes_in_row + 1;
  else
    writes_in_row := 0;
  end;
  if SLOT_EVERY_SECOND then
    assert writes_in_row < 2 "no read slot for two cycles";
  end;

  -- predictor: entries are filled once free
  if stage_marker then predicting := true; end;
  for e: Star do
    if offer[e].valid & !entry[e].valid
       & (forall f: Star do f >= e | !offer[f].valid end) then
      entry[e].valid := true;
      entry[e].shape := offer[e].shape;
      entry[e].bottom := offer[e].bottom;
      entry[e].done := 0;
      entry[e].haslane := false;
      undefine entry[e].lane;
      clear_offer(e);
    end;
  end;

  -- rule 1: the lowest free lane takes the first waiting window
  found := false;
  for e: Star do
    if !found & picked(e) then found := true; lead := e; end;
  end;
  for m: Lane do
    if found & lane[m].state = IDLE then
      found := false;
      entry[lead].haslane := true;
      entry[lead].lane := m;
      lane[m].state := ACTIVE;
      lane[m].star := lead;
      lane[m].shape := entry[lead].shape;
      lane[m].got := 0;
    end;
  end;

  -- an aborted lane stays busy until its issued slabs have passed
  for m: Lane do
    if ABORT_FREES_LANE & lane[m].state = DRAIN & !in_flight(m) then free_lane(m); end;
  end;

  -- finalizer and record link
  if ready then records := records - 1; end;
  for m: Lane do
    if lane[m].state = RESULT & records <= FIFO_DEPTH then
      records := records + 1;
      free_lane(m);
    end;
  end;

  -- packer into the write stage
  clear_write(next_stage);
  next_marker := false;
  new_row := false;
  if pix_valid then
    if pix_start then
      new_row := true;
      next_marker := pix_frame;
      pack_beats := 1;
      pack_lone := false;
      if pix_frame then pack_row := 0; else pack_row := pack_row + 1; end;
    elsif pack_beats % 2 = 0 then
      pack_beats := pack_beats + 1;
    else
      next_stage.valid := true;
      next_stage.word := pack_beats / 2;
      next_stage.row := 0;
      if pack_lone then next_stage.part := SECOND; else next_stage.part := FULL; end;
      pack_beats := pack_beats + 1;
      pack_lone := false;
    end;
  elsif pack_beats % 2 = 1 & !pack_lone & early_need(pack_beats / 2) then
    -- no beat follows the first half and a window ends in it
    next_stage.valid := true;
    next_stage.word := pack_beats / 2;
    next_stage.row := 0;
    next_stage.part := FIRST;
    pack_lone := true;
  end;
  stage := next_stage;
  stage_marker := next_marker;
  if new_row then shift_rows(); end;

  -- pixel port into the input register
  pix_valid := pix != 0;
  if pix = 0 then
    undefine pix_start;
    undefine pix_frame;
  else
    pix_start := pix = 2 | port_beats = 2 * WORDS;
    pix_frame := pix = 2;
    if pix = 2 then
      port_row := 0;
      port_beats := 1;
    elsif port_beats = 2 * WORDS then
      port_row := port_row + 1;
      port_beats := 1;
    else
      port_beats := port_beats + 1;
    end;
  end;
end;
end;

invariant "a lane holds one window"
  forall e: Star do forall f: Star do
    e = f | !entry[e].haslane | !entry[f].haslane | entry[e].lane != entry[f].lane
  end end;

invariant "an entry's lane reads that window"
  forall e: Star do
    !entry[e].haslane
    | (lane[entry[e].lane].state = ACTIVE & lane[entry[e].lane].star = e)
  end;

liveness "every window ends"
  (forall e: Star do !entry[e].valid & !offer[e].valid end)
  & (forall l: Lane do lane[l].state = IDLE end)
  & records = 0;
