Runs
====

Each row is one run of the flow on the full-size design. Setup slack is at
the slow corner with the flow constraints, OCV and uncertainty, before the
clock tree (ideal clocks). Cells are placed cells without taps and macros.
Records of the runs that decided something follow the table.

.. list-table::
   :header-rows: 1

   * - Run
     - Commit
     - Depth
     - Stage reached
     - WNS (ps)
     - TNS (ps)
     - Hold (ps)
     - Overflow
     - DRC
     - Cells
     - Cell area (um2)
     - Record
   * - trial-64
     - ff59b95
     - 64
     - placement
     - -16.2
     - -28.4
     - not run
     - not run
     - not run
     - 106,192
     - not read
     - `trial synthesis`_
   * - trial-44
     - ff59b95
     - 44
     - placement
     - +44.7
     - 0
     - not run
     - not run
     - not run
     - 80,296
     - 18,024
     - `trial synthesis`_
   * - place-44
     - e273c9b
     - 44
     - placement, chains stitched
     - +3.3
     - 0
     - not run
     - not run
     - not run
     - 80,354
     - 18,018
     - `scan groups`_

.. _trial synthesis: trial_synthesis.rst
.. _scan groups: scan_groups.rst
