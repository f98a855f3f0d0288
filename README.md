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

## Release 1.4

Release 1.4 is commit 1348bf2 ([record](runs/release_1_4.rst)). It keeps
the design and the layout of release 1.3 (commit 72df442,
[record](runs/release_1_3.rst)) and changes these:

- The RTL's assertions are off in shift and from shift until `rst_n` is
  next applied (the interface, Test mode, RTL simulation). `+test=shift`
  now goes on after its power shift with traffic that leaves a violation
  in flight, 160 shift edges, both resets and a checked run; on the RTL of
  release 1.3 it stops at the store array's first pointer check.
- CI proves the ECO's netlist, the last netlist that its flow builds, equal
  to the RTL.
- The interface states the register port's first access after `rst_n` and
  a killed store's LFST write as the design does them, and gives the merge
  queue's timing, the counters' timing, the register access time and the
  other points that a testbench written from it had to guess.

Assertions are not synthesized, so the synthesized netlist is the one of
release 1.3, and the clean rebuild gave a final DEF and netlist
byte-identical to those of the development build of 7758c45.
`make signoff SIGNOFF_FLAGS=--record` rebuilt 1348bf2 from a clean
checkout and signed it off:

    SIGNOFF PASS treehopper_sq: 29 passed; not applicable: frozen, antenna, levels, faults, record
    SIGNOFF PASS treehopper_sq-shift: 29 passed; not applicable: frozen, antenna, levels, faults, record

All 34 steps of `make signoff` passed, the worst-offset run among them,
which gave its IR items (they miss the limit by design of that case).
`make release` on the same build passed its bars: SIGNOFF PASS
treehopper_sq: 30 passed. Commit 9f8b2b7, which held a copy of the
scan-loaded flag in each of the seven units, was signed off the same way
first, with all 34 steps, `make release` and the same figures; 1348bf2
keeps one flag for the block and passes it to the units.
Releases 1.3, 1.2 (commit 2df6b7b, [record](runs/release_1_2.rst)), 1.1
(commit 2e3c6a5, [record](runs/release_1_1.rst)) and 1.0 (commit 7853977)
rebuild from their commits with `make signoff`. The commits after
1348bf2 change documents only.

Every figure below comes from the runs of 1348bf2: `release-1.4` in the
Run column means its main sign-off run, and `treehopper_sq-shift` and
`treehopper_sq-offset` its runs of the shift and worst-offset
configurations. The block is one level, so sign-off's own timing is flat
timing. The figures of the main run equal those of release 1.3, but for
the time of the RTL runs, and release 1.3's record gives the power analysis of the SSIT's writes during reset.

