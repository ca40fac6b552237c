=========================================
xbar_02: global route and congestion
=========================================

The placed crossbar of xbar_01 was routed globally on M2 to M6 with the
platform's 0.25 layer adjustment (``make xbar-congestion``), the clock as a
signal since the tree is not built yet. The plan sized the height from the
1,040 wires that a map of j to j+8 sends across the centre line. In the
netlist every input lane reaches all sixteen output selects, whatever the
map, so this route carries the worst case for every map at once.

1. Result
=========

The tool's own lines:

.. code-block:: text

   Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
   M2              165837        109723           66.16%             0 /  0 /  0
   M3              226040        112564           49.80%             0 /  0 /  0
   M4              173707         96135           55.34%             0 /  0 /  0
   M5              166761         54135           32.46%             0 /  0 /  0
   M6              114218         40827           35.74%             0 /  0 /  0
   Total           846563        413384           48.83%             0 /  0 /  0
   [INFO GRT-0018] Total wirelength: 287138 um

The centre line crosses 1,555 M2, 1,250 M4 and 938 M6 tracks. There is no
overflow on any layer, so the 60 um height is confirmed and the die stays
at 110 by 60 um.

2. Map
======

The congestion map is written to build/xbar/congestion/congestion.png.
Usage is highest (80 to 100% of a tile's capacity) in a band over the
middle of the core, where the sixteen select trees of each bit meet, and
falls to 40 to 60% at the pin edges. Since M6 is used at 36% on average, the
crossbar also leaves room for the lane wiring of the top on M7 above it.

3. Not checked
==============

Detailed routing, and the route after the clock tree and hold repair, were
not run.
