flow-49: the ECO stage's hold margin, and the layout on the RTL of 39f4ee8
==========================================================================

Most of run flow-48's 794 hold buffers came from the ECO stage, which repairs hold on extracted
wires to 10 ps at FF. In run flow-47 the ECO's worst hold (+12.0 ps) came within 0.3 ps of
sign-off's (+11.7 ps), so the margin carried no error of the estimate, only the paths that the
tree stage's repair had left between 5 and 10 ps on estimated wires. The parity derivative's
settings now give the ECO stage a hold margin of 5 ps (commit ecbda3a). On run flow-48's netlist
and layout the hold buffers fell from 794 to 490, and the ECO's worst hold after its repair was
+10.4 ps, since the few paths below 5 ps ended above 10 ps::

   before: setup 58.9 ps, hold 1.0 ps, 0 slew and 0 capacitance violations
   changed: 643 nets rerouted
   after: setup 58.9 ps, hold 10.4 ps, 0 slew and 0 capacitance violations

The RTL of commit 39f4ee8 then gated the table's written bits, the checkers' lane and address and
the error history (43,233 cells in synthesis). On it one root buffer left ``u_page0``'s far macros
54.4 ps ahead at FF at the tree stage, under the stop of 56 ps, and a second buffer (commit
b6ec5d6) gave 63.8 ps there and 67.4 to 77.8 ps on the routed layout, built by the flow of b6ec5d6
on eight threads.

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - Figure
     - flow-48, ECO at 10 ps
     - flow-48's netlist, ECO at 5 ps
     - 39f4ee8, two root buffers, ECO at 5 ps
   * - Hold buffers
     - 794
     - 490
     - 511
   * - Scan across leaves / within a leaf
     - 229 / 3
     - 76 / 0
     - 116 / 6
   * - Data across leaves / through logic; ports
     - 145 / 67; 347
     - 78 / 43; 292
     - 84 / 63; 242
   * - Sign-off setup at SS, 0.8 / 1.0 ns; hold at FF
     - +60.3 / +260.3 ps; +11.9 ps
     - not run
     - +54.7 / +254.7 ps; +9.6 ps
   * - Macros ahead of the registers at FF, clock report
     - 72.0 to 83.6 ps
     - not run
     - 67.4 to 77.8 ps

On the candidate, global routing left 1 gcell edge in the router's reserve, none short of tracks,
and detailed routing and the ECO's route ended with no violation. Sign-off's slack and electrical
checks passed at both grades. The project's checks passed at both periods but the fanout check,
which fails on ``u_rst_sync.q`` with 28 loads as in run flow-48. The loop stage spread is 140.6 ps,
with L4 the worst stage and L1 the best::

   L1    u_synd rows  u_flip.l1_*   4096   768     278.4       140.6
   L4    u_flip.l3_*  u_synd rows    768  4096     137.8         0.0

.. list-table::
   :header-rows: 1
   :widths: 44 28 28

   * - Figure (estimates for power)
     - 1.0 GHz
     - 1.25 GHz
   * - Logic power, workload / idle (``scripts/power_groups.py``)
     - 24.91 / 2.93 mW
     - 31.11 / 3.62 mW
   * - Total power, workload / idle, with the macros' Liberty and allowance
     - 91.80 / 27.76 mW
     - 114.01 / 33.96 mW
   * - Cell area, spares included; cells
     - 8,575.9 um2; 50,263
     - the same layout
   * - SLVT share; gated share
     - 5.05%; 97.9%
     - the same layout

The 22 macros' Liberty power comes to 42.05 mW on the workload at 1.0 GHz, against 11.92 mW for
the full outline's six, and ``scripts/power_idle.sh``,
which holds the total idle power to the full outline's 25 and 31 mW, fails with 27.76 and 33.96 mW,
of which 22.0 and 27.5 mW are the limits' fixed macro allowance. The derivative's targets hold the
logic alone, which passes. The hand-off views were written by ``make handoff LAYOUT=parity``,
whose checks, the pin comparison and the name check passed, and the pin order file equals the full
outline's byte for byte. Sign-off's layout and timing checks (clocks, sdc, constrained, exceptions,
placement, macros, grid, routing, parasitics, corners) passed at 0.8 ns, with a cell area of
8,581.2 um2.

Sign-off's drop check then ruled the layout out. The worst rail dropped 0.96% at 1.0 GHz and 1.20%
at 1.25 GHz (VDD, 8.42 mV at the memory clock buffers of ``u_outbuf``), against the block's 1%::

   drop/VDD  1.2024 % (at most 3), 8.42 mV at sram_clock_macro535 (153.36, 108.54)
   drop/VSS  1.1387 % (at most 3), 7.97 mV at sram_clock_macro533 (153.36, 109.89)

The macros carry most of the current: sign-off gives each up to 4.7 mW at 1.25 GHz, their Liberty power
and the limits' allowance together. Run flow-50 takes this up.
