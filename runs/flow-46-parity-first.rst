flow-46: the parity derivative's first layout, on the memory wrappers' netlist
==============================================================================

The flow of commit abe19f5 built the parity derivative (``LAYOUT=parity``) from an empty folder on
eight threads, on the netlist of the memory wrappers (RTL commit f0f8011, before the error
registers). Synthesis gave 41,043 cells and 14,379.6 um2 with the 22 macros, and the floorplan
started at 53.8% of the full outline's core. The six memory blocks stand along the north edge as
the floorplan commit dd5fac3 describes, with the full outline's pins.

The first detailed route ended with 30 violations, all on M4 at the tier boundary of the five
two-tier blocks, where the flipped top tier stood 0.024 um above the lower tier::

   Violations left: 20 Metal Spacing on M4, 10 Corner Spacing on M4.
   srcs: inst:u_page0.u_macro0 inst:u_page0.u_macro1 bbox = (5.0760, 109.1520) - (14.0060, 109.1760) on Layer M4

The macros' obstructions cover M4 whole, so they count as wide metal, which needs 0.072 um of
spacing. The lower tier was moved down to leave 0.072 um, three half pitches, which keeps its pins
on the M4 track grid (commit a3588fd), and the second route ended with no violation.

The macros were first fed from the shared hook's free branches, and then from the compact
derivative's ladder at the clk port. On the ladder's first rung they came out 46 to 71 ps ahead of
the registers at FF, since the gate and each macro's own buffer take about 55 ps at SS beyond the
feed. This run therefore put three BUFx12f between the clk port and the register tree, and each
feed was aimed at the macro farthest from its gate. The tree stage then read 66.9 to 80.7 ps and
the routed layout's clock report 70.6 to 79.8 ps at FF.

.. list-table::
   :header-rows: 1
   :widths: 50 25 25

   * - Figure
     - Tier gap 0.024 um
     - Tier gap 0.072 um
   * - Router violations after detailed routing
     - 30 (M4 spacing between tiers)
     - 0
   * - Setup and hold after the ECO stage, flow's constraints, 0.8 ns
     - +32.4 / +12.2 ps
     - +43.4 / +10.7 ps
   * - Sign-off setup at SS, 0.8 / 1.0 ns (``--only slack,electrical``)
     - not run
     - +45.1 / +245.2 ps, hold +11.8 ps
   * - Macros ahead of the registers at FF, clock report
     - not run
     - 70.6 to 79.8 ps
   * - Hold buffers
     - not run
     - 1,176

The project's checks at 0.8 ns gave a loop stage spread of 121.9 ps, fanout 24, SLVT 8.50%, the
gated share at 98.1% and 22 of 22 macros behind a gate. The macro pin check failed on the 44
parity outputs (``rd_out[32]`` and ``rd_out[33]``), which no register read before the error
registers existed, and the gate enable check counted none of the six memory gates, since it looked
for macros on the gated net itself (fixed in commit cdab718). The hold buffers, 1,176 against 721
on the full outline, are taken up in run flow-47.
