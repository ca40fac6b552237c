======================================================
xbar_04: clock tree, routing and a trial sign-off
======================================================

The placed crossbar of all_01 was taken through the clock tree, global and
detailed routing and the final report to a GDS (``make xbar-cts``,
``xbar-grt``, ``xbar-route``, then the flow's final and GDS steps), with
4 threads. The settings from the tree on stand in flow/xbar/layout.mk, so
that a change there reruns the flow from the tree and not from synthesis.
A whole sign-off run was then made on a copy of this database, to find
what the layout still lacked before the run that counts.

1. Clock tree
=============

The tree was built with LVT buffers (BUFx4, BUFx8, BUFx12f) and the clock
wire modelled on M5 (flow/xbar/pre_cts.tcl), since the platform's clock
wire figure of 51 ohm/um is nearly three times that of M5. The builder
split the clock into the register net (2,081 sinks in 215 clusters) and
the net behind the map clock gate (256 select flops), and balanced them
with no delay buffer. The crossbar's own report (``make xbar-clock
CLOCK_STAGE=4_cts``) reads, at the slow corner without derate:

.. code-block:: text

   clock: 2337 register clock pins, 490 tree buffers, 1 clock gates
   clock: insertion min 194.2 ps, mean 203.3 ps, max 211.6 ps
   clock: skew 17.4 ps
   clock: worst clock-pin slew 21.6 ps        (typical corner)

Timing repair after the tree (flow/xbar/post_cts.tcl, with the SDC read
again so that the port budgets count from the mean arrival) inserted
3,197 hold buffers, almost all on the inputs, whose minimum delay of 0
counts from the mean arrival.

2. Global and detailed route
============================

The global route after the tree and the repair has no overflow:

.. code-block:: text

   Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
   M2              165586        112851           68.15%             0 /  0 /  0
   M4              173707        103675           59.68%             0 /  0 /  0
   M6              114218         44363           38.84%             0 /  0 /  0
   Total           846312        440488           52.05%             0 /  0 /  0
   [INFO GRT-0018] Total wirelength: 307388 um

The detailed router started from 15,271 violations and reached 0 in its
seventh iteration (15,271, 3,995, 3,692, 136, 2, 2, 0), in 47 minutes on
4 threads with a peak of 9.6 GB.

3. Trial sign-off
=================

The trial run passed placement, grid, routing, DRC (no marker beyond the
20,678 of the rules that stock blocks break), LVS, slack in both modes at
all three corners, clocks, the constraint checks, bench, coverage and
mutants. It found three faults of the layout, listed below with their fix.

==============================================  ====================================================
Seen                                            Fix
==============================================  ====================================================
Yosys cannot read the final netlist: the scan   the stitch now names each buffer's net apart from
enable buffers and their nets share names       the buffer (flow/common/scan_stitch.tcl)
(112 nets), so every netlist check stops
8 ``scan_out`` ports driven straight by a flop  ``SCAN_PORT_BUFFERS = 1`` in flow/xbar/config.mk
58 pins over the 320 ps slew limit at SS        repair after global route aims 20% inside the slew
(worst 380 ps), on nets of about 40 loads       and capacitance limits (flow/xbar/layout.mk)
==============================================  ====================================================

The main figures of the trial are given below.

==============================  ==============  ==============
Figure                          Flow            Sign-off
==============================  ==============  ==============
Setup worst, func (ps)          +8.1 (at GRT)   +2.3 (SS)
Hold worst (ps)                 +5.3 (at GRT)   +7.7 (FF)
Clock latency (ps)              203 (mean)      188
Clock skew (ps)                 17.4            23.0
Port register skew (ps)         --              14.0 (limit 44.5)
Clock-pin slew at TT (ps)       21.6            25.1
Utilization                     49.7%           49.7%
Placed cells                    23,171          23,171
Wire length (um)                307,388 (GRT)   262,772
==============================  ==============  ==============

The worst setup path is an input lane, ``xin_data`` to its input register,
where the hold buffers of the minimum delay take most of the 204 ps that
the crossbar keeps of that path.

4. Not checked
==============

Equivalence, gate simulation, structure, crossings, power and IR drop could
not run on the trial, because its final netlist did not read. The record
check waits for the first run with ``--record``.
