=====================================================================
stage_4: make signoff of the delivered flow from a clean clone
=====================================================================

Run stage_4 is the first whole ``make -j2 signoff THREADS=7`` of the flow
with the slice's and the top's new clock trees (commits a1b9990 and
a485ef4), the top's hand-off views with ``ring_clk`` (commit 4dc17b0), and
static IR at 3 mW per SRAM (commit b6e805a). It was started in a fresh
clone of commit c092356 with build/ linked to an empty folder, and resumed
in the same clone and build after a commit that renewed one recorded
figure, as below. The same make was then run once more in a fresh clone of
commit 5fccdab on a copy of that build, which judged every layout step up
to date and ran every sign-off, check and the hand-off at that one commit
(section 5).

1. Course of the build
======================

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - Time (UTC)
     - Step
   * - 12-28 20:49
     - ``make -j2 signoff THREADS=7`` started in the fresh clone of
       c092356
   * - 12-28 22:51, 23:14
     - crossbar and slice routed through their ECOs (6_final.odb)
   * - 12-28 23:27
     - crossbar SIGNOFF PASS, 28 checks; slice SIGNOFF FAIL on its
       record check alone (power_mw 32.788 against the recorded 20.856,
       since power.macro_mw adds 1.5 mW to each of its eight SRAMs), 28
       checks passed; the make stopped with status 2, as it does when a
       partition fails
   * - 12-29 02:20
     - ``signoff run signoff/bsna_slice.toml --only power --record`` on
       that build (its own --out) wrote power_mw 32.7883 to
       runs/signoff.csv: commit 9cd1ac4
   * - 12-29 02:25
     - the clone checked out at 9cd1ac4 and ``make -j2 signoff
       THREADS=7`` started again on the same build: no layout step of the
       slice or the crossbar ran again (their stamps follow the inputs'
       content), and both were signed off again
   * - 12-29 02:37
     - crossbar SIGNOFF PASS, 28 checks; slice SIGNOFF PASS, 29 checks
   * - 12-29 03:07
     - the clone checked out at dcc897c while the top's tree was built:
       the commits after 9cd1ac4 change only the hand-off's arc check
       (mk/handoff.mk, flow/checks, tests/cases) and documents, none of
       them an input of a layout step, so that the steps after the top's
       layout, the hand-off included, ran at dcc897c
   * - 12-29 02:46 to 05:26
     - the partitions' views (02:46) and the top on them: synthesis, its
       layout through detailed routing (03:49), the clock ECO and the
       ECO's design, timing and slew rounds, and the GDS
   * - 12-29 05:26 to 06:29
     - the top's whole sign-off: 29 checks passed, levels, DRC (63
       minutes) and LVS included, and the record check failed on four
       figures, so SIGNOFF FAIL
   * - 12-29 06:29 to 07:00
     - the project's checks, each recorded as a step: four-state,
       scan-sim, sram-power, proofs, flat-timing, clock-report and
       level-report
   * - 12-29 07:00 to 07:02
     - the hand-off, then ``make`` ended with status 2, naming the failed steps signoff-top and clock-report
   * - 12-29 06:24 to 06:37
     - beside the top's sign-off and the checks, in a second clone of dcc897c on the same build,
       ``signoff run --record --only`` with folders of their own renewed
       the top's figures of the checks bench, design, size, slack, power,
       routing and placement, and the slice's of slack: commit 5fccdab
   * - 12-29 06:38 to 07:49
     - the top's whole sign-off at commit 5fccdab, on the same build, into
       a folder of its own: SIGNOFF PASS, 30 checks passed (DRC 70 minutes), record 18 of 18

2. Results
==========

.. list-table::
   :header-rows: 1
   :widths: 14 30 56

   * - Level
     - Verdict
     - Figures
   * - ``bsna_slice``
     - SIGNOFF PASS, 29 checks; ``--release`` PASS, 29 checks
     - setup +3.22 ps at SS, hold +1.67 ps at FF, drop 0.35% / 0.39%
       (VDD / VSS), 32.79 mW of which 25.03 mW in the SRAMs (1.5 mW added
       to each), 53.6% utilization, 19,613 cells synthesized (18,145
       logic cells, 22,515 placed), sign-off's clock skew 35.9 ps
   * - ``bsna_xbar``
     - SIGNOFF PASS, 28 checks; ``--release`` PASS, 28 checks
     - setup +105.1 ps, hold +8.05 ps, drop 0.40% / 0.45%, 18.66 mW,
       49.9% utilization, 18,162 cells synthesized (15,280 logic cells,
       23,268 placed)
   * - ``bsna_top``
     - in ``make signoff`` at 5fccdab (section 5): SIGNOFF PASS, 30
       checks; ``--release`` PASS, 30 checks (the first make's run
       failed its record alone, as below)
     - setup +13.8 ps, hold +6.6 ps, drop 1.37% / 1.43% at the bumps,
       165.9 mW (each slice at 32.79 mW, the crossbar at 18.66 mW), 51.5%
       utilization, 11,121 cells synthesized (10,878 logic cells, 20,692
       placed); global route 0 overflow, 8.27% usage; worst slew 309.5 ps
       at FF (at most 320)

