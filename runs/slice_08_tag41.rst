=============================================
slice_08: TAG_WIDTH 41 with the flush
=============================================

The flush and the abort at the window clear (interface specification,
section 2.1) changed the slice's size, so the tag width was chosen again on
the RTL that carries them (commit e7b951a). ORFS synthesis gave 17,775
cells at TAG_WIDTH 40 and 17,995 at 41, buffers and ties aside, so the
package now sets 41. The slice was then taken through placement with
``make slice-ci`` and ``make slice-place`` and read with ``make
slice-timing STAGE=3_place``.

1. Tool lines
=============

The flow reports:

.. code-block:: text

   [INFO FLW-9510] scan stitch: 10 chains
   CI CHECKS PASSED: constraints, 8 macros, supplies
   scan: 10 chains, 2856 flops
   FLOORPLAN CHECK PASSED
   [INFO FLW-9601] timing: 3_place wns -45.9 ps, tns -774.9 ps, utilization 53.0%, SLVT 9.4%

2. Results
==========

The placed figures at the two widths are compared below.

=============================  ==================  ==================
Figure                         TAG_WIDTH 40        TAG_WIDTH 41
=============================  ==================  ==================
Synthesized cells              17,775              17,995
Flops                          2,818               2,856
Setup WNS / TNS, 3_place (ps)  -12.0 / -31.5       -45.9 / -774.9
Worst hold, before repair      -7.9 ps             -7.5 ps
Utilization                    52.7%               53.0%
SLVT share                     8.4%                9.4%
=============================  ==================  ==================

3. Diagnosis
============

The worst path is the same as in slice_05: from the E3 read command
register through the window-after-the-edge bypass and the start judgement
into ``g_lane[0].u_lane.u_write.abort_entry``, 22 cells with most of them
RVT, arriving at 881.5 ps against 835.6 ps required. The extra tag bit adds
one level to the compares. Placement runs no timing repair, so the Vt swap
and sizing of the clock-tree stage have not acted on it yet.

The slack sits at the bound of about 44 ps that placement is held to. The
fix that the path suggests is in the RTL: judge a start word against both
the registered window base and the new read BSN in parallel, and let the
read start select between the two results last, so that its fanout to the
four lanes no longer lies in series with the compares. It was not made in
this run.
