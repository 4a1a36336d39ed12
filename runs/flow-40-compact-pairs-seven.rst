flow-40: stage pairs on seven threads, with sign-off's timing, power and IR
============================================================================

The flow of commit 4695759 (stage pairs, the chain's buffers renamed) ran on seven threads in the
project's own build folder. That folder still held release 1.4's derivative, and the stages were
rebuilt over it from the floorplan on, by their keys. The layout came out other than the one that
the same flow gives from an empty folder (run flow-42), so some input outside the keys was taken
from the old folder. Every later layout of this release was built from an empty folder.

The stage pairs joined fewer hops here, and the hold buffers rose::

   stage pairs: 2309 hops between leaves that part above their parents, 240 of them joined on one leaf, 15 sinks moved, 8 moves taken back

.. list-table::
   :header-rows: 1
   :widths: 50 50

   * - Figure
     - flow-40
   * - Hold buffers: scan across leaves, data across leaves, through logic, ports, other
     - 848: 237 (and 7 within a leaf), 269, 36, 279, 20
   * - Loop stage spread (L1 / L2 / L3 / L4 at 0.8 ns)
     - 115.6 ps (286.3 / 170.7 / 182.0 / 209.4 ps)
   * - clk skew at SS
     - 34.5 ps
   * - Macros ahead of the flip-flops at FF
     - 61.7 to 77.6 ps
   * - Edges in the router's reserve, after repair
     - 22, 9, none short of tracks

Sign-off ran its timing, power and IR checks on this layout at 0.8 ns with ``--only``, which
passed them all: setup +43.3 ps at SS with OCV, hold +11.9 ps, workload power 70.95 mW (estimate),
and the static drop within its limit. The goals check cannot judge die, cell area or cycles in a
run that leaves out the checks that measure them. The project's drop estimate at placement, with
every net at 0.2 activity, gave 0.87% VDD and 0.68% VSS at 1.25 GHz and 0.86% and 0.67% at 1.0 GHz.
