Treehopper-SQ design specification
==================================

Treehopper-SQ is the store queue, load-queue address array and store-set
dependence predictor of one out-of-order server core. There is one instance
per core and 64 per chip. It is built as one flat block, ``treehopper_sq``, in
ASAP7 at 1.05 GHz (0.952 ns) at the slow corner (SS, 0.63 V, 100 C). It
contains 22 register-file macros and is tested by full scan with staggered
shift clocks.

The ports, the registers and the outcome of every request are specified in
the interface document (Treehopper-SQ interface). This document gives how the
block is built: its units, pipelines, clocks, resets and test structure, the
floorplan and the power grid, and the budgets that follow from the targets.

Function
--------

Rename sends up to four memory operations a cycle. Each is given the next
position in its queue and a store-set prediction: a load predicted dependent
waits on exactly one earlier store. The store queue (SQ) holds each store's
address, byte mask and position in flops, and its data in six macros. Three
load pipes search the SQ every cycle for the youngest older store of each
byte, and either forward that store's data or ask for a replay. Two
store-address pipes check the load queue (LQ) for younger loads that have
already executed with overlapping bytes, report the oldest as a violation and
merge the two operations' store sets. Commit marks stores for the drain,
which hands one store a cycle to the data cache.

Units
-----

Each module is in its own file under ``rtl/``. Memories, clock gates, clock
multiplexers and synchronizers are used only through the wrappers
``sq_rf_128x64``, ``sq_rf_64x64``, ``sq_clock_gate``, ``sq_clock_mux`` and
``sq_sync``.

.. list-table::
   :header-rows: 1

   * - Unit
     - Function
   * - ``sq_dispatch``
     - rename handshake, queue tails and positions, flush recovery and the
       kill of rename stages, rename responses
   * - ``sq_ssit``
     - 16K x 8-bit store-set table in 16 ``fakeregfile_128x64`` banks, four
       lookups a cycle, merge queue, set counter and clear sweep
   * - ``sq_lfst``
     - 128-entry last-fetched-store table in flops, four reads and updates a
       cycle in slot order
   * - ``sq_store_array``
     - SQ entries in flops and their compare with the three load pipes;
       commit, drain and free pointers
   * - ``sq_forward_select`` (x3)
     - per-byte youngest older store, single-source check, data read and
       the load result
   * - ``sq_store_data``
     - six ``fakeregfile_64x64`` as three even/odd pairs, one pair per load
       pipe
   * - ``sq_drain``
     - committed stores in order, four-entry data buffer, cache handshake
   * - ``sq_load_array``
     - LQ entries in flops and their compare with the two store-address
       pipes
   * - ``sq_violation_select`` (x2)
     - oldest younger executed load that overlaps the store, violation flush
       and store-set merge request
   * - ``sq_regs``, ``sq_rp_bridge``
     - clear period and counters in the ``clk`` domain, register port on
       ``rp_clk``
   * - ``sq_test_ctrl``
     - clock multiplexers, the four group clock gates and the shift phase
       counter

Pipelines
---------

Cycle 0 is the cycle in which a request is at the input pins. Every input is
registered at the end of cycle 0 with no logic ahead of its flop, with two
exceptions. ``dc_ready`` drives the load enable of the drain's output
register, so that the cache sees an ordinary same-cycle handshake. The
``rn_valid`` and ``rn_store`` bits of the group at the pins are counted in
the same cycle and select one of five comparisons that come from registers,
which sets the ``rn_ready`` register, so that the group that transfers in
cycle t is in the ready of cycle t+1. The fields of a rename slot and of a
load, store-address or store-data pipe are registered behind a clock gate
whose enable is the slot's or pipe's valid at the pins, so idle values never
enter the block. ``rst_n`` is a synchronous reset, ahead of the flops' reset
terms, and it also gates the SSIT sweep's write enable ahead of the banks'
write-clock gates (see Clocks). Every output comes from a flop.

.. list-table::
   :header-rows: 1

   * - Pipe
     - Cycle 1
     - Cycle 2
     - Cycle 3
     - Cycle 4
     - Cycle 5
   * - load search
     - broadcast to entry copies, LQ address and executed written
     - compare every SQ entry by byte
     - per-byte priority
     - single-source check, macro read address
     - macro data, parity multiplexer, output flop (result at the pins in
       cycle 6)
   * - store address
     - SQ address and address valid written
     - compare every LQ entry
     - oldest hit
     - violation and merge request flops (flush at the pins in cycle 5)
     -
   * - store data
     - macro write, data valid on the same edge
     -
     -
     -
     -
   * - rename
     - PC hash, bank select, macro read address, allocation
     - macro data, lane select
     - LFST read, group bypass and update
     - prediction output flop (response at the pins in cycle 5)
     -
   * - drain, from retirement
     - commit flops, macro read address of the oldest committed store
     - macro data into the output register, or into a buffer slot while the
       register holds (store at the pins in cycle 3)
     -
     -
     -

