==========================================================
release_2: make signoff from a clean clone of one commit
==========================================================

``make -j2 signoff THREADS=7`` was run once in a fresh clone of commit
ce59465, with build/ linked to an empty folder. It built the slice and the
crossbar side by side and signed each off whole, built the top on their
views and signed it off, and ran the project's own checks. The commit adds
a third round to the top's ECO (slew and capacitance after the setup and
hold round) and takes the row ``bsna_top:electrical`` out of the pending
list; nothing else changed from the commits of release_1 that reaches a
build step.

1. Course of the build
======================

.. list-table::
   :header-rows: 1
   :widths: 16 84

   * - Time (UTC)
     - Step
   * - 20:27
     - ``make -j2 signoff THREADS=7`` started in the clean clone
   * - 21:41, 21:47
     - crossbar and slice signed off: SIGNOFF PASS on both
   * - 21:48 to 22:17
     - top synthesis to detailed routing on the partitions' new views
   * - 22:24 to 23:05
     - the top's ECO in three rounds: 58 slew buffers, then 9 cells sized
       and 52 hold cells, then 2 slew buffers; the ECO's own extraction
       read setup 16.4 to 21.6 ps and hold 7.4 ps over the last round
   * - 23:10 to 23:43
     - top signed off: SIGNOFF PASS, 30 checks
   * - 23:43 to 00:08
     - scan-sim, four-state, proofs, sram-power, flat-timing and
       level-report passed; clock-report failed on the skew shares, which
       stopped ``make`` with status 2 before the hand-off
   * - 00:08 to 00:09
     - ``make handoff THREADS=7`` run by hand in the same clone: 47 files
       and their MANIFEST, which names commit ce59465 with no uncommitted
       change
   * - 21:55 to 01:38
     - ``signoff run --record`` and then ``signoff run --release`` on each
       level, each in its own output folder (slice and crossbar beside the
       top's build, the top's after the hand-off): SIGNOFF PASS in all six

The whole of ``make signoff`` took 3 h 41 min. The slice and crossbar
databases and sign-off figures are the same as release_1's, bit for bit
except the run times: their inputs did not change.

Before it, the third round was tried on the release_1 top in the release_1
clone (ECO at 3 threads, then ``signoff run`` at 4 threads into its own
folder): the same 2 buffers, and SIGNOFF PASS with 30 checks. The clean
run repeated those figures.

2. Results
==========

The whole sign-off runs of ``make signoff`` gave the verdicts below.

.. list-table::
   :header-rows: 1
   :widths: 14 30 56

   * - Level
     - Verdict
     - Figures
   * - ``bsna_slice``
     - SIGNOFF PASS, 29 checks
     - setup +3.55 ps at SS, hold +5.22 ps at FF, drop 0.35% / 0.32%,
       20.86 mW, 53.7% utilization, 19,613 cells synthesized
   * - ``bsna_xbar``
     - SIGNOFF PASS, 28 checks
     - setup +105.1 ps, hold +8.05 ps, drop 0.40% / 0.45%, 18.66 mW,
       49.9% utilization, 18,162 cells synthesized
   * - ``bsna_top``
     - SIGNOFF PASS, 30 checks
     - setup +20.5 ps, hold +5.5 ps, drop 1.25% / 1.43% at the bumps,
       116.9 mW, worst slew 275.4 ps at SS (``u_slice0/scan_in[9]``)
       against 320, DRC, LVS and levels pass, record within 2% of the
       release_1 figures

The top's slew pin of release_1 (``place3984/A``, 321.2 ps) was read at
the same 321.2 ps by the ECO's own extraction after its second round, so
the third round saw and buffered it.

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
     - PASS, worst 1.688 mW of 3.0 mW for the slice's 8 SRAMs
   * - ``make flat-timing``
     - PASS: worst setup +1.2 ps at SS into ``u_slice3``
       (``u_pacer.rd_bsn[30]``), +1.6 ps at the top (``rx_valid[4]``);
       worst hold +8.1 ps (crossbar, FF)
   * - ``make clock-report``
     - FAIL: insertion 520.7 ps and clock-pin slew 39.5 ps pass; the skew
       shares miss (61.6, 38.9, 36.7, 49.5 ps nominal, 152.6 ps across the
       domain derated)
   * - ``make level-report``
     - PASS: SLVT 8.5% (slice), 18.1% (crossbar) and 3.0% (top) of the
       cells, utilization 53.7% and 49.9%, channels 9.0 to 11.7 um,
       latency 9 cycles
   * - ``make handoff``
     - 47 files in build/handoff with their MANIFEST (commit ce59465)

