Protocol models
===============

The ordering and replay protocol of Treehopper-SQ is checked by two Murphi
models in ``model/``, written before the search and violation RTL. The
message model (``sq_message.m``) follows the requests and responses between
the core, the block and the data cache without timing. The pipeline model
(``sq_pipeline.m``) follows the load search, store-address, store-data,
rename, commit, flush and drain pipes cycle by cycle, with the SQ, LQ, LFST
and data macro, at the stage timing of the interface specification. Both are
checked with Rumur.

Running the models
------------------

``make model`` runs ``model/run.sh``. It is not part of CI. For each run the
script writes the model with its constants set, generates the C verifier
with Rumur, compiles it with ``-O2 -mcx16`` and runs it on 4 threads with a
limit of 300 s. A run that should pass must report no error and finish in
time. A run with a protection removed must fail with the expected message.
Anything else fails the script. Products, logs with the counterexample
traces, and ``summary.txt`` are written to ``build/model/``.

To repeat one run, give its name as a regular expression::

   MODEL_ONLY='^pipe_stage2_kill$' model/run.sh

The whole set takes about 27 minutes, of which the model runs take 1,142 s
and the rest is generating and compiling the verifiers (see Results). Rumur
is the Debian package ``rumur`` (version v2025.02.02).

Message model
-------------

The core renames a program of three memory operations in order, choosing each
one's kind, byte mask and data as it renames it. It sends store addresses,
store data and load searches in any order, retires in order and flushes at
any operation that has not retired. A violation report makes the core flush
at the reported load. The block keeps one entry per operation, searches and
forwards per byte, reports the oldest younger executed load on a store
address, and drains committed stores in order to the cache, which applies
them in order.

Every handler checks that the message is one its receiver expects. A
response or violation for an operation that the core has squashed is
accepted only when it was in flight before the block took the flush. A
request of a squashed operation may reach the block only while its entry is
still the squashed one. The checks are:

.. list-table::
   :header-rows: 1

   * - Check
     - Meaning
   * - data
     - a retired load's bytes equal a sequential execution of the program
   * - order
     - stores reach the cache in program order, and the cache equals the
       sequential memory at the end
   * - ownership
     - no request is written into an entry of another operation
   * - expected messages
     - no response, result or violation reaches a state that does not expect
       it, in particular no violation for a retired load
   * - progress
     - from every state the program can still complete (Rumur liveness)
   * - deadlock
     - every state other than the completed one has a successor

Size: three operations, one word address, two bytes, one data bit per store
(both bytes carry it). Three operations is the smallest program in which a
load meets two stores.

Pipeline model
--------------

Each step of the model is one cycle. The core chooses the inputs of the
cycle, then every register is loaded from the state of the cycle, as the
hardware does. The stage timing follows the interface specification.

.. list-table::
   :header-rows: 1

   * - Request at the pins in cycle 0
     - Modelled action
   * - rename group
     - positions taken and entry allocated at the end of cycle 1, LFST read
       in cycle 3 and written at the end of it, response at the pins in
       cycle 5
   * - load search
     - cache read in cycle 0, LQ entry marked executed at the end of cycle 1,
       SQ compare in cycle 2, macro read address at the end of cycle 4,
       result at the pins in cycle 6
   * - store address
     - SQ address written at the end of cycle 1, LQ compare in cycle 2,
       violation at the pins in cycle 5
   * - store data
     - data valid and macro write at the end of cycle 1
   * - commit
     - store committed or LQ entry freed at the end of cycle 1
   * - flush
     - entries squashed by position, rename stages killed, LFST entries
       cleared and violations of squashed loads dropped, all at the end of
       cycle 1
   * - drain handshake in cycle c
     - LFST entry cleared at the end of c, cache write seen by loads at the
       pins from c + 2, SQ entry searched through c + 4 and free after it
   * - ``rn_ready`` computed in cycle 0
     - in the register in cycle 1, from the state of cycle 0, the group in
       the input flop, the frees at the end of cycle 0 and the group at the
       pins

The model holds an SQ of two entries, an LQ of one (two in the search cut),
one load pipe, one store-address pipe, one store-data pipe, rename groups of
one operation, commit of up to two operations a cycle, one LFST set, one
word address, one byte and one data bit. Each store's data bit is chosen when it is sent. The
SSIT lookup is a free choice of "in the set" or "no prediction" for each
operation.

Rename ready
~~~~~~~~~~~~