These invariants hold, and the pipeline model checks them:

1. Each pipe writes its own queue entry one cycle before it searches the
   other queue. For any load and store in flight, the load sees the store's
   address or the store sees the load as executed.
2. Data valid rises on the same edge as the macro write, so a load that sees
   it reads the written word.
3. A flush squashes queue entries by position. Every rename stage whose
   operation lies at or beyond a restored tail is killed, with its
   prediction and any LFST update that it has not yet made. For a flush at
   the pins in cycle f, the group at f - 3 has made its update, and the
   flush clears that entry.
4. A store leaves the search only when cache reads can see it. A store
   drained in cycle c stays searchable through cycle c + w + 2.

The load result is at the pins six cycles after the load address, which is
the requirement's limit. The sustained throughput is three searches, two
store addresses, two store data and one drain a cycle.

Clocks
------

.. list-table::
   :header-rows: 1

   * - Clock
     - Period
     - Drives
   * - ``clk``
     - 0.952 ns
     - every core register and the 22 macros
   * - ``rp_clk``
     - 20 ns
     - the register port's own side
   * - ``test_clk``
     - 5 ns
     - every register in test mode, and the shift phase counter

The three clocks are asynchronous to each other. Uncertainty is 30 ps for
setup and 10 ps for hold on every clock. On-chip variation is 5% on cells and
nets, and 10% on the macros, whose timing view is typical only.

``clk`` and ``test_clk`` meet in one clock multiplexer and ``rp_clk`` and
``test_clk`` in another, both selected by ``test_mode``. The core multiplexer
feeds four group clock gates at the root of the core tree. Each group gate
drives one subtree, and the functional clock gates of that subtree sit below
it with their test enable on ``scan_en``. Group gate k is enabled when
``test_mode`` is 0, when ``scan_en`` is 0, or when the shift phase count is
k. The phase counter is two flops on the raw ``test_clk``, cleared on every
edge while ``test_mode`` or ``scan_en`` is low, and these are the only flops
outside the scan chains.
The register-port multiplexer has its own gate, enabled in phase 3.

Each register-file wrapper gates its macro's read clock (``rclk``) by
``read_enable`` and its write clock (``wclk``) by ``write_enable``, each
through its own clock gate, and ``scan_en`` holds both gates open in shift.
The register-file model draws its clock-pin energy on every edge, whatever
the enables, so without the gates the first sign-off power run counted
168 mW of the block's 189 mW in the 22 macros.

