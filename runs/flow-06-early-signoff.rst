flow-06: early sign-off of the placed design in both modes
==========================================================

Sign-off's early checks were run on the placed DEF (``build/flow/results/3_place.def``) with the two
modes that the constraints define, functional (``constraints/ldpc_dec_func.sdc``) and shift
(``constraints/ldpc_dec_shift.sdc``), from a configuration that adds both ``[[mode]]`` entries to
the project's own. Every check that an early run makes passed::

   PASS  lock         1 of 1 items passed
   PASS  placement    2 of 2 items passed
           note: only taps were judged, by the rows and by the 45429 of 45429 cells that lie on one
   PASS  constrained  19 of 19 items passed
           note: timed by set_max_delay alone, with no port budget: apb_rst_n, rst_n
   PASS  exceptions   3 of 3 items passed
   PASS  sdc          21 of 21 items passed
   figures: timed_endpoints=45018 exceptions=14 excepted_endpoints=328 max_delays_ns=1

The taps reach every cell, so no row beside a macro was left without one. The resets are timed by
their maximum delay alone, as intended.

The same placement was also timed by hand at the fast corner with ideal clocks. Register-to-register
and port paths meet hold; 211 SRAM inputs (133 on ``u_outbuf``, 47 on ``u_table``, 31 on the page
buffers) miss it by up to 15.9 ps, as expected before the macros get their early clock in the tree.
