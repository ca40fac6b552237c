================================================
eco_01: the ECO stages time what sign-off times
================================================

On the same routed database, the top's ECO stage of top_07 read 2,129 hold
misses down to -91.6 ps at the fast corner where the whole sign-off run read
8 at -8.6 ps. It repaired to its own figures, changed 455 cells and took
setup from -28.0 ps to -71.4 ps. The slice showed a gap the other way: its
ECO read +0.5 ps of setup on the ``rd_`` inputs where sign-off read
-12.2 ps. The flow's timing of a routed database was compared with
sign-off's on the final databases of slice_12 and top_07, with
``make eco-agreement`` (flow/checks/eco_agreement.tcl) on the flow of commit
15af28e.

1. Causes
=========

Top: no parasitics at all. The ECO ran ``extract_parasitics`` and then timed
the design, but OpenROAD's extraction reaches the timer only through a SPEF
that is written and read back. The repair's own log says so:

.. code-block:: text

   [INFO RCX-0045] Extract 27682 nets, 212489 rsegs, 212489 caps, 236492 ccs
   worst slack max 42.53
   worst slack min -91.62
   repair_design -verbose
   [WARNING EST-0027] no estimated parasitics. Using wire load models.
   [INFO RSZ-0046] Found 2129 endpoints with hold violations.

Slice: the order of loading. ``at_mean_arrival`` in the SDC picks the
register clock pin whose arrival is the mean, when the SDC is read. The ECO
read the SDC before the parasitics, so the pick was made on the unloaded
tree (``read_bsn[19]`` at 242.1 ps in the end, where sign-off's pick is
``window_bsn[10]`` at 245.4 ps), and every port budget moved with it.

Neither the cut resistances nor the partition views differ: the databases
already carry the kit's via resistances (V1 to V3 17.2 ohm, as sign-off sets
them), and the top's partition views are the files that sign-off reads.

2. Fix
======

The slice's and the top's ECO stages now extract, write the SPEF and read it at each corner,
read the SDC on the extracted design, and read the SPEF again after the
SDC's ``set_load``. The top's ECO no longer looks for an earlier sign-off
run's parasitics, so ``make signoff`` from a clean checkout repeats it.

3. Figures
==========

Worst slack in ps of each corner, func mode, on the same database. The
flow's figures come from one session with both corners. Sign-off's come
from its whole runs of slice_12 and top_07.

.. list-table::
   :header-rows: 1

   * - Level and figure
     - ECO before (SDC first; top on wire-load models)
     - Flow now (SPEF first)
     - Sign-off
   * - slice setup SS
     - +0.5
     - -8.9
     - -12.2
   * - slice hold SS
     - -14.5
     - -6.3
     - -8.9
   * - slice setup FF
     - +78.3
     - +71.0
     - +69.6
   * - slice hold FF
     - -25.5
     - -19.0
     - -20.5
   * - top setup SS
     - +42.5 (both corners)
     - -71.4
     - -71.4
   * - top hold SS
     - 
     - +17.8
     - +17.8
   * - top setup FF
     - 
     - +207.4
     - +208.4
   * - top hold FF
     - -91.6 (both corners)
     - -8.8
     - -8.8

The top now agrees within 1 ps at every corner. The slice agrees within
3.3 ps: in a session with both corners the flow still picks another
reference pin than sign-off's session of one corner. The slice's ECO setup
margin is set to 5 ps for that reason.

The top's figures were taken with an earlier form of the same script, with
the same loading, before the top was built again on the new floorplan; the
slice's with the committed script (``make eco-agreement AGREE_LEVEL=slice``,
``AGREE_ORDER=spef_first`` and ``sdc_first``). The script stops with
FLW-9901 on an unknown ``AGREE_ORDER``, which was tried once.

4. Not checked
==============

The ECO's figures after its repair were not compared with a sign-off run of
the repaired database in this record; the next whole runs of the top and
the slice give that comparison. The crossbar's ECO (flow/xbar/eco.tcl),
which reads a SPEF written by a stage of its own, took the same order of
loading, but the crossbar was not built again with it, and its agreement
was not measured. Section 5 gives both comparisons, on the final databases of the
clean build stage_2.

5. Agreement on the clean build stage_2
=======================================

``make eco-agreement`` (SPEF first, as the ECO stages load a design) was
run on the final database of each level of stage_2 (the clean build of
commit 486deb3, run record stage_2), in that build's folder, once in the
flow's own reading of the SDC and once with ``AGREE_MODE=func``, which
reads it in sign-off's func mode. The crossbar was added to the target for
this. Each run is one session with the slow and fast corners loaded.
Sign-off's figures are those of the same databases' whole sign-off runs
(the top's ``--release`` run), func mode. Worst slack in ps:

.. list-table::
   :header-rows: 1

   * - Level and figure
     - Flow's SDC
     - Sign-off's func mode
     - Sign-off
   * - slice setup SS
     - +3.5
     - +3.5
     - +3.55
   * - slice hold SS
     - +29.6
     - +29.6
     - +29.57
   * - slice setup FF
     - +83.6
     - +83.6
     - +83.52
   * - slice hold FF
     - +5.3
     - +5.3
     - +5.22
   * - crossbar setup SS
     - +43.7
     - +105.1
     - +105.08
   * - crossbar hold SS
     - +18.8
     - +18.8
     - +18.49
   * - crossbar setup FF
     - +164.2
     - +199.9
     - +200.22
   * - crossbar hold FF
     - +8.1
     - +8.1
     - +8.05
   * - top setup SS (``clk``)
     - +34.1
     - +34.1
     - +37.52
   * - top hold SS
     - +10.8
     - +10.8
     - +14.15
   * - top setup FF (``clk``)
     - +218.4
     - +218.4
     - +220.53
   * - top hold FF
     - +9.1
     - +9.1
     - +9.12

The slice and the crossbar agree within 0.4 ps in sign-off's mode. The
crossbar's setup in the flow's own reading is worse because that reading
leaves ``scan_en`` free (bsna_xbar.sdc), so its paths to the scan enables
(``lane_in[1][128]`` SE, +43.7 ps) are timed, which func mode holds at 0:
the flow's reading is stricter, not another extraction. The top agrees
within 3.4 ps, on the same endpoints as sign-off's: setup on
``rx_valid[4]`` into ``u_lane_inputs.lane_valid[4]`` and hold on
``scan_in[50]`` into ``u_read_delay.late_bsn[61]``, both input-port paths,
whose budgets are referred to the register mean (``at_mean_arrival``).
The likely cause is the reference pin picked in a session with two
corners, as for the slice in section 3; that was not checked.

The ECO stages' own last figures in the same build, from their logs, were:
the slice's ECO +3.5 ps setup and +5.7 ps hold (sign-off +3.55 and +5.22
ps), the top's last ECO round +33.8 ps setup and +9.1 ps hold (sign-off
+37.5 and +9.1 ps). The crossbar's ECO logs its figures only before each
round (``eco: before``), not after its last reroute. The typical corner
was not compared.
