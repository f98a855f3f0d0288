Release 1.3
===========

Release 1.3 is at commit 72df442. It changes the RTL for the first time
since release 1.0, because a test failed: in release 1.2 (2df6b7b) the
third window of ``+test=workload_forward`` drained 778 stores in 800 cycles
at depth 32, the low end of the interface's range, and ``make
depth-capacity`` failed. The release counts the frees of a cycle in
``rn_ready``, offers a retired store two cycles earlier, registers the input
fields only with their valid, writes no SSIT bank during reset, and
rebuilds the block at depth 44 with the floorplan and the constraints of
release 1.2. Commit 1387382 corrects one RTL assertion of the SSIT, with a
synthesized netlist byte-identical to the release's, and is the commit to
take.

Its first candidate, commit dd5abfa, failed its main sign-off run on the
workload's power goal alone (98.48 mW against at most 97.5 mW); the power
sections below give the cause and the fix, and the layout section the two
flow settings that the new netlist needed.

``make signoff SIGNOFF_FLAGS=--record`` rebuilt 72df442 from a clean
checkout (synthesis to GDS in 752 s), and its final DEF and netlist are
identical, byte for byte, to those of the build that the last layout run
made. The main sign-off run passed::

   SIGNOFF PASS treehopper_sq: 29 passed; not applicable: frozen, antenna, levels, faults, record

The shift configuration's whole run passed (SIGNOFF PASS
treehopper_sq-shift: 29 passed), and the worst-offset run gave its IR items
(3.75% VDD and 3.11% VSS), a miss by design of that case. ``make
release`` on the same build passed (SIGNOFF PASS treehopper_sq: 30 passed,
the record check comparing the 25 figures that the main run recorded).
The lines that the runs printed are in ``excerpts/release_1_3.txt``.

Three of the 34 steps of ``make signoff`` failed, none of them a sign-off
run, and each was mended in a later commit and run again on the same build:

- ``ir-report-cases``: its case that cuts the VSS voltages at byte 100,000
  cut the release's file inside the last field of a line, which still split
  into six fields and was read, so the report failed on the supply and not
  on the cut. The IR report now reads no line without its end (commit
  5812fc7), and the case fails on line 2,084 as it should.
- ``check-timing-model-broken``: in the release's slow model the tables of
  ``rn_ready`` put 8 and 20 fF between the same load indices, so the
  high-load copy could not be made. The case now takes the first output of
  the model whose tables separate the two highest loads (commit 5812fc7):
  ``dc_valid``, with one new fault, as it should.
- ``sim-four-state``: the SSIT's new reset assertion failed the reset run
  from two of the three random power-up states, where the first edge in
  reset finished a random merge write. Commit 1387382 admits a merge write
  issued before reset; its synthesized netlist is byte-identical to the
  release's, and the fifteen four-state runs pass.

The three steps were run again on the release build, at commit 1387382:
``check-timing-model-broken`` passed in 11 s, ``ir-report-cases`` in 4 s
and ``sim-four-state`` in 314 s. The table gives the steps as ``make
signoff`` printed them on 72df442.


.. list-table:: Steps of ``make signoff``
   :header-rows: 1

   * - Step
     - Result
     - Time (s)
   * - checkout
     - pass
     - 0
   * - rebuild
     - pass
     - 752
   * - signoff
     - pass
     - 3266
   * - signoff-shift
     - pass
     - 3057
   * - signoff-offset
     - pass
     - 1685
   * - views
     - pass
     - 42
   * - check-lef
     - pass
     - 1
   * - check-lef-cases
     - pass
     - 7
   * - check-gds
     - pass
     - 21
   * - check-gds-cases
     - pass
     - 57
   * - check-timing-model
     - pass
     - 12
   * - check-timing-model-broken
     - FAIL
     - 11
   * - check-mode-sdc
     - pass
     - 8
   * - check-mode-sdc-cases
     - pass
     - 22
   * - ir-report-cases
     - FAIL
     - 4
   * - check-slack
     - pass
     - 2
   * - scan-description-cases
     - pass
     - 18
   * - scan-decode
     - pass
     - 9
   * - scan-decode-cases
     - pass
     - 37
   * - scan-sim
     - pass
     - 207
   * - scan-sim-bad-description
     - pass
     - 213
   * - scan-report
     - pass
     - 9
   * - floorplan-check
     - pass
     - 11
   * - cell-classes
     - pass
     - 8
   * - cell-classes-cases
     - pass
     - 1
   * - hold-cells
     - pass
     - 70
   * - hold-cells-cases
     - pass
     - 99
   * - sim-four-state
     - FAIL
     - 438
   * - sim-depths
     - pass
     - 1046
   * - ready-threshold-cases
     - pass
     - 624
   * - reset-phase-cases
     - pass
     - 301
   * - idle-field-case
     - pass
     - 314
   * - depth-capacity
     - pass
     - 598
   * - equiv
     - pass
     - 26


