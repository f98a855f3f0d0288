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

The design is **not signed off**. At depth 44 it is synthesized, placed with
stitched scan chains, clocked, routed with no router violation and written
to GDS. The first whole sign-off run (`signoff run
signoff/treehopper_sq.toml`, on the layout and configuration of commit 3e6772f) passed setup and
hold in every mode at the slow and fast corners with extracted parasitics,
and also electrical, clocks' corners, parasitics, equivalence with the
synthesized netlist and with the RTL, structure, placement, grid, macros,
routing, DRC, LVS, bench, coverage and power. It failed static IR drop
(17.3% and 18.3% against 2.4%), one gate-level run (shift on the final
netlist) and the crossing list, which has since been completed and passes (`--only crossings`, 7 of 7 items). The mutant,
clock, constraint and goal checks of that run had not finished when these
figures were taken, and are open. Every miss stands in `signoff/pending`.
Timing is sign-off's where the table says so, and the flow's own elsewhere.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Placed cells (taps and macros aside) | about 80,000 | 79,441 | route-44 |
| Setup after placement, SS, ideal clocks | WNS no worse than -48 ps | -11.7 ps | route-44 |
| Setup and hold, func, capture and shift, SS and FF, routed | >= 0 | met (54 of 54 slack items) | sign-off run |
| Setup, function mode, SS, routed | >= 0 | +29.5 ps | route-44, flow extraction |
| Hold, function mode, FF, routed | >= 0 | +8.7 ps | route-44, flow extraction |
| Hold, shift mode, FF, routed | >= 0 | +5.9 ps | route-44, flow extraction |
| Router violations, DRC, LVS | 0 | 0, pass, pass | route-44, sign-off run |
| Scan flops on one shift edge | 27% (26% planned) | 25.13% | route-44, scan report |
| Chain balance | 2% | 866 to 867 flops | route-44, scan report |
| Shift simulation through every chain, final netlist | every bit | 41,630 scan-out bits and 55,432 flop states, no mismatch | `make scan-sim` |
| SLVT share of cells | 32% | 2.40% | route-44, scan report |
| Utilization at floorplan | 62% | 61.89% | route-44 |
| Die | 1.4:1 | 200.718 x 143.370 um (1.4000:1, 28,777 um2) | route-44 |
| Searches, store addresses, store data, drains a cycle | 3, 2, 2, 1 | 3.0, 2.0, 2.0, 1.0 (3,600, 2,400, 2,400, 1,200 in 1,200 cycles) | bench `+test=workload` |
| Load result | 6 cycles | 6 cycles | bench `+test=workload` |
| Static IR drop, workload | 2.4% at the measured power | 17.3% VDD, 18.3% VSS (estimate: macros by their stated power) | sign-off run |
| Static IR drop, shift | 2.4% | not run | |
| Mutants caught | 85% of 30, 70% of 20 in control | 70%, 75% | `signoff run --only mutants` |

Open items, in the order they will be worked:

- IR drop: size the M8 and M9 bump stripes and the macros' joins to the
  grid from the IR map, then run shift IR as its own configuration.
- Mutants: sharper bench checks for the nine survivors.
- The shift run of the bench judges the register port, which the stitched
  chains disturb on the final netlist.
- The equivalence check in CI, the hand-off views, and RTL freeze.
- The position-age function is written out in seven RTL modules; it belongs
  in one place.

## Using the repository

You need the sign-off command `signoff`, which judges the design, and the
synthesis, layout, simulation and equivalence tools named in
[tools/README.rst](tools/README.rst), with OpenROAD, Verilator and KLayout.
The ASAP7 kit is read from its installed place and never copied.

| Command | What it does |
|---|---|
| `make ci` | the test command: the sign-off checks lock, design, bench and mutants, the flow through detailed routing, the floorplan and scan checks, and the early sign-off run |
| `make place`, `make cts`, `make route` | synthesis, floorplan, power grid, placement, clock tree and routing into `build/treehopper_sq/` |
| `make function` | the sign-off checks lock, design and bench |
| `make early` | the early sign-off run on the placed design |
| `make floorplan-check`, `make scan-report` | the floorplan and scan targets, each with its failing case |
| `make final`, `make scan-sim` | the final database, netlist and GDS, and the shift simulation through every chain |
| `make signoff` | not written yet; run `signoff run signoff/treehopper_sq.toml` after `make final` |
| `make model` | the Murphi models of the ordering protocol and the pipelines |

`build/` is a scratch folder. A stage is rerun only when the content of its
inputs changes.

## Documents

- [doc/specification.rst](doc/specification.rst): the design specification, with its pipelines, clocking, floorplan and budgets
- [doc/interface.rst](doc/interface.rst): the ports, registers and outcomes of every request
- [doc/design_review.rst](doc/design_review.rst): the review findings and the test or run for each
- [runs/runs.rst](runs/runs.rst): the runs and their records
