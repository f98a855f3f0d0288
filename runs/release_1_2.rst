Release 1.2
===========

Release 1.2 is commit 2df6b7b. It closes gaps in the verification of the
block that release 1.1 (2e3c6a5) listed, and leaves the RTL, the layout
scripts and the constraints of release 1.1 as they were. No section that
was added failed on the RTL of release 1.1, so the release has no
functional ECO, ``eco/`` holds no patch, and the layout is release 1.1's.

``make signoff SIGNOFF_FLAGS=--record`` rebuilt it from a clean checkout
(synthesis to GDS in 635 s), and every one of its 29 steps passed. ``make release`` then ran
the sign-off command with ``--release`` on the same build, in its own
folder::

   SIGNOFF PASS treehopper_sq: 29 passed; not applicable: frozen, antenna, levels, faults, record
   SIGNOFF PASS treehopper_sq-shift: 29 passed; not applicable: frozen, antenna, levels, faults, record
   SIGNOFF PASS treehopper_sq: 30 passed; not applicable: frozen, antenna, levels, faults   (--release)

The first two lines are the whole runs of ``make signoff`` and the third is
the release run. The record check was not applicable in the first two,
because they wrote the figures, and it passed (25 of 25 items) against the
figures in ``runs/signoff.csv`` in the release run.

The lines that the runs printed are in ``excerpts/release_1_2.txt``. The
worst-offset run went beside the shift run, as ``make signoff`` now starts
it, and ``make release`` was started when the shift run had ended, beside
the later steps of ``make signoff``, which write nothing that the release
run reads.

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
     - 635
   * - signoff
     - pass
     - 3683
   * - signoff-shift
     - pass
     - 4331
   * - signoff-offset
     - pass
     - 1932
   * - views
     - pass
     - 59
   * - check-lef
     - pass
     - 2
   * - check-lef-cases
     - pass
     - 9
   * - check-gds
     - pass
     - 30
   * - check-gds-cases
     - pass
     - 70
   * - check-timing-model
     - pass
     - 16
   * - check-timing-model-broken
     - pass
     - 15
   * - check-mode-sdc
     - pass
     - 10
   * - check-mode-sdc-cases
     - pass
     - 30
   * - ir-report-cases
     - pass
     - 6
   * - check-slack
     - pass
     - 2
   * - scan-description-cases
     - pass
     - 25
   * - scan-decode
     - pass
     - 15
   * - scan-decode-cases
     - pass
     - 53
   * - scan-sim
     - pass
     - 157
   * - scan-sim-bad-description
     - pass
     - 150
   * - scan-report
     - pass
     - 6
   * - floorplan-check
     - pass
     - 9
   * - cell-classes
     - pass
     - 6
   * - cell-classes-cases
     - pass
     - 1
   * - hold-cells
     - pass
     - 52
   * - hold-cells-cases
     - pass
     - 77
   * - sim-four-state
     - pass
     - 462
   * - equiv
     - pass
     - 35

The worst-offset step passes when its run gives the IR items (4.03% VDD and
2.98% VSS, as in release 1.1), and it misses the limit there by design of
the case. The new steps are ``scan-decode`` and ``scan-decode-cases``.

The rebuilt final DEF and netlist are identical, byte for byte, to release
1.1's, and the main run recorded release 1.1's figures again, so
``runs/signoff.csv`` did not change in it.

The bench
---------

Sign-off runs at most twelve bench runs, and ``design.json`` holds twelve,
so every new check is a section of an existing functional run. None went
into ``+test=shift``, whose tail is the shift power window. Timed one run
at a time, the twelve runs took 19.3 s together in the bench that the main
sign-off run built, while the release run shared the machine, and 24.8 s
for the bench of release 1.1, on a quiet machine. The reset run takes 8.5 s
of it.

.. list-table::
   :header-rows: 1

   * - Run
     - Section
     - Cycles, release 1.1
     - Cycles, release 1.2
   * - ``+test=full``
     - ten bursts of one to four loads retired in one cycle with the LQ
       full, then six stores and 20 loads in the freed entries (10
       violations)
     - 1,411
     - 1,688
   * - ``+test=ssit``
     - eight stores alone in their group with random fields on the invalid
       slot 1, and four predicted slot-1 stores killed by a flush one or
       two cycles after rename, each followed by reuse of the entry
     - 4,333
     - 5,237
   * - ``+test=regport``
     - capture at the ports on ``test_clk``, then both resets again in
       operation
     - 9,768
     - 11,698
   * - ``+test=reset``
     - the 52 reset transfer cases at four set ``rp_clk`` phases
     - 40,836
     - 40,826

