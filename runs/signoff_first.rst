First whole sign-off run
========================

The first whole sign-off run read the final layout of commit 3e6772f (depth
44, routed with no router marker). The lines it printed up to the DRC check
are in ``excerpts/signoff_first.txt``. Timing passed in every mode at both
corners with extracted parasitics (54 of 54 slack items), as did electrical,
parasitics, corners, equivalence, the RTL check, structure, placement, grid,
macros, routing, DRC, LVS, bench, coverage and power. The mutant, clock,
constraint, exception and goal checks had not finished when the run was
read, so they are neither passed nor failed here.

Three checks failed::

   fail drop/VDD: 17.3 % (at most 2.4), 121 mV at u_ssit.g_bank[14].u_bank.u_macro (179.518, 125.328)
   fail drop/VSS: 18.283 % (at most 2.4), 128 mV at u_ssit.g_bank[0].u_bank.u_macro (13.198, 124.944)
   fail final/test=shift: fails from seed1, seed2, seed3, ones: BENCH FAIL cycle 100: rp_ack without a request
   fail unlisted/func: 460 crossings with no [[crossing]] entry

The drop is worst at the SSIT macros at the ends of the north row, above
the top bump row (y 121.7 um), with each macro counted at 2.0 mW. The grid
was laid from the plan and has not been sized from an IR run yet. The bump
stripes on M8 and M9 (1.6 um) and the macros' M4 to M5 joins are the first
suspects. This is the next run to make.

The shift run fails only on the final netlist, where the stitched chains
shift random data through the register-port flops and raise ``rp_ack``. The
RTL has no chains, so the same run passes there. The run should not judge
the register port in shift.

The crossings were the register port's handshake levels and held words.
They are now listed as synchronizers and qualified words, and a run of
``--only crossings`` on the same layout passes 7 of 7 items.
