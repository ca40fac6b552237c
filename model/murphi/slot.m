-- ============================================================================
-- slot.m
-- Slot buffer messages of one lane
-- ============================================================================

-- The lane buffer is cut to 2 entries (2 banks of 1 slot), a 2-block window,
-- 3 tag bits and 3-word blocks. Two entries keep the bank alternation and let
-- one entry fill while the other is read. With 8 tags each entry has tags
-- ahead of and behind its window BSN, a block 2 ahead collides on the entry,
-- and a block 8 away wraps onto the same tag. The true BSN is kept to one bit
-- above the tag, enough to tell a wrapped block from the one that was asked
-- for. Three words are the fewest that give a short block distinct from a
-- start that carries its end.
--
-- Every message is taken whole, one at a time, so this model checks the
-- rules of each message in every order. The lane may send any start, word
-- or end at any time, which gives blocks in order, late, lost, duplicated,
-- early and malformed. A read start may move the read BSN by any step, and
-- every read block is read whole before the next read start. Same-edge
-- priority and the pipeline timing are checked by pipeline.m. Counters,
-- resets and the enable are not modelled.

const
  ENTRY_COUNT   : 2;
  TAG_COUNT     : 8;
  BSN_COUNT     : 16;
  BLOCK_WORDS   : 3;
  WINDOW        : ENTRY_COUNT;

  -- lane BSNs from r-3 to r+4, one of each tag
  LANE_BEHIND   : 3;
  LANE_SPAN     : TAG_COUNT;

  -- Read BSN steps of WINDOW or more, as at a jump of the reference BSN.
  READ_JUMPS    : true;

  -- A read BSN step of WINDOW or more empties every entry. Without it a
  -- step of TAG_COUNT keeps the window's tags and gives old blocks as data.
  FLUSH_ON_JUMP : true;

  -- The window clear of the open block's entry aborts that block. Without
  -- it the block goes on as the interface text reads, and its end word sets
  -- the entry valid whenever the BSN is back in the window. Its words still
  -- reach the slot, but this model keeps slot contents only with an entry.
  CLEAR_ABORTS  : true;

type
  bsn_t    : 0..BSN_COUNT-1;
  tag_t    : 0..TAG_COUNT-1;
  entry_t  : 0..ENTRY_COUNT-1;
  word_t   : 0..BLOCK_WORDS-1;
  count_t  : 1..BLOCK_WORDS-1;
  state_t  : enum { EMPTY, FILLING, VALID };

  -- bsn is the true BSN of the block held. The slice keeps only its tag.
  entry_r  : record
    state   : state_t;
    bsn     : bsn_t;
    written : array [word_t] of boolean;
  end;

var
  window     : boolean;
  read_bsn   : bsn_t;
  entries    : array [entry_t] of entry_r;

  -- open block of the lane
  lane_open  : boolean;
  lane_bsn   : bsn_t;
  lane_count : count_t;

  -- read block in progress
  read_open  : boolean;
  read_word  : count_t;
  read_hit   : boolean;

-- ============================================================================
-- Slice view
-- ============================================================================

function tag_of(bsn : bsn_t) : tag_t;
begin
  return bsn % TAG_COUNT;
end;

function entry_of(bsn : bsn_t) : entry_t;
begin
  return bsn % ENTRY_COUNT;
end;

-- window test on tag bits only, as the slice sees it
function in_window(bsn : bsn_t) : boolean;
begin
  return window & (tag_of(bsn) + TAG_COUNT - tag_of(read_bsn)) % TAG_COUNT < WINDOW;
end;

function holds_tag(entry : entry_t; bsn : bsn_t) : boolean;
begin
  return entries[entry].state != EMPTY & tag_of(entries[entry].bsn) = tag_of(bsn);
end;

-- ============================================================================
-- Entry messages
-- ============================================================================

-- Each message states the entry state that it expects. Any other state is
-- a protocol error.

procedure entry_empty(entry : entry_t);
begin
  entries[entry].state := EMPTY;
  undefine entries[entry].bsn;
  undefine entries[entry].written;
end;

procedure entry_start(bsn : bsn_t);
var
  entry : entry_t;
begin
  entry := entry_of(bsn);
  assert entries[entry].state = EMPTY "start on a live entry";
  entries[entry].state := FILLING;
  entries[entry].bsn   := bsn;
  for word : word_t do
    entries[entry].written[word] := false;
  end;
end;

procedure entry_write(bsn : bsn_t; word : word_t);
var
  entry : entry_t;
begin
  entry := entry_of(bsn);
  assert entries[entry].state = FILLING & entries[entry].bsn = bsn
    "write to a slot that the block does not own";
  entries[entry].written[word] := true;
end;

procedure entry_set(bsn : bsn_t);
var
  entry : entry_t;
begin
  entry := entry_of(bsn);
  assert entries[entry].state = FILLING & entries[entry].bsn = bsn
    "set on an entry that the block does not own";
  entries[entry].state := VALID;
end;

-- An entry that the window has already emptied stays empty.
procedure entry_abort(bsn : bsn_t);
var
  entry : entry_t;
begin
  entry := entry_of(bsn);
  assert entries[entry].state = EMPTY | (entries[entry].state = FILLING & entries[entry].bsn = bsn)
    "abort of an entry that the block does not own";
  entry_empty(entry);
end;

function owns_entry(bsn : bsn_t) : boolean;
begin
  return entries[entry_of(bsn)].state = FILLING & entries[entry_of(bsn)].bsn = bsn;
end;

procedure lane_write(word : word_t);
begin
  if CLEAR_ABORTS | owns_entry(lane_bsn) then
    entry_write(lane_bsn, word);
  end;
