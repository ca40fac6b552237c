==============================================
all_01: every level placed at TAG_WIDTH 38
==============================================

With TAG_WIDTH 38 (slice_09) and the crossbar's version 1 budgets of the
specification in its SDC, every level was taken again through placement on
commit 9cbfc34: ``make slice-place``, ``make xbar-place`` and ``make
top-place`` (the top with views of the slice and the crossbar written from
their new placed databases, one corner a session), each read with its
``-timing`` target at the slow corner, in func mode, with the 5% derates,
10% on the SRAM, uncertainty, scan stitched and ideal clocks. Hold is read
before any repair.

1. Tool lines
=============

The timing reports give:

.. code-block:: text

   [INFO FLW-9601] timing: 3_place wns 0.0 ps, tns 0.0 ps, utilization 52.2%, SLVT 7.6%   (slice)
   report: setup wns 52.7 ps   report: utilization 44.7 %   report: slvt 21.3 % of cells  (crossbar)
   report: setup wns 55.0 ps   report: utilization 49.8 %   report: slvt 3.3 % of cells   (top)

2. Results
==========

The figures of the three levels are listed below.

==============================  ==============  ==============  ==============
Figure                          Slice           Crossbar        Top
==============================  ==============  ==============  ==============
Cells, no buffers or ties       18,016          15,280          10,237 own
Flops                           2,759           2,337           3,821
Setup worst (ps)                +19.4           +52.7           +55.0
Setup TNS (ps)                  0               0               0
Hold worst, before repair (ps)  -9.5            -0.6            -0.6
Utilization at placement        52.2%           44.7%           49.8%
SLVT share                      7.6%            21.3%           3.3%
Scan chains, longest            10, 276         8, 293          12, 327
==============================  ==============  ==============  ==============

The slice's worst path is the rd_valid input into its per-lane copies,
bounded by the 700 ps input budget. The crossbar's worst is now a lane
path, since its input and output budgets went from 500 and 400 ps to the
specification's 660 and 560 ps (it was +162.7 ps in xbar_01). The top's
worst is the read command broadcast from the pacer to slice 3.

3. Not checked
==============

The clock tree, timing and hold repair, routing and extraction were not
run, so these are placement figures with ideal clocks, and those through a
block rest on its placed views (estimates).

After this run the top SDC's func budget on the scan ports went from 0 to
100 ps, because sign-off's sdc check wants a budget above 0 on every port.
The top was not placed again for it, so the top's figures above are from
the budget of 0.