Closed on 1348bf2: every check of the main sign-off run and of the shift
configuration, the goals, `make release`, the worst-offset run and every
step of `make signoff`.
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
| Synthesized cells | at most 160,000 | 71,326 (71,249 without buffers and ties) | release-1.4 |
| Placed cells, without taps | about 80,000 (goal: at most 82,000) | 81,221, and 87,627 with the taps (the same in release 1.3) | release-1.4 |
| Cell area | goal: below release 1.0's 12,749 um2 | 12,295 um2 (the same in release 1.3) | release-1.4 |
| Die area (frozen outline) | at most 28,777 um2 | 200.718 x 143.370 um (28,777 um2) | release-1.4 |
| Setup, every mode, SS, FF and TT | >= 0 | met (54 of 54 slack items) | release-1.4 |
| Setup, func at SS | goal: at least +20 ps | +47.1 ps (the same in release 1.3) | release-1.4 |
| Hold, func, capture and shift, FF | >= 0 | +1.9 ps in each mode | release-1.4 |
| Clock-pin slew at TT | 60 ps | 36.8 ps | release-1.4 |
| Slew, capacitance, fanout | the kit's limits | 19 of 19 items | release-1.4 |
| Port skew | the limits | port registers within 26.2 ps of the mean at SS | release-1.4 |
| Router violations, DRC, LVS | 0, no new class, clean | pass (drc 3 of 3, lvs 7 of 7) | release-1.4 |
| Equivalence with the RTL | equal | equal (sign-off's equiv and rtl checks) | release-1.4 |
| Searches, store addresses, store data, drains a cycle | 3, 2, 2, 1 | 3.0, 2.0, 2.0, 1.0 | release-1.4, `+test=workload` |
| Load result | 6 cycles | 6 cycles | release-1.4 |
| Power, sustained workload | goal: at most 97.5 mW | 95.5 mW (the same in release 1.3) | release-1.4 |
| Static IR drop, sustained workload, at the offset | 2.4% | 1.27% VDD, 1.55% VSS | release-1.4 |
| Static IR drop, sustained workload, at the worst offset (six pads) | 2.4% | 3.75% VDD, 3.11% VSS (the same in release 1.3), which shows what breaking the placement rule costs | `treehopper_sq-offset` |
| Power, shift at 50% scan-data toggle, chains full | | 53.5 mW (the same in release 1.3), counted over the power shift alone | `treehopper_sq-shift` |
| Static IR drop, shift, at the offset | 2.4% | 0.88% VDD, 0.98% VSS | `treehopper_sq-shift` |
| Mutants caught, all and control | 85%, 70% | 96.7% (29 of 30), 90.0% (18 of 20) | release-1.4 |
| Lines and branches covered | 90% | 98.5%, 97.8% | release-1.4 |
| Bench, twelve runs together | under 40 s | 13.3 s (sign-off's figure of the RTL runs; 24.4 s in release 1.3's run) | release-1.4 |
| Scan flops on one shift edge | 27% (26% planned) | 25.13%, 25.04%, 24.77%, 25.06% | release-1.4, `make scan-report` |
| Chain balance | 2% | 866 to 867 flops in each of 16 chains | release-1.4, `make scan-report` |
| SLVT share of cells | 32% | 2.39% | release-1.4, `make scan-report` |
| Drain rate at depths 32 to 72 | one store a cycle in every window | 800 of 800 in each forwarding window and 1,200 of 1,200 in the sustained workload at depths 32, 36, 44, 64 and 72, mean free SQ count 3.50 | release-1.4, `make depth-capacity` |
| Shift simulation through every chain, final netlist | every bit | 13,858 flops compared eight times during the flush and 41,630 scan_out bits after load, capture and unload, no mismatch | release-1.4, `make scan-sim` |
| Shift phase of each group clock gate, final netlist | as the scan-chain description | five gates on their stated edges (group0 to group3 on 0 to 3, rp on 3), 13,862 flops and latches behind their gates | release-1.4, `make scan-decode` |
| Four-state runs, and the reset run from three random starts | pass | the twelve runs, the shift from traffic among them, and the reset run from three random starts pass | release-1.4, `make sim-four-state` |
| Bench at depths 32, 64 and 72 | pass | 12 of 12 runs pass at each depth | release-1.4, `make sim-depths` |
| Failing cases of the new checks | each fails as it should | `make ready-threshold-cases`, `reset-phase-cases` and `idle-field-case` pass | release-1.4 |
The goals of the area recovery stand in the project's own sign-off
configuration, and sign-off's `goals` check judges them.

### Cells by class

`make cell-classes` counts the final DEF by the cells' names and by the
nets that the DEF marks as clock nets. Placed cells leave out the taps, the
fill and decap cells and the 22 register-file macros, as sign-off counts
them. Release 1.2 had the layout of release 1.1.

| Class | Release 1.0 | Releases 1.1 and 1.2 | dd5abfa | Releases 1.3 and 1.4 |
|---|---|---|---|---|
| Taps | 6,406 | 6,406 | 6,406 | 6,406 |
| Clock-tree buffers and inverters | 1,074 | 1,074 | 1,123 | 958 |
| Clock gates and clock muxes | 500 | 500 | 511 | 511 |
| Hold buffers | 7,002 | 817 | 1,217 | 1,062 |
| Port buffers | 1,266 | 1,267, of them 640 hold cells | 1,269, of them 645 hold cells | 1,269, of them 631 hold cells |
| Other cells | 77,575 | 77,355 | 77,081 | 77,421 |
| Placed cells without taps | 87,417 | 81,013 | 81,201 | 81,221 |

The eleven new clock gates are the input gates of release 1.3. The clock
tree aims at a clock-pin slew of 48 ps, and its 958 cells are the fewest of
any release. `make hold-cells` puts 332 of the 1,062 hold cells at the
register files' inputs (134 in release 1.2 and 396 in dd5abfa), 90 between
flops and the scan inputs of their successors (43 in release 1.2) and 584
behind the ports (554); 104 came from the ECO, 40 of them at the register
files, which it repairs with 5 ps more hold uncertainty.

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

The voltage maps are committed as `doc/images/ir_*.png`, written by
`scripts/ir_report.py` in the views step of the `make signoff` of 9f8b2b7
and reduced to 64 colours as `make doc-ir-maps` does; the run of 1348bf2
gave the same pixels. The workload's maps are pixel for pixel those of
release 1.3, and the shift maps differ in 61 and 5 pixels. The picture at the top is the routed layout, drawn by `make
doc-picture` from a build whose final DEF is byte-identical to the
release's.

The failing cases are `make check-gds-cases`, `check-lef-cases`,
`check-timing-model-broken`, `check-mode-sdc-cases`,
`scan-description-cases`, `scan-decode-cases`, `scan-sim-bad-description` and
`ir-report-cases`, and `make signoff` runs each of them.

### Open items and known weaknesses

- Bit 14 of the SSIT sweep counter survives as a mutant. Reaching it needs
  16,384 sweeps of 129 cycles each, about 2.1 million cycles or 420 to 530 s
  of the bench, against 40 s for the whole bench. `signoff/pending` lists it
  as a project row.
- Two control mutants of earlier releases survive: `sq_load_array.sv:146`
  (LQ entry 36 kept live when it is the head and one load retires) and
  `sq_store_array.sv:187` (`pred_valid[1]` stuck at 1). The review document
  gives, under Surviving mutants, why no legal input shows either at an
  output, worked from the RTL and not proved by a tool.
- The equivalence check's first-AND case (`make equiv-broken-gate`) ends
  undecided, a listed miss. CI runs the output-buffer case on the ECO's
  netlist, which the check finds different.
- Hold at the fast corner is +1.9 ps in sign-off, between two flops of
  the drain buffer, and sign-off reads about 1.3 to 1.8 ps less than the
  flow's own timing on such paths, which the ECO repairs to 3 ps. At the
  register files' inputs the gap was 4.5 ps on one layout, and the ECO
  repairs them with 5 ps more hold uncertainty. The write clocks of the
  register files were not scheduled ahead of their registers, which would
  save some of the 332 hold cells at their inputs.
- The power goal is met in the reset cycles of the workload's window: the
  SSIT's writes during reset took 2.80 mW, and the cells other than the
  register files still take 1.3 mW more than in release 1.2 on the
  sustained part of the run.
- The SSIT's new assertion (no bank written during reset but by a merge
  write issued before it) was seen to fail on a bench built from a copy with
  the old write enable; that case is not kept as a target. The guards of the
  flow scripts (16 SSIT write-clock gates in the mode reports, 44 macro
  clock pins in the ECO) were not run on a bad input.
