flow-13: make signoff from an empty build folder
================================================

``make signoff`` at 6926446 removed ``build/flow``, rebuilt the design through the ECO's stream,
ran the sign-off command whole, then the measurement checks and both simulations. It took 18 min
(the flow 2 min, sign-off 16 min). The RTL now carries the core reset through one register after
its synchronizer (8eb8f38), which the cloning hook copies by location.

Sign-off passed every check in both modes at SS, TT and FF::

   SIGNOFF PASS ldpc_dec: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

================================ ================= =================
figure                           flow-12 (feaa27f) flow-13 (6926446)
================================ ================= =================
setup WNS func SS / TT / FF (ns) +0.138/0.238/0.287 +0.124/0.223/0.273
setup WNS shift SS (ns)          +0.664            +0.672
hold WNS FF / TT / SS (ns)       +0.007/0.013/0.024 +0.005/0.006/0.010
IR drop VDD / VSS, fed at M9     0.87 / 0.95 %     0.87 / 0.95 %
largest register fanout          203 loads         24 loads
loop stage spread (limit 150)    124.1 ps          121.7 ps
SLVT share of cells              0.52 %            0.86 %
placed cells, cell area          51,078, 8,251 um2 50,934, 8,300 um2
hold buffers (tree, global route) not counted     2,625 + 1,382
================================ ================= =================

The ECO stage read setup +122 ps and hold +3.3 ps on its own extraction and changed nothing. The
SRAMs are clocked 131 to 135 ps ahead of the registers at SS and 85 to 89 ps at FF, and their
inputs meet hold at FF by 64 ps or more with no hold buffer. The scan shift simulation passed on all
17 chains of ``final.v`` (12,080 flip-flops).

The four-state simulation on the RTL failed, so the target failed as it must::

   3.000 ns: core control output unknown: s_axis_tready x m_axis_tvalid x m_axis_tlast x sts_valid x
   XPROP FAIL: 1 errors

It judges the control outputs from the third edge of each clock, and with the added reset register
the units leave their unknown state one edge later. That row stands in ``signoff/pending``.

A second ``make signoff`` at e48a2c8, after the four-state run was set to judge from the fourth
clk edge, passed every step in 17 min with the same layout figures (setup +124 ps, hold +4.9 ps at
FF), both four-state runs included, so the pending row was removed.