The record check of the top's run in ``make signoff`` gave:

.. code-block:: text

   FAIL  record       14 of 18 items passed, 0 s
           fail cell_area_um2: 3298, recorded as 3382.8 (within 67.7)
           fail power_mw: 165.93, recorded as 118.96 (within 2.38)
           fail setup_slack_ns: 0.013844, recorded as 0.037518 (within 0.0178)
           fail wire_length_um: 4.2409e+05, recorded as 4.9661e+05 (within 9.93e+03)

The power follows from item 2 of the change: each slice counts at its own
run's 32.79 mW, 11.93 mW more than in stage_3 for each of the four. The
setup slack, cell area and wire length follow from the new trees of the
slice and the top. The top's flow read setup +15.9 ps and hold +6.3 ps
after its ECO's timing round. The slice's and the crossbar's databases
are the same as in run tree_1: their sign-off figures are equal to
tree_1's, and the crossbar's to stage_3's.

In all levels 98,738 logic cells and 134,020 cells are placed, in
sign-off's count.

The static IR drop counts each SRAM at its own power on the workload and
1.5 mW (``power.macro_mw``). ``make sram-power`` gave:

.. code-block:: text

   worst 1.688 mW of 3.0 mW; 0 of 8 over the limit
   least IR count 3.064 mW against 3.0 mW; 0 of 8 under it

The slice's drop stays at 0.35% / 0.39% (tree_1: 0.39% at 20.79 mW): its
worst points are clock buffers among the logic (VDD at
``clkbuf_3_0_0_clk_regs``, VSS at ``clkbuf_1_1_0_clk``), not the SRAMs.
The top's worst points are over ``u_slice3`` (VDD) and ``u_xbar`` (VSS).

3. The project's checks
=======================

``make scan-sim`` passed (61 chains and 17,601 flops at the top, lengths
234 to 336; the slice's 10 chains and the crossbar's 8; the cut copy of
the slice found broken). ``make four-state`` passed. ``make proofs``
passed, each broken copy failing. ``make level-report`` passed:

.. code-block:: text

   pass      8.6 %      (at most 28)  SLVT share of slice (1928 of 22515 cells)
   pass     18.1 %      (at most 28)  SLVT share of xbar (4203 of 23268 cells)
   pass      3.1 %      (at most 28)  SLVT share of top (646 of 20692 cells)
   pass     53.6 %      (at most 54)  utilization of slice (core 10039 um2)
   pass     49.9 %      (at most 50)  utilization of xbar (core 6411 um2)
   pass     11.7 um     (at most 12)  channel u_slice0 to u_slice1
   pass      9.1 um     (at most 12)  channel u_slice1 to u_xbar
   pass     10.0 cycles (at most 12)  latency, reference start word to first aligned word

(the channels u_slice1 to u_slice2 and u_slice2 to u_slice3 read 11.7 um,
u_slice2 to u_xbar 9.1 um). The top's utilization, for information, is
51.5% of 99,524 um2.
``make flat-timing`` passed:

.. code-block:: text

   section           func SS setup     func SS hold    func FF hold
   top                        13.8             29.4             6.6
   u_slice0                    4.8             28.0             8.0
   u_slice1                    4.7             30.1             8.0
   u_slice2                    4.7             30.2             8.0
   u_slice3                    4.7             29.3             8.0
   u_xbar                    275.5             29.3             8.1
   u_slice1 in               260.7            113.9            28.4
   u_slice3 in               120.2             69.9            24.8
   u_xbar out                159.1             56.5            34.1

Hold inside each slice reads +8.0 ps at FF flat, against +1.7 ps in the
slice's own sign-off: here flat timing reads better than the slice alone,
where in stage_3 it read 4 to 6 ps worse. The reason was not looked into.

``make clock-report`` failed on the skew shares, with the same figures as
tree_1's report on the flow's databases:

.. code-block:: text

   group        pins  clock pin  late max     min    mean  early min  late max  early min  late spread
   u_slice0     2775      240.1     477.8   441.2   458.2      423.8     501.7      402.6         36.6
   u_slice1     2775      246.0     482.0   445.3   461.6      425.2     506.0      403.9         36.6
   u_xbar       2337      280.7     474.5   454.9   463.5      435.2     498.2      413.5         19.5
   top          3994          -     467.9   437.3   453.0      417.1     491.3      396.2         30.7

   pass    506.0 ps  (at most 590)  insertion, derated, worst pin
   FAIL     36.6 ps  (at most 20)  late spread inside u_slice0, nominal
   pass     19.5 ps  (at most 20)  late spread inside u_xbar, nominal
   FAIL     30.7 ps  (at most 20)  late spread among the top's own registers, nominal
   FAIL     10.5 ps  (at most 10)  late means of the slices, the crossbar and the top, latest less earliest, nominal
   pass      5.3 ps  (at most 14)  skew between partition clock pins, with their mean insertion, nominal
   FAIL    109.8 ps  (at most 100)  skew across the clk domain, derated
   pass     43.5 ps  (at most 60)  clock-pin slew at TT, worst pin

