flow-17: clock gating throughout, fixed outline
===============================================

Only the syndrome register file was behind clock gates (32 gates in the RTL, 4,096 of 12,080
flip-flops in flow-15). Synthesis had the ICG cells on its dont-use list, and the loop's stage
registers, the counters, the loader, the streamer, the estimator and the configuration loaded on
every edge of the free clock. The stage registers loaded every cycle even with no column in
flight, so they had no enable from which a gate could be made.

The RTL now loads those stage registers only while their stage holds data (the changes after the
freeze in the specification), and synthesis infers ICGx1 gates for every group of 8 to 16
flip-flops that shares an enable, except the synchronizers, the core reset register, the squash
and valid bits and ``u_apb.cfg_addr``. The scan swap joins every gate's test enable to
``scan_en``. The outline no longer follows the netlist: the core and die are fixed at the figures
of RTL freeze, and the floorplan and utilization checks fail on any other outline.

The layout was built by ``make eco`` at commit cf18d0c, with the stitching and hold repair of
flow-16, and judged by the whole sign-off command at commit 140e992 (SIGNOFF FAIL on the record
check alone, whose figures had moved) and by ``make checks``.

===================================== ================= =================
figure                                flow-15           flow-17
===================================== ================= =================
clock gates                           32                453
flip-flops behind a gate              4,096 (33.9%)     11,548 (95.5%)
synthesized cells (sign-off)          42,123            40,479
placed cells (sign-off)               50,803            46,601
cell area                             8,305.2 um2       8,046.7 um2
hold buffers                          3,950             891
longest clk scan chain                1,065             751
starting utilization, fixed outline   51.9%             51.6%
routed utilization                    56.1%             55.2%
setup WNS func SS (sign-off)          +0.141 ns         +0.164 ns
hold WNS FF (sign-off)                +0.0034 ns        +0.0054 ns
loop stage spread                     113.3 ps          139.7 ps
largest register fanout               24                24
SLVT share of cells                   0.57%             0.55%
wire length (sign-off)                375,823 um        413,889 um
IR drop VDD / VSS (estimate)          0.87% / 0.95%     0.86% / 0.93%
workload power, TT (estimate)         62.05 mW          62.09 mW
idle power, TT (estimate)             51.84 mW          39.68 mW
===================================== ================= =================

The gated share by unit (``make gated-share``), flow-15 against flow-17::

   u_synd 100 / 100   u_flip 0 / 100    u_ctrl 0 / 88.1   u_stream 0 / 97.2   u_count 0 / 99.2
   u_apb 0 / 83.4     u_loader 0 / 82.5 u_cfg 0 / 96.7    u_shift 0 / 89.3    total 33.9 / 95.5

Idle power fell by 12.2 mW, nearly all of it in the flip-flops (9.97 to 0.80 mW) and the clock
tree (5.41 to 2.42 mW). Workload power stayed where it was: the decoder issues a column nearly
every cycle, so the stage gates are open most of the time, and the deeper tree behind 453 gates
raised clock power from 5.82 to 7.99 mW while flip-flop power fell from 14.75 to 12.69 mW. Of the
62.1 mW, 36.6 mW is the SRAM macros' Liberty and their assumed allowance, which no gate touches.
Both power figures rest on the typical-only SRAM views and the [power] allowance, so they are
estimates. The idle figure is sign-off's power check on the bench run ``idle`` over a window as
long as the workload's (9,306 ns), from ``scripts/power_idle.sh``.

The worst ICG enable at SS is no worse than the worst setup path of the design (+163.6 ps,
``u_ctrl.rec_n01[0]`` into the estimator's divisor). The worst enable at TT and FF is the status
ready port into the streamer's gate (``sts_ready`` to ``u_stream.clockgate$_1/ENA``, +254 ps at
TT). The loop's stage spread grew from 113 to 140 ps, inside the 150 ps limit: L3 now has the
worst slack (356.8 ps) and L1 the best (496.4 ps), since the gated stage registers take their
clock behind a gate and one tree level deeper.

The proof of the placed netlist against the RTL passed with the gates in (``make equiv``, register
copies folded first), as did the scan shift simulation through all 17 chains of the routed
netlist and the four-state simulations. The scan shift test now also plants a gate whose test
enable is left tied low, which fails the shift on its chain (1,024 of 1,024 bits wrong).

Not met or not checked: ``u_apb.cfg_addr`` (10 bits) stays on the free clock, because the
fanout hook does not copy a register that captures another domain's data, and gated it would
capture the held APB address straight into D with 41 loads on ``cfg_addr[2]``. Shift mode behind
the gates is timed by sign-off only, since the flow's timer passes no edge through a gate whose
test enable is held at 1.
