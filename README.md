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

The design is **not signed off**. It is synthesized at depth 44, placed with
stitched scan chains, clocked and routed with no router violation, and the
early sign-off run passes on the placed design. The whole sign-off run, the
GDS, the IR runs and the equivalence check are open, and one bench run fails
(listed in `signoff/pending`). The figures below come from commit 1889d06
(flow) and the bench run named, on the runs listed in
[runs/runs.rst](runs/runs.rst). Timing here is the flow's own, with its
extraction, and not sign-off's.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Placed cells (taps and macros aside) | about 80,000 | 79,441 | route-44 |
| Setup after placement, SS, ideal clocks | WNS no worse than -48 ps | -11.7 ps | route-44 |
| Setup, function mode, SS, routed | >= 0 | +29.5 ps | route-44, flow extraction |
| Hold, function mode, SS and FF, routed | >= 0 | +27.5 ps and +8.7 ps | route-44, flow extraction |
| Hold, shift mode, FF, routed | >= 0 | +5.9 ps | route-44, flow extraction |
| Router violations | 0 | 0 | route-44 |
| Scan flops on one shift edge | 27% (26% planned) | 25.13% | route-44, scan report |
| Chain balance | 2% | 866 to 867 flops | route-44, scan report |
| SLVT share of cells | 32% | 2.40% | route-44, scan report |
| Utilization at floorplan | 62% | 61.89% | route-44 |
| Die | 1.4:1 | 200.718 x 143.370 um (1.4000:1) | route-44 |
| Searches, store addresses, store data, drains a cycle | 3, 2, 2, 1 | 3.0, 2.0, 2.0, 1.0 (3,600, 2,400, 2,400, 1,200 in 1,200 cycles) | bench `+test=workload` |
| Load result | 6 cycles | 6 cycles | bench `+test=workload` |
| Static IR drop, workload and shift | 2.4% at the measured power | not run | |
| Sign-off (`signoff run`) | SIGNOFF PASS | lock and design pass; bench 11 of 12 runs pass; the rest not run | |

Open items, in the order they will be worked:

- The full-queue bench run (`+test=full`) fails: after single drains, two
  rename groups in consecutive cycles leave the SQ at 40 of 44 entries. The
  cause, in the bench or in the `rn_ready` logic, is not yet found.
- The final stage (GDS, netlist), the hand-off views, the whole sign-off run
  with power and IR for the workload and for shift, the equivalence check,
  coverage and mutants.
- The shift simulation through every chain has been run on the stitched
  netlist of an earlier placement, not on the final netlist.

## Using the repository

You need the sign-off command `signoff`, which judges the design, and the
synthesis, layout, simulation and equivalence tools named in
[tools/README.rst](tools/README.rst), with OpenROAD, Verilator and KLayout.
The ASAP7 kit is read from its installed place and never copied.

| Command | What it does |
|---|---|
| `make ci` | the test command: the sign-off function checks, the flow through detailed routing, the floorplan and scan checks, and the early sign-off run |
| `make place`, `make cts`, `make route` | synthesis, floorplan, power grid, placement, clock tree and routing into `build/treehopper_sq/` |
| `make function` | the sign-off checks lock, design and bench |
| `make early` | the early sign-off run on the placed design |
| `make floorplan-check`, `make scan-report` | the floorplan and scan targets, each with its failing case |
| `make model` | the Murphi models of the ordering protocol and the pipelines |

`build/` is a scratch folder. A stage is rerun only when the content of its
inputs changes.

## Documents

- [doc/specification.rst](doc/specification.rst): the design specification, with its pipelines, clocking, floorplan and budgets
- [doc/interface.rst](doc/interface.rst): the ports, registers and outcomes of every request
- [doc/design_review.rst](doc/design_review.rst): the review findings and the test or run for each
- [runs/runs.rst](runs/runs.rst): the runs and their records
