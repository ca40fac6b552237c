=====================================================================
stage_2: the eastern slices' scan ports, built from a clean clone
=====================================================================

Flat timing of stage_1 (run record slice_stage) missed func setup at SS by
19.3 ps from ``scan_in[37]`` on the west edge to a scan input of
``u_slice3``, some 560 um away, and every other section passed. This
record gives the change of the top's pin plan that answers it and the
build of commit 486deb3 by one ``make -j2 signoff THREADS=7`` in a fresh
clone with an empty build folder (run stage_2).

1. Change
=========

Commit 486deb3 moves the scan ports of the chains of ``u_slice2`` and
``u_slice3`` (bits 20 to 39, 40 ports) to the top's east edge, on M4 from
y = 20 to 76 um, south to north in bit order, under the slice row
(flow/floorplan/top.py). Those slices' scan pins lie on their south edges,
345 to 591 um from the west edge and 37 to 283 um from the east edge. The
other scan ports, ``scan_en`` and ``test_mode`` stay on the west edge. The
budgets are unchanged: in func mode the scan ports keep 100 ps, which
mainly keeps their wires timed. Specification, section 6.5, and the
integration notes' port table give the new edges.

Before the clean build, the top was placed with the change in the stage_1
clone (``make top-place THREADS=1``, on the same views), and the scan
ports' paths were read on both placed databases with ideal clocks (slack
at SS in func mode, placement parasitics; a scratch script on the flow's
report loader, not committed):

.. list-table::
   :header-rows: 1
   :widths: 16 16 17 17 17 17

   * - Chain
     - Slice
     - ``scan_in`` before (ps)
     - after
     - ``scan_out`` before (ps)
     - after
   * - 0, 9
     - ``u_slice0``
     - 572.1, 509.0
     - 572.5, 512.4
     - 534.3, 485.3
     - 535.1, 468.0
   * - 15, 19
     - ``u_slice1``
     - 370.4, 351.3
     - 410.7, 399.8
     - 336.7, 334.8
     - 348.0, 352.2
   * - 20, 25, 29
     - ``u_slice2``
     - 300.8, 267.8, 245.6
     - 386.9, 456.7, 484.8
     - 242.5, 177.4, 184.1
     - 363.4, 426.1, 464.9
   * - 30, 33, 37, 39
     - ``u_slice3``
     - 204.6, 180.0, 161.5, 149.4
     - 535.6, 566.2, 616.2, 630.4
     - 105.9, 72.5, 82.5, 84.5
     - 497.5, 483.9, 598.8, 612.0

The hold slack of the same inputs at FF fell with the shorter wires (for
``scan_in[37]`` from 439.2 to 146.8 ps) and stays far above zero.

2. Course of the build
======================

.. list-table::
   :header-rows: 1
   :widths: 18 82

   * - Time (UTC)
     - Step
   * - 13:49
     - ``make -j2 signoff THREADS=7`` started in a fresh clone of 486deb3,
       build/ linked to an empty folder
   * - 14:49 to 14:59
     - crossbar and slice to GDS and signed off: SIGNOFF PASS on both
       (28 and 29 checks)
   * - 15:00 to 15:34
     - top synthesis to detailed routing on the partitions' new views
   * - 15:41 to 16:30
     - the top's clock ECO (31 delay cells added and 1 taken out on 19
       drivers), its three ECO rounds (the last read setup 33.8 ps and
       hold 9.1 ps on its own extraction), the final report and the GDS
   * - 16:30 to 17:01
     - the top's whole sign-off: 29 checks passed, the record check
       failed, so ``make`` stopped with status 2 before the project's
       checks
   * - 17:13 to 17:57
     - ``signoff run --record`` on the top into a folder of its own, and
       beside it the project's checks by hand in the same clone (``make -k
       scan-sim four-state checks sram-power proofs CHECKS_FROM=signoff``),
       then ``make scan-sim`` again with the clock gate models (section 4)
   * - 17:57 to 18:25
     - ``signoff run --release`` on the top (section 5)
   * - 18:25 to 18:26
     - ``make handoff THREADS=7``

The record check compares each figure with runs/signoff.csv, which held
stage_1's: setup read 0.037518 ns against 0.012447 (within 0.0178) and the
wire length 496,610 um against 460,550 (within 9,210). Both moved with the
new build of the top, so the record had to be written again.

The slice's and crossbar's netlists are byte-identical to release_2's
(6_final.v), and their sign-off figures are the same except the run
times; their GDS and SPEF files differ in content that was not compared.

3. Results
==========

.. list-table::
   :header-rows: 1
   :widths: 14 30 56

   * - Level
     - Verdict
     - Figures
   * - ``bsna_slice``
     - SIGNOFF PASS, 29 checks
     - setup +3.55 ps at SS, hold +5.22 ps at FF, drop 0.35% / 0.32%,
       20.85 mW, 53.7% utilization, 19,613 cells synthesized
   * - ``bsna_xbar``
     - SIGNOFF PASS, 28 checks
     - setup +105.1 ps, hold +8.05 ps, drop 0.40% / 0.45%, 18.66 mW,
       49.9% utilization, 18,162 cells synthesized
   * - ``bsna_top``
     - 29 checks passed, record failed (see above)
     - setup +37.5 ps, hold +9.1 ps, drop 1.43% at the bumps (worse
       rail), 119.0 mW, 51.6% utilization, 11,121 cells synthesized;
       global route 0 overflow, 9.72% of M2 to M7

Flat timing (``make flat-timing``) now passes in every mode and corner:

