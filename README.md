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

**Current build: every level gives SIGNOFF PASS with the slice stage
E2b**, a register stage in the top in front of each slice that gives the
pacer's broadcast across the die a cycle of its own (run record
runs/slice_stage.rst, run stage_1). The top was rebuilt from synthesis at
commit f5358cd with the clock ECO and the partition-input step, which are
the defaults from commit bfdf6ff, in a clone that held release_2's slice
and crossbar databases. Their synthesis at the new commit gave
byte-identical netlists, and both were signed off again there. Flat timing
fails by 19.3 ps on one func-mode scan path into `u_slice3` (pending row
`flat_timing`), and the project's clock report still fails on skew. This
build was not made by one `make signoff` from a clean checkout. The last
build made that way is release 1.0 (commit ce59465, run record
runs/release_2.rst), which has no E2b. Every figure below comes from
stage_1 unless it names another run.

![Routed top level](doc/images/top_route.png)

*The routed top level (`bsna_top`) of stage_1, on the views of release_2's
routed slice and crossbar. Its congestion map after the tree is
doc/images/top_congestion.png. The routed crossbar is in
doc/images/xbar_route.png and the routed slice in
doc/images/slice_route.png.*

## Status

The results of each level's whole sign-off run in stage_1 are listed
below.

| Level | Verdict | Setup, SS | Hold, FF | Static drop VDD / VSS | Power | Cells |
|---|---|---|---|---|---|---|
| `bsna_slice` | SIGNOFF PASS (29 checks) | +3.6 ps | +5.2 ps | 0.35% / 0.32% | 20.85 mW | 19,613 synthesized, 53.7% utilization |
| `bsna_xbar` | SIGNOFF PASS (28 checks) | +105.1 ps | +8.1 ps | 0.40% / 0.45% | 18.66 mW | 18,162 synthesized, 49.9% utilization |
| `bsna_top` | SIGNOFF PASS (30 checks, levels, record, DRC and LVS included) | +12.4 ps | +7.5 ps | 1.43% at the bumps (worse rail) | 117.9 mW | 98,738 in all levels, 21,055 placed at the top |

The top's first run was made with `--record`, which renewed
`runs/signoff.csv`; its second whole run, into a folder of its own, gave
SIGNOFF PASS with 30 checks, the record check included. The slice's first
run failed only its record check (latency 9 to 10 cycles); after
`--record --only bench` its second whole run passed. No `--release` run
was made of stage_1.

Open items:

- Flat timing (`flat_timing`): func setup at SS misses by 19.3 ps from
  `scan_in[37]` to a scan input of `u_slice3`, and the path from
  `u_slice3` to `scan_out[39]` keeps 12.5 ps. In func mode the scan ports
  carry no data, and their 100 ps budget only keeps their wires timed.
  The scan ports stand on the west edge, about 560 um from `u_slice3`, and
  the clock ECO clocks the top's registers, from whose mean the port
  budgets count, 36 ps later than before. Without the clock ECO the top's
  own sign-off missed by 21.0 ps on `scan_out[39]` (run stage_1_noeco).
  Every other flat section passes: the `rd_` paths into `u_slice3`, the
  limit of release 1.0, now start at E2b beside the slice.
- Clock skew (`clock_insertion`, `slice_clock_skew`, `xbar_clock_skew`):
  insertion 519.5 ps derated passes against 590, and the partition clock
  pins now lie within 8.9 ps (passes 14). Skew misses the other shares:
  61.0 to 61.7 ps inside each slice and 37.3 ps inside the crossbar
  against 20 nominal, 55.9 ps among the top's registers against 14, and
  122.9 ps across the domain derated against 100 (152.6 ps in release
  1.0). About 4% of every insertion (17 to 20 ps of each partition's
  figure) is the kit's early analysis, which the specification's split
  does not provide for; the slices' late arrivals alone spread 43.6 ps
  (runs/clock_skew.rst). The crossbar's row has two recorded attempts, not
  three. Sign-off's own clocks check passes at every level.
- Not run on stage_1: `make handoff`, a `--release` run, and one `make
  signoff` from a clean checkout.

