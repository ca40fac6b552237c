=========================================
Astilbe-BSNA stream aligner: interface
=========================================

The aligner takes 16 receive lanes of 32-word blocks and presents word w of the
same block from every lane in one cycle, with the block chosen by a local
reference stream. This document specifies everything that is seen at the ports
of the top level and of the two hardened partitions, and the control registers
behind the ring. It is complete enough to write a testbench from.

Clock edges are counted as in a testbench: an input set up before rising edge
n of ``clk`` is *sampled at edge n*, and a registered output that changes at
edge n is sampled by the next stage at edge n+1.

1. Top-level ports
==================

1.1 Port list
-------------

The top level ``bsna_top`` has the ports below. Lane i occupies bits
64i+63 to 64i of every 1024-bit bus and bit i of every 16-bit bus.

==================  ===  =====  ==========  =========================================
Port                Dir  Width  Clock       Description
==================  ===  =====  ==========  =========================================
``clk``             in   1      --          main clock, 1.125 GHz
``rst_n``           in   1      async       main reset, active low
``ring_clk``        in   1      --          ring clock, 100 MHz, asynchronous to clk
``ring_rst_n``      in   1      async       ring reset, active low
``rx_valid``        in   16     clk         lane word valid
``rx_sop``          in   16     clk         start of block, with the first word
``rx_eop``          in   16     clk         end of block, with the 32nd word
``rx_data``         in   1024   clk         lane data
``rx_bsn``          in   1024   clk         lane BSN, read on the start word only
``ref_valid``       in   1      clk         reference word valid
``ref_sop``         in   1      clk         reference start of block
``ref_bsn``         in   64     clk         reference BSN, read on the start word only
``out_valid``       out  1      clk         aligned word valid
``out_sop``         out  1      clk         first word of an aligned block
``out_bsn``         out  64     clk         BSN of the aligned block, on every valid word
``out_data``        out  1024   clk         aligned data, zero in filler words
``out_filler``      out  16     clk         filler flag of each lane
``ring_in_data``    in   16     ring_clk    ring word from the previous node
``ring_in_frame``   in   1      ring_clk    ring frame marker
``ring_out_data``   out  16     ring_clk    ring word to the next node
``ring_out_frame``  out  1      ring_clk    ring frame marker
``scan_en``         in   1      --          scan shift enable
``test_mode``       in   1      --          test mode, holds every clock gate open
``scan_in``         in   61     --          scan chain inputs
``scan_out``        out  61     --          scan chain outputs
==================  ===  =====  ==========  =========================================

Bits of ``rx_bsn`` above TAG_WIDTH (38) are not read. ``ref_sop`` and
``ref_bsn`` are read only with ``ref_valid``. Words of ``rx_data``
and ``rx_bsn`` are read only where ``rx_valid`` is high, and ``rx_sop`` and
``rx_eop`` only with ``rx_valid``.

1.2 Scan chains
---------------

Scan chains are inserted after synthesis. No chain crosses a partition or a
clock domain. The scan ports are assigned as follows.

==============  ===========================================
Bits            Chains
==============  ===========================================
9 to 0          slice 0 (``u_slice0``), chains 0 to 9
19 to 10        slice 1
29 to 20        slice 2
39 to 30        slice 3
47 to 40        crossbar (``u_xbar``), chains 0 to 7
59 to 48        top level, ``clk`` domain
60              top level, ``ring_clk`` domain
==============  ===========================================

In the RTL every ``scan_out`` bit is driven low. In functional mode
``scan_en`` and ``test_mode`` are held low.

1.3 Operating modes
-------------------

========  ===========  =============  ===============================================
Mode      ``scan_en``  ``test_mode``  Use
========  ===========  =============  ===============================================
func      0            0              operation, clk at 889 ps, ring_clk at 10 ns
shift     1            1              scan shift, both clocks at 10 ns, gates open
========  ===========  =============  ===============================================

2. Data flow
============

2.1 Lane blocks
---------------