The core sends a group only in a cycle where ``rn_ready`` is 1, and
``rn_ready`` is a register of the block. The interface asks for four entries
in each queue after cycle t, one group of four operations. A group in the
model is one operation, so the rule scales to one entry: ``rn_ready`` is 1 in
cycle t+1 exactly when both queues have at least one entry that is not taken
after cycle t. The block computes it as the RTL does. From the state of cycle
t it counts the free entries, takes off the group in the rename input flop
(unless a flush in that flop restores the tails, which frees the squashed
entries), and adds the SQ entry that its drain frees and the LQ entries that
commit frees at the end of cycle t. It then compares that count with one
entry plus the count of the group that transfers at the pins. The eight-entry
rule of release 1.2 (room for two groups, the group at the pins not counted)
scales to two entries in the same way.

Because the rule asks for room in both queues, an LQ of one entry lets no
store be renamed behind a live load, and the search cut then reaches no
flush of an operation in rename. The search cut therefore has an LQ of two.

Three constants each change one part of the rule: ``READY_FREE`` (the
entries asked for), ``READY_FREES`` (the frees of the cycle) and
``READY_INPUT`` (the group in the input flop, which is missed when the
comparisons are kept in flops from the tail register). ``CHECK_READY`` turns
off the rename ready check below. ``RENAME_PAST_READY`` lets the core send
whenever the operation's own queue will have an entry free. That admits
every sequence that ``rn_ready`` admits and more, and only ``pipe_full_age``
and two margin runs use it.

Besides the data, ownership and expected-message checks of the message
model, the pipeline model checks:

.. list-table::
   :header-rows: 1

   * - Check
     - Meaning
   * - search outcome
     - each search result (none, forward from which store, or replay)
       equals the outcome table of the interface specification, computed
       from the cycles in which the addresses, data and handshakes were at
       the pins
   * - forwarded data
     - the macro word read for a forward is the found store's data, and the
       drain never reads a word before its write
   * - LFST
     - every valid LFST entry names a live store of the same allocation that
       has not been handed to the cache, and every delivered prediction names
       such a store
   * - allocation
     - the block allocates at the positions the core expects, never over a
       live entry, and a flush kills only rename operations that the core
       squashed
   * - late messages
     - no rename response or violation of a squashed operation is at the
       pins from cycle f + 2 after a flush at cycle f
   * - rename ready
     - in every cycle ``rn_ready`` equals the interface's rule, counted from
       the entries that are live after the clock edge and the group at the
       pins

The full model does not finish in five minutes, so it is checked in three
cuts. Cover properties confirm that each cut reaches forwards, replays,
violations, forwards from drained stores, predictions, late requests, flushes
against operations in rename, and drains.

.. list-table::
   :header-rows: 1

   * - Cut
     - Contents
     - Leaves out
   * - search
     - loads and stores, an LQ of two, violation flushes
     - predictions, flushes other than violations
   * - rename
     - stores only, predictions, flushes at any operation
     - loads
   * - progress
     - stores only, flushes at any operation, Rumur liveness
     - loads, predictions

Results
-------

The figures below are from one run of ``make model`` at commit 520bb21 on
this machine, 4 threads a run, while other jobs shared it (load average up
to 26 on 15 cores). Every run gave its expected result. The cuts are those
of ``run.sh``: the small message cut has ``BRANCH_FLUSH`` and
``CHECK_PROGRESS`` false, and the pipeline cut "search past rn_ready" is the
search cut of release 1.2 (an LQ of one, ``RENAME_PAST_READY`` true and
``CHECK_READY`` false).

