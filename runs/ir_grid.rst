Power grid and IR drop
======================

The first whole sign-off run dropped 17.3% on VDD and 18.3% on VSS, at
189 mW. Of that, 168 mW was in the 22 register files. The kit's register
file model draws its clock-pin energy on every edge, whatever the enables,
and sign-off adds the stated 2.0 and 1.5 mW to it. The grid then had one VDD
and one VSS stripe, 1.6 um wide, on M8 and M9 under each bump row and column,
which covered 3% of each layer.

Four changes followed, each judged by ``signoff run --only power,ir`` on the
routed design.

.. list-table::
   :header-rows: 1

   * - Commit
     - Change
     - Bumps
     - Power (mW)
     - VDD drop
     - VSS drop
   * - 3e6772f
     - first grid
     - 12, centred
     - 189.3
     - 17.30%
     - 18.28%
   * - d386387
     - register-file clocks gated, M8 and M9 mesh of 2.0 um stripes at 1.0 um spacing
     - 12, centred
     - 96.8
     - 2.19%
     - 2.21%
   * - aea71a3
     - macro straps on M5 to M7, bumps at (43.0, 35.5)
     - 6
     - 97.0
     - 3.39%
     - 2.38%
   * - aea71a3
     - same layout, bumps at (57.9, 35.5)
     - 6
     - 97.0
     - 4.08%
     - 3.24%
   * - aea71a3
     - same layout, bumps at (43.0, 57.9)
     - 6
     - 97.0
     - 2.42%
     - 3.19%
   * - aea71a3
     - same layout, bumps at (57.9, 57.9)
     - 6
     - 97.0
     - 3.07%
     - 3.82%
   * - c93f16d
     - M7 straps at 5.4 um in place of 10.8 um, bumps at (57.9, 35.5)
     - 6
     - 97.1
     - 3.83%
     - 3.13%

With the clocks gated, the SSIT macros fell from 5.8 to 0.8 mW each. The
store-data macros, which are read and written in most cycles, stay at 3.4 to
4.4 mW. With 12 centred bumps the drop then passed, and its worst point moved
to the store-data macros (15.3 mV), where the core straps crossed each macro
once or twice. The macro straps took that point away.

Any alignment of the block to the chip's 50 um bump grid fits three or four
columns and two or three rows of whole pads. The four runs above place the
grid at the corners of the range that gives only six. The worst of them
(57.9, 35.5) is the alignment that the flow now lays. At six bumps the drop
rises smoothly with distance from the pads, to 26.8 mV in the northwest
corner, so the spread along M8 and M9 decides it. Both layers already carry
2.0 um stripes (the M8 limit) at the 1.0 um spacing that the kit asks for
between long wires. The denser M7 straps gained 6%.

The drop is still over the 2.4% limit and stands in the pending list. Of
the 97.1 mW, 76.9 mW is counted in the register files: 35.9 mW from their
Liberty models and 41.0 mW added by the locked macro power. The requirement
counts 2.0 and 1.5 mW per macro in all, 41.0 mW, which the locked limit adds
on top of the model's own figure.

Shift power, run with ``signoff/treehopper_sq_shift.toml`` on the layout of
aea71a3 with the bumps at (43.0, 35.5), was 55.0 mW, and the IR check passed
on both rails there (2.18% on VDD, 1.45% on VSS). It has not been run at the final alignment yet.
