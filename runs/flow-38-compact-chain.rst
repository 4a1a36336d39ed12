flow-38: the macros fed from a chain of buffers at the clk port
================================================================

Runs flow-36 and flow-37 showed that the macros' early clock rested on where the tree builder put
its root. This run, in six tries on seven threads, built a chain of buffers on the clk port's net in the middle channel beside the macro row, a
BUFx12f and BUFx6f rungs after it, whose arrivals step by about 15 ps from 27.9 ps at SS::

   sram clock ladder: rung 0 (BUFx12f_ASAP7_75t_L) at 27.9 ps
   sram clock ladder: rung 1 (BUFx6f_ASAP7_75t_L) at 42.8 ps
   sram clock ladder: rung 4 (BUFx6f_ASAP7_75t_L) at 88.7 ps

.. list-table::
   :header-rows: 1
   :widths: 40 35 25

   * - Try
     - Result
     - Tree stage
   * - Rungs offered to the shared tap search as branches (BUFx2, then BUFx6f rungs)
     - the search's rounds moved every feed in every round, and u_table ended 7.2 ps ahead at FF
     - stopped below 65 ps
   * - The derivative's own feeds, a BUFx4f beside each gate, a rung chosen by the error in rungs
     - six feeds loading one rung moved each other, so the feeds swung between rung 0 (11 to 21 ps
       early) and rung 1 (16 to 29 ps late)
     - stopped
   * - Feeds stepping one rung a round, down when late and up when over 20 ps early, never up
       after a step down, aim 100 ps
     - 92 to 98 ps ahead at SS, 64.3 to 70.0 ps at FF
     - stopped at 64.3 ps
   * - Feeds driven by a BUFx12f of their own at the chain, through up to 80 um of wire, aim
       115 ps
     - 101 to 119 ps ahead at SS, 67.5 to 76.0 ps at FF at the tree; 65.6 to 76.4 ps at FF on the
       routed layout (clock report)
     - passed

The last try is the derivative's tree step as committed (commit a44bc5b, without the stage pairs
of run flow-39). The full outline's shared hook lands its macros early of its 100 ps aim (119 to
124 ps at SS, 74 to 79 ps at FF), which the derivative's chain does not, so the derivative aims at
115 ps. On the routed layout of the last try the project's checks gave 751 hold buffers (200 on
data inputs across leaves), a loop stage spread of 38.2 ps and clk skew of 19.7 ps at SS. Global
routing left 26 edges in the router's reserve, 13 after repair, none short of tracks, and detailed
routing ended with no violation.
