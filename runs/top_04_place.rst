==========================================
top_04: synthesis and placement of the top
==========================================

The top was synthesized with the four slices and the crossbar as hard
blocks (their Liberty views and abstracts written from each block's placed
database, one corner a session), floorplanned with the blocks at their
slots, scan-swapped, stitched into 12 chains (11 on clk, 1 on ring_clk),
placed and legalized. The top RTL is that of commit f22049b, which matches
the placed slice (the working tree adds a slice port, rd_flush, that the
slice has not been placed with yet). Timing is read in func mode at the
slow corner with the 5% derates, scan in, ideal clocks and placement
parasitics (``make top-timing MODE=func``); hold at the fast corner before
any repair. Figures that go through a block rest on its abstract and are
estimates.

1. Synthesis
============

The top's own logic counts as follows, buffers and ties aside.

=======================  ==========  ==========
Figure                   Plan        Run
=======================  ==========  ==========
Cells                    9,000       9,046
Buffers and ties         --          221
Flops                    --          3,656
Cell area (um2)          --          1,406
=======================  ==========  ==========

2. Placement
============

The tool's own lines:

.. code-block:: text

   [INFO FLW-9603] regions: 2758 logic cells joined their loads' region in 9 passes
   [INFO FLW-9510] scan stitch: 12 chains, report in .../scan_chains.rpt
   [INFO FLW-9602] region west_region: 2411 registers inside, released
   report: setup wns 103.8 ps
   report: hold  wns -0.6 ps

The results at 3_place are listed below.

===============================  ==========================================
Figure                           Value
===============================  ==========================================
Setup WNS / TNS (func, SS)       +103.8 ps / 0 ps
Setup WNS (shift, SS)            +691.2 ps
Hold WNS / TNS (FF)              -0.6 ps / -138.2 ps, before repair
Worst path                       u_pacer.rd_bsn[27] to u_slice3/rd_bsn[27]
Pacer to slices (rd_*)           +103.8 ps
Output staging (D pins)          +140.1 ps
Lane inputs rx_* / ref_*         +314.3 ps / +410.9 ps
Outputs out_*                    +231.5 ps
Slices to crossbar (aln_*)       +613.3 ps
Lane map to crossbar             +293.9 ps
Crossings and resets (bounded)   +691.2 ps or more
Utilization                      49.6% (cells, taps and blocks over core)
SLVT share                       2.0% of 14,159 cells
Chains                           11 of 311 or 312 flops, ring chain 234
Runtime (4 threads)              synth 19 s, floorplan 46 s, place 4 min 43 s
Peak memory                      1.41 GB (global placement)
===============================  ==========================================

The worst path is the read command broadcast: one pacer register drives
the rd_bsn pin of all four slices, and the branch to slice 3 crosses
about 450 um of the die through 11 buffers (706 ps of arrival against
813 ps required). The second is the top reset stage to the lane input
registers along the north strip (+110.3 ps).

3. Notes
========

No path is beyond 44 ps negative, so nothing is listed for the RTL. In
shift mode OpenSTA leaves the registers behind clock gates untimed (SE held
at 1), 1,627 endpoints here; sign-off times them. check_setup lists rst_n
and ring_rst_n without an input delay and their synchronizers' first
stages as unconstrained: both resets are asynchronous, bounded by
set_max_delay with the hold false, as sign-off expects for asynchronous
inputs. The clock tree, timing repair and routing were not run.
