Treehopper-SQ interface
=======================

Treehopper-SQ sits between the rename stage, the three load pipes, the two
store-address and two store-data pipes, commit and the data cache of one core.
This document gives what you see at the ports and registers of the block
``treehopper_sq``. It is written so that you can build a testbench or a
reference model from it alone.

Conventions
-----------

The block has one parameter, ``QUEUE_DEPTH`` (D), the number of entries of
both the store queue (SQ) and the load queue (LQ). It may be set from 32 to 72
in steps of four, and is 44 by default. The widths below follow from it.

.. list-table::
   :header-rows: 1

   * - Name
     - Value
     - Meaning
   * - D
     - ``QUEUE_DEPTH``
     - entries in each queue
   * - I
     - ceil(log2(D))
     - width of a queue index (0 to D-1)
   * - P
     - I + 1
     - width of a queue position, ``{wrap, index}``
   * - W
     - I - 1
     - width of a store-data word number (index >> 1)

A position is a queue index with a wrap bit above it. Positions are allocated
in program order. The position after ``{w, D-1}`` is ``{~w, 0}``. Position a is
older than position b when both lie in the same queue's live range and
``(a.wrap == b.wrap) ? a.index < b.index : a.index >= b.index``. The
last case matters for a full queue, whose head and the next position have
the same index with different wraps, and the head is then the older. Every
age compare in this document uses this rule.

Every port is sampled or driven on the rising edge of its clock. Cycle 0 is
the cycle in which a request is at the input pins, and cycle n is n clock
periods later. Bus ports carry one field per slot or pipe, slot or pipe k in
bits ``[k*F +: F]`` for a field of F bits.

All ports except ``rp_*`` belong to ``clk``. There is no ready signal on the
load, store-address and store-data pipes: they accept one request per pipe in
every cycle.

An input field is ignored in every cycle where the valid that qualifies it is
0, so the sender can leave any value on it. An output field has no meaning
in a cycle where the valid that qualifies it (``rn_resp_valid``,
``fl_viol_valid``, ``ld_resp_valid``, ``dc_valid``, ``rp_ack``) is 0. A valid
of a slot or pipe qualifies only the fields of the same slot or pipe.

.. list-table::
   :header-rows: 1

   * - Valid
     - Fields that it qualifies
   * - ``rn_valid``
     - ``rn_store``, ``rn_pc``, ``rn_rob``
   * - ``cm_valid``
     - ``cm_store``
   * - ``fl_valid``
     - ``fl_sq_tail``, ``fl_lq_tail``
   * - ``ld_valid``
     - ``ld_addr``, ``ld_mask``, ``ld_lq_pos``, ``ld_sq_pos``
   * - ``sa_valid``
     - ``sa_idx``, ``sa_addr``, ``sa_mask``
   * - ``sd_valid``
     - ``sd_word``, ``sd_data``
   * - ``rp_req``
     - ``rp_write``, ``rp_addr``, ``rp_wdata``

Ports
-----

Clocks, resets and test
~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Function
   * - ``clk``
     - in
     - 1
     - core clock, 0.952 ns
   * - ``rst_n``
     - in
     - 1
     - core reset, synchronous to ``clk``, active low
   * - ``rp_clk``
     - in
     - 1
     - register-port clock, 20 ns, asynchronous to ``clk``; may stop low
       between accesses while ``rst_n`` is 1
   * - ``rp_rst_n``
     - in
     - 1
     - register-port reset, synchronous to ``rp_clk``, active low
   * - ``test_clk``
     - in
     - 1
     - test clock, 5 ns, asynchronous to both
   * - ``test_mode``
     - in
     - 1
     - 1 selects ``test_clk`` for every register; hold at 0 in function
   * - ``scan_en``
     - in
     - 1
     - 1 shifts the scan chains (with ``test_mode`` at 1)
   * - ``scan_in``
     - in
     - 16
     - chain inputs
   * - ``scan_out``
     - out
     - 16
     - chain outputs (driven 0 in the RTL, connected at scan stitching)