Every run but ``+test=workload`` and ``+test=shift`` now drives random
values on each input field whose valid is low, from a generator of the
bench's own, so the traffic and every cycle count of the other sections
stay as they were. The workload's FIGURE lines are unchanged. The two
power runs keep zeros on idle fields. A power run of release 1.1's layout
with random idle fields in the workload (``so-power-idle``, sign-off's
power check alone) gave 98.17 mW against the 96.865 mW of release 1.1, so
the release's power figure stays the one with idle fields held at zero.

Surviving control mutants
-------------------------

Sign-off's mutants check of release 1.1 left two control mutants. The
bench of release 1.2 was built against sign-off's mutated RTL of release
1.1, and each of its twelve runs was run with no mutant, with mutant 98 and
with mutant 101.

.. list-table::
   :header-rows: 1

   * - Mutant
     - Change
     - Release 1.1
     - Release 1.2
   * - 98
     - ``sq_load_array.sv:144``, bit 0 of a constant inverted in
       ``3'(k) < load_commits``: LQ entry 36 stays live when it is the
       head and exactly one load retires
     - survived
     - survived, no run fails
   * - 101
     - ``sq_store_array.sv:165``, ``pred_valid[1]`` stuck at 1: the
       prediction lane of an invalid slot 1 is written
     - survived
     - survived, no run fails

The mutated RTL shows that mutant 98 acts on the term of one entry and
the first retiring load, so its case is a single load that retires from
entry 36 at the head, not a burst of three or four. The review document gives, under Surviving mutants, why no input that
the interface allows shows either mutant at an output. The mutants check
of this release gave the figures of release 1.1 again: 29 of 30 mutants
caught (96.7%) and 18 of 20 control mutants (90.0%), with the same three
survivors (these two and bit 14 of the sweep counter).

Reset transfer phases
---------------------

``rp_clk`` at 20.000 ns gains 8 ps a cycle on 21 ``clk`` periods, and each
run starts at a random ``rp_clk`` offset. Before each reset transfer case
the bench now stretches one low half-period of ``rp_clk``, so that the
``rp_clk`` edge that first samples the case's reset comes at one of four
points after a rising ``clk`` edge, and prints the phase that it measured.
The points take turns over the 52 cases, so each is used 13 times. Every
case of ``make sim-verilator`` hit its point::

   [16640] reset: case 1, write with rst_n at clk cycle 1 and rp_rst_n at rp_clk cycle -1, rp_clk phase 0.000 ns (1 of 4): rp_err
   [17018] reset: case 2, write with rst_n at clk cycle 11 and rp_rst_n at rp_clk cycle -1, rp_clk phase 0.238 ns (2 of 4): rp_err
   [17396] reset: case 3, write with rst_n at clk cycle 27 and rp_rst_n at rp_clk cycle -1, rp_clk phase 0.476 ns (3 of 4): rp_err
   [17795] reset: case 4, write with rst_n at clk cycle 37 and rp_rst_n at rp_clk cycle -1, rp_clk phase 0.714 ns (4 of 4): rp_err
   [40558] reset: case 52, write with rst_n at clk cycle 139 and rp_rst_n at rp_clk cycle 10, rp_clk phase 0.714 ns (4 of 4): rp_ack

The run keeps its 52 cases and its cycle limit, and its length changed
from 40,836 to 40,826 cycles. The phase that a case prints is measured, so
a later change of the bench's timing would show as a phase off its point,
but no check fails on such a phase.

Capture at the ports
--------------------

The interface now states the outputs in test mode exactly: they can take
any value in shift, and from a change of ``test_mode`` until both resets
have been applied on ``test_clk``. After that every output, ``rp_``
included, behaves in capture as in operation on ``test_clk``. The new
section of ``+test=regport`` checks this::

   [9768] regport: capture: stop clk and rp_clk low
   [9768] regport: capture: raise test_mode with test_clk low, then both resets on test_clk
   [9857] regport: capture: traffic and register accesses on test_clk
   [10610] regport: capture: lower test_mode with test_clk low, restart clk and rp_clk, both resets in their own clocks
   [10699] regport: operation after capture

