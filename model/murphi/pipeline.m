-- ============================================================================
-- pipeline.m
-- Slice write and read pipelines, cycle by cycle
-- ============================================================================

-- One lane of one slice with its tag table, SRAM and both pipelines. Every
-- rule firing is one clock edge with one lane word and one reference word.
-- The reference input register holds the read BSN r, so the pacer's
-- subtraction of the depth is folded into the reference, whose step from one
-- read block to the next is -1 (a depth raise), +1 or +2 (a jump that flushes
-- the buffer). The lane is cut to 2 entries (2 banks of 1 slot), 2 tag bits,
-- a true BSN of 3 bits and 2-word blocks. SRAM contents are kept as the BSN
-- of the block that last wrote the slot and, for each word, whether that
-- block wrote it at its own word index.
--
-- Left out: counters, resets, the enable, blocks of 3 or more words (so a
-- short block, with its end word early, cannot occur here; slot.m has it),
-- and read BSN steps of 0 or of more than +2. The crossbar and top stages
-- after E6 add the same delay to every word and are not modelled.

const
  ENTRY_COUNT  : 2;
  TAG_COUNT    : 4;
  BSN_COUNT    : 8;
  BLOCK_WORDS  : 2;
  WINDOW       : ENTRY_COUNT;

  -- lane BSNs from r-1 to r+2, r taken at the reference input register
  LANE_BEHIND  : 1;
  LANE_SPAN    : TAG_COUNT;

  -- The window clear of the open block's entry aborts that block. Without
  -- it the block goes on as the contract text reads: words reach the slot
  -- only while the entry is filling, and the end word sets the entry valid
  -- whenever the BSN is back in the window.
  CLEAR_ABORTS : true;

  -- The SRAM read enable is the word's hit. Without it a filler word still
  -- reads the slot that a late block is writing.
  READ_ON_HIT  : true;

  -- read stages
  REF          : 0;
  PACER        : 1;
  E3           : 2;
  E4           : 3;
  E5           : 4;

  -- lane stages
  W1           : 0;
  W2           : 1;

  -- lane choices: idle, word, end, then starts by offset and end flag
  LANE_IDLE    : 0;
  LANE_WORD    : 1;
  LANE_END     : 2;
  LANE_START   : 3;
  LANE_CHOICES : LANE_START + 2 * LANE_SPAN;

  -- reference choices: idle, word, then starts by step
  REF_IDLE     : 0;
  REF_WORD     : 1;
  REF_BACK     : 2;
  REF_NEXT     : 3;
  REF_JUMP     : 4;

type
  bsn_t     : 0..BSN_COUNT-1;
  tag_t     : 0..TAG_COUNT-1;
  entry_t   : 0..ENTRY_COUNT-1;
  word_t    : 0..BLOCK_WORDS-1;
  count_t   : 1..BLOCK_WORDS-1;
  stage_t   : REF..E5;
  state_t   : enum { EMPTY, FILLING, VALID };

  -- what the on-time rule says of a read word: nothing, data or filler
  expect_t  : enum { FREE, DATA, FILLER };

  -- data_bsn and data_word name the block and word that the lane sent;
  -- both are undefined for a word outside any lane block
  lane_word_r : record
    valid     : boolean;
    sop       : boolean;
    eop       : boolean;
    bsn       : bsn_t;
    data_bsn  : bsn_t;
    data_word : word_t;
  end;

  -- flush up to E3, hit from E4, data_ok at E5
  read_word_r : record
    valid     : boolean;
    sop       : boolean;
    word      : word_t;
    bsn       : bsn_t;
    flush     : boolean;
    hit       : boolean;
    data_ok   : boolean;
    expect    : expect_t;
  end;

  write_r : record
    valid     : boolean;
    entry     : entry_t;
    word      : word_t;
    data_bsn  : bsn_t;
    data_word : word_t;
  end;

  entry_r : record
    state     : state_t;
    bsn       : bsn_t;
  end;

  slot_r : record
    owner     : bsn_t;
    held      : array [word_t] of boolean;
  end;

