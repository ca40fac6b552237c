=========================================
slice_07: the CI checks on bad inputs
=========================================

The project's own checks of the placed slice were each run once on a bad
input, to see them fail, and on the real database, to see them pass.

1. Constraint check
===================

flow/common/ci_checks.tcl read an SDC that sources the slice's SDC and adds
a delay on a port the slice does not have (tests/cases/slice_sdc_missing_port.sdc,
``make slice-ci CI_SDC=...``). The run failed:

.. code-block:: text

   CI FAIL: SDC .../slice_sdc_missing_port.sdc: Error: slice_sdc_missing_port.sdc, 11 get_ports lane_parity matches nothing
   CI FAIL: SDC warning: [WARNING STA-0366] port 'lane_parity' not found.
   CI CHECKS FAILED: 2 failures

A scratch copy of the SDC without the ``aln_`` output delays (not kept)
failed on the unconstrained endpoints:

.. code-block:: text

   CI FAIL: check_setup: Warning: There are 260 unconstrained endpoints.
   CI FAIL: 260 unconstrained endpoints

2. Floorplan check
==================

tests/cases/slice_flipped_macro.tcl wrote a copy of the placed database with
the even SRAM of lane 0 unflipped, and flow/common/check_floorplan.tcl failed
on it:

.. code-block:: text

   FLOORPLAN FAIL: SRAM g_lane\[0\].u_lane.u_sram_even.u_macro (even) is R0, not MY
   FLOORPLAN FAIL: 410 cells inside the keep-out of SRAM g_lane\[0\].u_lane.u_sram_even.u_macro
   FLOORPLAN CHECK FAILED: 2 failures

3. Real database
================

On the slice's own 3_3_place_gp.odb (TAG_WIDTH 40, with ``rd_flush``)
both checks pass, as ``make slice-ci``
runs them. Their results are listed below.

=======================  ====================================================
Check                    Result
=======================  ====================================================
SDC names                every query matches, no STA warning while reading
Setup checks             check_setup clean, no unconstrained endpoint
Macros                   8 fixed, inside the core, on the site grid, apart;
                         check_placement clean after a scratch legalization
Supplies                 every VDD and VSS pin on its net, check_power_grid
                         clean on both nets
Utilization              52.7% at placement (TAG_WIDTH 40), below 54%
Pins, SRAMs, keep-outs   all on their edges, columns and orientations
Scan                     10 chains of 281 or 282 flops, one clock each
Layers                   MAX_ROUTING_LAYER M5, grid and pins on M5
=======================  ====================================================

The supply check was later run on a bad input too: tests/cases/
slice_cut_supply.tcl disconnects one cell's VDD pin in a copy of the placed
slice (TAG_WIDTH 38), and ci_checks.tcl then stops with the lines below.

.. code-block:: text

   case: _18272_/VDD disconnected
   CI FAIL: supply pin _18272_/VDD is not on a POWER net
   CI CHECKS FAILED: 1 failures

4. The cases in CI
==================

``make slice-ci-cases`` (part of ``make ci``) runs the three cases above on
the placed slice: the SDC with a missing port, the unflipped SRAM and the
cut supply pin. Each check must exit non-zero and print its own failure
line (``CI FAIL: SDC ... lane_parity``, ``FLOORPLAN FAIL: SRAM ... is R0``,
``CI FAIL: supply pin .../VDD is not on a POWER net``); otherwise the
target fails. All three failed as expected on the slice of the working
build. A scratch copy of the target that expected a line the check does not
print exited with status 2:

.. code-block:: text

   case sdc_missing_port: the check did not fail as expected (exit 2)