A block on a lane is 32 valid words. The first has ``rx_sop`` high and carries
the block's BSN on ``rx_bsn``, and the 32nd has ``rx_eop`` high. Words of a
block need not be in consecutive cycles. Each lane writes its blocks into a
buffer of 8 entries. Bits 2 to 0 of the BSN select the entry (bit 0 the SRAM
bank, bits 2 and 1 the slot in the bank), and the entry holds the low TAG_WIDTH
bits of the BSN as its tag, with a state of empty, filling or valid.

The read BSN r is the reference BSN minus the depth. The *window* is the 8
BSNs r to r+7, so each entry has exactly one BSN of the window. Until the first
read start word after a main reset there is no window.

A start word is accepted when all of the following hold, judged as stated in
section 2.4:

* the window exists and holds the BSN,
* the BSN's entry does not hold the same tag as valid, or as filling for a
  block other than the lane's open block, which this start word aborts (a
  duplicate otherwise),
* the start word does not also carry ``rx_eop``.

An accepted start word writes the tag with the state filling, and the block's
words are written to the entry's slot as they arrive. When the 32nd valid word
of the block carries ``rx_eop`` and the BSN still lies in the window, the entry
becomes valid. A block is aborted, and its entry returns to empty, when any of
these occur:

* a word before the 32nd carries ``rx_eop``,
* the 32nd word does not carry ``rx_eop``,
* a start word arrives inside the open block,
* a window clear or a flush (below) empties the block's entry. The lane word
  judged at that edge is not written.

A rejected or aborted block opens or keeps no block, and the lane's words up
to its next start word are ignored. Valid words outside a block are ignored.

At every read start word, each entry whose tag is not the BSN of the window
that maps to it returns to empty, filling entries included. This is the
*window clear*. It retires entries as the window passes them, so they never
match again after the tag bits wrap.

The tags hold only TAG_WIDTH bits, so a window that jumps by a multiple of
2^TAG_WIDTH would find the old entries' tags equal to its own. The pacer
therefore keeps the read BSN of the previous read start, all 64 bits, and a
read start whose BSN differs from it by 8 or more in either direction
(modulo 2^64) carries a *flush*. So does the first read start after a main
reset. At the E4 edge of a read start with a flush every entry of every lane
returns to empty, every open block is aborted, and the read start's own tag
compare misses, so that block is read as filler. Steps of less than 8, which
include every change of depth, keep the entries that stay in the window.

2.2 Read side and output
------------------------

The reference stream gives the read BSN. At each reference start word the
pacer computes r = ``ref_bsn`` minus depth (modulo 2^64), and the reference
block's valid words 0 to 31 become read words 0 to 31 of block r. Reference
valid words beyond the 32nd, or before the first start word, are not read. A
reference start word before the 32nd word of the block being read ends that
block, and the new block is read from its start word. A
block is read only if the aligner was enabled when its reference start word
reached the pacer (section 4). The previous read start for the flush rule is
the last block that was read, so a read start after a time disabled compares
with the last read start before it.

For read word w of block r each lane gives:

* the stored word w, with ``out_filler`` low, if the entry of r was valid with
  tag r at the read start word, and has stayed valid with tag r up to word w,
* otherwise a filler word: ``out_data`` zero and ``out_filler`` high. Once a
  word of a block is filler, the rest of that block is filler on that lane.

The shared ``out_valid``, ``out_sop`` and ``out_bsn`` follow the reference
stream: ``out_valid`` is high for each read word, ``out_sop`` with word 0, and
``out_bsn`` carries r (all 64 bits) on every word of the block. While
``out_valid`` is low, ``out_sop``, ``out_data`` and ``out_filler`` are low, and
``out_bsn`` is not defined.
Output lane j carries input lane map[j] (section 4).

2.3 Latency
-----------

The reference start word sampled at edge t gives ``out_sop`` and the first
aligned word after edge t+9, so a testbench samples them at edge t+10. The
latency is 10 cycles, the same for every lane and every lane map.

