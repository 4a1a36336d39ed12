====================
Release 1.0
====================

Release 1.0 of ``ldpc_dec`` is the hardened block that the controller's top
level places four times. It is built from the sources of the release commit
by ``make signoff``, which rebuilds every level from an empty build folder,
writes the hand-off views and runs the sign-off command whole with the
project's own checks and simulations. The commit and the runs are named in
the README and in the runs table.


Contents
========

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Item
     - Where
   * - RTL and its testbench
     - ``rtl/``, ``tb/``, ``design.json``; reference model in ``model/``
   * - Constraints
     - ``constraints/``, one file per mode (func, shift) and one for the flow
   * - Synthesis, scan, floorplan, grid, placement, clock tree, routing, ECO
     - ``tools/``, ``flow/``, the Makefile
   * - Timing models at SS, TT and FF, abstract, pin order
     - ``views/``, copies of what ``make handoff`` builds
   * - GDS, routed netlist, SPEF, plain constraints per mode and corner,
       scan chain table
     - built by ``make handoff`` into ``build/handoff``, not committed
   * - Specification, interface, integration notes, review
     - ``doc/``

The release adds to the first signed-off layout (run flow-15): clock gating
throughout (453 gates, 95.6% of the flip-flops), an outline fixed at the
figures of RTL freeze, scan chains of 750 to 751 flip-flops stitched by clock
leaf, hold repair with the PDK's delay cells (1,049 hold buffers in place of
3,950), the idle run of the testbench, and hand-off views that need none of
the project's tools.


Rebuilding
==========

Release 1.0 is commit 9fcbeb8. A checkout of that commit rebuilds and signs
it off with ``make signoff SIGNOFF_FLAGS=--release``, from an empty build
folder (run flow-20).


Estimates
=========

The fakeram macros have a typical Liberty view only and no layout. These
figures therefore rest on that view and on the specification's assumed
macro power (3.5 mW for each 256x128 macro, 2 mW for the table), and are
estimates:

* power on the workload (62.0 mW) and while idle (39.6 mW), and leakage
  (0.84 mW), all at TT;
* static IR drop (0.85% on ``VDD``, 0.93% on ``VSS``, fed at the M9 pins);
* the internal timing of every path into or out of a macro at SS and FF,
  which the constraints derate by 10% either way.


Not run
=======

* LVS compares the GDS's metal and vias with the cells' pins. The PDK has no
  LVS deck that extracts devices, so no device-level LVS was run.
* The macros' GDS cells are empty, so DRC and LVS see only their pins.
* The PDK has no antenna rules, so no antenna check was run.
* Power counts no glitches, since the activity comes from a run without cell
  delays.
* No test patterns were generated. The scan chains are checked by a shift
  simulation of the routed netlist through all 17 chains, not by ATPG, and
  the capture cycle is covered only by the functional constraints.
* Timing across the hierarchy with the top level does not arise at this
  level. The views were compared against the routed netlist with SPEF only.


Known weaknesses
================

* Register cloning adds 1,355 flip-flops. The cloning report of commit
  9fcbeb8 gives 360 copies of the squash register that clears the syndrome
  register file (8,230 loads), 768 of the stage shift amounts, 164 of the
  read selects, and 63 of other control, valid and APB registers.
* Control mutant 105 of sign-off's draw survives the bench. It is proved
  equivalent by ``make mutant-proof``, not by sign-off, whose own proof of
  it ends without an answer.
* The equivalence proof in CI folds the register copies into their originals
  first. Sign-off's own equivalence checks run with the copies.
* The thinnest hold margin is +9.6 ps at FF, on a scan hop in the streamer.
  At the ports it is +10.0 ps on the APB write data, and the timing models
  read port hold up to 3.4 ps optimistic.