After ``make signoff`` and the hand-off, each level was run again with
``signoff run --record`` and then with ``signoff run --release``, each into
its own output folder. The ``--record`` runs wrote runs/signoff.csv: the
slice's and crossbar's figures were unchanged, and the top's moved to this
build's (setup 0.020481 ns, hold 0.005544 ns).

.. list-table::
   :header-rows: 1
   :widths: 20 40 40

   * - Level
     - ``--record``
     - ``--release``
   * - ``bsna_slice``
     - SIGNOFF PASS, 28 checks (record not judged)
     - SIGNOFF PASS, 29 checks
   * - ``bsna_xbar``
     - SIGNOFF PASS, 27 checks (record not judged)
     - SIGNOFF PASS, 28 checks
   * - ``bsna_top``
     - SIGNOFF PASS, 29 checks (record not judged)
     - SIGNOFF PASS, 30 checks

Flat setup at SS against release_1: ``u_slice3 in`` from -0.8 to +1.2 ps
and the top's own from -0.6 to +1.6 ps. The top's only change is the third
ECO round, whose reroute of every signal net (the clock's too) moved these
paths by about 2 ps. That is the size of the margin: the flat figures pass
by less than one reroute's variation, and the cause of the gap between the
top's own sign-off and the flat run on these paths stands (section 4).

3. Not run or not met
=====================

- Clock skew: ``make clock-report`` fails on every skew share. These are the
  pending rows ``clock_insertion``, ``slice_clock_skew`` and
  ``xbar_clock_skew``.
- ``make signoff`` stopped with status 2 at the clock report, so its last
  step, the hand-off, was run by hand in the same clone.
- The ``--record`` and ``--release`` runs came after ``make signoff`` and
  the hand-off, as section 2's last table gives.

4. Flat margin at the top's inputs
==================================

The top's input budgets count from the mean clock arrival of the
registers (sign-off's SDC helper ``at_mean_arrival``, which names a
register's clock pin near the mean as the reference pin). The top's own sign-off sees only the top's
registers: in release_1 its reference pin,
``u_read_delay.g_bsn[1].stage_bsn[45]``, arrived at 441.3 ps at SS. Flat
timing sees the partitions' registers too, and its reference pin, in
``u_slice0``, arrived at 475.1 ps. The ``rx_valid[4]`` path read +33.2 ps
in the top's sign-off of release_1 and -0.6 ps flat, 33.8 ps apart, the
same as the two reference pins. In the clock report of this build the
top's own registers have a nominal mean of 416.5 ps, the slices' 448.3 to
462.5 ps and the crossbar's 485.0 ps: the top's registers are clocked
early against the domain, which is part of the clock-skew item.

5. Flat timing excerpt
======================

Worst flat slack of each instance, boundary and the top's own paths in
each mode and corner, from ``build/checks/flat_timing.rpt`` of this build
(the full paths are in the hand-off's ``flat_timing`` folder):

.. code-block:: text

   Worst flat slack (ps) by section, mode, corner and check

   section           func SS setup     func SS hold    func TT setup     func TT hold    func FF setup     func FF hold   shift SS setup    shift SS hold   shift TT setup    shift TT hold   shift FF setup    shift FF hold
   top                         1.6             25.5            123.6             15.0            187.7              8.4            689.7             30.1            753.9             17.3            790.5             10.2
   u_slice0                    5.6             31.2            225.9             17.6            330.5              9.8           9116.6             34.5           9336.9             18.5           9441.5             10.5
   u_slice1                    5.6             31.2            225.9             17.6            330.5              9.8           9116.6             34.5           9336.9             18.5           9441.5             10.5
   u_slice2                    5.6             31.2            225.9             17.6            330.5              9.8           9116.6             34.5           9336.9             18.5           9441.5             10.5
   u_slice3                    5.6             31.2            225.9             17.6            330.5              9.8           9116.6             34.5           9336.9             18.5           9441.5             10.5
   u_xbar                    275.2             29.3            423.2             14.7            503.2              8.1           9480.5             29.3           9606.0             14.7           9677.7              8.1
   u_slice0 in               319.8             78.1            483.4             41.1            538.8             16.9           5586.2             78.1           5696.4             41.1           5751.7             16.9
   u_slice0 out              333.0            183.1            465.9            128.7            539.3             93.1           5621.5            183.1           5711.0            128.7           5763.6             93.1
   u_slice1 in               265.1             78.3            372.5             37.3            441.9             13.8           5478.3             78.3           5585.5             37.3           5654.8             13.8
   u_slice1 out              217.6            119.0            356.3             75.3            423.5             49.7           5456.1            119.0           5565.4             75.3           5632.6             49.7
   u_slice2 in                88.7             88.7            283.7             45.5            396.0             19.8           5436.4             88.7           5562.7             45.5           5638.8             19.8
   u_slice2 out              108.6             89.7            280.2             47.9            366.0             25.3           5346.7             89.7           5489.2             47.9           5577.4             25.3
   u_slice3 in                 1.2             90.6            186.1             47.0            278.9             21.2           5253.0             90.6           5399.1             47.0           5491.8             21.2
   u_slice3 out               32.1            153.0            187.6             96.9            271.3             63.9           5259.5            153.0           5396.7             96.9           5480.4             63.9
   u_xbar in                 244.2             89.7            375.2             47.9            439.3             25.3           5478.2             89.7           5588.1             47.9           5652.2             25.3
   u_xbar out                 90.9            109.3            244.5             78.0            339.6             59.9           5299.7            109.3           5453.5             78.0           5548.7             59.9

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

6. Clock report excerpt
=======================

From ``build/checks/clock_report.rpt`` of this build:

.. code-block:: text

   Clock insertion from the clk port at SS, func mode (ps)

   group        pins  clock pin  nominal max     min    mean  derated max     min    mean    skew
   u_slice0     2775      240.9        484.2   423.3   462.2        508.4   402.2   485.3    60.9
   u_slice1     2775      240.4        484.6   422.9   462.5        508.8   401.8   485.7    61.6
   u_slice2     2775      227.9        471.0   410.4   449.0        494.6   389.9   471.5    60.6
   u_slice3     2775      227.1        470.3   409.6   448.3        493.8   389.1   470.7    60.7
   u_xbar       2337      300.6        495.9   457.1   485.0        520.7   434.2   509.2    38.9
   top          3587          -        436.9   387.5   416.5        458.8   368.1   437.3    49.5

   The clock pin column is the nominal arrival at the first cell behind the
   partition's clk pin. Skew is the latest late arrival less the earliest early one.

   Targets
     pass    520.7 ps  (at most 590)  insertion, derated, worst pin
     FAIL     60.9 ps  (at most 20)  skew inside u_slice0, nominal
     FAIL     61.6 ps  (at most 20)  skew inside u_slice1, nominal
     FAIL     60.6 ps  (at most 20)  skew inside u_slice2, nominal
     FAIL     60.7 ps  (at most 20)  skew inside u_slice3, nominal
     FAIL     38.9 ps  (at most 20)  skew inside u_xbar, nominal
     FAIL     36.7 ps  (at most 14)  skew between partition clock pins, with their mean insertion, nominal
     FAIL     49.5 ps  (at most 14)  skew between the top's own registers, nominal
     FAIL    152.6 ps  (at most 100)  skew across the clk domain, derated
     pass     39.5 ps  (at most 60)  clock-pin slew at TT, worst pin

   Latest pin, derated: u_xbar/select_q[0][12]$_SDFF_PN0_/CLK at 520.7 ps
   Slowest clock pin at TT: u_slice0/rst_q$_DFF_P_/CLK at 39.5 ps