end;

procedure lane_close();
begin
  lane_open := false;
  undefine lane_bsn;
  undefine lane_count;
end;

-- ============================================================================
-- Lane messages
-- ============================================================================

-- Before the first read start there is no window and every start is
-- dropped, so the lane is idle until then.

ruleset offset : 0..LANE_SPAN-1 do
  rule "lane start"
    window
  ==>
  var
    bsn     : bsn_t;
    restart : boolean;
    accept  : boolean;
  begin
    bsn := (read_bsn + BSN_COUNT - LANE_BEHIND + offset) % BSN_COUNT;
    restart := lane_open & entry_of(lane_bsn) = entry_of(bsn) & holds_tag(entry_of(bsn), bsn);

    -- The abort comes before the duplicate check, so the open block's
    -- filling entry does not make a restart of its own BSN a duplicate.
    if lane_open then
      entry_abort(lane_bsn);
      lane_close();
    end;

    accept := in_window(bsn) & !holds_tag(entry_of(bsn), bsn);
    cover "restart of the open block taken" accept & restart;

    if accept then
      entry_start(bsn);
      entry_write(bsn, 0);
      lane_open  := true;
      lane_bsn   := bsn;
      lane_count := 1;
    end;
  end;
end;

-- dropped whatever its BSN, but it still aborts an open block
rule "lane start with end"
  window
==>
begin
  if lane_open then
    entry_abort(lane_bsn);
    lane_close();
  end;
end;

rule "lane word"
  lane_open
==>
begin
  if lane_count = BLOCK_WORDS - 1 then
    entry_abort(lane_bsn);
    lane_close();
  else
    lane_write(lane_count);
    lane_count := lane_count + 1;
  end;
end;

rule "lane end"
  lane_open
==>
begin
  if lane_count = BLOCK_WORDS - 1 & in_window(lane_bsn) then
    lane_write(lane_count);
    entry_set(lane_bsn);
  else
    entry_abort(lane_bsn);
  end;
  lane_close();
end;

-- ============================================================================
-- Reference messages
-- ============================================================================

procedure read_check(word : word_t);
var
  entry : entry_t;
begin
  entry := entry_of(read_bsn);
  if read_hit then
    assert entries[entry].bsn = read_bsn "stale data: a wrapped block with the read tag";
    assert entries[entry].written[word] "data word never written by the block";
  end;
end;

-- window clear, then the tag compare of read word 0
procedure read_start(step : bsn_t);
var
  flush : boolean;
  entry : entry_t;
begin
  flush := FLUSH_ON_JUMP & step >= WINDOW & step <= BSN_COUNT - WINDOW;
  read_bsn := (read_bsn + step) % BSN_COUNT;
  window := true;

  for index : entry_t do
    if entries[index].state != EMPTY & (flush | !in_window(entries[index].bsn)) then
      if CLEAR_ABORTS & lane_open & entry_of(lane_bsn) = index then
        lane_close();
      end;
      entry_empty(index);
    end;
  end;

  entry := entry_of(read_bsn);
  read_hit := entries[entry].state = VALID & holds_tag(entry, read_bsn);
  if read_hit then
    for word : word_t do
      assert entries[entry].written[word] "incomplete block given as data";
    end;
  end;
  read_check(0);
  read_open := true;
  read_word := 1;
end;

rule "first read start"
  !window
==>
begin
  read_bsn := 0;
  read_start(0);
end;

ruleset step : bsn_t do
  rule "read start"
    window & !read_open & (READ_JUMPS | step < WINDOW | step > BSN_COUNT - WINDOW)
  ==>
  begin
    read_start(step);
  end;
end;

rule "read word"
  read_open
==>
var
  entry : entry_t;
  hit   : boolean;
begin
  entry := entry_of(read_bsn);
  hit := read_hit & entries[entry].state = VALID & holds_tag(entry, read_bsn);
  assert hit = read_hit "block that hit at its read start given in part";
  read_hit := hit;
  read_check(read_word);

  if read_word = BLOCK_WORDS - 1 then
    read_open := false;
    undefine read_word;
    undefine read_hit;
  else
    read_word := read_word + 1;
  end;
end;

-- ============================================================================
-- Start state
-- ============================================================================

startstate "main reset"
begin
  window := false;
  undefine read_bsn;
  for index : entry_t do
    entry_empty(index);
  end;
  lane_close();
  read_open := false;
  undefine read_word;
  undefine read_hit;
end;

-- ============================================================================
-- Properties
-- ============================================================================

invariant "live entry outside the window"
  forall index : entry_t do
    entries[index].state != EMPTY -> in_window(entries[index].bsn)
  end;

invariant "entry holds a BSN of the other entry"
  forall index : entry_t do
    entries[index].state != EMPTY -> entry_of(entries[index].bsn) = index
  end;

-- the contract text lets an open block outlive its entry
invariant "open block without its entry"
  CLEAR_ABORTS & lane_open -> owns_entry(lane_bsn);

invariant "filling entry without its open block"
  forall index : entry_t do
    entries[index].state = FILLING -> (lane_open & lane_bsn = entries[index].bsn)
  end;

invariant "open block written out of order"
  lane_open & owns_entry(lane_bsn) ->
    forall word : word_t do
      entries[entry_of(lane_bsn)].written[word] = (word < lane_count)
    end;

invariant "valid entry not written whole"
  forall index : entry_t do
    entries[index].state = VALID ->
      forall word : word_t do
        entries[index].written[word]
      end
  end;

liveness "a block can be read as data"
  read_open & read_hit;

liveness "the buffer can drain"
  !lane_open & forall index : entry_t do entries[index].state = EMPTY end;