.. list-table::
   :header-rows: 1

   * - Run
     - Model and cut
     - Setting
     - Expected
     - Result
     - States
     - Time (s)
   * - ``msg_violation``
     - message
     - ``BRANCH_FLUSH=false``
     - pass
     - pass
     - 1,070,807
     - 60
   * - ``msg_branch``
     - message
     - ``CHECK_PROGRESS=false``
     - pass
     - pass
     - 17,848,680
     - 188
   * - ``msg_branch_two``
     - message
     - ``OPS=2``
     - pass
     - pass
     - 65,120
     - 2
   * - ``msg_no_violation``
     - message, small
     - ``CHECK_VIOLATION=false``
     - fail
     - fail
     - 7,809
     - 0
   * - ``msg_no_two_store``
     - message, small
     - ``REPLAY_TWO_STORES=false``
     - fail
     - fail
     - 417,365
     - 3
   * - ``msg_no_data_wait``
     - message, small
     - ``REPLAY_NO_DATA=false``
     - fail
     - fail
     - 28,563
     - 0
   * - ``msg_early_retire``
     - message, small
     - ``RETIRE_AFTER_CHECK=false``
     - fail
     - fail
     - 36,312
     - 1
   * - ``msg_early_free``
     - message, small
     - ``SEARCH_TILL_CACHED=false``
     - fail
     - fail
     - 234,437
     - 2
   * - ``msg_no_lq_squash``
     - message, small
     - ``SQUASH_LOADS=false``
     - fail
     - fail
     - 13,214
     - 0
   * - ``msg_early_reuse``
     - message, small
     - ``QUIET_BEFORE_REUSE=false``
     - fail
     - fail
     - 182,359
     - 1
   * - ``pipe_search``
     - pipeline, search
     - none
     - pass
     - pass
     - 9,918,597
     - 257
   * - ``pipe_rename``
     - pipeline, rename
     - none
     - pass
     - pass
     - 582,554
     - 24
   * - ``pipe_progress``
     - pipeline, progress
     - none
     - pass
     - pass
     - 187,042
     - 31
   * - ``pipe_write_lead``
     - pipeline, search
     - ``WRITE_LEAD=0`` ``CHECK_OUTCOME=false``
     - fail
     - fail
     - 92,823
     - 2
   * - ``pipe_macro_lag``
     - pipeline, search
     - ``MACRO_LAG=2``
     - fail
     - fail
     - 31,652
     - 1
   * - ``pipe_stage2_kill``
     - pipeline, rename
     - ``UNKILLED_STAGE=2`` ``CHECK_RESPONSES=false``
     - fail
     - fail
     - 593
     - 0
   * - ``pipe_stage3_kill``
     - pipeline, rename
     - ``UNKILLED_STAGE=3``
     - fail
     - fail
     - 1,071
     - 0
   * - ``pipe_stage4_kill``
     - pipeline, rename
     - ``UNKILLED_STAGE=4``
     - fail
     - fail
     - 289
     - 0
   * - ``pipe_early_free``
     - pipeline, search
     - ``SEARCH_WINDOW=0`` ``CHECK_OUTCOME=false``
     - fail
     - fail
     - 307,538
     - 7
   * - ``pipe_short_window``
     - pipeline, search
     - ``SEARCH_WINDOW=3``
     - fail
     - fail
     - 11,108
     - 0
   * - ``pipe_early_commit``
     - pipeline, search
     - ``COMMIT_MIN=5``
     - fail
     - fail
     - 77,872
     - 2
   * - ``pipe_late_request``
     - pipeline, search
     - ``LATE_LAST=3``
     - fail
     - fail
     - 197,171
     - 4
   * - ``pipe_early_rename``
     - pipeline, rename
     - ``RENAME_BLACKOUT=0``
     - fail
     - fail
     - 110
     - 1
   * - ``pipe_full_age``
     - pipeline, search past rn_ready
     - ``FULL_QUEUE_AGE=false``
     - fail
     - fail
     - 44,162
     - 1
   * - ``pipe_ready_frees``
     - pipeline, rename
     - ``READY_FREES=false``
     - fail
     - fail
     - 47,782
     - 1
   * - ``pipe_ready_input``
     - pipeline, rename
     - ``READY_INPUT=false`` ``CHECK_READY=false``
     - fail
     - fail
     - 166
     - 0
   * - ``pipe_ready_early``
     - pipeline, rename
     - ``READY_FREE=0`` ``CHECK_READY=false``
     - fail
     - fail
     - 122
     - 0
   * - ``pipe_ready_late``
     - pipeline, rename
     - ``READY_FREE=2``
     - fail
     - fail
     - 2
     - 0
   * - ``pipe_margin_macro``
     - pipeline, search past rn_ready
     - ``MACRO_LAG=1``
     - pass
     - pass
     - 7,697,974
     - 221
   * - ``pipe_margin_late``
     - pipeline, search past rn_ready
     - ``LATE_LAST=2``
     - pass
     - pass
     - 7,752,028
     - 258
   * - ``pipe_margin_rename``
     - pipeline, rename
     - ``RENAME_BLACKOUT=1``
     - pass
     - pass
     - 846,698
     - 49
   * - ``pipe_margin_frees``
     - pipeline, rename
     - ``READY_FREES=false`` ``CHECK_READY=false``
     - pass
     - pass
     - 586,362
     - 26