The rename rule
---------------

Release 1.2 raised ``rn_ready`` with eight free entries in both queues,
counted from the registered head and the tail after the group in the input
flop. The group at the pins was not counted, and a free at the end of the
cycle showed only in the next one, so rename waited with 7.5 entries free
on average.

``rn_ready`` is now 1 in cycle t+1 exactly when both queues keep four
entries after cycle t. The dispatch stage adds the frees that take effect
at the end of cycle t (``sq_free_now`` from the store array, the SQ entry
whose handshake was in t-4, and ``lq_free_now`` from the load array, the
loads retired from the commit input flop) to the free count from the
registered head and the tail after the input flop. From these registers it
forms the five comparisons for 4 to 8 free entries, and only the count of
the group that transfers at the pins (``rn_valid`` and ``rn_store`` while
``rn_ready`` is 1) and the five-way select sit behind the pins. The
interface states the rule in its section Rename.

Under the new rule a drained SQ entry can go to a group at the pins in
c + 5 and is written on the edge that ends its search (c + 6). The RTL's own
allocation and forward checks stopped four runs there. Loads that compared
the entry in c + 6 use flops of that cycle and read the old data from the
macro, which the new store overwrites only after its rename response, and
the reference model found no wrong output in those runs. Both checks now
admit that case exactly (review row N3).

The drain
---------

A store retired in cycle c was offered in c + 5 at the earliest. Two changes
were kept, and one was tried and dropped:

.. list-table::
   :header-rows: 1

   * - Change
     - Earliest offer
     - Kept
     - Reason
   * - an empty buffer slot passes the macro data straight to the output
       register
     - c + 4
     - yes
     - the select comes from flops, one multiplexer more on the macro data
   * - the first reads start from the commit input flops, a cycle before
       ``commit_pos`` passes the store
     - c + 3
     - yes
     - the read address gains a short path from ``commit_valid``; every
       touched path kept 48 ps or more after the tree in a trial placement
   * - a second copy of the ``cm_`` input flops inside the drain
     - c + 3
     - no
     - the same cycles as the kept design and no gain in timing for eight
       more flops

``dc_ready`` still drives only the output register's load enable. The
reference model now holds the drain to an offer in c + 3: it fails an offer
before c + 3 and a drain that idles with a store retired two cycles before.

Power and the input registers
-----------------------------

The first layouts of the new RTL missed the workload power goal of 97.5 mW.
Sign-off's power check alone gave 99.54 mW, then 98.63 mW after the clock
tree and padding changes of the layout section below. The power report's
cells by class, against release 1.2, showed the rise in flops (+0.5 mW),
logic (+0.6 mW) and buffers (+0.7 mW), and the switching of flops up by
26%, with the clock tree already below release 1.2's. Sign-off's activity of
the workload run gave the cause: rename now sends a group in about every
other cycle, and the core drives zeros on idle fields, so the input pins
toggled far more often.

.. list-table:: Mean toggle rate of the input pins in the workload run (10^8 per second)
   :header-rows: 1

   * - Pins
     - Release 1.2
     - 1.3 before the input gates
   * - ``rn_valid``
     - 3.15
     - 9.41
   * - ``rn_pc``
     - 3.19
     - 4.77
   * - ``rn_store``
     - 1.57
     - 4.70
   * - ``cm_valid``
     - 3.17
     - 9.39
   * - ``ld_addr``, ``ld_mask``
     - 0.81, 2.83
     - 1.11, 3.85
   * - ``sa_addr``, ``sa_mask``
     - 0.29, 3.11
     - 0.44, 4.57

