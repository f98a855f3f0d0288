Trial synthesis and the queue depth
===================================

The first synthesis of the whole RTL at the planned depth of 64 gave 95,763
cells, of which 18,185 are registers, and placement grew it to 106,192 cells
(taps and macros aside). The plan asked for about 80,000 placed cells, so the
depth was set from further synthesis runs at the slow corner.

.. list-table::
   :header-rows: 1

   * - Depth
     - Synthesized cells
     - Registers
     - Cell area (um2)
     - Placed cells
   * - 64
     - 95,763
     - 18,185
     - 19,349
     - 106,192
   * - 48
     - 76,264
     - 14,664
     - 16,651
     - not placed
   * - 44
     - 72,641
     - 13,860
     - not read
     - 80,296
   * - 40
     - 67,702
     - 13,056
     - 15,424
     - not placed

By unit at depth 64 (area-mode synthesis), the store array took 37,539 cells
and the load array 25,875, about a thousand cells an entry for the two. The
LFST, whose 128 entries do not scale with the depth, took 12,690 cells, the
SSIT logic 5,310 and each forward selection 4,319. The cell estimate of the
plan had no figure for the LFST's four read ports and its flush compares,
which is most of the difference.

The depth must be a multiple of four, because allocation sorts the four
rename slots into lanes by the low index bits. Depth 44 placed 80,296 cells,
the nearest to 80,000, and is the default of ``QUEUE_DEPTH``.

One fault was found and fixed on the way. Synthesis assumed that the inputs
arrive a clock-tree depth late, as its layout estimate adds a clock latency,
while the port budgets count from the mean clock arrival. It built a slow
adder from ``dc_ready`` into the drain counter. With the estimate's latency
set to zero, placement at depth 64 went from WNS -108.6 ps and TNS -657.4 ps
to -16.2 ps and -28.4 ps.

Not run at this stage: clock tree, hold, routing and sign-off timing.