Three pass runs take most of the 300 s limit: ``pipe_search`` (257 s),
``pipe_margin_late`` (258 s) and ``pipe_margin_macro`` (221 s). On a machine
with less spare capacity they can reach it, and the script then fails.

Counterexamples
---------------

Each protection is a constant at the top of its model. Setting it as in the
table makes the model fail, and ``run.sh`` checks that it does. The runs are
multi-threaded, so the trace found can differ from run to run. The cycle of
each request is given from the first rename. The traces of ``pipe_full_age``
and of the ``pipe_ready_*`` runs are from the runs above. The other pipeline
traces are from the runs of release 1.2, whose search cut had an LQ of one
and renamed past ``rn_ready``. Their runs above fail with the same messages,
on traces that can differ. Each row names the testbench case that the
counterexample should become.

.. list-table::
   :header-rows: 1

   * - Run and setting
     - Counterexample
     - Testbench case
   * - ``msg_no_violation``, ``CHECK_VIOLATION`` false
     - Store 1 writes byte 1. The load reads byte 1 from the cache before
       store 1's address arrives, and retires with the old byte.
     - violation on a load that read before an older store's address
   * - ``msg_no_two_store``, ``REPLAY_TWO_STORES`` false
     - Stores 0 and 1 write bytes 0 and 1. A load of both bytes takes byte 1
       from store 1 and byte 0 from the cache, while store 0 is not yet in the
       cache.
     - two stores supply one load, which must replay
   * - ``msg_no_data_wait``, ``REPLAY_NO_DATA`` false
     - The load finds a store without data and takes the byte from the cache.
     - load hits a store whose data has not arrived
   * - ``msg_early_retire``, ``RETIRE_AFTER_CHECK`` false
     - A store retires while its violation report is in flight, and the
       stale load after it retires too.
     - see ``pipe_early_commit``
   * - ``msg_early_free``, ``SEARCH_TILL_CACHED`` false
     - Both stores drain and leave the SQ before the cache writes them. The
       younger load then finds neither and reads the old cache word.
     - see ``pipe_early_free``
   * - ``msg_no_lq_squash``, ``SQUASH_LOADS`` false
     - After a violation flush at load 1, the late search of load 2 finds its
       entry still live.
     - flush squashes LQ entries, then late requests
   * - ``msg_early_reuse``, ``QUIET_BEFORE_REUSE`` false
     - After a violation flush, op 2 is renamed again and its entry
       allocated while the squashed store address of op 2 is still in
       flight. That address is written into the new store.
     - late requests after a flush (see ``pipe_late_request``)
   * - ``pipe_write_lead``, ``WRITE_LEAD`` 0 (and ``CHECK_OUTCOME`` false)
     - Invariant 1. A store (cycle 0) and a younger load (cycle 1) send
       address and search in cycle 7. With both writes moved into the compare
       stage, neither sees the other. The load retires in cycle 14 with the
       cache value instead of the store's.
     - load and store address of one word in the same cycle
   * - ``pipe_macro_lag``, ``MACRO_LAG`` 2
     - Invariant 2. Store data in cycle 11 and retirement in cycle 12. The
       drain reads the word at the end of cycle 14, on the edge of the
       delayed macro write.
     - store retired in the cycle after its data, drained at once
   * - ``pipe_stage2_kill``, ``UNKILLED_STAGE`` 2 (and ``CHECK_RESPONSES``
       false)
     - Invariant 3 and finding R2 of the design review. Store A (cycle 0),
       store B in the set (cycle 1), flush at A in cycle 2. B is in stage 2
       when the flush acts in cycle 3 and is not killed. It writes its
       squashed position into the LFST at the end of cycle 4, and the next
       store allocated there would be named by it.
     - flush against a store in each rename stage, with the LFST checked
   * - ``pipe_stage3_kill``, ``UNKILLED_STAGE`` 3
     - Invariant 3. Flush in cycle 3 at the store of cycle 0. The store of
       cycle 1 is in stage 3 when the flush acts and its response reaches
       the pins in cycle 6.
     - as above
   * - ``pipe_stage4_kill``, ``UNKILLED_STAGE`` 4
     - Invariant 3. Flush in cycle 3 at the store of cycle 0, which is in
       stage 4 when the flush acts. Its response reaches the pins in cycle 5.
     - as above
   * - ``pipe_early_free``, ``SEARCH_WINDOW`` 0 (and ``CHECK_OUTCOME``
       false)
     - Invariant 4 and finding R5. Store A retires in cycle 14, a younger
       load searches in cycle 16 and the cache takes A in cycle 17. A leaves
       the SQ at once, the load's compare in cycle 18 misses it, and its
       cache read of cycle 16 is old.
     - drain handshake with loads of the same word 0 to 4 cycles before it
   * - ``pipe_short_window``, ``SEARCH_WINDOW`` 3
     - Handshake in cycle 15, load of the same word in cycle 17. The load
       gets cache data, which is correct, but the model's window promises a
       forward through c + 2.
     - as above
   * - ``pipe_early_commit``, ``COMMIT_MIN`` 5
     - Store B's address in cycle 16 finds the load that searched in cycle
       14. B and the load retire in cycle 21, the cycle in which the
       violation is at the pins.
     - store and younger load retired in cycle 6 after the store address,
       with a violation in cycle 5
   * - ``pipe_late_request``, ``LATE_LAST`` 3
     - Violation flush in cycle 13, a new load renamed in cycle 15 and
       allocated at the end of cycle 16. The squashed load's search in cycle
       16 marks the new entry executed at the end of cycle 17.
     - requests of squashed ops in cycles 0 and 1 after a flush, and the
       first group in cycle 2
   * - ``pipe_early_rename``, ``RENAME_BLACKOUT`` 0
     - A group sent in the cycle of the flush is killed by that flush,
       although it belongs to the new path.
     - as above
   * - ``pipe_full_age``, ``FULL_QUEUE_AGE`` false (and
       ``RENAME_PAST_READY``)
     - Stores in cycles 0 and 1 fill the SQ, and the load renamed in cycle 2
       past ``rn_ready`` has SQ position {1, 0}. Under the earlier age rule
       the store at {0, 0} is not older than it, and the search in cycle 8,
       with that store's address in the same cycle, misses it.
     - none, because ``rn_ready`` never lets a load see a full SQ
   * - ``pipe_ready_input``, ``READY_INPUT`` false (and ``CHECK_READY``
       false)
     - Store A in cycle 0 is flushed in cycle 2. Stores B, C and D follow in
       cycles 4, 5 and 6. In cycle 5 the block leaves out B, which is in the
       input flop, and sees one free entry after C, so ``rn_ready`` is 1 in
       cycle 6. D is allocated over B at the end of cycle 7. At full size
       this is three groups of four stores in consecutive cycles from eight
       free entries.
     - four-store groups in three consecutive cycles from the threshold
   * - ``pipe_ready_early``, ``READY_FREE`` 0 (and ``CHECK_READY`` false)
     - Stores in cycles 0, 1 and 2. ``rn_ready`` asks for no entry beyond
       the group at the pins and is 1 in cycle 2 with both entries taken.
       The third store is allocated over the first at the end of cycle 3.
     - fill to the threshold with the drain held, and one entry below it
   * - ``pipe_ready_frees``, ``READY_FREES`` false
     - Store A in cycle 0, its address in cycle 6, data in cycle 11,
       retirement in cycle 12 and drain handshake in cycle 15, so A is free
       at the end of cycle 19. Store B is at the pins in cycle 19. The block
       still counts A in cycle 19, and ``rn_ready`` is 0 in cycle 20 where
       the interface has one free SQ entry.
     - groups at the threshold with frees due in the same cycles
   * - ``pipe_ready_late``, ``READY_FREE`` 2
     - The LQ has one entry, so ``rn_ready`` stays 0 after the first clock
       edge with both queues empty.
     - fill to the threshold with the drain held

