================================================
xbar_05: second route and whole sign-off
================================================

The three faults found by the trial of xbar_04 were fixed (scan buffer nets
named apart from their buffers, ``SCAN_PORT_BUFFERS = 1``, repair after
global route 20% inside the slew and capacitance limits), and the
crossbar was built again from synthesis to GDS with ``make xbar-final
THREADS=4``. ``signoff run signoff/bsna_xbar.toml -j 4 --record`` was then
run whole on it, which also wrote the crossbar's rows of runs/signoff.csv.

1. Flow
=======

The tree took 1,045 hold buffers this time, and global route 62 more. The
repair after global route added 33 buffers on 20 nets for the slew margin.
Global route has no overflow (M2 68.4%, M4 59.5%, M6 39.2%, 52.2% in all),
and the detailed router reached 0 violations in its sixth iteration
(14,948, 4,022, 3,447, 125, 1, 0) in 50 minutes. The congestion map of this
global route is doc/images/xbar_congestion.png and the routed layout
doc/images/xbar_route.png (``make xbar-images``).

2. Sign-off
===========

Every check passed except ``ir``. The other failures of the run were only
the pending rows of checks that now pass, which were then removed from
signoff/pending. The figures are listed below.

==================================  =====================================
Figure                              Value
==================================  =====================================
Setup worst, func, SS               +5.5 ps (``xin_data[860]`` to its input register)
Setup worst, shift, SS              +5,719 ps
Hold worst, FF                      +7.5 ps (a scan path)
Output setup and hold, SS           +86.9 ps and +77.2 ps
Clock latency at SS (mean)          188 ps
Clock skew / port register skew     24.5 ps / 16.1 ps (limit 44.5 ps)
Clock-pin slew at TT                17.6 ps (limit 60 ps)
Worst slew, SS                      301 ps (limit 320 ps)
Utilization                         49.7% (23,186 cells, 3,162 um2)
Wire length                         263,510 um, 356,688 vias
DRC, router markers                 0 and 0 (20,692 stock markers)
Power on the workload, TT           8.96 mW (2.67 mW clock)
Static drop, VDD / VSS              0.82% / 0.88% (limit 0.8%)
==================================  =====================================

The tool's own lines for the miss:

.. code-block:: text

   fail drop/VDD: 0.82343 % (at most 0.8), 5.76 mV at clkbuf_leaf_48_clk_regs (9.828, 58.59)
   fail drop/VSS: 0.88143 % (at most 0.8), 6.17 mV at lane_in[1][264]$_DFF_P_ (105.543, 57.78)
   note: static, with ideal supplies: VDD over its 5 pin shapes on M6; VSS over its 5 pin shapes on M6

Both worst points lie at the north edge. The five M6 pairs started 5.4 um
above the core's south edge at a pitch of 10.8 um, so the last pair stood
10.3 um below the north edge, and the cells there were fed along the M5
straps from one side only. The pairs are now centred on the core (7.8 um
from each edge) in flow/xbar/pdn.tcl, and the crossbar is built again
(xbar_06).

3. Clock
========

The crossbar's own report on the extracted database (``make xbar-clock``)
reads a nominal skew of 24.0 ps against the 20 ps of the specification,
section 4.2:

.. code-block:: text

   clock: insertion min 184.4 ps, mean 192.9 ps, max 208.4 ps (select_q[1][8]$_SDFF_PN1_/CLK)
   clock: skew 24.0 ps (lane_in[0][401]$_DFF_P_/CLK to select_q[1][8]$_SDFF_PN1_/CLK)
   CLOCK FAIL: skew 24.0 ps over 20 ps

The 256 map flops behind the clock gate average 204.0 ps and the other
2,081 flops 191.6 ps. With placement parasitics the two groups lie only
4 ps apart, so the tree builder saw nothing to balance. Feeding the gate
one buffer earlier was tried on the built tree, and with placement
parasitics it widened the spread from 22 to 39 ps, so it was left out. The miss stands in signoff/pending as xbar_clock_skew.

4. Not checked
==============

Flat timing with the other levels was not run.
