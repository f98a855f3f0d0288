Runs
====

Each row is one run of the flow on the full-size design. Setup slack is at
the slow corner with the flow constraints, OCV and uncertainty, before the
clock tree (ideal clocks) for runs that stop at placement, and on the flow's
own extraction in function mode for routed runs. Hold is at the fast corner. Cells are placed cells without taps and macros.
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

   * - route-macros
     - 163eb47
     - 44
     - detailed route, not clean
     - +27.7
     - 0
     - +10.0 (FF)
     - 72 edges over the reserve
     - 2,552, then 32
     - not counted
     - 18,802
     - `routing at the macros`_
   * - route-44
     - 1889d06
     - 44
     - detailed route, clean
     - +29.5
     - 0
     - +8.7 (FF)
     - 161 edges over the reserve, none over capacity
     - 0
     - 79,441
     - 18,645
     - `routing at the macros`_
   * - signoff-1
     - 3e6772f
     - 44
     - whole sign-off run (partly read)
     - met in every mode
     - 0
     - met in every mode
     - none
     - 0
     - 79,441
     - 18,645
     - `first sign-off`_
   * - signoff-2
     - 37f4d23
     - 44
     - whole sign-off run
     - +24.3 (func, SS)
     - 0
     - +9.6 (FF, every mode)
     - none
     - 0
     - 80,642 (87,048 with the taps)
     - 18,665
     - `second sign-off`_
   * - signoff-3
     - 384266a
     - 44
     - whole sign-off run, both configurations
     - +30.3 (func, SS)
     - 0
     - +7.3 (FF, every mode)
     - none
     - 0
     - 84,676 (91,082 with the taps)
     - 12,550
     - `third sign-off`_
   * - pins-trial
     - d227dff without the second repair at global route
     - 44
     - global route, stopped at -39.2 ps after repair
     - -39.2 (func, SS, global route)
     - -39.2
     - +33.6 (SS)
     - none
     - not run
     - not read
     - not read
     - `timing models against flat timing`_
   * - pins
     - d227dff
     - 44
     - final, views and their checks
     - +19.1 (func, SS, flow's own)
     - 0
     - +9.6 (FF, every mode, flow's own)
     - none
     - 0
     - not read
     - not read
     - `timing models against flat timing`_
   * - release-1.0
     - 7853977
     - 44
     - whole sign-off run, both configurations, and the release bars
     - +26.5 (func, SS)
     - 0
     - +10.8 (FF, every mode)
     - none
     - 0
     - 87,417 (93,823 with the taps)
     - 12,749
     - `release 1.0`_
   * - hold-sdc
     - 0e301cd
     - 44
     - final, and the sign-off slack check
     - +21.0 (func, SS, flow's own)
     - 0
     - +2.4 (FF, every mode, flow's own); +0.9 in sign-off
     - none
     - 0
     - 82,035
     - not read
     - `hold cells and area recovery`_
   * - hold-ports
     - 5e23a6e
     - 44
     - final
     - +38.4 (func, SS, flow's own)
     - 0
     - +1.0 (FF, every mode, flow's own)
     - none
     - 0
     - 81,010
     - not read
     - `hold cells and area recovery`_
   * - hold-eco
     - 642b101
     - 44
     - final, views and their checks, whole sign-off run (four checks timed out)
     - +38.4 (func, SS, flow's own)
     - 0
     - +3.2 (FF, every mode, flow's own)
     - none
     - 0
     - 81,013
     - 12,249
     - `hold cells and area recovery`_
   * - release-1.1
     - 2e3c6a5
     - 44
     - make signoff, every step passed (SIGNOFF PASS for both configurations), and make release
     - +53.6 (func, SS)
     - 0
     - +1.3 (FF, every mode)
     - none
     - 0
     - 81,013 (87,419 with the taps)
     - 12,249
     - `release 1.1`_
   * - release-1.2
     - 2df6b7b
     - 44
     - make signoff, every step passed (SIGNOFF PASS for both configurations), and make release; layout identical to release-1.1
     - +53.6 (func, SS)
     - 0
     - +1.3 (FF, every mode)
     - none
     - 0
     - 81,013 (87,419 with the taps)
     - 12,249
     - `release 1.2`_
   * - 1.3-first
     - 9664439
     - 44
     - detailed route stopped, 391 router violations
     - not read
     - not read
     - not read
     - 247 edges over the reserve, none over capacity
     - 391
     - not read
     - not read
     - `release 1.3`_
   * - 1.3-padded
     - b280846
     - 44
     - final, sign-off's slack and power checks alone
     - +38.3 (func, SS)
     - 0
     - +0.3 (FF)
     - none
     - 0
     - not read
     - 12,282
     - `release 1.3`_
   * - 1.3-padded-drain
     - 12a5310
     - 44
     - final, sign-off's slack and power checks alone (99.54 mW)
     - +33.1 (func, SS)
     - 0
     - +1.9 (FF)
     - none
     - 0
     - not read
     - 12,461
     - `release 1.3`_
   * - 1.3-clustered
     - 458c1b5
     - 44
     - final, sign-off's slack and power checks alone (98.63 mW)
     - +38.0 (func, SS)
     - 0
     - +1.9 (FF)
     - none
     - 0
     - not read
     - 12,227
     - `release 1.3`_
   * - 1.3-gated
     - 2db98f9
     - 44
     - final, the flow's own timing
     - +11.9 (func, SS)
     - 0
     - +1.4 (FF)
     - none
     - 0
     - not read
     - not read
     - `release 1.3`_
   * - candidate-1.3
     - dd5abfa
     - 44
     - make signoff: main run SIGNOFF FAIL on the power goal alone (98.48 mW), shift run SIGNOFF PASS; make release not run
     - +37.1 (func, SS)
     - 0
     - +1.3 (FF, every mode)
     - none
     - 0
     - 81,201 (87,607 with the taps)
     - 12,272
     - `release 1.3`_
   * - 1.3-reset-writes
     - 919f1f4
     - 44
     - final, sign-off's slack and power checks alone (96.84 mW); placed cells over the goal
     - +26.1 (func, SS)
     - 0
     - -0.5 (FF, every mode)
     - none
     - 0
     - 82,718 (from the final DEF)
     - not read
     - `release 1.3`_
   * - release-1.3
     - 72df442
     - 44
     - make signoff: SIGNOFF PASS for both configurations, 31 of 34 steps (the other three passed when run again at 5812fc7 and 1387382), and make release
     - +47.1 (func, SS)
     - 0
     - +1.9 (FF, every mode)
     - none
     - 0
     - 81,221
     - 12,295
     - `release 1.3`_
   * - release-1.4
     - 1348bf2
     - 44
     - make signoff: SIGNOFF PASS for both configurations, 34 of 34 steps, and make release; layout byte-identical to release 1.3
     - +47.1 (func, SS)
     - 0
     - +1.9 (FF, every mode)
     - none
     - 0
     - 81,221
     - 12,295
     - `release 1.4`_

The check of the hand-off timing models against flat timing has a record of
its own, `timing models against flat timing`_, and so do the hold buffers of
release 1.0, `hold cells of release 1.0`_.

.. _trial synthesis: trial_synthesis.rst
.. _scan groups: scan_groups.rst
.. _routing at the macros: routing_macros.rst
.. _first sign-off: signoff_first.rst
.. _power grid and IR drop: ir_grid.rst
.. _second sign-off: signoff_second.rst
.. _third sign-off: signoff_third.rst
.. _timing models against flat timing: timing_model_check.rst
.. _release 1.0: release_1_0.rst
.. _hold cells and area recovery: hold_recovery.rst
.. _hold cells of release 1.0: hold_cells_1_0.rst
.. _release 1.1: release_1_1.rst
.. _release 1.2: release_1_2.rst
.. _release 1.3: release_1_3.rst
.. _release 1.4: release_1_4.rst
