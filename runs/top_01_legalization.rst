==========================================
top_01: legalization fails in the regions
==========================================

The first top run placed the four slices and the crossbar as hard blocks
at their slots and kept the top's registers in three regions by name: the
lane input registers in the north strip, the reference register, pacer,
ring node, crossings and reset synchronizers in the west region, and the
output staging in the south strip. The slice view came from the slice's
floorplan database, as its placement was not ready.

1. Failure
==========

Global placement held every region member in its region, but detailed
placement failed:

.. code-block:: text

   [INFO FLW-9601] region north_strip: 1584 instances
   [INFO FLW-9601] region west_region: 981 instances
   [INFO FLW-9601] region south_strip: 1107 instances
   Diamond Move Failure:           2925
   [INFO DPL-0034] Detailed placement failed on the following 2925 instances:
   [INFO DPL-0035]  wire5930
   [INFO DPL-0035]  load_slew6028
   [ERROR DPL-0036] Detailed placement failed.

2. Diagnosis
============

The legalizer keeps every cell that is not in a region's group outside the
region, whatever the region type. The input and output port buffers, the
logic between the registers and the repair buffers join no group, and
6,373 of them stood inside a region after global placement, 3,246 in the
north strip alone. The strips are 8 um tall with slices or the crossbar on
their other side, so those cells had no legal site within the legalizer's
reach. Giving them to the region that held them (tried next) failed again
on cells at the region edges (DPL-0017, then 917 failures with a 1 um
margin).

3. Fix
======

The regions guide global placement only. ``release_regions.tcl``
(PRE_DETAIL_PLACE_TCL) checks that every member stands in its region
(within half a micron, since global placement holds a cell's centre) and
then removes the groups and regions, so legalization moves cells only to
the nearest free sites.

================================  ===============  ==================
Figure                            Before           After
================================  ===============  ==================
Cells that failed legalization    2,925            0
Detailed placement                DPL-0036 error   done, 0 violations
================================  ===============  ==================

Timing of this run was not judged, as its slice view had no placement.
