Hold buffers of release 1.0
===========================

The release 1.0 layout holds 7,002 hold buffers (BUFx2 and BUFx4 cells named
``holdNNNN``). The flow's hold repair placed them at the clock stage, at
global route and in the ECO, against the flow SDC with a 10 ps repair margin
on top of the 10 ps hold uncertainty. This record sorts them by the path
that they pad and by the check that needs them.

You can repeat it on any built layout with ``make hold-cells
HOLD_BUILD=FOLDER``, which writes one line per chain to
``build/hold_cells/chains.csv`` and the tables below to
``build/hold_cells/summary.rst``. ``make hold-cells-cases`` runs the summary
on broken copies of the timing tables, and ``make cell-classes`` counts the
placed cells of a final DEF by class.

What was run
------------

``make hold-cells`` was run on the release 1.0 build folder. Twelve sessions
of the layout tool, three at a time and four threads each, timed the final
database with the final SPEF at one corner each. Ten of them read, at slow
and at fast, the func, capture and shift mode constraints, the flow SDC once
on the built tree, and the flow SDC twice (first as a plain SDC, then on the
tree, as the clock stage of release 1.0 did). The last two timed the routed
stage with its own SPEF and the flow SDC, which is what the ECO started
from. Each session took 7 to 13 s and the summary 12 s, and the whole target
took 47 to 75 s. The sessions read pin properties only (earliest arrival at
each hold cell's input and output, hold slack at its output, and the
rising-edge clock arrival and hold slack at each register).

Definitions
-----------

The stage of a cell is the first of the saved DEFs of the clock stage,
global route, detailed route and ECO whose COMPONENTS section contains its
name. Detailed routing saved no new hold cell, because the routing stage
repairs only on the global routes.

A chain is a hold cell whose input is not driven by a hold cell, with every
hold cell that it drives directly or through other hold cells. 3,733 chains
are plain strings and 29 branch. The start of a chain is the set of ports,
registers, macros and ties found by tracing back from its first cell's input
through combinational cells. Its ends are the register, macro and output
pins found by tracing forward from all its cells' outputs. The class is the
first of these rules that holds:

.. list-table::
   :header-rows: 1

   * - Class
     - Rule
   * - scan port
     - every start, ties and ``test_mode`` aside, is ``scan_in`` or ``scan_en``
   * - port
     - every start is an input port
   * - register file
     - an end is a pin of a register-file macro
   * - flop to SI
     - every end is a scan-in pin and a start is a register
   * - logic
     - any other chain

For each constraint set and corner, a chain's slack is the worst hold slack
at its last cell's output, and its delay is the earliest arrival there less
that at its first cell's input. The cells that the check needs are the
fewest that keep the slack at 0 ps or more, if the chain's delay is shared
evenly among its cells and a removed cell takes exactly its share. A
branching chain keeps, on the path to each end, the cells nearest its head.
The margin column counts the cells needed to keep 10 ps under the flow SDC
read once. A chain that no mode constraint needs is padding. Its reason is
the first of flow SDC, doubled flow SDC and margin that needs a cell, or
none.

Results
-------

.. list-table:: Chains and cells by class and inserting stage
   :header-rows: 1

   * - Class
     - Chains
     - Cells
     - Cells at cts
     - Cells at route_global
     - Cells at route
     - Cells at eco
   * - port
     - 732
     - 3357
     - 2888
     - 358
     - 0
     - 111
   * - scan port
     - 30
     - 220
     - 220
     - 0
     - 0
     - 0
   * - flop to SI
     - 2477
     - 2582
     - 312
     - 927
     - 0
     - 1343
   * - register file
     - 253
     - 394
     - 314
     - 68
     - 0
     - 12
   * - logic
     - 270
     - 449
     - 132
     - 281
     - 0
     - 36
   * - Total
     - 3762
     - 7002
     - 3866
     - 1634
     - 0
     - 1502

.. list-table:: Chains that each check needs, by class
   :header-rows: 1

   * - Class
     - func.slow
     - func.fast
     - capture.slow
     - capture.fast
     - shift.slow
     - shift.fast
     - flow.slow
     - flow.fast
     - flow_twice.slow
     - flow_twice.fast
   * - port
     - 673
     - 690
     - 677
     - 654
     - 677
     - 654
     - 690
     - 694
     - 695
     - 702
   * - scan port
     - 3
     - 4
     - 4
     - 5
     - 4
     - 5
     - 4
     - 5
     - 24
     - 25
   * - flop to SI
     - 0
     - 12
     - 0
     - 12
     - 0
     - 12
     - 0
     - 12
     - 0
     - 12
   * - register file
     - 0
     - 96
     - 0
     - 96
     - 0
     - 96
     - 0
     - 96
     - 0
     - 96
   * - logic
     - 0
     - 0
     - 0
     - 50
     - 0
     - 50
     - 0
     - 50
     - 0
     - 50
   * - Total
     - 676
     - 802
     - 681
     - 817
     - 681
     - 817
     - 694
     - 857
     - 719
     - 885

