=====================================
slice_04: pins moved by the flow
=====================================

The floorplan check of the first placed slice failed on every lane and
aligned port:

.. code-block:: text

   FLOORPLAN FAIL: port aln_data[0] is not on the south edge
   FLOORPLAN FAIL: port aln_data[0] of lane 0 lies outside its column

The database had ``aln_data[0]`` at (84.6, 69.0) on the north edge and
``clk`` at x 64.1, although the floorplan step had placed them at their
groups' spans (``pins: 758 pins placed by interface``).

1. Cause and fix
================

The pins are placed by FOOTPRINT_TCL in the floorplan step. The placement
step's pin placer runs unless FOOTPRINT_TCL is set, but the flow erases that
variable outside the floorplan stage, so ``place_pins`` ran at 3_2 and
placed all 758 pins anew. The pin script used ``place_pin -placed_status``,
which left the pins movable. It now places them fixed, and the pin placer
finds nothing to move:

.. code-block:: text

   [INFO PPL-0002] Number of I/O             0

2. Figures
==========

The placement at 3_place before and after the fix is compared below.

=======================  ==========  ==========
Figure                   Before      After
=======================  ==========  ==========
Pins on their groups     0 of 758    758 of 758
WNS (ps)                 -10.2       0 (+1.3)
TNS (ps)                 -205.7      0
Floorplan check          failed      passed
=======================  ==========  ==========
