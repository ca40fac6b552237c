====================================================
top_07: the top on the views of slice_12, with its ECO
====================================================

The top was built again from synthesis on views written from the routed
slice of slice_12 and the routed crossbar of xbar_06, one corner a
session, with ``make top-eco THREADS=4`` on the flow of commit a883ef8
(the grid's halo half a row short of the placement halo under the slice
row, and an ECO stage that reroutes every signal net along its guides).
The build ran in a work folder of its own (``BUILD=`` a second cache
folder, whose slice, crossbar and sign-off folders are the main ones),
which then took the place of build/top.

1. Tool lines
=============

.. code-block:: text

   [INFO FLW-9821] leaf_balance: clk 331 leaves (129 split from gates) from 355.7 to 495.0 ps, after 900 delay cells 486.2 to 529.6 ps
   [INFO FLW-9815] block_trunks: u_slice0 plain trunk 214.8 ps over 317 um, insertion 224.5 ps
   [INFO FLW-9815] block_trunks: u_slice1 plain trunk 131.0 ps over 162 um, insertion 224.5 ps
   [INFO FLW-9815] block_trunks: u_xbar plain trunk 106.9 ps over 85 um, insertion 179.6 ps
   [INFO FLW-9817] block_trunks: u_slice0 clock pin 335.1 ps (319.1 before derate), with insertion 559.5 against 557.0, 4 delay cells
   [INFO FLW-9817] block_trunks: u_xbar clock pin 376.9 ps (359.0 before derate), with insertion 556.5 against 557.0, 7 delay cells
   [WARNING FLW-9820] block_trunks: u_xbar trunk of 359.0 ps is over the planned 280 ps
   tree stage: worst slack max 10.71, min 8.26 (placement estimates)
   global route: 9.26% of M2 to M7, 0 overflow; worst slack max 10.50, min 0.86
   [INFO DRT-0199]   Number of violations = 0.   (46 minutes, 19.9 GB)

2. Sign-off of the routed database before the ECO
=================================================

``signoff run signoff/bsna_top.toml --only structure,ir,clocks,electrical,slack
--out build/signoff/top_preeco`` on the final stage made from the routed
database:

.. code-block:: text

   FAIL  structure    fail pending/*: nothing fails under the pending row bsna_top:structure: remove the row
                      note: unread inputs that are listed: 416
   OPEN  electrical   slew/func/SS: 11 pins over; worst place3878/A 0.4319 ns (at most 0.32)
   OPEN  slack        setup/func/SS: -0.028033 ns, u_slice2/cnt_ack to u_counter_cdc.u_answer_gate.u_icg/ENA; 1 endpoint
                      hold/func/FF: -0.008646 ns, u_counter_cdc.counter_answer[28]$_DFF_P_/QN to u_lane_inputs.lane_data[124]$_DFF_P_/SI; 8 endpoints
   OPEN  clocks       port_skew/func/SS/clk: 0.065348 ns (at most 0.04445), u_out_stage.out_data[503]$_SDFF_PN0_/CLK at 0.5562, mean 0.4909; 132 of 2858 port registers over
   FAIL  ir           drop/VDD 2.0814 % (at most 2.2), 14.6 mV at u_xbar (313.335, 38.964)
                      drop/VSS 2.0017 % (at most 2.2), 14 mV at u_xbar (313.335, 38.58)
                      fail pending/*: nothing fails under the pending row bsna_top:ir: remove the row

The [[allow]] entry for the 416 unread ``rx_bsn`` bits above TAG_WIDTH
holds, and the drop on VSS fell from 6.61% (top_06) to 2.00% with the
rail vias kept under the slice row: both pending rows were removed.

3. The ECO
==========

The ECO stage timed the routed database with the kit's extraction and
found far more hold misses than sign-off did on the same database (2,129
endpoints and -93 ps at the fast corner, against sign-off's 8 endpoints
and -8.6 ps). It repairs to its own figures, so it changed cells that
sign-off would not have asked for.

.. code-block:: text

   worst slack max 42.53, min -91.62 (kit extraction, before)
   [INFO RSZ-0046] Found 2129 endpoints with hold violations.
       final |      54 |       0 |  ... | -11.439 | -250.037 | u_slice1/lane_data[141]   (delay cells allowed)
       final |      54 |       4 |  ... |  10.004 |    0.000 | u_slice2/lane_data[5]
   [INFO FLW-9901] eco: 455 cells added or resized
   [INFO DRT-0199]   Number of violations = 4876. ... 606, 334, 26, 9, 9, 0
   [INFO FLW-9902] eco: setup 42.5 to 42.5 ps, hold -91.6 to 10.0 ps

Every signal net was routed again along its guides in 43 minutes (19.8 GB)
and ended with no violation; the DRT-1231 stop of top_06 did not come
back. The same stage was tried first on the database of the earlier top
(build variant, views partly rewritten, not kept): its incremental global
route stopped with GRT-0116 on local overflow, so ``global_route
-end_incremental`` now allows congestion, after which it routed clean in
42 minutes.

4. Whole sign-off after the ECO
===============================

``signoff run signoff/bsna_top.toml -j 12 --record`` (27 minutes, the DRC
deck 1,628 s of it):

.. code-block:: text

   OPEN  slack        27 of 30 items passed
         fail setup/func/SS: -0.071374 ns, u_pacer.rd_word[3]$_SDFFE_PP0P_/QN to u_slice3/rd_word[3]; 19 of 10705 endpoints miss, by 0.4877 ns in all
         fail hold/func/FF: -0.008802 ns, u_counter_cdc.counter_answer[28]$_DFF_P_/QN to u_lane_inputs.lane_data[124]$_DFF_P_/SI; 2 of 10698 endpoints miss
         fail hold/shift/FF: the same
   OPEN  electrical   slew/func/SS: 11 pins over; worst place3878/A 0.4318 ns (at most 0.32); 6 at TT, 18 at FF
   OPEN  clocks       port_skew/func/SS/clk: 0.065311 ns (at most 0.04445), u_out_stage.out_data[503]$_SDFF_PN0_/CLK at 0.5565, mean 0.4911; 120 of 2858 port registers over
   PASS  ir           drop/VDD 2.0814 % (at most 2.2), 14.6 mV at u_xbar (313.335, 38.964); drop/VSS 2.0017 %
   PASS  drc          3 of 3 items passed, 1628 s
   PASS  lvs, routing, grid, macros, crossings (11 of 11), structure, power (105.4 mW), mutants, bench, coverage, gatesim, equiv, rtl
   OPEN  levels       1 of 2 items passed (bsna_slice is OPEN)
   SIGNOFF OPEN bsna_top (not signed off): 25 passed; open: slack, clocks, electrical, levels

Every failure is on a pending row. The ECO took setup from -28.0 ps (one
endpoint) to -71.4 ps (19) and hold from -8.6 ps (8) to -8.8 ps (2): its
own extraction disagrees with sign-off's on this top, by 80 ps of hold at
the fast corner on the scan paths, and it resized cells on paths that
sign-off reads as short of setup. eco.tcl reads sign-off's parasitics when
the last sign-off run was made on the very database it repairs; the make
recipe runs the ECO before any sign-off run, so it fell back on the kit's
extraction. The next round is an ECO on sign-off's parasitics of this run.

5. Flat timing and clocks
=========================

``make flat-timing CHECKS_FROM=signoff`` on slice_12, xbar_06 and this run
(build/checks/flat_timing.rpt), in ps:

.. code-block:: text

   section           func SS setup     func SS hold    func FF setup     func FF hold
   top                        -0.3             17.8            192.0             -8.8
   u_slice0..3                 3.6             27.7            347.7              4.5
   u_xbar                    285.3             21.5            544.5              2.6
   u_slice0 in               253.8             69.8            471.5              4.8
   u_slice1 in               112.6            106.2            337.8             36.7
   u_slice2 in                22.9             66.7            317.6              6.6
   u_slice2 out              -31.5            124.6            297.4             77.8
   u_slice3 in              -120.9             92.6            222.5             28.2
   u_slice3 out               16.8            169.9            270.6            105.8
   u_xbar in                 110.2            124.0            349.4             72.9
   u_xbar out                163.4             89.8            406.8             10.3
   Verdict: FAIL (top setup -0.3 and hold -8.8; u_slice2 out setup -31.5, cnt_ack to the answer gate; u_slice3 in setup -120.9, the pacer's rd_bsn[11])

Every boundary's hold now passes flat, the reset into u_slice0 included
(-32.9 ps in checks_02, +4.8 ps here). The partitions' own paths pass
flat. The setup miss into u_slice3 is the pacer's broadcast over the
width of the die, which the top's own timing on the slice view reads as
-71.4 ps.

``make clock-report CHECKS_FROM=signoff`` (build/checks/clock_report.rpt):

.. code-block:: text

   FAIL    600.9 ps  (at most 590)  insertion, derated, worst pin
   FAIL    113.2 ps  (at most 20)  skew inside u_slice0, nominal (SRAM pins 60 ps early by design count in)
   FAIL     51.4 ps  (at most 20)  skew inside u_xbar, nominal
   FAIL     28.5 ps  (at most 14)  skew between partition clock pins, with their mean insertion, nominal
   FAIL    122.7 ps  (at most 14)  skew between the top's own registers, nominal
   FAIL    191.4 ps  (at most 100)  skew across the clk domain, derated
   pass     36.7 ps  (at most 60)  clock-pin slew at TT, worst pin (was 153.5 ps before the SRAM gates were sized)

6. Scan shift
=============

``make scan-sim SCAN_RUN=routed2`` on the sign-off netlists of slice_12,
xbar_06 and this run. The slice's SRAM clock gates are ICGx5 now, which
the cell models read from Liberty leave out like ICGx1, so a model of it
was added (tb/models/ICGx5_ASAP7_75t_L.sv); the first attempt stopped at
compilation on that cell.

.. code-block:: text

   check: bsna_slice: 10 chains, 2759 flops, lengths 275 to 276: pass
   check: bsna_xbar: 8 chains, 2337 flops, lengths 292 to 293: pass
   check: bsna_slice: chain 4: BROKEN: unknown or unsettled bit x after the flush, edge 404
   check: bsna_slice: 10 chains, 2759 flops, lengths 275 to 276: 1 broken chain found, as expected
   check: bsna_top: 60 chains, 17194 flops, lengths 234 to 327: pass
   scan-sim: PASS (routed2 netlists)

7. Hand-off views
=================

``make handoff THREADS=2`` wrote build/handoff in about 2 minutes: for each
level its GDS, netlist, SPEF (the flow's 6_final.spef) and SDC, the
partitions' LEF and Liberty at slow, fast and typical (the views this top
was built on), and the top's own LEF and Liberty written from its
6_final.odb one corner a session, with a MANIFEST of sha256 sums:

.. code-block:: text

   [INFO FLW-9702] bsna_top at typical: clock insertion 363.0 ps mean, 440.8 ps latest, over 3821 registers
   handoff: 27 files in /work/main/build/handoff

8. Not run
==========

``make signoff`` as a whole target was not run; the stages and checks it
calls were run one by one as above. The level report was not run on this
top (the README's SLVT share of the top comes from checks_02).
