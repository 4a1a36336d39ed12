flow-48: the error registers' netlist and one buffer ahead of the register tree
================================================================================

The RTL of commit 9313c3c adds the error registers, the record bit, the table's written bits and
the checkers' registers (43,532 cells and 11,209 registers in synthesis, against 41,043 and 10,778
for the wrappers). With the flow of commit 314a57b the tree stage stopped on it::

   sram clock ladder: u_page0.u_macro1 on rung 0, 81.4 ps ahead of the registers at slow
   Error: cts.tcl, 90 u_page0.u_macro1 is only 55.2 ps ahead of the registers at fast

Every feed already stood on the ladder's first rung, so no feed could move earlier. The register
tree came out about 4 ps earlier against the far macros than on the wrappers' netlist. One BUFx12f
was put back between the clk port and the register tree (commit 5cea229), the smallest of the
delays that run flow-47 measured, and the tree stage then read 65.2 to 86.4 ps at FF.

.. list-table::
   :header-rows: 1
   :widths: 50 25 25

   * - Figure
     - No root buffer
     - One root buffer
   * - Macros ahead at FF, tree stage (estimate)
     - 55.2 ps on ``u_page0.u_macro1``, stopped
     - 65.2 to 86.4 ps
   * - Macros ahead at FF, routed (clock report)
     - not routed
     - 72.0 to 83.6 ps
   * - Setup / hold after the ECO, flow's constraints
     - not routed
     - +59.0 / +12.1 ps
   * - Sign-off setup at SS, 0.8 / 1.0 ns; hold (``--only slack,electrical``)
     - not routed
     - +60.3 / +260.3 ps; +11.9 ps
   * - Hold buffers
     - not routed
     - 794

Global routing left 1 edge in the router's reserve, none short of tracks, and detailed routing ended
with no violation. The project's checks at both periods passed but the fanout check: the loop stage
spread was 101.0 ps, SLVT 4.33%, the gated share 94.8%, the macro pins all measured now that the
checkers read the parity outputs, and the six memory gates take their enables from flip-flops on the
free clock. The fanout check failed on the core reset synchronizer::

   fanout: failed, u_rst_sync.q$_DFF_P_ drives 28 loads

``core_reset_n`` now has 810 loads, 593 of them in ``u_cfg`` (256 in the full outline), and its 25
copies all take ``u_rst_sync.q``. The fanout step holds a synchronizer stage back from cloning, and
the distribution register that would share out the copies belongs to the RTL. The 794 hold
buffers are taken up in run flow-49.
