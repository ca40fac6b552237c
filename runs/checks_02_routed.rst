=====================================================
checks_02: the project checks on routed, extracted data
=====================================================

The first run of the project's own checks on routed levels: flat timing,
the scan shift simulation and the SRAM power per instance. Each read the
netlist, parasitics and power table that a whole sign-off run had written
into build/signoff, so that the figures belong to the runs recorded as
slice_11 (bsna_slice), xbar_05 and xbar_06 (bsna_xbar) and top_06
(bsna_top). The top of top_06 was routed on views of an earlier slice
database than the one sign-off read for slice_11; flat timing links the
netlists themselves, so it times the slice of slice_11 inside the top of
top_06.

1. Commands
===========

.. code-block:: text

   make flat-timing CHECKS_FROM=signoff
   make scan-sim SCAN_RUN=routed \
     SCAN_SLICE_NETLIST=build/signoff/bsna_slice/layout/final.v \
     SCAN_XBAR_NETLIST=build/signoff/bsna_xbar/layout/final.v \
     SCAN_TOP_NETLIST=build/signoff/bsna_top/layout/final.v
   make sram-power

The four flat sessions (func and shift at SS and FF) ran side by side, one
thread each, in about 3 minutes. The scan simulations took 25 s (slice),
35 s (crossbar), 24 s (slice with one SI cut) and 186 s (top with all
partitions).

2. Flat timing, version 1 budgets
=================================

Worst slack of each section, in ps, from build/checks/flat_timing.rpt. A
section is a partition's own paths, the top's own paths, or the paths that
enter (in) or leave (out) a partition through its pins. These are the
version 1 figures of the specification, section 5.5.

==============  ========  =======  ========  =======  ========  =======  ========  =======
Section         func SS   func SS  func FF   func FF  shift SS  shift SS shift FF  shift FF
                setup     hold     setup     hold     setup     hold     setup     hold
==============  ========  =======  ========  =======  ========  =======  ========  =======
top             -22.0     -12.5    181.5     -23.5    692.1     -12.5    791.3     -23.5
u_slice0        8.1       16.6     356.4     5.2      9119.1    36.0     9467.4    13.3
u_slice1        8.1       16.6     356.4     5.2      9119.1    36.0     9467.4    13.3
u_slice2        8.1       16.6     356.4     5.2      9119.1    36.0     9467.5    13.3
u_slice3        8.1       16.6     356.5     5.2      9119.1    36.0     9467.5    13.3
u_xbar          285.3     21.5     544.5     2.6      9490.2    24.3     9710.3    2.6
u_slice0 in     287.5     25.1     533.3     -32.9    5511.3    43.5     5765.5    -32.9
u_slice0 out    205.1     179.6    413.5     103.8    5558.5    179.6    5680.3    103.8
u_slice1 in     246.0     54.2     465.7     11.2     5574.2    54.2     5716.5    11.2
u_slice1 out    129.1     131.3    424.8     72.4     5450.9    131.3    5621.6    72.4
u_slice2 in     103.1     72.4     326.6     21.3     5345.1    72.4     5554.0    21.3
u_slice2 out    21.5      104.5    330.3     62.3     5291.0    104.5    5527.2    62.3
u_slice3 in     -20.9     94.1     243.9     30.7     5214.5    94.1     5489.4    30.7
u_slice3 out    -4.9      175.0    228.3     105.9    5276.2    175.0    5425.2    105.9
u_xbar in       205.1     104.5    388.5     62.3     5449.8    104.5    5613.7    62.3
u_xbar out      167.9     77.1     407.4     11.4     5366.1    77.1     5604.3    11.4
==============  ========  =======  ========  =======  ========  =======  ========  =======

Worst paths that fail:

.. code-block:: text

   top       setup -22.0 func SS  rx_valid[15] -> u_lane_inputs.lane_valid[15]$_SDFF_PN0_/D
   top       hold  -23.5 func FF  u_lane_inputs.lane_valid[6]$_SDFF_PN0_/QN -> u_lane_inputs.lane_data[376]$_DFF_P_/SI
   u_slice0 in  hold -32.9 func FF  u_reset.u_main_sync.sync_out$_DFF_P_/QN -> u_slice0/rst_q$_DFF_P_/D
   u_slice3 in  setup -20.9 func SS  u_pacer.rd_bsn[33]$_DFF_P_/QN -> u_slice3/read_bsn[33]$_DFF_P_/D
   u_slice3 out setup -4.9 func SS  u_slice3/cnt_data[7]$_SDFF_PN0_/QN -> u_counter_cdc.counter_answer[7]$_DFF_P_/D

Verdict of the script: FAIL. Every partition's own paths pass flat, with
hold 4 to 6 ps worse than alone as expected (slice 5.2 ps, crossbar
2.6 ps at FF). The misses are the top's (the ECO of top_06 did not finish)
and its boundary paths: the reset synchronizer to u_slice0/rst_n, the
pacer's BSN broadcast to u_slice3, and the counter answer from u_slice3.
None of the slice's own port hold misses of slice_11 (scan_in[0] -41.3 ps,
rst_n -32.4 ps TT, rd_flush -20.8 ps SS) appears flat except the reset.

3. Arrivals at the slice pins
=============================

A scratch sta session on the same data (not a project script) read the
earliest data arrival at every slice input pin against the mean clock
arrival of the slice's 2,759 registers, at FF in func mode:

================  =====  =============================  =============
Group             Pins   Earliest against the mean      Where
================  =====  =============================  =============
``lane_*``        1680   -78.2 ps                       u_slice0 lane_data[179]
``rd_*``          184    -70.8 ps                       u_slice0 rd_bsn[18]
``cnt_*``         24     -51.9 ps                       u_slice0 cnt_id[0]
``rst_n``         4      -31.2 ps                       u_slice0
``scan_in``       40     -13.6 ps                       u_slice0 scan_in[2]
================  =====  =============================  =============

Data reaches every slice input before the slice's mean clock arrival, so
the version 1 minimum delay of 0 is not pessimistic at this top, and a
larger minimum budget has no flat ground. The mean register arrival of
the four slices at FF was 395.8, 365.2, 357.2 and 358.1 ps (u_slice0 to
u_slice3), a spread of 38.6 ps against the 14 ps share between partition
clock pins; at SS 590.5, 570.2, 561.0 and 545.9 ps.

4. Scan shift on the routed netlists
====================================

.. code-block:: text

   check: bsna_slice: 10 chains, 2759 flops, lengths 275 to 276: pass
   check: bsna_xbar: 8 chains, 2337 flops, lengths 292 to 293: pass
   check: bsna_slice: chain 4: BROKEN: unknown or unsettled bit x after the flush, edge 404
   check: bsna_slice: 10 chains, 2759 flops, lengths 275 to 276: 1 broken chain found, as expected
   check: bsna_top: 60 chains, 17194 flops, lengths 234 to 327: pass
   scan-sim: PASS (routed netlists)

5. SRAM power per instance
==========================

