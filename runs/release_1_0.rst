Release 1.0
===========

Release 1.0 is commit 7853977. ``make signoff SIGNOFF_FLAGS=--record``
rebuilt it from a clean checkout (synthesis to GDS in 782 s) and ran
every step, and ``make release`` ran the sign-off command with ``--release``
on the same build, in its own folder:

   SIGNOFF PASS treehopper_sq: 29 passed; not applicable: frozen, antenna, levels, faults, record
   SIGNOFF PASS treehopper_sq-shift: 29 passed; not applicable: frozen, antenna, levels, faults, record
   SIGNOFF PASS treehopper_sq: 30 passed; not applicable: frozen, antenna, levels, faults   (--release)

The first two lines are the whole runs of ``make signoff`` and the third is
the release run. The record check was not applicable in the first two,
because they wrote the figures, and it passed in the release run (25 of 25
items).

The lines that the runs printed are in ``excerpts/release_1_0.txt``, and
``runs/signoff.csv`` holds the figures that the first run recorded. The
step of the four-state runs was renamed ``sim-four-state`` after this run,
and the table and excerpts give it under that name.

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
     - 782
   * - signoff
     - pass
     - 4624
   * - signoff-shift
     - pass
     - 4329
   * - signoff-offset
     - pass
     - 1736
   * - views
     - pass
     - 51
   * - check-lef
     - pass
     - 2
   * - check-lef-cases
     - pass
     - 9
   * - check-gds
     - pass
     - 26
   * - check-gds-cases
     - pass
     - 94
   * - check-timing-model
     - pass
     - 13
   * - check-timing-model-broken
     - pass
     - 11
   * - ir-report-cases
     - pass
     - 5
   * - check-slack
     - pass
     - 2
   * - scan-description-cases
     - pass
     - 26
   * - scan-sim
     - pass
     - 172
   * - scan-sim-bad-description
     - pass
     - 232
   * - scan-report
     - pass
     - 9
   * - floorplan-check
     - pass
     - 16
   * - sim-four-state
     - pass
     - 533
   * - equiv
     - pass
     - 33

The worst-offset step passes when its run gives the IR items, and it missed
the limit there by design of the case (4.10% VDD, 2.99% VSS).

Between signoff-3 and this run, the hand-off views and their checks were
added, and four changes reached the layout:

- The first cell of every input stands at its pin, and no repair puts a
  cell on the port wire. Before, the timing models lumped port wires of up
  to 29.4 fF into their pins, and a driven input read up to 16.4 ps apart
  from flat timing ("Timing models against flat timing").
- Routing repairs once more where setup is still missed after the first
  repair at global route. With the input change, one endpoint of the load
  array came out 39.2 ps short after the first repair and +11.4 ps after the
  second.
- A bump feeds only the M9 stripes whose centre lines lie under its pad.
  Before, stripes that only touched a pad were fed too, and some feed points
  lay up to 1 um outside it (VDD 162 to 144 points, VSS 162 to 135).
- The ECO sizes up a clock buffer whose pin slew exceeds 66 ps at the slow
  corner. The first sign-off run of this layout failed the clocks check on
  one flop's clock pin at 61.1 ps against 60 ps at the typical corner
  (``u_load_array.g_block[2].g_pipe[0].copy_addr[40]``, 74.4 ps at the slow
  corner), on a leaf of 15 flops of which this one had been placed 20 um
  from the rest. Its BUFx6f became a BUFx12f, and the worst clock pin then
  read 42.4 ps at the typical corner in the flow's own timing.

The GDS merge also changed. The register-file cells now carry the pin
labels and outline of their LEF, but no metal, because the abstract's
supply bars stand 24 nm from its signal pins and, once drawn, put 160
M4.S.2 markers into the DRC.

.. list-table::
   :header-rows: 1

   * - Figure
     - signoff-3 (384266a)
     - release-1.0 (7853977)
   * - Verdict
     - SIGNOFF PASS (both configurations)
     - SIGNOFF PASS (both configurations and the release bars)
   * - Setup slack, func, SS
     - +30.3 ps
     - +26.5 ps
   * - Hold slack, FF, every mode
     - +7.3 ps
     - +10.8 ps
   * - Worst clock-pin slew, TT
     - not read
     - 43.3 ps (60 ps limit)
   * - Power, workload
     - 97.0 mW
     - 97.5 mW
   * - IR drop, workload, VDD and VSS
     - 1.52%, 1.62%
     - 1.69%, 1.52%
   * - IR drop, workload at the worst offset
     - 3.77%, 3.14%
     - 4.10%, 2.99%
   * - Power and IR drop, shift
     - 53.5 mW, 0.81%, 0.94%
     - 53.6 mW, 0.88%, 0.98%
   * - Mutants caught, all and control
     - 96.7%, 90.0%
     - 96.7%, 90.0%
   * - Lines and branches covered
     - 98.5%, 97.8%
     - 98.5%, 97.8%
   * - Cells, synthesized and placed
     - 71,357 and 84,676
     - 71,357 and 87,417 (7,002 hold buffers)

Placed cells rose by about 2,700 and hold buffers by about 2,800 (from
4,180). The ECO now runs its full repair because of the clock buffer, and
repairs hold to its 10 ps margin, which the routed design missed by 0.4 ps
in the flow's own timing. Which port budgets and paths took the buffers was
not read.

Not run or not met: the worst offset misses the IR limit by design of the
case. The first-AND case of the equivalence check stays undecided (a listed
miss). The sweep counter's bit 14 and two control mutants survive. The DRC
deck ran on 63 of the die's 315 windows, as sign-off chooses them.
