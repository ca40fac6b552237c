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
`signoff/pending`. The figures below come from commit FIGURES_COMMIT.

TABLE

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

`build/` holds every result and is never committed.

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