Three rules have a cycle of margin, which the runs ``pipe_margin_*`` show:
the search cut passes with the macro write one cycle after data valid, and
with late requests up to cycle 2 after a flush, and the rename cut passes
with groups allowed from the cycle after a flush. The first two runs rename
past ``rn_ready`` with an LQ of one, as in release 1.2, because with an LQ of
two they do not finish in five minutes (in a trial run at this model,
``pipe_margin_macro`` with an LQ of two reached 12.6 million states at the
300 s limit). ``pipe_margin_frees`` passes with the frees of the cycle left
out of ``rn_ready``, so that fault costs throughput only, and only the rename
ready check finds it. The drain window needs only c + w + 1 for correct
data. The extra cycle gives the overlap that the
model's outcome check expects.

Decisions and findings
----------------------

These rules were decided where the interface specification was silent, or
found to need a change in it. Each stands in the interface specification
(Treehopper-SQ interface), in the section given, and the RTL and the
testbench follow it.

.. list-table::
   :header-rows: 1

   * - Rule
     - How the models settled it
     - Interface section
   * - Equal indexes with different wraps count as older, as the head of a
       full queue does against the next position.
     - The earlier rule called the oldest entry of a full queue not older
       (``pipe_full_age``). Under ``rn_ready`` a group always leaves an
       entry free behind its last store, so no load is renamed behind a full
       SQ and no store behind a full LQ. The case is reached only when the
       core renames past ``rn_ready``, and the rule is kept for it.
     - Conventions
   * - ``rn_ready`` in cycle t+1 counts the group that transfers at the pins
       in cycle t and the frees at the end of cycle t, and asks for one
       group's entries in both queues.
     - The design cuts pass with ``rn_ready`` checked in every cycle.
       ``pipe_ready_input`` shows the fault of comparisons kept in flops from
       the tail register, ``pipe_ready_frees`` and ``pipe_margin_frees`` show
       that leaving out the frees only makes ``rn_ready`` late.
     - Rename
   * - The drain's search window is stated for a load at the pins.
     - The models read the earlier "through cycle c + w + 2" as a compare
       cycle, which is c + w at the pins. The RTL and the testbench keep
       c + w + 2 at the pins, as the interface states (see below).
     - Load search, Drain
   * - A request at ``ld_``, ``sa_`` or ``sd_`` writes its entry at the end
       of cycle 1 only if the entry was live in cycle 1 and is not squashed
       on that edge. An entry allocated on that edge starts clean.
     - Decided in the models. ``pipe_late_request`` shows a late request
       reaching an entry allocated again.
     - Load search, Store address, Store data
   * - An address or data for an index that is not live is dropped, and an
       address with its compare, so it raises no violation.
     - Decided in the models.
     - Store address
   * - A flush kills each rename stage by the operation's position, at the
       end of cycle 1 after the flush, and no killed store writes the LFST
       on the edge that clears it.
     - ``pipe_stage2_kill`` to ``pipe_stage4_kill``.
     - Flush
   * - The core tells a squashed load's result by the fixed six-cycle
       latency, because a load renamed after a flush reuses the LQ position.
     - Decided in the models.
     - Load search
   * - ``fl_valid`` may be 1 in consecutive cycles.
     - The pipeline model allows it and passes. The message model keeps one
       flush in flight.
     - Flush
   * - A store is retired no earlier than the cycle after its data was at
       ``sd_``.
     - The models retire it there at the earliest. Retirement in the same
       cycle was not checked.
     - Commit

