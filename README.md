# Astilbe-BSNA stream aligner

Astilbe-BSNA is the block-sequence-number (BSN) stream aligner of a station
beamformer chip. It takes 16 receive lanes of 32-word blocks and presents, in
one cycle, word w of the same block from every lane to the beamformer adder
chain, with the block chosen by a local reference stream and a programmed
depth of 1 to 6 blocks. A late, lost or malformed block gives flagged filler,
never stale data, and a duplicate is dropped. It runs at 1.125 GHz in ASAP7,
with a latency of 10 cycles on every lane and route, and is built with
OpenROAD-flow-scripts as three levels: the aligner slice (`bsna_slice`,
placed four times, 8 SRAMs each), the crossbar (`bsna_xbar`) and the top
(`bsna_top`).

**Current build: stage_4** (run record stage_4). Its layout was made by
one `make -j2 signoff THREADS=7` in a fresh clone with build/ linked to an
empty folder, started at commit c092356 and resumed in the same clone at
9cd1ac4 and dcc897c after a recorded figure was renewed; no input of a
layout step changed between those commits. `make -j2 signoff THREADS=7` was then run
again in a fresh clone of commit 5fccdab, with build/ linked to a copy of
that build: every layout step was up to date by its inputs' content and
none ran again, so every level's whole sign-off, the project's checks and
the hand-off ran at that one commit. There the slice gives SIGNOFF PASS
with 29 checks, the crossbar with 28 and the top with 30 (DRC and LVS
included); flat timing, scan-sim, four-state, proofs, sram-power and
level-report pass; the hand-off's arc check passes on all nine Liberty
views; and `make signoff` fails on the clock report alone, which misses
the skew shares (open items below). Each level's `--release` run gives
SIGNOFF PASS on the same databases (slice 29, crossbar 28, top 30 checks,
the top's at 5fccdab). The commits after 5fccdab change only documents
and pictures.
Every figure below comes from stage_4 unless it names another run.

![Routed top level](doc/images/top_route.png)

*The routed top level (`bsna_top`) of stage_4 (`make top-images`). Its
congestion map after the tree is doc/images/top_congestion.png. The routed
crossbar is in doc/images/xbar_route.png (its database is the same as in
stage_3), and the routed slice of stage_4 (`make slice-image`) in
doc/images/slice_route.png.*

## Status

The results of each level's whole sign-off run in `make signoff` at commit 5fccdab, on stage_4's layout:

| Level | Verdict | Setup, SS | Hold, FF | Static drop VDD / VSS | Power | Cells |
|---|---|---|---|---|---|---|
| `bsna_slice` | SIGNOFF PASS (29 checks); `--release` PASS | +3.2 ps | +1.7 ps | 0.35% / 0.39% | 32.79 mW (with 1.5 mW added to each SRAM) | 19,613 synthesized (18,145 logic cells), 53.6% utilization |
| `bsna_xbar` | SIGNOFF PASS (28 checks); `--release` PASS | +105.1 ps | +8.1 ps | 0.40% / 0.45% | 18.66 mW | 18,162 synthesized (15,280 logic cells), 49.9% utilization |
| `bsna_top` | SIGNOFF PASS (30 checks, levels, DRC and LVS included); `--release` PASS | +13.8 ps | +6.6 ps | 1.37% / 1.43% at the bumps | 165.9 mW (each slice at 32.79 mW) | 11,121 synthesized (10,878 logic cells), 20,692 placed at the top; 98,738 logic cells in all levels |

Open items:

- Clock skew (pending rows `clock_insertion`, `slice_clock_skew`): the
  domain reads 109.8 ps derated against 100, the late spread 36.6 ps
  inside each slice and 30.7 ps among the top's registers against 20, and
  the groups' late means 10.5 ps apart against 10. Insertion (506.0 ps
  derated, at most 590), the partition pins (5.3 ps, at most 14), the
  crossbar's late spread (19.5 ps, at most 20) and the clock-pin slew
  (43.5 ps at TT, at most 60) pass. What is left in the slice is the
  spread of the gated groups with the macro tree's leaf nets, and in the
  top the west units' gated group and two north taps (run records
  slice_14, top_10). Sign-off's own clocks check passes at every level.
