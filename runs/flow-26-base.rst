flow-26: the base layout with spare cells
=========================================

``make signoff SIGNOFF_FLAGS=--record`` ran at commit 9f13aec from an empty build folder: the flow
with the spare-cell array to the ECO stage's GDS at 800 ps, the hand-off views, the sign-off command
whole with both grades' configurations, the project's checks at 1000 and 800 ps, and the scan shift
and four-state simulations. Every step passed, and the rebuilt views equal those committed at that
commit (now in ``views/base``)::

   spares: 44 groups, 924 cells (apb 2, cfg 2, count 2, ctrl 11, flip 7, loader 3, shift 2, stream 3, synd 12)
   SIGNOFF PASS ldpc_dec: 29 passed; not applicable: frozen, antenna, levels, faults, record
   SIGNOFF PASS ldpc_dec_1g25: 29 passed; not applicable: frozen, antenna, levels, faults, record
   88 unused spare flip-flops, with their clock tied, not counted
   scan-sim PASS: build/flow/results/final.v: 17 chains, 11948 flip-flops

The spares go in after global placement, so the RTL, the synthesis (40,702 cells) and the fanout
copies (1,214, the same sources and counts as flow-24) are those of release 1.1. Detailed placement
then fits the groups in, which moves the logic around them. The syndrome loop gained a little
(spread 86.5 ps against 90.3 ps), and the status port lost most of its margin at 0.8 ns: the worst
path is again ``sts_ready`` into the status registers it selects, now +3.9 ps against +27.8 ps.
No group lies in the loop's rows by choice, and none was moved out, since the loop did not lose.

Spare cells by kind and unit region are in the specification's section on spare cells: 88 scan
flip-flops, 748 gates and 88 tie cells, 107.1 um\ :sup:`2`, 1.3% of the cell area.

The DRC deck ran on 64 of the die's 320 windows of 10 um. Its 55,315 markers lie in the 14 rules
that stock blocks break too, which sign-off does not judge: V4.M5.AUX.2 14,867, V5.M6.AUX.2 7,971,
V7.M8.AUX.2 7,629, V2.M3.AUX.2 7,092, V6.M7.AUX.2 5,740, M1.S.2 5,109, LIG.S.4-5 4,685, M4.S.5
1,351, M5.S.5 350, V0.S.1 216, LIG.LISD.S.7 166, M4.S.3 77, M4.S.4 51 and GATE.S.1 11. LVS traced
the metal and vias of all 48,483 nets to the cells' pins with no open or short, and extracted no
device. Power and IR drop rest on the fakeram views, so they are estimates.

=============================================== ====================== ======================
figure                                          release 1.1 (flow-24)  base (flow-26)
=============================================== ====================== ======================
setup WNS func SS, 1.0 ns / 0.8 ns              +227.8 / +27.8 ps      +203.9 / +3.9 ps
setup WNS shift SS, 1.0 ns                      +648 ps                +641 ps
hold WNS FF, func and shift                     +12.1 ps               +9.5 ps
loop stage slack at 0.8 ns, L1 / L2 / L3 / L4   286 / 261 / 195 / 237  286 / 249 / 199 / 239
loop stage spread                               90.3 ps                86.5 ps
placed cells (sign-off), cell area              46,603, 8,072.7 um2    47,477, 8,179.4 um2
of which spare and spare tie cells              0                      924, 107.1 um2
register copies made by the fanout hook         1,214                  1,214
hold buffers                                    1,054                  997
SLVT share of cells                             1.15%                  0.68%
clock gates, gated share                        452, 95.5%             452, 95.5%
utilization, starting / routed                  51.9% / 55.3%          51.9% / 55.7%
clk insertion mean and skew, SS                 243.0, 20.3 ps         242.6, 19.9 ps
clk insertion mean and skew, FF                 144.1, 14.4 ps         143.5, 13.4 ps
clk chains                                      741 to 742             741 to 742
workload power, 1.0 / 1.25 GHz                  61.54 / 76.83 mW       61.46 / 76.73 mW
leakage, TT                                     0.85 mW                0.85 mW
IR drop, 1.0 GHz, worst rail                    0.62%                  0.62%
=============================================== ====================== ======================

Not run in this record: the idle power script, which is run on the release layout only.