In 753 ``test_clk`` cycles it renames, searches, checks and drains stores
(228 commits, 128 drains and 44 violations) and makes 17 register
accesses, with every output checked against the model. A copy of the RTL
with the register port's clock multiplexer tied to ``rp_clk`` made the
section fail (no ``rp_ack`` for any register). Before the whole runs, the
section passed on the synthesized and the final netlists of release 1.1
from three random starts and from all ones, with sign-off's own gate
simulation commands, and in four states. The gate simulation of the main
sign-off run then passed every run on both netlists from every start (24 of
24 items), the capture section included.

Scan phase decode
-----------------

``make scan-decode`` traces the enable of each group clock gate in the
final netlist back to the two-bit phase counter, with the cell functions
read from the kit's Liberty, steps the counter through four shift edges,
and traces the clock of every scan flop and lockup latch to its gate. It
compares both with the scan-chain description::

   scan_decode: tree    gate                                  edge  stated  flops  latches  traced  result
   scan_decode: group0  u_test_ctrl.g_group[0].u_gate.u_icg      0       0   3483        0    3483  agrees
   scan_decode: group1  u_test_ctrl.g_group[1].u_gate.u_icg      1       1   3470        1    3471  agrees
   scan_decode: group2  u_test_ctrl.g_group[2].u_gate.u_icg      2       2   3432        1    3433  agrees
   scan_decode: group3  u_test_ctrl.g_group[3].u_gate.u_icg      3       3   3397        1    3398  agrees
   scan_decode: rp      u_test_ctrl.u_rp_gate.u_icg              3       3     76        1      77  agrees

``make scan-decode-cases`` made it fail on copies of the netlist with the
enables of the group 1 and group 2 gates exchanged (each gate then opens on
the other's edge), with the test enable of the group 0 gate tied high (it
opens on all four edges) and with the register port gate's enable fed from
``rst_n``. Both targets run in ``make signoff``.

Depth 32
--------

The third window of ``+test=workload_forward`` drains 778 of 800 stores at
depth 32. The cycle trace shows the SQ as the queue that limits: rename
waits on ``rn_ready`` in about half of the cycles at every depth, and then
about D - 7.5 entries hold stores. In that window one cycle in three lets
loads search only one store parity, so loads wait longer for their
results, and the slowest stores retire 18 cycles after rename against 14 in
the other windows. A store holds its entry for nine cycles more, to four
cycles after its drain, so the window needs 18 + 16.5 = 34.5 entries. Each
of the 22 empty drain cycles at depth 32 comes before the next store's
earliest offer, five cycles after its retirement, so the drain never waits
with a retired store. The cause is capacity, not a defect, and no part of
it depends on the depth beyond the count of entries. The specification
derives the rule under Queue depth.

``make depth-capacity`` builds the bench at depths 32, 36, 40 and 44 and
counts the drains of each window. On commit 2df6b7b every window at 36, 40
and 44 drained 800 stores, and it printed::

   depth_capacity: depth 32, window "random parity": 800 stores drained in 800 cycles
   depth_capacity: depth 32, window "even entries": 800 stores drained in 800 cycles
   depth_capacity: depth 32, window "one parity in three": 778 stores drained in 800 cycles, short by 22
   depth_capacity: depths holding one drain a cycle in every window: 36 40 44
   depth_capacity: least depth holding the rate: 36
   depth_capacity: FAIL, one store a cycle is missed at depth 32, inside the specification's range of 32 to 72

It fails while a depth in the specification's range misses the rate, and
``signoff/pending`` lists the miss as the project row ``depth_capacity_32``.
The block stays at depth 44. Depth 72 was not run by this script.

Not run or not judged
---------------------

No copy of the RTL that uses an idle field was run to see the random idle
values make a run fail. The reasons for the two surviving mutants were
worked from the RTL and not proved by a tool. The capture section does not
check the outputs while the resets are applied on ``test_clk``, and the
bench's check that a store retires six cycles after its last address runs
on ``clk`` only. The model allows 75 cycles for the register port to see
the core leave reset, so the time of ``rp_err`` in capture is checked
loosely. ``make scan-decode`` traces the final netlist only, and logically.
The sweep counter's bit 14 still survives, since a test would need about
2.1 million cycles. The first-AND case of the equivalence check stays
undecided.
