=====================================================================
closure: the misses of the first full pass, class by class
=====================================================================

The first full pass left the crossbar signed off (xbar_06), the slice open
on port slack (slice_12) and the top open on slack, clocks, electrical and
levels (top_07), with flat timing failing and the clock targets missed
widely. Each class of miss was then fixed at its cause, and each has a run
record of its own. This record lists the classes with the figure of the
first pass, the fix and its records, and the figure of the clean build
stage_4 (run record stage_4), the build of the delivered flow, in which
every level gives SIGNOFF PASS in the runs of ``make signoff`` at commit
5fccdab, and ``make signoff`` fails on the clock report alone.

1. Classes
==========

.. list-table::
   :header-rows: 1
   :widths: 14 24 36 26

   * - Class
     - First pass
     - Fix (run records)
     - stage_4
   * - Top data flow (setup)
     - flat setup -120.9 ps into ``u_slice3`` (``rd_bsn``); top -71.4 ps
       after its ECO; ``cnt_ack`` -31.5 ps (top_07)
     - The pacer centred under the slice row was tried and undone, since
       the broadcast still missed (top_08). The slice's ``rd_`` and
       ``cnt_`` pins were centred (slice_13), and a register stage was put
       in front of each slice with equal latency on every lane, reviewed
       as an architecture change (slice_stage). The scan ports of the
       eastern slices moved to the east edge (stage_2).
     - flat setup +4.7 ps worst (inside the slices); ``u_slice1 in`` to
       ``u_slice3 in`` +260.7, +223.6 and +120.2 ps; top +13.8 ps
   * - ECO timing against sign-off's
     - the top's ECO read 2,129 hold misses down to -91.6 ps where
       sign-off read 8 at -8.6 ps; the slice's ECO +0.5 ps where sign-off
       read -12.2 ps (top_07, slice_12)
     - The top's ECO timed on wire-load models and the slice's read the
       SDC before its parasitics. Every ECO stage now extracts, writes and
       reads the SPEF at each corner, and reads the SDC on the extracted
       design (eco_01, sections 1 to 4).
     - flow's timing in func mode within 0.4 ps of sign-off's on the slice
       and the crossbar and within 3.4 ps on the top, on stage_2's equal
       databases (eco_01, section 5)
   * - Clock distribution
     - insertion 600.9 ps derated; skew 191.4 ps across the domain, 122.7
       ps among the top's registers, 28.5 ps at the partition pins, 113 to
       116 ps inside each slice, 21.5 ps inside the crossbar (top_07)
     - The SRAM clock pins aim 5 ps ahead of the register mean instead of
       60 ps, with hold at their inputs met by delay cells (slice_13). The
       top's clock is a designed distribution of taps from the ``clk``
       port with a clock ECO on extraction (top_clock_1). Three attempts
       on each skew row are recorded (clock_skew). Stray registers are
       moved from branch nets to leaf nets, and the delay buffers of the
       slice's macro tree taken out (slice_14, top_10).
     - insertion 506.0 ps (passes 590), partition pins 5.3 ps (passes 14),
       crossbar late spread 19.5 ps (passes 20); late spread 36.6 ps
       inside each slice and 30.7 ps among the top's registers, late means
       10.5 ps apart, domain 109.8 ps derated, still missed (pending rows
       ``clock_insertion``, ``slice_clock_skew``); sign-off's clocks check
       passes at every level
   * - Slice ports
     - setup -12.2 ps at SS on the ``rd_`` inputs, hold -20.5 ps at FF
       from ``rd_flush`` (slice_12)
     - The port registers stand in a box over their pins and hang on a
       two-level tree of their own, at the register mean at both corners
       (slice_13).
     - slice setup +3.2 ps, hold +1.7 ps; flat hold inside each slice
       +8.0 ps at FF
   * - Budgets, version 2
     - version 1 alone
     - The single revision from the flat run of top_09 on version 1, with
       version 1 kept and selectable (budgets_v2; specification, section
       5.5).
     - version 2 is the default at every level
   * - Electrical
     - 11 pins over the 320 ps slew at SS, 18 at FF (top_07)
     - The top's ECO sets the flow's dont-use list and repairs slew and
       capacitance first, with 20% margins, on the extraction (top_09).
     - sign-off's electrical check passes at every level
   * - Utilization and outline
     - slice 55.6% against 54% (slice_12)
     - The slice's outline comes from 54% of its cells, taps and SRAMs as
       routed, 143 by 72 um, and the top follows at 628 by 160 um
       (slice_13).
     - slice 53.7%, crossbar 49.9%, channels at most 11.7 um
       (``make level-report``)
   * - Top hold and scan order
     - hold -8.8 ps at FF from ``u_counter_cdc.counter_answer[28]`` to a
       ``u_lane_inputs.lane_data`` scan input, on a chain that crossed the
       die (top_07)
     - The top's chains are stitched by placement, in rows of 10 um inside
       horizontal bands (top_08), and hold is repaired on the ECO's
       extraction.
     - top hold +6.6 ps at FF; ``make scan-sim`` passes 61 chains
   * - Function and test rows
     - surviving mutants, the crossbar's control mutants at a release,
       the counters' saturation and the apply rule at the ports
     - Property proofs of the counters' saturation, the SRAM enables and
       the read enable's reset, each failing on a broken copy; the
       crossbar's own testbench as its main bench; the apply rule stated
       at the ports and tested at 16 start-word offsets (specification,
       section 10.6; interface specification, section 4.3)
     - ``make proofs`` passes; mutants pass at every level

2. What stays open
==================

The clock skew rows stay pending, each after at least three recorded
attempts (run records clock_skew, section 2, slice_14 and top_10): the
late spreads inside the slices and among the top's registers, the groups'
late means and the domain skew. About 4% of every insertion, 17 to 20 ps
of each group's skew, is the kit's early analysis.

3. Not checked
==============

This record only gathers the figures of the records it names; it ran
nothing of its own. The first-pass figures come from top_07 and slice_12
and were not measured again on those databases.