The input registers took every field in every cycle, so each idle cycle
sent the zeros through the rename logic and the search and check
broadcasts. The fields of each rename slot and of each load, store-address
and store-data pipe are now registered behind a clock gate on that slot's
or pipe's valid (eleven gates), so idle values never enter the block. The
workload's power with the gates is 98.48 mW (review row N5), 0.15 mW
below the layout without them, and the goal stays missed by 0.98 mW.

.. list-table:: Workload power by class of cell (mW), sign-off's power check
   :header-rows: 1

   * - Class
     - Release 1.2
     - 1.3, before the input gates
     - 1.3, dd5abfa
   * - register files
     - 35.87
     - 36.00
     - 36.00
   * - flops
     - 7.72
     - 8.23
     - 7.88
   * - clock-tree buffers
     - 6.00
     - 5.74
     - 5.95
   * - clock gates
     - 1.28
     - 1.30
     - 1.41
   * - logic
     - 2.38
     - 3.00
     - 3.04
   * - buffers and inverters
     - 2.45
     - 3.16
     - 2.97
   * - hold cells
     - 0.16
     - 0.20
     - 0.24

The classes are counted from the power report's cells by name and cell
type, and sum to the cells' own power; the sign-off total adds the
register files' stated power. What remains is in the flat logic and the
buffers that follow the valids and the commit, whose pins alternate almost
every cycle under the new rule (``cm_valid`` also toggles three times as
often). The input gates left the first candidate, dd5abfa, 0.98 mW over the
goal, and its main sign-off run failed on it.

Power: the SSIT's writes during reset
-------------------------------------

Sign-off's activity of dd5abfa's workload run showed each SSIT bank's write
clock at 2.98 x 10^8 edges a second, the same in all sixteen banks: 227
write cycles in the run of 1,522 ns, where the clear sweep after reset
writes each bank in 128. The other 99 came from reset. The sweep's state is
set by ``rst_n`` and holds row 0, and its write enable took every bank in
each cycle of reset, so the sixteen write clocks ran through the 100 cycles
of reset at the start of the run (``rst_n`` is low for 6.25% of it). Each
edge of a register file's clock pin draws 1.345 pJ in its Liberty view,
which makes 16 x 99 x 2.69 pJ over 1,522 ns, about 2.8 mW.

Commit 919f1f4 ANDs the sweep's write enable with ``rst_n``. Row 0 is
written in the first cycle out of reset as before, and the sweep, the
merges and the lookups keep their cycles (review row N6). An RTL assertion
checks that no bank is written in a reset cycle after the first; on a
bench built from a copy with the old enable it stopped ``+test=workload``
at 1 ns, and the bench's twelve runs pass on the RTL.

.. list-table:: Workload power, dd5abfa against the release (mW), sign-off's power check
   :header-rows: 1

   * - Part
     - Release 1.2
     - dd5abfa
     - 72df442
   * - SSIT register files (16)
     - 13.26
     - 13.25
     - 10.45
   * - store-data register files (6)
     - 22.61
     - 22.74
     - 22.75
   * - every other cell
     - 19.99
     - 21.48
     - 21.30
   * - register files' stated power
     - 41.00
     - 41.00
     - 41.00
   * - total
     - 96.86
     - 98.48
     - 95.51

Each SSIT bank's write clock now runs on the sweep's 128 cycles of the run
alone (1.68 x 10^8 edges a second). The saving lies in the reset cycles of
the power window: the cells other than the register files still take
1.3 mW more than in release 1.2, for the causes above, and release 1.2
wrote the same rows during reset. The goal of 97.5 mW is met with 2.0 mW to
spare on the workload run as sign-off measures it, reset included; the
sustained part of the run is not cheaper than dd5abfa's.

Models
------

