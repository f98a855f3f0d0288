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

## Release 1.2

Release 1.2 is commit 2df6b7b, the verification closure of the block. It adds
directed sections for the two surviving control mutants, random values on
every input field whose valid is low, reset transfer cases at set `rp_clk`
phases, a run of capture mode at the ports, a trace of the scan phase
decode in the netlist and the cause of the depth-32 miss. The RTL, the
layout scripts and the constraints are those of release 1.1, and no new
test failed on them, so the release has no functional ECO. The rebuilt
final DEF and netlist are identical, byte for byte, to release 1.1's.
`make signoff SIGNOFF_FLAGS=--record` rebuilt it from a clean checkout, and
all 29 steps passed, with these verdicts of the sign-off command on the
two configurations and, from `make release` on the same build, on the
release bars:

    SIGNOFF PASS treehopper_sq: 29 passed; not applicable: frozen, antenna, levels, faults, record
    SIGNOFF PASS treehopper_sq-shift: 29 passed; not applicable: frozen, antenna, levels, faults, record
    SIGNOFF PASS treehopper_sq: 30 passed; not applicable: frozen, antenna, levels, faults

The worst-offset step passes when its run gives the IR items, and at that
offset the drop misses the limit by design of the case, as the table below
shows. The run record [Release 1.2](runs/release_1_2.rst) lists every step
and what the new sections found. Releases 1.1 (commit 2e3c6a5, the area
recovery, [record](runs/release_1_1.rst)) and 1.0 (commit 7853977) rebuild
from their commits with `make signoff`. Every figure below comes from the
runs of 2df6b7b: `release-1.2` in the Run column means its main sign-off run,
and `treehopper_sq-shift` and `treehopper_sq-offset` its runs of the shift
and worst-offset configurations. The block is one level, so sign-off's own
timing is flat timing.

