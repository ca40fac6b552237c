==========================================
slice_06: trial of the clock tree step
==========================================

The clock tree step was run once on the placed slice (TAG_WIDTH 32) to try
the shared POST_CTS_TCL (flow/common/post_cts.tcl), which reads the SDC
again on the built tree and then repairs timing. It used the stock tree
settings, with the SRAM clock pins still on the tree. Its results decide
the next work on the slice's clock, not its sign-off.

1. Tool lines
=============

The first trial (flow SDC with a 500 ps budget on ``scan_en``) stopped in
hold repair:

.. code-block:: text

   [INFO RSZ-0032] Inserted 3885 hold buffers.
   [ERROR RSZ-0060] Max buffer count reached.

The second trial (``scan_en`` and ``test_mode`` at 0 ps in the flow mode)
finished:

.. code-block:: text

   [INFO RSZ-0099] Repairing 39 out of 39 (100.00%) violating endpoints...
   final |  4 | 111 | 36 | 0 | 7 | +0.1% |  0.354 | ...  u_tag_gate.u_icg/ENA
   [INFO RSZ-0046] Found 1296 endpoints with hold violations.
   [WARNING RSZ-0064] Unable to repair all hold checks within margin.
   [INFO RSZ-0032] Inserted 2522 hold buffers.

2. Findings
===========

The results of the second trial are listed below.

=====================================  =====================================
Figure                                 Value
=====================================  =====================================
Setup WNS after the tree, before       -133.4 ps, at the ENA pins of the
repair                                 tag-table clock gates
Setup WNS after repair                 +0.4 ps
Hold endpoints failing before repair   1,296
Hold buffers inserted                  2,522
Worst hold left                        -39.1 ps, scan_in[0] to the head
                                       flop of chain 0
Clock latency, SRAM pins to flops      156 to 389 ps, skew 233 ps
Runtime, peak memory                   80 s, 0.95 GB
=====================================  =====================================

The clock gates in front of the tag entries take their clock at the root of
their branch, so their enable paths lose the branch's insertion delay once
the tree is built. The stock tree hangs the SRAM clock pins on a macro tree
that arrives 230 ps before the flops, and every port input with a minimum
delay of 0 at the mean arrival then misses hold at the late flops. Most
hold buffers went on the scan paths from QN to SI.

3. Next steps
=============

The SRAM clock pins must move from the macro tree to the register tree
after the tree is built (a script of its own, not written yet), the tree
needs the M5 clock wire setting and a BUFx12 tree to meet the 240 ps share
of insertion, and the chains should be stitched again after the tree in
clock-leaf order so that neighbours in a chain share a leaf. The tag-table
gate enables are listed for the RTL in slice_05.