- The reference model holds the drain to an offer in cycle c + 3 after
  retirement in both directions, but only the drain of release 1.2 (c + 5)
  was seen to fail the new idle bound, on an uncommitted copy of the bench;
  no failing case of it is kept.
- The check in the directed sections of `+test=full` that no entry is given
  twice has not been seen to fail on a bad input, and the threshold copies
  of `make ready-threshold-cases` stop after 30 failures in the SQ fill, so
  the LQ side of a shifted threshold is not failed on its own. The bench's
  core sends no group while the reference model expects `rn_ready` 0, so
  the allocation check fires only with `+rename_guard=0`.
- The reset phase check was seen to fail on one skew only (119 ps); a miss
  of 5 to 8 ps was not run.
- `make idle-field-case` shows one idle field (`rn_store`) reaching an
  output on a copy; the flush tails and `cm_store` are still registered in
  every cycle, and no power run of release 1.3 with random idle fields was
  made.
- The pipeline model's margin runs `pipe_margin_macro` and
  `pipe_margin_late` keep the release 1.2 core (LQ 1, renaming past
  `rn_ready`), and three of its runs end within 45 s of their 300 s limit.
- The capture section of `+test=regport` does not check the outputs while
  the resets are applied on `test_clk`, where they may take any value, and
  the check that a store retires six cycles after its address runs on `clk`
  only. The model allows 75 cycles for the register port to see the core
  leave reset, so the time of `rp_err` in capture, about three cycles on
  one clock, is checked loosely.
