=========================================
xbar_01: first synthesis and placement
=========================================

The crossbar (RTL of commit 56d8b75) was synthesized from the registered
AND-OR crossbar with the decoded lane map (256 select flops), then
floorplanned on the planned
110 by 60 um die, scan-swapped, stitched into 8 chains and placed. Timing
below is read at the slow corner with the 5% derates, scan in, ideal clocks
and placement parasitics (``make xbar-timing MODE=func``). Hold is read at
the fast corner before any hold repair.

1. Synthesis
============

The synthesized netlist (1_2_yosys.v) counts as follows. Cells are counted
without buffers and ties, as in the plan.

=======================  ==========  ==========
Figure                   Plan        Run
=======================  ==========  ==========
Cells                    24,000      15,280
Buffers and ties         --          2,882
Flops                    2,145       2,337
Cell area (um2)          2,750       2,612 (2,346 without buffers)
=======================  ==========  ==========

The decoded map adds 256 select flops over the plan's 64 map bits, and the
AND-OR select maps to about 5 cells a bit instead of the 8 that the plan
assumed for a 16:1 mux tree, so the crossbar is a third smaller than
planned. The core was kept at the planned size, because the crossbar is
sized by its wires, not its cells.

2. Placement
============

The tool's own lines:

.. code-block:: text

   [INFO FLW-9103] scan swap: 2337 flops replaced by SDFH
   [INFO FLW-9510] scan stitch: 8 chains, report in .../scan_chains.rpt
   [INFO GPL-1004] Minimum Feasible Density        0.4700 (cell_area / free_area)
   [INFO RSZ-0038] Inserted 92 buffers in 1 nets.
   report: setup wns 162.7 ps
   report: hold  wns -0.6 ps

The results at 3_place are listed below.

=============================  ================================
Figure                         Value
=============================  ================================
Setup WNS / TNS (func, SS)     +162.7 ps / 0 ps
Setup WNS (shift, SS)          +5,773.7 ps
Hold WNS / TNS (func, FF)      -0.6 ps / -23.0 ps, before repair
Worst path                     last flop of chain 0 to scan_out[0]
Worst register endpoint        map_data[45] to select_q[1][59], +251.0 ps
Utilization                    44.7% (cells, taps over 6,411 um2)
SLVT share                     21.3% of 19,365 cells
Chains                         8, 292 or 293 flops each
Runtime (4 threads)            synth 48 s, floorplan 72 s, place 2 min 31 s
Peak memory                    1.14 GB (global placement)
=============================  ================================

The worst path runs from the last flop of a chain near the south edge to
its scan_out pin at the north centre (160.4 ps of clock-to-output into
22 fF, 41 ps of wire), against the func budget of 500 ps. The lane paths
(input register, 16-way AND-OR, output register) keep 264 ps or more.

3. Notes
========

Utilization is 44.7% at placement against the 50% final target, which
leaves about 5 points for the clock tree, hold buffers and routing growth.
In shift mode OpenSTA leaves the 256 select flops behind the map clock gate
untimed (the gate's SE is held at 1, which passes no edge in OpenSTA);
sign-off times them. Nothing past placement was run.
