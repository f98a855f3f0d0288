Timing models against flat timing
=================================

``make check-timing-model`` was first run on the views of the final layout
of commit c9848d7, with the slow and the fast model each in a session of its
own. Every port arc was timed on the flat final database with its SPEF and
on a wrapper netlist that holds the model as one cell, with the same
port-only constraints. The tolerance is 3 ps. The four cases took 12 s in all, two sessions at a time.

.. list-table::
   :header-rows: 1

   * - Corner
     - Inputs
     - Setup (ps)
     - Hold (ps)
     - Clock to output, max (ps)
     - Clock to output, min (ps)
     - Arcs beyond 3 ps
   * - slow
     - ideal
     - -0.11 to +87.50
     - -0.01 to +0.01
     - -0.57 to +0.61
     - -0.62 to 0.00
     - 1 of 2565
   * - fast
     - ideal
     - -0.06 to +54.03
     - -0.01 to +0.01
     - -0.35 to +0.20
     - -0.32 to 0.00
     - 1 of 2565
   * - slow
     - driven
     - -16.37 to +92.24
     - -0.26 to +14.22
     - -0.75 to +0.43
     - -0.49 to +0.16
     - 148 of 2565
   * - fast
     - driven
     - -9.53 to +55.72
     - -0.16 to +9.07
     - -0.44 to +0.12
     - -0.25 to +0.07
     - 136 of 2565

A difference is the model's slack less the flat slack, so a positive one is
optimistic in the model. With ideal inputs, the model's tables agree with
flat timing to 0.62 ps, a difference of the size of the tables' interpolation
at the 4 fF load and their rounding to 0.01 ps. The tolerance leaves about
five times that.

The one arc beyond it is the setup of ``scan_in[2]`` to ``rp_clk``::

   FAIL setup arc clk to rp_clk at scan_in[2] differs by +87.50 ps, and a max or min delay bounds its flat path

``scan_in[2]`` carries a ``clk`` budget and reaches the SI pin of
``u_rp_bridge.reg_wdata[2]``, so the register-port crossing's
``set_max_delay 952 -ignore_clock_latency`` bounds the path. The model's
setup arc counts from the clock pin and so includes the capture clock
latency, which the bound leaves out. The model reads 87.5 ps (slow) and
54.0 ps (fast) optimistic there. ``scan_in`` carries no data in function
mode, so the path is not a real one. The check lists such arcs, whose
flat path a maximum or minimum delay bounds, and leaves them out of its
verdict.

With the budgets' driver cell (BUFx4_ASAP7_75t_R on every input), the inputs
whose first buffer was far from the pin differed by up to 16.4 ps. The model
gives such a pin the whole port net as a lumped capacitance (29.4 fF at
``sa_idx[10]``, and over 10 fF at 86 inputs), and the driver is slower into
it than into the resistive net of the flat design. Setup was then
pessimistic and hold optimistic in the model, by up to 14.2 ps (slow) and
9.1 ps (fast) for hold. The arcs beyond 3 ps were at ``sa_``, ``ld_``,
``sd_``, ``fl_sq_tail`` and ``scan_in`` pins. Outputs agreed to 0.75 ps.

The placement stage was changed so that the first cell of every input sits
at its pin. It moves each port buffer there after global placement (and the
inverter that stands in for the buffer at five ``sa_mask`` inputs), gives
each scan input a buffer at its pin, and marks every input's port wire so
that no repair puts a cell on it. Repair of the rerouted design at global
route then missed setup by 39.2 ps at one endpoint of the load array, so
the routing stage repairs once more where setup is still missed, which
gave +11.4 ps there and +19.1 ps after detailed routing. On that layout
(``build/varC2``, the commit "Placement keeps every input's first cell at
its pin"):

.. list-table::
   :header-rows: 1

   * - Case
     - Arcs beyond 3 ps, before
     - Arcs beyond 3 ps, after
     - Hold difference, after (ps)
   * - slow, ideal inputs
     - 1 (the bounded arc)
     - 1 (the bounded arc)
     - -0.01 to +0.01
   * - fast, ideal inputs
     - 1 (the bounded arc)
     - 1 (the bounded arc)
     - -0.01 to +0.01
   * - slow, driven inputs
     - 148
     - 1 (the bounded arc)
     - -0.26 to +0.07
   * - fast, driven inputs
     - 136
     - 1 (the bounded arc)
     - -0.16 to +0.05

The models' clock-to-output arcs carry no OCV derate, and their setup and
hold arcs hold the block's derated paths. The check gives the wrapper the
block's 5% derate for this reason. Without it the outputs read 12 to 32 ps
optimistic in the slow model, which is the derate of their delays.

The check was seen to fail on a copy of the slow model with the late
clock-to-output tables of ``rn_ready`` raised by 30 ps, on a copy without
the pin ``rn_ready``, and on a flat arc list cut short
(``make check-timing-model-broken``)::

   FAIL max arc clk to clk at rn_ready differs by -31.79 ps
   FAIL port rn_ready is missing from the model
   FAIL build/timing_model_broken/cut.slow.arcs: the flat arc list has no closing count, so its session did not finish

Output loads
------------

The check now times every output arc on both sides at 2, 4, 8 and 20 fF,
which spans the loads that an integrator gives the block. On release 1.0 it
compared 516 late and 516 early output arcs at each load, at both corners
and with ideal and driven inputs, besides the 767 setup and 766 hold arcs
of the inputs. The models agreed with flat timing within 1.10 ps at every
load (worst at 8 fF at the slow corner), so the output tables hold across
the range. A copy of the slow model with the late rise table of
``rn_ready`` raised only in its columns above 23 fF failed at 20 fF alone,
while 4 fF still read +0.80 ps as on the built model::

   FAIL max arc clk to clk at rn_ready at 20 fF differs by -32.13 ps

The check also fails on an unread arc line and on a model list without its
20 fF arcs.

Not checked: the models' minimum period, pulse width and clock tree arcs,
loads outside 2 to 20 fF, input slews other than those of the two cases, and
any mode but function, which is the only mode that the models are written
for. Each port is taken to have its budget on one clock, and the worst path
of each clock group stands for the arc.
