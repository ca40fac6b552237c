=========================================================
slice_12: the grid's rail vias, split branches and sized SRAM gates
=========================================================

The slice of commit 9d67bff (RTL unchanged) was built again from its power
grid with three flow changes, each from a finding of slice_11 or of the
flat clock report (checks_02), and signed off whole with
``signoff run signoff/bsna_slice.toml -j 8 --record``. The flow is that of
commit 46eacae. The layout is doc/images/slice_route.png.

1. Findings and changes
=======================

**Static drop on VSS.** slice_11 read 0.896% on VSS at a cluster of clock
buffers at x = 70 to 72 um, y = 9.7 um, next to an M5 strap, where VDD read
almost nothing. A script over the final database listed the grid's vias
there: the VSS rail at y = 9.72 um had no via stack from M2 up to M5 across
the whole width of the two SRAMs above it, while every other rail had one
at each strap. The SRAMs stand at y = 10.8 um with a 1.08 um halo, so the
halo's edge fell exactly on that rail, and pdngen leaves out the core
grid's vias inside a macro grid's halo. The cells of the last row under
each SRAM were fed along the 18 nm rail from the SRAMs' sides. The grid's
halo is now half a row (0.135 um) smaller than the placement halo
(flow/slice/pdn.tcl); on the new floorplan the rail at 9.72 um has its
five via stacks in the same window. The top had the same fault under the
slice row (flow/top/pdn.tcl).

**Late port registers at the fast corner.** In slice_11 the flops behind
the leaf buffers of the south-west quarter arrived 63 ps after the
sign-off reference at FF, but near it at SS: each level-3 branch net of
the register tree drove 11 to 14 leaf buffers across a quarter of the
slice (113 um of M4 and M5 on one net), with 75 to 87 ps of wire delay to
its far leaves, which scales little with the corner while the cells'
delay doubles. Experiments on the placed slice, read at global route with
the platform's RC (build variants, not kept):

=========================================  ============  ==============  ===============
Tree (placed slice, global-route RC)       Spread, fast  Port registers  Port registers
                                           (min to max)  late, fast      late, slow
=========================================  ============  ==============  ===============
as in slice_11                             147 to 230    +45 to +47      +40 to +41
clusters of 6 in 12 um                     251 to 369    +67 to +68      (worse)
two sink-clustering levels                 as above      unchanged       unchanged
branch nets over 25 um split in two        153 to 202    +15 to +20      +23 to +29
the same, tree estimated on M4             154 to 204    +22 to +26      +33 to +37
the same, trim on global-route gaps        143 to 214    +40 to +45      +46 to +51
=========================================  ============  ==============  ===============

The split (flow/common/clock_split.tcl, CTS_SPLIT_UM = 25) gives each
half of a long branch net's loads a buffer of the driver's size at its
centroid; it split five nets with ten buffers. The other two variants were
worse and were dropped.

**SRAM clock slew.** The flat clock report of checks_02 found 153.5 ps of
slew at an SRAM's ``wclk`` at TT, behind an ICGx1 gate. clock_attach.tcl
now sizes every gate that drives a macro clock pin to ICGx5; 16 were
resized.

**ECO moves.** The ECO stage may now move a port register that misses hold
to an earlier net of its own tree within 20 um when its setup can pay for
it (ECO_PORT_CLOCKS). On this database it found none: rst_q needs 16.3 ps,
and the nearest net clocked that much earlier is 24 um away.

2. Tool lines
=============

.. code-block:: text

   [INFO FLW-9740] clock split: 5 branch nets longer than 25 um, 10 buffers added
   [INFO FLW-9731] clock trim: clkbuf_regs_0_clk as BUFx10_ASAP7_75t_L, port registers -3.7 ps from the mean at the slow corner, +2.4 at the fast
   [INFO FLW-9711] clock attach: mean arrival 258.2 ps over the 2759 registers on the tree, 16 branches, 16 gates resized
   [INFO FLW-9714] clock attach: every branch within 27.4 ps of its target
   M2 38.87%  M3 37.07%  M4 24.58%  M5 10.55%, 0 overflow
   [INFO DRT-0199]   Number of violations = 0.
   [INFO FLW-9801] eco routed: worst setup 0.5 ps, worst hold -25.6 ps, setup tns 0.0 ps
   [INFO FLW-9805] eco: rst_q$_DFF_P_ misses hold by 16.3 ps and has no earlier clock net
   [INFO FLW-9807] eco: 0 port registers moved to earlier clock nets
   [INFO FLW-9801] eco repaired: worst setup 0.5 ps, worst hold -25.5 ps, setup tns 0.0 ps

3. Sign-off
===========

.. code-block:: text

   OPEN  slack        29 of 36 items passed
         fail setup/func/SS: -0.01224 ns, rd_bsn[30] to read_bsn[30]$_DFF_P_/D; 10 of 6224 endpoints miss, by 0.05813 ns in all
         fail hold/func/SS: -0.008894 ns, rd_flush to flush_command[1]$_DFF_P_/D; 1 of 6224 endpoints miss
         fail hold/func/TT: -0.015079 ns, rd_flush to flush_command[1]$_DFF_P_/D; 1 of 6224 endpoints miss
         fail hold/func/FF: -0.0205 ns, rd_flush to flush_command[1]$_DFF_P_/D; 8 of 6224 endpoints miss, by 0.04258 ns in all
         (the same hold items in shift mode)
   PASS  ir           drop/VDD 0.36429 % (at most 0.8), 2.55 mV at clkbuf_leaf_12_clk (47.79, 28.89)
                      drop/VSS 0.432 % (at most 0.8), 3.02 mV at clkbuf_regs_0_clk (82.836, 34.56)
   SIGNOFF OPEN bsna_slice (not signed off): 26 passed; open: slack

Every other check passed, the drop on VSS among them, so the pending row
``bsna_slice:ir`` was removed. The first run without ``--record`` failed
only ``record``, since hold moved from -41.3 to -20.5 ps.

=========================  ==============  ==============
Figure                     slice_11        slice_12
=========================  ==============  ==============
Setup, SS                  -0.04 ps        -12.2 ps
Hold, FF                   -41.3 ps        -20.5 ps
Hold endpoints, FF         11              8
Static drop, VSS           0.896%          0.432%
Static drop, VDD           0.36%           0.364%
Power                      20.35 mW        20.32 mW
Cell area                  3,053.6 um2     3,052.5 um2
Utilization (level report) 55.6%           55.6%
SLVT share                 8.5%            8.4%
SRAM power, worst          1.687 mW        1.687 mW
=========================  ==============  ==============

The flow's own extraction read setup +0.5 ps where sign-off reads
-12.2 ps on the rd_ inputs, so the ECO did not see that miss. The hold
misses are the port registers of the south-west leaves (rd_flush,
rst_n, scan_in[0], scan_in[1]); their lateness against the reference on
the routed slice was not measured in this run.