=====  =========  ================================  ===================================================
Edge   Level      Register                          Work before the edge
=====  =========  ================================  ===================================================
t      top        reference input register (E1)     pins to flops
t+1    top        pacer (E2)                        r = BSN - depth, word index, read valid and start
t+2    top        slice stage (E2b), one a slice    pacer to the stage under each slice
t+3    slice      read command register (E3)        stage to slice
t+4    slice      SRAM read address, tag hit (E4)   tag read by entry, compare, window clear, address
t+5    SRAM       SRAM internal (E5)                SRAM samples address and read enable
t+6    slice      slice output register (E6)        SRAM data, bank select, filler select
t+7    crossbar   crossbar input register (E7)      slice to crossbar
t+8    crossbar   crossbar output register (E8)     16:1 select by the lane map
t+9    top        output staging register (E9)      crossbar to output pins
=====  =========  ================================  ===================================================

The write path of each lane runs beside it, counted from the edge w at which
a lane word is sampled at the top input.

=====  =========  ================================  ===================================================
Edge   Level      Register                          Work before the edge
=====  =========  ================================  ===================================================
w      top        lane input register (W1)          pins to flops
w+1    slice      lane input register (W2)          top to slice
w+2    slice      tag table and SRAM write (W3)     window and duplicate check, tag update, address
w+3    SRAM       SRAM internal (W4)                SRAM samples write address, data and enable
=====  =========  ================================  ===================================================

The tag state written at W3 is read by the tag compare that is registered at
E4, so a block whose end word is sampled at edge w_end is read as valid by a
read whose reference start word is sampled at edge t if w_end + 2 <= t + 3.

2.4 On time, late and early
---------------------------

With reference start word of BSN b sampled at edge t(b), block b of a lane is
*on time* when its end word is sampled no later than edge t(b+d) + 1, where d
is the depth. With back-to-back reference blocks t(b+d) = t(b) + 32d, which
gives the last on-time edge below. An end word sampled one edge later makes
the block lost: it is read as filler, and its entry is emptied by the next
read start.

=====  ================================  =======================================
Depth  Last on-time end word             Largest lag of a lane block, in cycles
=====  ================================  =======================================
1      t(b) + 33                         2
2      t(b) + 65                         34
3      t(b) + 97                         66
4      t(b) + 129                        98
5      t(b) + 161                        130
6      t(b) + 193                        162
=====  ================================  =======================================

The lag is counted between the lane's and the reference's start words of the
same BSN, for a block of 32 consecutive words.

A start word sampled at edge s is judged against the window as it stands after
edge s+2 (W3). The window moves at E4 of each read start, so the start word of
block b is accepted only if s >= t(b+d-7) + 2, which for back-to-back reference
blocks is s >= t(b) - 32(7-d) + 2. At depth 6 a lane may therefore lead the
reference by at most 30 cycles, and at depth 1 by at most 190 cycles.

2.5 Requests that meet
----------------------

Where requests meet on one resource in one cycle the outcome is fixed as below.

======================================  ===============================================================
Requests                                Outcome
======================================  ===============================================================
SRAM read and write of one address      the read returns the word stored before the edge. The aligner
                                        never does this, since a slot is read only while its entry is
                                        valid and written only while its block is open.
Start, abort, window clear and set      one entry, one edge: an accepted start wins (filling, new tag),
valid on one tag entry                  then the abort of the lane's open block (empty), then the
                                        window clear (empty), then the set (valid). Every decision is
                                        judged against the window after the edge and the entry state
                                        before it.
Flush and a start word                  the start word is judged against the entry states before the
                                        flush, and if accepted its entry is filling after the edge.
Start word inside an open block         the open block is aborted first, and the start word is then
                                        judged with that block's entry counted as empty. A restart of
                                        the open block's own BSN is accepted if it lies in the window
                                        and does not carry ``rx_eop``. The entry stays filling with the
                                        same tag, the word count starts again at the new start word,
                                        and dropped adds 1.
Duplicate against a filling entry       never occurs. A lane's only filling entry is that of its open
                                        block, which every start word aborts. A copy that follows a
                                        completed block finds its entry valid and is dropped as a
                                        duplicate.
