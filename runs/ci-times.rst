CI run times
============

CI runs ``.ci/run`` on a clean checkout, which calls ``make ci``. The steps run in lanes side by
side, each pinned to its own cores, and the aim is 20 minutes. Each row below is a run on a
clean clone with an empty home folder.

.. list-table::
   :header-rows: 1
   :widths: 75 25

   * - Run
     - Time
   * - Four lanes at 6ec1562 (release 1.5 with the early sign-offs side by side), 24 steps, on
       all 15 cores with nothing else running: 24 passed
     - 15.5 min (927 s)
   * - Four lanes at 99dd984 (release 1.5), 24 steps, on all 15 cores with nothing else
       running: 24 passed
     - 20.2 min (1,210 s)
   * - Lanes at 04f489e (release 1.5's flow and views), 24 steps, on cores 8 to 14 while
       sign-off ran on cores 0 to 7 (one proof lane, the flow lane on two cores): 24 passed
     - 31.0 min (1,859 s)
   * - Four lanes at 2ad4017, 24 steps with ``rtl-equiv-netlist-test``, on all 15 cores with
       nothing else running: 24 passed
     - 17.8 min (1,065 s)
   * - Three lanes at 7521c84 (release 1.4's documents), 23 steps with ``ci-compact``, on all 15
       cores with nothing else running: 22 passed, ``rtl-equiv-test`` failed (see below)
     - 23.1 min (1,383 s)
   * - Steps one after another, before the lanes (release 1.2, 24 steps of which four left
       with the ECO)
     - 32.2 min
   * - Three lanes at da23fd7 (release 1.3's documents), 22 steps with the clock-gating check,
       on all 15 cores with nothing else running
     - 17.3 min (1,036 s)
   * - Three lanes at 937c665 (release 1.3), 22 steps with the clock-gating check, on cores 8
       to 14 while sign-off ran on cores 0 to 7
     - 16.6 min (997 s)
   * - Three lanes at 802a090, the same steps and cores
     - 18.2 min (1,090 s)
   * - Three lanes at 7d98c8b, other runs keeping cores 0 to 7 about a quarter busy
     - 12.6 min (753 s)

In the run at 99dd984 the flow lane took the whole 20.2 minutes (``ci-early`` 440 s,
``ci-compact`` 511 s, against 329 s with the derivative's one configuration at 2ad4017), 13 s
over the aim, and the planted netlist proof 485 s. With the early sign-offs side by side
(6ec1562) ``ci-early`` took 268 s and ``ci-compact`` 294 s, and the planted netlist proof's lane
was the longest, 927 s, the whole run.

At 7521c84 CI failed: ``rtl-equiv-test``'s planted change in the streamer's netlist proof
(release 1.1's change, through a netlist, then from any power-up alone) ended undecided at its
900 s budget (exit 2, no counterexample found), where release 1.3's CI runs had found the
counterexample in about four minutes. It ended undecided again alone on the same three idle
cores (759 s). An undecided proof is not the planted change found, and that step asked for
exit 1. The checker's verdict named the cause: from an arbitrary power-up it found no relation
for 5,969 registers of the golden. The netlist proof now runs twice on one netlist, from reset
(``rst_n`` and ``apb_rst_n`` at 0, which refutes the planted change in 60 to 90 s and proves the
unplanted netlist in 23 s) and from any power-up as before, and ``make rtl-equiv`` needs both
proved. The planted change went into ``make rtl-equiv-netlist-test``, a step and CI lane of its
own, which needs the difference found from reset and the proof from any power-up not proved, by
a difference or undecided. It ended undecided there in both runs since. The other five planted
changes stay in ``rtl-equiv-test``.

With the parity derivative (commit 91b6706) CI runs 26 steps, ``ci-parity`` (its synthesis, flow
through placement at 800 ps, equivalence proof of the placed netlist, pin, floorplan and
utilization checks and both configurations' early sign-off, 255 s) and ``ci-function-parity``
(sign-off's lock, design, bench, coverage and mutant checks on it, 383 s) among them. On a clean
clone with an empty home folder, pinned to ten cores (0 to 7, 11 and 12) while two sign-offs held
the other five, 26 of 26 passed in 17.7 min (1,061 s).

At 97773bf (the APB mend, its tests and the rebuilt layouts' record), on a clean clone with an
empty home folder and all 15 cores, 26 of 26 passed in 13.4 min (805 s). Two lighter jobs ran
alongside for part of it: a power script on two cores and, for about a minute, one ECO stage on
seven. The longest steps were ``rtl-equiv-netlist-test`` (332 s), ``ci-function-parity``
(320 s) and ``ci-function`` (271 s). The later commits of release 1.6 change the compact
derivative's ECO stage, which CI does not run, its views, the record and documents.

At 42b5931 (release 1.6's README, after the compact derivative's ECO margin, views and record),
on a clean clone with an empty home folder and 15 idle cores, 26 of 26 passed in 14.0 min
(842 s).

At 8ebabba (the assertion mend, the four-state and clock-gating runs from unknown registers and
the interface's framing-error bound), on a clean clone with an empty home folder and 15 idle
cores, 26 of 26 passed in 16.2 min (972 s). The longest steps were ``ci-function-parity``
(395 s), ``ci-function`` (302 s) and ``ci-parity`` (212 s); ``xprop-sim-test`` ran its new case,
the old disable term, which failed the four-state run as required.
