================================================
checks_01: the project checks on placed data
================================================

The three project checks of the specification, section 10.4, that sign-off
does not make are ``make flat-timing``, ``make clock-report`` and ``make
level-report`` (flow/checks, mk/checks.mk). No level was routed when they
were written, so they were run on placed databases with clock trees and
with parasitics estimated from placement. Every figure below is therefore a
test of the scripts and an early look at the design, not a sign-off result.

1. Data
=======

Each script takes its inputs as make variables, which default to the
levels' ``6_final`` netlists, SPEF files and databases
(``CHECKS_FROM=signoff`` takes a whole sign-off run's layout/final.v and
parasitics/SS.spef instead). For this run they named scratch data in
build/checks/scratch, made as listed below and not kept in the repository.

==========  ===================================  ===================================  ==============================
Level       Netlist and parasitics from          Level figures from                   Clock tree
==========  ===================================  ===================================  ==============================
Slice       4_cts.odb of its flow (12:10)        4_cts.odb of its flow (12:12)        the flow's own
Crossbar    4_cts.odb of its flow (11:47)        the same                             the flow's own
Top         3_place.odb of its flow (11:59)      3_place.odb of its flow (12:25)      a scratch stock tree
==========  ===================================  ===================================  ==============================

Netlists were written by ``write_verilog`` and parasitics by
``estimate_parasitics -placement -spef_file`` with the platform's RC, so
the clock nets use its 51 ohm/um clock wire, not M5 (19 ohm/um). The top
had no tree. The stock tree on the top's placed database, with or without
``-no_insertion_delay``, balanced the five partition clock pins with chains
of BUFx12 delay buffers and brought u_slice3/clk to 6.2 ns. The scratch
tree was therefore built on the top's own registers alone, and each
partition pin was then joined to the nearest register leaf buffer, 31 to
78 µm away. The slice and the top were rebuilt by their flows during the
work, so the level figures read later copies than the netlists. The
command was:

.. code-block:: text

   make checks CHECKS_SLICE_V=.../tree_slice.v CHECKS_SLICE_SPEF=.../tree_slice.spef \
     (the same for xbar and top) CHECKS_SLICE_ODB=.../4_cts.odb CHECKS_XBAR_ODB=.../4_cts.odb \
     CHECKS_TOP_ODB=.../3_place.odb

The four flat sessions (func and shift at SS and FF) ran side by side, one
thread each, in about 4.5 minutes. The clock sessions (SS and TT) took
about a minute and the level sessions a few seconds each. The whole run
took 11 minutes, 5 of them for a rebuild of the testbench.

2. Flat timing
==============

The worst slack of each section in func mode is listed below, in ps. A
section is a partition's own paths, the top's own paths, or the paths that
enter or leave a partition through its pins.

==============  ==========  ==========  ==========  ==========
Section         Setup SS    Hold SS     Setup FF    Hold FF
==============  ==========  ==========  ==========  ==========
top             -69.3       -167.0      +50.1       -144.3
u_slice0        -86.5       -88.6       +266.9      -147.6
u_slice3        -85.6       -87.8       +266.9      -147.3
u_xbar          +342.7      +24.5       +576.5      -5.4
u_slice0 in     +424.5      -349.2      +486.5      -311.4
u_slice0 out    +36.0       +167.8      +303.4      +75.1
u_slice3 out    -553.1      +371.0      -102.4      +224.3
u_xbar in       +73.6       -49.5       +335.5      -69.4
==============  ==========  ==========  ==========  ==========

The four slices agree within 1 ps inside, as they should with one netlist
and one SPEF. The boundary hold misses come from the scratch top tree, under
which the slices' registers are clocked at a mean of 768 to 889 ps and the
top's own at 476 ps (section 3). The worst setup path
of every slice's out section is ``cnt_ack`` into the enable of the top's
counter answer clock gate (``u_counter_cdc.u_answer_gate.u_icg/ENA``), from
+36.0 ps at slice 0 to -553.1 ps at slice 3:

.. code-block:: text

   u_slice3 out   setup    -553.1  func SS  u_slice3/cnt_ack$_SDFF_PN0_/QN -> u_counter_cdc.u_answer_gate.u_icg/ENA