Counter increment and clear             the read returns the count before the edge, and the counter
                                        restarts at the increment of that same cycle, so no event is lost.
Apply and counter request in flight     independent handshakes. Either may finish first, neither waits.
Map load and start word                 the new map is loaded by the edge that takes the block's start
                                        word into the crossbar input register, so a block never mixes
                                        two maps.
Apply finishing as a start word         the apply takes effect at the first reference start word
arrives                                 sampled at edge e+2 or later, with e as defined in section 4.3.
Ring write during an apply              the apply carries the values captured when APPLY was written.
                                        The new value waits for the next apply.
APPLY or COUNTER_CMD while busy         ignored, and the register keeps its value.
Ring read and a change of the register  the read returns, in both halves, the value held before the edge
                                        that samples the frame's high half.
======================================  ===============================================================

3. Counters
===========

Each lane has three 32-bit counters that saturate at 2^32-1. They belong to
the receive lanes, ahead of the lane map. A lost or filler event decided at
E4 of a read word reaches its counter at the next edge (E5), and a dropped
event decided at W3 of a lane word at the next edge (W4).

=====  ==========  ===================================================================
Id     Name        Counts
=====  ==========  ===================================================================
0      lost        read start words whose entry was not valid with tag r
1      filler      filler words given on read words
2      dropped     blocks dropped: rejected start words (outside the window, duplicate,
                   start with end) and aborted blocks. A start word inside an open
                   block adds 1 for the aborted block, and 1 more if it is itself
                   rejected.
3      --          reads 0
=====  ==========  ===================================================================

4. Control ring
===============

4.1 Frames
----------

The ring is a daisy chain of nodes on ``ring_clk``. A frame is three 16-bit
words on consecutive cycles with ``ring_in_frame`` high: a header, the high
half and the low half of a 32-bit register value. Frames may follow each other
without a gap. A word count restarts whenever ``ring_in_frame`` is low.

=======  ============  ====================================================
Bits     Field         Meaning
=======  ============  ====================================================
15       write         1 for a write, 0 for a read
14       ack           set by the node that served the frame
13 to 8  node          node address. The aligner is node 0x01.
7 to 0   register      register address
=======  ============  ====================================================

Every word leaves on ``ring_out_data`` and ``ring_out_frame`` one ``ring_clk``
cycle after it arrives. A frame for another node passes unchanged. On a frame
for node 0x01 the aligner sets the ack bit of the header. On a read it replaces
the two data words with the register's value. On a write the data words pass
unchanged and the register is written at the edge that takes the low half.
An undefined register reads as 0 and ignores writes, and its frame is acked.
Register bits that no field uses read 0.

4.2 Registers
-------------

The registers in the ring domain are listed below.

======  ============  ======  ============  ==================================================
Addr    Name          Access  Reset         Fields
======  ============  ======  ============  ==================================================
0x00    CONTROL       RW      0x00000004    [2:0] depth, [8] enable
0x01    MAP_LO        RW      0x76543210    [4j+3:4j] input lane of output j, j = 0 to 7
0x02    MAP_HI        RW      0xFEDCBA98    [4j+3:4j] input lane of output j+8
0x03    APPLY         W       --            a write with bit 0 set starts an apply. Reads 0.
0x04    COUNTER_CMD   RW      0x00000000    [3:0] lane, [5:4] counter id, [8] clear after read.
                                            A write starts a counter request.
0x05    COUNTER_DATA  R       0x00000000    value returned by the last counter request
0x06    STATUS        R       0x00000008    [0] apply busy, [1] counter busy, [2] counter
                                            ready, [3] ring reset since the last apply
0x07    ID            R       0x42534E41    constant
======  ============  ======  ============  ==================================================

A depth of 1 to 6 is stored as written. Writing 0 stores 1, and writing 7
stores 6. CONTROL, MAP_LO and MAP_HI are staged: they act on the datapath only
through an apply. Several outputs may take the same input lane.

