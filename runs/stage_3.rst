=====================================================================
stage_3: make signoff end to end from a clean clone
=====================================================================

Commit b6bd970 makes ``make signoff`` run every step from the top's whole
sign-off on, even after one has failed, then write the hand-off with each
step's result in its MANIFEST, and fail at the end naming each failed step.
Up to stage_2 it stopped at the first failed step, and the steps after it
were run by hand. The commit changes no input of a layout step, and the
commits between stage_2's 486deb3 and it add the clock gate models of the
scan simulation and the crossbar's clock ECO option, which is off. This
record gives one ``make -j2 signoff THREADS=7`` in a fresh clone of
b6bd970 with build/ linked to an empty folder (run stage_3).

1. Course of the build
======================

.. list-table::
   :header-rows: 1
   :widths: 18 82

   * - Time (UTC)
     - Step
   * - 19:29
     - ``make -j2 signoff THREADS=7`` started in the clean clone
   * - 20:55, 21:01
     - crossbar and slice signed off: SIGNOFF PASS, 28 and 29 checks
   * - 21:01 to 21:46
     - top synthesis to detailed routing and filling on the partitions'
       views
   * - 21:46 to 22:46
     - the top's clock ECO, its three ECO rounds and the GDS
   * - 22:46 to 23:23
     - the top's whole sign-off: SIGNOFF PASS, 30 checks, the record
       check included
   * - 23:23 to 23:52
     - the project's checks, each recorded as a step: scan-sim,
       four-state, sram-power and proofs side by side with flat-timing,
       clock-report and level-report in turn
   * - 23:52 to 23:54
     - the hand-off (47 files and their MANIFEST), then ``make`` failed
       with status 2 on ``signoff: failed: clock-report``

Both partitions and the top repeat stage_2: the netlists (1_2_yosys.v and
6_final.v) of the slice and the crossbar are byte-identical to stage_2's,
their sign-off figures are equal except the run times, the top's ECO
logs read the same slack in every round, and the top's final database
(6_final.odb) and sign-off netlist are byte-identical to stage_2's. The GDS and SPEF files of the
slice and the crossbar differ from stage_2's only in their date stamps
(756 and 570 bytes of GDS files of equal length, and the SPEF's ``*DATE``
line). The crossbar's 5_1_grt.odb differs in 551 bytes, in the order of
some lists, which was not followed further.

The whole make took 4 h 25 min, against 3 h 12 min to the top's verdict
in stage_2, since testbench builds, a mutant run of the top and CI ran on
the same machine beside it. ``signoff run --release`` on the slice and the
crossbar, each into a folder of its own beside the checks, gave SIGNOFF
PASS with 29 and 28 checks. The top's ``--release`` run was not repeated;
stage_2's passed on the same database.

2. Results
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
       20.85 mW, 53.7% utilization, 19,613 cells synthesized (18,145
       logic cells, 22,577 placed)
   * - ``bsna_xbar``
     - SIGNOFF PASS, 28 checks
     - setup +105.1 ps, hold +8.05 ps, drop 0.40% / 0.45%, 18.66 mW,
       49.9% utilization, 18,162 cells synthesized (15,280 logic cells,
       23,268 placed)
   * - ``bsna_top``
     - SIGNOFF PASS, 30 checks
     - setup +37.5 ps, hold +9.1 ps, drop 1.43% at the bumps (worse
       rail), 119.0 mW, 51.6% utilization, 11,121 cells synthesized
       (10,878 logic cells, 21,158 placed); global route 0 overflow,
       9.72% of M2 to M7

In all levels 98,738 logic cells and 134,734 cells are placed, in
sign-off's count. The top's record check passed against runs/signoff.csv
as stage_2's ``--record`` run wrote it, so the build repeats.

The hand-off's MANIFEST names commit b6bd970 with no uncommitted change
and gives the steps:

.. code-block:: text

   # make signoff step signoff-top: pass
   # make signoff step scan-sim: pass
   # make signoff step four-state: pass
   # make signoff step flat-timing: pass
   # make signoff step clock-report: fail
   # make signoff step level-report: pass
   # make signoff step sram-power: pass
   # make signoff step proofs: pass

3. The project's checks
=======================

``make scan-sim`` passed (61 chains and 17,601 flops at the top, lengths
234 to 336; the slice's 10 chains and the crossbar's 8; the cut copy of the
slice found broken). ``make four-state`` passed, with the cut reset found.
``make proofs`` passed, each broken copy failing. ``make sram-power``
passed (worst 1.688 mW of 3.0 mW). ``make level-report`` passed (SLVT
8.5%, 18.1% and 3.4% of the cells, utilization 53.7% and 49.9%, channels
9.1 to 11.7 um, latency 10 cycles). ``make flat-timing`` passed; its
report is the same as stage_2's line for line:

.. code-block:: text

   section           func SS setup     func SS hold    func FF hold
   top                        30.7             18.5             9.1
   u_slice0                    5.2             31.2             9.5
   u_xbar                    274.7             29.3             8.1
   u_slice1 in                79.0            119.1            36.2
   u_slice3 in                66.5             67.6            26.0
   u_xbar out                186.7             46.8            17.4

``make clock-report`` failed on the skew shares, with the same report as
stage_2's:

.. code-block:: text

   group        pins  clock pin  nominal max     min    mean  derated max     min    mean    skew
   u_slice0     2775      258.2        504.6   443.5   482.5        529.8   421.3   506.7    61.1
   u_slice3     2775      253.4        499.4   438.7   477.3        524.4   416.7   501.2    60.7
   u_xbar       2337      287.0        484.3   446.9   473.3        508.5   424.6   497.0    37.3
   top          3994          -        484.3   432.7   469.1        508.5   411.0   492.5    51.6

   pass    529.8 ps  (at most 590)  insertion, derated, worst pin
   FAIL     61.1 ps  (at most 20)  skew inside u_slice0, nominal
   FAIL     37.3 ps  (at most 20)  skew inside u_xbar, nominal
   pass      9.2 ps  (at most 14)  skew between partition clock pins, with their mean insertion, nominal
   FAIL     51.6 ps  (at most 14)  skew between the top's own registers, nominal
   FAIL    118.8 ps  (at most 100)  skew across the clk domain, derated
   pass     39.5 ps  (at most 60)  clock-pin slew at TT, worst pin

   Parts of the nominal skew, for information (not judged)
   group       late spread  early part  entry early part  mid mean
   u_slice0           43.6        17.4               8.6     472.3
   u_slice1           43.5        17.8               9.2     465.1
   u_slice2           43.4        18.0               9.6     466.8
   u_slice3           43.6        17.1               8.3     467.3
   u_xbar             19.5        17.8               8.2     464.2
   top                36.7        14.9                 -     460.1

The slices' skew is 60.7 to 61.4 ps against 20, of which the late arrivals
spread 43.4 to 43.6 ps. The pending rows ``clock_insertion``,
``slice_clock_skew`` and ``xbar_clock_skew`` give these figures.

4. Not run or not met
=====================

- The clock report fails on every skew share but the partition pins, so
  ``make signoff`` failed at its end, as the pending rows say.
- The top's whole sign-off ran with the testbench of commit b6bd970. In
  its mutant draw a stuck-at-1 on ``held_equal`` of lane 8 survived
  (control mutants 18 of 20, over the 70% bar). The testbench was then
  corrected (commit b9bb372) and ``signoff run signoff/bsna_top.toml
  --only design,bench,coverage,mutants`` on it caught that mutant (19 of
  20). No whole run of the top was made with the corrected testbench.
- The top's ``--release`` run was not repeated in this build.
- The layout picture was not made again, since the routed top's database
  is the same as stage_2's.
