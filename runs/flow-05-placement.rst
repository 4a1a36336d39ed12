flow-05: the full design through placement
==========================================

``make ci-flow`` from a clean build at 490dca3 took 42 s: synthesis 7 s, floorplan 7 s, placement
14 s, then the flow's checks, the equivalence proof and the floorplan check in 15 s. All passed.

Synthesis gave 42,942 cells and 10,733 flip-flops. The outline came out at a core of
192.73 x 148.23 um (52.1% with the scan flip-flops counted). The placed design holds 49,102
instances (45,435 without taps) in 15,176 um2, 0.2% of them SLVT.

At the slow corner with ideal clocks, 5% derates and 30 ps of uncertainty the worst setup slack is
+118.9 ps and the total negative slack is 0. The worst paths are port paths into the loader and the
streamer and the estimator's operand loads::

   s_axis_tvalid (in)            -> u_loader.s_axis_tready          118.2 ps
   u_ctrl.rec_n10[1]             -> u_shift.divisor[19]             143.9 ps
   u_count.c2_count0[0]          -> u_count.weight[11]              148.7 ps
   m_axis_tready (in)            -> u_stream.entry_last[1]          150.6 ps

The syndrome loop by stage:

===== ===================== ===================== ============
stage from                  to                    slack (ps)
===== ===================== ===================== ============
L1    u_synd rows           u_flip.l1_*           442.7
L2    u_flip.l1_*           u_flip.l2_*           549.4
L3    u_flip.l2_*           u_flip.l3_*           353.8
L4    u_flip.l3_*           u_synd rows           501.9
===== ===================== ===================== ============

L2 stands 196 ps and L4 148 ps above the loop's worst (L3), against the 150 ps that the
specification allows; that is for the RTL to rebalance. A trial global route found no overflow at
17.4% of the routing resources, the tightest gcell at (99.2, 57.0) um below the flag pair.

Not run: clock tree, routing, hold at the fast corner and detailed DRC.

The floorplan check was also run on the same placement with three planted faults
(``tests/cases/floorplan_faults.tcl``, ``make check-floorplan-test``). It failed, as it must::

   fault: macro u_table.u_macro is MY, not R0
   fault: cell u_apb.ack$_DFFE_PP_ lies within the halo of u_page0.u_macro
   fault: south pin 3 is s_axis_tdata[1], not s_axis_tdata[0]
