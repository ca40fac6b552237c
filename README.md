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

**Release 1.0: every level gives SIGNOFF PASS** in one `make -j2 signoff
THREADS=7` from a clean clone of commit ce59465 with an empty build folder
(run record runs/release_2.rst), and `signoff run --release` gives SIGNOFF PASS at every level after it.
Flat timing passes, by 1.2 ps at worst. The project's clock report still
fails: the clock skew misses the specification's shares at every level
(pending rows `clock_insertion`, `slice_clock_skew` and `xbar_clock_skew`).
Every figure below comes from that build, at commit ce59465, unless it
names another run. Later commits add two options to the top's ECO, both
off by default, so that the default flow runs as at ce59465 (see "Since
the release").

![Routed top level](doc/images/top_route.png)

*The routed top level (`bsna_top`) of the release build (release_2), on
the views of the routed slice and crossbar. Its congestion map after the tree is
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
| `bsna_top` | SIGNOFF PASS (30 checks, levels, DRC and LVS included); `--release` PASS | +20.5 ps | +5.5 ps | 1.25% / 1.43% at the bumps | 116.9 mW | 98,092 in all levels, 19,961 placed at the top |

Open items:

- Clock skew (`clock_insertion`, `slice_clock_skew`, `xbar_clock_skew`):
  insertion 520.7 ps derated passes against 590, but skew misses the
  specification's shares: 60.6 to 61.6 ps inside each slice and 38.9 ps
  inside the crossbar against 20 nominal, 36.7 ps between partition clock
  pins and 49.5 ps among the top's registers against 14, and 152.6 ps
  across the domain derated against 100. The top's own registers are
  clocked early: their nominal mean is 416.5 ps, against 448.3 to 485.0 ps
  in the partitions. About 4% of every insertion (17 to 19 ps of each
  partition's figure) is the kit's early analysis, which the
  specification's split does not provide for; the slices' late arrivals
  alone spread 43.5 ps and the crossbar's 19.5 ps (runs/clock_skew.rst,
  with the attempts on each row). Sign-off's own clocks check passes at
  every level.
- Flat margin: flat timing passes by 1.2 ps into `u_slice3` (the pacer's
  `rd_bsn` broadcast) and 1.6 ps at the top's `rx_valid` inputs, less
  than one reroute moves them. The top's own sign-off reads the input
  paths 34 ps better than flat timing, because its mean clock arrival,
  from which the input budgets count, is that of the top's early registers
  alone (runs/release_2.rst, section 4). The partition views take their
  constraints at 0 ps input slew (specification, section 5.6).

Since the release (runs/clock_skew.rst): the top's ECO can run a clock
ECO that moves each tap and partition pin onto the partitions' mean arrival
with delay cells (`TOP_CLOCK_ECO=1`), and a step that sharpens the edge at
partition inputs whose slack in the top's timing cannot pay for the slew
that the partition views do not see (`ECO_PIN_STEP=1`). On release_2's
routed top, with release_2's slice and crossbar, both together gave
SIGNOFF PASS at the top (30 checks, setup +26.5 ps, hold +9.1 ps; run C,
commit 21d3f59), partition pins within 5.8 ps (pass), the top's registers
at 43.6 ps and the domain at 112.9 ps derated, but flat setup into
`u_slice3` missed by 0.6 ps on `rd_flush` (-20.9 ps with the clock ECO
alone, -12.4 ps with the step's buffer beside the pin). Both stay off by
default until flat timing passes with them. The clock report now also
lists the parts of each skew figure, for information.

Closed since release_1: the top's slew pin (`bsna_top:electrical`). The
top's ECO now runs a third round that repairs slew and capacitance after
the setup and hold round; it buffered 2 nets, and the worst slew is
275.4 ps against 320. Flat setup went from -0.8 to +1.2 ps into `u_slice3`
and from -0.6 to +1.6 ps at the top, with no other change to the top.

| Target | Specified | Measured | Run |
|---|---|---|---|
| Main clock, SS, 5% OCV, uncertainty 25 ps | 889 ps | slice +3.6 ps, crossbar +105.1 ps, top +20.5 ps (sign-off); flat +1.2 ps worst (into `u_slice3`) | release_2 |
| Hold, FF | met | slice +5.2 ps, crossbar +8.1 ps, top +5.5 ps; flat +8.1 ps worst | release_2 |
| Aligned throughput | at least 1,150 Gb/s | 1,151.9 Gb/s (`FIGURE aligned_gbps`) | release_2, slice |
| Latency, every lane and route | at most 12 cycles, fixed | 9 cycles (`FIGURE latency_cycles`) | release_2, slice |
| Slice size | 18,016 cells planned | 19,613 in sign-off's count, buffers and ties included (18,145 logic cells) | release_2 |
| Crossbar size | 15,280 cells planned | 18,162 in sign-off's count (15,280 logic cells) | release_2 |
| Utilization (routed) | slice 54%, crossbar 50% | slice 53.7%, crossbar 49.9% | release_2 |
| Static IR drop | 3% per rail (2.2% top, 0.8% per partition) | top 1.25% / 1.43% fed at the bumps; slice 0.35% / 0.32%; crossbar 0.40% / 0.45% | release_2 |
| Slew and capacitance | 320 ps at SS; the Liberty limits | top 275.4 ps worst; no pin over at any level | release_2 |
| Clock insertion | at most 590 ps derated | 520.7 ps | `make clock-report`, release_2 |
| Skew | 100 ps, shared 20 / 14 / 14 ps nominal plus 52 ps derate | 152.6 ps across the domain derated; 61.6 ps inside a slice, 38.9 crossbar, 36.7 partition pins, 49.5 top registers (misses) | `make clock-report`, release_2 |
| Clock-pin slew, TT | at most 60 ps | 39.5 ps worst flat | `make clock-report`, release_2 |
| Top congestion | no overflow | 0 overflow at global route, 8.66% of M2 to M7 | release_2 |
| Channels between partitions | at most 12 um | 9.0 to 11.7 um (die 628 by 160 um) | `make level-report`, release_2 |
| Testbench coverage, mutants | 90% lines and branches; 85% and 70% mutants | pass at every level | release_2 |
| Sign-off in every mode and corner | SIGNOFF PASS | slice PASS, crossbar PASS, top PASS | release_2 |

The project's own checks of the release build: `make scan-sim` passes (60
chains, 17,194 flops, and a cut chain in a broken copy of the slice found),
`make four-state` passes, `make proofs` passes (each proof also fails on
its broken copy), `make sram-power` passes (worst 1.688 mW of 3.0 mW) and
`make flat-timing` passes. `make clock-report` fails on the skew shares
above, which stopped `make signoff` with status 2 before its last step;
`make handoff` was then run by hand in the same clone and wrote 47 files
with their MANIFEST (commit ce59465, no uncommitted change). `make
level-report` passes (SLVT 8.5%, 18.1% and 3.0% of the cells, channels at
most 11.7 um, latency 9 cycles).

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
| `make flat-timing`, `make clock-report`, `make level-report`, `make sram-power` | flat timing of all levels with each instance's SPEF at SS, TT and FF; insertion, skew and clock slew, with each skew figure's parts for information; SLVT share, utilization, channels and latency; each SRAM's power from the slice's sign-off run (`CHECKS_FROM=signoff` reads the sign-off runs' netlists and parasitics) |
| `make budget-sides` | each side's time on the worst flat path of every port group, and the delays that balance the sides (the basis of version 2) |
| `python3 doc/build.py` | the documents as HTML under `build/doc` |

`build/` holds every result and is never committed. On a clean checkout of
commit ea75f52, with an empty HOME, `.ci/run` passed in 24 minutes on 4
threads, beside a sign-off run of the top; the later commits change only
documents, run records and the pending rows.

`make signoff` stops at the first project check that fails. In the release
build that was `make clock-report` (the open skew items), so `make
handoff` was run by hand after it (runs/release_2.rst).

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
