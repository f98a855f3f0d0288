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

The design is **not signed off**. It is synthesized, placed with stitched scan
chains and checked by the early sign-off run. Clock trees, routing, GDS and
the whole sign-off run are open.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Placed cells (taps and macros aside) | about 80,000 | 80,354 | place-44, commit e273c9b |
| Core clock at SS, setup after placement (ideal clocks) | 0.952 ns, WNS no worse than -48 ps | WNS +3.3 ps | place-44 |
| Setup and hold in every mode, routed | slack >= 0 | not run | |
| Scan flops on one shift edge | 27% (26% planned) | 25.13% | place-44, scan report |
| Chain balance | 2% | 866 to 867 flops | place-44, scan report |
| SLVT share of cells | 32% | 2.52% | place-44, scan report |
| Utilization at floorplan | 62% | 61.89% | place-44 |
| Aspect ratio | 1.4:1 | 1.4000:1 (201.096 x 143.640 um die) | place-44 |
| Search, store-address, store-data, drain rates | 3, 2, 2, 1 a cycle | see the bench | workload run |
| Load result | 6 cycles | see the bench | workload run |
| Static IR drop, workload and shift | 2.4% at the measured power | not run | |

The figures come from the runs listed in [runs/runs.rst](runs/runs.rst), on
the commits named there.

## Using the repository

You need the sign-off command `signoff`, which judges the design, and the
synthesis, layout, simulation and equivalence tools named in
[tools/README.rst](tools/README.rst), with OpenROAD, Verilator and KLayout.
The ASAP7 kit is read from its installed place and never copied.

| Command | What it does |
|---|---|
| `make ci` | the test command: the sign-off function checks, the flow to placement, the floorplan and scan checks, and the early sign-off run |
| `make place` | synthesis, floorplan, power grid and placement into `build/treehopper_sq/` |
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