The SSIT's clear sweep writes every bank in each of its 128 cycles. It holds
row 0 while ``rst_n`` is low, and its write enable is ANDed with ``rst_n``,
so no bank is written during reset and row 0 is written in the first cycle
out of it. Without that term the sixteen write clocks ran in every reset
cycle: the workload's power run starts with 100 cycles of reset, and those
writes took 2.80 mW of its power (the SSIT banks' 13.25 mW in sign-off's
power check of release 1.3's first candidate, 10.45 mW in the release).

The macros' clock pins, each behind its gate, are sinks of the subtree of
their region and are balanced with its flops.

Resets
------

``rst_n`` and ``rp_rst_n`` are synchronous and active low, and each clears
its own domain only. The interface document gives what each reset clears and
its minimum length (89 ``clk`` cycles and 2 ``rp_clk`` cycles). The ``clk``
domain's in-reset flag crosses to the register port through a two-flop
synchronizer. The register port ends a pending access with an error when it
sees the flag, drops its request, and starts no access until the flag has
cleared. The minimum length of ``rst_n`` is the round trip of that flag:

.. list-table::
   :header-rows: 1

   * - Step
     - Time
   * - flag set in the ``clk`` domain
     - 1 ``clk`` cycle
   * - flag through the register port's synchronizer, request dropped
     - 3 ``rp_clk`` periods
   * - margin for the phase of ``rp_clk``
     - 1 ``rp_clk`` period
   * - request low through the ``clk`` synchronizer
     - 3 ``clk`` cycles
   * - total
     - 80 ns + 3.8 ns = 83.8 ns, rounded up to 89 ``clk`` cycles

Scan
----

Every flop but the two phase-counter flops is a scan flop. There are sixteen
chains, balanced within 2% of each other, in four groups. Each group shifts
on its own one of four consecutive ``test_clk`` edges, and the register-port
flops shift with group 3. Groups are assigned by functional clock gate, so a
gate and its flops are in one group and one region. Each shift edge clocks at
most 26% of the scan flops, which leaves a point below the requirement's
27%.

A chain that crosses groups does so through a lockup latch (``DLLx1``,
transparent low, on the upstream group's clock). It always runs from a group
that shifts later in the four-edge sequence to one that shifts earlier, so
the downstream flop captures before the upstream one changes. Shift is timed
on ``test_clk`` at 5 ns through every gate.

The design has no uninitializable loop. A cyclic circuit without an
initializing input can't be tested at all, as the modulo-3 counter example of
Sequential Circuit Test Generation (slides "Modulo-3 Counter" and "Adding
Initializing Hardware") shows. Every register is reset by ``rst_n`` or
``rp_rst_n`` or is written before it is read (the macros' data, the held read
word, the load-address copies), and the scan chains load every flop. The phase
counter, the only state outside the chains, is cleared whenever ``scan_en`` is
low.

Floorplan
---------

The outline was derived from the netlist at RTL freeze as (cell area + macro
area) / 0.62, as a rectangle of 1.4:1 with the long side east-west, and is
frozen at 200.718 x 143.370 um (28,777 um2). The core keeps five rows of
margin on every side, 196.938 x 140.670 um. The floorplan script prints the
utilization of the netlist that it reads, which must stay within two points
of 62%.

.. list-table::
   :header-rows: 1

   * - Region
     - Contents
   * - west
     - the six data macros in two columns of three, in R0 so that their pins
       face west, with a register channel on each pin side; the ``ld_``,
       ``sa_`` and ``sd_`` input flops and the ``ld_`` output flops sit in
       the channel at the edge
   * - centre
     - the SQ array and forward selection, with the LQ array and violation
       selection east of them
   * - north
     - the 16 SSIT macros in a row of back-to-back pairs (R0 and MY), with
       the rename pipeline and LFST below them
   * - south
     - the drain
   * - east
     - the register port, counters, test control
   * - southeast
     - a 25 x 25 um keep-out for the core's droop and thermal monitor: a
       placement blockage and routing blockages on M1 to M5, which the lower
       grid layers also avoid

.. list-table::
   :header-rows: 1

   * - Edge
     - Ports
   * - north
     - ``rn_``, ``cm_``, ``fl_``
   * - west
     - ``ld_``, ``sa_``, ``sd_``
   * - south
     - ``dc_``, ``clk``, ``rst_n``
   * - east
     - ``rp_`` (with ``rp_clk`` and ``rp_rst_n``), ``scan_``, ``test_``

Signals route on M1 to M7. Every row in a channel beside a macro gets taps by
script, and a channel too narrow for them is a placement blockage.

Power grid
----------

The grid has rails on M1 and M2, straps on M5 to M7, and a mesh of
alternating VDD and VSS stripes over the whole of M8 and M9. Spacing is the
gap between the VDD and the VSS stripe of a pair, and the pitch is that of
the pairs.

.. list-table::
   :header-rows: 1

   * - Layer
     - Shapes
     - Width (um)
     - Spacing (um)
     - Pitch (um)
   * - M1, M2
     - rails along the cell rows
     - 0.018
     -
     - row
   * - M5
     - straps
     - 0.12
     - 0.072
     - 5.4
   * - M6
     - straps
     - 0.288
     - 0.096
     - 5.4
   * - M7
     - straps
     - 0.544
     - 2.156
     - 5.4
   * - M8, M9
     - mesh
     - 2.0
     - 1.0
     - 6.0
   * - M5 over a macro
     - macro straps
     - 0.12
     - 0.072
     - 1.08
   * - M6 over a macro
     - macro straps
     - 0.288
     - 0.096
     - 2.16
   * - M7 over a macro
     - macro straps
     - 0.544
     - 0.128
     - 2.7

Each layer is joined to the next one that carries the grid. The mesh
stripes are at M8's widest width with the wide-metal spacing. A macro is
8.36 um wide, so the core straps cross it only once or twice, and each macro
therefore has denser straps of its own on M5 to M7. These join its M4
supply pins to the M8 mesh.

Supply enters from bumps on one 50 um grid on M9, with VDD and VSS on
alternating sites, so that same-rail bumps are 70.7 um apart on the
diagonal. Each 16 um bump pad lands on two or three M9 stripes of its own
rail. The block is placed at a fixed offset to the chip's bump grid, with a
site at (25.4, 21.7) um from the die's lower left corner, where four columns
and three rows of whole pads lie on the die with equal margins. That is
twelve bumps, six of each rail. The power grid stage writes the feed points
under each pad for the sign-off IR runs, and makes the M9 stripes under the
pads the supply pins of the abstract. It also writes the sites of the worst
offset, (57.9, 35.5) um, where only six whole pads remain, for the run that
shows what a block placed off its offset costs.

The IR limit is 3% of the supply at 1.25 times the power of the sustained
workload and of shift with 50% scan-data toggle, which is 2.4% at the
measured power. For IR each ``fakeregfile_128x64`` counts 2.0 mW and each
``fakeregfile_64x64`` 1.5 mW, 41 mW for the 22 macros. Sign-off adds these
figures to the power that the macros' Liberty models give (about 36 mW in
the sustained workload), so it counts more current at every macro than the
stated figures. The static drop at every node only grows with the current
of any sink, so a pass under this count is also a pass at the stated macro
power.

Budgets
-------

.. list-table::
   :header-rows: 1

   * - Item
     - Budget
     - Derivation
   * - input path to the first flop, ``ld_``, ``sa_``, ``sd_``
     - 447 ps
     - 952 - 475 (neighbour) - 30 (uncertainty)
   * - input path, rename, commit, flush, ``rst_n``
     - 542 ps
     - 952 - 380 - 30
   * - ``dc_ready`` to the drain register's enable
     - 542 ps
     - 952 - 380 - 30, through the load enables of 118 flops
   * - ``rn_valid`` and ``rn_store`` to the ``rn_ready`` register
     - 542 ps
     - 952 - 380 - 30, through a count of four bits and a five-way select
   * - ``rn_valid``, ``ld_valid``, ``sa_valid``, ``sd_valid`` to the
       enables of the input clock gates
     - 542 ps or 447 ps, less the gate's earlier clock
     - the port budgets above, to a gate that the clock reaches ahead of
       the registers
   * - ``rst_n`` to the enables of the SSIT banks' write-clock gates
     - 542 ps, less the gate's earlier clock
     - 952 - 380 - 30, through one AND and the bank's write-enable OR
   * - output path, ``ld_`` and ``fl_``
     - 492 ps
     - 952 - 430 - 30
   * - output path, rename and drain
     - 587 ps
     - 952 - 335 - 30
   * - register port, each way
     - 12 ns
     - 20 ns less 40%
   * - every port in capture and shift, each way
     - 2,970 ps
     - 5,000 - 2,000 (40% of ``test_clk``) - 30
   * - load result
     - 6 cycles
     - the requirement's limit, met by the six-stage search
   * - SLVT share
     - 32% of cells
     - the requirement's limit
   * - scan flops on one shift edge
     - 26%
     - one point below the requirement's 27%

Queue depth
-----------

A store holds its SQ entry from its rename cycle until the entry is free,
four cycles after its drain handshake. ``rn_ready`` is 1 in cycle t+1 only
when both queues keep four entries after cycle t, counting the group that
transfers in cycle t and the frees at the end of it, so when rename waits on
the SQ the free count after each cycle stays at three or four entries. The
testbench measures 3.50 free entries on average in every window of
``+test=workload_forward`` and ``+test=workload`` at every depth from 32 to
72, so D - 3.5 entries hold stores. A load gives up its LQ entry at
retirement, well before its store's drain, so the SQ is the queue that
limits.

By Little's law, one drain a cycle needs a store lifetime, from rename to
the free of its entry, of at most D - 3.5 cycles. The drain takes stores in
order, so the store that retires last sets the pace. A store retired in
cycle c is offered in cycle c + 3 at the earliest and its entry is free four
cycles after the handshake, so the lifetime is the time R from rename to
retirement plus seven cycles. The rate therefore holds while
D >= R + 10.5, with R taken for the slowest stores of the workload.

.. list-table::
   :header-rows: 1

   * - Forwarding window
     - R, mean
     - R, slowest
     - Least depth by the rule
   * - random parity, even entries
     - 12.0
     - 14
     - 24.5
   * - one parity in three
     - 14.3
     - 18
     - 28.5

R is counted by the testbench's core at its earliest, and the figures are
those of the release 1.2 runs: the address is sent with the rename response
in cycle 5, and the store retires six cycles after its last address, once
the load ahead of it in its group has its result. In the third window the
loads of one cycle in three may only search from one parity of store, so a
load often waits for a pipe whose port has its source store's parity. Its
result comes later, and the store behind it retires 16 to 18 cycles after
rename instead of 11 to 14.

Release 1.2 asked for eight free entries and did not count the frees of the
cycle (a mean reserve of 7.5 entries), and offered a store five cycles after
its retirement, so its rule was D >= R + 16.5 and its third window drained
778 stores in 800 cycles at depth 32. With the rule and drain of release
1.3, ``make depth-capacity`` drains one store a cycle in every window of
both workloads at depths 32, 36, 44, 64 and 72.