.. list-table:: Chains / cells by the first check that needs them
   :header-rows: 1

   * - Class
     - sign-off mode
     - flow SDC
     - doubled flow SDC
     - margin
     - none
   * - port
     - 697 / 3283
     - 2 / 6
     - 6 / 29
     - 8 / 11
     - 19 / 28
   * - scan port
     - 5 / 46
     - 0 / 0
     - 20 / 149
     - 0 / 0
     - 5 / 25
   * - flop to SI
     - 12 / 30
     - 0 / 0
     - 0 / 0
     - 677 / 764
     - 1788 / 1788
   * - register file
     - 96 / 223
     - 0 / 0
     - 0 / 0
     - 74 / 83
     - 83 / 88
   * - logic
     - 50 / 151
     - 0 / 0
     - 1 / 6
     - 22 / 57
     - 197 / 235
   * - Total
     - 860 / 3733
     - 2 / 6
     - 27 / 184
     - 781 / 915
     - 2092 / 2164

.. list-table:: Cells needed against cells inserted
   :header-rows: 1

   * - Class
     - Inserted
     - Any sign-off mode
     - func
     - capture
     - shift
     - flow SDC
     - doubled flow SDC
     - flow SDC with 10 ps margin
   * - port
     - 3357
     - 1639
     - 1631
     - 1633
     - 1633
     - 1678
     - 1800
     - 2218
   * - scan port
     - 220
     - 8
     - 6
     - 8
     - 8
     - 10
     - 173
     - 13
   * - flop to SI
     - 2582
     - 12
     - 12
     - 12
     - 12
     - 12
     - 12
     - 695
   * - register file
     - 394
     - 96
     - 96
     - 96
     - 96
     - 96
     - 96
     - 181
   * - logic
     - 449
     - 51
     - 0
     - 51
     - 51
     - 52
     - 54
     - 113
   * - Total
     - 7002
     - 1806
     - 1745
     - 1800
     - 1800
     - 1848
     - 2135
     - 3220

Of the 7,002 cells, 1,806 are needed by a mode constraint at some corner.
The flow SDC read once adds 42, the 10 ps margin 1,372 and the doubled
reading 177 more, which leaves 3,605 cells that nothing needs.

The first reading of these chains had counted 708 port chains with 3,292
buffers, 2,557 flop-to-SI chains with 2,772, 481 logic chains with 798, 351
register-file buffers, and 16 scan-port chains with 140, which makes 7,353
buffers in all, 351 more than the layout holds. The count above covers each
cell once:

.. list-table::
   :header-rows: 1

   * - Class
     - First reading, chains / cells
     - This count, chains / cells
   * - port
     - 708 / 3,292
     - 732 / 3,357
   * - scan port
     - 16 / 140
     - 30 / 220
   * - flop to SI
     - 2,557 / 2,772
     - 2,477 / 2,582
   * - register file
     - not given / 351
     - 253 / 394
   * - logic
     - 481 / 798
     - 270 / 449
   * - Total
     - 7,353 cells
     - 3,762 / 7,002

Causes
------

The doubled reading of the flow SDC explains the scan-port chains only. On
its second reading, the functional port budgets are set without
``-add_delay``, which replaces the delays of the first reading on those
ports, test_clk's included. The clock stage's log of release 1.0 warns of
this replacement for each of the six budget commands (the first at
``cm_store[0]``), and the lines are kept with the tool notes. A separate
``report_checks -path_delay min`` session on the final layout at fast, with
the doubled reading and not part of the target, showed that ``ld_addr[0]``
and ``rn_valid[0]`` start at 201.4 ps on
test_clk (the mean arrival), while ``scan_in[3]`` on clk and test_clk and
``scan_en`` on test_clk start at 0 ps. Only ``scan_in``, ``scan_en`` and
``test_mode`` kept delays that count from the clock source. Of the 220
scan-port cells, 173 are needed under the doubled reading and 8 under the
mode constraints. Twelve scan-port chains end on SE pins and clock gate
enables, which no mode times because ``scan_en`` is held by case analysis in
each of them.

