==================================================
scan_01: scan shift and four-state reset check
==================================================

Every scan chain of every level was flushed in a zero-delay Icarus simulation
of the placed netlists, and once more with the slice after clock tree
synthesis and the crossbar after global routing. The RTL of the top was
then simulated from an unknown state through both resets at their minimum
lengths. No routed netlist exists yet, so ``make scan-sim``, which reads the
6_final netlists, has not run.

1. Scan shift
=============

1.1 Method
----------

``make scan-sim-placed`` writes each level's netlist from its 3_place.odb
(tb/scan/write_netlist.tcl, physical-only cells left out) and runs
``make scan-sim`` on those netlists. The cell models are built by Yosys
``read_liberty`` from the kit's typical views of the three Vt flavours. The
clock gate comes from tb/models and the SRAM from rtl/macros.

Each level is simulated alone from its own scan ports, and the top is
simulated with the partitions' netlists linked under it, from
``scan_in[59:0]`` to ``scan_out[59:0]``. Shift mode holds ``scan_en`` and
``test_mode`` high and both resets low, and the functional inputs are left
undriven. Both clocks run at 10 ns, with ``ring_clk`` a quarter period
behind ``clk``. Every chain is shifted 400 zeros, a walking one (one cycle
later for each chain), zeros again and then 0011 repeated with a phase for
each chain, 1,561 cycles in all for a slice and 1,611 for the top.

The walking one gives each chain's length. Every bit seen at ``scan_out``
is then compared with the bit shifted in one length earlier, inverted once
per flop, since SDFH has QN only. A run fails on an unknown bit, a bit off
the pattern, a length over 350, a scan port width other than the package's
chain count, or a sum of lengths other than the number of flops in the
netlist, so every flop must sit in exactly one chain.

1.2 Netlists
------------

The netlists used in the two runs are listed below.

=========  ==================================  ==================================
Level      Run ``placed``                      Run ``cts``
=========  ==================================  ==================================
Slice      3_place.odb                         4_cts.odb (clock tree, 346 BUFx24)
Crossbar   3_place.odb                         5_1_grt.odb
Top        3_place.odb                         3_place.odb
=========  ==================================  ==================================

The ``cts`` run named its netlists through the make variables:

.. code-block:: text

   make scan-sim SCAN_RUN=cts SCAN_SLICE_NETLIST=.../bsna_slice.v \
        SCAN_XBAR_NETLIST=.../bsna_xbar.v SCAN_TOP_NETLIST=.../bsna_top.v

1.3 Results
-----------

Both runs gave the same chains, as follows.

===================  ======  =================================  ===========
Level                Chains  Lengths                            Flops
===================  ======  =================================  ===========
Slice (each)         10      275 (bit 0), 276 (bits 1 to 9)     2,759
Crossbar             8       292 (bits 0 to 6), 293 (bit 7)     2,337
Top, ``clk``         11      326 (bits 48 to 57), 327 (bit 58)  3,587
Top, ``ring_clk``    1       234 (bit 59)                       234
Top, all levels      60      234 to 327                         17,194
===================  ======  =================================  ===========

The longest chain (327) leaves 23 flops under the limit of 350. The top run
found each slice's chains at bits 0 to 39 and the crossbar's at 40 to 47 with
the lengths of their own runs.

.. code-block:: text

   check: bsna_slice: 10 chains, 2759 flops, lengths 275 to 276: pass
   check: bsna_xbar: 8 chains, 2337 flops, lengths 292 to 293: pass
   check: bsna_slice: chain 4: BROKEN: unknown or unsettled bit x after the flush, edge 404
   check: bsna_slice: 10 chains, 2759 flops, lengths 275 to 276: 1 broken chain found, as expected
   check: bsna_top: 60 chains, 17194 flops, lengths 234 to 327: pass
   scan-sim: PASS (placed netlists)

The simulations ran two at a time and took the times below, in seconds.
The whole target of the ``placed`` run includes writing the three netlists.

=========================  ==========  ==========
Simulation                 placed      cts
=========================  ==========  ==========
Slice                      17          24
Crossbar                   21          24
Slice with one SI cut      16          18
Top with all partitions    167         163
Whole target (wall)        169         166
=========================  ==========  ==========

2. Seen to fail
===============

The target always runs a copy of the slice netlist in which
tb/scan/scan_netlist.py has disconnected the SI pin of the flop halfway
down the file (``g_lane[2].u_lane.u_counters.filler_count[11]``). The
floating pin makes chain 4 unknown after the flush, and the target passes
only when exactly that one chain of ten fails.

The quarter-period lag of ``ring_clk`` was tried once on a scratch copy of
the placed top in which one ``clk`` flop (``u_lane_inputs.lane_data[509]``)
was moved to ``ring_clk``. Its chain skipped a bit at each crossing and
failed:

.. code-block:: text

   CHAIN 54 BROKEN: 1287 bits differ from the pattern, first at edge 325 (0)
   SCAN FAIL 1 chains

3. Four-state reset check
=========================

``make four-state`` simulates the top RTL in Icarus, in which every flop
and SRAM word starts unknown. ``rst_n`` is held low over exactly 16 rising
edges of ``clk`` and ``ring_rst_n`` over 8 of ``ring_clk``, both from the
start. Inputs that the interface leaves unread (lane and reference words
without valid) are held unknown. From each reset's release, every output
except ``out_bsn`` is checked at every falling edge of ``clk``, and
``out_bsn`` is checked while ``out_valid`` is high.

The run covers 400 idle cycles after both releases. The ring then reads ID,
writes CONTROL (enable, depth 1) and APPLY, and polls STATUS until the apply
is done. Four reference blocks follow back to back, with one block on lane
0, which is read back as data. The figures are listed below.

=============================================  ==========
Figure                                         Value
=============================================  ==========
``clk`` cycles checked                         1,070
``ring_out`` samples checked                   992
Valid output words                             128
Data words on lane 0 (the rest filler)         32
Unknown bits seen                              0
=============================================  ==========

A second run compiles a copy of rtl/bsna_read_delay.sv without the reset of
``sop_q``, and must report an unknown ``out_sop``. It did, at the first 9
checked edges after the main reset. The whole target takes 2 s (1 s for each
run), so it can join CI.

4. Findings
===========

scan_stitch.tcl names each buffer that it makes (``scan_en_chainN``,
``scan_en_chainN_M``, ``scan_in_bufferN``, ``scan_out_bufferN``) after its
output net. OpenROAD then writes one identifier as both a wire and an
instance, 150 times in the slice, 112 in the crossbar and 176 in the top.
Icarus refuses such a netlist, and Yosys stops on it as well (``Cannot add
cell \scan_en_chain0 because a signal with the same name was already
created``), which matters to any check that reads the final netlist with
Yosys. The simulation reads a copy in which those instances get the suffix
``_cell``, with every connection unchanged. Giving the nets their own names
in scan_stitch.tcl would remove the need.

Icarus 13 returns 1 for ``$isunknown`` of an element of an unpacked array,
whatever its value, so the scan testbench compares such bits with
``===`` instead.

5. Not checked
==============

* The routed netlists (6_final.v) do not exist yet. ``make scan-sim`` reads
  them by default and stops with a message while they are missing.
* The top's own netlist after clock tree synthesis has not been simulated,
  since no top database past 3_place exists.
* The simulation has no delays, so it shows connectivity and order only.
  Shift timing and hold on the chains belong to sign-off's shift mode.
* Capture cycles and the SRAMs, which are not in the chains, are not
  exercised.
