flow-43: release 1.5, make signoff with the release bars
=========================================================

At commit 99dd984, ``make signoff SIGNOFF_FLAGS=--release`` removed every build folder, synthesized
the one netlist, built both layouts side by side (the full outline on eight threads, the
derivative on seven, both closed at 800 ps), wrote both layouts' views, and signed off the four
configurations side by side on three cores each, while the other lanes ran the project's checks
on both layouts at both periods, the scan simulations of both, the four-state simulation and the
idle power of all four. Every step passed::

   SIGNOFF PASS ldpc_dec: 30 passed; not applicable: frozen, antenna, levels, faults
   SIGNOFF PASS ldpc_dec_1g25: 30 passed; not applicable: frozen, antenna, levels, faults
   SIGNOFF PASS ldpc_dec_compact: 30 passed; not applicable: frozen, antenna, levels, faults
   SIGNOFF PASS ldpc_dec_compact_1g25: 30 passed; not applicable: frozen, antenna, levels, faults
   power_idle: PASS, idle power 23.00 mW is within the limit of 25 mW at 1000 ps
   power_idle: PASS, idle power 28.65 mW is within the limit of 31 mW at 800 ps

The record check compared each configuration with ``runs/signoff.csv``: the derivative's figures
equalled run flow-42's (setup +258.7 and +58.7 ps, hold +12.4 ps, power 56.96 and 71.11 mW, cell
area 8,117.9 um2, wire 442,262 um), and the full outline's release 1.3's (setup +249.0 and
+49.0 ps, hold +12.1 ps, power 56.30 and 70.28 mW, idle 23.03 and 28.69 mW). The derivative's
flow again gave 751 hold buffers and a loop stage spread of 38.2 ps, and its views equalled the
committed ones (rebuilt check). The derivative's DRC ran on 56 of its 280 windows with no marker
judged.

The target took 100 minutes on 15 cores. Synthesis, both flows, both hand-offs and the checks
lanes took the first 17 minutes, and the four sign-offs on three cores each the rest, of which
DRC finished last (77 minutes into the derivative's sign-off at 0.8 ns).

Not run here: the sign-off of releases 1.3 and 1.4 at their own commits, which this release
leaves as they were and which were not repeated in this session.
