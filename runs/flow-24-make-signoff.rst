flow-24: make signoff with both grades, release 1.1 candidate
==============================================================

``make signoff SIGNOFF_FLAGS=--record`` ran at commit 1ecf96a from an empty build folder: the flow
to the ECO's GDS at 800 ps, the hand-off views, the sign-off command whole with each grade's
configuration on the one layout, the project's checks at 1000 and at 800 ps, and the scan shift and
four-state simulations. Every step passed, and the rebuilt views equal those committed in
``views/``::

   PASS  rebuilt      5 of 5 items passed
   SIGNOFF PASS ldpc_dec: 29 passed; not applicable: frozen, antenna, levels, faults, record
   SIGNOFF PASS ldpc_dec_1g25: 29 passed; not applicable: frozen, antenna, levels, faults, record
   gate_enables: passed, no stream or status port reaches the enable of any of the 452 clock gates
   scan-sim PASS: build/flow/results/final.v: 17 chains, 11948 flip-flops
   xprop-sim PASS

The layout adds to flow-23 the reset entry of commit 87b49d5. The ECO stage found hold at +9.7 ps
in the flow's extraction, under the 10 ps margin, and repaired it on the routed database::

   before: setup 24.9 ps, hold 9.7 ps, 0 slew and 0 capacitance violations
   changed: 756 nets rerouted
   after: setup 27.8 ps, hold 12.1 ps, 0 slew and 0 capacitance violations

At placement, with ideal clocks and before timing repair, the design stood at -54.4 ps at SS
(6.8% of the period), on the stop decision from ``u_count.weight`` into the copies of
``u_ctrl.squash``. The repair after the clock tree brought setup to +15.6 ps and hold to +10.0 ps in
the flow's view before routing, and the routed layout keeps +74.9 ps on that class.

The worst setup path at 0.8 ns is ``sts_ready`` into the record slots (+27.8 ps), then
``m_axis_tready`` into the queue words (+38.0 ps) and ``s_axis_tvalid`` into the loader (+42.5 ps).
The worst hold at FF is a scan hop in ``u_apb`` (+12.1 ps), the same at both grades.

The before column is the release layout (flow-20) timed and measured with the grade's
configuration in runs flow-21 and the idle power script, its 1.0 GHz figures from flow-19. Power
and IR drop rest on the fakeram models and the limits' assumed macro power, so they are estimates.

=============================================== ====================== ======================
figure                                          release 1.0 (flow-20)  flow-24
=============================================== ====================== ======================
setup WNS func SS, 1.0 ns / 0.8 ns              +168.3 / -31.7 ps      +227.8 / +27.8 ps
setup WNS shift SS, 0.8 ns bounds               +456 ps                +448 ps
hold WNS FF, func and shift                     +9.6 ps                +12.1 ps
loop stage slack at 0.8 ns, L1 / L2 / L3 / L4   296 / 290 / 182 / 194  286 / 261 / 195 / 237
loop stage spread                               113.7 ps               90.3 ps
synthesized cells                               40,493                 40,702
placed cells, cell area                         46,817, 8,049.3 um2    46,603, 8,072.7 um2
register copies made by the fanout hook         1,355                  1,214
hold buffers                                    1,049                  1,054
SLVT share of cells                             0.27%                  1.15%
clock gates, gated share                        453, 95.6%             452, 95.5%
gates reading a stream or status input          43                     0
utilization, starting / routed                  51.6% / 55.2%          51.9% / 55.3%
clk insertion mean and skew, SS                 245.2, 21.5 ps         243.0, 20.3 ps
clk insertion mean and skew, FF                 145.6, 15.4 ps         144.1, 14.4 ps
workload power, 1.0 GHz                         61.97 mW               61.54 mW
workload power, 1.25 GHz                        77.37 mW               76.83 mW
idle power, 1.25 GHz                            49.45 mW               49.74 mW
idle power, 1.0 GHz                             39.63 mW               39.87 mW
leakage, TT                                     0.84 mW                0.85 mW
IR drop VDD / VSS, 1.0 GHz                      0.85% / 0.93%          0.56% / 0.62%
IR drop VDD / VSS, 1.25 GHz                     1.06% / 1.16%          0.69% / 0.77%
codeword cycles, both grades                    1,034                  1,034
coverage, lines and branches                    100% / 100%            100% / 100%
mutants, all / control                          30/30, 19/20           30/30, 19/20
=============================================== ====================== ======================

Synthesis gave 209 more cells, mostly the hold selects of the streamer and the loader, and the
placed cells fell by 214 with 141 fewer register copies. The gated share fell by one gate, the
estimator's, whose 24-bit multiplicand became 16 bits. The drop fell at both grades with the
straps over the table macro. Idle power rose by 0.2 to 0.3 mW, because the loader's write stage now
loads, and its gates open, whenever a beat could be stored rather than only on a stored beat.

The control mutant that the bench leaves alive is now numbered 104 in sign-off's draw. It is the
same mutation as before (``rtl/iter_ctrl.sv`` line 370, the reset term of ``u_ctrl.pre_valid``
stuck at 0), which ``make mutant-proof`` proves equivalent.
