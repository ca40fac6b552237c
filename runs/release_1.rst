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
     - PASS: SLVT 8.5% (slice), 18.1% (crossbar) and 3.0% (top) of the
       cells, utilization 53.7% and 49.9%, channels 9.0 to 11.7 um,
       latency 9 cycles
   * - ``make handoff``
     - 47 files in build/handoff with their MANIFEST, whose GDS checks
       against the sign-off runs passed. The MANIFEST names commit dd92977
       "with uncommitted changes": runs/signoff.csv, written by the
       ``--record`` runs in the same clone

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
- ``signoff run --release`` of the top: SIGNOFF FAIL, 29 checks passed,
  electrical failed (the open slew pin, which the release bars do not
  accept); its record item passed on the recorded figures.
- The release figures come from two commits, as section 1 says, and the
  last two steps of ``make signoff`` were run by hand after the top's
  failure.

4. Flat timing excerpt
======================

Worst flat slack of each instance, boundary and the top's own paths in
each mode and corner, from ``build/checks/flat_timing.rpt`` of the release
build (the full paths are in the hand-off's ``flat_timing`` folder):

.. code-block:: text

   Worst flat slack (ps) by section, mode, corner and check

   section           func SS setup     func SS hold    func TT setup     func TT hold    func FF setup     func FF hold   shift SS setup    shift SS hold   shift TT setup    shift TT hold   shift FF setup    shift FF hold
   top                        -0.6             25.4            123.6             15.0            187.7              8.4            689.7             29.9            753.9             17.2            790.5              9.7
   u_slice0                    5.6             31.2            225.9             17.6            330.5              9.8           9116.6             34.5           9336.9             18.5           9441.5             10.5
   u_slice1                    5.6             31.2            225.9             17.6            330.5              9.8           9116.6             34.5           9336.9             18.5           9441.5             10.5
   u_slice2                    5.6             31.2            225.9             17.6            330.5              9.8           9116.6             34.5           9336.9             18.5           9441.5             10.5
   u_slice3                    5.6             31.2            225.9             17.6            330.5              9.8           9116.6             34.5           9336.9             18.5           9441.5             10.5
   u_xbar                    275.2             29.3            423.2             14.7            503.2              8.1           9480.5             29.3           9606.0             14.7           9677.7              8.1
   u_slice0 in               319.1             78.0            483.4             41.0            538.9             16.8           5585.9             78.0           5696.1             41.0           5751.4             16.8
   u_slice0 out              328.1            183.1            465.9            128.7            539.3             93.1           5621.8            183.1           5711.3            128.7           5763.9             93.1
   u_slice1 in               263.0             78.3            372.6             37.3            441.9             13.7           5478.0             78.3           5585.3             37.3           5654.5             13.7
   u_slice1 out              217.2            118.8            356.4             75.2            423.5             49.6           5456.5            118.8           5565.7             75.2           5633.0             49.6
   u_slice2 in                88.5             89.2            283.5             45.8            384.6             20.1           5436.0             89.2           5562.4             45.8           5638.4             20.1
   u_slice2 out              108.5             89.6            280.3             47.8            366.1             25.3           5347.2             89.6           5489.6             47.8           5577.8             25.3
   u_slice3 in                -0.8             91.0            182.0             47.4            276.0             21.5           5247.7             91.0           5394.7             47.4           5488.5             21.5
   u_slice3 out               34.5            152.5            187.8             96.5            271.4             63.5           5255.3            152.5           5397.1             96.5           5480.9             63.5
   u_xbar in                 243.8             89.6            375.1             47.8            439.3             25.3           5477.2             89.6           5587.8             47.8           5651.8             25.3
   u_xbar out                 93.4            101.7            245.2             71.2            340.3             54.2           5300.4            101.7           5454.5             71.2           5549.8             54.2

   Inputs
     build/signoff/bsna_slice/layout/final.v
     build/signoff/bsna_slice/parasitics/FF.spef
     build/signoff/bsna_slice/parasitics/SS.spef
     build/signoff/bsna_slice/parasitics/TT.spef
     build/signoff/bsna_top/layout/final.v
     build/signoff/bsna_top/parasitics/FF.spef
     build/signoff/bsna_top/parasitics/SS.spef
     build/signoff/bsna_top/parasitics/TT.spef
     build/signoff/bsna_xbar/layout/final.v
     build/signoff/bsna_xbar/parasitics/FF.spef
     build/signoff/bsna_xbar/parasitics/SS.spef
     build/signoff/bsna_xbar/parasitics/TT.spef
     flow/top/bsna_top.sdc
