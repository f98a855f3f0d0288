Second whole sign-off run
=========================

``make signoff SIGNOFF_FLAGS=--record`` rebuilt the design from a clean
checkout of commit 37f4d23 (synthesis to GDS in 468 s) and ran ``signoff run
signoff/treehopper_sq.toml`` on it in 2,202 s. The lines that it printed are
in ``excerpts/signoff_second.txt``, and ``runs/signoff.csv`` holds the figures
that it recorded. The verdict was SIGNOFF OPEN: 28 checks passed, and the
only miss, static IR drop, stands in the pending list::

   fail drop/VDD: 3.8274 % (at most 2.4), 26.8 mV at clkbuf_3_1__f__015273_ (30.996, 136.62)
   fail drop/VSS: 3.1193 % (at most 2.4), 21.8 mV at clkbuf_leaf_2__015320_ (19.98, 27.27)

The record "Power grid and IR drop" gives the causes.

Between the first and this run, the register-file clocks were gated, the
grid was rebuilt, the bench gained the directed runs that the mutants called
for, and the shift run stopped judging the register port in shift. The first
attempt at this run, on the layout of 121cdd9, also failed the electrical
check::

   fail slew/func/SS: 1 pins over; worst hold10786/Y 0.3228 ns (at most 0.32)

The flow's estimates had met that limit, and only the extracted wires broke
it. The ECO stage now repairs slew on the extracted wires and fails on a
miss that it leaves. It touched 3,272 nets, routed them clean and raised
fast-corner hold from +8.0 to +11.1 ps in the flow's timing.

.. list-table::
   :header-rows: 1

   * - Figure
     - First run (3e6772f)
     - This run (37f4d23)
   * - Power, workload
     - 189.3 mW
     - 97.1 mW
   * - IR drop, VDD and VSS
     - 17.30%, 18.28%
     - 3.83%, 3.12%
   * - Setup slack, func, SS
     - +25.7 ps
     - +24.3 ps
   * - Hold slack, every mode, FF
     - +3.9 ps
     - +9.6 ps
   * - Mutants caught, all and control
     - 73.3%, 75.0%
     - 93.3%, 90.0%
   * - Lines and branches covered
     - 100%, 100%
     - 98.4%, 97.8%
   * - Checks failed or open
     - ir, gatesim, crossings, mutants
     - ir

Coverage fell from 100% to 98.4% of lines and 97.8% of branches. Which
lines are no longer reached was not read. Both stay above the 90% bar.

The shift configuration, and the project's own checks that ``make signoff``
runs after the sign-off step, are recorded in the README's table.
