==============================================
xbar_06: centred M6 pairs and the ECO round
==============================================

The static drop of xbar_05 (0.82% on VDD and 0.88% on VSS against 0.8%)
lay at the north edge, 10.3 um from the last M6 pair. The five M6 pairs of
each net were moved from an offset of 5.4 um to 7.8 um, which centres them
on the 58.86 um core, and the crossbar was built again from the floorplan
(``make xbar-final THREADS=4``). The routed database missed setup by a few
picoseconds, so an ECO round on the routed database became a stage of the
flow (``make xbar-eco``, flow/xbar/extract.tcl and flow/xbar/eco.tcl).

1. Grid
=======

The whole sign-off run on the new layout reads the drop below.

.. code-block:: text

   drop/VDD 0.56329 % (at most 0.8), 3.94 mV at clkbuf_leaf_103_clk_regs (106.002, 58.59)
   drop/VSS 0.61571 % (at most 0.8), 4.31 mV at clkbuf_leaf_50_clk_regs (13.77, 57.78)

==============  ==============  ==============
Net             Offset 5.4 um   Offset 7.8 um
==============  ==============  ==============
VDD             0.82%           0.56%
VSS             0.88%           0.62%
==============  ==============  ==============

2. ECO round
============

The new placement took 3,180 hold buffers at the tree (1,045 in xbar_05),
and the routed database missed setup on nine input lanes. The ECO stage
extracts the routed, filled database in a session of its own, because the
extraction drops the router's patches from the database in memory. It then
repairs slew, setup and hold against that extraction, legalizes with every
unchanged cell locked, destroys the wires of the nets whose pins changed or
moved, and routes them again. Its result is 5_route.odb, from which the
flow's own final report and GDS steps make 6_final.

The first round repaired hold to the flow's 10 ps margin. It added 98 hold
buffers, one of them on ``xin_data[738]`` whose setup slack was below
5 ps, and the legalizer put that buffer 8 um from the lane. The path then
missed by 18.6 ps at sign-off:

.. code-block:: text

   eco: before, setup -4.6 ps, hold 4.4 ps
   [INFO RSZ-0032] Inserted 98 hold buffers.
   fail setup/func/SS: -0.018605 ns (at least 0), xin_data[738] to lane_in[1][229]$_DFF_P_/D; 9 of 4675 endpoints miss

The ECO now repairs hold only where it fails (margin 0). The second round
added no hold buffer, resized two cells and buffered 39 nets for slew, and
routed 111 nets again.

3. Results
==========

``signoff run signoff/bsna_xbar.toml -j 4 --record`` on the result gives
SIGNOFF PASS, and its figures are in runs/signoff.csv. The main figures
before and after the ECO round are listed below (before: the project's own
report on the extraction of 5_3_fillcell, after: sign-off).

==================================  ==================  ==================
Figure                              Before the ECO      After the ECO
==================================  ==================  ==================
Setup worst, func, SS               -4.6 ps             +4.6 ps
Hold worst, FF                      +4.4 ps             +2.6 ps
Setup worst, shift, SS              --                  +5,716 ps
Clock latency at SS (mean)          --                  186 ps
Clock skew / port register skew     --                  20.6 ps / 12.7 ps
Clock-pin slew at TT                --                  18.1 ps
Worst slew, SS                      --                  265 ps (limit 320)
Utilization                         49.6%               49.7% (23,143 cells)
SLVT share                          18.0%               18.1%
Wire length                         --                  259,929 um
DRC, router markers                 --                  0 and 0
Power on the workload, TT           --                  8.95 mW
Static drop, VDD / VSS              --                  0.56% / 0.62%
==================================  ==================  ==================

The worst setup path is now the clock gate's enable from ``map_load``
(+4.6 ps), and the worst hold path a scan shift between two input
registers (+2.6 ps at FF). The crossbar's own clock report on the final
extraction reads, at SS without derate:

.. code-block:: text

   clock: insertion min 182.7 ps, mean 190.8 ps, max 204.2 ps (lane_in[1][190]$_DFF_P_/CLK)
   clock: skew 21.5 ps (g_out[11].lane_out[20]$_DFF_P_/CLK to lane_in[1][190]$_DFF_P_/CLK)
   CLOCK FAIL: skew 21.5 ps over 20 ps

The insertion of 204 ps is within the 240 ps of the specification. The
nominal skew misses its 20 ps by 1.5 ps. The 256 map flops behind the gate
now average 4.5 ps after the others, so the spread lies in the register
tree's own leaves. The miss stands in signoff/pending as xbar_clock_skew.

4. Not checked
==============

Flat timing with the other levels was not run.