var
  -- slice
  lane       : array [W1..W2] of lane_word_r;
  write_reg  : write_r;
  entries    : array [entry_t] of entry_r;
  slots      : array [entry_t] of slot_r;
  lane_open  : boolean;
  lane_bsn   : bsn_t;
  lane_count : count_t;
  window     : boolean;
  window_bsn : bsn_t;
  read       : array [stage_t] of read_word_r;
  read_hit   : boolean;

  -- lane and reference sources
  source_bsn : bsn_t;
  source_pos : count_t;
  ref_bsn    : bsn_t;
  ref_open   : boolean;
  ref_word   : count_t;
  ref_expect : expect_t;

-- ============================================================================
-- Helpers
-- ============================================================================

function tag_of(bsn : bsn_t) : tag_t;
begin
  return bsn % TAG_COUNT;
end;

function entry_of(bsn : bsn_t) : entry_t;
begin
  return bsn % ENTRY_COUNT;
end;

function in_window(base : bsn_t; bsn : bsn_t) : boolean;
begin
  return (tag_of(bsn) + TAG_COUNT - tag_of(base)) % TAG_COUNT < WINDOW;
end;

function holds_tag(entry : entry_t; bsn : bsn_t) : boolean;
begin
  return entries[entry].state != EMPTY & tag_of(entries[entry].bsn) = tag_of(bsn);
end;

function owns_entry(bsn : bsn_t) : boolean;
begin
  return entries[entry_of(bsn)].state = FILLING & entries[entry_of(bsn)].bsn = bsn;
end;

procedure idle_lane_word(var word : lane_word_r);
begin
  word.valid := false;
  undefine word.sop;
  undefine word.eop;
  undefine word.bsn;
  undefine word.data_bsn;
  undefine word.data_word;
end;

procedure idle_read_word(var word : read_word_r);
begin
  word.valid := false;
  undefine word.sop;
  undefine word.word;
  undefine word.bsn;
  undefine word.flush;
  undefine word.hit;
  undefine word.data_ok;
  undefine word.expect;
end;

procedure idle_write(var command : write_r);
begin
  command.valid := false;
  undefine command.entry;
  undefine command.word;
  undefine command.data_bsn;
  undefine command.data_word;
end;

procedure close_lane();
begin
  lane_open := false;
  undefine lane_bsn;
  undefine lane_count;
end;

-- stage of the start word of the read block that holds stage k, or -1 once
-- that start word has left E5
function start_stage(k : stage_t) : -1..E5;
begin
  for j := k to E5 do
    if read[j].valid & read[j].sop then
      return j;
    end;
  end;
  return -1;
end;

-- stage of the youngest read start word, or -1
function youngest_start() : -1..E5;
begin
  for j := REF to E5 do
    if read[j].valid & read[j].sop then
      return j;
    end;
  end;
  return -1;
end;

-- SRAM word (entry, word) holds word `word` of block bsn
function slot_holds(entry : entry_t; word : word_t; bsn : bsn_t) : boolean;
begin
  return !isundefined(slots[entry].owner) & slots[entry].owner = bsn & slots[entry].held[word];
end;

-- ============================================================================
-- On-time rule
-- ============================================================================

-- A set at edge e means the end word was sampled at W1 at edge e-2. A read
-- start word then in REF, PACER or E3 was sampled at e-2 or later, so its
-- block is on time and must be data. A start word already at E4 or beyond
-- was sampled at e-3 or earlier and its block must be filler.
procedure mark_set(bsn : bsn_t);
var
  start : -1..E5;
begin
  for k : stage_t do
    if read[k].valid & read[k].bsn = bsn then
      start := start_stage(k);
      if start >= REF & start <= E3 then
        read[k].expect := DATA;
      else
        read[k].expect := FILLER;
      end;
    end;
  end;
  if ref_open & ref_bsn = bsn then
    start := youngest_start();
    if start >= REF & start <= E3 then
      ref_expect := DATA;
    else
      ref_expect := FILLER;
    end;
  end;
end;

-- An entry that loses its valid block before the tag compare withdraws the
-- claim, since the rule holds only while the BSN stays in the window.
procedure mark_lost(bsn : bsn_t);
var
  start : -1..E5;
