======================================================
xbar_10: a hold round after the crossbar's ECO reroute
======================================================

xbar_09's whole sign-off run read hold -4.45 ps at FF on one scan hop
inside the crossbar (``select_q[1][122]`` QN to ``rst_q`` SI), in func and
shift mode. Its ECO had read +6.9 ps on the same database before it added
87 slew buffers on 69 nets, and it had no hold repair after those were
routed.

1. Change
=========

The ECO now runs in two rounds (flow/xbar/eco.tcl, mk/xbar.mk).
``ECO_STEP=design`` repairs slew, setup and hold on the extraction of the
routed, filled database and routes the changed nets, as before, and writes
5_4_eco.odb. That database is extracted again, and ``ECO_STEP=hold``
repairs hold alone with a margin of 8 ps (``XBAR_ECO_HOLD_MARGIN``), since
hold inside a block reads 4 to 6 ps worse in flat timing than alone. Its
result is 5_route.odb, from which the final report and the GDS follow.

2. Run
======

Built from the routed database of xbar_09 in the same build folder:
``make xbar-final THREADS=7`` reran the ECO stages, the final report and
the GDS (commit 1691018).

.. code-block:: text

   5_4_eco.log       eco: before, setup 44.0 ps, hold 6.9 ps
                     87 buffers in 69 nets; no setup or hold violations
                     eco: 175 nets to route again
   5_5_eco_hold.log  eco: before, setup 43.3 ps, hold -4.5 ps
                     13 endpoints with hold violations, 13 hold buffers
                     eco: 26 nets to route again

The hold round read -4.5 ps where sign-off had read -4.45 ps on xbar_09:
on routed wires the ECO's extraction and sign-off's agree here.

``signoff run signoff/bsna_xbar.toml --only slack -j 2`` (its own output
folder) on the result:

.. code-block:: text

   FAIL  slack        30 of 31 items passed, 126 s
         fail pending/*: nothing fails under the pending row bsna_xbar:slack: remove the row
   figures: period_ns=0.889 setup_slack_ns=0.10508 hold_slack_ns=0.00805

Every timing item passes: setup +105.1 ps, hold +8.05 ps. The one failure
is the pending row that no longer applies, which was removed, together
with ``bsna_top:levels``, whose only cause was the crossbar's open run.

3. Not run here
===============

No whole sign-off run was made of this build; the crossbar's whole run is
the one of the release build, made from an empty build folder with the
same flow.
