flow-50: the power grid for the 34-bit macros
==============================================

Run flow-49's layout dropped 1.20% at 1.25 GHz. The grid was rebuilt on that routed layout with
pdngen, one pitch at a time, and the drop was solved as sign-off's drop check does (its script
from ``build/so_parity_ir_1g25/ir``, with the same instance power and the ten M9 straps as
sources), on VDD at 1.25 GHz.

.. list-table::
   :header-rows: 1
   :widths: 60 20

   * - Grid (full outline: M5 2.7, M6 5.4, M7 10.8, M8 20 um)
     - Worst VDD drop
   * - the full outline's, rebuilt
     - 1.20%
   * - M8 at 16 um
     - 1.22%
   * - M8 at 10.4 um
     - 1.03%
   * - M8 at 6.7 um
     - 0.99%
   * - M6 at 2.7 um
     - 1.09%
   * - M7 at 5.4 um
     - 1.07%
   * - M7 at 5.4 um, M8 at 10.0 um
     - 0.96%
   * - M7 at 5.4 um, M8 at 6.7 um
     - 0.93%
   * - M5 at 1.35 um
     - 0.93%
   * - M5 at 1.8 um, M8 at 10.0 um
     - 0.75%
   * - M5 at 1.35 um, M8 at 10.4 um
     - 0.65%
   * - extra M5 straps in the macros' own grid (1.35 or 0.9 um), M8 at 10.0 um
     - 1.03 to 1.04%

The M5 straps feed the macros' M4 supply bars and the cells' rails alike, and they mattered most.
A layout was built with M5 at 1.8 um and M8 at 10.0 um (the rest of the flow of b6ec5d6). Its tree
builder, which routes the clock on M5 and M6, took 1,076 buffers for 893 and put the registers'
mean arrival at 322.8 ps at SS, 52 ps later than before. The layout then had 857 hold buffers
(322 through logic) and 8,656.1 um2 of cells, over the goal of 8,600 um2, though its loop spread
fell to 90.7 ps and its macros stood 80.9 to 96.4 ps ahead at FF::

   [INFO CTS-0018]     Created 1076 clock buffers.

That grid was dropped. The M7 pairs, at half the full outline's pitch, cost a twelfth of M7's tracks
more, where signals used 19% of them, and the M8 pairs carry only power, so M7 at 5.4 um and M8 at
6.7 um (0.93% on this layout) went into the derivative's settings (commit 26c0290) and were built in
run flow-51. The grid script takes the M7 and M8 pitches from the layout's settings, and the
full outline's and the compact derivative's settings give their old pitches.

Not measured here: VSS, which the rebuilt grids were not solved for, and the drop at 1.0 GHz.
