Scan groups at depth 44
=======================

The clock-group thresholds of the package were first set at depth 64. At
depth 44 they put SQ entries 0 to 27 in the west group, and stitching
reported the four shift edges as below, against a limit of 26%.

.. list-table::
   :header-rows: 1

   * - Edge
     - Before
     - After
   * - 0 (west)
     - 32.58%
     - 25.13%
   * - 1 (store queue)
     - 18.21%
     - 25.04%
   * - 2 (load queue)
     - 28.49%
     - 24.77%
   * - 3 (north and east, register port)
     - 20.72%
     - 25.06%

An SQ or LQ entry has about 86 scan flops. The thresholds now put SQ entries
0 to 15 in the west group, entry 43 in the load-queue group and LQ entries 31
to 43 in the north group. The scan report on the placed design reads::

   scan_report: shift edge 0 (group0) 3483 flops, 25.13% (specification 26%, requirement 27%)
   scan_report: shift edge 3 (group3, rp) 3473 flops, 25.06% (specification 26%, requirement 27%)
   scan_report: SLVT 2023 of 80354 cells, 2.52% (limit 32%; taps, fill and decap not counted)

The sixteen chains are 866 and 867 flops long, and four of them cross groups
through lockup latches. Placement setup slack moved from +9.1 ps to +3.3 ps
with the new assignment, which is within the spread between placements.
The shift simulation has not yet been run on this netlist.
