flow-44: the derivative at 800 ps without the L3 constraint
===========================================================

The derivative's flow of commit 6c2af35, equal to release 1.5's through the ECO stage, was placed
on seven threads with ``LOOP_L3_SETUP_PS`` removed from its settings and nothing else changed. The
project's stage table then timed the placed database at 800 ps with the functional constraints.
The reference is the same flow with the constraint from an empty folder, whose placement and
routed layout equal those of the project's build folder (run flow-42's figures).

At placement the loop's spread is the same with and without the constraint, with L3 the worst
stage in both::

   with      L1 268.2   L2 232.5   L3 158.2   L4 248.0   spread 110.0 ps
   without   L1 294.3   L2 232.7   L3 183.6   L4 244.7   spread 110.7 ps

The constraint cannot act there. The floorplan's scan swap destroys each flip-flop and creates its
scan flip-flop under the same name, and the uncertainty set on the old clock pins goes with them.
The 768 lines of it stand in ``1_synth.sdc`` and in ``4_cts.sdc``, and in no constraint file
between, so global placement and placement's repair time L3 as any other stage. Only the
floorplan's first repair, before the swap, sees it, and there it resized one gate fewer (9,884
against 9,885). The two placements differ from that gate on, as two seeds would. The constraint
takes effect at the tree stage, which reads the constraint files again, and in the repairs after
it.

Without the constraint the tree stage stopped on the macros' clock offset, 4.4 ps short of its
65 ps stop::

   sram clock ladder: u_page0.u_macro 60.6 ps ahead of the registers at fast
   Error: cts.tcl, 90 u_page0.u_macro is only 60.6 ps ahead of the registers at fast

For a view of the routed loop, the stop was lowered to 60 ps in a scratch copy of the tree hook
and the flow ran through the ECO stage. That layout is a trial and not a candidate. Its loop came
out with 94.6 ps of spread and L3 last, against 38.2 ps with the constraint::

   L1    u_synd rows  u_flip.l1_*   4096   768     240.8        94.6
   L2    u_flip.l1_*  u_flip.l2_*    768   768     175.9        29.8
   L3    u_flip.l2_*  u_flip.l3_*    768   768     146.2         0.0
   L4    u_flip.l3_*  u_synd rows    768  4096     206.7        60.5

.. list-table::
   :header-rows: 1
   :widths: 50 25 25

   * - Figure, at 800 ps
     - With the constraint (release 1.5)
     - Without (flow-44)
   * - Loop stage slacks at placement, L1 / L2 / L3 / L4
     - 268.2 / 232.5 / 158.2 / 248.0 ps
     - 294.3 / 232.7 / 183.6 / 244.7 ps
   * - Loop stage spread at placement
     - 110.0 ps
     - 110.7 ps
   * - Setup WNS and TNS at placement, flow's constraints, ideal clocks
     - +15.6 ps, 0
     - -36.4 ps, -71.4 ps (``u_ctrl.pre_row[10]`` to a copy of ``u_ctrl.l0_valid``)
   * - Cell area at placement, macros excluded; instances
     - 7,936.2 um2; 49,492
     - 7,932.9 um2; 49,414
   * - Macros ahead of the registers at FF, tree stage
     - 67.5 to 76.0 ps, passed
     - 60.6 to 73.1 ps, stopped below 65 ps
   * - Loop stage slacks routed, L1 / L2 / L3 / L4
     - 205.0 / 178.9 / 211.7 / 217.0 ps
     - 240.8 / 175.9 / 146.2 / 206.7 ps (trial)
   * - Loop stage spread routed
     - 38.2 ps
     - 94.6 ps (trial)
   * - Setup after the ECO, flow's constraints
     - +52.4 ps
     - +50.9 ps (trial)

The placement spread without the constraint leaves 39 ps of the 150 ps limit for the tree and
routing, and the stages moved by 30 to 65 ps between placement and the routed layout in both
runs. The one routed trial kept 55 ps of the limit, against 112 ps with the constraint. The
constraint stays, and the settings are unchanged.

Not run: sign-off, the project's other checks, and a second placement without the constraint to
see how far the spread wanders between placements. The setup figures at placement are the flow's
report on ideal clocks, before the tree stage's repair.