What the ports do while ``test_mode`` is 1 is given under Test mode below.
Once a reset has ended with ``test_mode`` at 0, or in capture once both
resets have been applied on ``test_clk``, the control outputs
(``rn_ready``, ``rn_resp_valid``, ``fl_viol_valid``, ``ld_resp_valid`` and
``dc_valid``, and ``rp_ack`` and ``rp_err`` after ``rp_rst_n``) are never
unknown.

Rename (north, ``rn_``)
~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Function
   * - ``rn_valid``
     - in
     - 4
     - slot valid; the valid slots are a prefix (slot 0 first)
   * - ``rn_store``
     - in
     - 4
     - 1 for a store, 0 for a load
   * - ``rn_pc``
     - in
     - 4 x 46
     - PC bits [47:2] of the operation
   * - ``rn_rob``
     - in
     - 4 x 8
     - ROB tag of the operation
   * - ``rn_ready``
     - out
     - 1
     - registered; rename may send a group only in a cycle where it is 1
   * - ``rn_resp_valid``
     - out
     - 4
     - response for the slot of an accepted group, in cycle 5
   * - ``rn_resp_sq_pos``
     - out
     - 4 x P
     - a store's own SQ position; for a load, the position of the next
       younger store (its SQ position)
   * - ``rn_resp_lq_pos``
     - out
     - 4 x P
     - a load's own LQ position; for a store, the position of the next
       younger load
   * - ``rn_resp_dep``
     - out
     - 4
     - predicted dependent: the operation waits for one store
   * - ``rn_resp_dep_pos``
     - out
     - 4 x P
     - SQ position of that store (0 when ``rn_resp_dep`` is 0)

Commit and flush (north, ``cm_``, ``fl_``)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Function
   * - ``cm_valid``
     - in
     - 4
     - retiring memory operations, oldest first; a prefix
   * - ``cm_store``
     - in
     - 4
     - 1 for a store, 0 for a load
   * - ``fl_valid``
     - in
     - 1
     - flush: squash every entry at or after the restored tails
   * - ``fl_sq_tail``
     - in
     - P
     - first squashed SQ position (the SQ tail to restore)
   * - ``fl_lq_tail``
     - in
     - P
     - first squashed LQ position (the LQ tail to restore)
   * - ``fl_viol_valid``
     - out
     - 1
     - a memory-order violation was found, one cycle
   * - ``fl_viol_rob``
     - out
     - 8
     - ROB tag of the oldest load that must be flushed and re-executed

Load pipes (west, ``ld_``)
~~~~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Function
   * - ``ld_valid``
     - in
     - 3
     - a load search in pipe k
   * - ``ld_addr``
     - in
     - 3 x 45
     - physical address bits [47:3] (the 8-byte word)
   * - ``ld_mask``
     - in
     - 3 x 8
     - bytes read; bit b is byte b of the word; never 0
   * - ``ld_lq_pos``
     - in
     - 3 x P
     - the load's LQ position
   * - ``ld_sq_pos``
     - in
     - 3 x P
     - the load's SQ position, from its rename response
   * - ``ld_resp_valid``
     - out
     - 3
     - result of the search that was at the pins six cycles earlier
   * - ``ld_resp_lq_pos``
     - out
     - 3 x P
     - the load's LQ position, as sent
   * - ``ld_resp_forward``
     - out
     - 3
     - the store queue supplies the bytes in ``ld_resp_mask``
   * - ``ld_resp_replay``
     - out
     - 3
     - the load must be sent again later
   * - ``ld_resp_mask``
     - out
     - 3 x 8
     - bytes supplied by the store queue (0 unless forwarding)
   * - ``ld_resp_data``
     - out
     - 3 x 64
     - the supplying store's data word; only the bytes in
       ``ld_resp_mask`` are defined

