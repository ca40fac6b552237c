=============================================
slice_10: clock tree, trims and hold repair
=============================================

The slice's clock tree step was rebuilt on the placed database of commit
9d67bff (TAG_WIDTH 38, the write logic's restart rule) with ``make
slice-cts``. Each trial below ran the whole step (tree, POST_CTS_TCL and
the repair) on one 3_place.odb. The port-register offsets and the hold
figures are read at the slow (SS) and fast (FF) corners with the 5%
derates and the flow SDC. Trials were judged at the step with placement
parasitics, and the kept one again at global route.

1. Tool lines
=============

The step of the kept configuration reports:

.. code-block:: text

   [INFO FLW-9702] clock detach: 16 clock branches taken off the tree
   [INFO FLW-9731] clock trim: clkbuf_regs_0_clk as BUFx16f_ASAP7_75t_L, port registers -4.9 ps from the mean at the slow corner, +4.0 at the fast
   [INFO FLW-9711] clock attach: mean arrival 263.3 ps over the 2759 registers on the tree, 16 branches, 0 gates resized
   [INFO FLW-9722] scan restitch: leaf changes along the chains 1736 before, 450 after; 0 buffers removed
       final |  0 |  4 |  0 | +1.6% | -87.718 | ... aligned_data[0]$_DFF_P_/SI   (delay cells)
       final |  0 |  0 |  0 | +0.4% | -76.245 | ... aligned_data[0]$_DFF_P_/SI   (buffers)

2. Findings
===========

**SRAM branches.** The tree builder puts every clock gate on a macro tree
of its own, the SRAMs' gates among them, and balances it to the register
tree with delay buffers. The SRAM gates feed one pin each and carry no
insertion delay, so in the stock trial (slice_06) the SRAM pins came 230 ps
before the registers. clock_detach.tcl now takes the 16 SRAM gates off the
clock net before the tree is built, and clock_attach.tcl hangs each on the
buffered net of the same clock within 80 um that brings its pin nearest
the register mean less 60 ps. The nets that the tree offers are coarse, so
the pins land between 40 ps before and 20 ps after the register mean
(clock_attach.rpt). They are on the register tree, as the specification
asks, and the SRAM inputs need a few hold buffers.

**Gates off the tree, dropped.** A trial took all 66 clock gates off and
hung each, sized to ICGx5, at its nearest leaf or a parent of it. A gate
driving its 29 to 64 flops directly takes 60 to 80 ps, against 30 ps for a
leaf buffer, so the gates piled onto the upper nets, loaded them, and the
gated registers landed up to 190 ps after their target. The setting
``CTS_DETACH_GATES`` is kept at 0.

**Port registers late.** Port budgets count from the mean register arrival,
and 1,630 of the 2,759 registers are gated. The port registers all lie on
the register tree, which came out 10 to 15 ps after the gated registers at
the slow corner and 30 ps after at the fast one, where the long leaf nets
of the stock clusters (up to 100 um) weigh more. Every lane input then
needed four BUFx2 of hold: 1,576 of 2,058 hold buffers started at
``lane_data`` and ``lane_bsn``. Three changes bring the port registers to
the mean. Leaf clusters hold 12 registers within 20 um, with a buffer every
20 um of trunk. clock_trim.tcl sizes the root buffer of one branch at the
clock port until the mean of the 490 port registers meets the mean of all
registers at both corners. The tree is built with the platform's clock wire
estimate: with clock wires estimated as M5, the register tree came out
about 20 ps later at global route than the step had seen, and the trim was
that far off.

**Hold cells.** The platform bars the HB delay cells. HB4xp67 gives about
40 ps at the fast corner for 1.4 times the area of a BUFx2, which gives 12.
post_cts.tcl repairs hold first with the HB cells (``CTS_HOLD_CELLS``) and
then with the platform's buffers for the paths whose setup slack can't take
a delay cell. With the HB cells alone the repair stopped on the ``rd_bsn``
inputs, whose 700 ps budget leaves about 90 ps of setup.

**Scan order.** The chains were stitched by place before the tree, so
neighbours often sat on different leaves. scan_restitch.tcl keeps each
chain's flops, head and tail, and orders them by clock leaf after the tree.

**Scan inputs.** In sign-off's func mode the path from ``scan_in`` to a
chain's head is timed with the func budget of 700 ps although ``scan_en`` is
low, since the scan flop's SI checks carry no condition. It leaves about
40 ps of setup for a head flop that the tree clocks late. A trial that gave
``scan_in`` 400 ps in the flow mode alone put two HB4 cells on those paths,
which then missed func setup at sign-off by 155 ps, and was withdrawn.

3. Results
==========

The trials are compared below. Hold area is the growth of cell area in the
step's hold repair, and the hold left includes the 10 ps margin.

=======================================  ==============  ===========  =============
Trial                                    Port registers  Hold area    Hold left (ps)
                                         SS / FF (ps)
=======================================  ==============  ===========  =============
Stock tree (slice_06, TAG_WIDTH 32)      not measured    not read     -39.1
SRAM branches attached, BUFx2 only       +12 / +13       +3.7%        -17.4
Trim at the slow corner only             -0.3 / +33      +3.3%        -19.9
Clusters 12 / 20 um, trim at both        -2.6 / +2.5     +2.9%        -31.0
Same, HB cells first                     -3.6 / +3.5     +1.6%        -31.0
Kept: trunk buffers, platform wire       -4.9 / +4.0     +2.0%        -76.2
=======================================  ==============  ===========  =============

At global route the kept tree gives the figures below (global-route
parasitics, derated, slow corner unless named).

==============================================  ==================
Figure                                          Value
==============================================  ==================
Mean register arrival, slow / fast              285 / 155 ps
Register arrivals, slow (5th to 95th centile)   239 to 327 ps (246 to 314)
Lane input registers against the mean           -13 to -32 ps (slow), -3 to -18 (fast)
Output registers (``aln_``) against the mean    -4 ps (slow), +3 (fast)
Utilization                                     55.6%
Buffers and ties                                4,074
==============================================  ==================

4. Not met
==========

Global-route parasitics read the tree slower than extraction does. On the
final database sign-off reads a mean insertion of 244 ps (SS, derated),
within the 252 ps share of a partition, 67 ps of skew against the 20 ps
nominal share, and 35.7 ps of clock-pin slew at the typical corner
(slice_11). A few registers sit on leaves that hang far from their branch
buffer: ``rst_q``, ``flush_command[1]`` and the head of chain 0, whose hold
from ``rst_n``, ``rd_flush`` and ``scan_in[0]`` can't be met within the
700 ps input budgets. Choosing as head of each chain its earliest-clocked
flop is the next change to scan_restitch.tcl.
