flow-53: the parity derivative on the final RTL
===============================================

The RTL of commits 0753059 and 89ab187 clears the table's written bits from four clear registers
instead of the core reset (``core_reset_n`` at 192 loads in synthesis against 492). With the flow
of commit 26c0290 (one buffer ahead of the register tree) the layout passed every project check at
both periods, the fanout check included (24 loads at most), but it had 8,603.9 um2 of cells in the
project's count, over the goal of 8,600 um2 once sign-off adds its 5 um2, and 753 hold buffers.
The registers' tree came out later than on the earlier netlists, so the macros stood 76.2 to
90.7 ps ahead at FF, more than they need. Without the root buffer (commit 8a699d7) the
flow gave the layout below, which is the hand-off's (views in commit 2023333). A rebuild in the
worktree gave the trial's ``final.def`` byte for byte.

.. list-table::
   :header-rows: 1
   :widths: 46 27 27

   * - Figure
     - One root buffer
     - No root buffer (hand-off)
   * - Cell area, project count / sign-off
     - 8,603.9 um2 / not run
     - 8,587.0 / 8,591.8 um2
   * - Hold buffers
     - 753
     - 662
   * - Macros ahead at FF, clock report
     - 76.2 to 90.7 ps
     - 71.6 to 82.5 ps
   * - Loop stage spread
     - 108.8 ps
     - 118.2 ps (L3 the worst stage)
   * - Setup / hold after the ECO, flow's constraints
     - +48.0 / +10.2 ps
     - +36.8 / +10.6 ps

On the hand-off layout global routing put 3 gcell edges into the router's reserve, none short of
tracks, and detailed routing ended with no violation. Sign-off, run by group with an output folder
each, gave:

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - Figure
     - Target
     - 1.0 GHz
     - 1.25 GHz
   * - Setup at SS with OCV, func; hold at FF
     - 0 / +20 ps; 0
     - +240.4 ps; +10.5 ps
     - +40.4 ps; +10.5 ps
   * - Logic power, workload / idle (``scripts/power_groups.py``)
     - 25.5 / 3.2 and 32.0 / 4.0 mW
     - 25.31 / 3.12 mW
     - 31.60 / 3.87 mW
   * - Drop, worst rail (VDD)
     - 1%
     - 0.74%
     - 0.93%
   * - Cell area, spares included
     - 8,600 um2
     - 8,591.8 um2
     - the same layout

The checks slack, electrical, placement, ir, clocks, sdc, constrained, exceptions, macros, grid,
routing, parasitics and corners passed (antenna not applicable). The DRC deck judged no marker (98,962 in the stock rules) and LVS found 0 of 51,894 nets open and no short. The bench gave 1,034 cycles a codeword, and the goals passed. The project's checks passed
at both periods: fanout 24, SLVT 4.93%, the gated share 98.0% with all 22 macros behind their
gates, the six memory gates enabled from flip-flops on the free clock, the floorplan check. The
hold buffers are 94 on scan inputs across leaves, 171 on data inputs across leaves, 123 through
logic, 250 at the ports and 24 inside logic. The clk tree's mean insertion is 271.9 ps at SS and
159.3 ps at FF, with 30.4 and 18.1 ps of skew. ``scripts/power_idle.sh`` fails on the total idle
power as in run flow-52, since it holds the full outline's limits, and the cell area, the logic
power and the idle power keep less than 1.5% to their limits.