Store-address and store-data pipes (west, ``sa_``, ``sd_``)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Function
   * - ``sa_valid``
     - in
     - 2
     - a store address in pipe k
   * - ``sa_idx``
     - in
     - 2 x I
     - SQ index of the store
   * - ``sa_addr``
     - in
     - 2 x 45
     - physical address bits [47:3]
   * - ``sa_mask``
     - in
     - 2 x 8
     - bytes written; never 0
   * - ``sd_valid``
     - in
     - 2
     - store data in pipe k
   * - ``sd_word``
     - in
     - 2 x W
     - word number; pipe 0 writes SQ index 2 x word, pipe 1 index
       2 x word + 1
   * - ``sd_data``
     - in
     - 2 x 64
     - the store's data word, byte b in bits [8b+7:8b]

Drain (south, ``dc_``)
~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Function
   * - ``dc_valid``
     - out
     - 1
     - a committed store is offered to the data cache
   * - ``dc_ready``
     - in
     - 1
     - the cache takes the store in this cycle
   * - ``dc_addr``
     - out
     - 45
     - address bits [47:3]
   * - ``dc_mask``
     - out
     - 8
     - bytes written
   * - ``dc_data``
     - out
     - 64
     - data word

Register port (east, ``rp_``, on ``rp_clk``)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Function
   * - ``rp_req``
     - in
     - 1
     - request, held until ``rp_ack`` is 1
   * - ``rp_write``
     - in
     - 1
     - 1 for a write
   * - ``rp_addr``
     - in
     - 3
     - register number
   * - ``rp_wdata``
     - in
     - 32
     - write data
   * - ``rp_ack``
     - out
     - 1
     - the access is complete, held until ``rp_req`` is 0
   * - ``rp_err``
     - out
     - 1
     - with ``rp_ack``: the access failed and had no effect
   * - ``rp_rdata``
     - out
     - 32
     - with ``rp_ack`` on a read without error: the register's value

Drivers and loads
~~~~~~~~~~~~~~~~~

Every input, clocks included, is driven by a ``BUFx4_ASAP7_75t_R`` of the
neighbour, and every output drives 4 fF. The input and output delays are in
the design specification (Treehopper-SQ design specification, section
Budgets).

Rename
------

A group is one to four operations in slot order, sent in a cycle where
``rn_ready`` is 1. The block gives each operation the next position of its
queue: a store takes the next SQ position and a load the next LQ position,
in slot order. In cycle 5 the block returns, for each slot of the group,
``rn_resp_valid`` with the operation's positions and its prediction.

A group transfers in a cycle where ``rn_ready`` is 1 and at least one
``rn_valid`` bit is 1. After cycle t, an entry of a queue is taken when an
operation of a group that transferred in cycle t or earlier was given it,
and it is not yet free. An entry becomes free:

- in the SQ, at the end of cycle c + 4, where c is the cycle of its store's
  drain handshake (see Drain);
- in the LQ, at the end of cycle r + 1, where r is the cycle in which
  ``cm_valid`` retires its load;
- in either queue, at the end of cycle f + 1, when a flush at the pins in
  cycle f squashes it (see Flush).

``rn_ready`` is a register. It is 1 in cycle t+1 exactly when both queues
have at least four entries that are not taken after cycle t, so a group of
four operations of one kind always finds its entries. It is 0 while
``rst_n`` is 0 and in the cycle after. A group at the pins while
``rn_ready`` is 0 is not allowed, and the block does not count it.

The count of the group at the pins in cycle t reaches ``rn_ready`` in the
same cycle: ``rn_valid`` and ``rn_store`` have logic ahead of the
``rn_ready`` register, beside the path from ``dc_ready``.

Rename sends no group in the cycle of a flush (``fl_valid`` at the pins) or
in the cycle after it.

Store-set prediction
--------------------

The store-set identifier table (SSIT) has 16,384 entries of
``{valid, set[6:0]}``. An operation's table index is