4.3 Apply
---------

Writing APPLY copies CONTROL, MAP_LO and MAP_HI, all fields at once, into a
holding register and sets apply busy. The main domain takes the copy through
a request and acknowledge handshake, and apply busy clears when the handshake
is complete. The status bit ring reset clears at the same time. The new depth,
enable and map take effect together at one reference start word, and the map
is loaded into the crossbar with that block's start word.

The start word is fixed by edges seen at the ports. Let A be the rising edge
of ``ring_clk`` that samples the low half of the APPLY frame, and e the first
rising edge of ``clk`` after edge A+1 of ``ring_clk``. The apply takes effect
at the first reference start word sampled at edge e+2 or later, and every
start word sampled up to edge e+1 keeps the old configuration. The request
crosses to ``clk`` through a two-flop synchronizer, so when edge A+1 falls
within the setup time of edge e the capture can move one edge later. A start
word sampled at exactly e+2 can then take either configuration, and one
sampled at e+3 or later always takes the new one. Apply busy clears at edge
A+7, unless a main reset holds the request (section 5.1).

4.4 Counter requests
--------------------

Writing COUNTER_CMD starts a request, sets counter busy and clears counter
ready. The main domain reads the named counter of the named lane, clears it if
bit 8 is set, and returns the value through a second handshake. With A the
edge of ``ring_clk`` that samples the low half of the COUNTER_CMD frame and e
as in section 4.3, COUNTER_DATA holds the value from edge A+4, and counter
busy clears and counter ready is set together at edge A+7, unless a main
reset holds the request. A request and an apply may be in flight together.

5. Resets
=========

5.1 Main reset
--------------

``rst_n`` is synchronized in the ``clk`` domain by two flip-flops, and reaches
the top's own logic and each partition through one further register stage, so
every level leaves reset in the same cycle. A main reset returns the datapath,
the tag tables (all entries empty, no window), the counters and the main copy
of the configuration (depth 4, disabled, identity map) to their reset values.
The output stays invalid until the next apply with enable set. The ring domain
keeps running.

Let a be the first rising edge of ``clk`` that samples ``rst_n`` low, and A
and e as in sections 4.3 and 4.4. A main reset undoes an apply whose edge e
is no later than edge a, although apply busy clears as usual. An earlier
reset holds the request, and the apply takes effect when the reset ends. The
configuration is therefore applied again after every main reset. A counter
request returns the count from before a main reset if edge a is e+6 or
later, and otherwise the count since the reset ended, which may already hold
events of the first lane words sampled after it (section 3). The outputs may
still give words of the pipeline at edges a+1 to a+3, and are idle from edge
a+4.

The minimum length of a main reset is 16 ``clk`` cycles, which covers the
synchronizer, the reset stage and the flush of zeros through the output
pipeline. Counting as edge 1 the first rising edge of ``clk`` that samples
``rst_n`` high, the synchronizer passes it at edges 1 and 2 and the reset
stage at edge 3, so lane and reference words are sampled from edge 4 on. A
start word at edge 4 is judged like any other, and every input sampled at
edges 1 to 3 is ignored. Since a main reset removes the window, such a start
word is rejected and counted as dropped, while one sampled at edge 3 is not
counted at all.

5.2 Ring reset
--------------

``ring_rst_n`` is synchronized by two flip-flops in the ``ring_clk`` domain,
and by another two in the ``clk`` domain. A ring reset returns the ring
registers to their reset values and sets the status bit ring reset, which stays
until the next apply completes. The main domain keeps the configuration that
it last applied. An apply in flight at a ring reset may or may not take
effect, and the ring reset bit of STATUS shows that it must be made again.
The main side of both handshakes returns to idle, so a
counter answer pending at the reset is discarded. Counter ready is set only by
an answer to a request written after the reset. While the ring domain is in
reset ``ring_out_frame`` and ``ring_out_data`` are low and frames are not
served.

The minimum length of a ring reset is 8 ``ring_clk`` cycles, which covers both
synchronizers and one handshake step of each clock. The first frame may start
at the third ``ring_clk`` edge after ``ring_rst_n`` rises.

