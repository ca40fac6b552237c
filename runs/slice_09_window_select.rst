==================================================
slice_09: window judgement in parallel, TAG_WIDTH 38
==================================================

slice_08 left the placed slice 45.9 ps short at SS, on paths from the E3
read command register through the window-after-the-edge bypass into the
start judgement. The RTL was changed (commit ebd0523) so that a start word
is judged against the registered window base and against the E3 read BSN
in parallel, and the read start selects between the two results last. The
window clear compares each entry with the read BSN directly, and the E3
flags are registered once per lane so that no flop fans out to all four
lanes. The ports' behaviour is unchanged: all 12 testbench runs pass, and a
lockstep comparison of the old and new slice on random traffic (8 runs of
300,000 cycles, at TAG_WIDTH 41 and at 6 to force tag wraps) found no
difference. That comparison is random, not a proof, and was not kept.

1. Results at TAG_WIDTH 41
==========================

The placed figures before and after the change are listed below.

=============================  ==================  ==================
Figure (SS, 3_place)           Before              After
=============================  ==================  ==================
Setup WNS / TNS (ps)           -45.9 / -774.9      0.0 (worst +30.4) / 0
Cells, without buffers, ties   17,995              18,973
Flops / clock gates            2,856 / 66          2,873 / 66
Utilization                    53.0%               53.9%
SLVT share                     9.4%                9.1%
Worst hold, before repair      -7.5 ps             -10.3 ps
=============================  ==================  ==================

The worst paths after the change are the rd_valid input into its per-lane
copies (+30.4 ps, bounded by the 700 ps input budget) and read_bsn[1] into
a lane's write enables (+31.9 ps, 15 stages).

2. Tag width
============

The change added about 980 cells, so the width was chosen again on this
RTL, with ORFS synthesis of build variants (``VERILOG_TOP_PARAMS``):

=========  ==================  ==========
TAG_WIDTH  Cells, no buf/tie   All cells
=========  ==================  ==========
36         17,338              18,710
37         17,555              18,980
38         18,016              19,481
41         18,973              20,497
=========  ==================  ==========

TAG_WIDTH 38 is nearest 18,000 (16 over), and the package now sets it.
