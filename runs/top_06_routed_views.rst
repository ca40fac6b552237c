====================================================
top_06: the top on the partitions' routed views
====================================================

Once both partitions had a 6_final.odb, their views were written again
from those databases with their SPEF, one corner a session, and the top was
placed, clocked, routed and finished on them with the flow of top_05. The
views state the blocks' insertion as their own timing gives it.

.. code-block:: text

   [INFO FLW-9702] bsna_slice at slow: clock insertion 232.2 ps mean, 261.0 ps latest, over 2759 registers
   [INFO FLW-9702] bsna_slice at fast: clock insertion 156.2 ps mean, 191.0 ps latest, over 2759 registers
   [INFO FLW-9702] bsna_xbar at slow: clock insertion 171.0 ps mean, 184.4 ps latest, over 2337 registers

1. Clock tree
=============

The leaf balancing and the trunks gave the lines below. Arrivals are late
at the slow corner, with the 5% derate, in the flow's session with
placement parasitics.

.. code-block:: text

   [INFO FLW-9821] leaf_balance: clk 331 leaves (127 split from gates) from 355.4 to 493.9 ps, after 918 delay cells 484.8 to 528.5 ps
   [INFO FLW-9821] leaf_balance: ring_clk 26 leaves (19 split from gates) from 174.4 to 215.5 ps, after 20 delay cells 206.1 to 225.3 ps
   [INFO FLW-9815] block_trunks: u_slice0 plain trunk 215.5 ps over 317 um, insertion 243.8 ps
   [INFO FLW-9817] block_trunks: u_slice0 clock pin 317.2 ps (302.1 before derate), with insertion 561.0 against 554.5, 3 delay cells
   [INFO FLW-9817] block_trunks: u_xbar clock pin 374.2 ps (356.4 before derate), with insertion 553.7 against 554.5, 7 delay cells

The register tree needed no delay at its root, because the plain trunks
(131 to 216 ps) plus the blocks' insertion came below the register mean.
The trunks were therefore padded up to it. Every block lands within 7 ps
of the register mean at the slow corner. The slice trunks come to 300 to
302 ps and the crossbar's to 356 ps before derate, over the planned 280 ps,
because the top's own registers arrive at about 515 ps before derate,
against the 520 ps that the plan gives the whole path.

2. Repair and global route
==========================

The figures of the stages are listed below, from the flow's own reports
(setup at the slow corner, hold over both corners).

=====================================  ==============  ==============
Figure                                 Tree stage      Global route
=====================================  ==============  ==============
Hold endpoints before repair           3,944           802
Hold cells added (HB first, then BUF)  5,443           822
Worst setup after repair (ps)          +11.9           +0.5
Worst hold after repair (ps)           +4.1            -5.0
Overflow                               --              0
=====================================  ==============  ==============

The global route uses 9.1% of the M2 to M7 resources, 22.1% of M2, with
no overflow. The map (doc/images/top_congestion.png) shows the blocks at
100% because their abstracts obstruct every layer that they use. Outside
them the channel under the slice row reaches 80 to 100% beside the
crossbar's north edge, where the inner lanes and the pacer broadcast
cross it, and the north strip about 80%. The side regions stay at 40 to
60%.

3. Detailed route and GDS
=========================

The router reached no violation after seven iterations (4,900 after the
first), in 43 minutes on 4 threads with a peak of 19.4 GB. A first attempt
on the placed slice view was stopped by the machine's memory limit at
19.9 GB, with other runs beside it. The GDS merges both partitions' own
6_final.gds with no empty cell but the SRAM, and 466,600 um of signal wire
on M2 to M7, with 214,258 vias.

.. code-block:: text

   [INFO DRT-0199]   Number of violations = 0.
   [INFO DRT-0267] cpu time = 02:46:58, elapsed time = 00:43:18, memory = 18258.10 (MB), peak = 19364.97 (MB)
   [INFO] No orphan cells in the final layout

4. Whole sign-off run
=====================

``signoff run signoff/bsna_top.toml -j 4`` ran every check on this
database (build/signoff/bsna_top). Placement, grid, routing, antenna,
power, drc, lvs, equivalence, rtl, gate simulation, corners, parasitics,
sdc, constrained and exceptions pass, and their pending rows failed only
because nothing was left under them. The crossings check, run on its own
beforehand (build/signoff/bsna_top.crossings), passes 11 of 11 items on
114 crossings, with nothing unlisted. The checks that stay open are listed
below.

=============  ============================================  ===============
Check          Figure                                        Limit
=============  ============================================  ===============
slack          setup -11.0 ps (scan_out[36], func SS),       0
               -1.1 ps on a register path; hold -12.5 SS,
               -18.7 TT, -30.6 ps FF (49 endpoints)
clocks         port registers 78.2 ps from the mean at SS     44.45 ps
               (84 of 2,858, in the south strip)
electrical     10 pins over the slew limit, worst 516.8 ps    320 ps
ir             VSS 6.61% (46.3 mV) in the channel             2.2%
structure      416 unread rx_bsn bits above TAG_WIDTH         listed
levels         bsna_slice's own run is OPEN                   PASS
record         no row in runs/signoff.csv yet                 --
=============  ============================================  ===============

Other figures of the run are 105.4 mW of power (90.3 mW of it in the
blocks), 50.7% utilization, 23,519 placed cells, a clock slew of 28.2 ps
at typical and a mean register arrival of 484.4 ps at SS. The drc deck
ran on 202 of the die's 1,008 windows, with 74,871 markers in the 20 rules
that stock blocks break too.

The worst hold path is the main reset from the synchronizer to the slices'
``rst_n`` at the fast corner, and the port skew comes from the south
strip, whose leaves were balanced on placement estimates and came out up
to 78 ps late on the routed wires. The VSS drop has no cause found yet: in
the channel VDD and VSS have the same straps and vias, and VDD passes.

5. ECO
======

The ECO stage (flow/top/eco.tcl, ``make top-eco``) read the routed
database with sign-off's own SPEF at both corners, repaired slew, setup
and hold (243 cells added or resized) and routed again, but the router
stopped in its second pass:

.. code-block:: text

   [INFO FLW-9901] eco: 243 cells added or resized
   [INFO DRT-0199]   Number of violations = 1484.
   [INFO DRT-0199]   Number of violations = 189.
   [ERROR DRT-1231] Pin u_lane_inputs.lane_data\[404\]$_DFF_P_/SE does not have access point

The pin belongs to a scan-enable net that the repair did not touch. The
known way out is to remove that net's wires as well and route again; the
router gives the pin only in its log, not in the error it raises, so the
script does not do it yet. The routed database of section 3 is unchanged
and is the one that sign-off judged. The repaired one was not written, and
no second sign-off run was made.
