flow-47: the memory clocks without a delayed register tree
==========================================================

Run flow-46 met the macros' clock offset by putting three buffers ahead of the register tree, and
left 1,176 hold buffers. The full outline, rebuilt in the same folder with today's tools, gave its
release figures again (setup +49.0 ps, hold +12.1 ps, 721 hold buffers). Four layouts on the memory
wrappers' netlist, each through the ECO stage on eight threads, separated the delay from the rest.

.. list-table::
   :header-rows: 1
   :widths: 28 18 18 18 18

   * - Figure
     - ICGx5, chain at the north edge, 3 root buffers (flow-46)
     - ICGx5, chain at the north edge, no root buffer
     - ICGx8DC, chain at the north edge, 2 root buffers
     - ICGx8DC, chain at the tier boundary, no root buffer
   * - Macros ahead at FF, tree stage (estimate)
     - 66.9 to 80.7 ps
     - 49.2 to 73.4 ps
     - 62.5 to 78.2 ps
     - 59.0 to 80.0 ps
   * - Macros ahead at FF, routed (clock report)
     - 70.6 to 79.8 ps
     - not run
     - 70.9 to 77.5 ps
     - 65.9 to 77.8 ps
   * - Hold buffers
     - 1,176
     - 843
     - 1,001
     - 913
   * - Scan inputs across leaves / within a leaf
     - 206 / 129
     - 203 / 19
     - 233 / 44
     - 238 / 19
   * - Data inputs across leaves / through logic
     - 194 / 239
     - 224 / 42
     - 278 / 76
     - 286 / 18
   * - Ports
     - 386
     - 332
     - 355
     - 334
   * - Setup / hold after the ECO, flow's constraints
     - +43.4 / +10.7 ps
     - +38.6 / +12.2 ps
     - +42.6 / +10.5 ps
     - +40.6 / +12.0 ps

Each root buffer added about 55 to 110 hold buffers. Most of the added ones sit on scan and data hops
inside ``u_stream`` and ``u_ctrl`` whose flip-flops repair had made SLVT, so that a clock-to-Q of
about 24 ps at FF left them a few ps short of the 10 ps margin, for instance::

   u_stream.slot0_data[27] (SDFHx1_ASAP7_75t_SL) -> hold6486 (HB1xp67) -> u_stream.slot1_data[27]/SI
   clock reconvergence pessimism -23.8 ps; slack 18.1 ps with the buffer, 5.3 ps without it

The delay is therefore taken out of the macros' own path instead. The gate is sized to an ICGx8DC,
which drives the four macro buffers about 10 ps faster at SS than an ICGx5, and the ladder stands in
the middle channel two rows below the top tier's lower edge, where the gates stand, which takes
about 40 um of wire off every feed (commit 314a57b). The tree stage's estimate prices the 20 um of
clock wire to a block's far column at M5 and read those macros 6 to 9 ps later than the routed
layout, so the stage now stops below 56 ps and the clock report holds the routed layout to 60 ps.
The routed layout keeps at least 5.9 ps above it::

   macro                   ss ps      ff ps  early ss ps  early ff ps  gate                    gate ps  enable ps
   u_page0.u_macro1        138.8       82.3        114.1         65.9  u_page0.u_gate.u_icg       58.2      311.3

The last layout is the flow as committed. Sign-off's slack and electrical checks passed at both
grades (setup +44.4 ps at 0.8 ns and +244.4 ps at 1.0 ns, hold +11.7 ps). Global routing left 6
edges in the router's reserve and 4 after repair, none short of tracks, and detailed routing ended
with no violation. The project's checks at 0.8 ns gave a loop stage spread of 120.6 ps (L3 the worst
stage), fanout 24, SLVT 10.35% and the gated share at 98.1%. The 913 hold buffers stay above the
771 of the target, and the macro pin check still fails on the parity outputs that no register read
yet. Not run: power, IR drop and the other sign-off checks, on a netlist that was not the final one.