6. Partition ports
==================

Every partition input is sampled by a register at the partition's edge, and
every output is driven by one, except ``clk``, ``scan_en`` and ``test_mode``.
``rst_n`` of a partition is the output of the top's reset synchronizer, and is
registered once inside the partition.

6.1 Slice ``bsna_slice``
------------------------

Lane i of a slice is bits 64i+63 to 64i of its 256-bit buses, bits
TAG_WIDTH(i+1)-1 to TAG_WIDTH*i of ``lane_bsn`` and bit i of its 4-bit buses.
Slice s serves top lanes 4s to 4s+3.

==============  ===  ===========  =====================================================
Port            Dir  Width        Description
==============  ===  ===========  =====================================================
``clk``         in   1            main clock
``rst_n``       in   1            reset from the top's synchronizer, active low
``scan_en``     in   1            scan shift enable
``test_mode``   in   1            holds clock gates open
``scan_in``     in   10           scan chain inputs
``scan_out``    out  10           scan chain outputs
``lane_valid``  in   4            W1 registers of the top
``lane_sop``    in   4
``lane_eop``    in   4
``lane_data``   in   256
``lane_bsn``    in   4 TAG_WIDTH  low TAG_WIDTH bits of the lane BSN
``rd_valid``    in   1            read word, from the slice stage (E2b)
``rd_sop``      in   1            read word 0
``rd_flush``    in   1            with ``rd_sop``: the read start carries a flush
``rd_word``     in   5            read word index
``rd_bsn``      in   TAG_WIDTH    read BSN r, on every read word
``aln_data``    out  256          aligned data, zero in filler and idle words
``aln_filler``  out  4            filler flag, low in idle words
``cnt_req``     in   1            counter request, one cycle
``cnt_lane``    in   2            lane in the slice
``cnt_id``      in   2            counter id (section 3)
``cnt_clear``   in   1            clear the counter after reading
``cnt_ack``     out  1            answer valid, one cycle
``cnt_data``    out  32           answer, held until the next answer
==============  ===  ===========  =====================================================

``cnt_ack`` and ``cnt_data`` are registered at the edge after the edge that
samples ``cnt_req``, and that is the edge at which a clear takes effect.

6.2 Crossbar ``bsna_xbar``
--------------------------

===============  ===  =====  ==================================================
Port             Dir  Width  Description
===============  ===  =====  ==================================================
``clk``          in   1      main clock
``rst_n``        in   1      reset from the top's synchronizer, active low
``scan_en``      in   1      scan shift enable
``test_mode``    in   1      holds clock gates open
``scan_in``      in   8      scan chain inputs
``scan_out``     out  8      scan chain outputs
``xin_data``     in   1024   slice outputs, lane i at bits 64i+63 to 64i
``xin_filler``   in   16     filler flags
``xout_data``    out  1024   to the output staging registers
``xout_filler``  out  16
``map_data``     in   64     applied lane map, stable between loads
``map_load``     in   1      load pulse
===============  ===  =====  ==================================================

At the edge that samples ``map_load`` high the active map takes ``map_data``,
and the same edge takes the block's start word into the input register. At the
next edge output j takes input ``map[j]``. The active map is the identity after
reset.

7. SRAM
=======

Each lane has two ``fakeregfile_128x64`` macros behind the wrapper
``bsna_sram_128x64``: the even bank holds even BSNs and the odd bank odd BSNs.
Address bits 6 and 5 are the slot, bits 4 to 0 the word. The model writes the
masked bits of ``wdata_in`` (the mask is held at all ones), replacing the old
word, at a rising edge of ``wclk`` with ``wen_in`` high, and registers the
addressed word onto ``rdata_out`` at a rising edge of ``rclk`` with
``ren_in`` high. A read and a write of one address at one edge returns the old
word. ``rdata_out`` holds its value when ``ren_in`` is low. Each clock pin is
behind a clock gate enabled by the bank's read or write enable.