Changes since release 1.0: the slice stage E2b (latency 10 cycles, the
on-time and early limits one edge later, interface specification,
sections 2.3 and 2.4), reviewed as an architecture change (design review,
findings R19 to R24); a twelfth top `clk` scan chain (scan ports 61 bits);
in the top's placement, the removal of the buffers that global placement
kept and the move of stray free cells into their nets' span; stage taps in
the top's clock tree; and the clock ECO and partition-input step on by
default (runs/clock_skew.rst for their first runs on release_2's top).

| Target | Specified | Measured | Run |
|---|---|---|---|
| Main clock, SS, 5% OCV, uncertainty 25 ps | 889 ps | slice +3.6 ps, crossbar +105.1 ps, top +12.4 ps (sign-off); flat -19.3 ps worst (func-mode scan path into `u_slice3`) | stage_1 |
| Hold, FF | met | slice +5.2 ps, crossbar +8.1 ps, top +7.5 ps; flat +7.5 ps worst | stage_1 |
| Aligned throughput | at least 1,150 Gb/s | 1,151.9 Gb/s (`FIGURE aligned_gbps`) | stage_1, slice |
| Latency, every lane and route | at most 12 cycles, fixed | 10 cycles (`FIGURE latency_cycles`) | stage_1, slice |
| Slice size | 18,016 cells planned | 19,613 in sign-off's count, buffers and ties included (18,145 logic cells) | stage_1 |
| Crossbar size | 15,280 cells planned | 18,162 in sign-off's count (15,280 logic cells) | stage_1 |
| Top size | 10,237 own cells planned | 11,121 in sign-off's count (10,878 logic cells), with E2b | stage_1 |
| Utilization (routed) | slice 54%, crossbar 50% | slice 53.7%, crossbar 49.9%, top 51.6% | stage_1 |
| Static IR drop | 3% per rail (2.2% top, 0.8% per partition) | top 1.43% fed at the bumps; slice 0.35% / 0.32%; crossbar 0.40% / 0.45% | stage_1 |
| Clock insertion | at most 590 ps derated | 519.5 ps | `make clock-report`, stage_1 |
| Skew | 100 ps, shared 20 / 14 / 14 ps nominal plus 52 ps derate | 122.9 ps across the domain derated; 61.7 ps inside a slice, 37.3 crossbar, 8.9 partition pins (pass), 55.9 top registers | `make clock-report`, stage_1 |
| Clock-pin slew, TT | at most 60 ps | 39.5 ps worst flat | `make clock-report`, stage_1 |
| Top congestion | no overflow | 0 overflow at global route, 9.00% of M2 to M7 | stage_1 |
| Testbench coverage, mutants | 90% lines and branches; 85% and 70% mutants | pass at every level | stage_1 |
| Sign-off in every mode and corner | SIGNOFF PASS | slice PASS, crossbar PASS, top PASS | stage_1 |

The project's own checks of stage_1: `make scan-sim` passes (61 chains,
17,601 flops, and a cut chain in a broken copy of the slice found), `make
four-state` passes, `make proofs` passes (each proof also fails on its
broken copy), `make sram-power` passes (worst 1.688 mW of 3.0 mW) and
`make level-report` passes (SLVT 8.5%, 18.1% and 3.3% of the cells,
channels at most 11.7 um, latency 10 cycles). `make flat-timing` fails as
above, and `make clock-report` fails on the skew shares.

Budgets: version 2 is the default, the single revision from the flat run
of top_09 on version 1 (specification, section 5.5; runs/budgets_v2.rst),
with version 1 selectable (`BSNA_BUDGETS=1`). Both are frozen, and E2b
left the slices' budgets unchanged. The RTL froze at commit 9d67bff; E2b
(commit b59ade9) is the one change after it (specification, section
10.5).

## Using the repository

The tools needed are the machine's `signoff` command (the project's
sign-off), OpenROAD-flow-scripts in `$FLOW_HOME`, OpenROAD, Yosys with
read_slang, Verilator, Icarus Verilog and Python 3.11. `make model` also
needs the Debian package `rumur`.

| Command | What it does |
|---|---|
| `make ci` | the test command that `.ci/run` calls: the check that the top's supply sources match `flow/floorplan/bumps.py`, model tests, the four-state reset check, `signoff --only lock,design,bench,coverage,mutants` on every level, the slice and crossbar flows through global placement with their constraint, macro, supply and floorplan checks, the slice's checks on the bad inputs of `tests/cases` (each must fail with its own message), and `signoff --early` on every level |
| `make sim` | the 12 testbench runs in Verilator |
| `make model` | the Murphi models of the slot protocol (outside CI) |
| `make model-test` | the Python reference model's scenarios |
| `make slice-final`, `make xbar-final`, `make top-eco` | each level to its final GDS, stage by stage (`-cts`, `-grt`, `-route` targets too; `make top-final` is the top before its ECO) |
| `make signoff` | every level to GDS, `signoff run` whole on each, then the project's own checks (proofs included) and the hand-off views |
| `make handoff` | after `make signoff`: GDS, LEF, Liberty (slow, fast, typical), sign-off's netlist, SPEF at SS, TT and FF and SDC of func and shift for each level, and the flat timing reports, in `build/handoff` with a MANIFEST |
| `make scan-sim`, `make four-state` | scan shift through every chain on the final netlists; the four-state reset check |
| `make proofs` | the SymbiYosys proofs, each also run on a broken copy that must fail |
| `make eco-agreement` | the flow's timing of a routed level loaded as its ECO loads it, for comparison with sign-off's |
| `make flat-timing`, `make clock-report`, `make level-report`, `make sram-power` | flat timing of all levels with each instance's SPEF at SS, TT and FF; insertion, skew and clock slew, with each skew figure's parts for information; SLVT share, utilization, channels and latency; each SRAM's power from the slice's sign-off run (`CHECKS_FROM=signoff` reads the sign-off runs' netlists and parasitics) |
| `make budget-sides` | each side's time on the worst flat path of every port group, and the delays that balance the sides (the basis of version 2) |
| `python3 doc/build.py` | the documents as HTML under `build/doc` |

`build/` holds every result and is never committed. On a clean checkout of
commit 391aa1e, with an empty HOME, `.ci/run` passed in 27 minutes on 4
threads, beside a sign-off run of the top; the later commits change only
the README and run records.

`make signoff` stops at the first project check that fails. In release
1.0 that was `make clock-report` (the open skew items), so `make handoff`
was run by hand after it (runs/release_2.rst). With E2b `make
flat-timing` fails as well.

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
