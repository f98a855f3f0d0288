Design review
=============

The plan was reviewed against the requirements before design work, by
reviewers who had no part in it. They worked concrete cases through the plan
and reported only faults that they could show with a failing case. A second
set of cases was raised later against the same plan. Every fault below is
fixed in the specification as it stands, and each row names the test or run
that covers it. Bench runs are named by their plusargs (for example
``+test=full``), and each is one of the runs of the testbench in ``tb/``.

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
     - ``rn_ready`` is a register, high only with room for eight entries in
       both queues. ``dc_ready`` drives the load enable of the drain output
       register. Rename sends no group in a flush cycle or the cycle after.
     - ``+test=full`` (exactly four and eight free entries with the drain
       held), also at depths 32 and 72 by ``make sim-depths``;
       ``+test=drain`` (back-to-back drains to one word with random
       single-cycle drops of ``dc_ready``)
   * - R2
     - high
     - A store in rename stage 1 when a flush restores the SQ tail to its
       own position still updated the LFST two cycles later. The next load
       of that set waited on a position that a younger store reused, which
       can deadlock the core.
     - A flush kills every rename stage at or beyond a restored tail, with
       its LFST update and prediction. An LFST entry that is not older
       than the reader's SQ position predicts nothing.
     - Pipeline model with the flush against each rename stage;
       ``+test=flush`` with a watchdog and a check that every prediction
       names a live older store; an assertion in the RTL that every valid
       LFST entry is live
   * - R3
     - high
     - Alternating VDD and VSS on one grid left about six bumps a rail, each
       carrying several times the current of the kit's reference case, for
       an estimated drop of 5 to 13% against 3%.
     - Superseded by C3 below. The upper grid (M7 to M9) is sized from an
       IR run on the first placement, and functional clock gates cut the
       logic's power.
     - Sign-off power and IR on the placed and on the final design, with
       the bump sites as sources, for the workload and for shift
   * - R4
     - high
     - A short core reset between the register port seeing ack and taking
       the held word cleared ack and the counters, so the port sampled a
       changing word or completed a read during reset.
     - The core's in-reset flag reaches the register port through a
       synchronizer and ends a pending access with an error. The read word
       is held without reset, and the port takes it on the edge where its
       synchronizer first shows ack. See C4 for the minimum length.
     - ``+test=reset`` (a minimum-length ``rst_n`` started in every clk
       cycle of the 40 ns after ``rp_ack`` rises on a read)
   * - R5
     - high
     - A store left the search on the edge after its drain handshake, so a
       younger load to the same word, whose cache read came before the
       write landed, got stale data with no violation after it.
     - A drained store stays searchable through cycle c + w + 2, with the
       cache's write-to-read latency w = 2 stated in the interface.
     - ``+test=drain`` (a cache model with w = 2, loads to the word 0 to 4
       cycles around the handshake); pipeline model
   * - R6
     - medium
     - A drain reading one entry a cycle at the lowest priority fell to
       0.875 stores a cycle when loads forwarded at random parity, and
       stopped when three loads kept forwarding from one even store.
     - The drain reads up to one even and one odd entry a cycle from idle
       ports into a four-entry buffer, and takes load pipe 2's port when
       the buffer holds fewer than two, replaying that load.
     - ``+test=workload_forward`` (every load forwards, at random parity
       and then from even entries only, with drains equal to the window)
   * - R7
     - medium
     - The LQ kept only a load's SSIT index, so a merge could not find the
       load's set, and two stores that both fed one load made the merges
       alternate and every iteration flush.
     - LQ and SQ entries keep the predicted entry read at rename, and the
       merge applies the store-set rules to both sets.
     - ``+test=violation`` (one load that depends on two store PCs, where
       violations stop after the first two)
   * - R8
     - medium
     - Groups of 25 +/- 2% of scan flops, with the register-port flops on
       the phase-3 edge, allowed 27.1% on one edge. Chains inside unequal
       groups differed by 17%, against 2%.
     - Each shift edge, the register-port flops counted in phase 3, clocks
       at most 26% of scan flops. Chains are balanced by crossings from a
       later-shifting group to an earlier one through a lockup latch.
     - Shift-edge share and chain-length scripts on the stitched netlist,
       in CI
   * - R9
     - medium
     - Macros clocked ahead of the group gates gave about 200 ps of lead,
       so hold into the load data flops and the drain buffer failed.
     - The macros' clock pins are balanced sinks of the subtree of their
       region, and hold at their inputs is met by repair.
     - Hold in every mode at the fast and slow corners after the first
       clock tree, on paths from and into the macros
   * - R10
     - medium
     - Channels between the eight SSIT macro pairs are at most 9.5 um, and
       rows under 14 um beside a macro get no taps from the stock command,
       so cells there broke the 30 um tap rule.
     - Every row in a channel gets taps by script, and a channel too narrow
       for them is a placement blockage.
     - The placement check of sign-off on the first placed design, and the
       tap count per channel row printed by the floorplan script
   * - R11
     - medium
     - The cell estimate left out the address write multiplexers, LFST read
       ports, priority encoders and fan-out buffers, so placement would land
       near 90,000 cells at depth 64.
     - Trial synthesis at depth 64 counts cells by unit, and the depth is
       set to come nearest 80,000 placed cells.
     - Trial synthesis (``make synth``), recorded in the run records
   * - C1
     - high
     - The core could retire a store and a younger load that had read stale
       data before the store's violation flush reached it, because no
       earliest commit time was stated. The flush then named a retired
       load.
     - A store, and every younger operation, is retired in cycle 6 or later
       after the store's last address at ``sa_`` in cycle 0. The flush is
       at the pins in cycle 5.
     - Pipeline model with commit (the rule removed gives a
       counterexample); the testbench's core model keeps to the rule and
       asserts it
   * - C2
     - high
     - After a flush, a late address of a squashed store could write an SQ
       entry that a new store had just taken, so a younger load forwarded
       the new store's data from the old address.
     - Squashed requests may arrive only in the cycle of the flush and the
       next one. Writes to entries that are not live are ignored, and the
       first reallocation is at the end of cycle 3.
     - ``+test=flush`` (late squashed ``ld_``, ``sa_`` and ``sd_`` requests
       in both cycles); pipeline model
   * - C3
     - high
     - The fix for R3 put VDD and VSS each on a full 50 um grid offset by
       25 um, so neighbouring bumps were 35 um apart, which a 50 um bump
       pitch does not allow. IR would be signed off with about twice the
       real bumps.
     - One 50 um bump grid with VDD and VSS on alternating sites. The grid
       is sized and both IR workloads are run with those sources.
     - Sign-off IR with the bump sites written by the floorplan, for the
       workload and for shift
   * - C4
     - medium
     - A minimum core reset of 63 cycles covered only the in-reset flag's
       trip to the register port. The port's request fell after the core
       had left reset, so the core restarted a write that the port had
       reported as failed.
     - The minimum ``rst_n`` covers the whole round trip, four ``rp_clk``
       periods and four ``clk`` cycles, which is 89 cycles.
     - ``+test=reset`` (a register write pending when a minimum-length
       ``rst_n`` starts, at many phases of ``rp_clk``)
   * - C5
     - high
     - Found by the pipeline model. The age rule took two positions with
       equal indexes and different wraps as not older. Those are the head of
       a full queue and the next position, so a load behind a full SQ missed
       the oldest store, and a flush to the tail of a full queue squashed its
       head.
     - Equal indexes with different wraps count as older, in the interface
       and in every age compare of the RTL.
     - Pipeline model (full queues); ``+test=full``, which failed before the
       fix and passes after it
