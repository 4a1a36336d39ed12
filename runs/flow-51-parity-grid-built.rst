flow-51: the denser M7 and M8 grid, built
=========================================

The flow of commit 26c0290's grid (M7 pairs at 5.4 um, M8 pairs at 6.7 um) with two buffers ahead
of the register tree built the derivative on the RTL of 39f4ee8. The tree builder took 929 buffers,
the registers' mean arrival stayed near run flow-49's, and sign-off's drop check passed at
1.25 GHz::

   drop/VDD  0.85471 % (at most 3), 5.98 mV at sram_clock_macro535 (153.36, 108.54)
   drop/VSS  0.854 % (at most 3), 5.98 mV at sram_clock_macro533 (153.36, 109.89)

The cell area, however, came to 8,649.0 um2 in sign-off's placement check, over the goal of
8,600 um2. Against run flow-49 the setup repair's buffers (``rebuffer*``) grew by 45 um2, the clock
tree by 10 um2 and the hold buffers by 7 um2, and the repair had more to do on a layout whose macros
stood earlier than they needed.

.. list-table::
   :header-rows: 1
   :widths: 46 27 27

   * - Figure
     - flow-49 (full outline's grid)
     - flow-51 (M7 5.4 um, M8 6.7 um)
   * - Drop, worst rail at 1.25 GHz
     - 1.20%
     - 0.85%
   * - Cell area (sign-off)
     - 8,581.2 um2
     - 8,649.0 um2
   * - Macros ahead at FF, clock report
     - 67.4 to 77.8 ps
     - 74.3 to 91.4 ps
   * - Hold buffers; loop stage spread
     - 511; 140.6 ps
     - 599; 111.9 ps
   * - Setup / hold after the ECO, flow's constraints
     - +51.1 / +10.0 ps
     - +52.6 / +10.7 ps

Global routing put no edge into the router's reserve, and detailed routing ended with no violation.
The second root buffer was there for a margin that this layout has to spare, so run flow-52 takes
it out. Not run on this layout: sign-off's slack, power and other checks.
