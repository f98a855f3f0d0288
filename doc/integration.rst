Integration notes
=================

Treehopper-SQ is a hard macro of 200.718 x 143.370 um at the default queue
depth of 44, with 22 register-file macros inside. You place it once per
core, 64 times on the chip. What it does at its ports and registers is
specified in Treehopper-SQ interface, and how it is built in Treehopper-SQ
design specification. These notes give what you need to place, clock, feed
and test it.

Placement
---------

Place the block unrotated (R0) at a fixed offset to the chip's 50 um bump
grid. A bump site must lie at (25.4, 21.7) um from the block's lower left
corner, which puts that corner at x = 50 i - 25.4 um and y = 50 j - 21.7 um
on the grid for whole numbers i and j. Four columns and three rows of whole
16 um pads then lie on the die with equal margins, at these centres:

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
the die for a shift of up to 17.3 um in x and 13.6 um in y from this
offset, but the IR drop was judged only at the offset itself.

No other orientation is allowed. Under a flip or a rotation the pin edges
no longer face the units that they serve, and the supply pins no longer
match the bump pattern that was signed off. A mirror about the y axis or a
rotation by 180 degrees puts each rail's pins under the other rail's bumps.

Pins
----

Signal pins sit on all four edges, at least two tracks apart, on the layers
below. The allowed span is what the floorplan leaves to the pins (2 um from
each corner, and 1 um clear of the keep-out). The occupied span is that of
the floorplan of the build at commit c9848d7, and it can move with the
netlist. The LEF abstract gives every pin's exact place.

.. list-table::
   :header-rows: 1

   * - Edge
     - Neighbour
     - Ports
     - Layers
     - Pins
     - Allowed span (um)
     - Occupied span (um)
   * - north
     - rename, commit and flush
     - ``rn_``, ``cm_``, ``fl_``
     - M5, M7
     - 349
     - x 2.0 to 198.7
     - x 52.1 to 173.1
   * - west
     - the load, store-address and store-data pipes
     - ``ld_``, ``sa_``, ``sd_``
     - M4, M6
     - 710
     - y 2.0 to 141.4
     - y 3.2 to 110.2
   * - south
     - the data cache's store port, the core clock and reset
     - ``dc_``, ``clk``, ``rst_n``
     - M5, M7
     - 121
     - x 2.0 to 174.7
     - x 11.6 to 174.6
   * - east
     - the register bus and the test controller
     - ``rp_`` (with ``rp_clk`` and ``rp_rst_n``), ``scan_``,
       ``test_clk``, ``test_mode``
     - M4, M6
     - 108
     - y 26.0 to 141.4
     - y 26.0 to 141.3

Signals of the block use M1 to M7 only, and M8 and M9 carry the supply.

Keep-out
--------

The southeast corner, x 175.718 to 200.718 um and y 0 to 25 um, is kept for
the core's droop and thermal monitor. The block has no cells there and no
wires on M1 to M5, and the LEF abstract leaves M1 to M5 open over the
corner, so you can place the monitor there and route its own wiring on
those layers. Keep the monitor's wires off M6 to M9 inside the corner,
because the block's supply stripes and signal wires on those layers can
cross it.

Clocks and resets
-----------------

.. list-table::
   :header-rows: 1

   * - Clock
     - Period
     - Clocks
   * - ``clk``
     - 0.952 ns (1.05 GHz)
     - every core register and the 22 macros
   * - ``rp_clk``
     - 20 ns (50 MHz)
     - the register port's own side
   * - ``test_clk``
     - 5 ns (200 MHz)
     - every register while ``test_mode`` is 1

The three clocks are asynchronous to each other. Every port budget counts
from the mean clock arrival at the block's registers, not from its clock
pin. Balance the core's tree so that the registers on both sides of a port
see the clock at the same time, counting the block's insertion delay, which
is in its timing model.

Both resets are synchronous and active low, so each needs its clock running
while it is low. A reset of one domain clears that domain only, and the two
can be applied alone, together or in either order.

.. list-table::
   :header-rows: 1

   * - Reset
     - Minimum length
     - Effect alone
   * - ``rst_n``
     - 89 ``clk`` cycles
     - clears the queues, tables, pipelines, registers and counters, starts
       the SSIT clear sweep when it ends, and ends any register access with
       ``rp_err``
   * - ``rp_rst_n``
     - 2 ``rp_clk`` cycles
     - clears the register port, and lets an access that the core side has
       started finish there

The length of ``rst_n`` covers a round trip through the register port, so
``rp_clk`` must also run while ``rst_n`` is low. The interface document
(section Resets) gives the outcome of every access that meets a reset.

Port budgets
------------

