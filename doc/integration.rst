Integration notes
=================

Treehopper-SQ is placed once per core, 64 times on the chip, as a hard macro
of 200.718 x 143.370 um at the default depth of 44. This note gives what you
need to place it, clock it, feed it and connect it. The behaviour at its
ports is in the interface document (Treehopper-SQ interface).

Placement in the core
---------------------

The pins are grouped by edge so that each interface faces its neighbour.

.. list-table::
   :header-rows: 1

   * - Edge
     - Neighbour
     - Ports
     - Layers
   * - north
     - rename, commit and the flush logic
     - ``rn_``, ``cm_``, ``fl_``
     - M5, M7
   * - west
     - the three load pipes and the store-address and store-data pipes
     - ``ld_``, ``sa_``, ``sd_``
     - M4, M6
   * - south
     - the data cache's store port
     - ``dc_``, ``clk``, ``rst_n``
     - M5, M7
   * - east
     - the register bus and the test controller
     - ``rp_``, ``scan_``, ``test_``, ``rp_clk``, ``rp_rst_n``, ``test_clk``
     - M4, M6

The southeast corner holds a 25 x 25 um keep-out for the core's droop and
thermal monitor. The block has no cells there and no wires on M1 to M5, so
you can place the monitor and route its M1 to M5 wiring through the corner.
Signals of the block use M1 to M7 only, and M8 and M9 carry the supply.

Clocks and resets
-----------------

Drive ``clk`` from the core's clock tree. The budgets of the ``clk`` ports
count from the mean clock arrival at the block's registers, so balance the
core's tree to that arrival. The block's own insertion delay is given in its
timing model. ``rp_clk`` and ``test_clk`` are asynchronous to ``clk`` and to
each other.

Both resets are synchronous. Hold ``rst_n`` low for at least 89 ``clk``
cycles and ``rp_rst_n`` for at least 2 ``rp_clk`` cycles. Neither may be
used as an asynchronous reset of the block.

The core's rules
----------------

The block checks none of the following, and the core must keep to them:

- Send a rename group only in a cycle where ``rn_ready`` is 1, and never in
  the cycle of a flush or the cycle after it.
- Retire a store, and every younger operation, no earlier than cycle 6 after
  the last cycle in which the store's address was at ``sa_``.
- Retire a store only after its address and data have been sent, and no
  earlier than the cycle after its data was at ``sd_``.
- Send no request of a squashed operation on ``ld_``, ``sa_`` or ``sd_``
  later than the cycle after the flush.
- Keep the data cache's write-to-read latency at two cycles, or the block's
  search window no longer covers every load that the cache could miss a
  store for.

Supply
------

VDD and VSS enter on M9 from bumps on one 50 um grid, with the two rails on
alternating sites. M8 and M9 carry a mesh of alternating VDD and VSS stripes
over the whole block, 2.0 um wide at a pitch of 6.0 um for each pair, so a
16 um bump pad lands on two or three stripes of its own rail.

Place the block at a fixed offset to the chip's bump grid: a bump site must
lie at (25.4, 21.7) um from the block's lower left corner, which puts the
corner at x = 50 i - 25.4 um and y = 50 j - 21.7 um on the chip's grid for
whole numbers i and j (with the block unrotated). Four columns and three
rows of whole pads then lie on the die with equal margins, at these centres
from the lower left corner:

.. list-table::
   :header-rows: 1

   * - y (um)
     - x = 25.4
     - x = 75.4
     - x = 125.4
     - x = 175.4
   * - 121.7
     - VDD
     - VSS
     - VDD
     - VSS
   * - 71.7
     - VSS
     - VDD
     - VSS
     - VDD
   * - 21.7
     - VDD
     - VSS
     - VDD
     - VSS

The LEF abstract gives each rail's pins as the M9 stripes under its six
pads, so the pins show where the bumps must land. Every pad stays whole on
the die for a shift of up to 17.3 um in x and 13.6 um in y from this offset,
but the block's IR drop was judged only at the offset itself. At the
offset, the sustained workload drops 1.35% on VDD and 1.47% on VSS, and
shift drops 0.82% and 0.95%, against the 2.4% limit.

A block placed off the offset can have as few as six whole pads, three for
each rail. At the worst offset, with a site at (57.9, 35.5) um, the
sustained workload drops 3.85% on VDD and 3.13% on VSS, so the limit is
missed. ``make signoff`` runs that case as ``treehopper_sq-offset`` to show
the cost. The figures are from the layout of commit 9be93e4 (make final).

Test
----

Set ``test_mode`` to 1 for capture and shift, and ``scan_en`` to 1 for shift.
The sixteen chains start at ``scan_in[15:0]`` and end at ``scan_out[15:0]``.
Each of four consecutive ``test_clk`` edges shifts one group of chains. Apply
one ``test_clk`` edge with ``scan_en`` low before shifting, to clear the shift
phase counter. Every scan flop's output is inverted (the kit's scan flop has
only an inverted output), and the scan-chain description lists the parity of
every stage.

Hand-off views
--------------

The flow writes the GDS, the LEF abstract, the Liberty timing model, the
netlist, the parasitics, the constraints of each mode, the scan-chain
description and the IR reports. ``make views`` writes the LEF abstract, the
SDC and a Liberty model for the slow and the fast corner from the final
layout, and copies the GDS, the netlist and the parasitics beside them. The
readme says which views exist.

Each timing model holds the block as one cell, with setup and hold arcs at
the inputs and clock-to-output arcs at the outputs, all against the clock
pins. The clock-to-output arcs carry no OCV derate, so apply the top's 5%
derate (0.95 early, 1.05 late) to the block's cell as well. The setup and
hold arcs already hold the block's derated paths and clock latency.

The model gives each input the whole port net as a lumped pin capacitance,
up to 29.4 fF where the first buffer is far from the pin. Driven by a BUFx4
cell, such an input reads up to 9.1 ps better hold in the fast model than in
flat timing, so time hold at the ``sa_``, ``ld_`` and ``sd_`` inputs flat or
leave that margin. ``make check-timing-model`` compares both models with flat
timing of the final layout, and the run record "Timing models against flat
timing" gives its results.
