===========
Release 1.1
===========

Release 1.1 of ``ldpc_dec`` adds the 1.25 GHz speed grade. It is one layout,
signed off twice: against the specification's targets with ``clk`` at
1.0 ns, and against the grade's with ``clk`` at 0.8 ns, the outline, macros,
port budgets in ns, uncertainty, corners and test clocks being the same.
``make signoff`` builds the layout once from an empty build folder, writes
the hand-off views and runs both sign-off configurations whole with the
project's own checks at each grade's period. The commit and the runs are
named in the README and in the runs table.


Changes from release 1.0
========================

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Change
     - Effect
   * - The stream and status handshakes reach only the last select ahead of
       their flip-flops, and the wide registers behind them load on enables
       from registers alone (streamer and loader)
     - no handshake input reaches a clock gate's enable (43 gates did);
       every port and macro pin unchanged cycle for cycle, by proof
   * - The estimator's multiply steps add 17 bits in place of 24
     - result and latency unchanged, by a bounded proof from reset
   * - ``s_axis_tready``, ``m_axis_tvalid`` and ``sts_valid`` fall with the
       core's reset register
     - no port takes a transfer at the edge that resets its unit; one edge
       earlier on reset entry, unchanged otherwise
   * - M8 and M9 straps at a 20 um pitch, ten M9 pairs
     - the last pair lies over the table macro; the block's drop at
       1.25 GHz stays within its 1% share
   * - The ECO stage repairs hold back to the flow's 10 ps margin
     - hold at FF no longer rests on what routing leaves
   * - Constraints read the core period from ``CORE_PERIOD_PS``, and the
       flow closes at 800 ps
     - one layout for both grades; plain constraints for each grade in the
       hand-off
   * - ``make gate-enables``, the proofs of ``tests/equiv`` and the grade's
       bench and early checks in CI
     - the grade's structure is held in every CI run

The specification gives the grade in its section on the 1.25 GHz grade, and
the review table its rows G1 to G10.


Rebuilding
==========

Release 1.1 is commit 856a4ac. A checkout of that commit rebuilds and signs
it off with ``make signoff SIGNOFF_FLAGS=--release``, from an empty build
folder, in about 50 minutes on eight cores (run flow-25).


Contents
========

The contents are those of release 1.0: RTL, testbench and model, the
constraints for both modes, the flow, the committed views in ``views/`` and
the documents. ``design_1g25.json`` and ``signoff/ldpc_dec_1g25.toml``
describe the grade. ``make handoff`` writes six plain constraint files for
each grade (``ldpc_dec_MODE_CORNER.sdc`` and ``ldpc_dec_1g25_MODE_CORNER.sdc``).
The timing models serve both grades, since their arcs do not depend on the
period.


Estimates
=========

The fakeram macros have a typical Liberty view only and no layout, and the
limits assume their power (3.5 and 2.0 mW at 1.0 GHz, 4.4 and 2.5 mW at
1.25 GHz). Power, leakage and static IR drop therefore are estimates, as is
the internal timing of every path into or out of a macro, which the
constraints derate by 10% either way. The figures are in the README.


Not run
=======

The items that release 1.0 did not run are not run here either: LVS with
devices (the PDK has no such deck), DRC and LVS inside the macros (their
cells are empty), antenna checks (the PDK has no rules), glitch power, test
pattern generation and timing across the hierarchy with the top level. The
throughput of back-to-back codewords that end by abort or at the iteration
limit, where each record waits 35 cycles for its estimate, is estimated in
the specification and not measured.


Known weaknesses
================

* Register cloning adds 1,214 flip-flops (run flow-24). The cloning report
  gives 360 copies of the squash register that clears the syndrome register
  file, 598 of the stage shift amounts (``rev_low_shift`` 209,
  ``fwd_low_shift`` 178, ``rev_high_shift`` 107, ``fwd_high_shift`` 45 and
  the stage copies 59), 186 of the read selects, 19 of the loader's
  ``read_page``, 16 of ``decide_synd``, 15 of the stage valid bits, 8 each of
  ``core_reset_n`` and the streamer's ``data_valid``, and 4 others.
* Control mutant 104 of sign-off's draw (the reset term of
  ``u_ctrl.pre_valid`` stuck at 0) survives the bench. It is proved
  equivalent by ``make mutant-proof``, not by sign-off.
* The handshake restructuring rests on the ``keep`` attribute of the next
  value wires. A synthesis that dropped it would fold the handshakes back
  into the gates' enables, which ``make gate-enables`` would then report.
* The estimator's bounded proof starts each estimate from reset. Estimates
  cut short by a new start or a reset rest on the side-by-side simulation.
* The worst setup path at 0.8 ns is ``sts_ready`` into the 128 status
  registers that it selects, and the thinnest hold is on scan hops and the
  read stream inputs at FF; the README gives both figures.
