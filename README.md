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

![Routed top level](doc/images/top_route.png)

*The routed top level (`bsna_top`) of top_09 (runs/top_09_budgets_v2.rst),
on the views of the routed slice (slice_15) and crossbar (xbar_09). The
routed crossbar is in doc/images/xbar_route.png and the routed slice in
doc/images/slice_route.png.*

## Status

Every level is routed to GDS with a whole sign-off run. The slice is
signed off; the crossbar and the top are **not signed off**. The open
items stand in `signoff/pending`, each with its figure. The figures below
come from builds of commit 1423e94 (slice_15, xbar_09) and 86b563f
(top_09), all with the version 2 budgets, made on this machine from empty
build folders.

- Slice: slice_15 gives SIGNOFF PASS (28 checks): setup +3.6 ps at SS,
  hold +5.2 ps at FF, static drop 0.35% / 0.32% (runs/budgets_v2.rst).
  The same flow on version 1 budgets (slice_14) reproduced slice_13's
  pass exactly.
- Crossbar: xbar_09 gives SIGNOFF OPEN on slack only: hold -4.45 ps at FF
  on one scan hop inside it, left by its ECO's slew repair, which has no
  hold round after rerouting. Its grid now has M5 straps every 1.8 um,
  and the static drop at its own bench's 18.7 mW fell from 1.04% / 1.16%
  to 0.40% / 0.45% (runs/xbar_08_grid.rst; xbar_08 passed whole on
  version 1).
- Top: top_09 is routed with its ECO, which now sets the flow's dont-use
  list and repairs in two rounds (it had buffered the pacer's broadcast
  with delay cells). Its whole sign-off run gives SIGNOFF OPEN on `levels` alone (the crossbar's open run): 28 checks pass, setup +31.6 ps at SS, hold +8.4 ps at FF, static drop 1.25% / 1.43% against 2.2%, DRC and LVS clean, 116.3 mW. The drop is now judged from supply bumps
  on a 50 um pitch, with a dense M8/M9 mesh and M7 over the crossbar at
  5.4 um (runs/top_grid_1.rst).
- Budgets: version 2 is in, the single revision from the flat run of
  top_09 on version 1 (specification, section 5.5; runs/budgets_v2.rst),
  with version 1 selectable (`BSNA_BUDGETS=1`). Version 2 gave the slice
  65 ps of the top's `rd_` budget, because the split charged the clock
  derate between levels to the slice's side, and the broadcast now misses
  flat.
- Flat timing (version 2, func and shift at SS, TT and FF): setup -38.2 ps
  at SS into `u_slice3` (the pacer's `rd_bsn` from the west region; +7.8
  ps with version 1), -6.6 ps on the top's own `rx_valid` input, and hold
  -3.8 ps inside the crossbar; every other check passes.
- Clocks (flat): insertion 510.7 ps derated passes; skews still miss
  (inside each slice 60.7 ps, crossbar 38.9, partition pins 30.6, top
  registers 54.4, domain 160.4 derated). Sign-off's own clocks check
  passes at every level.
- Function: proofs, mutants and coverage as before (`make proofs`;
  mutants pass at every level with the main benches alone).
- RTL is frozen at commit 9d67bff (specification, section 10.5).

| Target | Specified | Measured | Run |
|---|---|---|---|
| Main clock, SS, 5% OCV, uncertainty 25 ps | 889 ps | slice +3.6 ps, crossbar +104.7 ps, top +31.6 ps (sign-off); flat -38.2 ps into `u_slice3` | slice_15, xbar_09, top_09 |
| Hold, FF | met | slice +5.2 ps; crossbar -4.45 ps (one scan hop); top +8.4 ps; flat -3.8 ps (the crossbar's hop) | slice_15, xbar_09, top_09 |
| Aligned throughput | at least 1,150 Gb/s | 1,151.9 Gb/s (`FIGURE aligned_gbps`) | slice_15's whole run |
| Latency, every lane and route | at most 12 cycles, fixed | 9 cycles (`FIGURE latency_cycles`) | slice_15's whole run |
| Slice size | 18,016 cells planned | 19,613 in sign-off's count, buffers and ties included (18,145 without them in slice_11) | slice_15 |
| Crossbar size | 15,280 cells planned | 18,162 in sign-off's count (15,280 without its 2,882 buffers and ties) | xbar_09, runs/xbar_01 |
| Utilization (routed) | slice 54%, crossbar 50% | slice 53.6% (slice_13), crossbar 49.7% (xbar_06) | runs/slice_13, runs/xbar_06; not measured on the version 2 levels |
| Static IR drop | 3% per rail (2.2% top, 0.8% per partition) | top 1.25% / 1.43% fed at the bumps; slice 0.35% / 0.32%; crossbar 0.40% / 0.45% | top_09, slice_15, xbar_09 |
| Clock insertion | at most 590 ps derated | 510.7 ps | `make clock-report`, top_09 |
| Skew | 100 ps, shared 20 / 14 / 14 ps nominal plus 52 ps derate | 160.4 ps across the domain derated; 60.7 ps inside a slice, 38.9 crossbar, 30.6 partition pins, 54.4 top registers (misses) | `make clock-report`, top_09 |
| Clock-pin slew, TT | at most 60 ps | 39.5 ps worst flat | `make clock-report`, top_09 |
| Top congestion | no overflow | 0 overflow at global route, 9.17% of M2 to M7 | top_09 |
| Channels between partitions | at most 12 um | 12 um by plan (die 628 by 160 um) | specification, section 6.1 |
| Testbench coverage, mutants | 90% lines and branches; 85% and 70% mutants | pass at every level in the whole runs | slice_15, xbar_09, top_09 |
| Flat sign-off in every mode and corner | SIGNOFF PASS | slice PASS; crossbar OPEN (slack); top OPEN (levels) | slice_15, xbar_09, top_09 |

`make scan-sim` on these final netlists passes: 60 chains of 234 to 336
flops flushed from `scan_in[59:0]` to `scan_out[59:0]` through the top
(17,194 flops), with the slice's 10 and the crossbar's 8 chains checked
alone, and a cut chain in a broken copy of the slice found as it must
be. The level report, `make sram-power` and `make handoff` were not run on
these builds; their last figures are from slice_12, xbar_06 and top_07.
`make signoff` as one command was not run from a clean checkout; its
stages were run one by one as the run records say.

## Using the repository

The tools needed are the machine's `signoff` command (the project's
sign-off), OpenROAD-flow-scripts in `$FLOW_HOME`, OpenROAD, Yosys with
read_slang, Verilator, Icarus Verilog and Python 3.11. `make model` also
needs the Debian package `rumur`.

| Command | What it does |
|---|---|
| `make ci` | the test command that `.ci/run` calls: the check that the top's supply sources match `flow/floorplan/bumps.py`, model tests, the four-state reset check, `signoff --only lock,design,bench,coverage,mutants` on every level, the slice flow through global placement with its constraint, macro, supply and floorplan checks, and `signoff --early` on every level |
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
commit 8aeb007, with an empty HOME, `.ci/run` passed in 23 minutes on 8
threads, beside a scan simulation; the later commits add a clock gate model
to the scan simulation, which CI does not run, and change the README.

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