Closed on 1.2: every sign-off check of both configurations, the release
bars, the goals of the area recovery and the project's own checks but the
listed misses. `signoff/pending` holds no sign-off item, only the project's
own rows on the sweep-counter mutant and the depth-32 capacity, which
sign-off does not read. Open: the items and weaknesses at the end of this
section.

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
| Synthesized cells | at most 160,000 | 71,357 (71,228 without buffers and ties) | release-1.2 |
| Placed cells, without taps | about 80,000 (goal: at most 82,000) | 81,013, and 87,419 with the taps (87,417 and 93,823 in release 1.0) | release-1.2 |
| Cell area | goal: below release 1.0's 12,749 um2 | 12,249 um2 | release-1.2 |
| Die area (frozen outline) | at most 28,777 um2 | 200.718 x 143.370 um (28,777 um2), 61.89% at the floorplan | release-1.2 |
| Setup, every mode, SS, FF and TT | >= 0 | met (54 of 54 slack items) | release-1.2 |
| Setup, func at SS | goal: at least +20 ps | +53.6 ps (+26.5 ps in release 1.0) | release-1.2 |
| Hold, func, capture and shift, FF | >= 0 | +1.3 ps in each mode (+10.8 ps in release 1.0) | release-1.2 |
| Clock-pin slew at TT | 60 ps | 35.8 ps | release-1.2 |
| Slew, capacitance, fanout | the kit's limits | 19 of 19 items | release-1.2 |
| Clock trees, port skew | the limits | 18 of 18 items, port registers within 24.0 ps of the mean | release-1.2 |
| Router violations, DRC, LVS | 0, no new class, clean | pass (drc 3 of 3, lvs 7 of 7) | release-1.2 |
| Equivalence with the RTL | equal | equal (sign-off), and the final netlist in 32 s (`make equiv`, the last step) | release-1.2, `make equiv` |
| Searches, store addresses, store data, drains a cycle | 3, 2, 2, 1 | 3.0, 2.0, 2.0, 1.0 | release-1.2, `+test=workload` |
| Load result | 6 cycles | 6 cycles | release-1.2 |
| Power, sustained workload | goal: at most 97.5 mW | 96.9 mW (97.5 mW in release 1.0) | release-1.2 |
| Static IR drop, sustained workload, at the offset | 2.4% | 1.51% VDD, 1.43% VSS | release-1.2 |
| Static IR drop, sustained workload, at the worst offset (six pads) | 2.4% | 4.03% VDD, 2.98% VSS (4.10% VDD, 2.99% VSS in release 1.0), which shows what breaking the placement rule costs | `treehopper_sq-offset` |
| Power, shift at 50% scan-data toggle, chains full | | 53.5 mW | `treehopper_sq-shift` |
| Static IR drop, shift, at the offset | 2.4% | 0.89% VDD, 0.98% VSS | `treehopper_sq-shift` |
| Mutants caught, all and control | 85%, 70% | 96.7% (29 of 30), 90.0% (18 of 20) | release-1.2 |
| Bench, twelve runs together | under 40 s | 19.3 s (24.8 s for release 1.1's bench) | sign-off's bench build of release-1.2, each run timed alone |
| Lines and branches covered | 90% | 98.5%, 97.8% | release-1.2 |
| Scan flops on one shift edge | 27% (26% planned) | 25.13%, 25.04%, 24.77%, 25.06% | release-1.2, `make scan-report` |
| Chain balance | 2% | 866 to 867 flops in each of 16 chains | release-1.2, `make scan-report` |
| SLVT share of cells | 32% | 2.37% | release-1.2, `make scan-report` |
| Shift simulation through every chain, final netlist | every bit | 13,858 flops compared eight times during the flush and 41,630 scan_out bits after load, capture and unload, no mismatch | release-1.2, `make scan-sim` |
| Shift phase of each group clock gate, final netlist | as the scan-chain description | five gates on their stated edges (group0 to group3 on 0 to 3, rp on 3), 13,862 flops and latches behind their gates | release-1.2, `make scan-decode` |
| Four-state runs, and the reset run from three random starts | pass | pass (462 s) | release-1.2, `make sim-four-state` |

The goals of the area recovery stand in the project's own sign-off
configuration, and sign-off's `goals` check judges them.

### Cells by class

`make cell-classes` counts the final DEF by the cells' names and by the
nets that the DEF marks as clock nets. Placed cells leave out the taps, the
fill and decap cells and the 22 register-file macros, as sign-off counts
them. Release 1.2 has the layout of release 1.1, so its column holds for both.

| Class | Release 1.0 | Release 1.1 |
|---|---|---|
| Taps | 6,406 | 6,406 |
| Clock-tree buffers and inverters | 1,074 | 1,074 |
| Clock gates and clock muxes | 500 | 500 |
| Hold buffers | 7,002 | 817 |
| Port buffers | 1,266 | 1,267, of them 640 hold cells |
| Other cells | 77,575 | 77,355 |
| Placed cells without taps | 87,417 | 81,013 |

### Hand-off views

`make views` writes them into `build/treehopper_sq/views/` from the final
database, and `make signoff` builds them too. Each was checked once in the
way an integrator uses it, and each check was seen to fail on a bad copy.

| View | File in `views/` | Check | Result |
|---|---|---|---|
| GDS, with the kit's cell layouts merged in | `treehopper_sq.gds` | `make check-gds`: read with KLayout, one top cell `treehopper_sq` of the die's size, every wiring and cell layer, every standard cell equal to the kit's layout, the 22 macros on their DEF footprints with their LEF labels and outline | pass, and its failing cases (top cell renamed, M5 removed) |
| LEF abstract | `treehopper_sq.lef` | `make check-lef`: read back with the technology LEF alone, size, every pin's name, direction, use, layer, edge and shapes against the database, VDD and VSS on M9 inside the 12 bump pads, obstructions on M1 to M5 open over the keep-out | pass, and its failing cases (pin moved, pin renamed, size grown, M3 obstructed in the keep-out) |
| Liberty model, slow and fast | `treehopper_sq_slow.lib`, `treehopper_sq_fast.lib` | `make check-timing-model`: the model as one cell of a wrapper against flat timing of the final layout, every port arc at each corner, with ideal and BUFx4-driven inputs, the outputs at 2, 4, 8 and 20 fF, tolerance 3 ps | pass at both corners, ideal and driven inputs, at 2, 4, 8 and 20 fF, but for the one crossing-bounded arc listed below; failing cases: a delay table raised by 30 ps, a table raised at the 20 fF columns only, a pin removed, an arc list cut short, an unread line, a dropped load |
| Netlist | `treehopper_sq.v` | the equivalence check of the final netlist, the shift simulation and sign-off's netlist checks | see the table above |
| SPEF, slow and fast | `treehopper_sq_slow.spef`, `treehopper_sq_fast.spef` | read by the timing-model check's flat sessions | the kit has one extraction rule set, so both carry the same RC |
| SDC, func, capture and shift | `treehopper_sq_func.sdc`, `_capture.sdc`, `_shift.sdc` | the func SDC is the base of the timing models and of their check; `make check-mode-sdc` reads the capture and shift SDC on the final design at both corners and compares setup and hold with the flow's own mode reports, tolerance 0.1 ps | pass: every setup and hold figure within 0.05 ps of the flow reports; failing cases: a changed hold uncertainty, a changed port budget, a removed case analysis, a cut or unreadable report |
| Scan-chain description | `treehopper_sq_scan.txt` | traced in the final netlist and compared with the stitched chains, then read by the shift simulation (`make scan-sim`) | pass: 16 chains, 13,858 flops, 4 lockup latches, agreeing with the stitched chains; failing cases: flops swapped, a parity flipped, an unread line, an open SI pin |
| IR reports, both workloads | `ir/treehopper_sq_ir.txt`, `ir/*.png` | drawn from sign-off's power and IR runs; the supply and the worst node are held to sign-off's item | written for both workloads; failing cases: a missing rail item, a node below the reported worst, a cut file |

The voltage maps of release-1.1 are committed as `doc/images/ir_*.png`,
written by `scripts/ir_report.py` in `make views` and reduced to 64 colours
by `make doc-ir-maps`. Release 1.2 has the same layout, power and drops, so
they were not drawn again.

The failing cases are `make check-gds-cases`, `check-lef-cases`,
`check-timing-model-broken`, `check-mode-sdc-cases`,
`scan-description-cases`, `scan-decode-cases`, `scan-sim-bad-description` and
`ir-report-cases`, and `make signoff` runs each of them.

### Open items and known weaknesses

- Bit 14 of the SSIT sweep counter survives as a mutant. Reaching it needs
  16,384 sweeps of 129 cycles each, about 2.1 million cycles or 420 to 530 s
  of the bench, against 40 s for the whole bench. `signoff/pending` lists it
  as a project row.
- Two control mutants survive: `sq_load_array.sv:144` (LQ entry 36 kept
  live when it is the head and one load retires) and `sq_store_array.sv:165`
  (`pred_valid[1]` stuck at 1). Sections of `+test=full` and `+test=ssit`
  drive their cases, and no run fails on them. The review document gives,
  under Surviving mutants, why no legal input shows either at an output.
  These reasons were worked from the RTL and not proved by a tool.
- The equivalence check's first-AND case (`make equiv-broken-gate`) ends
  undecided, a listed miss. CI runs the output-buffer case, which the check
  finds different.
- Depth 32, the low end of the specification's range, misses one drain a
  cycle in the third forwarding window of `+test=workload_forward` (778
  stores in 800 cycles). The cause is capacity, as the specification
  derives under Queue depth, and 36 is the least depth that holds the rate.
  `make depth-capacity` fails while a depth misses, and `signoff/pending`
  lists it as the project row `depth_capacity_32`. The block is built at
  depth 44.
- Every run but the workload and shift runs drives random values on the
  fields whose valid is low. The two power runs keep zeros there. With
  random values the workload's power rises from 96.9 to 98.2 mW (power run
  `so-power-idle` on release 1.1's layout), because the input registers
  take every field in every cycle. No copy of the RTL that uses an idle
  field was run to see the random values make a run fail.
- The reset run sets each reset transfer case to one of four `rp_clk`
  phases and prints the phase that it measured, but no check fails on a
  phase off its target. The reset run starts from a random state only at
  power-up.
- The capture section of `+test=regport` does not check the outputs while
  the resets are applied on `test_clk`, where they may take any value, and
  the check that a store retires six cycles after its address runs on `clk`
  only. The model allows 75 cycles for the register port to see the core
  leave reset, so the time of `rp_err` in capture, about three cycles on
  one clock, is checked loosely.
- Hold at the fast corner is +1.3 ps in sign-off, where the flow's own
  extracted timing reads +3.2 ps. The flow repairs to a 3 ps margin in the
  ECO, and sign-off reads about 1.5 to 1.9 ps less than the flow.
- Of the 817 hold buffers and 640 port buffers that are hold cells, most
  pad the inputs: an input budget counts from the reference register's
  early clock arrival and its capture from the port register's late
  arrival, with no common-path credit, so every port register needs about
  a cell's delay. The write clocks of the register files were not scheduled
  ahead of their registers, which would save some of the 134 hold buffers
  at the macros' write inputs.
- The setup arc of `scan_in[2]` to `rp_clk` reads better in the timing model
  than flat, because a crossing bound without clock latency cannot be held
  by a Liberty arc. The check lists it and does not judge it.
- `make scan-decode` traces the phase decode in the final netlist only, and
  logically. The synthesized netlist is not traced, and the timing of the
  enables is left to sign-off's shift mode.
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
| `make ci` | the test command: the sign-off checks lock, design, bench, coverage and mutants, the flow through the ECO, the slack check of the ECO, the equivalence check of the routed netlist with its failing case, the floorplan and scan checks, the early sign-off run, and the retirement check's failing case |
| `make signoff` | a clean rebuild to GDS, the whole sign-off runs of both configurations, the power and IR run at the worst bump offset, the hand-off views and their checks, and the project's own checks, with a summary line for each step; `SIGNOFF_FLAGS=--record` records the figures in `runs/signoff.csv` |
| `make release` | the sign-off command's release bars on the build as it stands |
| `make views` | the hand-off views in `build/treehopper_sq/views/`, with the power and IR runs that the IR reports need |
| `make check-lef`, `make check-gds`, `make check-timing-model`, `make check-mode-sdc` | the checks of the LEF abstract, the GDS, the timing models and the mode SDC views, each with a `-cases` or `-broken` target for its failing cases |
| `make cell-classes`, `make hold-cells` | the final design's cells by class, and its hold cells by class, inserting stage and the check that needs them, each with a `-cases` target |
| `make scan-description`, `make scan-sim` | the scan-chain description traced in the final netlist, and the shift simulation through every chain that reads it |
| `make scan-decode`, `make scan-decode-cases` | the shift phase of each group clock gate traced in the final netlist against the scan-chain description, and its failing cases |
| `make depth-capacity` | the drains and mean free SQ count of every window of both workloads at depths 32, 36, 44, 64 and 72, and the least depth that holds one drain a cycle |
| `make reset-phase-cases`, `make idle-field-case` | the reset phase check on cases aimed off their phases, and the random idle fields on a block that counts the `rn_store` of invalid slots; both run in `make signoff` |
| `make place`, `make cts`, `make route`, `make final` | the flow from synthesis to the stage named, into `build/treehopper_sq/` |
| `make function`, `make early` | the sign-off checks lock, design, bench, coverage and mutants, and the early sign-off run on the placed design |
| `make floorplan-check`, `make scan-report` | the floorplan and scan targets, each with its failing case |
| `make equiv`, `make check-slack` | the equivalence of the routed netlist with the RTL, and the slack of the routed stage in every mode against `signoff/pending` |
| `make sim-verilator`, `make sim-four-state` | the bench's twelve runs in Verilator, and in four states with the reset run from random starts |
| `make model` | the Murphi models of the ordering protocol and the pipelines |
| `make doc-picture`, `make doc-ir-maps` | the picture above, from the final DEF, and the IR maps, from the hand-off views |

`build/` is a scratch folder. A stage is rerun only when the content of its
inputs changes.

## Documents

- [doc/specification.rst](doc/specification.rst): the design specification, with its pipelines, clocking, floorplan and budgets
- [doc/interface.rst](doc/interface.rst): the ports, registers and outcomes of every request
- [doc/integration.rst](doc/integration.rst): placement, pins, clocks, budgets, test, power and the hand-off views
- [doc/design_review.rst](doc/design_review.rst): the review findings and the test or run for each
- [runs/runs.rst](runs/runs.rst): the runs and their records
