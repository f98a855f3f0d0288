# Treehopper-SQ

Treehopper-SQ is the store queue, load-queue address array and store-set
dependence predictor of one out-of-order server core, built as one flat block
(`treehopper_sq`) in ASAP7 for 1.05 GHz at the slow corner. It takes four
renamed memory operations a cycle, searches the store queue for three loads a
cycle with per-byte forwarding, checks two store addresses a cycle against the
load queue for memory-order violations, and drains one store a cycle to the
data cache. It holds 22 register-file macros and is tested by full scan with
four staggered shift clocks.

![Placed design](doc/images/placed.png)

The picture shows the placed design at depth 44: the 16 SSIT macros along the
north edge in back-to-back pairs, the six store-data macros in the west, and
the keep-out in the southeast corner.

## Status

The design is **not signed off**. The whole sign-off run (`make signoff`,
which runs `signoff run signoff/treehopper_sq.toml` on a clean rebuild) read
the layout of commit 37f4d23 and ended in SIGNOFF OPEN. Of its checks, 28
passed and static IR drop failed, which stands in `signoff/pending` with its
figures. The run record [Second whole sign-off run](runs/signoff_second.rst)
describes it. In the Run column, signoff-2 means that run and the steps of
`make signoff` that followed it on the same layout. `make signoff` ended with
one of its ten steps failed, the sign-off step itself, because only SIGNOFF
PASS passes it. The shift run and the slack, scan, floorplan, four-state and
equivalence steps passed. `make views` then wrote every hand-off view from
that layout.

The block is one level, so sign-off's own timing is flat timing: every
figure below is for the whole block, and no separate flat run is needed.

**RTL freeze** is declared at commit 4bd8873, the last change to `rtl/`.
Later RTL changes need a reason from a report, a review or a failing test.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Synthesized cells | at most 160,000 | 71,452 (13,860 registers) | signoff-2 |
| Placed cells | about 80,000 | 80,642, and 87,048 with the taps | signoff-2 |
| Die at 62% utilization and 1.4:1 | | 200.718 x 143.370 um (28,777 um2), 61.97% at the floorplan | signoff-2 |
| Setup, every mode, SS, FF and TT | >= 0 | met (54 of 54 slack items); func at SS +24.3 ps | signoff-2 |
| Hold, every mode, FF | >= 0 | +9.6 ps | signoff-2 |
| Hold, shift mode, FF, beside the functional figure | >= 0 | +9.6 ps (func +9.6 ps); the flow's own extraction reads +1.9 ps | signoff-2 |
| Slew, capacitance, fanout | the kit's limits | 19 of 19 items | signoff-2 |
| Clock trees, port skew | the limits | 18 of 18 items | signoff-2 |
| Router violations, DRC, LVS | 0, no new class, clean | 0, 0 beyond the stock classes, 7 of 7 items | signoff-2 |
| Equivalence with the RTL | equal | equal (sign-off), and the routed and final netlists in 20 to 26 s | signoff-2, `make equiv` |
| Searches, store addresses, store data, drains a cycle | 3, 2, 2, 1 | 3.0, 2.0, 2.0, 1.0 (3,600, 2,400, 2,400, 1,200 in 1,200 cycles) | signoff-2, `+test=workload` |
| Load result | 6 cycles | 6 cycles | signoff-2, `+test=workload` |
| Power, sustained workload | | 97.1 mW, 76.9 mW of it in the register files | signoff-2 |
| Static IR drop, sustained workload | 2.4% | **3.83% VDD, 3.12% VSS (open)** | signoff-2 |
| Power, shift at 50% scan-data toggle | | 54.6 mW | signoff-2, `treehopper_sq-shift` |
| Static IR drop, shift | 2.4% | 2.34% VDD, 1.71% VSS | signoff-2, `treehopper_sq-shift` |
| Mutants caught, all and control | 85%, 70% | 93.3% (28 of 30), 90.0% | signoff-2 |
| Lines and branches covered | 90% | 98.4%, 97.8% | signoff-2 |
| Scan flops on one shift edge | 27% (26% planned) | 25.13%, 25.04%, 24.77%, 25.06% | signoff-2, `make scan-report` |
| Chain balance | 2% | 866 to 867 flops in each of 16 chains | signoff-2, `make scan-report` |
| SLVT share of cells | 32% | 2.65% | signoff-2, `make scan-report` |
| Shift simulation through every chain, final netlist | every bit | 41,630 scan-out bits and 55,432 flop states, no mismatch; a copy with two chains broken fails | signoff-2, `make scan-sim` |
| Four-state runs, no control output unknown after reset | none | 12 of 12 runs pass | signoff-2, `make sim-poppy` |

