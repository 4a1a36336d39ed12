flow-52: the parity derivative closed at 800 ps
===============================================

The flow of commit 26c0290 (the M7 and M8 grid of run flow-51, one buffer ahead of the register
tree, the ECO's hold margin of 5 ps) built the derivative on the RTL of 39f4ee8 on eight threads.
This is the layout of the hand-off views (commit 0f2e51f). Global routing put 4 gcell edges into
the router's reserve, none short of tracks, and detailed routing and the ECO's route ended with no
violation. Sign-off ran each group with ``--only`` and an output folder of its own: slack and
electrical at both grades, placement and ir at both, power with ``scripts/power_idle.sh`` at both,
clocks, sdc, constrained, exceptions, macros, grid, routing, antenna, parasitics and corners at
0.8 ns, drc and lvs, and bench, placement and goals at 1.0 GHz. Every one passed (antenna not
applicable, since the kit has no antenna rules). The bench gave 1,034 cycles a codeword against
1,040, and the goals (die, cell area, cycles) passed.

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - Figure
     - Target
     - 1.0 GHz
     - 1.25 GHz
   * - Setup at SS with OCV, func (sign-off)
     - 0 / +20 ps
     - +246.5 ps
     - +46.5 ps
   * - Hold at FF
     - 0
     - +9.7 ps
     - +9.7 ps
   * - Logic power, workload (``scripts/power_groups.py``)
     - 25.5 / 32.0 mW
     - 25.18 mW
     - 31.44 mW
   * - Logic power, idle
     - 3.2 / 4.0 mW
     - 3.15 mW
     - 3.90 mW
   * - Drop, worst rail (VDD)
     - 1%
     - 0.69%
     - 0.86%
   * - Loop stage spread, routed
     - 150 ps
     - 113.0 ps
     - 113.0 ps
   * - Cell area, spares included (sign-off)
     - 8,600 um2
     - 8,582.3 um2
     - the same layout
   * - Hold buffers
     - 771
     - 503
     - the same layout
   * - Macros ahead of the registers at FF (clock report)
     - 60 ps
     - 73.1 to 86.2 ps
     - the same layout

The stages' slacks at 0.8 ns are L1 260.5, L2 218.7, L3 159.8 and L4 147.5 ps. The clk tree's mean
insertion is 268.3 ps at SS and 156.5 ps at FF, with 22.0 and 15.4 ps of skew. The hold buffers are
78 on scan inputs across leaves and 3 within a leaf, 90 on data inputs across leaves, 62 through
logic and 269 at the ports. SLVT is 5.84% of the cells, the gated share 97.9%, and all 22 macros
stand behind their memories' gates.

Of the 8,582.3 um2 of cells, 509 um2 more than the full outline's routed layout, the memory
wrappers' parity generators, checkers and gate registers take 191 um2, ``u_cfg`` with the table's
written bits 166 um2 and the error registers 31 um2. The rest follows the layout: the memory clock
buffers and the larger gates, the copies of ``core_reset_n``, repair and 16 um2 more spares.

The project's checks passed at both periods but one: the fanout check fails on the core reset
synchronizer, as in runs flow-48 and flow-49::

   fanout: failed, u_rst_sync.q$_DFF_P_ drives 28 loads

The power limits' totals that ``scripts/power_idle.sh`` holds are the full outline's (25 and 31 mW),
and it fails with 27.98 and 34.23 mW of idle power, of which 22.0 and 27.5 mW are the macros' fixed
allowance. The DRC deck judged no marker on its 64 windows of 320, and 98,618 markers lie in the
14 rules that stock blocks break too (53,666 in 13 rules on the full outline). LVS traced every
port and net, with 0 of 51,769 nets open and no short, the macros taken as their LEF pins. Not run
on this layout: sign-off's lock, design, coverage, mutants, gatesim, size, equiv, rtl, structure,
crossings, frozen, levels, faults, record and rebuilt checks, whose inputs are the RTL's and the
release's, and the scan simulations.

Rebuilt from the committed settings, whose comments alone changed after this run, the flow gave the same
``final.def`` and ``final.v`` byte for byte, and ``make handoff LAYOUT=parity`` the committed views
byte for byte. The stream differs only as KLayout writes it again from the same DEF.
