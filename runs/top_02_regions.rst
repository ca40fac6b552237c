=====================================================
top_02: unit logic pushed out of the regions
=====================================================

With legalization fixed (top_01), the top was placed with the slice views
written from the slice's placed database. Timing was read in func mode at
the slow corner with derates, scan and ideal clocks
(``make top-timing MODE=func``).

1. Failure
==========

.. code-block:: text

   report: setup wns -819.4 ps
   report: setup tns -31277.0 ps
   Startpoint: u_config_cdc.config_depth[1]$_SDFF_PN0_
   Endpoint:   u_pacer.rd_bsn[61]$_DFF_P_
      144.1  144.1 v u_config_cdc.config_depth[1]$_SDFF_PN0_/QN
      247.6  509.1 ^ _07139_/Y (INVx1_ASAP7_75t_R)
      ...    (11 wire buffers between 6 gates)
     1646.7        data arrival time,  -819.4 slack

Both registers sat in the west region, but the gates between them stood at
x = 2 um (between the die edge and the region), in the channel above the
region and 140 um up the west edge. The scan ports added a second set of
misses in func mode (-263.4 ps at scan_out[58], whose chain ends 600 um
away in the north strip).

2. Diagnosis
============

Global placement, like the legalizer, keeps every cell that is not in a
region's group outside the region. Only the registers were in the groups,
since the flat netlist names no gate after its unit, so every gate of the
pacer, the crossings and the output staging was pushed out of its own
region. The port buffers, inserted ahead of global placement, were pushed
out of the strips the same way.

In the flow's merged mode scan_en and test_mode were timed with a 500 ps
budget to every block and clock gate of the die. A scratch repair_timing
(not saved) chased those paths: WNS -1,963 ps before and -1,523 ps after.

3. Fix
======

* ``regions.tcl`` gives a free cell to a region when all its loads are in
  that region's group, repeated until nothing changes: 2,758 cells joined
  in 9 passes.
* ``post_global_place.tcl`` buffers the ports after global placement
  (DONT_BUFFER_PORTS = 1 for the stock step), after the scan stitch.
* The flow mode of ``bsna_top.sdc`` drops the setup of scan_en and
  test_mode, which are static in both sign-off modes.
* The scan ports get a func budget of 0 instead of 500 ps. They carry no
  data in func, and a false path there left the first flop of each chain
  unconstrained.

The figures before and after these fixes are given below. The slice view
of these runs turned out to be stale (top_03).

==========================  ==============  ==============
Figure (func, SS)           Before          After
==========================  ==============  ==============
Setup WNS                   -819.4 ps       -180.7 ps
Setup TNS                   -31,277 ps      -1,569 ps
Worst path                  pacer, inside   pacer to slice 2 rd_bsn
==========================  ==============  ==============
