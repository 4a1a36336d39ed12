flow-07: clock gates beside their registers
===========================================

Global placement leaves clock nets out, so each of the register file's 32 clock gates was placed
where its enable logic pulled it. At 83309d2 the gates stood up to 73 um from the centre of the
128 flip-flops that each clocks::

   u_synd.g_bank[3].g_row[4].u_gate.u_icg  sinks 128  at (148.4, 102.6)  sinks' centre (96.8, 124.1)  73.1 um

A hook after global placement (``flow/clock_gates.tcl``) now moves every gate to the centre of its
flip-flops, and detailed placement makes the spot legal. The gated branches of the clock tree then
start at their registers.

================================== ========== ==========
figure                             before     after
================================== ========== ==========
largest gate-to-sinks distance     73.1 um    1.8 um
WNS at placement (ns)              +0.0925    +0.0904
TNS (ns)                           0          0
hold at placement, ideal (ns)      +0.0085    +0.0081
static drop VDD / VSS              1.02/0.79% 0.98/0.86%
global route overflow              1          0
================================== ========== ==========

The worst drop points are the clock gates themselves, which each drive 128 clock pins alone until
the tree is built; after clock tree synthesis that current is shared out among the tree's buffers,
so the estimate at placement is pessimistic there. The average drop is 0.2%.

The syndrome loop after the RTL's rebalancing at 83309d2:

===== ========== ============
stage slack (ps) above worst
===== ========== ============
L1    507.4      124.3
L2    522.1      139.0
L3    383.1      0.0
L4    421.9      38.8
===== ========== ============
