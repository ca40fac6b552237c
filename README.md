# Astilbe-BSNA stream aligner

Astilbe-BSNA is the block-sequence-number (BSN) stream aligner of a station
beamformer chip. It takes 16 receive lanes of 32-word blocks and presents, in
one cycle, word w of the same block from every lane to the beamformer adder
chain, with the block chosen by a local reference stream and a programmed
depth of 1 to 6 blocks. A late, lost or malformed block gives flagged filler,
never stale data, and a duplicate is dropped. It runs at 1.125 GHz in ASAP7,
with a latency of 9 cycles on every lane and route, and is built with
OpenROAD-flow-scripts as three levels: the aligner slice (`bsna_slice`,
placed four times, 8 SRAMs each), the crossbar (`bsna_xbar`) and the top
(`bsna_top`).

**Release 1.0 is not signed off as a whole.** The slice and the crossbar
give SIGNOFF PASS, under the release bars too. The top gives SIGNOFF FAIL
in the release build, on one pin 1.2 ps over the 320 ps slew limit
(`bsna_top:electrical`, now in `signoff/pending`), so it is at best OPEN,
and flat timing misses by 0.8 ps. The open items are listed below and in
`signoff/pending`. Every figure here comes from the release build
(runs/release_1.rst): `make -j2 signoff THREADS=7` in a fresh clone with an
empty build folder, the slice and crossbar at commit 93635b6 and the top at
commit 062667f.

![Routed top level](doc/images/top_route.png)

*The routed top level (`bsna_top`) of the release build, on the views of
the routed slice and crossbar. Its congestion map after the tree is
doc/images/top_congestion.png. The routed crossbar is in
doc/images/xbar_route.png and the routed slice in
doc/images/slice_route.png.*

## Status

The results of each level's whole sign-off run in the release build are
listed below.

| Level | Verdict | Setup, SS | Hold, FF | Static drop VDD / VSS | Power | Cells |
|---|---|---|---|---|---|---|
| `bsna_slice` | SIGNOFF PASS (29 checks); `--release` PASS | +3.6 ps | +5.2 ps | 0.35% / 0.32% | 20.86 mW | 19,613 synthesized, 53.7% utilization |
| `bsna_xbar` | SIGNOFF PASS (28 checks); `--release` PASS | +105.1 ps | +8.1 ps | 0.40% / 0.45% | 18.66 mW | 18,162 synthesized, 49.9% utilization |
| `bsna_top` | SIGNOFF FAIL: electrical (one slew pin) and record (the figures of top_09); 28 checks pass, levels, DRC and LVS included; `--release` FAIL on electrical alone (29 pass) | +19.4 ps | +7.3 ps | 1.25% / 1.43% at the bumps | 116.9 mW | 98,092 in all levels, 19,959 placed at the top |

Open items:

- `bsna_top:electrical`: `place3984/A` on the `rd_word[4]` broadcast has
  321.2 ps of slew at SS against 320 ps. The top's ECO repairs slew in its
  first round only, and its second round's sizing, hold cells and full
  reroute are not checked for slew again. The `record` failure of the same
  run went away once the top's figures were recorded.
- Flat timing (`flat_timing`): setup -0.8 ps at SS into `u_slice3` (the
  pacer's `rd_bsn` broadcast from the west units) and -0.6 ps on the top's
  own `rx_valid` input; every hold check passes. The partition views time
  the slice's hold cells at 0 ps input slew, which the top's wires do not
  give (specification, section 5.6). Views with an 80 ps limit were tried
  and stopped: they made the top buffer 4,651 nets and congest.
- Clock skew (`clock_insertion`, `slice_clock_skew`, `xbar_clock_skew`):
  insertion 520.7 ps derated passes against 590, but skew misses the
  specification's shares: 60.6 to 61.6 ps inside each slice and 38.9 ps
  inside the crossbar against 20 nominal, 37.2 ps between partition clock
  pins and 48.6 ps among the top's registers against 14, and 152.4 ps
  across the domain derated against 100. Sign-off's own clocks check
  passes at every level.

Closed since the previous builds: the crossbar's hold miss (its ECO now
runs a hold round after rerouting: +8.1 ps), and with it the top's
`levels`; the flat miss into `u_slice3` went from -38.2 to -0.8 ps and the
crossbar's flat hold from -3.8 to +8.1 ps.