- The slice's hold margin alone is +1.7 ps at FF (stage_3: +5.2 ps), below
  the 4 to 6 ps by which flat timing had read worse than the slice alone.
  In stage_4's flat timing the slices read better than alone (+8.0 ps at
  FF), and every flat hold check passes; the margin is thin, not missed.
- No `make signoff` has run from an empty build/ at one commit: stage_4's
  layout was begun at c092356 and went on at 9cd1ac4 and dcc897c, and the
  make at 5fccdab rebuilt no layout step, since their inputs' content was
  the same.

Changes since release 1.0: the slice stage E2b (latency 10 cycles, the
on-time and early limits one edge later, interface specification,
sections 2.3 and 2.4), reviewed as an architecture change (design review,
findings R19 to R24); a twelfth top `clk` scan chain (scan ports 61 bits);
the scan ports of `u_slice2` and `u_slice3` on the east edge
(specification, section 6.5); in the top's placement, the removal of the
buffers that global placement kept and the move of stray free cells into
their nets' span; stage taps in the top's clock tree; the clock ECO and
partition-input step on by default (run record clock_skew); `make signoff`
running every step to the hand-off; the slice's and the top's clock tree
changes (run records slice_14 and top_10), with the skew split restated as
late spreads (specification, section 4.2); the proof `map_reset_address`
of the top's surviving crossbar mutant (specification, section 10.6);
`ring_clk` as a clock of the top's hand-off Liberty views, with `make
handoff` checking every view's arcs; static IR at 3 mW per SRAM
(specification, section 7.2); and `make ci` running its steps side by
side. The crossbar's clock ECO (`XBAR_CLOCK_ECO`, flow/xbar/clock_eco.tcl)
stays in the tree, off (set in mk/xbar.mk), since once routed it made the
crossbar's late skew worse; it was last run with commit 288f82f on
release_2's crossbar (run record clock_skew, section 4).

| Target | Specified | Measured | Run |
|---|---|---|---|
| Main clock, SS, 5% OCV, uncertainty 25 ps | 889 ps | slice +3.2 ps, crossbar +105.1 ps, top +13.8 ps (sign-off); flat +4.7 ps worst (inside `u_slice1`) | stage_4 |
| Hold, FF | met | slice +1.7 ps, crossbar +8.1 ps, top +6.6 ps; flat +6.6 ps worst (top), +8.0 inside each slice | stage_4 |
| Aligned throughput | at least 1,150 Gb/s | 1,151.9 Gb/s (`FIGURE aligned_gbps`) | stage_4, slice and top |
| Latency, every lane and route | at most 12 cycles, fixed | 10 cycles (`FIGURE latency_cycles`) | stage_4, slice and top |
| Slice size | 18,016 cells planned | 19,613 in sign-off's count, buffers and ties included (18,145 logic cells) | stage_4 |
| Crossbar size | 15,280 cells planned | 18,162 in sign-off's count (15,280 logic cells) | stage_4 |
| Top size | 10,237 own cells planned | 11,121 in sign-off's count (10,878 logic cells), with E2b | stage_4 |
| Utilization (routed) | slice 54%, crossbar 50% | slice 53.6%, crossbar 49.9%, top 51.5% | stage_4 |
| Static IR drop | 3% per rail (2.2% top, 0.8% per partition), each SRAM at 3 mW | top 1.37% / 1.43% fed at the bumps; slice 0.35% / 0.39% with each SRAM counted at 3.06 to 3.19 mW (its own 1.56 to 1.69 mW and 1.5 mW added); crossbar 0.40% / 0.45% | stage_4 |
| Clock insertion | at most 590 ps derated | 506.0 ps | `make clock-report`, stage_4 |
| Skew | 100 ps derated across the domain; late spread at most 20 ps in each slice, the crossbar and the top's registers, late means within 10 ps, partition pins 14 ps (nominal, SS) | 109.8 ps across the domain derated; late spread 36.6 ps in each slice, 19.5 crossbar (pass), 30.7 top registers; late means 10.5 ps apart; partition pins 5.3 (pass) | `make clock-report`, stage_4 |
| Clock-pin slew, TT | at most 60 ps (sign-off's bar) | 43.5 ps worst flat | `make clock-report`, stage_4 |
| Top congestion | no overflow | 0 overflow at global route, 8.27% usage | stage_4 |
| Testbench coverage, mutants | 90% lines and branches; 85% and 70% mutants | pass at every level | stage_4 |
| Sign-off in every mode and corner | SIGNOFF PASS | slice, crossbar and top SIGNOFF PASS, `--release` too | stage_4 |

The project's own checks ran inside `make signoff` as its steps, each
with its result in the hand-off's MANIFEST: `make flat-timing` passes
(func and shift, SS, TT and FF, every instance), `make scan-sim` passes
(61 chains, 17,601 flops, and a cut chain in a broken copy of the slice
found), `make four-state` passes, `make proofs` passes (each proof also
fails on its broken copy), `make sram-power` passes (worst 1.688 mW of the
3.0 mW cap; least IR count 3.064 mW of the 3.0 mW assumed) and `make
level-report` passes (SLVT share 8.6% in the slice, 18.1% in the crossbar and 3.1% at the top, at most 28; utilization 53.6% and 49.9%; channels 9.1 to 11.7 um, at most 12; latency 10 cycles). `make clock-report` fails on the skew shares. `make
handoff` wrote 47 files and a MANIFEST naming commit 5fccdab and each step's result (every step passes but clock-report); its arc check failed on its three bad cases as it must and then passed on all nine Liberty views (the slice's 788 ports, the crossbar's 2,164, and the top's 3,012 with `clk` and `ring_clk` as clock pins, its 416 unread bits of `rx_bsn` left out).

The flow's own timing of each routed level, read as its ECO reads it in
sign-off's func mode (`make eco-agreement AGREE_MODE=func`), agreed with
sign-off's on stage_4's databases within 0.1 ps on the slice (setup +3.2,
hold +1.6 ps) and the crossbar (+105.1, +8.1 ps); on the top setup
agreed (+13.8 ps) and the flow read hold 3.4 ps better (+10.0 against
+6.6 ps), as on stage_2 (run record eco_01, section 5; run record stage_4,
section 6). The misses of the first full pass are listed class by
class, with their fixes, in run record closure.

Budgets: version 2 is the default, the single revision from the flat run
of top_09 on version 1 (specification, section 5.5; run record
budgets_v2), with version 1 selectable (`BSNA_BUDGETS=1`). Both are
frozen, and E2b left the slices' budgets unchanged. The RTL froze at
commit 9d67bff. E2b (commit b59ade9), with the twelfth top `clk` scan
chain that its flops needed (commit f858272), is the one change after it
(specification, section 10.5).

## Using the repository

The tools needed are the machine's `signoff` command (the project's
sign-off), OpenROAD-flow-scripts in `$FLOW_HOME`, OpenROAD, Yosys with
read_slang, Verilator, Icarus Verilog and Python 3.11. `make model` also
needs the Debian package `rumur`.

| Command | What it does |
|---|---|
| `make ci` | the test command that `.ci/run` calls: the check that the top's supply sources match `flow/floorplan/bumps.py`, model tests, the four-state reset check, `signoff --only lock,design,bench,coverage,mutants` on every level, the slice and crossbar flows through global placement with their constraint, macro, supply and floorplan checks, the slice's checks, the Liberty view arc check and the SRAM power check on the bad inputs of `tests/cases` (each must fail with its own message), and `signoff --early` on every level; the steps run side by side on `CI_CORES` cores (15 unless set), each with its own log in `build/ci`, and the logs of failed steps are printed at the end |
| `make sim` | the 12 testbench runs in Verilator |
| `make model` | the Murphi models of the slot protocol (outside CI) |
| `make model-test` | the Python reference model's scenarios |
| `make slice-final`, `make xbar-final`, `make top-eco` | each level to its final GDS, stage by stage (`-cts`, `-grt`, `-route` targets too; `make top-final` is the top before its ECO) |
| `make signoff` | every level to GDS, `signoff run` whole on each, then the project's own checks (proofs included) and the hand-off views with each step's result in MANIFEST; fails at the end when any step failed |
| `make handoff` | after `make signoff`: GDS, LEF, Liberty (slow, fast, typical), sign-off's netlist, SPEF at SS, TT and FF and SDC of func and shift for each level, and the flat timing reports, in `build/handoff` with a MANIFEST; fails when a port of a Liberty view has no arc to its level's clock (`clk`, and `ring_clk` at the top) or a clock is no clock pin, after that check has failed on its bad inputs; inputs that nothing in the level reads (listed from its final database) are left out, and a listed input that has an arc fails |
| `make scan-sim`, `make four-state` | scan shift through every chain on the final netlists; the four-state reset check |
| `make proofs` | the SymbiYosys proofs, each also run on a broken copy that must fail |
| `make eco-agreement` | the flow's timing of a routed level (`AGREE_LEVEL` slice, xbar or top) loaded as its ECO loads it, in the flow's reading of the SDC (default) or in sign-off's func or shift mode (`AGREE_MODE=func` or `shift`), for comparison with sign-off's (run record eco_01, section 5) |
| `make flat-timing`, `make clock-report`, `make level-report`, `make sram-power` | flat timing of all levels with each instance's SPEF at SS, TT and FF; insertion, late spreads and late means, domain skew and clock slew, with the parts of each skew figure for information, after the table's bad inputs of `tests/cases`; SLVT share, utilization, channels and latency; each SRAM's power from the slice's sign-off run against the 3 mW cap, and with the 1.5 mW that the slice's sign-off adds for static IR against the 3 mW that IR assumes, after the bad inputs of `tests/cases` (`CHECKS_FROM=signoff` reads the sign-off runs' netlists and parasitics) |
| `make budget-sides` | each side's time on the worst flat path of every port group, and the delays that balance the sides (the basis of version 2) |
| `make lint-slice`, `make lint-top`, `make sim-one RUN=test=NAME` | Verilator lint of the slice and of the whole top; one testbench run |
| `make slice-signoff`, `make xbar-signoff`, `make signoff-fast`, `make signoff-early` | a partition's whole sign-off; the function checks of every level; sign-off's early checks on the placed slice and the synthesized crossbar and top |
| `make checks`, `make xbar-clock`, `make top-clock` | flat timing, clock report and level report in turn; the crossbar's insertion, late spread and clock slew on its final database; the top's clock insertion and skew at a stage (`TOP_CLOCK_STAGE`) |
| `python3 doc/build.py` | the documents as HTML under `build/doc` |

`build/` holds every result and is never committed. On a clean checkout of
commit 7f710f0, with an empty HOME, `.ci/run` passed in 677 s on 12 cores
(`CI_CORES=12`); the later commits change only the README.

`make signoff` stops when a partition's sign-off fails. From the top's
whole sign-off on, every step runs even when one before it failed: the
top's sign-off, scan-sim, four-state, flat-timing, clock-report,
level-report, sram-power and proofs, then the hand-off, whose MANIFEST
gives each step's result. The make then fails, naming each failed step.
With the skew items open, `make clock-report` fails and so does `make
signoff` (stage_4). Up to stage_2 it stopped at the first failed step,
and the steps after it were run by hand (run record stage_2).

## Documents

- `doc/specification.rst`: the plan, with floorplan, clocking, budgets and
  their derivation.
- `doc/interface.rst`: ports, pipeline, registers and resets, complete
  enough to verify from.
- `doc/design_review.rst`: the review findings R1 to R24 and what covers
  each.
- `doc/integration.rst`: notes for chip integration.
- `runs/`: the table of runs (`runs/runs.csv`) and a record of each run that
  decided something.
- `runs/closure.rst`: the misses of the first full pass, class by class,
  with the fix, its run records and the figure of the last clean build.
