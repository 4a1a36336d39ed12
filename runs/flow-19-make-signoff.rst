flow-19: u_apb.cfg_addr gated, make signoff for release 1.0
===========================================================

In flow-17 and flow-18 ``u_apb.cfg_addr`` was the one register group with a load enable left on
the free clock. Gated, it loads the held APB address straight from ``u_apb.req_addr`` in the
``apb_clk`` domain, and the fanout hook took any register fed by another domain's register for a
synchronizer stage and would not copy it, which left ``cfg_addr[2]`` at 41 loads. The address,
direction and write data are held while the request is high (the qualified crossings of the
sign-off configuration), so every copy of a register that captures them takes the same settled
value. The hook now reads those sources from ``CLONE_HELD_SOURCES`` and copies their capture
registers, and synthesis gates ``cfg_addr`` like the other groups::

   before: held back: u_apb.cfg_addr\[2\]$_DFFE_PP_ drives 41 loads but is a synchronizer stage
   after:  1355 clones added in 3 rounds, largest fanout 24 loads, 0 registers over the limit and 0 held back

``make signoff SIGNOFF_FLAGS=--record`` then ran at commit 415ec15 from an empty build folder:
the flow to the ECO's GDS, the hand-off views with their checks, the sign-off command whole with
``--record``, the project's checks on the final database and the scan shift and four-state
simulations. Every step passed, and the views that it rebuilt equal those in ``views/``::

   PASS  rebuilt      5 of 5 items passed
   PASS  mutants      2 of 2 items passed, 1162 s
   SIGNOFF PASS ldpc_dec: 29 passed; not applicable: frozen, antenna, levels, faults, record
   scan-sim PASS: build/flow/results/final.v: 17 chains, 12097 flip-flops

========================================== ================= =================
figure                                     flow-18           flow-19
========================================== ================= =================
setup WNS SS, func / shift                 +163.6 / +658.9   +168.3 / +656.1 ps
hold WNS FF, func and shift                +5.4 ps           +9.6 ps
loop stage spread                          139.7 ps          113.7 ps
largest register fanout                    24                24
SLVT share of cells                        0.55%             0.27%
gated share of flip-flops                  95.5%             95.6%
hold buffers                               891               1,049
clk scan chains                            750 to 751        750 to 751
placed cells, cell area                    46,601, 8,046.7   46,817, 8,049.3 um2
utilization, starting / routed             51.6% / 55.2%     51.6% / 55.2%
IR drop VDD / VSS (estimate)               0.86% / 0.93%     0.85% / 0.93%
workload power, TT (estimate)              62.09 mW          61.97 mW
idle power, TT (estimate)                  39.68 mW          39.63 mW
coverage, lines and branches               100% / 100%       100% / 100%
mutants, all / control                     30/30, 19/20      30/30, 19/20
========================================== ================= =================

The small change of the netlist moved the placement enough to change the clock tree and the
repairs, so setup, hold and the stage spread all moved, each for the better, while the hold
buffers rose by 158. The worst hold at FF is now a scan hop inside the streamer
(``u_stream.m_axis_tdata[35]`` to ``[63]``), and at the ports the APB write data (+10.0 ps). The
worst setup at SS is the status ready port into the streamer (``sts_ready`` to
``u_stream.streamer_idle``).

The control mutant that the bench leaves alive is 105, the reset term of ``u_ctrl.pre_valid``
stuck at 0, which ``make mutant-proof`` proves equivalent. Sign-off's power check measures only
the configured workload run, so the idle power of both columns comes from
``scripts/power_idle.sh`` on the same layouts (build folders copied aside for it).