Open items and known weaknesses:

- Static IR drop misses the 2.4% limit at the worst alignment of the block
  to the chip's bump grid (six whole pads). The locked macro power adds 2.0
  and 1.5 mW to each register file's own Liberty power, 76.9 mW in all,
  where the requirement counts 41 mW in all. The run record [Power grid and
  IR drop](runs/ir_grid.rst) has the steps taken.
- The bench checks nothing at the ports during shift, because the
  specification leaves the functional outputs undefined while `test_mode`
  is 1. The shift run serves the shift power and the gate-level shift run.
- Two mutants survive: the drain's borrowing of load pipe 2's read port is
  seen only as extra replays, which the specification allows, and bit 14 of
  the sweep counter needs 16,384 sweeps.
- The equivalence check treats unknowns in the RTL as free, because the RTL
  reads past the 44 entries of some arrays for positions that never occur.
- Besides R3, three rows of the design review are partly open: R10 (no tap count is
  printed for each channel row), C1 (no bench check of the six-cycle commit
  rule), and C4 (a register write pending across a reset is tested at one
  `rp_clk` phase).
- `duplicates` still lists repeated blocks. The two register-file wrappers
  repeat their clock-gate block, one per macro size. The load and store
  arrays share the shape of their port lists and entry logic, and the bench
  repeats some directed sequences with other operands.

## Using the repository

You need the sign-off command `signoff`, which judges the design, and the
synthesis, layout, simulation and equivalence tools named in
[tools/README.rst](tools/README.rst), with OpenROAD, Verilator and KLayout.
The ASAP7 kit is read from its installed place and never copied.

| Command | What it does |
|---|---|
| `make ci` | the test command: the sign-off checks lock, design, bench, coverage and mutants, the flow through detailed routing, the slack check, the equivalence check of the routed netlist with its failing case, the floorplan and scan checks, and the early sign-off run |
| `make place`, `make cts`, `make route` | synthesis, floorplan, power grid, placement, clock tree and routing into `build/treehopper_sq/` |
| `make function` | the sign-off checks lock, design, bench, coverage and mutants |
| `make early` | the early sign-off run on the placed design |
| `make floorplan-check`, `make scan-report` | the floorplan and scan targets, each with its failing case |
| `make final`, `make scan-sim` | the final database, netlist and GDS, and the shift simulation through every chain |
| `make signoff` | a clean rebuild to GDS, the whole sign-off run, the shift power and IR run, and the project's own checks, with a summary line for each step; `SIGNOFF_FLAGS=--record` records the figures in `runs/signoff.csv` |
| `make equiv`, `make check-slack` | the equivalence of the routed netlist with the RTL, and the slack of the routed stage in every mode against `signoff/pending` |
| `make views` | the hand-off views: GDS, LEF abstract, a Liberty model for each corner, netlist, SPEF and SDC |
| `make sim-verilator`, `make sim-poppy` | the bench's twelve runs in Verilator and in four states |
| `make model` | the Murphi models of the ordering protocol and the pipelines |

`build/` is a scratch folder. A stage is rerun only when the content of its
inputs changes.

## Documents

- [doc/specification.rst](doc/specification.rst): the design specification, with its pipelines, clocking, floorplan and budgets
- [doc/interface.rst](doc/interface.rst): the ports, registers and outcomes of every request
- [doc/design_review.rst](doc/design_review.rst): the review findings and the test or run for each
- [runs/runs.rst](runs/runs.rst): the runs and their records