The block was signed off in release-1.1 with these delays outside it, each
counted from the mean clock arrival at its registers. Every input, clocks
included, is driven by a ``BUFx4_ASAP7_75t_R``, and every output drives
4 fF. The minimum delay is 0 ps on every port, so the block meets hold with
nothing added outside.

.. list-table::
   :header-rows: 1

   * - Ports
     - Direction
     - Clock
     - Delay outside (max)
   * - ``rn_``, ``cm_``, ``fl_`` inputs, ``dc_ready``, ``rst_n``
     - in
     - ``clk``
     - 380 ps
   * - ``ld_``, ``sa_``, ``sd_``
     - in
     - ``clk``
     - 475 ps
   * - ``ld_`` outputs, ``fl_viol_valid``, ``fl_viol_rob``
     - out
     - ``clk``
     - 430 ps
   * - ``rn_`` outputs, ``dc_`` outputs
     - out
     - ``clk``
     - 335 ps
   * - ``rp_req``, ``rp_write``, ``rp_addr``, ``rp_wdata``, ``rp_rst_n``
     - in
     - ``rp_clk``
     - 8 ns (40%)
   * - ``rp_ack``, ``rp_err``, ``rp_rdata``
     - out
     - ``rp_clk``
     - 8 ns (40%)
   * - ``scan_in``, ``scan_out`` in operation
     - in, out
     - ``clk``
     - 380 ps, 335 ps
   * - ``test_mode``, ``scan_en`` in operation
     - in
     - ``test_clk``
     - 2 ns
   * - every port but the clocks, in capture and shift
     - in, out
     - ``test_clk``
     - 2 ns (40%)

Two inputs have logic ahead of their first flop, so their 380 ps leave
less inside the block than the other inputs. ``dc_ready`` drives the load
enable of the drain's output register. ``rn_valid`` and ``rn_store`` are
counted in the cycle of the transfer and select the next value of
``rn_ready``. ``rst_n``, a synchronous reset like ``rp_rst_n``, also
enables the SSIT sweep's writes through one gate ahead of the banks'
write-clock gates, so that no bank is written during reset. The run record
of release 1.3 gives the slack of these paths at the slow corner.

Test
----

Test runs the block on ``test_clk`` alone. Hold ``clk`` and ``rp_clk`` low,
and change ``test_mode`` only while ``test_clk`` is low, because the clock
multiplexers have no glitch protection. Set ``test_mode`` to 1 for capture
and shift, and ``scan_en`` to 1 for shift. ``scan_en`` may change between
any two ``test_clk`` edges within its test-mode budget. The capture mode
leaves it free, so its paths to every scan-enable pin and group-gate enable
are signed off there.

The sixteen chains run from ``scan_in[k]`` to ``scan_out[k]``, 866 or 867
flops each. They shift in four groups, each on its own one of four
consecutive ``test_clk`` edges. A bit therefore moves one stage along every
chain in four edges, and filling the chains takes 3,468 edges. A shift
phase counter selects the group. Clear it with one ``test_clk`` edge with
``scan_en`` low before you shift, and rising edge n with ``scan_en`` high
then shifts group n mod 4.

.. list-table::
   :header-rows: 1

   * - Shift edge
     - Group
     - Units
   * - 0, 4, 8, ...
     - 0
     - load pipes, store-address and store-data inputs, drain, the first
       store-queue entries
   * - 1, 5, 9, ...
     - 1
     - the store-queue array
   * - 2, 6, 10, ...
     - 2
     - the load-queue array and the violation selects
   * - 3, 7, 11, ...
     - 3
     - rename, store-set tables, registers, the last load-queue entries,
       and the register port

A chain that crosses groups does so through a lockup latch, always from a
group that shifts later to one that shifts earlier. Which chains hold
which groups follows the placement, and the scan-chain description lists
it. Every scan flop passes its inverted output to the next stage, because
the kit's scan flop has only an inverted output. The scan-chain description
gives the parity of every stage and of every chain.

In shift, and from a change of ``test_mode`` until both resets have been
applied on the clock that it selects, every output can take any value, valid
bits included, and the core and the register-port host must ignore them. In
capture after both resets on ``test_clk``, every output, ``rp_`` included,
behaves as in operation on ``test_clk``. Shift can also overwrite the
register files. Apply both resets for at least their minimum lengths, in
their own clocks, after ``test_mode`` falls and before the block is used. In operation ``scan_out`` has no
meaning. The interface document (section Test mode) gives the edge on which
each output changes in shift and how each input is treated.

Scan-chain description
----------------------

The scan-chain description (``treehopper_sq_scan.txt`` among the hand-off
views) lists the sixteen chains of the final netlist in shift order.
``make scan-description`` writes it. Each chain is traced in the final
netlist from its ``scan_out`` port back through buffers, inverters, lockup
latches and the flops' ``SI`` pins to its ``scan_in`` port. The result must
agree in flop order, clock tree, lockup latches and parity with the chains
that the placement stage stitched, or no file is written. The shift
simulation (``make scan-sim``) takes its chain order, lengths and parities
from this file.

