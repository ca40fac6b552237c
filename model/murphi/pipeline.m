-- ============================================================================
-- pipeline.m
-- Slice write and read pipelines, cycle by cycle
-- ============================================================================

-- One lane of one slice with its tag table, SRAM and both pipelines. Every
-- rule firing is one clock edge. The lane drives W2 and the reference drives
-- E3 directly, since W1, the reference input register, the pacer and the
-- register stage in front of the slice only delay them: a word in W2 after
-- edge x was sampled at W1 at x-1, and a read word in E3 after edge y was
-- sampled at the reference input register at y-3. The read BSN r of E3 has
-- the pacer's subtraction of the depth folded in, and its step from one read
-- block to the next is -1 (a depth raise), +1 or +2 (a jump, which flushes
-- the buffer). The lane is cut to 2 entries (2 banks of 1 slot), 2 tag bits
-- (the tags wrap after 4 blocks), a true BSN of 3 bits and 2-word blocks.
-- Lane words carry no data of their own. A word that the slice writes is
-- taken as word lane_count of block lane_bsn, so the checks follow which
-- block a slot holds and not words lost on the link. The SRAM holds, for
-- each slot, the BSN of the block that last wrote it and, for each word,
-- whether that block wrote it at its own word index. E6 takes the E5 word
-- unchanged, so every check on the output is made as the E5 word moves on.
--
-- Left out: counters, resets, the enable, blocks of 3 or more words (so a
-- short block, with its end word early, cannot occur here; slot.m has it),
-- read BSN steps of 0 or of more than +2, and a reference start word
-- before the last word of the read block ahead of it. The crossbar and top
-- stages after E6 add the same delay to every word and are not modelled.

const
  ENTRY_COUNT  : 2;
  TAG_COUNT    : 4;
  BSN_COUNT    : 8;
  BLOCK_WORDS  : 2;
  WINDOW       : ENTRY_COUNT;

  -- lane BSNs from r-1 to r+2, r of the last read start sent to E3
  LANE_BEHIND  : 1;
  LANE_SPAN    : TAG_COUNT;

  -- read BSN steps of +2, as at a jump of the reference BSN
  READ_JUMPS   : true;

  -- The window clear of the open block's entry aborts that block. Without
  -- it the block goes on as the interface text reads: it writes its slot
  -- while it is open, and its end word sets the entry valid whenever the
  -- BSN is back in the window.
  CLEAR_ABORTS : true;

  -- The SRAM read enable is the word's hit. Without it a filler word still
  -- reads the slot that a late block is writing.
  READ_ON_HIT  : true;

  -- A start word aborts the open block before its duplicate check. Without
  -- it the open block's filling entry makes a restart of the same BSN a
  -- duplicate, and a whole copy sent on time is dropped.
  ABORT_FIRST  : true;

  -- lane choices: idle, word, end, a start that carries its end, then
  -- starts by offset. A start with its end is dropped whatever its BSN, so
  -- it carries none.
  LANE_IDLE    : 0;
  LANE_WORD    : 1;
  LANE_END     : 2;
  LANE_SHORT   : 3;
  LANE_START   : 4;
  LANE_CHOICES : LANE_START + LANE_SPAN;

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
  state_t   : enum { EMPTY, FILLING, VALID };

  -- what the on-time rule says of a read word: nothing, data or filler
  expect_t  : enum { FREE, DATA, FILLER };

  lane_word_r : record
    valid   : boolean;
    sop     : boolean;
    eop     : boolean;
    bsn     : bsn_t;
  end;

  -- E3 read command; flush rides with the start word
  command_r : record
    valid   : boolean;
    sop     : boolean;
    word    : word_t;
    bsn     : bsn_t;
    flush   : boolean;
    expect  : expect_t;
  end;

  -- E4 SRAM address and tag hit
  address_r : record
    valid   : boolean;
    sop     : boolean;
    word    : word_t;
    bsn     : bsn_t;
    hit     : boolean;
    expect  : expect_t;
  end;

  -- E5 SRAM output with its filler select
  output_r : record
    valid   : boolean;
    hit     : boolean;
    data_ok : boolean;
    expect  : expect_t;
  end;

  write_r : record
    valid   : boolean;
    bsn     : bsn_t;
    word    : word_t;
  end;

  entry_r : record
    state   : state_t;
    bsn     : bsn_t;
  end;

  slot_r : record
    owner   : bsn_t;
    held    : array [word_t] of boolean;
  end;

