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

## Release 1.0

Release 1.0 is commit 7853977. `make signoff SIGNOFF_FLAGS=--record`
rebuilt it from a clean checkout and ran every step. The sign-off command
printed these verdicts on that build:

    SIGNOFF PASS treehopper_sq: 29 passed (the sustained workload)
    SIGNOFF PASS treehopper_sq-shift: 29 passed (scan shift)
    SIGNOFF PASS treehopper_sq: 30 passed, with --release on the same build

The run record [Release 1.0](runs/release_1_0.rst) holds the steps, the
sign-off lines and what changed since signoff-3. `release-1.0` in the Run
column below means that run. The block is one level, so sign-off's own
timing is flat timing.

Closed: every sign-off check of both configurations, the release bars, the
hand-off views and their checks, the shift simulation through every chain of
the final netlist, and the project's own checks listed in the record.
`signoff/pending` holds no sign-off item, only the project's own row on the
sweep-counter mutant, which sign-off does not read. Open: the items and
weaknesses at the end of this section.

**Placement rule.** Place the block unrotated at its fixed offset to the
chip's 50 um bump grid, with a bump site at (25.4, 21.7) um from its lower
left corner, as the integration notes state. The IR figures hold at that
offset only.

**Macro power.** Sign-off adds the stated 2.0 and 1.5 mW of each register
file to the macro's own Liberty power, so it counts more current at every
macro than the stated figures. The static drop at every node only grows with
the current of any sink, so a pass under this count is also a pass at the
stated macro power. The register files have a typical-only timing view and
no layout in the kit, so their timing and power are estimates.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Synthesized cells | at most 160,000 | 71,357 (71,228 without buffers and ties) | release-1.0 |
| Placed cells | about 80,000 | 87,417, of them 7,002 hold buffers, and 93,823 with the taps | release-1.0 |
| Die area (frozen outline) | at most 28,777 um2 | 200.718 x 143.370 um (28,777 um2), 61.89% at the floorplan | release-1.0 |
| Setup, every mode, SS, FF and TT | >= 0 | met (54 of 54 slack items); func at SS +26.5 ps | release-1.0 |
| Hold, func and capture, FF | >= 0 | +10.8 ps | release-1.0 |
| Hold, shift mode, FF | >= 0 | +10.8 ps | release-1.0 |
| Clock-pin slew at TT | 60 ps | 43.3 ps | release-1.0 |
| Slew, capacitance, fanout | the kit's limits | 19 of 19 items | release-1.0 |
| Clock trees, port skew | the limits | 18 of 18 items | release-1.0 |
| Router violations, DRC, LVS | 0, no new class, clean | pass (drc 3 of 3, lvs 7 of 7) | release-1.0 |
| Equivalence with the RTL | equal | equal (sign-off), and the final netlist in 33 s (`make equiv`, the last step) | release-1.0, `make equiv` |
| Searches, store addresses, store data, drains a cycle | 3, 2, 2, 1 | 3.0, 2.0, 2.0, 1.0 | release-1.0, `+test=workload` |
| Load result | 6 cycles | 6 cycles | release-1.0 |
| Power, sustained workload | | 97.5 mW | release-1.0 |
| Static IR drop, sustained workload, at the offset | 2.4% | 1.69% VDD, 1.52% VSS | release-1.0 |
| Static IR drop, sustained workload, at the worst offset (six pads) | 2.4% | 4.10% VDD, 2.99% VSS (what breaking the placement rule costs) | release-1.0, `treehopper_sq-offset` |
| Power, shift at 50% scan-data toggle, chains full | | 53.6 mW | release-1.0, `treehopper_sq-shift` |
| Static IR drop, shift, at the offset | 2.4% | 0.88% VDD, 0.98% VSS | release-1.0, `treehopper_sq-shift` |
| Mutants caught, all and control | 85%, 70% | 96.7% (29 of 30), 90.0% (18 of 20) | release-1.0 |
| Lines and branches covered | 90% | 98.5%, 97.8% | release-1.0 |
| Scan flops on one shift edge | 27% (26% planned) | 25.13%, 25.04%, 24.77%, 25.06% | release-1.0, `make scan-report` |
| Chain balance | 2% | 866 to 867 flops in each of 16 chains | release-1.0, `make scan-report` |
| SLVT share of cells | 32% | 2.37% | release-1.0, `make scan-report` |
| Shift simulation through every chain, final netlist | every bit | 13,858 flops compared eight times during the flush and 41,630 scan_out bits after load, capture and unload, no mismatch | release-1.0, `make scan-sim` |
| Four-state runs, and the reset run from three random starts | pass | pass (533 s) | release-1.0, `make sim-four-state` |

### Hand-off views

`make views` writes them into `build/treehopper_sq/views/` from the final
database, and `make signoff` builds them too. Each was checked once in the
way an integrator uses it, and each check was seen to fail on a bad copy.

