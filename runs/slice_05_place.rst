=============================================
slice_05: placement with scan and budgets
=============================================

The slice was placed on its planned 143 by 69 um die with the SRAMs in
their lane columns, the pins by interface, the M1 to M5 grid, the scan flops
swapped in and stitched into 10 chains, and the version 1 budgets of the
specification, section 5.4 (``make slice-place``, then ``make slice-timing``
for 3_3_place_gp and 3_place). Timing is read at the slow corner with the
5% derates, 10% on the SRAM, the 25 ps setup uncertainty, ideal clocks and
placement parasitics, in the flow mode (func clock, ``scan_en`` and
``test_mode`` free). Hold is over both corners, before any hold repair. Two
states of the RTL were placed: the committed one at TAG_WIDTH 32, and the
working tree with TAG_WIDTH 40 in the package and the new ``rd_flush`` port.

1. Tool lines
=============

The floorplan and placement steps report:

.. code-block:: text

   [INFO FLW-9204] pins: 758 pins placed by interface
   [INFO FLW-9103] scan swap: 2513 flops replaced by SDFH
   [INFO FLW-9305] macros: 8 SRAMs placed in their lane columns
   [INFO PSM-0040] All shapes on net VDD are connected.
   [INFO FLW-9510] scan stitch: 10 chains, report in .../scan_chains.rpt
   CI CHECKS PASSED: constraints, 8 macros, supplies
   FLOORPLAN CHECK PASSED

2. Results
==========

The figures at global placement (3_3) and after detailed placement
(3_place) are listed below.

=============================  ====================  ======================
Figure                         TAG_WIDTH 32          TAG_WIDTH 40, rd_flush
=============================  ====================  ======================
Setup WNS / TNS, 3_3 (ps)      0 (worst +25.7) / 0   -12.2 / -35.2
Setup WNS / TNS, 3_place (ps)  0 (worst +29.2) / 0   -12.0 / -31.5
Hold worst, before repair      -9.2 ps               -7.9 ps
Synthesized cells              15,088                17,775
Placed cells                   17,242                20,566
Buffers and ties placed        2,162                 2,799
Cell area (um2)                2,396                 2,823
Utilization                    48.3%                 52.7%
SLVT share                     10.2%                 8.4%
Pins                           758                   799
Scan chains                    10 of 251 or 252      10 of 281 or 282
Runtime, synthesis to 3_place  5 min 25 s            4 min 11 s
Peak memory                    1.0 GB (3_3)          1.04 GB (3_3)
=============================  ====================  ======================

Utilization counts cells, taps and SRAMs over the 9,617 um2 core. Runtimes
are with 8 threads on a shared machine: synthesis takes about 60 s and
global placement 65 to 85 s of them.

3. Worst paths
==============

Every worst path starts at the slice's read command register (E3) and ends
in the write logic's judgment of a start word or in the tag table, through
the window bypass (``read_start`` selects the new read BSN as the window
base in the same cycle). The five worst at TAG_WIDTH 40 are listed below.

=======  ======  ==============================  ==========================================================
Slack    Stages  Start                           End
=======  ======  ==============================  ==========================================================
-12.0    18      ``read_valid``                  ``g_lane[3].u_lane.u_write.open``
-9.5     18      ``read_valid``                  ``g_lane[3].u_lane.u_write.write_enable_odd``
-8.7     18      ``read_valid``                  ``g_lane[3].u_lane.u_write.write_enable_even``
-1.3     18      ``read_valid``                  ``g_lane[3].u_lane.u_write.dropped_events[0]``
+0.8     17      ``read_valid``                  ``g_lane[0].u_lane.u_write.open``
=======  ======  ==============================  ==========================================================

The worst path spends 110 ps in the launching flop and its first buffer,
then about 250 ps on ``read_start`` (OR2 and INVx5 with a fanout of 25,
then buffers with fanouts of 18 and 5) as the select of the window base and
of the per-entry window tag for all four lanes, before the tag compares
(XNOR2), the AND trees of the window and duplicate checks and the next
state of ``open``:

.. code-block:: text

      25   24.8   58.0   29.3  220.6 ^ _17915_/Y (INVx5_ASAP7_75t_SL)
      18   16.0   39.0   44.7  265.3 ^ place4724/Y (BUFx6f_ASAP7_75t_L)
       5   18.3  200.0   95.9  391.8 ^ _22076_/Y (AO21x1_ASAP7_75t_SL)
       3    2.7   26.4   66.7  510.7 v _30620_/Y (XNOR2x2_ASAP7_75t_R)
                  35.1    0.0  841.6 ^ g_lane[3].u_lane.u_write.open$_SDFFE_PN0P_/D

With the tree built (slice_06) the enables of the tag-table clock gates on
these paths lost another 133 ps, because a gate takes its clock at the root
of its branch.

The RTL could cut the fanout by registering the window base and the eight
window tags for the next cycle at E3 (one copy for each lane), so that the
bypass selects between two registered values, and by driving the tag-entry
gate enables from a register rather than from the compare.

4. Notes
========

At TAG_WIDTH 40 the slice is already at 52.7% at placement. The tree, the
hold buffers at the SRAM inputs and on the scan paths, and routing will add
to that, so the final 54% can be kept at this width on this die only with
far fewer hold buffers than slice_06 needed. At TAG_WIDTH 32 there were
about 6 points of room.

A scratch global route of the TAG_WIDTH 32 database (not a flow step, no
clock tree) found no overflow on M2 to M5:

.. code-block:: text

   M2    196855    59692    30.32%    0 / 0 / 0
   M3    251471    77349    30.76%    0 / 0 / 0
   M4    197913    37640    19.02%    0 / 0 / 0
   M5    180270     8880     4.93%    0 / 0 / 0
   [INFO GRT-0018] Total wirelength: 135901 um

At TAG_WIDTH 32, in the shift mode, the worst setup slack at 3_place is
+5,828 ps and the worst hold -8.7 ps, before repair. Nothing here was routed in the flow.