var
  -- write path
  lane_word  : lane_word_r;
  write_reg  : write_r;
  lane_open  : boolean;
  lane_bsn   : bsn_t;
  lane_count : count_t;

  -- tag table and SRAM
  entries    : array [entry_t] of entry_r;
  slots      : array [entry_t] of slot_r;
  window     : boolean;
  window_bsn : bsn_t;

  -- read path
  command    : command_r;
  address    : address_r;
  output     : output_r;
  read_hit   : boolean;

  -- reference source
  ref_bsn    : bsn_t;
  ref_open   : boolean;
  ref_word   : count_t;
  ref_expect : expect_t;

  -- lane block as sent, while the interface rules say it must be stored
  link_keep  : boolean;
  link_bsn   : bsn_t;
  link_count : count_t;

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

-- SRAM word (entry, word) holds that word of block bsn
function slot_holds(entry : entry_t; word : word_t; bsn : bsn_t) : boolean;
begin
  return !isundefined(slots[entry].owner) & slots[entry].owner = bsn & slots[entry].held[word];
end;

procedure close_lane();
begin
  lane_open := false;
  undefine lane_bsn;
  undefine lane_count;
end;

procedure close_link();
begin
  link_keep := false;
  undefine link_bsn;
  undefine link_count;
end;

procedure idle_lane_word();
begin
  lane_word.valid := false;
  undefine lane_word.sop;
  undefine lane_word.eop;
  undefine lane_word.bsn;
end;

procedure idle_command();
begin
  command.valid := false;
  undefine command.sop;
  undefine command.word;
  undefine command.bsn;
  undefine command.flush;
  undefine command.expect;
end;

procedure idle_address(var word : address_r);
begin
  word.valid := false;
  undefine word.sop;
  undefine word.word;
  undefine word.bsn;
  undefine word.hit;
  undefine word.expect;
end;

procedure idle_output(var word : output_r);
begin
  word.valid := false;
  undefine word.hit;
  undefine word.data_ok;
  undefine word.expect;
end;

procedure idle_write(var word : write_r);
begin
  word.valid := false;
  undefine word.bsn;
  undefine word.word;
end;

-- ============================================================================
-- On-time rule
-- ============================================================================

-- A set at edge e means that the end word was sampled at W1 at edge e-2.
-- A read start word in E3 after edge e was sampled at the reference input
-- register at e-3, one edge before the end word, so its block is on time
-- and must be data. One at E4 was sampled at e-4 or earlier, two edges or
-- more before the end word, and its block is lost and must be filler.

-- where the start word of the block of each read stage is
function command_start_in_e3() : boolean;
begin
  return command.valid & command.sop;
end;

procedure claim(var expect : expect_t; on_time : boolean);
begin
  if on_time then
    expect := DATA;
  else
    expect := FILLER;
  end;
end;

procedure mark_set(bsn : bsn_t);
begin
  if command.valid & command.bsn = bsn then
    claim(command.expect, command.sop);
  end;
  if address.valid & address.bsn = bsn then
    claim(address.expect, false);
  end;
  if ref_open & ref_bsn = bsn then
    claim(ref_expect, command_start_in_e3());
  end;
end;

-- The rule holds only while the BSN stays in the window, so an entry that
-- loses its valid block before the tag compare withdraws the claim.
procedure mark_lost(bsn : bsn_t);
begin
  if command.valid & command.bsn = bsn & command.sop & command.expect = DATA then
    command.expect := FREE;
  end;
  if ref_open & ref_bsn = bsn & ref_expect = DATA & command_start_in_e3() then
    ref_expect := FREE;
  end;
end;

-- ============================================================================
-- Clock edge
-- ============================================================================

function lane_allowed(choice : 0..LANE_CHOICES-1) : boolean;
begin
  return choice < LANE_START | !isundefined(ref_bsn);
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
    return !ref_open & (READ_JUMPS | choice != REF_JUMP);
  end;
end;

