==================================================================
clock_skew: the parts of the skew figures, and the top's branches
==================================================================

The flat clock report of the release build (release_2) misses every skew
share of the specification (section 4.2): 60.6 to 61.6 ps inside each
slice and 38.9 ps inside the crossbar against 20 ps nominal, 36.7 ps
between the partitions' clock pins and 49.5 ps among the top's registers
against 14, and 152.6 ps across the domain derated against 100. This record
takes each figure apart, lists the attempts made on each since the first
routed build with their figures, and gives a new one on the top: a clock
ECO that moves whole branches with delay cells on the extraction of the
routed top.

1. Parts of each figure
=======================

``make clock-report`` now also writes, for information and without a
verdict, the parts of each nominal figure (flow/checks/clock_table.py of
commit 99e1062, run on the session files of release_2's clock report):

.. code-block:: text

   Parts of the nominal skew, for information (not judged)
   group       late spread  early part  entry early part  mid mean
   u_slice0           43.5        17.4               8.7     452.0
   u_slice1           43.5        18.2               9.5     452.0
   u_slice2           43.5        17.2               8.5     439.0
   u_slice3           43.5        17.3               8.5     438.2
   u_xbar             19.5        19.4               9.9     475.1
   top                34.7        14.8                 -     408.2
   Domain skew with every group's mid mean moved to the partitions' 450.5 ps,
   estimated: 106.9 ps derated

The late spread is the latest less the earliest late arrival, which is the
tree's own balance. The early part is the rest of the figure: the report
takes the latest late arrival less the earliest early one, and with the
derate taken off the early analysis still runs 4% faster. A scratch sta
session on the slice's sign-off netlist and SPEF at SS, with every derate
unset, traced the clock path of ``rst_q`` stage by stage: every load is
smaller in the early analysis (the port net 7.56 against 8.42 fF,
``clkbuf_regs_0_clk/Y`` 4.51 against 5.07 fF), since the kit's Liberty
views give each input pin a capacitance range (``BUFx24_ASAP7_75t_L`` pin
A: 1.70 to 2.27 fF) and the early analysis takes its low end; the pin
arrives at 207.3 ps early and 216.9 ps late. So about 4% of each insertion
stands in every figure that sets a late arrival against an early one, 8.5
to 9.9 ps of it already at a partition's clock entry, which all its
registers share. The specification's split (section 4.2) reserves 52 ps
of the domain's 100 for the derate and nothing for this part, so the
nominal shares, 20 ps inside a partition, are largely taken by it before
any tree is built.

- Crossbar: its own ``make xbar-clock`` reads late arrivals only, 21.5 ps
  on xbar_06. Flat, its late spread is 19.5 ps, within its 20 ps; the flat
  figure of 38.9 ps is that and 19.4 ps of early part. The two project
  scripts thus measure skew differently; that was not changed.
- Slice: the late spread of 43.5 ps lies between clock-gated groups. In
  ``u_slice0`` lane 2's tag registers, behind their tag gates, average
  474.8 ps late and reach 484.2 ps, lane 0's average 450.2 ps, and the write
  registers of lanes 2 and 3 start at 440.7 ps. The SRAM clock pins lie
  inside, at 450.9 to 462.5 ps.
- Top: the top's registers have a mid mean of 408.2 ps against 438.2 to
  475.1 ps in the partitions. Moving every group as a whole to the
  partitions' mean takes the domain figure from 152.6 to about 106.9 ps,
  so the offsets between the groups are the largest part of the domain
  figure, and the slices' own spread most of the rest.

2. Attempts on each row
=======================

Figures are ``make clock-report``'s flat nominal figures unless marked.
Each row has three attempts or more.

.. list-table::
   :header-rows: 1
   :widths: 18 46 16 20

   * - Row
     - Attempt
     - Run
     - Figure
   * - ``slice_clock_skew``
     - SRAM clock gates taken off the tree and hung 60 ps ahead of the
       register mean, trims on the tree's nets
     - slice_10, checks_02
     - 96.2 to 99.8 ps (sign-off 67 ps)
   * -
     - long branch nets split in two, SRAM gates sized to ICGx5
     - slice_12, top_07
     - 113.2 ps (SRAM pins 31 to 66 ps ahead)
   * -
     - SRAM pins at the register mean at both corners, port registers on
       a tree of their own
     - slice_13, release_2
     - 60.6 to 61.6 ps (best; late spread 43.5)
   * - ``xbar_clock_skew``
     - the tree builder's tree
     - xbar_04 to xbar_06, release_2
     - 17.4, 24.0 and 21.5 ps alone (late arrivals only); 38.9 ps flat
       (late spread 19.5)
   * -
     - the map flops' clock gate fed one buffer earlier, on the built tree
     - xbar_05
     - spread from 22 to 39 ps on placement parasitics, dropped
   * -
     - a clock ECO sizing the clock gate and the leaves' parents on the
       routed crossbar's extraction (section 4)
     - xbar_clock_eco
     - 21.5 to 32.3 ps alone once routed (late arrivals only); off
   * - ``clock_insertion`` (top registers, partition pins, domain)
     - the tree builder's H-tree over the die, about 900 delay cells on
       placement estimates
     - top_07
     - 122.7, 28.5 and 191.4 ps; insertion 600.9 ps
   * -
     - a designed distribution from the port with taps, balanced on a
       global route of the clock alone
     - top_clock_1, top_09, release_2
     - 49.5, 36.7 and 152.6 ps; insertion 520.7 ps
   * -
     - a clock ECO sizing leaves, gates and pin drivers on extraction
     - top_clock_1, top_09
     - pins 30.1 to 22.8 ps, registers 38.3 to 49.6 ps; turned off
   * -
     - a clock ECO with delay cells ahead of every tap and pin driver, on
       extraction (section 3)
     - this record
     - see section 3

3. The top's branches, moved on the routed top
==============================================

**Cause.** The tree stage balances the top's taps and the partition pins
on a global route of the clock alone, with the platform's resistance and
capacitance for each layer. Its report in release_2 (clock_balance.rpt)
put the top's registers at a nominal mean of 455.3 ps late and the
partition pins with their insertion at 454.8 to 478.0 ps. After routing,
flat, the top's registers came at a mean of 416.5 ps late, 39 ps earlier,
while the partitions' registers came at 448.3 to 485.0 ps, within 7 ps of
their tree-stage figures. Why the top's short local trees come out so much
faster after routing than on the clock's own global route was not found;
the tree stage was not changed.

**Change.** The clock ECO (flow/top/clock_eco.tcl), which the top's ECO
stage runs first on the extraction of the routed top, has a second mode,
now the default (``CLOCK_ECO_MODE=pads``, mk/top.mk). Each tap driver and
each partition pin driver gains or loses delay cells (BUFx2, 22 ps each
at the slow corner, as the tree stage measured them) ahead of it, so that
its registers' mean, or the pin's arrival plus the partition's insertion,
comes nearest the partitions' mean with their insertion; then each
partition pin driver takes the size that brings it nearest. The cells'
short nets are routed by the ECO rounds that follow.

Moving the top's registers 35 ps later moved the pacer's ``rd_bsn``
broadcast to ``u_slice3`` from +1.2 to -20.9 ps in flat timing (run A
below), while the top's own timing read it at +68.3 ps (a scratch sta
session on run A's sign-off netlist and SPEF with the partition views and
the top's SDC; sign-off passed the top). The pin had
258 ps of slew from a BUFx2 at the far end of a long net, and the
partition views take their constraints at 0 ps input slew (specification,
section 5.6): flat, the slice's input hold cell took 235.7 ps on that edge.
On the two pins read that way the gap between the readings came to about
0.35 ps for each ps of slew: ``u_slice3/rd_bsn[30]``, 89.2 ps at 258 ps,
and ``u_slice2/rd_bsn[26]``, 61.9 ps at 181.6 ps (+111.9 ps against +50.0
ps flat). The top's ECO
(flow/top/eco.tcl) therefore has a step in its last round: each partition
input whose setup slack in the top's timing is under 0.75 times its slew,
with more than 60 ps of slew, has its driver sized up, and where that
leaves it over 60 ps, gets a BUFx8 of its own halfway from the driver.
Placed in the first round, the step picked seven other pins and not
``rd_bsn[30]`` (commit 3b2199b, stopped); in the last round it picks eight,
``rd_bsn[30]`` of ``u_slice3`` among them.

**Runs.** Each started from the routed top of release_2 (its 5_route.odb,
on the views of release_2's slice and crossbar, which did not change) and
ran the top's ECO stage, its whole sign-off run, and the flat clock report
and flat timing on sign-off's parasitics.

- A: delay cells only (commit 99e1062), in the release_2 clone, 7 threads.
- B: delay cells and pin driver sizes (the clock ECO of commit 56ebaff,
  given on the command line), in a copy of the release_2 build, 8 threads.
- C: B and the partition-input step in the last round (commit 21d3f59), in
  the release_2 clone, 7 threads.
- D: as C with the partition-input buffer beside the pin (commit 57e0cb1),
  in the copy of the release_2 build, 8 threads.

.. code-block:: text

   A, B and C  FLW-9863 clock: extracted, before the clock ECO, registers 421.1 to 456.3 ps (mean 436.0), skew 33.6 nominal; blocks 463.2 to 495.8 with insertion, skew 31.1 nominal
   A           FLW-9881 clock_eco: pads, target 477.0 ps, 28 cells changed (28 delay cells added and 1 taken out on 17 drivers, 22.0 ps a cell)
   B, C, D     FLW-9881 clock_eco: pads, target 477.0 ps, 30 cells changed (28 delay cells added and 1 taken out on 17 drivers, 22.0 ps a cell; 2 block pin drivers resized)
   B, C, D     FLW-9863 clock: extracted, after the clock ECO (pads; new nets without parasitics), registers 460.8 to 488.0 ps (mean 472.2), skew 26.0 nominal; blocks 476.9 to 484.3 with insertion, skew 7.1 nominal
   C and D     FLW-9906 eco: 8 partition inputs with less setup slack than 0.75 times their slew; 8 drivers resized, 6 buffers added, 0 pins still over 60 ps
   C           FLW-9902 eco slew: setup 30.7 to 26.5 ps, hold 9.5 to 9.1 ps
   D           FLW-9902 eco slew: setup 30.7 to 7.9 ps, hold 9.5 to 9.2 ps

Twelve taps gained two cells and three gained one, ``u_slice3``'s pin
gained one, and the crossbar's pin lost one of its two.

**Figures.** Sign-off's figures are the top's whole sign-off run; the
clock figures are ``make clock-report``'s and the flat ones ``make
flat-timing``'s, both on sign-off's parasitics (``CHECKS_FROM=signoff``).

.. list-table::
   :header-rows: 1
   :widths: 28 12 12 12 12 12

   * - Figure
     - release_2
     - A
     - B
     - C
     - D
   * - Top sign-off
     - PASS, 30
     - PASS, 30
     - PASS, 30
     - PASS, 30
     - PASS, 30
   * - Setup SS / hold FF (ps)
     - +20.5 / +5.5
     - +33.5 / +9.0
     - +33.5 / +9.0
     - +26.5 / +9.1
     - +7.9 / +9.2
   * - Worst slew, SS (ps)
     - 275.4
     - 275.3
     - 275.4
     - 276.5
     - 276.5
   * - Cells placed at the top
     - 19,961
     - 20,012
     - 20,012
     - 20,018
     - 20,018
   * - Flat setup, worst (ps)
     - +1.2 into ``u_slice3``
     - -20.9 (``rd_bsn[30]``)
     - -20.9 (``rd_bsn[30]``)
     - -0.6 (``rd_flush``)
     - -12.4 (``rd_flush``)
   * - Flat setup at the top's inputs (ps)
     - +1.6
     - +24.4
     - +24.1
     - +21.8
     - +24.7
   * - Flat hold, worst (ps)
     - +8.1
     - +8.1
     - +8.1
     - +8.1
     - +8.1
   * - Insertion, derated (ps)
     - 520.7
     - 512.5
     - 512.5
     - 514.4
     - 511.7
   * - Top's registers, mean late (ps)
     - 416.5
     - 451.3
     - 451.3
     - 451.3
     - 450.2
   * - Skew among the top's registers (ps)
     - 49.5
     - 44.2
     - 44.2
     - 43.6
     - 42.9
   * - Skew between partition pins (ps)
     - 36.7
     - 18.5
     - 5.4 (pass)
     - 5.8 (pass)
     - 5.4 (pass)
   * - Skew across the domain, derated (ps)
     - 152.6
     - 122.6
     - 111.8
     - 112.9
     - 110.8
   * - Skew inside the slices / crossbar (ps)
     - 60.6 to 61.6 / 38.9
     - 60.6 to 61.6 / 38.3
     - 60.8 to 61.6 / 39.2
     - 60.8 to 61.6 / 39.2
     - 60.8 to 61.6 / 39.2

The top's registers now sit within a few ps of the partitions' registers
(mid means 442.4 ps against 452.0 to 457.5 ps in run C), the partition
pins meet their share, and the domain figure fell by 40 ps. Of the flat
sections with less than 100 ps of setup margin in release_2, run C gained
at the top's inputs (+1.6 to +21.8 ps, since the top's registers, from
whose mean the input budgets count in the top's own sign-off, now lie near
the domain's mean), out of ``u_slice3`` (+32.1 to +42.9 ps) and out of the
crossbar (+90.9 to +122.2 ps), kept the slices' own paths (+5.6 ps; +5.3
ps in ``u_slice2``, whose clock pin driver was resized) and the input of
``u_slice2`` (+88.7 to +88.2 ps), and lost into ``u_slice3`` (+1.2 to -0.6
ps). The worst hold at FF stays +8.1 ps, inside the crossbar.

In run D the buffer beside ``rd_flush`` of ``u_slice3`` took 136.0 ps on
the slow edge of the long net that reaches it (81.5 ps halfway in run C),
while the slice's hold cell behind the pin gained 42 ps (155.1 to 112.9
ps), so that path lost 11.8 ps against run C. The top's own timing after
the ECO's last round read +26.5 ps in run C and +7.9 ps in run D.