| Target | Specified | Measured | Run |
|---|---|---|---|
| Main clock, SS, 5% OCV, uncertainty 25 ps | 889 ps | slice +3.6 ps, crossbar +105.1 ps, top +19.4 ps (sign-off); flat -0.8 ps into `u_slice3`, -0.6 ps at the top | release_1 |
| Hold, FF | met | slice +5.2 ps, crossbar +8.1 ps, top +7.3 ps; flat +8.1 ps worst | release_1 |
| Aligned throughput | at least 1,150 Gb/s | 1,151.9 Gb/s (`FIGURE aligned_gbps`) | release_1, slice |
| Latency, every lane and route | at most 12 cycles, fixed | 9 cycles (`FIGURE latency_cycles`) | release_1, slice |
| Slice size | 18,016 cells planned | 19,613 in sign-off's count, buffers and ties included (18,145 logic cells) | release_1 |
| Crossbar size | 15,280 cells planned | 18,162 in sign-off's count (15,280 logic cells) | release_1 |
| Utilization (routed) | slice 54%, crossbar 50% | slice 53.7%, crossbar 49.9% | release_1 |
| Static IR drop | 3% per rail (2.2% top, 0.8% per partition) | top 1.25% / 1.43% fed at the bumps; slice 0.35% / 0.32%; crossbar 0.40% / 0.45% | release_1 |
| Clock insertion | at most 590 ps derated | 520.7 ps | `make clock-report`, release_1 |
| Skew | 100 ps, shared 20 / 14 / 14 ps nominal plus 52 ps derate | 152.4 ps across the domain derated; 61.6 ps inside a slice, 38.9 crossbar, 37.2 partition pins, 48.6 top registers (misses) | `make clock-report`, release_1 |
| Clock-pin slew, TT | at most 60 ps | 39.5 ps worst flat | `make clock-report`, release_1 |
| Top congestion | no overflow | 0 overflow at global route, 8.66% of M2 to M7 | release_1 |
| Channels between partitions | at most 12 um | 12 um by plan (die 628 by 160 um) | specification, section 6.1 |
| Testbench coverage, mutants | 90% lines and branches; 85% and 70% mutants | pass at every level | release_1 |
| Sign-off in every mode and corner | SIGNOFF PASS | slice PASS, crossbar PASS, top FAIL (one slew pin) | release_1 |

The project's own checks of the release build: `make scan-sim` passes (60
chains, 17,194 flops, and a cut chain in a broken copy of the slice found),
`make four-state` passes, `make proofs` passes (each proof also fails on
its broken copy), and `make sram-power` passes. `make flat-timing` and
`make clock-report` fail on the items above. `make level-report` passes
(SLVT 8.5%, 18.1% and 3.0% of the cells, channels at most 11.7 um,
latency 9 cycles), and `make handoff` wrote 47 files with their MANIFEST.

Budgets: version 2 is the default, the single revision from the flat run
of top_09 on version 1 (specification, section 5.5; runs/budgets_v2.rst),
with version 1 selectable (`BSNA_BUDGETS=1`). Both are frozen. RTL is
frozen at commit 9d67bff (specification, section 10.5).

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
| `make flat-timing`, `make clock-report`, `make level-report`, `make sram-power` | flat timing of all levels with each instance's SPEF at SS, TT and FF; insertion, skew and clock slew; SLVT share, utilization, channels and latency; each SRAM's power from the slice's sign-off run (`CHECKS_FROM=signoff` reads the sign-off runs' netlists and parasitics) |
| `make budget-sides` | each side's time on the worst flat path of every port group, and the delays that balance the sides (the basis of version 2) |
| `python3 doc/build.py` | the documents as HTML under `build/doc` |

`build/` holds every result and is never committed. On a clean checkout of
commit 6af5e1c, with an empty HOME, `.ci/run` passed in 21 minutes on 4
threads, beside the top's release run; the later commits change only the
README and the run record.

## Documents

- `doc/specification.rst`: the plan, with floorplan, clocking, budgets and
  their derivation.
- `doc/interface.rst`: ports, pipeline, registers and resets, complete
  enough to verify from.
- `doc/design_review.rst`: the review findings R1 to R18 and what covers
  each.
- `doc/integration.rst`: notes for chip integration.
- `runs/`: the table of runs (`runs/runs.csv`) and a record of each run that
  decided something.
