=======================================
slice_02: power grid built twice
=======================================

The first floorplan of the slice did not end. The grid step ran for 28
minutes and grew to 23 GB before it was stopped. Its log ended after the
SRAM grids with a second pass over the core grid:

.. code-block:: text

   [INFO PDN-0001] Inserting grid: sram - g_lane\[3\].u_lane.u_sram_odd.u_macro
   [INFO PDN-0001] Inserting grid: core

1. Cause and fix
================

The slice's grid script called ``pdngen`` itself, and the flow's own grid
step calls ``pdngen`` again after sourcing ``PDN_TCL``. The second call on a
database that already holds the grid does not finish. The same script run
once in a scratch session took one second. The script now only defines the
grid, and the checks that need the finished grid (M5 straps of both nets
across every SRAM, ``check_power_grid`` on VDD and VSS) moved to
``POST_PDN_TCL`` (flow/slice/pdn_check.tcl).

The check then stopped on 64 unconnected M1 shapes at the core's west edge.
They were the pins of TIEHI cells that tie fanout repair had left unplaced
beside the SRAMs' write mask pins, so at this step the grid check runs with
``-floorplanning``. The CI check repeats it in full after a legalization.

2. Figures
==========

The grid step before and after the fix is compared below.

=====================  ==================  ==================
Figure                 Before              After
=====================  ==================  ==================
Grid step runtime      stopped at 28 min   11 s
Peak memory            23 GB               0.74 GB
M5 straps per SRAM     --                  at least 2 of each net
check_power_grid       --                  all shapes connected
=====================  ==================  ==================