**Outcome.** No run passes flat timing, so both changes are off by default
(``TOP_CLOCK_ECO=0``, ``ECO_PIN_STEP=0`` in mk/top.mk, commit ea75f52), and
the ECO stage runs the same commands as at release_2; the code of run C
(the buffer halfway) is what ``TOP_CLOCK_ECO=1 ECO_PIN_STEP=1`` runs. The
release figures of release_2 stand. The miss that remains is the pacer's
broadcast from the west units to ``u_slice3``: its nets cross most of the
die, and once the top's registers are clocked with the partitions the
path misses by 0.6 ps at best (run C). A repeater halfway and another
beside the pin, or a register stage in front of each slice with equal
latency on every lane, which would be an architecture change, are the next
steps; neither was tried.

4. The crossbar's clock drivers, sized on the routed crossbar
=============================================================

**Cause.** In stage_1's flat clock report the crossbar's registers behind
one leaf driver arrive within 3.0 ps of each other (median 0.5 ps), read
from sign-off's netlist and the report's session file (SS.tsv), while the
means of the 246 leaf drivers spread over 465.3 to 482.1 ps and those of
the 20 drivers above them over 467.3 to 480.9 ps. The drivers above with
15 to 21 leaves come latest, those with 8 to 12 earliest, so the spread
lies between the tree's branches, not inside them.

