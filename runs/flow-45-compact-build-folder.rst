flow-45: the derivative's layout and the build folder it was made in
====================================================================

Run flow-40 built the derivative over release 1.4's build folder and gave another layout than the
same flow from an empty folder. The input that the stage keys missed is the netlist's database,
``1_synth.odb``, together with ``1_synth.sdc``, which the same step writes. That step reads the
flow's constraints and resolves them with the period and the L3 uncertainty of the layout's
settings, and the floorplan loads the constraints from its output, not from the constraint files.
Its make rule depended only on the netlist's date, and the derivative's netlist has been the same
since release 1.4, so the step was never redone. The floorplan's key changed with the settings, and
every stage from the floorplan on was redone, but with release 1.4's constraints: a 1,000 ps period
and 340 ps of setup uncertainty on the L3 captures. The floorplan and placement were repaired at
1,000 ps, and only the tree stage, which reads the constraint files again, went back to 800 ps.

The step now has a key of its own over the netlist's key, the flow's constraints, the functional
constraints that they source, and both settings files. The floorplan's key chains from it
(commit 6c2af35). A period given on make's command line, as the checks and ``make ir`` take it,
stays out of the key, so that a measurement at the other grade does not rebuild the layout.

Release 1.4's derivative was built through placement at commit e3787c1 in a worktree of its own,
on seven threads, and its build folder was copied twice. The copies held the same netlist as the
empty folders, byte for byte, because both commits synthesize the same RTL with the same script.
Release 1.4's synthesis key also hashes the tools' make include, which changed since in parts
that synthesis does not use, so each copy synthesized again with an equal result. Over one copy, commit ee99459 (main, without the key)
redid the stages from the floorplan on and kept the old constraints::

   stage 2_1: inputs changed
   create_clock -name clk -period 1000.0000 [get_ports {clk}]
   set_clock_uncertainty -setup 340.0000 [get_pins {u_flip.l3_flags[0]$_DFFE_PP_/CLK}]

Its placement is release 1.4's own, byte for byte. Over the other copy, commit 6c2af35 redid the
netlist's database first (``stage 1_synth: inputs changed``), and every result through placement
equals that of the same commit from an empty folder, byte for byte. The empty folder's placement,
and its routed layout through the ECO stage, also equal those in the project's build folder.

The same test ran over the folder of run flow-44, which was built without the L3 constraint by the
fixed commit and so holds a key for the netlist's database. With the constraint restored, the key
changed and the results equal the empty folder's. Commit ee99459 over a copy of that folder gave
run flow-44's placement, the one without the constraint, byte for byte. A first version of the key
also hashed the period and the L3 value from make's command line. It was seen to change with
either, and was dropped because ``make ir`` at the other grade would then rebuild the layout.

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - Figure
     - ee99459 over release 1.4's folder
     - 6c2af35 over release 1.4's folder
     - 6c2af35 from an empty folder
   * - Netlist's database redone
     - no
     - yes
     - yes
   * - clk period and L3 uncertainty in ``1_synth.sdc``
     - 1,000 ps, 340 ps
     - 800 ps, 140 ps
     - 800 ps, 140 ps
   * - Results from ``1_synth.odb`` to ``3_place.v`` equal to the empty folder's
     - 1 of 12 (the database)
     - 12 of 12
     - (reference)
   * - Instances placed
     - 49,066
     - 49,492
     - 49,492
   * - Instances common with the empty folder's placement and elsewhere
     - 44,828 of 48,104
     - 0
     - 0
   * - Loop stage spread at placement, 800 ps (L1 / L2 / L3 / L4)
     - 193.4 ps (314.2 / 237.0 / 120.8 / 247.7)
     - 110.0 ps
     - 110.0 ps (268.2 / 232.5 / 158.2 / 248.0)

Not checked: the stages after placement over the copied folder. The tree stage reads the
constraints again and its key chains from the new one, and the empty folder's routed layout gives
run flow-42's loop figures. The full outline was not rebuilt. It takes the same key, so its first
make after this commit redoes its layout once from the netlist's database. Further inputs that no
key covers: the sign-off command's constraint helpers, which the functional constraints source from
its installation, the tools' versions, and a period given on the command line to a make that
rebuilds a stage. The derivative's make also passes its period to the full outline's synthesis
through the environment, which is harmless while both layouts close at 800 ps.
