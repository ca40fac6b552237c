===========================================================
slice_stage: a register stage in front of each slice (E2b)
===========================================================

Flat timing of the release build (release_2) passed into ``u_slice3`` by
1.2 ps at SS, on the pacer's ``rd_bsn`` broadcast from the west units to
the far slice, and the clock ECO that aligns the top's registers with the
partitions' took that path to -0.6 ps at best (run record clock_skew). A
margin under 5% of the period calls for a register stage in front of each
slice. This record gives the change, what the first builds of the top with
it showed, and the figures of the top built on release_2's slice and
crossbar.

1. Change
=========

``rtl/bsna_slice_stage.sv`` (commit b59ade9) holds 85 flops a slice: the
read command (46 bits), the counter request (6) and the counter answer
(33). Four copies, ``u_slice_stage0`` to ``u_slice_stage3``, sit in the
top, each in a box of 22 by 6 um under its slice's read and counter pins.
The shared valid, start and BSN delay and the crossbar's map load take one
more stage, so the latency is 10 cycles and the on-time and early limits
move by one edge (interface specification, sections 2.3 and 2.4). The
change was reviewed as an architecture change (design review, findings R19
to R24). The slices and the crossbar are unchanged, and their version 2
budgets stand.

The testbench, the cycle reference, the Python model and the Murphi
pipeline model follow the new edges (commits dcf37ab and c527b28): ``make
sim`` passes all 12 runs (latency 10 cycles, 1,151.9 Gb/s), ``make
model-test`` passes 35 tests and ``make model`` passes ``slot``,
``slot_full`` and ``pipeline`` (626,952 states) and finds every negative
case. The testbench's on-time run failed with the on-time limit one edge
late, and the model's new counter tests and its boundary tests failed on
the old model and on a counter delay one edge short, in scratch copies.

Synthesis merges equal registers, and the four copies have equal inputs
from the pacer. A ``keep`` attribute on the stage's processes holds them
apart: the top's netlist has 85 flops in each copy.

2. Scan
=======

The top's first placement with the stage stopped in the scan stitch:

.. code-block:: text

   [ERROR FLW-9507] scan stitch: clk needs 12 chains of at most 350 flops, over its 11 bits

The top has 3,994 ``clk`` flops, 1,680 in the north strip and 2,314 below
the slice row, and no chain crosses the row, so 5 and 7 chains are needed.
A twelfth ``clk`` chain was added on bit 59 and the ring node's chain moved
to bit 60 (commit f858272). The chains now hold 330 to 336 flops.

3. Placement
============

The first routed attempt reached the tree with setup at -862.5 ps before
repair and -567.3 ps after it, on 1,088 endpoints, nearly all of them scan
ports and partition scan pins in func mode (run C of clock_skew read
-21.7 ps at the same point). The path from ``scan_in[21]`` to
``u_slice2/scan_in[1]`` ran through 11 buffers by way of x = 591 um and
back:

.. code-block:: text

   wire11125 (44, 150)  wire11124 (155, 106)  wire11123 (263, 77)
   wire11122 (373, 77)  wire11121 (484, 65)   wire1856 (591, 52)
   wire9765 (420, 47)   place5098 (249, 43)   wire8787 (382, 39)
   wire8786 (485, 35)   place5097 (597, 32)   -> u_slice2 (319 to 462, 78)

Global placement had left the buffers that its timing-driven repair kept
far off the net, and the resizer then buffered the long wires between
them. Taking the stage boxes out of global placement (the registers are
moved into them after it) left the same picture: with the kept buffers
removed after global placement, the next try still routed the output of
``out_data[588]`` through its inverter at x = 587 um, between its flop at
329 um and its port at 343 um, and global routing read -592.0 ps on 635
output ports. So global placement itself leaves small free cells far
outside the span of their nets' pins. Why it does so here and not in
release_2 was not found.

The fix, in ``flow/top/post_global_place.tcl`` (commits c6426be and f5358cd):

- the buffers that timing-driven global placement kept are removed (1,659),
  and the resizer buffers those nets again along their routes,
- every free cell of up to four signal pins that stands more than 20 um
  outside the span of its nets' other pins is moved to the middle of that
  span, in up to four passes (1,105 cells),
- the stage registers are moved into their boxes.

After it the two paths above are direct: ``scan_in[21]`` reaches
``u_slice2`` through its port buffer and three repeaters, and the
inverter of ``out_data[588]`` stands at x = 336 um.

4. Clock tree
=============

Each stage box is a compact region of the top's tree with a tap of its
own. In the first tree, stages 1 and 2 hung on feeds of 216.9 and 215.1 um
against the strips' 185 to 199 um, and came 16 to 30 ps late, which the
balance step cannot take back, since it only adds delay. A compact tap is
now fed on a path no longer than the strips' mean (5 um of tolerance), and
all four stage feeds are 77.8 to 77.9 um long, padded by the balance step.

.. code-block:: text

   tree stage, nominal             first tree    now
   skew among the top's registers  62.0 ps       24.3 ps
   skew between block pins         24.5 ps        1.3 ps
   slice stages, derated mean      475.8 to 506.7  484.9 to 489.8 ps

5. Routing and ECO
==================

Global routing converged with no overflow (9.00% of M2 to M7, against
8.66% in release_2) and the flow's setup and hold after its repair read
+12.2 and +10.0 ps (release_2: +11.3 and +10.0 ps). Detailed routing
finished with no violation. The routed database was copied into a second
clone, and the ECO stage was run on it twice, in parallel:

- run stage_1 with the clock ECO and the partition-input step
  (``TOP_CLOCK_ECO=1``, ``ECO_PIN_STEP=1``),
- run stage_1_noeco with both off, as the ECO ran at release_2.

The clock ECO moved the top's registers from a mean of 436.0 to 472.2 ps
on its extraction (skew 33.6 to 26.0 ps nominal) and the partition pins
from 31.1 to 7.1 ps of spread with their insertion. The step then acted on
11 inputs, five of them ``u_slice3`` scan pins and five ``rd_bsn`` D pins
of ``u_slice_stage3`` whose nets from the pacer came to 205 to 298 ps of
slew (83 to 202 ps of setup slack).

6. Sign-off
===========

Each level's whole sign-off run, at the commits named in runs/runs.csv:

.. code-block:: text

   bsna_slice  SIGNOFF PASS bsna_slice: 29 passed (second run, after --record --only bench)
   bsna_xbar   SIGNOFF PASS bsna_xbar: 28 passed
   bsna_top    SIGNOFF PASS bsna_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record   (--record)
   bsna_top    SIGNOFF PASS bsna_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults             (second run)

The slice's first run failed only its record check, since the bench's
latency went from 9 to 10 cycles. The top's figures against release_2:

============================  ==============  ==============  ===============
Top, sign-off                 release_2       stage_1         stage_1_noeco
============================  ==============  ==============  ===============
Setup, SS                     +20.5 ps        +12.4 ps        -21.0 ps
Hold, FF                      +5.5 ps         +7.5 ps         +9.2 ps
Cell area                     2,858.4 um2     3,378.0 um2     --
Synthesized cells             10,485          11,121          11,121
Static drop, worse rail       1.43%           1.43%           --
Power                         116.9 mW        117.9 mW        --
============================  ==============  ==============  ===============

stage_1_noeco's run was stopped after its slack check failed:

.. code-block:: text

   Startpoint: u_slice3 (rising edge-triggered flip-flop clocked by clk)
   Endpoint: scan_out[39] (output port clocked by clk)
                                           -0.0210   slack (VIOLATED)

So the clock ECO and the step are now the defaults.

7. Flat timing and clock report
===============================

``make flat-timing CHECKS_FROM=signoff`` on stage_1 (worst per section,
func mode, ps):

.. code-block:: text

   section           func SS setup     func SS hold    func FF hold
   top                         22.4             26.7             7.5
   u_slice0..3            5.2 to 5.7             31.2      9.6 to 9.8
   u_xbar                     274.7             29.3             8.1
   u_slice0 in                274.5             98.3            41.2
   u_slice1 in                203.9            101.2            38.4
   u_slice2 in                 70.0             94.7            31.0
   u_slice3 in                -19.3            101.7            31.9
   u_slice3 out                12.5             51.2            37.8
   u_xbar in                  221.3            123.1            43.9
   u_xbar out                 186.4             58.0            31.1

The worst path into ``u_slice3`` is a scan path in func mode, from
``scan_in[37]`` on the west edge through its port buffer, four repeaters,
the step's buffer and the slice's hold cells to the SI pin of
``u_slice3/g_lane[2].u_lane.u_read.aligned_data[46]``: the input budget of
100 ps counts from a register at 489.3 ps, and the wire of about 560 um
takes 514 ps from the port buffer to the step's buffer. The read command into ``u_slice3``, the limit of release_2
at +1.2 ps, now comes from E2b a few um away. The top's own paths, whose
worst was +1.6 ps at its ``rx_valid`` inputs in release_2, read +22.4 ps.

``make clock-report``:

.. code-block:: text

   group        pins  clock pin  nominal max     min    mean  derated max     min    mean    skew
   u_slice0     2775      248.5        494.8   433.7   472.7        519.5   412.0   496.3    61.0
   u_slice3     2775      240.5        486.8   425.8   464.7        511.1   404.5   488.0    61.0
   u_xbar       2337      287.3        484.6   447.3   473.6        508.8   425.0   497.3    37.3
   top          3994          -        473.4   417.5   459.0        497.1   396.6   481.9    55.9

   pass    519.5 ps  (at most 590)  insertion, derated, worst pin
   pass      8.9 ps  (at most 14)  skew between partition clock pins, with their mean insertion, nominal
   FAIL     55.9 ps  (at most 14)  skew between the top's own registers, nominal
   FAIL    122.9 ps  (at most 100)  skew across the clk domain, derated

The top's registers now have a nominal mean of 459.0 ps against the
partitions' 464.7 to 473.6 ps (416.5 against 448.3 to 485.0 ps in
release_2), and the partition pins pass their share. The domain figure
fell from 152.6 to 122.9 ps. The top's own spread rose from 49.5 to 55.9
ps, and its late spread is 35.8 ps.

8. What was not checked
=======================

- The slice and crossbar databases are release_2's. Their synthesis at
  the new package was run and compared byte for byte with release_2's, and
  their later stage files were then given new dates by hand so that make
  would not redo stages whose inputs had not changed in content (the
  slice's ECO stamp had changed only through a CI target added to
  mk/slice.mk). No stage of either was rebuilt.
- The top was built in a clone, and its ECO runs in two copies of that
  clone's build folder. stage_1 ran with the ECO options of the current
  mk/top.mk given in that clone's copy, before the comment above them was
  rewritten.
- No ``--release`` run, no ``make handoff`` and no clean-checkout ``make
  signoff`` were made of this build.
- Why global placement left about 1,100 small cells far off their nets
  with the stage in, and not in release_2, was not found.
- The func-mode scan path into ``u_slice3`` was not repaired.