**Change.** An ECO round ahead of the crossbar's design round
(``ECO_STEP=clock`` of flow/xbar/eco.tcl, flow/xbar/clock_eco.tcl, on with
``XBAR_CLOCK_ECO=1`` in mk/xbar.mk, commit 288f82f) sizes drivers toward
the registers' mean before the ECO, on the routed, filled database and
its extraction, then legalizes and routes the changed cells' nets. It was
run on release_2's crossbar in the trial clone (run xbar_clock_eco, at
3 threads, then the ECO's design and hold rounds, the final report and
the GDS, as in the flow). Figures on the same extraction before routing,
derated late spread at SS over all 2,337 registers:

.. list-table::
   :header-rows: 1
   :widths: 60 20 20

   * - Version
     - Late spread (ps)
     - Kept
   * - before the ECO
     - 20.5
     -
   * - every driver one size a round, all at once (gate, parents, leaves)
     - 37.3
     - no, the mean 13 ps later
   * - clock gate swept (ICGx1 to ICGx2)
     - 18.2
     - yes
   * - the leaves' parents swept, those on one input net in turn (13 of 20)
     - 16.0
     - yes
   * - the leaves swept all at once (205 of 246 resized)
     - 24.7
     - put back
   * - the leaves furthest off the mean swept, at most eight a parent (86)
     - 19.6
     - put back (separate scratch session, not routed)

