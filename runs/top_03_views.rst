=====================================================
top_03: stale slice view and the west units' box
=====================================================

After top_02 the worst paths ran from the pacer to the slices' rd_bsn
pins, and a design-wide 320 ps slew limit (added because the block views
carry no slew limit on their pins, which had left a 1,877 ps slew at
u_slice1/rd_bsn[28]) made them worse rather than better.

1. Diagnosis
============

The slice view had been written from an earlier placement of the slice,
whose pins stood on the opposite edges: the read command and aligned
outputs on the north edge and the lane inputs on the south. The slice's
current database has them as planned.

.. code-block:: text

   view:     PIN rd_bsn[20]  RECT 57.696 68.916 57.72 69     (north edge)
   database: rd_bsn[2]       63408 0 63432 84                 (south edge)

Global placement also spreads a region's members over the whole region,
so the reference registers spread over x = 15 to 219 um of the 240 um west
region, and the ring reset synchronizer stood 220 um from its pin.

2. Fix
======

The slice views were written again from the slice's current database
(``make top-abstracts``; views are rebuilt whenever a block's database is
newer). The west units (reference register, pacer, ring node, crossings,
reset synchronizers) now get a 60 by 60 um box next to their west-edge
pins and the channel (``WEST_UNITS`` in geometry.py) instead of the whole
west region.

The RTL in the working tree had moved on (TAG_WIDTH 40 and a new rd_flush
port on the slice), which the placed slice does not have yet, so this run
synthesized the top from the committed RTL (f22049b, a copy under
build/top/rtl_head) to match the slice view.

==========================  ==============  ==============
Figure (func, SS)           Before          After
==========================  ==============  ==============
Setup WNS                   -434.4 ps       +107.1 ps
Setup TNS                   -74,233 ps      0 ps
Hold WNS (FF, no repair)    +0.2 ps         -0.7 ps
Cells                       21,316          14,148
Utilization                 51.2%           49.6%
==========================  ==============  ==============

3. Not checked
==============

The flow's own timing repair runs after the clock tree, which was not run,
so slack here is before repair and with ideal clocks.