Every session also found 888 drivers with loads but only part of their
parasitics: 808 scan enable buffers (``scan_en_chain48`` and the like) and
the slices' 80 scan port buffers. Their nets carry the same name as the
buffer that drives them, so sta reads SPEF nodes such as
``scan_en_chain7_12:3`` as pins of that instance (warning 1652) and drops
them. The check counts these as a failure.

3. Clock insertion and skew
===========================

The clock report at SS in func mode gave the figures below, in ps. The
slice counts 2,775 clock pins (2,759 flops and 16 SRAM pins).

====================================================  ==========  ======
Target                                                Measured    Limit
====================================================  ==========  ======
Insertion, derated, worst pin                         1029.4      590
Skew inside a slice, nominal, worst of four           258.4       20
Skew inside the crossbar, nominal                     44.0        20
Skew between partition clock pins, nominal            154.5       14
Skew between the top's own registers, nominal         246.5       14
Skew across the domain, derated                       660.4       100
Clock-pin slew at TT, worst pin                       158.8       60
====================================================  ==========  ======

The latest pin is an SRAM ``wclk`` in slice 3, and inside a slice the 16
SRAM pins average 808 ps against 768 ps for the flops. None of these
figures is meant to pass before the trees are built to the shares of the
specification, section 4.

4. Level figures
================

The level report read the databases above and a fresh workload run of the
testbench. The figures follow.

=======================================  ==========  ==========
Figure                                   Measured    Limit
=======================================  ==========  ==========
SLVT share, slice (4_cts)                8.1%        28%
SLVT share, crossbar (4_cts)             18.0%       28%
SLVT share, top (3_place)                3.3%        28%
Utilization, slice (4_cts)               56.1%       54%
Utilization, crossbar (4_cts)            49.5%       50%
Channels between the slices              11.7 µm     12 µm
Channel from slices 1 and 2 to crossbar  9.1 µm      12 µm
Latency                                  9 cycles    12 cycles
=======================================  ==========  ==========

The slice is over its utilization once its tree and hold buffers are in,
and the crossbar is at its limit. On the placed databases alone
(``CHECKS_STAGE=3_place``, slice 12:01, crossbar 09:35, top 12:25) they
are 52.4% and 44.7%, and every level target passes.

5. Seen to fail
===============

Each check was run once on a bad input and stopped with the message below.

.. code-block:: text

   flat-timing, a SPEF path that does not exist:
     flat_load.tcl: CHECKS_SLICE_SPEF names '.../missing_slice.spef', which is missing
   flat-timing, no routed data yet (the defaults):
     flat_load.tcl: CHECKS_SLICE_V names '.../6_final.v', which is missing
   flat-timing, CHECKS_TIMEOUT=20:
     checks: flat_timing.tcl timed out after 20 s
   flat_table.py on copies of the session files, one fault each:
     .../func_FF.tsv: no end line, so the session did not finish
     section 'u_slice2 out' hold is missing from shift_SS.tsv
     .../func_SS.tsv line 36: unparsed line 'total	setup	-12,5'
     .../shift_FF.tsv: No such file or directory
   clock_table.py on copies of the session files:
     .../SS.tsv line 5: u_config_cdc.config_depth[2]$_SDFF_PN1_/CLK has no clock arrival or slew
     .../SS.tsv: no end line, so the session did not finish
     the slow and typical sessions saw different clock pins
     no clock entry of u_xbar
   level-report, the slice database given as the crossbar's:
     level_report.tcl: .../bsna_slice/base/3_place.odb holds bsna_slice, not bsna_xbar
   level-report, LATENCY_LOG naming the ring test's log:
     .../test-ring.log: 0 FIGURE latency_cycles lines, expected one

Every session writes its file only when it ends, so a crash leaves no file
and the table fails on it. A netlist cell without a Liberty view stops the
flat sessions, since sta would link it as a black box and cut its paths.

6. Not checked
==============

Nothing was routed or extracted, so the SPEF reading of real parasitics,
the sign-off folder names (layout/final.v, parasitics/SS.spef) and the
routed utilization are untried. The sessions run in sta, whose mean clock
arrival for the top SDC's port budgets counts the SRAM clock pins, while
sign-off's openroad sessions leave macros out of that mean.