From the slice_11 power table (sign-off's typical corner), against 3 mW
(specification, section 7.1):

.. code-block:: text

   g_lane[0].u_lane.u_sram_even.u_macro      1.563 mW  pass
   g_lane[0].u_lane.u_sram_odd.u_macro       1.613 mW  pass
   g_lane[1].u_lane.u_sram_even.u_macro      1.636 mW  pass
   g_lane[1].u_lane.u_sram_odd.u_macro       1.687 mW  pass
   g_lane[2].u_lane.u_sram_even.u_macro      1.587 mW  pass
   g_lane[2].u_lane.u_sram_odd.u_macro       1.637 mW  pass
   g_lane[3].u_lane.u_sram_even.u_macro      1.660 mW  pass
   g_lane[3].u_lane.u_sram_odd.u_macro       1.637 mW  pass
   worst 1.687 mW of 3.0 mW; 0 of 8 over the limit

``make sram-power`` (flow/checks/sram_power.py) was run once on each of
four bad tables and stopped each time:

.. code-block:: text

   one SRAM row raised to 3.1 mW:   sram-power: 1 SRAM instances over 3.0 mW
   no SRAM rows:                    sram-power: .../none.tsv: no instance of fakeregfile_128x64
   one value replaced by 'x':       sram-power: .../bad.tsv line 5: unparsed line '...'
   a table that does not exist:     sram-power: .../missing.tsv: No such file or directory
   --expect 7 on the real table:    sram-power: ...: 8 instances of fakeregfile_128x64, expected 7

6. Clock report
===============

``make clock-report CHECKS_FROM=signoff``: arrivals flat from the clk port
at SS in func mode, clock-pin slew at TT, in ps (build/checks/clock_report.rpt).

.. code-block:: text

   group        pins  clock pin  nominal max     min    mean  derated max     min    mean    skew
   u_slice0     2775      316.4        591.2   494.8   562.2        620.7   470.0   590.3    96.4
   u_slice1     2775      293.7        571.9   472.0   542.9        600.5   448.4   570.0    99.8
   u_slice2     2775      285.4        563.1   463.6   534.1        591.2   440.5   560.8    99.4
   u_slice3     2775      274.3        548.7   452.6   519.7        576.1   429.9   545.7    96.2
   u_xbar       2337      327.7        534.0   482.2   520.6        560.7   458.1   546.6    51.8
   top          3587          -        574.4   434.7   494.6        603.2   412.9   519.4   139.8

   FAIL    620.7 ps  (at most 590)  insertion, derated, worst pin
   FAIL     96.4 ps  (at most 20)  skew inside u_slice0, nominal
   FAIL     99.8 ps  (at most 20)  skew inside u_slice1, nominal
   FAIL     99.4 ps  (at most 20)  skew inside u_slice2, nominal
   FAIL     96.2 ps  (at most 20)  skew inside u_slice3, nominal
   FAIL     51.8 ps  (at most 20)  skew inside u_xbar, nominal
   FAIL     42.5 ps  (at most 14)  skew between partition clock pins, with their mean insertion, nominal
   FAIL    139.8 ps  (at most 14)  skew between the top's own registers, nominal
   FAIL    207.8 ps  (at most 100)  skew across the clk domain, derated
   FAIL    153.5 ps  (at most 60)  clock-pin slew at TT, worst pin

   Latest pin, derated: u_slice0/rst_q$_DFF_P_/CLK at 620.7 ps
   Slowest clock pin at TT: u_slice0/g_lane[0].u_lane.u_sram_even.u_macro/wclk at 153.5 ps

Every clock target is missed. A partition's pin count includes its SRAM
clock pins, which clock_attach.tcl hangs 60 ps ahead of the register mean
on purpose (their inputs need 50 ps of hold), so the nominal skew inside a
slice counts that lead. The slowest clock pin is an SRAM's ``wclk``,
driven by an ICGx1 gate through its 25 fF pin. The top's own registers
spread over 140 ps and the partition pins over 42.5 ps.

7. Level report
===============

``make level-report CHECKS_FROM=signoff`` (build/checks/level_report.rpt):

.. code-block:: text

   pass      8.5 %      (at most 28)  SLVT share of slice (1896 of 22350 cells)
   pass     18.1 %      (at most 28)  SLVT share of xbar (4186 of 23143 cells)
   pass      2.6 %      (at most 28)  SLVT share of top (601 of 23519 cells)
   FAIL     55.6 %      (at most 54)  utilization of slice (core 9617 um2)
   pass     49.7 %      (at most 50)  utilization of xbar (core 6411 um2)
   pass     11.7 um     (at most 12)  channel u_slice0 to u_slice1
   pass     11.7 um     (at most 12)  channel u_slice1 to u_slice2
   pass     11.7 um     (at most 12)  channel u_slice2 to u_slice3
   pass      9.1 um     (at most 12)  channel u_slice1 to u_xbar
   pass      9.1 um     (at most 12)  channel u_slice2 to u_xbar
   pass      9.0 cycles (at most 12)  latency, reference start word to first aligned word
   Top utilization, for information: 50.7% of 97663 um2
