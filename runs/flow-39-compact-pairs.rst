flow-39: stage pairs joined on shared leaves, and a name clash
===============================================================

This run added the stage-pair pass ahead of the shared leaf regroup (commit a44bc5b): each pair of
sinks that exchange direct hops across leaves whose parents differ is joined on one leaf where the
moved sink stands within 40 um of a sink of that leaf and the leaves arrive within 8 ps, and a move
that shifts the moved sink's registers by more than 8 ps is taken back. It ran on six threads,
since its six cores capped the count, so its layout is not the one that seven threads give::

   stage pairs: 2670 hops between leaves that part above their parents, 435 of them joined on one leaf, 29 sinks moved, 12 moves taken back
   leaf regroup: 3382 direct hops, 1144 of them on one leaf or sibling leaves before and 1147 after, 2 of 645 sinks moved, 0 moves taken back

The project's checks gave 711 hold buffers (179 on data inputs across leaves, 230 on scan inputs
across leaves, 220 at the ports), a loop stage spread of 54.1 ps at both periods, and the macros
65.5 to 76.6 ps ahead at FF.

Sign-off's timing, power and IR checks ran on this layout at both periods with ``--only``. Slack
passed at both. Power and IR could not run, and the parasitics check failed on one net: the chain's
first buffer and its output net were both named ``sram_clock_ladder_0``, which the netlist reader
refused as a cell and a signal of one name::

   ERROR: Cannot add cell `\sram_clock_ladder_0' because a signal with the same name was already created
   fail SS: 1 of 48672 loaded nets have no or partial parasitics (unrouted or open?): sram_clock_ladder_0

The buffers are now named ``sram_clock_rung_N`` and their nets ``sram_clock_ladder_N`` (commit
4695759).
