=============================================
slice_01: first synthesis and tag-width sizing
=============================================

The slice was synthesized at the slow corner (``CORNER = WC``) with LVT, RVT
and SLVT cells, an empty adder map and ``SYNTH_ARGS = -noabc``, from the RTL
with the package's TAG_WIDTH of 32 (``make slice-synth``). Cells are counted
from the synthesized netlist's statistics (synth_stat.txt), without buffers
and ties as in the plan. The count includes the 8 SRAMs and the 66 clock
gates.

1. Count at TAG_WIDTH 32
========================

The first synthesis gives the figures below.

=======================  ==========  ==========
Figure                   Plan        Run
=======================  ==========  ==========
Cells                    18,000      15,088
Buffers and ties         --          1,159
All cells                --          16,247
Flops                    --          2,513
Cell area (um2)          --          2,045 (4,293 with the SRAMs)
SLVT share               28% at most 16.3%
Runtime                  --          yosys 57 s, 480 MB
=======================  ==========  ==========

2. Tag width
============

The tag width is the slice's sizing parameter. Trial syntheses with the
width set on the top module (``VERILOG_TOP_PARAMS``, build variants only,
the package unchanged) gave the counts below, on the same RTL.

=========  ==========  ==========  ==========
TAG_WIDTH  Cells       All cells   Flops
=========  ==========  ==========  ==========
32         15,088      16,247      2,513
40         17,986      19,362      2,817
41         18,135      19,522      2,855
42         18,348      19,763      2,893
43         18,672      20,099      2,931
=========  ==========  ==========  ==========

A width of 40 came nearest 18,000 cells (14 under). Each bit adds about
150 to 360 cells, mostly the 32 tag flops of the four tables and their
compares. Earlier trials on the RTL before its last change had given 18,689
at 48, which shows that a width chosen from an older netlist can be off by
several bits.

The package has since been set to 40, and the RTL gained the ``rd_flush``
port and the flush of every entry. On that RTL the counts are as below, so
41 is now nearest 18,000 (5 under).

=========  ==========  ==========  ==========
TAG_WIDTH  Cells       All cells   Flops
=========  ==========  ==========  ==========
40         17,775      19,123      2,818
41         17,995      19,385      2,856
42         18,456      19,869      2,894
=========  ==========  ==========  ==========

3. Notes
========

Repair of tie fanout at the floorplan adds 512 TIEHI cells, one for each bit
of the eight SRAMs' write masks, which the RTL holds at all ones. At width
40 each of the 10 chains has 282 flops, and at 48 about 320, so the 10
chains stay under 350 flops for every accepted width.