The file is plain text with one record a line and fields separated by
spaces. The first line is the title ``treehopper_sq scan-chain description``
and the second gives the format version (``version 1``). Blank lines and
lines that begin with ``#`` carry no data. A reader must reject any other
line that the table below does not define. Instance names are the netlist's
hierarchical names without the Verilog escape character.

The bit that a stage holds is the bit applied at ``scan_in`` XOR the stage's
parity. A flop of parity 0 holds the applied bit and shows its inverse on
``QN``, because the kit's scan flop (``SDFH``) has no true output.
``scan_out`` shows the bit applied ``length`` shifts earlier XOR the chain
inversion. The buffers and inverters that the flow inserted in the scan
paths are counted in both.

After one ``test_clk`` edge with ``scan_en`` low, the rising edges with
``scan_en`` high are counted in sets of four, and a tree of phase *k* is
clocked by edge *k* (0 to 3) of each set. One shift of all chains by one
position takes the four edges. A lockup latch (``DLLx1``, transparent while
its clock is low) stands at each change of tree and runs on the clock of the
tree before it. It holds a bit but does not count in the chain's length.

The phase of each tree is traced in the final netlist by ``make
scan-decode``. The group gates are the clock gates that ``test_clk`` reaches
through logic alone. The enable cone of each one is traced back through the
kit's cells, whose functions are read from its Liberty, and must end at the
two phase-counter flops, ``scan_en`` and ``test_mode``. The counter is
cleared and then stepped through four shift edges, and the gate must open on
exactly one of them, the tree's phase, and be open in capture and in
operation. The clock of every flop and lockup latch is traced up to its
group gate through buffers, inverters and clock gates that ``scan_en``
holds open, and must reach the gate of the tree that the description gives
it. ``make scan-decode-cases`` runs the same check on copies of the netlist
with the enables of two group gates exchanged, a test enable tied high and
an enable fed from ``rst_n``, and each copy must fail. The trace is logical
only. The timing of the enables against the gate latches is left to the
shift-mode timing of sign-off.

The start of the file, and chain 8 with most of its flops left out:

.. code-block:: text

   treehopper_sq scan-chain description
   version 1
   design treehopper_sq
   scan_enable scan_en 1
   test_mode test_mode 1
   test_clock test_clk rise
   shift_phases 4
   tree group0 phase 0 gate u_test_ctrl.g_group[0].u_gate.u_icg flops 3483
   ...
   tree rp phase 3 gate u_test_ctrl.u_rp_gate.u_icg flops 76
   chains 16 flops 13858 latches 4

   chain 8 scan_in[8] scan_out[8] length 866 latches 1 inversion 0 trees group3,group2
   flop 0 group3 0 u_dispatch.input_pc[148]$_DFF_P_
   flop 1 group3 1 u_dispatch.input_pc[145]$_DFF_P_
   ...
   flop 6 group3 0 u_dispatch.input_pc[4]$_DFF_P_
   latch 7 group3 1 scan_lockup_8_0
   flop 7 group2 1 u_load_array.g_entry[28].addr_q[25]$_DFF_P_
   ...
   flop 865 group2 1 u_load_array.g_entry[24].rob_q[0]$_SDFF_PP0_
   end 8

.. list-table:: Records of the scan-chain description
   :header-rows: 1
   :widths: 14 36 50

   * - Record
     - Fields
     - Meaning
   * - ``version``
     - format version
     - 1 for the format described here
   * - ``design``
     - module
     - the block that the chains belong to
   * - ``scan_enable``
     - port, level
     - the port and its level for shift (capture at the other level)
   * - ``test_mode``
     - port, level
     - the port and its level in capture and shift
   * - ``test_clock``
     - port, edge
     - the clock that shifts the chains, and its active edge
   * - ``shift_phases``
     - count
     - test-clock edges in one shift of all chains
   * - ``tree``
     - name, ``phase`` edge, ``gate`` instance, ``flops`` count
     - a clock tree below one group gate, the edge of each set on which it
       shifts, and its number of scan flops. ``group0`` to ``group3`` are the
       four shift groups, and ``rp`` (the register-port flops) shifts with
       ``group3``.
   * - ``chains``
     - count, ``flops`` count, ``latches`` count
     - totals over all chains
   * - ``chain``
     - index, scan-in port, scan-out port, ``length`` flops, ``latches``
       count, ``inversion`` 0 or 1, ``trees`` names
     - opens a chain. The trees are given in order from ``scan_in``,
       separated by commas.
   * - ``flop``
     - position, tree, parity, instance
     - the scan flop at that position, counted from 0 at ``scan_in``
   * - ``latch``
     - position, tree, parity, instance
     - a lockup latch in front of the flop at that position, clocked by that
       tree
   * - ``end``
     - index
     - closes the chain