- The setup arc of `scan_in[2]` to `rp_clk` reads better in the timing model
  than flat, because a crossing bound without clock latency cannot be held
  by a Liberty arc. The check lists it and does not judge it.
- `make scan-decode` traces the phase decode in the final netlist only, and
  logically. The synthesized netlist is not traced, and the timing of the
  enables is left to sign-off's shift mode.
- The shift from traffic in `+test=shift` fails the RTL of release 1.3
  only with `dc_ready` at 1 during the shift, so that committed stores
  keep draining; with `dc_ready` at 0 the four-state run of it passed on
  that RTL. It runs at depth 44 only, since `make sim-depths` takes the
  fill, workload and random runs. The scan-loaded flag was not run on a
  sequence that applies `rst_n` during shift.
- The GDS holds no layout of the register files, since the kit ships none.
- The DRC deck ran on 63 of the die's 315 windows, as sign-off chooses them.
- CI took 861 s in a dry run of commit 1348bf2 on a clean checkout with
  an empty HOME, beside the main sign-off run of `make signoff`. Release
  1.3's dry runs took 1,264 s on an idle machine and up to 1,976 s beside
  sign-off runs, so the 30-minute bound has little margin on a busy one.
- `duplicates` lists repeated runs, mostly in the bench and the models, the
  load and store arrays' port lists, the two register-file wrappers, the
  new input-gate blocks of four modules (same shape), the two directed
  `rn_ready` sections of `+test=full`, and a few short ones among the
  check scripts.

## Using the repository

You need the sign-off command `signoff`, which judges the design, and the
synthesis, layout, simulation and equivalence tools named in
[tools/README.rst](tools/README.rst), with OpenROAD, Verilator and KLayout.
The ASAP7 kit is read from its installed place and never copied.

| Command | What it does |
|---|---|
| `make ci` | the test command: the sign-off checks lock, design, bench, coverage and mutants, the flow through the ECO, the slack check of the ECO, the equivalence check of the ECO's netlist (the last that it builds) with the RTL and its failing case, the floorplan and scan checks, the early sign-off run, and the retirement check's failing case |
| `make signoff` | a clean rebuild to GDS, the whole sign-off runs of both configurations, the power and IR run at the worst bump offset, the hand-off views and their checks, and the project's own checks, with a summary line for each step; `SIGNOFF_FLAGS=--record` records the figures in `runs/signoff.csv` |
| `make release` | the sign-off command's release bars on the build as it stands |
| `make views` | the hand-off views in `build/treehopper_sq/views/`, with the power and IR runs that the IR reports need |
| `make check-lef`, `make check-gds`, `make check-timing-model`, `make check-mode-sdc` | the checks of the LEF abstract, the GDS, the timing models and the mode SDC views, each with a `-cases` or `-broken` target for its failing cases |
| `make cell-classes`, `make hold-cells` | the final design's cells by class, and its hold cells by class, inserting stage and the check that needs them, each with a `-cases` target |
| `make scan-description`, `make scan-sim` | the scan-chain description traced in the final netlist, and the shift simulation through every chain that reads it |
| `make scan-decode`, `make scan-decode-cases` | the shift phase of each group clock gate traced in the final netlist against the scan-chain description, and its failing cases |
| `make depth-capacity` | the drains and mean free SQ count of every window of both workloads at depths 32, 36, 44, 64 and 72, and the least depth that holds one drain a cycle; it runs in `make signoff` |
| `make reset-phase-cases`, `make idle-field-case`, `make ready-threshold-cases` | the reset phase check on cases aimed off their phases, the random idle fields on a block that takes and counts the `rn_store` of invalid slots, and the `rn_ready` check on blocks whose threshold is one entry early or late; all run in `make signoff` |
| `make sim-depths` | the bench's fill, workload and random runs at depths 32, 64 and 72 |
| `make place`, `make cts`, `make route`, `make final` | the flow from synthesis to the stage named, into `build/treehopper_sq/` |
| `make function`, `make early` | the sign-off checks lock, design, bench, coverage and mutants, and the early sign-off run on the placed design |
| `make floorplan-check`, `make scan-report` | the floorplan and scan targets, each with its failing case |
| `make equiv`, `make check-slack` | the equivalence of a stage's netlist with the RTL and the slack of a stage in every mode against `signoff/pending`, the routed stage unless `EQUIV_STAGE` or `SLACK_STAGE` names another |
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
