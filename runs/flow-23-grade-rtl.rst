flow-23: handshakes at the last select, the estimator's short add and the grid for the grade
=============================================================================================

This run took the RTL changes of commits 0c020f1 (streamer), 753d9d7 (loader) and 5b427b6
(estimator), the M8 and M9 straps at a 20 um pitch (9ddaa89) and the ECO's hold repair to the
margin (17e9715) through the whole flow at 800 ps, eight threads, at commit 17e9715. Sign-off then
ran whole with the grade's configuration and its timing checks with the specification's.

The stream and status handshakes now reach only the last select ahead of their flip-flops and no
clock gate (``make gate-enables``: 43 of 453 gates read one on the release layout, none of 452 here).
The worst path of the layout is still ``sts_ready``, now into ``u_stream.slot1_data``, which drives
128 selects::

   func SS setup +34.7 ps   u_stream.slot1_data[7]$_DFFE_PP_/D from sts_ready     (0.8 ns)
   func SS setup +234.7 ps  the same path                                           (1.0 ns)
   func FF hold  +9.5 ps    u_ctrl.l0_row[11]$_DFFE_PP_/SI, a scan hop

=================================== ====================== ====================== =================
port, at 0.8 ns and SS              flow-21 (release)      flow-22 (flow alone)   flow-23
=================================== ====================== ====================== =================
``sts_ready`` in                    -31.7 ps               +17.0 ps               +34.7 ps
``m_axis_tready`` in                -16.2 ps               +9.2 ps                +52.4 ps
``s_axis_tvalid``, ``tlast`` in     +6.4 ps                +58.2 ps               +75.1 ps
=================================== ====================== ====================== =================

The estimator's multiply step keeps +126 ps and its start path from ``u_ctrl.rec_n10`` +131 ps.
The loop keeps 179 to 259 ps a stage at 0.8 ns with a spread of 79.5 ps.

With the straps over the table macro the drop at the grade's power, fed at the M9 pins, is 0.63% on
``VDD`` and 0.77% on ``VSS`` (estimates), against 1.06% and 1.16% on the release grid.

Whole sign-off with the grade's configuration passed every check but two that could not pass on
this build, and were not meant to: ``rebuilt`` (no hand-off views were written) and ``record``
(no row for the grade yet)::

   SIGNOFF FAIL ldpc_dec_1g25 (not signed off): 28 passed; failed: rebuilt, record
   figures: bench_codeword_cycles=1034 ... cell_area_um2=8129.7 power_mw=77.224 period_ns=0.8
            setup_slack_ns=0.034714 hold_slack_ns=0.009493

=========================================== ================= =================
figure                                      flow-20 (release) flow-23
=========================================== ================= =================
setup WNS func SS, 1.0 / 0.8 ns             +168.3 / -31.7 ps +234.7 / +34.7 ps
hold WNS FF                                 +9.6 ps           +9.5 ps
loop stage spread                           113.7 ps          79.5 ps
SLVT share of cells                         0.27%             2.92%
placed cells, cell area                     46,817, 8,049 um2 47,224, 8,130 um2
hold buffers                                1,049             793
clock gates reading a handshake input       43                0
clk insertion mean and skew, SS             245.2, 21.5 ps    240.7, 24.5 ps
workload power at 1.25 GHz (estimate)       77.4 mW           77.2 mW
IR drop at 1.25 GHz, VDD / VSS (estimate)   1.06% / 1.16%     0.63% / 0.77%
=========================================== ================= =================

The reset change of commit 87b49d5 and the review's fixes came after this run; the sign-off run of
the final commit is flow-24.
