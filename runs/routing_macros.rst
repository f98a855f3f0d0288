Routing at the macro pins
=========================

The first detailed route after the clock tree left 2,552 markers and 73
wiring faults, and extraction refused the layout::

   [WARNING DRT-9910] 2552 violations are left after 8 rounds; this layout does not close.

Of the markers, 2,476 lay at the M4 pin stubs of SSIT banks 0, 2 and 10 to
15, against the macros' own M4 rails 24 nm inside the edge. Banks 1 and 3 to
9 routed clean. The macros were placed on the site grid only, so their pin
edges fell at different offsets of the M3 (36 nm) and M5 (48 nm) track
grids. Every clean bank had its pin edge at 0.378 um on the 0.432 um grid
that the sites and both track grids share, and every failing one elsewhere.
The floorplan now puts each west-facing pin edge there (``snap_pin_edge`` in
the flow library), which also places the mirrored banks' east-facing edges
at a single offset.

.. list-table::
   :header-rows: 1

   * - Run
     - Router markers
     - Where
   * - macros on the site grid
     - 2,552
     - eight SSIT banks, M4 spacing, end of line and shorts
   * - pin edges on the 0.432 um grid
     - 32
     - M5 end-of-line at the mirrored banks (before the age fix in the RTL)
   * - the same, after the RTL age fix
     - 4
     - M4 spacing between stacked data macros
   * - data macros 0.288 um apart
     - 0
     -

The last four markers lay across the full width of the data macros at the
joins of each column. The macros were stacked on the M4 pitch with 32 nm
between them, so their own M4 rails broke the spacing rule. They now have a
0.288 um gap.

The clean route reads, with the flow's extraction and the mode constraints::

   flow: route func slow setup WNS 29.5 ps, TNS 0.0 ps, hold WNS 27.5 ps, TNS 0.0 ps
   flow: route func fast setup WNS 266.5 ps, TNS 0.0 ps, hold WNS 8.7 ps, TNS 0.0 ps
   flow: route shift fast setup WNS 2347.2 ps, TNS 0.0 ps, hold WNS 5.9 ps, TNS 0.0 ps

Sign-off's own extraction and timing have not been run on this layout.
