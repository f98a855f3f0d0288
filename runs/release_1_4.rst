Release 1.4
===========

Release 1.4 is at commit 1348bf2. It mends the RTL's assertions, which
stopped an RTL simulation of scan shift, and makes CI prove the last
netlist of its flow equal to the RTL. The assertions are not synthesized:
the synthesized netlist is byte-identical to that of release 1.3, and so
is the layout that the flow builds from it.

Assertions in shift
-------------------

Every ``assert property`` of the RTL was disabled by ``rst_n`` alone and
clocked by a group clock. In shift each group takes its next functional
value on one edge of four, and capture after shift starts from the
scan-loaded state, so the assertions were judged on states that operation
never reaches. The interface promises no function there: every output can
take any value, and both resets must be applied before the block is used.

The failing case is now part of ``+test=shift``. After the run's
4,000-cycle power shift it applies both resets, runs 269 cycles of checked
workload traffic with forwarding loads and drains, and pushes a store and a
younger load that searches before the store's address. It stops ``clk``
and ``rp_clk`` right after that address, while the reference model still
expects ``fl_viol_valid``, raises ``test_mode`` with ``test_clk`` low, gives
one edge with ``scan_en`` at 0 and then 160 shift edges with every valid at
0 and ``rst_n`` and ``rp_rst_n`` at 1. Both resets and a checked run with
register reads follow. On the RTL of release 1.3 the first pointer check
of the store array (a free event implies a live head entry older than the
commit position) failed::

   [20834000] %Error: sq_store_array.sv:497: Assertion failed in tb_treehopper_sq.dut.u_store_array: 'assert' failed.
   ERROR: committed/rtl/sq_store_array.sv:497: [ProcAssertFail] concurrent assertion failed

The first line is Verilator's, with the bench's own flags (``--assert``
gives the same), and the second the four-state simulator's, which printed
it fourteen times and exited with 1. With ``dc_ready`` at 0 during the
shift the four-state run passed on that RTL, because only the frees already
in the pipeline then happen in shift, so the run keeps ``dc_ready`` at 1.
Verilator failed at each of the seeds 1 to 11.

A module of its own, ``sq_scan_loaded``, sets a flag while ``scan_en`` is 1
and clears it on a clock edge with ``rst_n`` low. The top holds one,
clocked by the load-pipe group clock, and passes it to the six units that
hold assertions (``sq_store_array``, ``sq_load_array``, ``sq_lfst``,
``sq_dispatch``, ``sq_drain`` and ``sq_ssit``). Every disable condition,
the top's own included, reads ``!rst_n || scan_loaded``. Each group clock
runs in every reset cycle in operation and in capture, so the flag clears
on the first reset edge after shift. The assertions stay on in operation
and in capture after both resets on ``test_clk``. The SSIT's reset
assertion checks reset from any state and keeps its form. Only assertions
read the flag, so synthesis removes it.

Commit 9f8b2b7 held a copy of the flag in each of the seven units, clocked
by each unit's assertions' clock. The seven copies were the same ten lines,
which the duplicate search listed, so commit 1348bf2 keeps the one at the
top. A copy of 1348bf2 with the flag tied to 0 stops ``+test=shift`` at the
store array's first pointer check at 20,834 ns, as the RTL of release 1.3
does.

CI's equivalence check
----------------------

``make layout-ci`` judged the slack of the ECO's database and then proved
the routed netlist, the default stage of ``make equiv``. The ECO resizes,
buffers and repairs, so a change of function made there passed CI. It now
proves the ECO's netlist, on the build of commit 7758c45:

.. list-table::
   :header-rows: 1

   * - Run
     - Outcome
     - Time (s)
   * - ``make equiv EQUIV_STAGE=eco``
     - ``Verdict: EQUIVALENT (exit 0)``
     - 17
   * - ``make equiv-broken EQUIV_STAGE=eco`` (``rn_ready``'s output buffer
       made an inverter)
     - ``Verdict: NOT-EQUIVALENT (exit 1)``, at ``rn_ready``
     - 122