The pipeline model follows the new rule at its scaled sizes (groups of one
operation, so four entries become one) and checks ``rn_ready`` against the
interface in every cycle. Its search cut has an LQ of two, so that stores
meet live loads under the rule. Four protection-removed runs were added:
``pipe_ready_input`` (comparisons from the tail register, allocation over a
live SQ entry), ``pipe_ready_frees`` (the same-cycle frees left out,
``rn_ready`` a cycle late), ``pipe_ready_early`` and ``pipe_ready_late``
(the threshold one entry off), and one margin run, ``pipe_margin_frees``,
which passes and shows that leaving out the frees costs throughput only.
All 33 runs of ``make model`` gave their expected result at commit
520bb21, in 1,142 s of model runs (about 27 minutes with compiling, with
other runs on the machine). ``doc/models.rst`` gives each run and its time.
No run found a counterexample against the new rule. The model offers a
store from r + 3 already, so the new drain timing needed no change there.

The testbench
-------------

The reference model checks ``rn_ready`` in every cycle against the count of
taken entries that it keeps from the pins, with no slack, and fails a group
that would take more entries than a queue has left. The bench keeps its
twelve runs:

- ``+test=full`` fills each queue, and both with the head in the middle, to
  four entries left (``rn_ready`` 1) and to three (0) with the drain held,
  at every depth, and adds two directed sections: three groups of four
  stores in consecutive cycles on handshakes four cycles earlier
  (``rn_ready`` 1110), and three groups of four loads with four loads
  retired in each cycle before (1111).
- ``make sim-depths`` runs it at depths 32, 64 and 72.
- ``make ready-threshold-cases`` builds copies that raise ``rn_ready`` at
  three and at five free entries. The model's check fails both, and nothing
  else does.
- A reset transfer case fails when its measured ``rp_clk`` phase lies more
  than 4 ps off its target. All 52 cases hit their targets to the ps.
  ``make reset-phase-cases`` aims every case 119 ps off, and the phase check
  alone fails.
- ``make idle-field-case`` builds a copy whose rename slot takes its fields
  in every cycle and counts ``rn_store`` without ``rn_valid``.
  ``+test=workload`` (zeros on idle fields) passes on it and
  ``+test=forward`` (random idle fields) fails on ``rn_resp_sq_pos``.

Sign-off's figure for the twelve RTL runs of the main run is 26.8 s
(``rtl_simulation_s``). Timed by ``make sim-verilator`` on a machine shared
with layout and sign-off runs, they took 36 to 44 s together, of which the
reset run took 14 to 21 s. The CI dry run below ran them as part of the
function checks.

Depth range
-----------

``make depth-capacity`` builds the bench at each depth and runs both
workloads. Release 1.2's figures come from its own run at depths 32 to 44
(``+test=workload_forward`` only).

.. list-table:: Stores drained in each window (mean free SQ entries)
   :header-rows: 1

   * - Depth
     - Random parity
     - Even entries
     - One parity in three
     - Sustained workload
   * - 32, release 1.2
     - 800 of 800
     - 800 of 800
     - 778 of 800
     - not run
   * - 36, release 1.2
     - 800 of 800
     - 800 of 800
     - 800 of 800
     - not run
   * - 32, 36, 44, 64 and 72, release 1.3
     - 800 of 800 (3.50)
     - 800 of 800 (3.50)
     - 800 of 800 (3.50)
     - 1,200 of 1,200 (3.50)

The free count sits at the threshold whenever rename waits on the SQ, so the
mean is the same at every depth. The specification's section Queue depth
derives D >= R + 10.5 from it, which depth 32 meets by 3.5 entries for the
slowest stores of the third window. The pending row ``depth_capacity_32``
was removed.

Layout
------

