================================================
slice_11: route, ECO and the first whole sign-off
================================================

The slice of commit 9d67bff was taken from its clock tree (slice_10) to
GDS with ``make slice-final THREADS=8``: global route, detailed route, the
ECO stage (flow/common/eco.tcl) and the final report and GDS. The layout is
in doc/images/slice_route.png (``make slice-image``). Sign-off was run whole
with ``signoff run signoff/bsna_slice.toml -j 8 --record`` into
build/signoff/bsna_slice.

1. Tool lines
=============

Global and detailed route, and the ECO stage, report:

.. code-block:: text

   M2    195244   75538   38.69%   0 / 0 / 0
   M3    251471   93621   37.23%   0 / 0 / 0
   M4    197913   49005   24.76%   0 / 0 / 0
   M5    180270   17928    9.95%   0 / 0 / 0
   [INFO DRT-0199]   Number of violations = 0.
   [INFO FLW-9801] eco routed: worst setup -20.5 ps, worst hold -34.1 ps, setup tns -447.1 ps
   [INFO FLW-9803] eco: 114 nets changed
   [INFO FLW-9801] eco repaired: worst setup -16.7 ps, worst hold -31.1 ps, setup tns -199.9 ps

2. The ECO stage
================

The ECO stage repairs what the extracted timing of the routed database
still misses. Two of its first forms failed on this database. A reroute of
the changed nets alone left about 900 untouched nets broken
(``checkConnectivity break``) and then crashed the router, so the stage now
routes every signal net again along its guides (28 minutes with 8
threads). The first whole sign-off run then found 10,885 DRC markers and
8,189 Min_Area markers on M2: the stage had written its database after
``extract_parasitics``, which drops the router's patches. It now writes the
database before it extracts, and copies the routed database unchanged when
timing is met.

The ECO's repair itself gained little. The misses left are port paths
whose setup budget can't take the delay that their hold needs (section 4).

3. Results
==========

The sign-off figures of the routed database without the ECO (a separate
run on a copy) and of the final database with the ECO are listed below.

=======================================  ==================  ==================
Figure                                   Without ECO         Final, with ECO
=======================================  ==================  ==================
Setup, func SS                           -8.5 ps (7 ends)    -0.04 ps (1 end)
Hold, func FF                            -42.8 ps (11 ends)  -41.3 ps (11 ends)
Hold, func TT / SS                       -32.9 / -17.8 ps    -32.4 / -20.8 ps
Clock latency, SS derated (mean)         244 ps              244 ps
Clock skew / port skew                   not read            67 / 39 ps
Clock-pin slew, typical                  not read            35.7 ps
Utilization (no fill)                    55.6%               55.6%
Router and DRC markers                   0 / 0               0 / 0
Static IR drop, VSS                      0.899% (6.29 mV)    0.896% (6.27 mV)
Power on the workload                    not read            20.3 mW
=======================================  ==================  ==================

The final run ends as below. Both open checks stand in signoff/pending.

.. code-block:: text

   OPEN  slack        29 of 36 items passed, 58 s
   OPEN  ir           1 of 2 items passed, 447 s
   SIGNOFF OPEN bsna_slice (not signed off): 25 passed; open: ir, slack; not applicable: frozen, antenna, rebuilt, levels, goals, faults, record

Every other check passed: function (bench, coverage, mutants, gatesim),
logic (size, equiv, rtl, structure, crossings), layout (placement, macros,
grid, routing, power), decks (drc, lvs) and timing (sdc, constrained,
exceptions, clocks, electrical, corners, parasitics). The figures were
recorded in runs/signoff.csv.

4. Misses
=========

**Hold at the ports.** The worst paths are ``scan_in[0]`` into the head of
chain 0 (``g_lane[0].u_lane.u_read.aligned_data[0]``), ``rst_n`` into
``rst_q`` and ``rd_flush`` into ``flush_command[1]``. Their registers sit on
leaves of the register tree that hang far from their branch buffer and are
clocked 30 to 60 ps after the register mean, while the 700 ps input budgets
of these ports leave no setup room for the delay. Choosing the
earliest-clocked flop of each chain as its head, and hanging ``rst_q`` and
the read command registers on an earlier net, are the next changes.

**IR drop.** The VSS drop peaks at 0.896% under the clock buffers next to
the clock pin, against the partition's 0.8% share. The grid has M1 and M2
rails and M5 straps only (flow/slice/pdn.tcl), and the clock buffers there
draw the most current per area.

**Utilization.** 55.6% against 54%. The hold repair after the tree took
about 2 points (delay cells and buffers at the lane inputs and the SRAM
inputs).

**Skew.** Sign-off reads 67 ps of clock skew inside the slice against the
20 ps nominal share of the specification. The mean insertion of 244 ps
(derated) is within the 252 ps share.

5. Not checked
==============

Flat timing with the top and the crossbar was not run. The slice's views for
the top were not written again from this database.
