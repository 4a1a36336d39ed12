flow-36: the derivative at 800 ps with release 1.4's flow
==========================================================

This run repeated release 1.4's first release attempt on purpose: the derivative's flow of commit
6892a96, with its period set to 800 ps on the command line and everything else as in release 1.4,
including the L3 constraint of 310 ps. It ran on seven threads through the ECO stage, and the
project's checks ran on the routed database at 800 ps. No sign-off ran.

The clock report failed. The macros came out 32 to 38 ps ahead of the flip-flops at FF, as in the
first attempt, against the report's 60 ps::

   u_flag0.u_macro         173.8      102.8         67.6         35.2  u_flag0.u_gate.u_icg       51.4      447.2
   u_page0.u_macro         177.2      106.1         64.2         32.0  u_page0.u_gate.u_icg       51.3      451.2

The tree hook aims the macros' clock pins at the registers' mean arrival less 100 ps (233.8 ps,
so 133.8 ps at SS) and feeds each macro's gate from the free branch whose arrival, plus 45 ps for
the feed buffer and the gate, lands nearest that aim, counting 0.3 ps for each micron between
branch and macro. The tree built on this placement had its root at (97.1, 66.6) um, in the middle
channel, at 65.9 ps, and its next level at 111.6 to 116.1 ps. No branch near the macro row came
near the feed's aim of 88.8 ps. Every feed went to a late branch nearby, and the correction rounds
moved it between late branches::

   sram clocks: registers at 233.8 ps (slow), SRAM pins aimed at 133.8 ps, 86 tree nets to tap
   sram clocks: u_page0.u_macro, 35.3 ps ahead of the registers at slow, 22.5 at fast

Release 1.4's tree of the derivative, on its placement at 1,000 ps, had its root beside the clk
port at (96.2, 129.5) um and 37.1 ps, with a branch at 81.4 ps, which is why its macros came out
early there.

The L3 constraint of 310 ps asked L3 for 340 ps of slack at 0.8 ns. Repair overshot the stage,
which ended 139.4 ps ahead of L2, within the 150 ps limit but with no margin left. The late macro
clocks also left 342 hold buffers on the macros' inputs::

   L1    u_synd rows  u_flip.l1_*   4096   768     300.2       119.7
   L2    u_flip.l1_*  u_flip.l2_*    768   768     180.4         0.0
   L3    u_flip.l2_*  u_flip.l3_*    768   768     319.8       139.4
   L4    u_flip.l3_*  u_synd rows    768  4096     224.3        43.9

.. list-table::
   :header-rows: 1
   :widths: 50 50

   * - Figure (flow's reports and the project's checks)
     - flow-36
   * - Setup after the ECO, flow's constraints, SS
     - +6.5 ps
   * - Hold after the ECO, FF
     - +12.0 ps
   * - Edges in the router's reserve, after repair, short of tracks
     - 16, 3, 0
   * - Detailed routing violations
     - 0
   * - Macros ahead of the flip-flops at FF
     - 32.0 to 37.9 ps (clock report failed)
   * - Hold buffers, of which on SRAM inputs, data across leaves
     - 1,242, 342, 268
   * - clk skew at SS
     - 30.3 ps
   * - SLVT share
     - 7.97%
