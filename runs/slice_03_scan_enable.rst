======================================
slice_03: scan enable daisy chain
======================================

The first placement with the scan chains stitched missed setup by 852 ps,
every failing endpoint an SE pin of a scan flop (flow SDC, func clock,
``scan_en`` free with a 500 ps input delay):

.. code-block:: text

   scan_en (input)   g_lane[3].u_lane.u_tags.g_entry[0].tag[21]$_DFF_P_/SE   -852.02
      24   33.8   39.3   39.3  544.4 v wire4441/Y (BUFx16f_ASAP7_75t_R)
      23   30.7   35.4   68.3  612.7 v load_slew4439/Y (BUFx16f_ASAP7_75t_R)
      ...  (20 buffers in series)
      26   32.4   36.6   59.6 1653.2 v load_slew4400/Y (BUFx16f_ASAP7_75t_R)

1. Cause and fix
================

The stitch connected all 2,513 SE pins to the ``scan_en`` port net, and the
placement's design repair buffered that net as one chain of 101 buffers.
The stitch now builds the enable's tree itself: a BUFx12f at the centre of
each chain, and a BUFx4 for every 24 flops of the chain in chain order,
placed at their centre (SCAN_ENABLE_FANOUT). A later change of the SDC gives
``scan_en`` and ``test_mode`` no external delay in the flow mode, since they
change only between test patterns.

2. Figures
==========

Setup at 3_place, slow corner, ideal clocks, is compared below.

=======================  ==========  ==========
Figure                   Before      After
=======================  ==========  ==========
WNS (ps)                 -852.0      -10.2
TNS (ps)                 large       -205.7
Buffers on the SE net    101         10 + 110
Worst SE path stages     21          4
=======================  ==========  ==========

The remaining misses were SE pins with the 500 ps input delay of the time,
and are gone with the flow mode's zero delay (slice_05).
