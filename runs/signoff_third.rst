Third whole sign-off run
========================

``make signoff SIGNOFF_FLAGS=--record`` rebuilt the design from a clean
checkout of commit 384266a (synthesis to GDS in 342 s) and ran the sign-off
command on both power configurations. Both ended in SIGNOFF PASS, with 29
checks passed each:

   SIGNOFF PASS treehopper_sq: 29 passed; not applicable: frozen, antenna, levels, faults, record
   SIGNOFF PASS treehopper_sq-shift: 29 passed; not applicable: frozen, antenna, levels, faults, record

The lines that the runs printed are in ``excerpts/signoff_third.txt``, and
``runs/signoff.csv`` holds the figures that they recorded. The record check
was not applicable, because this run wrote the figures.

The summary of ``make signoff`` listed the two sign-off steps and the worst
offset's step as failed. The steps looked for a last line of exactly
``SIGNOFF PASS``, which the command follows with the design's name, and the
worst offset's step failed on the command's exit status, which the missed
IR limit sets there. The Makefile was corrected after the run (commit
"Makefile: judge the sign-off lines as the command prints them"). The
steps were not run again with the correction. The project's own steps,
slack, scan simulation, scan report, floorplan, four-state runs and
equivalence of the final netlist, passed.

Between the second run and this one, the block was given a fixed offset to
the chip's bump grid with twelve whole pads, the outline was frozen, the
store array's reads were decoded so that equivalence runs without freeing
unknowns, the register port's request register was given a reset, the
test-mode port budgets were added to the flow's constraints, and the bench
gained the runs of the mutant, retirement, reset and test-mode items.

.. list-table::
   :header-rows: 1

   * - Figure
     - Second run (37f4d23)
     - This run (384266a)
   * - Verdict
     - SIGNOFF OPEN
     - SIGNOFF PASS (both configurations)
   * - Bumps, VDD and VSS
     - 3 and 3 (worst offset)
     - 6 and 6 (placement offset)
   * - Power, workload
     - 97.1 mW
     - 97.0 mW
   * - IR drop, workload, VDD and VSS
     - 3.83%, 3.12%
     - 1.52%, 1.62%
   * - IR drop, workload at the worst offset
     - 3.83%, 3.12%
     - 3.77%, 3.14%
   * - Power and IR drop, shift
     - 54.6 mW, 2.34%, 1.71% (chains not yet full)
     - 53.5 mW, 0.81%, 0.94%
   * - Setup slack, func, SS
     - +24.3 ps
     - +30.3 ps
   * - Hold slack, FF, func and shift
     - +9.6 ps, +9.6 ps
     - +7.3 ps, +7.3 ps
   * - Mutants caught, all and control
     - 93.3%, 90.0%
     - 96.7%, 90.0%
   * - Lines and branches covered
     - 98.4%, 97.8%
     - 98.5%, 97.8%
   * - Cells, synthesized and placed
     - 71,452 and 80,642
     - 71,357 and 84,676

Placed cells rose by about 4,000. The route stage's log counts 4,180 hold
buffers in the final layout, and the flow now repairs hold against the
test-mode port budgets as well, but which budgets added them was not read.

Not run or not met: the worst offset misses the IR limit by design of the
case. The first-AND case of the equivalence check stays undecided (a listed
miss). The sweep counter's bit 14 and two control mutants survive.
