Design review
=============

The plan was reviewed against the requirements before design work, by
reviewers who had no part in it. They worked concrete cases through the plan
and reported only faults that they could show with a failing case. A second
set of cases was raised later against the same plan. Every fault below is
fixed in the specification as it stands, and each row names the test or run
that covers it. Bench runs are named by their plusargs (for example
``+test=full``), and each is one of the twelve runs of the testbench. Model
runs are the runs of ``make model`` by name. Where a named test or run does
not exist yet, the row says so and that part is open. Rows H1 to H5 come
from the area recovery of release 1.1, against the layout of release 1.0,
rows V1 to V7 from the verification closure of release 1.2, rows N1 to
N6 from the change of the rename rule, the drain timing, the input
registers and the SSIT's writes during reset in release 1.3, and rows N7
and N8 from the RTL's assertions in shift and CI's equivalence check in
release 1.4.

.. list-table::
   :header-rows: 1
   :widths: 5 7 38 30 20

   * - Id
     - Severity
     - Failing case
     - Fix
     - Test or run
   * - R1
     - high
     - With registered inputs, both handshakes saw ready a cycle late. With
       60 of 64 SQ entries used, rename sends four stores in two
       consecutive cycles and the second group overwrites the oldest
       committed stores. A drain that advances while ``dc_ready`` is low
       for one cycle loses a store, and one that waits drains one store in
       two cycles.
     - ``rn_ready`` is a register, high only when both queues keep four
       entries after the cycle, with the group at the pins and the frees of
       the cycle counted (rows N1 and N2). ``dc_ready`` drives the load
       enable of the drain output register. Rename sends no group in a flush
       cycle or the cycle after.
     - ``+test=full`` (four and three entries left in each queue with the
       drain held, and groups in consecutive cycles on frees of the same
       cycle), also at depths 32, 64 and 72 by ``make sim-depths``.
       ``make ready-threshold-cases`` (copies that raise ``rn_ready`` one
       entry early or late fail the reference model's check). The reference
       model checks ``rn_ready`` in every cycle of every run.
       ``+test=drain`` (back-to-back drains to one word while ``dc_ready``
       drops for single cycles).
   * - R2
     - high
     - A store in rename stage 1 when a flush restores the SQ tail to its
       own position still updated the LFST two cycles later. The next load
       of that set waited on a position that a younger store reused, which
       can deadlock the core.
     - A flush kills every rename stage at or beyond a restored tail, with
       its prediction and any LFST update that it has not yet made. For a
       flush at the pins in cycle f, the group at f - 3 has made its update,
       and the flush clears that entry.
       An LFST entry that is not older than the reader's SQ position
       predicts nothing.
     - Model runs ``pipe_rename`` and ``pipe_stage2_kill`` to
       ``pipe_stage4_kill``. ``+test=flush`` (a flush one to six cycles
       after a store of a trained set), in which the reference model checks
       that every prediction names a live older store and the watchdog
       fails a stalled run. The RTL assertion that every valid LFST entry is
       live, which every bench run evaluates.
   * - R3
     - high
     - Alternating VDD and VSS on one grid left about six bumps a rail, each
       carrying several times the current of the kit's reference case, for
       an estimated drop of 5 to 13% against 3%.
     - Superseded by C3 below. After the first sign-off IR run, M8 and M9
       carry a full mesh of alternating VDD and VSS stripes, and clock gates
       cut the power of the logic and of the register-file macros.
     - The sign-off ``power`` and ``ir`` checks on the final design, fed at
       the bump sites that the power grid stage writes, for
       ``+test=workload``, and the same checks of the shift configuration
       (``treehopper_sq-shift``) for ``+test=shift`` in shift mode, with the
       block at its offset to the chip's bump grid (see C6). The runs are
       recorded in the run records "Power grid and IR drop" and "Third
       whole sign-off run".
   * - R4
     - high
     - A short core reset between the register port seeing ack and taking
       the held word cleared ack and the counters, so the port sampled a
       changing word or completed a read during reset.
     - The core's in-reset flag reaches the register port through a
       synchronizer and ends a pending access with an error. The read word
       is held without reset, and the port takes it on the edge where its
       synchronizer first shows ack. See C4 for the minimum length.
     - ``+test=reset`` (a minimum-length ``rst_n`` started in each ``clk``
       cycle of the 40 ns after ``rp_ack`` rises on a read).
   * - R5
     - high
     - A store left the search on the edge after its drain handshake, so a
       younger load to the same word, whose cache read came before the
       write landed, got stale data with no violation after it.
     - A drained store stays searchable through cycle c + w + 2, with the
       cache's write-to-read latency w = 2 stated in the interface.
     - ``+test=drain`` (a cache model with w = 2, loads to the word from
       four cycles before to six cycles after the handshake). Model runs
       ``pipe_early_free``, ``pipe_short_window`` and ``msg_early_free``.
   * - R6
     - medium
     - A drain reading one entry a cycle at the lowest priority fell to
       0.875 stores a cycle when loads forwarded at random parity, and
       stopped when three loads kept forwarding from one even store.
     - The drain reads up to one even and one odd entry a cycle from idle
       ports into a four-entry buffer, and takes load pipe 2's port when
       fewer than three of its entries are filled or in flight, replaying
       that load.
     - ``+test=workload_forward`` (every load forwards, in three windows:
       at random parity, from even entries only, and with all three pipes
       on one parity in one cycle of three). Every window needs one drain
       a cycle, and the third allows no replay of pipe 2, which a drain
       that reads one entry a cycle needs.
   * - R7
     - medium
     - The LQ kept only a load's SSIT index, so a merge could not find the
       load's set, and two stores that both fed one load made the merges
       alternate and every iteration flush.
     - LQ and SQ entries keep the predicted entry read at rename, and the
       merge applies the store-set rules to both sets.
     - ``+test=violation`` (one load that depends on two store PCs, which
       fails unless violations stop after the first two).
   * - R8
     - medium
     - Groups of 25 +/- 2% of scan flops, with the register-port flops on
       the phase-3 edge, allowed 27.1% on one edge. Chains inside unequal
       groups differed by 17%, against 2%.
     - Each shift edge, the register-port flops counted in phase 3, clocks
       at most 26% of scan flops. Chains are balanced by crossings from a
       later-shifting group to an earlier one through a lockup latch.
     - ``make scan-report`` (shift-edge share and chain lengths on the
       placed design with stitched chains), run in CI.
   * - R9
     - medium
     - Macros clocked ahead of the group gates gave about 200 ps of lead,
       so hold into the load data flops and the drain buffer failed.
     - The macros' clock pins are balanced sinks of the subtree of their
       region, and hold at their inputs is met by repair.
     - ``make cts`` (setup and hold reports in the function, capture and
       shift modes at the slow and fast corners after the clock tree), and
       the sign-off ``slack`` check on the final design.
   * - R10
     - medium
     - Channels between the eight SSIT macro pairs are at most 9.5 um, and
       rows under 14 um beside a macro get no taps from the stock command,
       so cells there broke the 30 um tap rule.
     - Every row in a channel gets taps by script, and a channel too narrow
       for them is a placement blockage.
     - The sign-off ``placement`` check on the final design, which judges
       every cell's distance to a tap (``make signoff``), and ``make early``
       (the same rule on the placed design, in CI). The floorplan stage
       prints the taps placed and the row pieces blocked.
   * - R11
     - medium
     - The cell estimate left out the address write multiplexers, LFST read
       ports, priority encoders and fan-out buffers, so placement would land
       near 90,000 cells at depth 64.
     - Trial synthesis at depth 64 counts cells by unit, and the depth is
       set to come nearest 80,000 placed cells.
     - Trial synthesis at depths 40 to 64, recorded in the run record
       "Trial synthesis and the queue depth". ``make synth`` repeats it at
       the set depth.
   * - C1
     - high
     - The core could retire a store and a younger load that had read stale
       data before the store's violation flush reached it, because no
       earliest commit time was stated. The flush then named a retired
       load.
     - A store, and every younger operation, is retired in cycle 6 or later
       after the store's last address at ``sa_`` in cycle 0. The flush is
       at the pins in cycle 5.
     - Model run ``pipe_early_commit`` (the rule removed gives a
       counterexample). The bench assertion ``store_retire_after_address``
       checks the rule at the ports in every bench run, on the testbench's
       own core model. Its failing case is ``tests/retire_early.sh``, which
       runs ``+test=workload +retire_gap=5`` (stores retired in cycle 5)
       and passes only when the assertion fails that run.
   * - C2
     - high
     - After a flush, a late address of a squashed store could write an SQ
       entry that a new store had just taken, so a younger load forwarded
       the new store's data from the old address.
     - Squashed requests may arrive only in the cycle of the flush and the
       next one. Writes to entries that are not live are ignored, and the
       first reallocation is at the end of cycle 3.
     - ``+test=flush`` (late squashed ``ld_``, ``sa_`` and ``sd_`` requests
       in both cycles of a flush). Model runs ``pipe_late_request`` and
       ``msg_early_reuse``.
   * - C3
     - high
     - The fix for R3 put VDD and VSS each on a full 50 um grid offset by
       25 um, so neighbouring bumps were 35 um apart, which a 50 um bump
       pitch does not allow. IR would be signed off with about twice the
       real bumps.
     - One 50 um bump grid with VDD and VSS on alternating sites. The grid
       is sized, and both IR workloads are judged, with those sources.
     - The sign-off ``ir`` check on the final design, fed at the bump sites
       that the power grid stage writes, for ``+test=workload``, and the
       same check of the shift configuration (``treehopper_sq-shift``) for
       ``+test=shift`` in shift mode.
   * - C4
     - medium
     - A minimum core reset of 63 cycles covered only the in-reset flag's
       trip to the register port. The port's request fell after the core
       had left reset, so the core restarted a write that the port had
       reported as failed.
     - The minimum ``rst_n`` covers the whole round trip, four ``rp_clk``
       periods and four ``clk`` cycles, which is 89 cycles.
     - ``+test=reset`` (a ``CLEAR_PERIOD`` write or read pending when a
       minimum ``rst_n``, a minimum ``rp_rst_n`` or both start, in each
       ``rp_clk`` cycle of the access at one or two ``clk`` phases, after
       minimum power-up resets; the register must then read its reset
       value, or the value written after ``rp_rst_n``). ``make sim-four-state``
       runs it from three random two-state starts. ``+test=reset``
       also holds a write request on the pins through every second
       ``rp_rst_n`` (every one with ``+rp_request_in_reset``). That failed
       on the port's request register, which had no reset and started an
       access on the first edge after the reset, and passes since that
       register is cleared by ``rp_rst_n``.
       Phases of ``rp_clk`` inside one ``clk`` cycle are not run, since
       only the order of edges counts in a simulation without delays.
   * - C5
     - high
     - Found by the pipeline model. The age rule took two positions with
       equal indexes and different wraps as not older. Those are the head of
       a full queue and the next position, so a load behind a full SQ missed
       the oldest store, and a flush to the tail of a full queue squashed its
       head.
     - Equal indexes with different wraps count as older, in the interface
       and in every age compare of the RTL.
     - Model run ``pipe_full_age``, whose core renames past ``rn_ready``,
       since under the rule no load is renamed behind a full SQ.
       ``+test=full`` (two groups in
       consecutive cycles fill the SQ to its last entry, and a full SQ
       drains 6 to 14 cycles after its last group).
   * - C6
     - medium
     - The block placed off its offset to the chip's bump grid. At the worst
       offset only three columns and two rows of whole pads lie on the die,
       three for each rail, and the workload's static drop misses the 2.4%
       limit.
     - The block is placed at a fixed offset to the chip's 50 um bump grid,
       where four columns and three rows of whole pads lie on the die. The
       integration notes give the offset as a placement rule, and the LEF
       abstract gives the supply pins under the pads.
     - The sign-off ``ir`` check of ``treehopper_sq`` and
       ``treehopper_sq-shift`` at the offset, and the power and IR run of
       ``treehopper_sq-offset`` at the worst offset, whose figure shows
       the cost (``make signoff``).
   * - H1
     - medium
     - Release 1.0 placed 87,417 standard cells without taps against the
       specification's 80,000, and 7,002 of them were hold buffers. Only
       1,806 of these were needed by a mode at either corner.
     - The clock stage drops the port delays of its first SDC reading
       before it reads the SDC on the built tree, hold repair stops at the
       ends that miss its margin and takes the kit's hold cells, and an
       input that misses hold gets a hold cell as its port buffer. The
       sign-off configuration holds placed cells to 82,000.
     - ``make hold-cells`` (hold cells by class, stage and the check that
       needs them) and ``make cell-classes`` on the final design, and the
       sign-off ``goals`` check (``make signoff``).
   * - H2
     - medium
     - Routing and the ECO repaired hold to 10 ps over the 10 ps hold
       uncertainty. At global route 198 ends that already met hold took
       1,425 buffers, and the ECO took 1,502 to move hold from +9.6 to
       +11.6 ps.
     - Each stage repairs only the ends under its own margin: 2 ps at the
       clock stage and at global route, and 3 ps in the ECO on extracted
       wires, from the change in hold measured between each stage's timing
       and sign-off's.
     - The flow's stage logs and mode reports, and the sign-off ``slack``
       check in every mode at every corner (``make signoff``).
   * - H3
     - medium
     - An early read clock on the register files saves hold cells at their
       read inputs but takes setup from the read address, which has
       +38.8 ps at the slow corner, and moves the read-side hold of R9.
     - The read and write clock pins stay balanced with the registers, and
       the clock stage stops if a macro clock pin arrives outside the
       registers' range by more than the skew limit.
     - ``make cts`` (the macro balance check), and the sign-off ``slack``
       and ``clocks`` checks.
   * - H4
     - medium
     - ``scan_en`` switches between shift and capture, but every sign-off
       mode held it constant, so no mode timed its paths to the scan-enable
       pins and group-gate enables.
     - The capture mode leaves ``scan_en`` free with its test-mode budget,
       and the flow keeps repairing hold on these paths.
     - The sign-off ``slack`` check in capture mode (``make signoff``).
   * - H5
     - medium
     - Hold cells and slower port buffers take setup slack from the paths
       that they pad, and setup at the slow corner could fall below the
       +26.5 ps of release 1.0 unseen.
     - A port buffer becomes a hold cell only where its setup slack at the
       slow corner exceeds 100 ps, and the sign-off configuration holds
       setup in function mode at the slow corner to +20 ps.
     - The sign-off ``goals`` check (``make signoff``).
   * - V1
     - low
     - Sign-off runs at most twelve bench runs, and gate simulation and the
       mutants repeat them many times, so a new run for each new check would
       pass the limit and the time of the bench.
     - New checks are sections of the existing functional runs. None goes
       into ``+test=shift``, whose tail is the shift power window, and the
       twelve runs together stay under 40 s.
     - The sign-off ``design`` and ``bench`` checks (twelve runs) and
       ``make sim-verilator`` (the time of each run).
   * - V2
     - medium
     - Two control mutants survived release 1.1: LQ entry 36 kept live when
       it is the head and one load retires (``sq_load_array.sv:144``), and
       the prediction lane of an invalid rename slot 1 written
       (``sq_store_array.sv:165``). The bench drove zeros on every field of
       a lane whose valid was low, so the rule that such a field is ignored
       was never run.
     - The interface gives the rule, and every run but ``+test=workload``
       and ``+test=shift`` drives random values on each field whose valid
       is low. The two power runs keep zeros there, because the workload
       gives the activity for power and shift's tail is the shift power
       window. Neither mutant can reach an output under the interface's
       rules, for the reasons under Surviving mutants.
     - ``+test=full`` (bursts of one to four loads retired in one cycle with
       the LQ full, and reuse of the freed entries), ``+test=ssit`` (a store
       alone in its group with random fields on slot 1, and a predicted
       slot-1 store killed by a flush), and the sign-off ``mutants`` check.
   * - V3
     - medium
     - ``rp_clk`` at 20.000 ns drifts 8 ps a cycle against 21 ``clk``
       periods and each run starts at a random offset, so the reset
       transfer cases fell at phases that were neither set nor reported.
     - Before each reset transfer case the bench stretches one low
       half-period of ``rp_clk``, so that the ``rp_clk`` edge that first
       samples the case's reset comes 0, 0.238, 0.476 or 0.714 ns after a
       rising ``clk`` edge. The four points take turns over the 52 cases,
       and each case prints the phase that it measured. The run keeps its
       number of cases, its length and its cycle limit.
     - ``+test=reset``, also in four states (``make sim-four-state``).
   * - V4
     - low
     - A new test that fails on the RTL of a signed-off release would leave
       the main bench failing on the database that ``make`` rebuilds.
     - Such a test goes into a patch in ``eco/`` with its RTL fix, the main
       bench keeps only runs that pass on the released RTL, and the fix is
       an ECO on the routed database with its own sign-off configuration.
       No section added for release 1.2 failed on the RTL of release 1.1,
       so ``eco/`` holds no patch.
     - ``make sim-verilator`` and the sign-off ``bench`` and ``gatesim``
       checks on the RTL and netlists of release 1.1.
   * - V5
     - medium
     - The interface said that every output can take any value while
       ``test_mode`` is 1, and also that in capture every output behaves
       as in operation. Capture was not run at the ports.
     - Outputs can take any value in shift, and from a change of
       ``test_mode`` until both resets have been applied on ``test_clk``.
       After that every output, ``rp_`` included, behaves in capture as in
       operation on ``test_clk``, and the reset lengths count ``test_clk``
       cycles.
     - The capture section of ``+test=regport``: ``clk`` and ``rp_clk``
       held low, ``test_mode`` raised while ``test_clk`` is low, both resets
       on ``test_clk``, traffic and register accesses with every output
       checked, and both resets again after ``test_mode`` falls. Sign-off's
       gate simulation repeats it on both netlists.
   * - V6
     - medium
     - The third window of ``+test=workload_forward`` drains 778 stores in
       800 cycles at depth 32, where the specification's range starts.
     - The cause is capacity, not a defect: a store holds its entry from
       rename to four cycles after its drain, and the slowest stores of the
       window need 36 entries (see the specification, Queue depth). The
       block stays at depth 44. Release 1.3 cut the overhead of the rename
       rule and the drain (rows N1 to N4), and depth 32 now holds the rate.
     - ``make depth-capacity`` (drains and mean free SQ entries of every
       window of both workloads at depths 32, 36, 44, 64 and 72).
   * - V7
     - low
     - The scan-chain description took each tree's shift edge from the
       flow's record of the chains, so a decode wired to the wrong group
       gate would have given a description that disagrees with the netlist.
     - ``make scan-decode`` traces the enable of each group clock gate in
       the final netlist to the phase counter and the clock of every scan
       flop to its gate, and compares both with the description.
     - ``make scan-decode`` and ``make scan-decode-cases`` (enables of two
       gates exchanged, a test enable tied high, an enable fed from
       ``rst_n``), both in ``make signoff``.
   * - N1
     - medium
     - A rule that counts the group in the input flop but leaves out the
       frees that take effect at the end of the cycle sees an SQ entry freed
       in cycle t only in t+1. Derived as in the specification (Queue depth),
       that leaves a mean reserve of 4.5 entries, or 5.5 where a group that
       waits while ``rn_ready`` is 0 is counted as well, against 3.5, and at
       one drain a cycle each entry of reserve costs a cycle of store
       lifetime.
     - The frees of cycle t (an SQ entry whose handshake was in t-4, the LQ
       entries of loads retired from the input flop) and only a group that
       transfers are counted, so ``rn_ready`` is 1 in t+1 exactly when both
       queues have four entries left after cycle t.
     - The reference model's exact ``rn_ready`` check in every run. Model
       runs ``pipe_ready_frees`` (fails, ``rn_ready`` differs from the
       interface) and ``pipe_margin_frees`` (passes: the omission costs
       throughput only). ``make ready-threshold-cases`` (a threshold one
       entry early and one late both fail ``+test=full``).
       ``make depth-capacity`` measures the mean free SQ count.
   * - N2
     - high
     - Comparisons kept in flops from the tail register miss the group in
       the input flop. With eight entries free, groups of four stores in
       three consecutive cycles put twelve stores into eight entries at
       depth 32.
     - The comparisons for 4 to 8 entries are made in cycle t from the
       registered head and tail, the count in the input flop and the frees
       of the cycle. Only the count of the group at the pins and the
       five-way select sit behind the pins.
     - Model run ``pipe_ready_input`` (fails, allocation over a live SQ
       entry). The directed section of ``+test=full`` with four-store
       groups in three consecutive cycles from the threshold, with frees
       due in the same cycles, and its LQ counterpart.
   * - N3
     - medium
     - Under the new rule, an SQ entry drained in cycle c can go to a group
       at the pins in c + 5, on the edge that ends its search (c + 6). A
       load that compared it in c + 6 reads the macro after the new store
       has the entry. The RTL's allocation and forward checks stopped
       ``+test=full``, ``+test=regport``, ``+test=reset`` and
       ``+test=random`` there.
     - The old data stays in the macro until the new store's data, which
       comes no earlier than the new store's rename response, and the
       compare and priority stages use flops of the compare cycle. The two
       RTL checks admit the search that ends on the allocation edge and an
       entry whose new store has no address yet.
     - Every bench run with the RTL's assertions, and the reference model's
       load results in those runs.
   * - N4
     - medium
     - A store retired in cycle c was offered in c + 5 at the earliest, two
       cycles of store lifetime more than the drain's reads and its buffer
       need.
     - The first reads start from the commit input flops, and an empty
       buffer slot passes the macro data straight to the output register,
       so the earliest offer is c + 3. ``dc_ready`` still drives only the
       output register's enable.
     - ``+test=drain`` (offer in c + 3), and the reference model's bound on
       an early offer in every run.
   * - N5
     - medium
     - Under the new rule rename sends a group in about every other cycle.
       The input registers took every field in every cycle, so the zeros
       that the workload's core drives on idle fields toggled the rename,
       search and store pins two to three times as often as in release
       1.2, and the workload's power rose over its goal.
     - The fields of each rename slot and of each load, store-address and
       store-data pipe are registered behind a clock gate on that slot's or
       pipe's valid, so an idle value never enters the block.
     - Sign-off's power check on the workload. ``make idle-field-case``
       (its copy also opens the rename slot's gate in every cycle).
   * - N6
     - medium
     - The SSIT's clear sweep holds row 0 while ``rst_n`` is low, and its
       write enable took all sixteen banks in every reset cycle. The
       workload's power run starts with 100 cycles of reset, and sign-off's
       activity showed each bank's write clock on 227 cycles of the run,
       against 128 for the sweep, so the power of release 1.3's first
       candidate stayed over its goal.
     - The sweep's write enable is ANDed with ``rst_n``. Row 0 is still
       written in the first cycle out of reset, and the sweep, the merges
       and the lookups keep their cycles. An RTL assertion in the SSIT
       checks that no bank is written during reset but by a merge write
       issued before it.
     - Sign-off's power check on the workload; the bench's twelve runs,
       whose reference model follows the sweep after each reset and checks
       the predictions that it knows the sets of. The assertion stopped
       ``+test=workload`` on a bench built from a copy with the old enable
       (a run made once, not kept as a case). Its first form, no write in a
       reset cycle after the first, failed the reset run from two of the
       three random power-up states of ``make sim-four-state``, where a
       random merge write was still pending at the first edge.
   * - N7
     - low
     - Every RTL assertion was disabled by ``rst_n`` alone. In shift each
       group takes its next functional value on its own edges, and capture
       after shift starts from scan-loaded state, so the assertions were
       judged on states that operation never reaches. After traffic with a
       violation due, shift stopped the RTL simulation at the store array's
       first pointer check.
     - A flag at the top is set while ``scan_en`` is 1 and cleared on a
       clock edge in reset, and each unit that holds assertions takes it on
       a port, where every disable condition reads it. Only assertions read
       the flag, and synthesis removes it. The SSIT's reset assertion holds from any
       state and keeps ``rst_n`` alone.
     - ``+test=shift``: after its power shift, traffic with a violation in
       flight, 160 shift edges with the assertions on, both resets and a
       checked run. It failed on the RTL before the flag, in Verilator and
       in the four-state simulator.
   * - N8
     - low
     - CI judged the slack of the ECO's database but proved the routed
       netlist equal to the RTL. The ECO resizes, buffers and repairs, so a
       change of function made there passed CI.
     - ``make ci`` runs the equivalence check and its failing case on the
       ECO's netlist, the last netlist of its flow.
     - The check's output-buffer case on the ECO's netlist, found different
       at ``rn_ready``.

Surviving mutants
-----------------

The mutant at ``sq_load_array.sv:146`` (line 145 in release 1.3, 144 before it) keeps LQ entry 36 live when it is
the head and exactly one load retires. The head still advances, so the
stale entry holds a position older than the head, with its old wrap bit,
address and executed bit. The store check selects an entry only when it is
not older than the store's next-load position, and that position always
lies between the LQ head and the tail when the address is checked, because
a store's address may not be sent after it retires and every younger load
retires at least six cycles after it. Until the tail comes back to entry 36,
every position from the head to the tail is younger than the stale entry,
so no store check selects it. The flush compare is safe for the same
reason, since the restored LQ tail lies between the head and the tail. A
search writes into the entry only after its own load has allocated it
again, and that allocation sets the entry live, clears its executed bit and
writes a new wrap bit, as it would for a freed entry. ``fl_viol_valid``,
``fl_viol_rob``, the merges and ``rn_ready`` therefore cannot differ.

The mutant at ``sq_store_array.sv:187`` (line 186 in release 1.3, 165 before it) writes the SQ prediction lane of
rename slot 1 whenever stage 3 holds a store bit in slot 1 with its
prediction valid low. This happens in three cases:

- Slot 1 is invalid in a valid group. Its SSIT lookup was not read, so the
  lane is written with zeros. The valid slots are a prefix of the group, so
  the entry is the one at the tail after the group, and the ``rn_ready``
  rule leaves at least three SQ entries free after a group that has at most
  one store. The entry is free.
- Slot 1 is killed by a flush in stage 2 or 3. It writes its own lookup
  into its own squashed entry.
- The cycle is idle. Stage 3 and the lookup register hold the last group,
  so the entry of that group's slot 1 is written again with the same value.

In every case the entry written is free or already holds that value. Once
it is allocated again, its own store overwrites the prediction in stage 3,
two cycles after the allocation. The prediction is read only at that
store's address check or at its drain, and both need its address at
``sa_``, which may not come before the rename response. ``fl_viol_*``, the
merges, ``dc_*`` and ``rn_resp_dep*`` therefore cannot differ.

Both reasons were worked from the RTL and were not proved by a tool.
The directed sections drive the cases that they name, and neither mutant
makes a run fail.

Sign-off's mutants run of release 1.3 left a third control mutant,
``sq_lfst.sv:177``, which inverts ``slot_last_update[1]`` where rename slot 1
selects the update of LFST entry 31. No run looked up set 31 in slot 1
while the reference model knew every set number, and the one output that
changed, a store's ``rn_resp_dep`` in ``+test=violation``, fell where the
model accepts any prediction. A section of ``+test=ssit`` trains every set
from the fourth to the fortieth and puts each set's load and store in slots
1 to 3. It fails on the mutant in a bench built from sign-off's mutated
netlist, and all twelve runs pass on the RTL. Sign-off's mutants check of
commit 72df442 (in the CI dry run of that commit) drew the same mutant and
caught it in ``+test=ssit``, which leaves the two survivors above.