Power and IR drop
-----------------

These figures are from the release 1.4 sign-off runs (release-1.4, commit
1348bf2). The limit is 3% of the supply at 1.25 times the measured power,
which is 2.4% at the power itself. Sign-off counts each register file at
its stated power (2.0 mW for a 128 x 64 and 1.5 mW for a 64 x 64) on top
of its own Liberty power, so the drops are upper bounds at that macro
power. The IR reports among the hand-off views give the ten worst cell pins
and a voltage map of each rail. The workload's run starts with 100 cycles
of reset, which the power figure includes.

.. list-table::
   :header-rows: 1

   * - Case
     - Power
     - Drop on VDD
     - Drop on VSS
   * - sustained workload, at the offset
     - 95.5 mW
     - 1.27%
     - 1.55%
   * - shift at 50% scan-data toggle, chains full, at the offset
     - 53.5 mW
     - 0.88%
     - 0.98%
   * - sustained workload, at the worst offset
     - the same workload
     - 3.75%
     - 3.11%

The worst offset has a bump site at (57.9, 35.5) um from the lower left
corner, where only six whole pads, three of each rail, lie on the die. It
misses the limit and shows what breaking the placement rule costs. The
drops are the block's own, from its M9 pins down, so the chip's drop from
the bumps to those pins adds to them and needs its own share of the
supply.

The workload's power is measured with zeros on every input field whose
valid is low. The fields of the rename slots and of the load,
store-address and store-data pipes enter their input registers only with
their valid, so an idle value there reaches only the pin's buffer. The
flush tails and ``cm_store`` are still registered in every cycle. In
release 1.2, whose input registers took every field, random values on idle
fields raised the workload's power from 96.9 to 98.2 mW. The design of
releases 1.3 and 1.4 was not measured with random idle values.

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
- Send no request of an operation on ``ld_``, ``sa_`` or ``sd_`` after it
  is retired, or before the cycle in which its rename response is at the
  pins.
- Keep the data cache's write-to-read latency at two cycles, or the block's
  search window no longer covers every load that the cache could miss a
  store for.

Hand-off views
--------------

``make views`` builds every view from the final layout.

.. list-table::
   :header-rows: 1

   * - View
     - Contents
   * - GDS
     - the layout with the kit's cells merged in. The kit ships no layout
       for its register files, so their cells in the GDS hold the pin
       labels and outline of their LEF and no metal. Replace them with the
       memories' own layout when you merge the chip.
   * - LEF abstract
     - the outline, the signal pins, the M9 supply pins under the pads and
       the obstructions, with M1 to M5 open over the keep-out
   * - Liberty
     - a timing model for the slow corner (SS, 0.63 V, 100 C) and one for
       the fast corner (FF). Paths through the register files rest on
       their typical-only timing view, so those figures are estimates.
   * - netlist
     - the final netlist with the scan chains stitched
   * - SPEF
     - the parasitics for each corner. The kit has one set of extraction
       rules, so the slow and fast SPEF carry the same RC.
   * - SDC
     - the constraints of each mode: ``func``, ``capture`` and ``shift``,
       written with both corners loaded, so that the port budgets count
       from the register that the flow's own reports use
   * - scan-chain description
     - every chain's stages in shift order, with their groups and parity
   * - IR reports
     - for the sustained workload and for shift at the offset: the power,
       the drop of each rail, its ten worst cell pins, and a voltage map of
       each rail with its pads outlined (``ir/treehopper_sq_ir.txt`` and
       ``ir/*.png``)

Each timing model holds the block as one cell, with setup and hold arcs at
the inputs and clock-to-output arcs at the outputs, all against the clock
pins. The clock-to-output arcs carry no OCV derate, so apply the top's 5%
derate (0.95 early, 1.05 late) to the block's cell as well. The setup and
hold arcs already hold the block's derated paths and clock latency.

The model gives each input its port wire as a lumped pin capacitance. The
first cell of every input sits at its pin, so that wire is short and a
driver at the top sees about the load that flat timing gives it. The setup
arc of ``scan_in[2]`` to ``rp_clk`` reads 87 ps (slow) and 54 ps (fast)
better in the model than flat, because the register-port crossing bounds
that path by a maximum delay without clock latency, which no Liberty arc can
hold. ``scan_in`` carries no data in function mode. ``make
check-timing-model`` compares both models with flat timing of the final
layout, the outputs at loads of 2, 4, 8 and 20 fF, and the run record
"Timing models against flat timing" gives its results. ``make
check-mode-sdc`` reads the capture and shift SDC views on the final design
at both corners and compares their setup and hold with the flow's own mode
reports.
