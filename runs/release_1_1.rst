Release 1.1
===========

Release 1.1 is commit 2e3c6a5. It brings the hold repair back within the
cell plan, as the record `hold cells and area recovery`_ describes, and
leaves the RTL, the outline and the margins of the constraints as release
1.0 had them. Its layout inputs are those of commit 9f852b4, the candidate
that first passed the main sign-off run, and the commits between them
changed only documents, run records and the tools' readme.

``make signoff SIGNOFF_FLAGS=--record`` rebuilt it from a clean checkout
(synthesis to GDS in 724 s), and every one of its 27 steps passed. ``make
release`` then ran the sign-off command with ``--release`` on the same
build, in its own folder::

   SIGNOFF PASS treehopper_sq: 29 passed; not applicable: frozen, antenna, levels, faults, record
   SIGNOFF PASS treehopper_sq-shift: 29 passed; not applicable: frozen, antenna, levels, faults, record
   SIGNOFF PASS treehopper_sq: 30 passed; not applicable: frozen, antenna, levels, faults   (--release)

The first two lines are the whole runs of ``make signoff`` and the third is
the release run. The record check was not applicable in the first two,
because they wrote the figures, and it passed (25 of 25 items) against the
figures in ``runs/signoff.csv`` in the release run.

The rebuilt final DEF and netlist are identical, byte for byte, to those of
the candidate's build, and both whole runs recorded the candidate's figures
again. Only the shift configuration's rows of ``runs/signoff.csv`` changed,
from release 1.0's figures to release 1.1's.

``make release`` was started while the worst-offset step ran, after both
whole runs had ended, because that step takes about 4 GB of memory. It then
shared the machine with the remaining steps of ``make signoff``, which write
nothing that the release run reads.

The lines that the runs printed are in ``excerpts/release_1_1.txt``.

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
     - 724
   * - signoff
     - pass
     - 4554
   * - signoff-shift
     - pass
     - 4008
   * - signoff-offset
     - pass
     - 1908
   * - views
     - pass
     - 61
   * - check-lef
     - pass
     - 2
   * - check-lef-cases
     - pass
     - 8
   * - check-gds
     - pass
     - 25
   * - check-gds-cases
     - pass
     - 69
   * - check-timing-model
     - pass
     - 16
   * - check-timing-model-broken
     - pass
     - 11
   * - check-mode-sdc
     - pass
     - 10
   * - check-mode-sdc-cases
     - pass
     - 26
   * - ir-report-cases
     - pass
     - 6
   * - check-slack
     - pass
     - 2
   * - scan-description-cases
     - pass
     - 23
   * - scan-sim
     - pass
     - 212
   * - scan-sim-bad-description
     - pass
     - 199
   * - scan-report
     - pass
     - 8
   * - floorplan-check
     - pass
     - 13
   * - cell-classes
     - pass
     - 5
   * - cell-classes-cases
     - pass
     - 1
   * - hold-cells
     - pass
     - 62
   * - hold-cells-cases
     - pass
     - 105
   * - sim-four-state
     - pass
     - 448
   * - equiv
     - pass
     - 36

The constraint audits (sdc, exceptions, clocks and constrained) finish
last in each whole run, 66 to 75 minutes in, and the patience of 6 in the
sign-off configuration gives each 120 minutes. The worst-offset
step passes when its run gives the IR items, and it misses the limit there
by design of the case.

Release 1.0 against release 1.1
-------------------------------

Every figure comes from sign-off's runs of the two releases, but for the
cell classes, which ``make cell-classes`` counted on each final DEF.

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.0 (7853977)
     - Release 1.1 (2e3c6a5)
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
     - 53.5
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
     - 0.89% VDD, 0.98% VSS
   * - IR drop, sustained workload, at the worst offset
     - 4.10% VDD, 2.99% VSS
     - 4.03% VDD, 2.98% VSS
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
both corners loaded. On release 1.1 every setup and hold figure of both
views agrees with the flow reports within 0.05 ps.

``make check-timing-model`` now also times the output arcs at 2, 8 and 20
fF. On release 1.1 every case passes with no fault at both corners and all
four loads.

``make cell-classes`` and ``make hold-cells`` count the final design's
cells by class and its hold cells by class, stage and check. On release
1.1, 530 of the 817 hold buffers are needed by a sign-off mode at some
corner, against 1,806 of 7,002 on release 1.0 (``hold cells of release
1.0``).

Not run or not judged
---------------------

The capture-mode hold figures of 1.1 include the paths from ``scan_en``,
so they are not the same checks as release 1.0's. The first-AND case of the
equivalence check stays undecided (a listed miss). The sweep counter's
bit 14 and two control mutants survive. The DRC deck ran on 63 of the die's
315 windows, as sign-off chooses them. The worst offset misses the IR limit
by design of the case.

.. _hold cells and area recovery: hold_recovery.rst