begin
  for k : stage_t do
    if read[k].valid & read[k].bsn = bsn & read[k].expect = DATA then
      start := start_stage(k);
      if start >= REF & start <= E3 then
        read[k].expect := FREE;
      end;
    end;
  end;
  if ref_open & ref_bsn = bsn & ref_expect = DATA then
    start := youngest_start();
    if start >= REF & start <= E3 then
      ref_expect := FREE;
    end;
  end;
end;

-- ============================================================================
-- Clock edge
-- ============================================================================

function lane_allowed(choice : 0..LANE_CHOICES-1) : boolean;
begin
  return choice = LANE_IDLE | choice = LANE_WORD | choice = LANE_END | !isundefined(ref_bsn);
end;

function ref_allowed(choice : REF_IDLE..REF_JUMP) : boolean;
begin
  if choice = REF_IDLE then
    return true;
  elsif choice = REF_WORD then
    return ref_open;
  elsif isundefined(ref_bsn) then
    return choice = REF_NEXT;
  else
    return !ref_open;
  end;
end;

ruleset lane_choice : 0..LANE_CHOICES-1; ref_choice : REF_IDLE..REF_JUMP do
  rule "clock edge"
    lane_allowed(lane_choice) & ref_allowed(ref_choice)
  ==>
  var
    old_entries  : array [entry_t] of entry_r;
    clear_event  : array [entry_t] of boolean;
    start_event  : array [entry_t] of boolean;
    abort_event  : array [entry_t] of boolean;
    set_event    : array [entry_t] of boolean;
    start_bsn    : bsn_t;
    set_bsn      : bsn_t;
    next_window  : boolean;
    next_base    : bsn_t;
    flush        : boolean;
    read_start   : boolean;
    valid_tag    : boolean;
    hit          : boolean;
    accept       : boolean;
    own          : boolean;
    entry        : entry_t;
    bsn          : bsn_t;
    offset       : 0..LANE_SPAN-1;
    input        : lane_word_r;
    e4_word      : read_word_r;
    e5_word      : read_word_r;
    command      : write_r;
    read_enable  : boolean;
  begin
    old_entries := entries;
    for index : entry_t do
      clear_event[index]       := false;
      start_event[index] := false;
      abort_event[index] := false;
      set_event[index]   := false;
    end;

    -- E6: output register
    if read[E5].valid then
      if read[E5].hit then
        assert read[E5].data_ok "stale data: E6 data word not written by the read block";
      end;
      assert !(read[E5].expect = DATA & !read[E5].hit) "on-time block given as filler";
      assert !(read[E5].expect = FILLER & read[E5].hit) "late block given as data";
    end;

    -- E5: SRAM read, before this edge's write
    e5_word := read[E4];
    if read[E4].valid then
      entry := entry_of(read[E4].bsn);
      read_enable := read[E4].hit | !READ_ON_HIT;
      if read_enable then
        assert !(write_reg.valid & write_reg.entry = entry & write_reg.word = read[E4].word)
          "SRAM read and write of one address at one edge";
      end;
      e5_word.data_ok := read[E4].hit & slot_holds(entry, read[E4].word, read[E4].bsn);
    end;

    -- E4: tag compare, window clear, SRAM address
    next_window := window;
    if window then
      next_base := window_bsn;
    end;
    flush       := false;
    read_start  := false;
    idle_read_word(e4_word);
    if read[E3].valid then
      entry := entry_of(read[E3].bsn);
      valid_tag := entries[entry].state = VALID & holds_tag(entry, read[E3].bsn);
      if read[E3].sop then
        read_start  := true;
        flush       := read[E3].flush;
        next_window := true;
        next_base   := read[E3].bsn;
        hit         := valid_tag & !flush;
      else
        hit := read_hit & valid_tag;
      end;
      read_hit := hit;
      if read[E3].word = BLOCK_WORDS - 1 then
        undefine read_hit;
      end;
      e4_word := read[E3];
      undefine e4_word.flush;
      e4_word.hit := hit;
    end;
    if read_start then
      for index : entry_t do
        clear_event[index] := entries[index].state != EMPTY &
                        (flush | !in_window(next_base, entries[index].bsn));
      end;
    end;

    -- W3: judgement against the window after the edge and the entries before it
    idle_write(command);
    input := lane[W2];
    if input.valid & input.sop then
      bsn := input.bsn;
      entry := entry_of(bsn);
      accept := next_window & in_window(next_base, bsn) & !input.eop & !holds_tag(entry, bsn);
      if lane_open then
        abort_event[entry_of(lane_bsn)] := true;
        close_lane();
      end;
      if accept then
        start_event[entry] := true;
        start_bsn := bsn;
        lane_open := true;
        lane_bsn := bsn;
        lane_count := 1;
        command.valid := true;
        command.entry := entry;
        command.word := 0;
        command.data_bsn := input.data_bsn;
        command.data_word := input.data_word;
      end;
    elsif input.valid & lane_open then
      entry := entry_of(lane_bsn);
      own := owns_entry(lane_bsn) & !clear_event[entry];
      if CLEAR_ABORTS & !own then
        close_lane();
      elsif input.eop then
        if lane_count = BLOCK_WORDS - 1 & next_window & in_window(next_base, lane_bsn) then
          set_event[entry] := true;
          set_bsn := lane_bsn;
          command.valid := own;
        else
          abort_event[entry] := true;
        end;
        command.word := lane_count;
        close_lane();
      elsif lane_count = BLOCK_WORDS - 1 then
        abort_event[entry] := true;
        close_lane();
      else
        command.valid := own;
        command.word := lane_count;
        lane_count := lane_count + 1;
      end;
      if command.valid then
        command.entry := entry;
        command.data_bsn := input.data_bsn;
        command.data_word := input.data_word;
      else
        idle_write(command);
      end;
    end;

    -- a window clear of the open block's entry aborts the block at once
    if CLEAR_ABORTS & lane_open then
      entry := entry_of(lane_bsn);
      if clear_event[entry] & !start_event[entry] then
        close_lane();
      end;
    end;

    -- tag table: start, then abort, then window clear, then set
    for index : entry_t do
      if start_event[index] then
        entries[index].state := FILLING;
        entries[index].bsn := start_bsn;
      elsif abort_event[index] | clear_event[index] then
        entries[index].state := EMPTY;
        undefine entries[index].bsn;
      elsif set_event[index] then
        entries[index].state := VALID;
        entries[index].bsn := set_bsn;
      end;
    end;
    window := next_window;
    if next_window then
      window_bsn := next_base;
    end;
    if command.valid then
      assert entries[command.entry].state != EMPTY & entries[command.entry].bsn = command.data_bsn
        "SRAM write for a slot that the block does not hold";
    end;

    -- W4: SRAM write
    if write_reg.valid then
      entry := write_reg.entry;
      if isundefined(write_reg.data_bsn) then
        slots[entry].held[write_reg.word] := false;
      else
        if isundefined(slots[entry].owner) | slots[entry].owner != write_reg.data_bsn then
          slots[entry].owner := write_reg.data_bsn;
          for word : word_t do
            slots[entry].held[word] := false;
          end;
        end;
        slots[entry].held[write_reg.word] := write_reg.data_word = write_reg.word;
      end;
    end;
    write_reg := command;

    -- a hit start word finds its whole block in the SRAM
    if e5_word.valid & e5_word.hit & e5_word.sop then
      for word : word_t do
        assert slot_holds(entry_of(e5_word.bsn), word, e5_word.bsn)
          "incomplete block given as data";
      end;
    end;

    -- read stages advance
    read[E5] := e5_word;
    read[E4] := e4_word;
    read[E3] := read[PACER];
    read[PACER] := read[REF];
    idle_read_word(read[REF]);
    if ref_choice = REF_WORD then
      read[REF].valid := true;
      read[REF].sop := false;
      read[REF].word := ref_word;
      read[REF].bsn := ref_bsn;
      read[REF].expect := ref_expect;
      if ref_word = BLOCK_WORDS - 1 then
        ref_open := false;
        undefine ref_word;
        undefine ref_expect;
      else
        ref_word := ref_word + 1;
      end;
    elsif ref_choice != REF_IDLE then
      read[REF].valid := true;
      read[REF].sop := true;
      read[REF].word := 0;
      read[REF].expect := FREE;
      if isundefined(ref_bsn) then
        read[REF].bsn := 0;
        read[REF].flush := false;
      else
        if ref_choice = REF_BACK then
          read[REF].bsn := (ref_bsn + BSN_COUNT - 1) % BSN_COUNT;
        elsif ref_choice = REF_NEXT then
          read[REF].bsn := (ref_bsn + 1) % BSN_COUNT;
        else
          read[REF].bsn := (ref_bsn + 2) % BSN_COUNT;
        end;
        read[REF].flush := ref_choice = REF_JUMP;
      end;
      ref_bsn := read[REF].bsn;
      ref_open := true;
      ref_word := 1;
      ref_expect := FREE;
    end;

    -- lane stages advance
    lane[W2] := lane[W1];
    idle_lane_word(lane[W1]);
    if lane_choice = LANE_WORD | lane_choice = LANE_END then
      lane[W1].valid := true;
      lane[W1].sop := false;
      lane[W1].eop := lane_choice = LANE_END;
      if !isundefined(source_bsn) then
        lane[W1].data_bsn := source_bsn;
        lane[W1].data_word := source_pos;
        if lane_choice = LANE_END | source_pos = BLOCK_WORDS - 1 then
          undefine source_bsn;
          undefine source_pos;
        else
          source_pos := source_pos + 1;
        end;
      end;
    elsif lane_choice >= LANE_START then
      offset := (lane_choice - LANE_START) / 2;
      lane[W1].valid := true;
      lane[W1].sop := true;
      lane[W1].eop := (lane_choice - LANE_START) % 2 = 1;
      lane[W1].bsn := (ref_bsn + BSN_COUNT - LANE_BEHIND + offset) % BSN_COUNT;
      lane[W1].data_bsn := lane[W1].bsn;
      lane[W1].data_word := 0;
      if lane[W1].eop then
        undefine source_bsn;
        undefine source_pos;
      else
        source_bsn := lane[W1].bsn;
        source_pos := 1;
      end;
    end;

    -- on-time claims from this edge's tag table changes
    for index : entry_t do
      if entries[index].state = VALID & old_entries[index].state != VALID then
        mark_set(entries[index].bsn);
      end;
      if old_entries[index].state = VALID &
         !(entries[index].state = VALID & entries[index].bsn = old_entries[index].bsn) then
        mark_lost(old_entries[index].bsn);
      end;
    end;
  end;