(u_slice2 and u_slice3 read as u_slice1 and u_slice0 within 0.5 ps, and
each slice's late spread fails as u_slice0's.) The pending rows
``clock_insertion`` and ``slice_clock_skew`` give these figures; the
crossbar's late spread passes, so its row was taken out.

4. Hand-off
===========

``make handoff`` wrote 47 files in build/handoff, with a MANIFEST that
names commit dcc897c and gives each step's result (signoff-top fail,
scan-sim, four-state, flat-timing pass, clock-report fail, level-report,
sram-power and proofs pass). Its arc check first failed on each of its
three bad cases, as it must, and passed on the two-flop case with its
list of unread inputs. On the level views it read:

.. code-block:: text

   unread-inputs: 0 of 791 ports of bsna_slice are inputs that nothing reads
   unread-inputs: 0 of 2167 ports of bsna_xbar are inputs that nothing reads
   unread-inputs: 416 of 3432 ports of bsna_top are inputs that nothing reads
   view-arcs: bsna_slice_slow.lib: 788 ports of bsna_slice, each with an arc to clk; every clock is a clock pin; supply pins left out: VDD VSS; inputs that nothing reads left out: 0
   view-arcs: bsna_xbar_slow.lib: 2164 ports of bsna_xbar, each with an arc to clk; every clock is a clock pin; supply pins left out: VDD VSS; inputs that nothing reads left out: 0
   view-arcs: bsna_top_slow.lib: 3012 ports of bsna_top, each with an arc to clk or ring_clk; every clock is a clock pin; supply pins left out: VDD VSS; inputs that nothing reads left out: 416

The fast and typical views of each level read the same. The top's 416
unread inputs are the bits of ``rx_bsn`` above TAG_WIDTH.

5. make signoff at one commit
=============================

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - Time (UTC)
     - Step
   * - 12-29 15:07
     - ``make -j2 signoff THREADS=7`` in a fresh clone of 5fccdab, with
       build/ linked to a copy of the build above and an empty HOME. No
       step of synthesis or layout ran: each stamp follows its inputs'
       content, and those are the same at 5fccdab.
   * - 15:07 to 15:22
     - crossbar SIGNOFF PASS, 28 checks; slice SIGNOFF PASS, 29 checks
       (DRC 14 minutes each)
   * - 15:22 to 16:35
     - the partitions' views, up to date, then the top's whole sign-off: SIGNOFF PASS, 30 checks (DRC 73
       minutes), record 18 of 18
   * - 16:35 to 17:06
     - four-state, scan-sim, sram-power, proofs and flat-timing pass;
       clock-report fails; level-report passes
   * - 17:06 to 17:08
     - the hand-off (47 files, MANIFEST at commit 5fccdab); the make ended
       with status 2 and ``signoff: failed: clock-report``

Every figure of section 2 and 3 came out the same: the reports of flat
timing, the clock report, the level report and the SRAM power are
byte-identical to the first make's, and so is every file of the hand-off
but the SPEF files, whose only difference is the date in their header.
The MANIFEST gives each level's sign-off as PASS and each step as pass,
clock-report aside.

Beside it, in a second clone of 5fccdab on the first make's build,
``signoff run signoff/bsna_top.toml --release`` into a folder of its own
(15:28 to 16:41) gave SIGNOFF PASS with 30 checks, the same figures and
record 18 of 18.

6. Flow timing against sign-off
===============================

``make eco-agreement AGREE_MODE=func`` (spef_first, the ECO's order) on
the final databases, in that second clone, gave the worst paths:

.. code-block:: text

   level    setup SS   hold FF   sign-off setup / hold
   slice       +3.2      +1.6    +3.22 / +1.67
   xbar      +105.1      +8.1    +105.1 / +8.05
   top        +13.8     +10.0    +13.8 / +6.63

The flow agrees with sign-off within 0.1 ps on the slice and the
crossbar. At the top it reads hold 3.4 ps better than sign-off, the same
difference as on stage_2 (run record eco_01, section 5).

7. Not run or not met
=====================

- The clock report misses the late spreads of the slices and the top's
  registers, the late means and the domain skew, so ``make signoff``
  failed at its end on that step alone, as the pending rows say.
- The layout was not made from one commit in one run: the first make
  started at c092356 and went on at 9cd1ac4 and dcc897c in the same clone
  and build. The make at 5fccdab rebuilt no layout step, since their
  inputs were the same; a make from an empty build/ at 5fccdab was not
  run.