Sign-off
--------

``make signoff SIGNOFF_FLAGS=--record`` rebuilt 1348bf2 from a clean
checkout (synthesis to GDS in 288 s), and all 34 of its steps passed. Its
final DEF and netlist are byte-identical to those of the development build
of 7758c45, whose synthesized netlist is the one of release 1.3. The main
run and the shift configuration's whole run passed::

   SIGNOFF PASS treehopper_sq: 29 passed; not applicable: frozen, antenna, levels, faults, record
   SIGNOFF PASS treehopper_sq-shift: 29 passed; not applicable: frozen, antenna, levels, faults, record

The worst-offset run gave its IR items (3.75% VDD and 3.11% VSS), a miss by
design of that case, and ``make release`` on the same build passed
(SIGNOFF PASS treehopper_sq: 30 passed). The summary that ``make signoff``
printed and the lines of the runs are in ``excerpts/release_1_4.txt``.
The same run on the tree of 9f8b2b7, with a copy of the flag in each unit,
passed all 34 steps and ``make release`` too, with the same figures but for
the time of the RTL runs (15.2 s). It ran on a checkout of that tree made
before the commit's message was reworded. The
four-state step ran the new shift sequence without an assertion failure,
and sign-off's gate-level runs took it on the synthesized and the final
netlist from three random starts and from all ones.

The shift run's power window now ends when its power shift ends
(``FIGURE shift_end_ns``, 20,096.9 ns in sign-off's run), so that the
traffic after it stays out. The window of release 1.3 ended with the run.

.. list-table:: Figures against release 1.3
   :header-rows: 1

   * - Figure
     - Release 1.3 (72df442)
     - Release 1.4 (1348bf2)
   * - Placed cells without taps
     - 81,221
     - 81,221
   * - Cell area (um2)
     - 12,295
     - 12,295
   * - Setup, func at SS (ps)
     - +47.1
     - +47.1
   * - Hold at FF, every mode (ps)
     - +1.9
     - +1.9
   * - Workload power (mW)
     - 95.51
     - 95.51
   * - IR drop of the workload, VDD and VSS
     - 1.27%, 1.55%
     - 1.27%, 1.55%
   * - Shift power (mW)
     - 53.45
     - 53.45
   * - IR drop of shift, VDD and VSS
     - 0.88%, 0.98%
     - 0.88%, 0.98%
   * - Mutants caught, all and control
     - 29 of 30, 18 of 20
     - 29 of 30, 18 of 20
   * - Lines and branches covered
     - 98.5%, 97.8%
     - 98.5%, 97.8%
   * - RTL runs in sign-off (s)
     - 24.4
     - 13.3
   * - Steps of ``make signoff`` passed
     - 31 of 34
     - 34 of 34

The three survivors are those of release 1.3. The two control survivors
moved to ``sq_load_array.sv:146`` and ``sq_store_array.sv:187``, one line
down, below the flag's port.

What was not run or stays open
------------------------------

- The shift from traffic fails the RTL of release 1.3 only with
  ``dc_ready`` at 1 during the shift, so that committed stores keep
  draining. With ``dc_ready`` at 0 the four-state run of it passed on that
  RTL, because only the frees already in the pipeline then happen in
  shift. The failing runs on that RTL were made once, on an exported copy,
  and are not kept as a target.
- The sequence runs at depth 44 only. ``make sim-depths`` takes the fill,
  workload and random runs to depths 32, 64 and 72, and not the shift run.
- The flag was not run on a sequence that applies ``rst_n`` during shift;
  it stays set until a clock edge with ``rst_n`` low and ``scan_en`` at 0.
- CI's dry run of 1348bf2 (clean checkout, empty HOME) passed in 861 s
  beside the main sign-off run, with ``make equiv`` and ``make
  equiv-broken`` on the ECO's netlist (equal in 17 s, and the failing case
  found different in 121 s); that of 9f8b2b7 passed in 955 s. The
  commits after 1348bf2 change documents only.
