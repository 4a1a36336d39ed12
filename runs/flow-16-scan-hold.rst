flow-16: scan chains by clock leaf, delay cells for hold repair
===============================================================

The scan chains were stitched once, after the first global placement, and each register copy of
the cloning step was stitched behind its original. The copies of the squash register therefore
stood in one chain, which held 1,069 flip-flops against a mean of 750 and set the shift time. The
chains ran down and up thin strips by location alone, so most neighbours in a chain hung on
different leaves of the clock tree, often branching near the root. Such a hop sees the skew of the
two branches and the 5% derate on each of them, and hold repair padded almost every one of them.

The stitching step now runs three times: after the first placement, after cloning and after the
clock tree, before any repair. Each time it deals the flip-flops of each clock domain out to 16
strips of equal count, keeps the flip-flops of one clock net together (a leaf of the tree, or,
before the tree exists, a group of at most 40 by location), and runs each chain down the west half
of its strip and back up the east half, so that it starts and ends near its pins. Where a chain
changes leaves, it moves to a leaf of the same parent net where one lies in the same half strip.
The floorplan check fails when the longest clk chain stands more than 2% above the mean.

Hold repair may now also take the kit's delay cells HB1xp67 to HB4xp67, which the dont-use list
bars from every other step. The repair after the tree and the repair at global routing fix setup
first, free the delay cells for hold, and bar them again afterwards.

Both layouts below (flow-16a before, flow-16 after) were built from the same netlist (commit 309cae1, with the synthesized clock
gates) with the same flow settings. Before is the stitching of commit b7c5b07, after is that of
commit ebd2dde. Sign-off ran with ``--only slack,electrical`` on each final DEF.

========================================== ======================= =======================
figure                                     before                  after
========================================== ======================= =======================
clk chains (flip-flops)                    671 to 1,069            750 to 751
longest clk chain over the mean            42.5%                   0.1%
shift cycles a pattern (longest + 1)       1,070                   752
hold buffers after the clock tree          4,509                   296
hold buffers added at global routing       1,752                   595
hold buffers routed (share of cells)       6,261 (12.1%)           891 (1.9%)
hold buffer area                           483.5 um2               55.1 um2
cells, cell area                           51,856, 8,488.8 um2     46,601, 8,046.7 um2
worst hold at placement, ideal clocks, FF  -14.3 ps                -14.3 ps
worst hold at the tree, before/after       -60.0 / +10.0 ps        -44.6 / +10.0 ps
worst hold at global route, before/after   -3.9 / +10.0 ps         -6.2 / +10.3 ps
worst hold routed, flow extraction, FF     +7.0 ps                 +4.9 ps
sign-off hold FF / TT / SS (func, shift)   +6.3 / +12.8 / +18.1 ps +5.4 / +13.8 / +18.0 ps
sign-off setup SS, func / shift            +155.8 / +661.9 ps      +163.6 / +658.9 ps
router violations                          0                       0
========================================== ======================= =======================

The worst hold at placement is that of the SRAM inputs with ideal clocks, which the early SRAM
clocks mend at the tree. The run flow-15, on the netlist before the clock gates, had 2,628 hold
buffers after the tree and 1,322 at global routing, 3,609 of the 3,950 on scan inputs.

The hold buffer count (``make hold-buffers``) of the routed databases by class::

   before: hold buffers: 6261 of 51862 cells (12.1%)
   scan input             different leaf nets        5178     4782
   flip-flop data input   different leaf nets         504      276
   port                   port budget                 394      191
   SRAM input             macro clocked early          91       90
   after: hold buffers: 891 of 46607 cells (1.9%)
   scan input             different leaf nets         287      236
   flip-flop data input   different leaf nets         317      276
   flip-flop data input   through logic                26       24
   port                   port budget                 230      183
   other                  inside logic                 28       28

The two columns are buffers and strings of buffers, one string to a padded input. Of the 761 scan
hops that change leaves after the tree, 676 still change parent net too, because a half strip is
about 6 um wide and crosses the tree's regions. The scan shift simulation of the routed netlist
passed on all 17 chains::

   chain 15:  751 flip-flops, 1024 bits compared, 0 mismatches
   chain 16:   89 flip-flops, 1024 bits compared, 0 mismatches
   shift: 1775 cycles at 10.0 ns, 1024-bit pattern
   scan-sim PASS: build/v3/results/final.v: 17 chains, 12096 flip-flops

Each step was also measured alone on the same netlist, to global routing: the stitching by leaf
gave 1,039 hold buffers, the parent nets 1,019, the delay cells on top of the leaves alone 924, and
both 891. Most delay cells are HB1xp67 (757 of 924 in one run), which gives a BUFx2's delay at four
fifths of its area. The port paths, which need 10 to 15 ps, take 1.3 cells a padded input in
place of 2.0 buffers.

Repair margin
-------------

The margin must cover what a path loses between the repair's view at global routing and sign-off
at FF. That loss was measured path by path on three routed layouts (flow-15, before and after).
For the inputs within 5 ps of the margin it was at most 6.7 ps on port paths and 4.8 ps on
register paths. Over all inputs a port path lost up to 13.1 ps (``s_axis_tdata[5]`` in flow-15,
from +16.5 to +3.4 ps), from the global route's estimates of the long input wire and of the two
clock branches. Hold at TT and SS stood above that at FF in every run (flow-15: +3.4 ps at FF,
+5.3 ps at TT, +6.8 ps at SS), so FF binds.

A lower margin would not save buffers. From one global-routed state, repair with margins of 10, 6,
3 and 0 ps added 674, 654, 653 and 664 cells, because the repair also pads inputs that meet the
margin narrowly: over half of the new cells went to inputs that had 10 to 20 ps. Only a margin below zero stops that (47
cells), and it would leave the port paths to fail at sign-off. ``HOLD_SLACK_MARGIN`` therefore stays
at 10 ps, which covers the near-margin loss with 3 ps to spare.

Not checked
-----------

Sign-off ran its slack and electrical groups only, so DRC, LVS, the gate-level simulations and the
equivalence checks of sign-off have not seen the delay cells or the new chains. The placed netlist
was proved equal to the RTL by ``make equiv``. The cloning test (``clone-fanout-test``) fails on
this netlist with the old stitching as well as the new, because ``tests/cases/merge_copies.tcl``
names ``u_ctrl.fwd_low_shift[0]$_DFF_P_``, which the clock-gated RTL renamed to ``$_DFFE_PP_``. The
port and data input classes are left as they are: the port registers of the loader sit on late
leaves while the port budget counts from the mean arrival, and the data input class is register
to register paths between leaves that branch near the root.
