==========================================
release_1: make signoff from a clean clone
==========================================

The release build was made with ``make -j2 signoff THREADS=7`` in a fresh
clone of the repository, with build/ linked to an empty folder. The slice
and the crossbar are built side by side, each signed off whole, then the
top is built on their views and signed off, and the project's own checks
and the hand-off follow.

1. Course of the build
======================

.. list-table::
   :header-rows: 1
   :widths: 14 16 70

   * - Commit
     - Started
     - What happened
   * - 1691018
     - 14:36
     - Stopped after 102 s: ORFS started 1_synth before Yosys had written
       its netlist, because the sub-make took the jobserver of ``-j2``.
       Fixed in 9d0fa6a (ORFS calls run with ``-j1``).
   * - 9d0fa6a, c5e8ef2
     - 14:42, 14:51
     - Stopped by hand while the slice and crossbar were in their first
       stages, to take in the pending list after the crossbar's hold round
       (c5e8ef2) and the release reading (93635b6).
   * - 93635b6
     - 15:08
     - Slice and crossbar built and signed off: SIGNOFF PASS on both
       (16:29). The top, on views with an 80 ps input slew limit, was
       stopped in global routing after more than 20 overflow rounds, with
       setup -87.7 ps after the tree (specification, section 5.6).
   * - 062667f
     - 17:10
     - The clone was advanced to 062667f, which sets the views back to
       0 ps and changes no input of the slice or the crossbar, and
       build/top was removed. ``make -j2 signoff THREADS=7`` was run again
       in the same clone: it kept the slice's and crossbar's stages, whose
       inputs were unchanged, ran their whole sign-off again, and built
       the top from synthesis.

The release figures therefore come from 93635b6 for the slice and the
crossbar and from 062667f for the top. Between the two commits only the
top's view script, its SDC comment, the top's and hand-off's makefiles and
documents changed.

2. Results
==========

The whole sign-off runs of ``make signoff`` gave the verdicts below, and
``signoff run --release`` on each level afterwards (its own output folder)
the release verdicts.

.. list-table::
   :header-rows: 1
   :widths: 14 30 56

   * - Level
     - Verdict
     - Figures
   * - ``bsna_slice``
     - SIGNOFF PASS, 29 checks; ``--release`` PASS
     - setup +3.55 ps at SS, hold +5.22 ps at FF, drop 0.35% / 0.32%,
       20.86 mW, 53.7% utilization, 19,613 cells synthesized
   * - ``bsna_xbar``
     - SIGNOFF PASS, 28 checks; ``--release`` PASS
     - setup +105.1 ps, hold +8.05 ps, drop 0.40% / 0.45%, 18.66 mW,
       49.9% utilization, 18,162 cells synthesized
   * - ``bsna_top``
     - SIGNOFF FAIL, 28 checks passed; failed: electrical, record
     - setup +19.4 ps, hold +7.3 ps, drop 1.25% / 1.43% at the bumps,
       116.9 mW, 0 overflow at global route (8.66% of M2 to M7), DRC and
       LVS pass, levels pass

The top's failures, from the run's log:

.. code-block:: text

   FAIL  electrical   11 of 13 items passed, 61 s
         fail slew/func/SS: 1 pins over; worst place3984/A 0.3212 ns (at most 0.32)
         fail slew/shift/SS: 1 pins over; worst place3984/A 0.3212 ns (at most 0.32)
   FAIL  record       16 of 18 items passed, 0 s
         fail cell_area_um2: 2858.3, recorded as 2916.7 (within 58.3)
         fail wire_length_um: 4.435e+05, recorded as 4.6929e+05 (within 9.39e+03)

``place3984/A`` lies on the ``rd_word[4]`` broadcast, 150 um from its
driver (an INVx3). The top's ECO repairs slew with a 20% margin in its
first round; its second round sizes for setup, adds hold cells and routes
every net again, and nothing checks slew after it. The ``record`` item
compared with the figures of top_09. A ``--record`` run of each level,
each in its own output folder, then wrote runs/signoff.csv; the top's
gave SIGNOFF FAIL on electrical alone. ``bsna_top:electrical`` was added to
the pending list after both top runs had started.

Because the top failed, ``make signoff`` stopped before its last two
steps, which were then run by hand in the same clone: ``make -j2 scan-sim
four-state checks sram-power proofs CHECKS_FROM=signoff THREADS=7`` and
``make handoff THREADS=7``.

.. list-table::
   :header-rows: 1
   :widths: 24 76

   * - Check
     - Result
   * - ``make scan-sim``
     - PASS: 60 chains of 234 to 336 flops (17,194), and the cut chain of
       the broken slice copy found
   * - ``make four-state``
     - PASS
   * - ``make proofs``
     - PASS, each proof's broken task failing as it must
   * - ``make sram-power``
     - PASS, 1.56 to 1.69 mW for each of the slice's 8 SRAMs
   * - ``make flat-timing``
     - FAIL: setup -0.8 ps at SS into ``u_slice3`` (``u_pacer.rd_bsn[30]``)
       and -0.6 ps at the top (``rx_valid[4]``); every hold check passes,
       the crossbar's at +8.1 ps
   * - ``make clock-report``
     - FAIL: insertion 520.7 ps and clock-pin slew 39.5 ps pass; the skew
       shares miss (61.6, 38.9, 37.2, 48.6 ps nominal, 152.4 ps across the
       domain derated)
   * - ``make level-report``
     - still running when this record was written
   * - ``make handoff``
     - still running when this record was written

Flat timing against the builds before this one (version 2 budgets):

=======================  ===============  ===============
Section, func SS setup   top_09 builds    release build
=======================  ===============  ===============
``u_slice3 in``          -38.2 ps         -0.8 ps
``u_slice2 in``          +13.5 ps         +88.5 ps
top                      -6.6 ps          -0.6 ps
``u_xbar`` hold at FF    -3.8 ps          +8.1 ps
=======================  ===============  ===============

The top's placement repair buffered 135 nets (204 in top_09), and setup
was +19.0 ps after the tree and +11.3 ps at global route (top_09: +10.5 and
-54.3 ps). The flow of the top is that of top_09, apart from the crossbar's
new views, so the cause of the better flat figures was not isolated.

3. Not run or not met
=====================

- The top is not signed off: one slew pin, listed in the pending list.
  The fix is a slew check after the ECO's second round; it was not made
  in this build.
- The 80 ps views were stopped in global routing, so no routed figure
  exists for them.
- ``signoff run --release`` of the top was still running when this record was written.
- The release figures come from two commits, as section 1 says, and the
  last two steps of ``make signoff`` were run by hand after the top's
  failure.
