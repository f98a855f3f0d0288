Release 1.1
===========

The candidate of release 1.1 is commit 9f852b4. It brings the hold repair
back within the cell plan, as the record `hold cells and area recovery`_
describes, and leaves the RTL, the outline and the margins of the
constraints as release 1.0 had them. ``make signoff SIGNOFF_FLAGS=--record``
rebuilt it from a clean checkout (synthesis to GDS in 679 s) and passed its
checkout, rebuild and main sign-off steps::

   SIGNOFF PASS treehopper_sq: 29 passed; not applicable: frozen, antenna, levels, faults, record

During the next step, the whole run of the shift configuration, every
process of the session was stopped, so the run ended there. ``make
release`` had been started beside it once the main run had written
``runs/signoff.csv``, and was killed two minutes in, with the machine's
memory shared by two whole runs. The shift configuration's whole run, the
worst-offset run and the release bars are therefore not run on 1.1. The
remaining steps of ``make signoff`` were then run one at a time on the same
build, with the options that ``make signoff`` gives them, and the shift
power and IR items were run alone for the IR reports.

The main run took 3,969 s. Its constraint audits of each mode's slow corner
took about 53 minutes, within the 120 minutes that the patience of 6 in the
sign-off configuration allows. An earlier whole run on the same layout (run
hold-eco), which shared the machine with the flow and the CI, had timed them
out at 60 minutes.

The lines that the runs printed are in ``excerpts/release_1_1.txt``, and
``runs/signoff.csv`` holds the figures that the main run recorded.

.. list-table:: Steps of ``make signoff``
   :header-rows: 1

   * - Step
     - Result
     - Time (s)
   * - checkout
     - pass
     - 0
   * - rebuild
     - pass
     - 679
   * - signoff
     - pass
     - 3969
   * - signoff-shift
     - stopped, not run to its end
     - 
   * - signoff-offset
     - not run
     - 
   * - views (models, LEF, SDC, scan description)
     - pass, run alone
     - 54
   * - check-lef, check-lef-cases
     - pass, run alone
     - 2, 9
   * - check-gds, check-gds-cases
     - pass, run alone
     - 26, 72
   * - check-timing-model, check-timing-model-broken
     - pass, run alone
     - 15, 14
   * - check-mode-sdc, check-mode-sdc-cases
     - pass, run alone
     - 10, 27
   * - check-slack (final)
     - pass, run alone
     - 3
   * - scan-description-cases, scan-sim
     - pass, run alone
     - 24, 215
   * - scan-sim-bad-description
     - pass, run alone
     - 219
   * - views-ir, ir-report-cases
     - running when this record was written, result not recorded
     - 
   * - scan-report, floorplan-check
     - pass, run alone
     - 8, 16
   * - cell-classes, cell-classes-cases, hold-cells, hold-cells-cases
     - pass, run alone
     - 6, 1, 57, 101
   * - sim-four-state
     - pass, run alone
     - 620
   * - equiv (final netlist, 41 s to prove)
     - pass, run alone
     - 47

Release 1.0 against release 1.1
-------------------------------

Every figure comes from sign-off's runs of the two releases, but for the
cell classes, which ``make cell-classes`` counted on each final DEF.

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.0 (7853977)
     - Release 1.1 (9f852b4)
   * - Placed cells without taps
     - 87,417
     - 81,013
   * - Hold buffers
     - 7,002
     - 817
   * - Port buffers
     - 1,266
     - 1,267, of them 640 hold cells
   * - Clock-tree buffers and inverters
     - 1,074
     - 1,074
   * - Clock gates and clock muxes
     - 500
     - 500
   * - Other cells
     - 77,575
     - 77,355
   * - Taps
     - 6,406
     - 6,406
   * - Cell area (um2)
     - 12,748.9
     - 12,248.9
   * - Power, sustained workload (mW)
     - 97.5
     - 96.9
   * - Power, shift (mW)
     - 53.6
     - 53.5 (power and IR items alone)
   * - Setup, func at SS (ps)
     - +26.5
     - +53.6
   * - Setup, capture and shift at SS (ps)
     - +2,222.1 and +2,222.1
     - +1,846.5 and +2,266.1
   * - Hold, func, FF / TT / SS (ps)
     - +10.8 / +19.8 / +41.4
     - +1.3 / +9.4 / +17.9
   * - Hold, capture, FF / TT / SS (ps)
     - +10.8 / +21.8 / +35.3
     - +1.3 / +9.4 / +14.0
   * - Hold, shift, FF / TT / SS (ps)
     - +10.8 / +21.8 / +35.3
     - +1.3 / +9.4 / +17.9
   * - IR drop, sustained workload, at the offset
     - 1.69% VDD, 1.52% VSS
     - 1.51% VDD, 1.43% VSS
   * - IR drop, shift, at the offset
     - 0.88% VDD, 0.98% VSS
     - 0.89% VDD, 0.98% VSS (power and IR items alone)
   * - IR drop, sustained workload, at the worst offset
     - 4.10% VDD, 2.99% VSS
     - not run
   * - Wire length (um)
     - 748,381
     - 736,881

Capture mode now leaves ``scan_en`` free, so its hold figures of release
1.1 also cover the paths from ``scan_en`` to every scan-enable pin and
group-gate enable, which no mode of release 1.0 timed.

Checks added since release 1.0
------------------------------

``make check-mode-sdc`` reads the capture and shift SDC views on the final
design at both corners. It first found the views of release 1.0 3.6 ps
optimistic in hold at the slow corner, because they had been written with
the slow corner alone loaded and so counted their port budgets from another
register than the flow's two-corner reports. The views are now written with
both corners loaded. On release 1.1 every setup and hold figure of both views agrees with the flow reports within 0.05 ps.

``make check-timing-model`` now also times the output arcs at 2, 8 and
20 fF. On release 1.1 every case passes with no fault at both corners and all four loads.

``make cell-classes`` and ``make hold-cells`` count the final design's
cells by class and its hold cells by class, stage and check. On release
1.1, 530 of the 817 hold buffers are needed by a sign-off mode at some
corner, against 1,806 of 7,002 on release 1.0 (``hold cells of release
1.0``).

Not run or not judged
---------------------

The whole run of the shift configuration, the power and IR run at the worst
offset and ``make release`` were not run on 1.1, so the release bars and
the record check against ``runs/signoff.csv`` are open. The shift power and
IR items were run alone (``--only power,ir``), and the other sign-off items
of the shift configuration were not. The results of
``views-ir`` and ``ir-report-cases`` were not recorded. The capture-mode hold figures of 1.1 include the scan_en paths,
so they are not the same checks as 1.0's.

.. _hold cells and area recovery: hold_recovery.rst
