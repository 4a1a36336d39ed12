flow-41: the hold buffers across leaves, measured and traced
============================================================

Three layouts from the placement of run flow-40, each on seven threads, separated the stage-pair
pass from the rest and traced where the hold buffers come from.

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - Figure
     - Without stage pairs
     - Stage pairs, take-back on every sink of both leaves
     - Stage pairs (run flow-40)
   * - Hold buffers
     - 785
     - 848
     - 848
   * - Data inputs across leaves
     - 270
     - 269
     - 269
   * - Scan inputs across leaves; ports
     - 228; 233
     - 237; 279
     - 237; 279
   * - clk skew at SS
     - 24.6 ps
     - 34.5 ps
     - 34.5 ps
   * - Loop stage spread
     - 91.2 ps
     - 115.6 ps
     - 115.6 ps

Widening the pass's take-back to the registers of every sink on both leaves (review row H5) took
back no further move, so its two layouts are the same. The pass did not lower the class and cost
skew, so it was withdrawn (commit 9946ef6).

The class was then counted by the clock net that launch and capture share, on release 1.4's two
layouts with a scratch copy of the project's hold-buffer count. On the derivative 72 of its 270
buffers sit on hops whose two clock gates hang on the same leaf and 75 on sibling leaves, against
1 and 41 on the full outline. On the routed trees the stages of the largest pairs
(``u_flip.l1_y``/``l2_y``, ``l1_f``/``l2_f``, ``out_hold1``/``out_hold2``) arrive within about
6 ps of each other at FF on both layouts. One such path, ``u_flip.l1_f[0]`` to ``u_flip.l2_f[0]``,
shares the tree down to ``clkbuf_leaf_34_clk`` and parts at the two ICGx1 gates, whose delay is
17.2 ps early and 23.0 ps late::

   17.2  114.1 ^ u_flip.clockgate$_1/GCLK (ICGx1_ASAP7_75t_L)
   23.0  136.8 ^ u_flip.clockgate$_49/GCLK (ICGx1_ASAP7_75t_L)
         8.0  160.5   clock uncertainty
       -16.9  143.6   clock reconvergence pessimism
                25.5   slack (MET)

Two steps then tried to take out padding that the routed design does not need. Before the repair
on global-route parasitics only 125 hold buffers stood, of which 3 could go. After the finishing
stage 172 stood, of which 5 could go. The ECO stage puts in the rest, some 610, on the wires it
extracts before its incremental route. After the ECO, 206 buffers each left their paths 15 ps or
more without them, by the timer. Removing them and routing again left hold at +4.9 ps, and the next
hold repair put 209 buffers back, so those buffers are needed, and neither step was kept. Their
scripts were not committed.
