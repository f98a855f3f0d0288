Hold cells and area recovery
============================

Release 1.0 placed 87,417 standard cells without taps, where the
specification plans about 80,000. Of these, 7,002 were hold buffers, and the
record `hold cells of release 1.0`_ found that a sign-off mode needs 1,806
of them at either corner. This record gives the cause of each class, the
fix that went into the flow, and the runs that judged them. The RTL, the
outline and the margins of the constraints were not changed.

Causes and fixes
----------------

**The clock stage read its SDC twice.** The clock stage read the flow SDC
before the tree, for the tree builder, and again on the built tree. The
second reading replaced the port delays given without ``-add_delay`` and
left the others in place, so every ``scan_in``, ``scan_en`` and
``test_mode`` delay still counted from the clock source, 200 to 330 ps ahead
of the registers. After the tree the flow reported -341.2 ps of hold at the
slow corner, and repair ended at -185.9 ps with 220 cells on these inputs,
of which the modes need 8. The procedure that reads an SDC on the built
tree now removes every port delay first. This reading also drove the scan
ports' share of the 1.0 padding only, because the functional inputs'
delays were replaced on the second reading.

**Hold repair padded far past its margin.** The flow repaired hold to
10 ps above the 10 ps hold uncertainty at every stage, and the repair also
padded ends that met that margin narrowly. At global route 198 ends that
already met hold took 1,425 buffers, and the ECO took 1,502 buffers to move
hold from +9.6 to +11.6 ps. Most of these sit on scan-in pins: 2,582 cells
between neighbouring flops, of which the modes need 12. Hold repair now
repairs only the ends under its margin, and each stage has its own margin:

.. list-table:: Hold repair margins
   :header-rows: 1

   * - Stage
     - Margin (ps)
     - Measured change in hold to the next timing
   * - clock stage, on placement estimates
     - 2.0
     - routing repairs again, and the clock stage's cells fell from 1,333
       at 2 ps to 1,269 at 0 ps, so the margin costs little here
   * - global route
     - 2.0
     - -2.2 ps (run hold-sdc) and -1.0 ps (run hold-ports) from the global
       routes to the extracted wires, worst end in function mode
   * - ECO, on extracted wires
     - 3.0
     - -1.5 ps from the flow's extracted timing (+2.4 ps in every mode) to
       sign-off (+0.9 ps at FF in every mode) on run hold-sdc, and -0.7 to
       -1.0 ps on release 1.0

The ECO now also runs where the routed design meets hold but not the ECO's
margin. Run hold-ports had left the ECO with +1.0 ps against 2 ps.

**Each input needs a cell's delay.** An input budget counts from the early
clock arrival at the reference register, and the hold check at the port
register takes its late arrival, with no common-path credit between the two
clock paths. The spread between the two is about 34 ps at the fast corner,
even where the two registers have the same mean arrival. For
``cm_store[0]`` on the clock stage of run hold-sdc:

::

   0.0  198.3 v input external delay
  14.1  213.1 v input1/Y (BUFx2_ASAP7_75t_R)
  30.3  243.4 v hold13317/Y (HB3xp67_ASAP7_75t_R)
  22.5  265.9 v hold13318/Y (HB2xp67_ASAP7_75t_R)
   1.0  232.1 ^ commit_store[0]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_R)
  10.0  242.1   clock uncertainty
   2.4  244.5   library hold time
         21.5   slack (MET)

Each such input needs about 32 ps after its port buffer, about one hold
cell's delay (30.3 ps for the HB3xp67 above, 34 ps for HB4xp67 in the kit's
tables at a light load), so 531 of 696 port chains of run hold-sdc took two
cells. The choice of hold cells hardly mattered: with the four hold cells,
the largest alone, or the smallest and the largest, the clock stage added
1,333, 1,323 and 1,337 cells. The port buffer of an input that misses hold
after the tree is therefore made the largest hold cell (HB4xp67), where its
setup slack at the slow corner exceeds 100 ps, and put back where its slew
exceeds 150 ps. The port buffer then serves as the first delay cell. On run
hold-ports this made 614 port buffers hold cells and put 94 back, and the
clock stage inserted 607 hold cells where it had inserted 1,387.

**The kit's hold cells.** The dont_use list bars every cell with ``xp`` in
its name, which also bars the kit's hold cells. They give about twice the
delay of a buffer of the same area (34 ps for HB4xp67 against 18 ps for
BUFx4 at the fast corner, both 0.102 um2), and hold repair now takes them
alone.

Ideas weighed and not taken
---------------------------

**Write clocks of the register files ahead of the registers.** The write
side has setup to spare at the slow corner on release 1.0 (+98.8 ps on
``wdata_in``, +166.8 ps on ``waddr_in``, +212.7 ps on ``wen_in``), so a lead
of the write clock pins would save the hold cells at the macros' write
inputs. Their class held 394 cells on release 1.0, of which the modes need
96 at the fast corner. After the fixes above the cell goal was met with
room, so the write clock pins stay balanced with the read clock pins and
the registers. The read clock pins cannot lead, because ``raddr_in`` has
+38.8 ps of setup at the slow corner.

**Scan order after the tree.** Neighbouring scan flops on different clock
leaves differ by only 1.2 ps in mean arrival. Their hold cells came from
the margin padding, not from skew, and the fixes above removed nearly all
of them, so the chains keep their order from placement.

Runs
----

.. list-table:: Runs of the recovery, flow timing on extracted wires
   :header-rows: 1

   * - Run
     - Commit
     - Change
     - Hold cells at the clock stage
     - Hold cells in all
     - Standard cells without taps
     - Setup, func SS (ps)
     - Hold, FF (ps)
   * - release 1.0
     - 7853977
     - none
     - 3,866
     - 7,002
     - 87,417
     - +19.1
     - +11.5
   * - hold-sdc
     - 0e301cd
     - SDC read once on the tree, hold cells, 2 ps margins, ends under the
       margin only
     - 1,387
     - 1,517
     - 82,035
     - +21.0
     - +2.4
   * - hold-ports
     - 5e23a6e
     - inputs that miss hold get a hold cell as their port buffer
     - 607
     - 814
     - 81,010
     - +38.4
     - +1.0
   * - hold-eco
     - 642b101
     - the ECO repairs to 3 ps where the routed design lies under it
     - 607
     - 817
     - 81,013
     - +38.4
     - +3.2

The whole sign-off run on run hold-eco passed every check that finished,
with the same figures as the main run of release 1.1 on the same layout,
but its constraint audits (sdc, exceptions, clocks and constrained) timed
out at 60 minutes while the machine was shared, and its record check failed
against the figures of release 1.0.

Hold cells in all count the cells that hold repair inserted and that the
final design holds, without the port buffers that became hold cells (640 on
run hold-eco, 520 of them made so by the clock stage and the rest sized so
by later repairs). The sign-off ``slack`` check on run
hold-sdc passed 54 of 54 items, with hold at +0.9 ps at FF in every mode.

Not checked
-----------

The margins rest on the worst end of each run, not on a distribution of
every end. The trial counts of hold cells at the clock stage come from
sessions that removed the clock stage's hold cells and repaired again, not
from whole runs.

.. _hold cells of release 1.0: hold_cells_1_0.rst
