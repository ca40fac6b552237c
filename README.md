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

![Top level after placement](doc/images/top_place.png)

*The placed top level (four slices along the north edge, the crossbar below
them), from the run named in the table below.*

## Status

This release takes every level through placement on the designed
floorplan. It is **not signed off**: clock tree, routing, extraction and the
layout checks have not been run yet, and the open items stand in
`signoff/pending`. The figures below come from the RTL and flow of commit 9cbfc34, and the
run named in each row (records in `runs/`). Later commits change only the
testbench, the sign-off configuration and the documents.

| Target | Specified | Measured | Run |
|---|---|---|---|
| Main clock, SS, 5% OCV, uncertainty 25 ps | 889 ps | worst setup slack at placement +19.4 ps slice, +52.7 ps crossbar, +55.0 ps top (ideal clocks) | runs/all_01_tag38.rst |
| Hold, FF | met | -9.5 ps slice, -0.6 ps crossbar and top, before hold repair | runs/all_01_tag38.rst |
| Aligned throughput | at least 1,150 Gb/s | 1,151.9 Gb/s (`FIGURE aligned_gbps`) | `signoff --only bench`, bsna_top |
| Latency, every lane and route | at most 12 cycles, fixed | 9 cycles on every lane and route (`FIGURE latency_cycles`) | `signoff --only bench`, bsna_top |
| Slice size | about 18,000 cells | 18,016 at TAG_WIDTH 38 | runs/slice_09_window_select.rst |
| Crossbar size | about 24,000 cells | 15,280 | runs/xbar_01_place.rst |
| Top's own logic | about 9,000 cells | 10,237 | runs/all_01_tag38.rst |
| Utilization | slice 54%, crossbar 50% (final) | 52.2% and 44.7% at placement | runs/all_01_tag38.rst |
| SLVT share | at most 28% of cells per level | 7.6% slice, 21.3% crossbar, 3.3% top | runs/all_01_tag38.rst |
| Scan chains | at most 350 flops | longest 276 slice, 293 crossbar, 327 top | runs/all_01_tag38.rst |
| Crossbar congestion | no overflow | 0 overflow on M2 to M6 at global route | runs/xbar_02_congestion.rst |
| Channels between partitions | at most 12 um | 12 um or less by the floorplan (blocks snapped to the site grid) | runs/top_04_place.rst |
| Testbench coverage, mutants | 90% lines and branches; 85% and 70% mutants | top: 99.56% lines, 99.45% branches; mutants (all, control) 29/30 and 20/20 slice, 30/30 and 20/20 crossbar (with its own bench), 30/30 and 19/20 top | `signoff --only coverage` and the CI run of commit 75cf831 |
| Clock insertion and skew | at most 590 ps and 100 ps | not measured: no clock tree yet | open |
| Static IR drop | 3% per rail (2.2% top, 0.8% per partition) | not measured: not routed | open |
| Flat sign-off in every mode and corner | SIGNOFF PASS | not run: the flow stops at placement | open |

## Using the repository

The tools needed are the machine's `signoff` command (the project's
sign-off), OpenROAD-flow-scripts in `$FLOW_HOME`, OpenROAD, Yosys with
read_slang, Verilator, Icarus Verilog and Python 3.11. `make model` also
needs the Debian package `rumur`.

| Command | What it does |
|---|---|
| `make ci` | the test command that `.ci/run` calls: model tests, `signoff --only lock,design,bench,mutants` on every level, the slice flow through global placement with its constraint, macro, supply and floorplan checks, and `signoff --early` on every level |
| `make sim` | the 12 testbench runs in Verilator |
| `make model` | the Murphi models of the slot protocol (outside CI) |
| `make model-test` | the Python reference model's scenarios |
| `make slice-place`, `make xbar-place`, `make top-place` | each level through placement |
| `python3 doc/build.py` | the documents as HTML under `build/doc` |

`build/` holds every result and is never committed. On a clean checkout of
commit 75cf831, with an empty HOME, `.ci/run` passed in 17 minutes on 8
threads.

## Documents

- `doc/specification.rst`: the plan, with floorplan, clocking, budgets and
  their derivation.
- `doc/interface.rst`: ports, pipeline, registers and resets, complete
  enough to verify from.
- `doc/design_review.rst`: the review findings R1 to R14 and what covers
  each.
- `doc/integration.rst`: notes for chip integration.
- `runs/`: the table of runs (`runs/runs.csv`) and a record of each run that
  decided something.