| View | File in `views/` | Check | Result |
|---|---|---|---|
| GDS, with the kit's cell layouts merged in | `treehopper_sq.gds` | `make check-gds`: read with KLayout, one top cell `treehopper_sq` of the die's size, every wiring and cell layer, every standard cell equal to the kit's layout, the 22 macros on their DEF footprints with their LEF labels and outline | pass, and its failing cases (top cell renamed, M5 removed) |
| LEF abstract | `treehopper_sq.lef` | `make check-lef`: read back with the technology LEF alone, size, every pin's name, direction, use, layer, edge and shapes against the database, VDD and VSS on M9 inside the 12 bump pads, obstructions on M1 to M5 open over the keep-out | pass, and its failing cases (pin moved, pin renamed, size grown, M3 obstructed in the keep-out) |
| Liberty model, slow and fast | `treehopper_sq_slow.lib`, `treehopper_sq_fast.lib` | `make check-timing-model`: the model as one cell of a wrapper against flat timing of the final layout, every port arc at each corner, with ideal and BUFx4-driven inputs, tolerance 3 ps | pass: 2,565 arcs at each corner within 0.8 ps, but for the one crossing-bounded arc listed below; failing cases: a delay table raised by 30 ps, a pin removed, an arc list cut short |
| Netlist | `treehopper_sq.v` | the equivalence check of the final netlist, the shift simulation and sign-off's netlist checks | see the table above |
| SPEF, slow and fast | `treehopper_sq_slow.spef`, `treehopper_sq_fast.spef` | read by the timing-model check's flat sessions | the kit has one extraction rule set, so both carry the same RC |
| SDC, func, capture and shift | `treehopper_sq_func.sdc`, `_capture.sdc`, `_shift.sdc` | the func SDC is the base of the timing models and of their check; capture and shift are written only | written, not checked on their own |
| Scan-chain description | `treehopper_sq_scan.txt` | traced in the final netlist and compared with the stitched chains, then read by the shift simulation (`make scan-sim`) | pass: 16 chains, 13,858 flops, 4 lockup latches, agreeing with the stitched chains; failing cases: flops swapped, a parity flipped, an unread line, an open SI pin |
| IR reports, both workloads | `ir/treehopper_sq_ir.txt`, `ir/*.png` | drawn from sign-off's power and IR runs; the supply and the worst node are held to sign-off's item | written for both workloads; failing cases: a missing rail item, a node below the reported worst, a cut file |

The voltage maps of release-1.0 are committed as `doc/images/ir_*.png`,
written by `scripts/ir_report.py` in `make views` and reduced to 64 colours.

The failing cases are `make check-gds-cases`, `check-lef-cases`,
`check-timing-model-broken`, `scan-description-cases`,
`scan-sim-bad-description` and `ir-report-cases`, and `make signoff` runs
each of them.

### Open items and known weaknesses

- Bit 14 of the SSIT sweep counter survives as a mutant. Reaching it needs
  16,384 sweeps of 129 cycles each, about 2.1 million cycles or 420 to 530 s
  of the bench, against 40 s for the whole bench. `signoff/pending` lists it
  as a project row.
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
- Placed cells are 87,417 against about 80,000 planned, with 7,002 hold
  buffers. Which budgets added them was not read.
- The timing models are checked in function mode with 4 fF loads only. The
  setup arc of `scan_in[2]` to `rp_clk` reads 87 ps better in the model than
  flat, because a crossing bound without clock latency cannot be held by a
  Liberty arc. The check lists it and does not judge it.
- The scan-chain description takes each tree's shift edge from the flow's
  record of the chains. The phase decode in the netlist is not traced.
- The GDS holds no layout of the register files, since the kit ships none.
- The DRC deck ran on 63 of the die's 315 windows, as sign-off chooses them.
- `duplicates` lists repeated runs, mostly in the bench and the models, the
  load and store arrays' port lists, the two register-file wrappers, and a
  few short ones among the check scripts.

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
| `make check-lef`, `make check-gds`, `make check-timing-model` | the checks of the LEF abstract, the GDS and the timing models, each with a `-cases` or `-broken` target for its failing cases |
| `make scan-description`, `make scan-sim` | the scan-chain description traced in the final netlist, and the shift simulation through every chain that reads it |
| `make place`, `make cts`, `make route`, `make final` | the flow from synthesis to the stage named, into `build/treehopper_sq/` |
| `make function`, `make early` | the sign-off checks lock, design, bench, coverage and mutants, and the early sign-off run on the placed design |
| `make floorplan-check`, `make scan-report` | the floorplan and scan targets, each with its failing case |
| `make equiv`, `make check-slack` | the equivalence of the routed netlist with the RTL, and the slack of the routed stage in every mode against `signoff/pending` |
| `make sim-verilator`, `make sim-four-state` | the bench's twelve runs in Verilator, and in four states with the reset run from random starts |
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
