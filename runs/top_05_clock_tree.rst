===============================================
top_05: block views and the top's clock tree
===============================================

The top was taken from placement through clock tree synthesis and timing
repair on views of the blocks written from their own databases: the
crossbar's routed 6_final.odb with its SPEF, and the slice's placed
3_place.odb, since the slice was still being routed. Each view is written
in a session with one corner loaded (slow, fast, typical) and a clock with
no driving cell, beside the block's netlist and a small file that states
its clock insertion. Figures that go through a slice rest on its placed
view and are estimates.

1. Views
========

``write_views.tcl`` reads the block's database at its latest stage. A
routed block is timed with its SPEF and a propagated clock, and its
insertion is the mean clock arrival over its registers (SRAMs aside). A
placed block has no tree, so its view carries the planned 240 ps at the
slow corner as an ideal latency, and 135 ps at the fast corner, where the
top's own tree arrives at 0.56 of its slow figure. The make targets follow
the blocks' databases by content and never run a block's own stages.

.. code-block:: text

   [INFO FLW-9702] bsna_xbar at slow: clock insertion 169.8 ps mean, 182.9 ps latest, over 2337 registers
   [INFO FLW-9702] bsna_xbar at fast: clock insertion 104.7 ps mean, 114.0 ps latest, over 2337 registers
   [INFO FLW-9702] bsna_slice at slow: clock insertion 240.0 ps mean, 240.0 ps latest, over 2759 registers

2. Failures
===========

Three runs of the tree stage stopped in hold repair with the resizer's
buffer limit:

.. code-block:: text

   [INFO RSZ-0046] Found 4962 endpoints with hold violations.
   [INFO RSZ-0032] Inserted 9392 hold buffers.
   [ERROR RSZ-0060] Max buffer count reached.

The worst hold path ran from ``ref_bsn[49]`` into its input register. The
input's minimum delay of 0 counts from the register nearest the mean
arrival, whose clock is taken early (0.95) while the capturing register's
is taken late (1.05), and OpenSTA gives no reconvergence credit between
the two. The tree builder had also left the top's registers spread over
130 ps: the reference registers at the west edge came 63 ps after the
mean of the north strip, and leaf buffers with 9 to 14 registers took
55 ps, with leaf nets stretched along the thin strips. Every input thus
lost 0.1 of the insertion to the derates and up to 100 ps to the spread.

3. Fixes
========

* Leaf clusters of at most 12 registers within 20 um (CTS_CLUSTER_SIZE,
  CTS_CLUSTER_DIAMETER) took the register mean from 440 to 402 ps.
* ``leaf_balance.tcl`` pads every early leaf with delay cells ahead of
  its input, up to the latest leaf of its clock, in passes that aim short
  and learn the cells' delays. Leaf drivers that also feed gates or other
  buffers first hand their registers to a buffer of their own, so that no
  pad moves another leaf.
* ``block_trunks.tcl`` takes the blocks' clock pins off the tree before it
  is built (``pre_cts.tcl``), and gives each block a trunk of BUFx12f
  repeaters every 100 um from a root buffer at the clk port, padded so that
  its pin plus the block's insertion lands on the register mean. The
  planned 280 ps trunk is a ceiling, since every added picosecond costs
  hold margin on the inputs.
* Hold is repaired first with the kit's HB delay cells, which the platform
  bars, and then with buffers, with the resizer's limit raised to 40% of
  the instances.

The figures of the tree stage are listed below, read in the flow's own
session at the slow corner with the clock wires estimated as M5.

==========================================  ===============  ===============
Figure                                      Before           After
==========================================  ===============  ===============
Register arrivals, nominal (ps)             349 to 482       474 to 517
Leaf means, late (ps)                       367 to 504       495 to 539
Delay cells in the leaves                   0                1,024
Hold endpoints before repair                5,703            493 after HB
Worst hold / setup after repair (ps)        stopped          -0.4 / -8.8
==========================================  ===============  ===============

4. Not checked
==============

With the slice's placed view, the clk pin of each slice loads its trunk
with the 571 fF of the slice's unbuffered clock net, so the slice trunks
came to 497 ps and the register tree was padded to 774 ps late to meet
them. These figures hold only until the slice's routed view replaces the
placed one, and the run from the tree on is repeated then.
