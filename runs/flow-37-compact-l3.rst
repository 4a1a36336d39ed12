flow-37: the L3 constraint derived again for 800 ps
====================================================

The same flow as run flow-36 (commit 6892a96, period 800 ps on the command line), with the L3
constraint given as 110 ps instead of 310 ps. At 1.0 GHz, 310 ps asked L3 for 340 ps of slack, a
bound of 660 ps on the stage's delay. The same bound at 0.8 ns is 800 - 660 - 30 = 110 ps. The run
took six threads, since its six cores capped the count, so its layout is not the one that seven
threads give.

The loop came out balanced at 800 ps, with 58.6 ps of spread and L3 inside it::

   L1    u_synd rows  u_flip.l1_*   4096   768     196.0        24.3
   L2    u_flip.l1_*  u_flip.l2_*    768   768     171.7         0.0
   L3    u_flip.l2_*  u_flip.l3_*    768   768     219.0        47.3
   L4    u_flip.l3_*  u_synd rows    768  4096     230.3        58.6

The macros' clocks came out early enough here (65.3 to 78.4 ps ahead at FF), but only because
this tree's root stood beside the clk port again, at (96.2, 129.5) um and 37.1 ps. The tap search
of run flow-36 was unchanged, so the offset still rested on where the tree builder put its root.

The hold buffers came to 827, over release 1.4's 771. Of them 196 were on flip-flop data inputs
across leaves and 294 at the ports. The project's own copy of the shared regroup's rules, run on
the tree of this layout, found 272 moves that would have joined more hops, of which 242 failed on
the 20 um reach alone, 29 on the 8 ps leaf arrival rule and 13 on the leaf's pin limit. Of those
candidates 90 lay within 40 um. That probe was a scratch copy of the regroup with counters, not a
project file.

.. list-table::
   :header-rows: 1
   :widths: 50 50

   * - Figure (flow's reports and the project's checks)
     - flow-37
   * - Setup after the ECO, flow's constraints, SS
     - +55.9 ps
   * - Hold after the ECO, FF
     - +12.2 ps
   * - Edges in the router's reserve, after repair, short of tracks
     - 19, 11, 0
   * - Detailed routing violations
     - 0
   * - Macros ahead of the flip-flops at FF
     - 65.3 to 78.4 ps
   * - Hold buffers: scan across leaves, data across leaves, through logic, ports, other
     - 827: 233 (and 23 within a leaf), 196, 67, 294, 14
   * - Loop stage spread at 0.8 ns and 1.0 GHz
     - 58.6 ps
   * - clk skew at SS
     - 19.2 ps
   * - SLVT share
     - 5.25%