ruleset lane_choice : 0..LANE_CHOICES-1; ref_choice : REF_IDLE..REF_JUMP do
  rule "clock edge"
    lane_allowed(lane_choice) & ref_allowed(ref_choice)
  ==>
  var
    old_entries : array [entry_t] of entry_r;
    clear_event : array [entry_t] of boolean;
    start_event : array [entry_t] of boolean;
    abort_event : array [entry_t] of boolean;
    set_event   : array [entry_t] of boolean;
    start_bsn   : bsn_t;
    set_bsn     : bsn_t;
    next_window : boolean;
    next_base   : bsn_t;
    flush       : boolean;
    read_start  : boolean;
    valid_tag   : boolean;
    hit         : boolean;
    accept      : boolean;
    restart     : boolean;
    own         : boolean;
    link_end    : boolean;
    end_bsn     : bsn_t;
    entry       : entry_t;
    bsn         : bsn_t;
    offset      : 0..LANE_SPAN-1;
    next_write  : write_r;
    next_addr   : address_r;
    next_output : output_r;
  begin
    old_entries := entries;
    for index : entry_t do
      clear_event[index] := false;
      start_event[index] := false;
      abort_event[index] := false;
      set_event[index]   := false;
    end;

    -- E6: output register takes the E5 word or filler
    if output.valid then
      if output.hit then
        assert output.data_ok "stale data: E6 data word not written by the read block";
      end;
      assert !(output.expect = DATA & !output.hit) "on-time block given as filler";
      assert !(output.expect = FILLER & output.hit) "late block given as data";
    end;

    -- E5: SRAM read, which returns the word stored before this edge
    idle_output(next_output);
    if address.valid then
      entry := entry_of(address.bsn);
      if address.hit | !READ_ON_HIT then
        assert !(write_reg.valid & entry_of(write_reg.bsn) = entry & write_reg.word = address.word)
          "SRAM read and write of one address at one edge";
      end;
      next_output.valid   := true;
      next_output.hit     := address.hit;
      next_output.data_ok := address.hit & slot_holds(entry, address.word, address.bsn);
      next_output.expect  := address.expect;
    end;

    -- E4: tag compare, window clear, SRAM address
    next_window := window;
    if window then
      next_base := window_bsn;
    end;
    flush      := false;
    read_start := false;
    idle_address(next_addr);
    if command.valid then
      entry := entry_of(command.bsn);
      valid_tag := entries[entry].state = VALID & holds_tag(entry, command.bsn);
      if command.sop then
        read_start  := true;
        flush       := command.flush;
        next_window := true;
        next_base   := command.bsn;
        hit         := valid_tag & !flush;
      else
        assert valid_tag | !read_hit "block that hit at its read start given in part";
        hit := read_hit & valid_tag;
      end;
      if command.word = BLOCK_WORDS - 1 then
        undefine read_hit;
      else
        read_hit := hit;
      end;
      next_addr.valid  := true;
      next_addr.sop    := command.sop;
      next_addr.word   := command.word;
      next_addr.bsn    := command.bsn;
      next_addr.hit    := hit;
      next_addr.expect := command.expect;
    end;
    if read_start then
      for index : entry_t do
        clear_event[index] := entries[index].state != EMPTY &
                              (flush | !in_window(next_base, entries[index].bsn));
      end;
    end;

    -- W3: judged against the window after the edge and the entries before it
    idle_write(next_write);
    if lane_word.valid & lane_word.sop then
      accept := !lane_word.eop;
      if accept then
        bsn := lane_word.bsn;
        entry := entry_of(bsn);
        restart := ABORT_FIRST & lane_open & entry_of(lane_bsn) = entry;
        accept := next_window & in_window(next_base, bsn) & (restart | !holds_tag(entry, bsn));
        cover "restart of the open block taken" accept & restart & holds_tag(entry, bsn);
      end;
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
        next_write.valid := true;
        next_write.bsn := bsn;
        next_write.word := 0;
      end;
    elsif lane_word.valid & lane_open then
      entry := entry_of(lane_bsn);
      own := owns_entry(lane_bsn) & !clear_event[entry];
      if own | !CLEAR_ABORTS then
        if lane_word.eop then
          if lane_count = BLOCK_WORDS - 1 & next_window & in_window(next_base, lane_bsn) then
            set_event[entry] := true;
            set_bsn := lane_bsn;
          else
            abort_event[entry] := true;
          end;
        elsif lane_count = BLOCK_WORDS - 1 then
          abort_event[entry] := true;
        end;
        if (own | !CLEAR_ABORTS) & !abort_event[entry] then
          next_write.valid := true;
          next_write.bsn := lane_bsn;
          next_write.word := lane_count;
        end;
        if lane_word.eop | lane_count = BLOCK_WORDS - 1 then
          close_lane();
        else
          lane_count := lane_count + 1;
        end;
      end;
    end;

    -- a window clear of the open block's entry aborts the block at once
    if CLEAR_ABORTS & lane_open then
      entry := entry_of(lane_bsn);
      if clear_event[entry] & !start_event[entry] then
        close_lane();
      end;
    end;

    -- Link view. A block must be stored when its start word lies in the
    -- window without its end and no valid entry holds its tag, and its
    -- words then follow in order while no clear empties its entry. Its end
    -- word claims the read as a set does, so the on-time check covers it.
    link_end := false;
    if lane_word.valid & lane_word.sop then
      close_link();
      if !lane_word.eop then
        bsn := lane_word.bsn;
        entry := entry_of(bsn);
        if next_window & in_window(next_base, bsn) &
           !(entries[entry].state = VALID & holds_tag(entry, bsn)) then
          link_keep := true;
          link_bsn := bsn;
          link_count := 1;
        end;
      end;
    elsif link_keep then
      if clear_event[entry_of(link_bsn)] then
        close_link();
      elsif lane_word.valid & lane_word.eop then
        link_end := link_count = BLOCK_WORDS - 1 & next_window & in_window(next_base, link_bsn);
        if link_end then
          end_bsn := link_bsn;
        end;
        close_link();
      elsif lane_word.valid & link_count = BLOCK_WORDS - 1 then
        close_link();
      elsif lane_word.valid then
        link_count := link_count + 1;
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
    if next_write.valid then
      entry := entry_of(next_write.bsn);
      assert (entries[entry].state != EMPTY & entries[entry].bsn = next_write.bsn) |
             (!CLEAR_ABORTS & entries[entry].state = EMPTY)
        "SRAM write for a slot that the block does not hold";
    end;

    -- W4: SRAM write
    if write_reg.valid then
      entry := entry_of(write_reg.bsn);
      if isundefined(slots[entry].owner) | slots[entry].owner != write_reg.bsn then
        slots[entry].owner := write_reg.bsn;
        for word : word_t do
          slots[entry].held[word] := false;
        end;
      end;
      slots[entry].held[write_reg.word] := true;
    end;
    write_reg := next_write;

    -- a start word that hits finds its whole block in the SRAM
    if address.valid & address.hit & address.sop then
      for word : word_t do
        assert slot_holds(entry_of(address.bsn), word, address.bsn)
          "incomplete block given as data";
      end;
    end;

    output  := next_output;
    address := next_addr;

    -- E3: next read command
    idle_command();
    if ref_choice = REF_WORD then
      command.valid  := true;
      command.sop    := false;
      command.word   := ref_word;
      command.bsn    := ref_bsn;
      command.expect := ref_expect;
      if ref_word = BLOCK_WORDS - 1 then
        ref_open := false;
        undefine ref_word;
        undefine ref_expect;
      else
        ref_word := ref_word + 1;
      end;
    elsif ref_choice != REF_IDLE then
      command.valid  := true;
      command.sop    := true;
      command.word   := 0;
      command.expect := FREE;
      if isundefined(ref_bsn) then
        command.bsn   := 0;
        command.flush := false;
      else
        if ref_choice = REF_BACK then
          command.bsn := (ref_bsn + BSN_COUNT - 1) % BSN_COUNT;
        elsif ref_choice = REF_NEXT then
          command.bsn := (ref_bsn + 1) % BSN_COUNT;
        else
          command.bsn := (ref_bsn + 2) % BSN_COUNT;
        end;
        command.flush := ref_choice = REF_JUMP;
      end;
      ref_bsn    := command.bsn;
      ref_open   := true;
      ref_word   := 1;
      ref_expect := FREE;
    end;

    -- W2: next lane word
    idle_lane_word();
    if lane_choice = LANE_WORD | lane_choice = LANE_END then
      lane_word.valid := true;
      lane_word.sop   := false;
      lane_word.eop   := lane_choice = LANE_END;
    elsif lane_choice = LANE_SHORT then
      lane_word.valid := true;
      lane_word.sop   := true;
      lane_word.eop   := true;
    elsif lane_choice >= LANE_START then
      offset := lane_choice - LANE_START;
      lane_word.valid := true;
      lane_word.sop   := true;
      lane_word.eop   := false;
      lane_word.bsn   := (ref_bsn + BSN_COUNT - LANE_BEHIND + offset) % BSN_COUNT;
    end;

    -- on-time claims from the link and from this edge's tag table changes
    if link_end then
      mark_set(end_bsn);
    end;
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
  idle_lane_word();
  idle_write(write_reg);
  close_lane();
  for index : entry_t do
    entries[index].state := EMPTY;
    undefine entries[index].bsn;
    undefine slots[index].owner;
    for word : word_t do
      slots[index].held[word] := false;
    end;
  end;
  window := false;
  undefine window_bsn;
  idle_command();
  idle_address(address);
  idle_output(output);
  undefine read_hit;
  undefine ref_bsn;
  ref_open := false;
  undefine ref_word;
  undefine ref_expect;
  close_link();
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
  output.valid & output.hit;

liveness "the buffer can drain"
  !lane_open & forall index : entry_t do entries[index].state = EMPTY end;