end;

-- ============================================================================
-- Start state
-- ============================================================================

startstate "main reset"
begin
  for stage : W1..W2 do
    idle_lane_word(lane[stage]);
  end;
  idle_write(write_reg);
  for index : entry_t do
    entries[index].state := EMPTY;
    undefine entries[index].bsn;
    undefine slots[index].owner;
    for word : word_t do
      slots[index].held[word] := false;
    end;
  end;
  close_lane();
  window := false;
  undefine window_bsn;
  for stage : stage_t do
    idle_read_word(read[stage]);
  end;
  undefine read_hit;
  undefine source_bsn;
  undefine source_pos;
  undefine ref_bsn;
  ref_open := false;
  undefine ref_word;
  undefine ref_expect;
end;

-- ============================================================================
-- Properties
-- ============================================================================

invariant "live entry outside the window"
  forall index : entry_t do
    entries[index].state != EMPTY -> (window & in_window(window_bsn, entries[index].bsn))
  end;

invariant "filling entry without its open block"
  forall index : entry_t do
    entries[index].state = FILLING -> (lane_open & lane_bsn = entries[index].bsn)
  end;

invariant "open block without its entry"
  CLEAR_ABORTS & lane_open -> owns_entry(lane_bsn);

liveness "a word can be given as data"
  read[E5].valid & read[E5].hit;

liveness "the buffer can drain"
  !lane_open & forall index : entry_t do entries[index].state = EMPTY end;