.. code-block:: text

   section           func SS setup     func SS hold    func FF hold
   top                        30.7             18.5             9.1
   u_slice0                    5.2             31.2             9.5
   u_slice2                    6.1             31.2            10.0
   u_slice3                    5.3             31.2             9.6
   u_xbar                    274.7             29.3             8.1
   u_slice1 in                79.0            119.1            36.2
   u_slice2 in               133.2             94.7            29.6
   u_slice3 in                66.5             67.6            26.0
   u_slice3 out              320.2             53.0            39.1

   Whole design
     func SS: setup 5.2 ps, hold 18.5 ps
     func FF: setup 206.8 ps, hold 8.1 ps
     shift SS: setup 685.9 ps, hold 29.3 ps
     shift FF: setup 785.2 ps, hold 8.1 ps

``u_slice3 in`` went from -19.3 to +66.5 ps; its worst path is now
``u_slice_stage3.slice_rd_flush`` into the slice, no scan path. ``u_slice1
in`` fell from +203.9 to +79.0 ps, on ``rd_bsn[11]`` from its slice stage,
with the top's new placement and routing; ``u_slice2 in`` rose from +70.0
to +133.2 ps. The worst flat setup, +5.2 ps, lies inside ``u_slice0`` as
in the slice's own sign-off (+3.55 ps).

The clock report (``make clock-report``) still fails on the skew shares:
insertion 529.8 ps derated (pass, at most 590), partition clock pins 9.2
ps (pass, 14), clock-pin slew 39.5 ps (pass, 60); inside the slices 60.7
to 61.4 ps and the crossbar 37.3 ps against 20, the top's registers 51.6
ps against 14, and 118.8 ps across the domain derated against 100 (108.3
ps estimated with every group at the partitions' mean).

4. The project's other checks
=============================

Run by hand in the same clone after the top's sign-off, with ``make -k``
so that every check ran, on sign-off's netlists and parasitics
(``CHECKS_FROM=signoff``):

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - Check
     - Result
   * - ``make scan-sim``
     - first FAIL: the top's netlist has two ``ICGx2_ASAP7_75t_L`` clock
       gates in ``u_pacer`` (sized by the top's clock balance), and the
       simulation had models of ICGx1, ICGx3 and ICGx5 only, so the top's
       compile stopped on an unknown module. With models of ICGx2 and ICGx4
       (commit e1702ba, copied into the clone) it passes: 61 chains, 17,601
       flops, lengths 234 to 336; the slice's 10 and the crossbar's 8 chains
       pass, and the cut copy of the slice is found broken
   * - ``make four-state``
     - PASS
   * - ``make flat-timing``
     - PASS (section 3)
   * - ``make clock-report``
     - FAIL on the skew shares (section 3)
   * - ``make level-report``
     - PASS: SLVT 8.5% (slice), 18.1% (crossbar) and 3.4% (top) of the
       cells, channels 9.1 to 11.7 um, latency 10 cycles
   * - ``make sram-power``
     - PASS: worst 1.688 mW of 3.0 mW
   * - ``make proofs``
     - PASS: counter_saturation, sram_enable_pins and read_enable_reset
       prove, and each broken copy fails

The routed top's picture (doc/images/top_route.png) and its congestion map
after the tree (doc/images/top_congestion.png) come from this build, made
with the flow's image script (flow/top/images.tcl) on 6_final.odb and
4_cts.odb.

5. Record and release runs
==========================

``signoff run signoff/bsna_top.toml --record`` on the same database, into a
folder of its own, gave SIGNOFF PASS with 29 checks (record not judged)
and wrote the top's figures to runs/signoff.csv: setup 0.037518 ns, hold
0.009118 ns, 118.96 mW, 496,611 um of wire, 3,382.85 um2 of cells. The
slice's and crossbar's rows were unchanged, since their figures were.

``signoff run --release`` passed on the slice (29 checks) and the crossbar
(28 checks), each into a folder of its own, while the top was built and signed off.
After the ``--record`` run, the make run's folder was kept aside and
``signoff run signoff/bsna_top.toml --release`` ran into the top's default
folder: SIGNOFF PASS with 30 checks, the record check included, setup
+37.5 ps and hold +9.1 ps as before.

``make handoff THREADS=7`` then wrote 47 files and their MANIFEST into
build/handoff. The MANIFEST names commit 486deb3 "with uncommitted
changes": the clone then held the two clock gate models and mk/scan.mk of
commit e1702ba and the runs/signoff.csv that the ``--record`` run wrote.
None of them is an input of a layout step.

6. Not run or not met
=====================

- ``make signoff`` stopped with status 2 at the top's record check. The
  project's checks, the ``--record`` and ``--release`` runs and the
  hand-off were run by hand in the same clone, in that order, as sections
  4 and 5 give; ``make signoff`` was not run again end to end.
- The clock report fails on every skew share: the pending rows
  ``clock_insertion``, ``slice_clock_skew`` and ``xbar_clock_skew``.
- The scan simulation passed only with the models of commit e1702ba;
  no clean build of that commit was made. Commits after 486deb3 change no
  input of a layout step except mk/xbar.mk and flow/xbar/eco.tcl, whose
  new crossbar clock ECO is off (run record clock_skew, section 4); that
  was not rebuilt from a clean checkout.
- The GDS and SPEF files of the slice and the crossbar differ from
  release_2's in content that was not compared; their netlists and
  sign-off figures are equal.
- The placement reading of section 1 used a scratch script that is not in
  the repository; the flat run of section 3 is the check that counts.