::

   h = pc[15:2] ^ pc[29:16] ^ pc[43:30] ^ {10'b0, pc[47:44]}
   bank = h[3:0]   row = h[10:4]   lane = h[13:11]

The last-fetched-store table (LFST) has 128 entries of ``{valid, SQ
position}``, one for each set.

For each operation of a group, in slot order:

1. The SSIT entry is read. If an older slot of the same group reads the same
   bank, the entry counts as invalid (no prediction). While a clear sweep
   runs, every entry counts as invalid.
2. With a valid entry of set s, the operation reads LFST[s], including the
   update of any older store of the same group in set s. It is predicted
   dependent when that LFST entry is valid and its position is older than
   the operation's own SQ position (for a store, its own position; for a
   load, the next younger store's). ``rn_resp_dep_pos`` is then the LFST
   entry's position.
3. A store with a valid entry of set s then sets LFST[s] to its own SQ
   position.

An LFST entry is cleared when its store is handed to the cache (see Drain)
and when a flush squashes its store (see Flush).

Violations merge sets (see Store address). The merge of a load with SSIT
index iL and predicted entry eL and a store with iS and eS writes the SSIT:

.. list-table::
   :header-rows: 1

   * - eL valid
     - eS valid
     - SSIT writes
   * - no
     - no
     - iL and iS get a new set, the value of a 7-bit set counter, which
       ``rst_n`` sets to 0 and each new set advances by one
   * - yes
     - no
     - iS gets eL's set
   * - no
     - yes
     - iL gets eS's set
   * - yes
     - yes
     - iL and iS get the smaller of the two sets

The predicted entries are the ones read at rename, kept in the LQ and SQ
entries, not the SSIT's current contents. Merges wait in a queue of four and
are written in order. A merge enters the queue at the end of the cycle
before its violation is at ``fl_viol_valid``, unless the queue holds four
merges in that cycle (for pipe 1, counting pipe 0's merge of the same
cycle), and it is then dropped and counted. The oldest merge leaves the
queue at the end of its first cycle at the head, or of its second when its
load and store entries are both written and lie in one bank. Rename groups
at the pins from the next cycle on see it.

The SSIT is cleared by a sweep of 128 cycles, which starts when ``rst_n``
ends and when the clear-period counter expires. Merges are dropped while a
sweep runs, and a sweep that starts also drops the merges waiting in the
queue.

Load search
-----------

A load search at the pins in cycle 0 finds, for each byte b in ``ld_mask``,
the youngest store that is older than the load (its SQ position is older than
``ld_sq_pos``), whose address arrived at ``sa_`` in cycle 0 or earlier, whose
word address equals ``ld_addr`` and whose mask has byte b. A store that the
cache took in cycle c is still searched by loads at ``ld_`` in cycle
c + w + 2 or earlier (see Drain).

.. list-table::
   :header-rows: 1

   * - Stores found
     - ``forward``
     - ``replay``
     - ``mask``
   * - none
     - 0
     - 0
     - 0
   * - one store for every found byte, its data arrived at ``sd_`` in
       cycle 0 or earlier
     - 1
     - 0
     - the found bytes
   * - one store, data not yet arrived
     - 0
     - 1
     - 0
   * - two or more stores
     - 0
     - 1
     - 0

The result is at ``ld_resp_*`` in cycle 6, with the load's LQ position. A
forward gives that store's data word in ``ld_resp_data``. Bytes of the load
that no store has come from the data cache.

A load in pipe 2 that would forward may instead replay, when the drain takes
the port of pair 2 that the load needs. Pipes 0 and 1 never replay for that
reason. This happens only when the loads of pipes 0 and 1 at the pins in the
same cycle forward from stores of the same index parity as the pipe-2 load's
store, and at most once for each store that the drain hands to the cache.

The search also writes the load's address and mask into its LQ entry and
marks it executed, at the end of cycle 1. It does so only when the entry is
live in cycle 1 and a flush at the pins in cycle 0 does not squash it. A
search for an entry that is not live (squashed or free) writes nothing, and
its result is still delivered. An entry allocated on that same edge starts
unexecuted.

A result carries only the LQ position as sent, which a load renamed after a
flush can reuse. The result at ``ld_resp_`` of pipe k in cycle t
belongs to the search at ``ld_`` of pipe k in cycle t - 6, so you tell the
result of a squashed load from that of a new one by this fixed latency. The
core drops results of squashed loads.

Store address
-------------

A store address at ``sa_`` in cycle 0 writes the SQ entry's address and mask
at the end of cycle 1. It takes effect only when the entry is live in cycle 1
and a flush at the pins in cycle 0 does not squash it. Otherwise the address
is dropped together with its compare, so it writes nothing and raises no
violation. An entry allocated on that same edge starts without an address.
In cycle 2 it is compared with every live, executed LQ entry whose
load is younger than the store (the load's SQ position is younger than the
store's position) and whose word address equals the store's and whose mask
overlaps it. Loads whose search was at the pins in cycle 0 or earlier count
as executed.

If any such load exists, ``fl_viol_valid`` is 1 in cycle 5 with the ROB tag
of the oldest of them. When both pipes find one in the same cycle, the older
load is reported. Each finding also queues an SSIT merge of that load and
the store. A load and a store that are at the pins in the same cycle see each
other: the load searches the store's address, and the store finds the load
as executed.

The block takes no action itself on a violation. The core flushes through
``fl_valid``. A violation found for a store or load that a flush at cycle f
squashed is not reported from cycle f + 2 on and then queues no merge. One
reported in cycle f or f + 1 queues its merge.

Store data
----------

Store data at ``sd_`` in cycle 0 writes the data word and marks the entry's
data valid at the end of cycle 1. Pipe 0 carries only even SQ indices and
pipe 1 only odd ones. Data takes effect only when the entry is live in
cycle 1 and a flush at the pins in cycle 0 does not squash it, and otherwise
has no effect. An entry allocated on that same edge starts without data.

Commit
------

``cm_valid`` retires up to four memory operations a cycle, oldest first. A
retired load frees its LQ entry. A retired store becomes committed and is
drained in order.

The core must keep to these rules, which the block does not check:

- A store is retired only after its address and data have been sent, and
  no earlier than the cycle after the last cycle in which its data was at
  ``sd_``. Retirement in the same cycle as the data is not allowed.
- A store, and every operation younger than it, is retired in cycle 6 or
  later, where cycle 0 is the last cycle in which the store's address was at
  ``sa_``. A violation flush for that store is at the pins in cycle 5.
- An operation is not sent on ``ld_``, ``sa_`` or ``sd_`` after it is
  retired, nor before the cycle in which its rename response is at the pins.

Flush
-----

``fl_valid`` in cycle f squashes every SQ entry at or after ``fl_sq_tail``
and every LQ entry at or after ``fl_lq_tail``, and the next allocation starts
at those positions. The restored SQ tail lies between the oldest store that
is not yet retired and the current SQ tail, both included, and the restored
LQ tail between the LQ head and the current LQ tail. After a flush in the
cycle before, the current tail of each queue is the one restored by that
flush.

.. list-table::
   :header-rows: 1

   * - Cycle
     - Action
   * - f and f + 1
     - Requests of squashed operations may still arrive on ``ld_``, ``sa_``
       and ``sd_``. They change no queue entry, and their load results are
       still delivered, with any content.
   * - f + 1
     - The last cycle in which a rename response or a violation of a
       squashed operation can be at the pins.
   * - end of f + 1
     - The queue entries are squashed and the tails restored. Every
       operation in rename at or after the restored tail of its queue is
       killed (groups at ``rn_`` in cycles f - 3 to f - 1). Every LFST entry
       that names a store at or after ``fl_sq_tail`` is cleared.
   * - f + 2
     - Rename may send a group again. No request of a squashed operation
       may arrive from this cycle on.
   * - end of f + 3
     - The earliest reallocation of a squashed entry.

A killed operation gets no rename response. A killed store of a group at
f - 2 or f - 1 does not write the LFST. One of the group at f - 3 has already
written it, and the flush clears that entry, so the set's LFST entry is then
invalid. From cycle f + 2 on, no LFST entry and no response names a squashed
store. Responses of groups sent up to cycle f - 4 are delivered, also for
squashed operations, and the core drops those.

``fl_valid`` may be 1 in consecutive cycles. Each flush acts as above on its
own cycles, so rename may send a group only from the second cycle after the
last flush.

Drain
-----

Committed stores are offered to the cache in SQ order, one per handshake.
``dc_valid`` is a register. The store is taken in a cycle where both
``dc_valid`` and ``dc_ready`` are 1, and the next one can be offered in the
next cycle. While ``dc_ready`` is 0 the offered store holds. The drain
sustains one store a cycle while the cache is ready.

A store retired in cycle c is offered in cycle c + 3 at the earliest. It is
offered in that cycle when no older committed store is still waiting for
its handshake and it is the oldest store of its retirement group.

The cache's write-to-read latency w is 2: a store taken in cycle c is seen by
the cache reads of loads whose search is at ``ld_`` in cycle c + 2 or later.
Loads at ``ld_`` in cycle c + w + 2 (c + 4) or earlier still find the store
in the SQ, so every load that the cache could miss it for finds it in the
queue, and loads in cycles c + 2 to c + 4 find it in both. Its SQ entry is
free after cycle c + w + 2.

The store's LFST entry can outlive the handshake by a few cycles, so a
rename response can still name a store that the cache has taken. A group at
``rn_`` in cycle c + 4 or later is never predicted dependent on it.

The data macros are read for the drain through ports that no load needs in
that cycle. When no such port is free, the drain can take the port of load
pipe 2's macro pair, and the load in pipe 2 replays (see Load search).

Registers
---------

Registers are 32 bits wide.

.. list-table::
   :header-rows: 1

   * - Number
     - Name
     - Access
     - Reset
     - Function
   * - 0
     - ``CLEAR_PERIOD``
     - read/write
     - 0x0004_0000
     - clk cycles between SSIT clear sweeps; 0 turns the periodic sweep off
   * - 1
     - ``LOAD_COUNT``
     - read
     - 0
     - load searches
   * - 2
     - ``FORWARD_COUNT``
     - read
     - 0
     - searches that forwarded
   * - 3
     - ``REPLAY_COUNT``
     - read
     - 0
     - searches that replayed
   * - 4
     - ``VIOLATION_COUNT``
     - read
     - 0
     - violations reported on ``fl_viol_valid``
   * - 5
     - ``DRAIN_COUNT``
     - read
     - 0
     - stores taken by the cache
   * - 6
     - ``MERGE_DROP_COUNT``
     - read
     - 0
     - SSIT merges dropped because the queue was full
   * - 7
     - ``SWEEP_COUNT``
     - read
     - 0
     - SSIT clear sweeps started

Counters count in ``clk`` and wrap at 2^32. A counter takes a search at the
end of its cycle 1, a load result, a violation or a dropped merge on the edge
that puts the result or violation on the pins, a drain at the end of its
handshake cycle, and a sweep at the end of its first cycle.

The clear-period counter restarts when ``CLEAR_PERIOD`` is written and when
a sweep starts. With a nonzero period p, a sweep starts p + 2 cycles after
each restart, unless a sweep is still running then. The counter also
restarts each time it expires, and a request that meets a running sweep is
dropped. Periodic sweeps therefore start every k x p + 2 cycles, where k is
the smallest whole number for which k x p is at least 127 (every p + 2
cycles for p of 127 or more). ``SWEEP_COUNT`` also counts the sweep that
starts when ``rst_n`` ends. A write to a read-only register has no effect
and ends with ``rp_err``.

An access is a four-phase handshake on ``rp_clk``. You raise ``rp_req`` with
``rp_write``, ``rp_addr`` and ``rp_wdata`` while ``rp_ack`` is 0, and hold
them until ``rp_ack`` is 1. You then lower ``rp_req``. Without a reset,
``rp_ack`` rises within five ``rp_clk`` cycles of ``rp_req`` (ten
``test_clk`` cycles in capture) and falls on the second edge after
``rp_req`` falls. ``rp_rdata`` and ``rp_err`` are valid while ``rp_ack``
is 1. A read returns the register's value, and a write takes effect, at
some moment between the rise of ``rp_req`` and the rise of ``rp_ack``.

Resets
------

Both resets are synchronous and active low. A reset of one domain clears
that domain only.

.. list-table::
   :header-rows: 1

   * - Reset
     - Minimum length
     - Clears
   * - ``rst_n``
     - 89 ``clk`` cycles
     - both queues (which then allocate from position ``{0, 0}``), the
       LFST, every pipeline, the merge queue, the registers and counters;
       starts an SSIT sweep when it ends
   * - ``rp_rst_n``
     - 2 ``rp_clk`` cycles
     - the register port's own side

While ``rst_n`` is 0, every output of the ``clk`` domain except
``scan_out`` is 0, and every ``clk`` input is ignored. A pending or new
register access then ends with ``rp_err`` once the register port sees the
core's reset, and the block starts no register access until the core is out
of reset and the port has seen that.
The core side never starts an access again that ended with an error. An
access whose ``rp_req`` rises after an ``rp_clk`` edge at which the core was
still in reset also ends with ``rp_err``, and one raised after a later edge
is performed. The core leaves reset on the first ``clk`` edge that samples
``rst_n`` at 1, and an ``rp_clk`` edge within one ``clk`` cycle of it can
count either way.

The minimum length of ``rst_n`` covers the round trip of the in-reset flag:
up to one ``clk`` cycle to set it, three ``rp_clk`` periods for the
register port to see it and drop its request, one more ``rp_clk`` period for
the phase of ``rp_clk``, and three ``clk`` cycles for the core side to see
the request fall, which is 4 x 20 ns + 4 x 0.952 ns, or 89 ``clk`` cycles.

While ``rp_rst_n`` is 0, ``rp_ack`` and ``rp_err`` are 0 and ``rp_req`` is
ignored. An access that the core side has started finishes there, and the
register port starts the next one only after the core side's acknowledge has
fallen.

Test mode
---------

With ``test_mode`` at 1, ``test_clk`` clocks every register of the block in
both domains, and ``clk`` and ``rp_clk`` are not used. With ``scan_en`` at 0
(capture), the four group clock gates and the register-port gate are open,
and the block works as in operation, with ``test_clk`` in place of both
``clk`` and ``rp_clk``. With ``scan_en`` at 1 (shift), the registers
form sixteen chains from ``scan_in`` to ``scan_out`` in four clock groups,
and each group shifts on one edge of every four. A two-bit phase counter
on ``test_clk`` is cleared by every rising edge with ``test_mode`` or
``scan_en`` at 0. After that, rising edge n with both at 1 (n = 0, 1, 2
and so on) shifts group n mod 4.

Hold ``scan_en`` at 0 while ``test_mode`` is 0. The clock multiplexers have
no glitch protection. A change of ``test_mode`` while the clock that it
selects is high and the other one is low gives the registers of the open
groups one extra rising edge. To avoid it, hold ``clk`` and ``rp_clk`` low
in test and change ``test_mode`` while ``test_clk`` is low.

Outputs
~~~~~~~

From a change of ``test_mode`` until both resets have been applied on the
clocks that its new value selects, every output can take any value, valid
bits included. The core and the register-port host must ignore the outputs
in that time.

Once both resets have been applied on ``test_clk``, every output in capture,
the ``rp_`` outputs included, behaves as in operation on ``test_clk``. The
minimum reset lengths and the cycle counts of the Resets section then
count ``test_clk`` cycles.

In shift, every output shows the scan data in the flop that drives it, so
it can take any value, valid bits included. It changes only just after a
rising ``test_clk`` edge of its group, so it holds through the other three
edges of every four.

.. list-table::
   :header-rows: 1

   * - Outputs
     - Group
   * - ``ld_resp_valid``, ``ld_resp_lq_pos``, ``ld_resp_forward``,
       ``ld_resp_replay``, ``ld_resp_mask``, ``ld_resp_data``, ``dc_valid``,
       ``dc_addr``, ``dc_mask``, ``dc_data``
     - 0
   * - ``fl_viol_valid``, ``fl_viol_rob``
     - 2
   * - ``rn_ready``, ``rn_resp_valid``, ``rn_resp_sq_pos``,
       ``rn_resp_lq_pos``, ``rn_resp_dep``, ``rn_resp_dep_pos``
     - 3
   * - ``rp_ack``, ``rp_err``, ``rp_rdata``
     - 3 (the register-port clock gate opens on the same edge)
   * - ``scan_out[k]``
     - the group of the last flop of chain k, as the scan-chain
       description lists it

Group 1 drives no output. In capture and in operation, ``scan_out[k]``
follows the last flop of chain k too, and in operation it has no meaning.

Shift can overwrite every register and the register-file macros. Both
resets must therefore be applied for at least their minimum lengths, in
their own clocks, after ``test_mode`` falls and before the block is used,
and the SSIT sweep that follows ``rst_n`` clears the table.

Inputs
~~~~~~

.. list-table::
   :header-rows: 1

   * - Inputs
     - Capture
     - Shift
   * - ``clk``, ``rp_clk``
     - ignored
     - ignored
   * - ``scan_in``
     - ignored
     - shifted into the first flop of each chain
   * - ``rst_n``, ``rp_rst_n``
     - act on ``test_clk`` edges as in operation
     - ignored
   * - every other input (``rn_``, ``cm_``, ``fl_``, ``ld_``, ``sa_``,
       ``sd_``, ``dc_ready``, and ``rp_req``, ``rp_write``, ``rp_addr``,
       ``rp_wdata``)
     - sampled on ``test_clk`` edges as in operation
     - ignored

RTL simulation
~~~~~~~~~~~~~~

The chains are stitched in the layout flow, so the RTL has none. In an RTL
simulation of shift, each register takes its next functional value on the
edges of its group, the functional inputs and resets are not ignored, and
``scan_out`` stays 0. The rule of the output table, that an output changes
only on the edges of its group, holds for the RTL and for the netlists
alike.

The RTL's assertions check the units' invariants in operation, and in
capture once both resets have been applied on ``test_clk``. Shift leaves
the registers in states that operation never reaches, so the assertions are
off from the first moment of ``scan_en`` at 1 until a ``rst_n`` cycle.

Outcomes of meeting requests
----------------------------

.. list-table::
   :header-rows: 1

   * - Requests
     - Outcome
   * - load and store address of one word in the same cycle
     - the load finds the store; the store reports the load as a violation
   * - load and store data of one entry in the same cycle
     - the load sees the data as arrived
   * - two store addresses for one SQ index in one cycle
     - pipe 1's address is kept and loads find that one; each pipe checks
       its own address against the LQ
   * - two searches of one word in one cycle
     - independent; each gets its own result
   * - violations in both store pipes in one cycle
     - the older load is reported; both merges are queued, pipe 0's first
   * - flush and requests of squashed operations
     - see Flush
   * - flush and operations in rename
     - killed by position at the end of cycle f + 1 (see Flush)
   * - flush in consecutive cycles
     - each acts on its own cycles (see Flush)
   * - drain handshake in cycle c and a load of the same word
     - a load at ``ld_`` in cycle c + 4 or earlier finds the store in the
       SQ, and from cycle c + 2 on the cache has it too (see Drain)
   * - rename group in the cycle where ``rn_ready`` is 0
     - not allowed; the block's behaviour is then undefined
   * - commit of a store and its drain
     - a store retired in cycle c is offered to the cache in cycle c + 3 at
       the earliest (see Drain)
   * - sweep and merge
     - the merge is dropped