.. list-table:: Layouts of release 1.3, all at depth 44
   :header-rows: 1

   * - Layout
     - Change
     - Result
   * - first (9664439)
     - the new ``rn_ready`` alone, on the 1.2 flow
     - the router stopped with 391 violations, 159 of them M2 end-of-line
       rules at the pins of abutted OA332x1 cells (global routing's tightest
       area 111%)
   * - padded (b280846)
     - OA332x1, OA331x1, OA22x2, OA222x2 and AND5x1 padded by a site on each
       side
     - routed clean; setup +38.3 ps, hold +0.3 ps (sign-off's slack check
       alone)
   * - padded, with the drain (12a5310)
     - the drain changes
     - 99.54 mW, wires 7% longer at global route (1,010,601 um against
       942,553 um in release 1.2), a tree of 1,768 buffers, setup +33.1 ps,
       hold +1.9 ps
   * - two padded types, clustered tree (458c1b5)
     - padding on OA332x1 and OA222x2 only, tree leaves of 14 sinks in 80 um
     - routed clean; 98.63 mW, 934,883 um, 1,197 clock buffers, setup
       +38.0 ps, hold +1.9 ps (sign-off's slack check alone)
   * - input gates, clustered tree (2db98f9)
     - the eleven input clock gates
     - the clustered tree took 1,574 leaf buffers and a clk latency of 371 to
       392 ps, and the crossing bound from ``scan_in[5]`` kept +11.9 ps in
       the flow's timing
   * - first candidate (dd5abfa)
     - the input gates, the tree builder's own clusters
     - 1,034 leaf buffers, 340 to 356 ps; setup +37.1 ps, hold +1.3 ps and
       98.48 mW in the main sign-off run
   * - reset-gated SSIT writes (919f1f4)
     - the SSIT writes no bank during reset, on dd5abfa's flow
     - the tree builder aimed at 33 ps of clock-pin slew and built 1,978
       buffers (1,638 leaves), 82,740 placed cells against the goal of
       82,000; 96.84 mW; sign-off's slack check: setup +26.1 ps, hold
       -0.5 ps at FF in every mode, at a store-data macro's address pin
   * - release (72df442)
     - the tree aims at 48 ps of clock-pin slew; the ECO repairs hold at
       the macros' inputs with 15 ps of hold uncertainty
     - 930 clock buffers (877 leaves), clk latency 344 to 362 ps at the
       clock stage; 81,221 placed cells; setup +47.1 ps, hold +1.9 ps,
       95.51 mW in the main sign-off run

The crossing bound from a scan input in function mode counts from the mean
clock arrival, so the clock latency comes straight off its slack, and on
the input-gated placement the tree builder's own clusters gave the shorter
tree. Its slack in dd5abfa's final timing is +42.0 ps in function mode at
the slow corner.

The netlist of 919f1f4 differs from dd5abfa's by a gate in the SSIT, and
its placement differs by chance. The tree builder sizes its leaves to a
slew of 33 ps where rows have room, and on that placement it built 1,638
leaves of 5 to 8 sinks where dd5abfa's had 1,034; its own cluster limits
(24 sinks in 40 um: 1,148 leaves; 32 in 50 um: 1,637; 20 in 35 um: 1,715)
did not settle it, and a slew aim of 42 ps gave 1,493 leaves. At 48 ps it
built 877 leaves with the same latency and a largest clock-pin slew of
47.5 ps at the slow corner on estimated wires, and the release takes that
aim. Each of these was one clock-tree step on the same placement.

The hold miss of 919f1f4's layout was at the write address of a store-data
macro, +4.0 ps in the flow's extracted timing and -0.5 ps at sign-off.
Sign-off's extraction of that layout gives 13% less capacitance per net
than the flow's (the median of the ratio over all 84,933 nets), and the
flow's own timing read with sign-off's fast-corner parasitics gave 0.0 ps
on the same path. The long wires to the macros' pins on the west and north
edges lose the most. The ECO therefore repairs hold with 15 ps of hold
uncertainty at the 44 macro clock pins, the specification's 10 ps and 5
more, in its own session only; the release's worst hold at a macro input is
+8.4 ps in the flow's final timing, and sign-off's worst hold path is
between two drain-buffer flops (+1.9 ps).

In the release's final timing in the flow (``reports/final.func.inputs.txt``
of the build), at the slow corner in function mode, the path from
``rn_valid`` and ``rn_store`` to the ``rn_ready`` register has +83.4 ps
(+116.8 ps in dd5abfa), the path from ``dc_ready`` +69.8 ps, to the drain's
offer position, and the path from ``rst_n`` to the SSIT banks' write-clock
gates +51.9 ps. Sign-off's own slack check does not name these paths; its
worst setup path in function mode at the slow corner is the carry of the
clear-period counter (``period_remaining[0]`` to ``period_remaining[27]``,
+47.1 ps), and the crossing bound from ``scan_in[1]`` to the register
port's write data follows at +52.4 ps (dd5abfa's worst was the bound from
``scan_in[5]``, +37.1 ps). The message of commit 72df442 gives +52.4 ps as
the setup slack: that is the first path of sign-off's setup report of the
layout, which lists the crossing bounds' group first, and not its worst.

