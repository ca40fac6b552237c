==========================================================================
tree_1: the build with the new slice and top trees
==========================================================================

Run tree_1 builds every level with the clock tree changes of commits
a1b9990 (slice, run record slice_14) and a485ef4 (top, run record top_10),
in a clone of commit a485ef4. It is not a clean build. The slice's
databases up to routing are those of slice_14's change D (section 4 of
that record), the crossbar started from stage_3's routed database, and
the top was built from synthesis on the new slice views.

1. Commands
===========

.. code-block:: text

   make slice-final THREADS=4; make slice-signoff THREADS=4
   make xbar-final THREADS=3;  make xbar-signoff THREADS=3
   make top-eco THREADS=7;     make clock-report THREADS=7

The crossbar's ECO stage ran again, since its inputs include
flow/top/clock_trim.tcl, and gave a final database and netlist
byte-identical to stage_3's.

2. Partitions
=============

.. code-block:: text

   SIGNOFF PASS bsna_slice: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS bsna_xbar: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults

The slice's figures against stage_3's are in run record slice_14,
section 3. The crossbar's equal stage_3's (setup +105.1 ps, hold +8.1 ps).

3. Top and clock report
=======================

The top was synthesized again on the new slice views and built through
its ECO. The flow's own timing after the ECO's rounds:

.. code-block:: text

   FLW-9902 eco design: setup 28.1 to 16.2 ps, hold -12.5 to -8.8 ps
   FLW-9902 eco timing: setup 16.2 to 15.9 ps, hold -10.4 to 6.3 ps
   FLW-9902 eco slew: setup 15.9 to 13.8 ps, hold 6.3 to 6.6 ps

``make clock-report`` (CHECKS_FROM=orfs: each level's 6_final netlist and
SPEF) against stage_3's session files read by the same table:

.. list-table::
   :header-rows: 1
   :widths: 46 27 27

   * - Target (specification 4.2)
     - stage_3
     - tree_1
   * - Insertion, derated (590)
     - 529.8 ps
     - 506.0 ps
   * - Late spread in each slice, nominal (20)
     - 43.4 to 43.6 ps
     - 36.6 ps
   * - Late spread in the crossbar (20)
     - 19.5 ps, pass
     - 19.5 ps, pass
   * - Late spread among the top's registers (20)
     - 36.7 ps
     - 30.7 ps
   * - Late means, latest less earliest (10)
     - 13.4 ps
     - 10.5 ps
   * - Partition pins with insertion (14)
     - 9.2 ps, pass
     - 5.3 ps, pass
   * - Domain, derated (100)
     - 118.8 ps
     - 109.8 ps

.. code-block:: text

   latest late arrival    482.0 nominal  506.0 derated  u_slice1/g_lane[0].u_lane.u_write.word_start$_DFF_P_/CLK
   earliest early arrival 417.1 nominal  396.2 derated  u_counter_cdc.counter_answer[24]$_DFF_P_/CLK
   late spread 44.7, early part 20.2, derate 45.0, domain skew derated 109.8

The top's tree stage read its registers at 472.8 to 501.9 ps (27.7 ps
nominal, global route of the clock alone): the west units' gated group is
earliest and two north taps (``north_strip_east01`` and ``east10``)
latest.

4. What was not checked
=======================

- The top's whole sign-off run was started and stopped before it ended,
  so the top has no verdict in tree_1.
- Flat timing, scan simulation, the four-state check, the level report,
  SRAM power, the proofs and the hand-off were not run on tree_1.
- The slice's hold inside its own sign-off is +1.7 ps, less than the 4 to
  6 ps by which flat timing has read hold worse than the slice alone; flat
  hold was not read.