The port chains are real hold paths: 697 of 732 chains are needed at some
corner, mostly at fast (1,624 cells at func fast against 1,059 at func
slow). They are long, though. A port chain has 5 cells at the median and
keeps a median of 39.6 ps of hold slack at its worst mode and corner, and
661 of them could lose 2 or 3 cells. Of the 1,718 cells beyond the mode
checks' need, the margin would keep 579 and the doubled reading 161. Most
port cells (2,888 of 3,357) came from the clock stage, which repaired on
wires estimated from placement. Whether those estimates explain the rest was
not checked.

The flop-to-SI chains join neighbouring registers of one scan chain. All but
one of the 2,477 join registers on different clock leaves. The mean clock
arrivals of the two registers differ by 1.2 ps at the median, but the late
capture clock less the early launch clock, before the common-path credit, is
33.5 ps at the median. That on-chip variation of the unshared clock paths,
with the 10 ps uncertainty and the register's hold time, leaves a median of
11.8 ps of slack without the chain at shift fast, so the checks need 12 of
the 2,582 cells and the margin 694. The other 1,788 cells meet the margin
without their chain. Of these, 1,209 came from the ECO and 558 from the
repair at global route. The routed stage, which the ECO started from, had a
median of 15.7 ps at the SI pins that the ECO's chains now feed, and only 2
of 1,274 were under the 10 ps margin. The ECO's log gives the same count of
2 endpoints under the margin and reports 1,502 hold buffers inserted for
them (these lines are kept with the tool notes as well).

.. list-table:: Chains inserted by the ECO, against the routed stage's slack at their register
   :header-rows: 1

   * - Class
     - Chains
     - Cells
     - Chains ending on a register
     - Median slack before (ps)
     - Under 10 ps before
     - Under 0 ps before
   * - port
     - 1
     - 1
     - 0
     - 
     - 0
     - 0
   * - flop to SI
     - 1274
     - 1274
     - 1274
     - 15.7
     - 2
     - 0
   * - register file
     - 6
     - 6
     - 0
     - 
     - 0
     - 0
   * - logic
     - 29
     - 29
     - 29
     - 19.4
     - 0
     - 0
   * - Total
     - 1310
     - 1310
     - 1303
     - 15.8
     - 2
     - 0

.. list-table:: Register-to-SI chains by clock leaf (shift.fast)
   :header-rows: 1

   * - Ends
     - Chains
     - Cells
     - Median skew (ps)
     - Median late capture less early launch (ps)
     - Median slack without the chain (ps)
     - Chains with capture clock later
     - Cells needed by sign-off
     - Cells needed with 10 ps margin
     - Cells of chains that nothing needs
   * - Same leaf
     - 1
     - 1
     - 0.2
     - 28.3
     - 9.8
     - 1
     - 0
     - 1
     - 0
   * - Different leaves
     - 2476
     - 2581
     - 1.2
     - 33.5
     - 11.8
     - 1794
     - 12
     - 694
     - 1788
   * - Registers not found
     - 0
     - 0
     - 
     - 
     - 
     - 0
     - 0
     - 0
     - 0

The skew columns use each register's own rising-edge arrival, early and
late. The credit for the common clock path is left out, so the late less
early figure overstates what the check sees.

Placed cells by class
---------------------

``make cell-classes OUT=FOLDER`` on the release 1.0 final DEF gives the
counts below. A clock net is one that the DEF marks ``USE CLOCK``, and pin
directions come from the kit's LEF. The clock-tree buffers are the instances
named ``clkbuf`` or ``clkload`` and any buffer or inverter that drives a
clock net, and the clock gates and the two clock muxes are the other cells
that drive one. Every one of the 1,074 clock-tree buffers is named
``clkbuf`` and drives a clock net. The port buffers are the instances named
``input``, ``output`` and ``scan_input`` with a number.

.. list-table::
   :header-rows: 1

   * - Class
     - Cells
   * - Taps (left out)
     - 6,406
   * - Fill and decap (left out)
     - 79,081
   * - Register-file macros
     - 22
   * - Hold buffers
     - 7,002
   * - Port buffers
     - 1,266
   * - Clock-tree buffers and inverters
     - 1,074
   * - Clock gates and muxes
     - 500
   * - Other cells
     - 77,575
   * - Placed cells without taps
     - 87,439
   * - Standard cells without taps
     - 87,417

The readme's 87,417 placed cells are the standard cells without taps. The
placed cells without taps are 22 more, because the 22 register-file macros
are counted with them.

What was not checked
--------------------

No cell was removed and retimed. The count of cells needed assumes that a
removed cell takes its share of the chain's delay and changes no load, slew
or wire, and that setup is not at stake. The typical corner was not timed,
and neither was the clock stage's own database on its estimated wires. The
classes rest on the layout's connectivity alone, so a chain that a path from
a port and from a register share is put in the class of its first rule.