Figures against release 1.2
---------------------------

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.2
     - dd5abfa
     - 72df442
   * - placed cells without taps
     - 81,013
     - 81,201
     - 81,221
   * - cell area
     - 12,249 um2
     - 12,272 um2
     - 12,295 um2
   * - synthesized cells
     - 71,357
     - 71,068
     - 71,326
   * - setup, func at SS
     - +53.6 ps
     - +37.1 ps
     - +47.1 ps
   * - hold at FF, every mode
     - +1.3 ps
     - +1.3 ps
     - +1.9 ps
   * - clock-pin slew at TT
     - not read
     - 32.7 ps
     - 36.8 ps
   * - workload power
     - 96.9 mW
     - 98.5 mW (goal at most 97.5 mW)
     - 95.5 mW
   * - IR drop, workload, VDD and VSS
     - 1.51%, 1.43%
     - 1.60%, 1.60%
     - 1.27%, 1.55%
   * - shift power, IR drop VDD and VSS
     - 53.5 mW, 0.89%, 0.98%
     - 53.5 mW, 0.88%, 0.97%
     - 53.5 mW, 0.88%, 0.98%
   * - IR drop at the worst offset, VDD and VSS
     - 4.03%, 2.98%
     - 3.94%, 3.25%
     - 3.75%, 3.11%
   * - mutants caught, all and control
     - 29 of 30, 18 of 20
     - 29 of 30, 17 of 20
     - 29 of 30, 18 of 20
   * - lines and branches covered
     - 98.5%, 97.8%
     - 98.5%, 97.8%
     - 98.5%, 97.8%

.. list-table:: Cells by class (``make cell-classes``)
   :header-rows: 1

   * - Class
     - Release 1.2
     - dd5abfa
     - 72df442
   * - clock-tree buffers and inverters
     - 1,074
     - 1,123
     - 958
   * - clock gates and clock muxes
     - 500
     - 511
     - 511
   * - hold buffers
     - 817
     - 1,217
     - 1,062
   * - port buffers
     - 1,267
     - 1,269
     - 1,269
   * - other cells
     - 77,355
     - 77,081
     - 77,421

The hold cells at the register files' inputs were 134 in release 1.2, 396 in
dd5abfa and 332 in the release (``make hold-cells``); 40 of the release's
came from the ECO, which repairs those inputs with 5 ps more hold
uncertainty. Why the input gates cost that many hold cells was not traced.
Mutant 105 (``sq_lfst.sv:177``, ``slot_last_update[1]`` inverted where the
LFST picks the update of a set), which survived sign-off's run of dd5abfa,
is caught by ``+test=ssit`` in the main run of the release, and the two
control survivors of earlier releases remain.

What was not run or stays open
------------------------------

- The goal of 97.5 mW is met by the SSIT's writes during reset, which lie
  in the first 100 cycles of the workload's window. The sustained part of
  the run is not cheaper than dd5abfa's: the cells other than the register
  files take 21.30 mW, against 19.99 mW in release 1.2. Candidates read from
  the power report and not tried: the per-pipe hit registers of the store
  array's search blocks (1,056 flops, 1.23 mW, clocked in every search
  cycle) and the control logic that the alternating valids and commits
  drive.
- The SSIT's new assertion was seen to fail once, on a bench built from a
  copy with the old write enable, and that case is not kept as a target.
  The guards that the flow scripts gained (16 SSIT write-clock gates in the
  mode reports, 44 macro clock pins in the ECO) were not run on a bad
  input.
- The clock-tree slew aim of 48 ps was chosen from single clock-tree steps
  on one placement (the layout section); the tree builder's choice between
  its two leaf sizes on other placements was not studied.
- A first ``make signoff`` of 72df442 stopped in its main run when the
  machine's disk filled (the runs' scratch folders of this and earlier
  work); it was run again from the start on an emptied build folder, and
  the figures here come from that second run.
- CI dry runs (clean checkout, empty HOME): 72df442 passed in 1,712 s
  beside the main sign-off run, 5812fc7 in 1,976 s beside ``make release``
  and the last steps of ``make signoff``, and 1387382 in 1,264 s with the
  machine otherwise idle but for its first minutes. The commits after
  1387382 change documents only.