In the message model a store retires only after the block has taken its
address and data. This stands for the cycle rules of the Commit section.

The design differs from the pipeline model in two timings, both checked by
the testbench and not by the model:

* The RTL keeps a drained store searchable for loads at the pins through
  cycle c + w + 2, where the model's window ends at c + w. The model checks
  correct data for its shorter window only.
* The RTL clears a drained store's LFST entry at the end of cycle c + 1, a
  cycle after the model does, so a prediction can name a store that the
  cache has taken. The interface allows that for groups sent before cycle
  c + 4.

What the models leave out
-------------------------

Neither model covers the SSIT contents, merges and the clear sweep, the
register port, resets, scan, or the drain taking load pipe 2's macro port.
Neither covers more than one address. The message model has no positions,
wrap or cycle timing, and renaming is one step there, because the pipeline
model covers its race with a flush. The pipeline model leaves out:

* the two-store replay, which needs two bytes (the message model checks it)
* more than one load, store-address or store-data pipe, and more than one op
  in a rename group, and so the in-group LFST bypass and SSIT bank conflicts
* a group at the pins while ``rn_ready`` is 0, which the interface does not
  allow. A block that counted such a waiting group in ``rn_ready`` therefore
  behaves in the model exactly as the design does, and no run can show that
  fault.
* a store address sent twice, retirement in the cycle of a flush, and a
  first request in the cycle of the rename response (the model sends it in
  the next cycle)
* progress for loads, which only the message model checks. Rumur's
  liveness proof ran at about 600 states a second on a search cut of 1.7
  million states, so it is used only on the smaller cuts.
