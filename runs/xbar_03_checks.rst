==================================
xbar_03: CI checks of the crossbar
==================================

``make xbar-ci`` runs the crossbar through global placement and then two
checks on 3_3_place_gp.odb: the shared constraint, macro and supply checks
(flow/common/ci_checks.tcl, with flow/xbar/bsna_xbar.sdc) and the
crossbar's own floorplan and scan check (flow/xbar/check_floorplan.tcl).

1. Result on the placed crossbar
================================

.. code-block:: text

   CI CHECKS PASSED: constraints, 0 macros, supplies
   utilization 44.7% (cells and taps over 6411 um2 of core; final target 50%)
   chain 0: 292 flops
   ...
   chain 7: 293 flops
   M6 supply straps: 10
   FLOORPLAN CHECKS PASSED: utilization, pins, 8 chains, layers

2. Seen to fail
===============

The floorplan check was run once on a scratch copy of the database
(build/xbar/ci_bad/bad.odb, made by a one-off session that moved
xin_data[300] from the north edge to the south edge and cut scan_in[3]
from its first flop). It exited with status 2:

.. code-block:: text

   FLOORPLAN FAIL: port xin_data[300] is not on the north edge
   FLOORPLAN FAIL: port xin_data[301] is out of lane order on the north edge
   FLOORPLAN FAIL: chain 3 does not reach scan_out[3] (0 flops followed)
   FLOORPLAN FAIL: the chains hold 2045 of 2337 scan flops
   FLOORPLAN CHECKS FAILED: 4 failures

The shared checks were seen to fail on the slice's bad inputs (slice_07).