A larger driver loads its parent more and so moves its siblings, which is
why the sweeps all at once ran away. The committed round sizes the gate
and the parents only.

**Outcome.** Routed, the crossbar's own clock report (``make xbar-clock``,
late arrivals only, nominal) read 32.3 ps of skew against 21.5 ps on
xbar_06, insertion 186.4 to 218.7 ps. Its sign-off run (``signoff run``
into a folder of its own, 3 cores) gave SIGNOFF PASS with 28 checks,
setup +97.1 ps and hold +7.9 ps, and a clock skew figure of 32.4 ps
against 20.3 ps for release_2's crossbar; the clocks check passes on both
(port skew 21.8 ps against 12.0 ps, at most 44.45). A per-driver reading of both
databases at SS (nominal, each driver's registers) shows why: behind the
clock gate the 256 map registers came at a mean of 214.2 ps against 195.2
ps before, their four drivers' inputs 12 ps later (131 against 119 ps),
and the registers of the resized parents at 190.6 to 198.7 ps against
185.2 to 195.9 ps. The routed wires of the 22 rerouted nets were not
compared with the tree's, so why they came out slower than the estimate
was not found. The round stays off (``XBAR_CLOCK_ECO=0``), the crossbar
of release_2 stands, and the row keeps its best figure, 37.3 ps flat
(stage_1), of which 17.8 ps is the early part that no tree of this
insertion avoids (section 1).

5. What was not checked
=======================

- Runs B and D ran in a copy of release_2's build folder in a second clone;
  run B took the clock ECO's settings from the make command line, not from
  mk/top.mk.
- The scan simulation, four-state check, SRAM power, level report and
  hand-off were not run on runs A to D, and no ``--record`` or
  ``--release`` run was made of them (one ``--record`` run of C was
  stopped when D was started).
- The cause of the top's local trees coming out faster after routing than
  at the tree stage was not found, and the tree stage was not changed.
- The slice's and crossbar's trees were not rebuilt: their figures are
  release_2's. The crossbar's clock ECO (section 4) was judged by the
  crossbar's own clock report only; no flat clock report was made with
  it.
