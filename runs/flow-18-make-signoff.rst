flow-18: make signoff for release 1.0
=====================================

``make signoff SIGNOFF_FLAGS=--record`` ran at commit 829621a from an empty build folder. It
rebuilt the design from the sources to the ECO's GDS, wrote the hand-off views (with their own
checks of the models, the abstract, the pin order and the plain constraints), ran the sign-off
command whole with ``--record``, which wrote the figures of this run to ``runs/signoff.csv``, and
then ran the project's checks on the final database and the scan shift and four-state
simulations. Every step passed, and the target ended with exit 0 in 23 minutes.

The layout is that of flow-17, rebuilt: every figure below equals flow-17's, and the hand-off
views equal those committed in ``views/`` (sign-off's rebuilt check, 5 of 5)::

   PASS  rebuilt      5 of 5 items passed, 2 s
   PASS  slack        36 of 36 items passed, 382 s
   PASS  mutants      2 of 2 items passed, 1056 s
   SIGNOFF PASS ldpc_dec: 29 passed; not applicable: frozen, antenna, levels, faults, record
   scan-sim PASS: build/flow/results/final.v: 17 chains, 12096 flip-flops
   xprop-sim PASS: build/flow/results/1_synth.v

========================================== ===========================================
figure                                     flow-18
========================================== ===========================================
setup WNS SS, func / shift                 +163.6 / +658.9 ps
hold WNS FF, func and shift                +5.4 ps (``s_axis_tdata[108]`` into the loader)
loop stage spread                          139.7 ps (limit 150)
largest register fanout                    24 (limit 24)
SLVT share of cells                        0.55% (limit 25%)
gated share of flip-flops                  95.5% (floor 92%), 453 gates
hold buffers                               891 of 46,607 cells
clk scan chains                            750 to 751 flip-flops, 752 shift cycles
placed cells, cell area                    46,601, 8,046.7 um2
utilization, starting / routed             51.6% / 55.2% of the fixed outline
IR drop VDD / VSS (estimate)               0.86% / 0.93%
workload power, TT (estimate)              62.09 mW
coverage, lines and branches               100% / 100%
mutants, all / control                     30 of 30 / 19 of 20 (1 more proved equivalent)
========================================== ===========================================

The control mutant that survived is 105, the reset term of ``u_ctrl.pre_valid`` stuck at 0
(``rtl/iter_ctrl.sv`` line 370). Sign-off's proof of it ended without an answer. Hand
reasoning says no port can see it, because the squash that the reset sets blocks every use of
``pre_valid`` in the one cycle where the two can differ.

Not checked in this run: the idle power, which sign-off's power check measures only on the
configured workload run (``scripts/power_idle.sh`` measured it on the same layout in flow-17).
