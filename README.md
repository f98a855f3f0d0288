# Treehopper-SQ

Treehopper-SQ is the store queue, load-queue address array and store-set
dependence predictor of one out-of-order server core, built as one flat block
(`treehopper_sq`) in ASAP7 for 1.05 GHz at the slow corner. It takes four
renamed memory operations a cycle, searches the store queue for three loads a
cycle with per-byte forwarding, checks two store addresses a cycle against the
load queue for memory-order violations, and drains one store a cycle to the
data cache. It holds 22 register-file macros and is tested by full scan with
four staggered shift clocks.

![Routed layout](doc/images/routed.png)

The picture shows the routed block at depth 44 (200.718 x 143.370 um): the
16 SSIT macros along the north edge in back-to-back pairs, the six
store-data macros in the west, and the keep-out in the southeast corner.

## Status

Release 1.0 is being prepared. Its commit gets a clean `make signoff` and
the release bars of the sign-off command, and this file then names it and
gives its figures. Until then the figures below are those of signoff-3, the
whole sign-off run of commit 384266a, which ended in SIGNOFF PASS for both
configurations.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Setup, every mode, SS, FF and TT | >= 0 | met; func at SS +30.3 ps | signoff-3 |
| Hold, func and shift, FF | >= 0 | +7.3 ps | signoff-3 |
| Static IR drop, workload, at the offset | 2.4% | 1.52% VDD, 1.62% VSS | signoff-3 |
| Static IR drop, shift, at the offset | 2.4% | 0.81% VDD, 0.94% VSS | signoff-3 |

Open items and known weaknesses:

- Bit 14 of the SSIT sweep counter survives as a mutant. Reaching it needs
  16,384 sweeps of 129 cycles each, about 2.1 million cycles or 420 to 530 s
  of the bench, against 40 s for the whole bench.
- Two control mutants survive: `sq_load_array.sv:144` (a constant bit in the
  commit count compare) and `sq_store_array.sv:165` (`pred_valid[1]` stuck at
  1). No better test was written for them yet.
- The equivalence check's first-AND case (`make equiv-broken-gate`) ends
  undecided, a listed miss. CI runs the output-buffer case, which the check
  finds different.
- The third forwarding window of `+test=workload_forward` fails at depth 32,
  outside the sign-off runs. It passes at 44 and 72.
- The reset runs set `rp_clk` phases in whole `clk` cycles only, and start
  from a random state only at power-up. Capture mode is specified but not
  run at the ports.
- The scan-chain description takes each tree's shift edge from the flow's
  record of the chains. The phase decode in the netlist is not traced.
- The timing models are checked in function mode with 4 fF loads only.
- `duplicates` lists repeated runs, mostly in the bench and the models, the
  load and store arrays' port lists, and the two register-file wrappers.

## Using the repository

You need the sign-off command `signoff`, which judges the design, and the
synthesis, layout, simulation and equivalence tools named in
[tools/README.rst](tools/README.rst), with OpenROAD, Verilator and KLayout.
The ASAP7 kit is read from its installed place and never copied.

| Command | What it does |
|---|---|
| `make ci` | the test command: the sign-off checks lock, design, bench, coverage and mutants, the flow through detailed routing, the slack check, the equivalence check of the routed netlist with its failing case, the floorplan and scan checks, the early sign-off run, and the retirement check's failing case |
| `make signoff` | a clean rebuild to GDS, the whole sign-off runs of both configurations, the power and IR run at the worst bump offset, the hand-off views and their checks, and the project's own checks, with a summary line for each step; `SIGNOFF_FLAGS=--record` records the figures in `runs/signoff.csv` |
| `make release` | the sign-off command's release bars on the build as it stands |
| `make views` | the hand-off views in `build/treehopper_sq/views/`, with the power and IR runs that the IR reports need |
| `make check-lef`, `make check-gds`, `make check-timing-model` | the checks of the LEF abstract, the GDS and the timing models; each has a `-cases` or `-broken` target with its failing cases |
| `make scan-description`, `make scan-sim` | the scan-chain description traced in the final netlist, and the shift simulation through every chain that reads it |
| `make place`, `make cts`, `make route`, `make final` | the flow from synthesis to the stage named, into `build/treehopper_sq/` |
| `make function`, `make early` | the sign-off checks lock, design, bench, coverage and mutants, and the early sign-off run on the placed design |
| `make floorplan-check`, `make scan-report` | the floorplan and scan targets, each with its failing case |
| `make equiv`, `make check-slack` | the equivalence of the routed netlist with the RTL, and the slack of the routed stage in every mode against `signoff/pending` |
| `make sim-verilator`, `make sim-poppy` | the bench's twelve runs in Verilator, and in four states with the reset run from random starts |
| `make model` | the Murphi models of the ordering protocol and the pipelines |
| `make doc-picture` | the picture above, from the final DEF |

`build/` is a scratch folder. A stage is rerun only when the content of its
inputs changes.

## Documents

- [doc/specification.rst](doc/specification.rst): the design specification, with its pipelines, clocking, floorplan and budgets
- [doc/interface.rst](doc/interface.rst): the ports, registers and outcomes of every request
- [doc/integration.rst](doc/integration.rst): placement, pins, clocks, budgets, test, power and the hand-off views
- [doc/design_review.rst](doc/design_review.rst): the review findings and the test or run for each
- [runs/runs.rst](runs/runs.rst): the runs and their records
