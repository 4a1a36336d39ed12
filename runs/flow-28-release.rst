flow-28: release 1.2
====================

``make signoff SIGNOFF_FLAGS=--release`` ran at commit b5465bd from an empty build folder: the base
from its sources, which ``make base-unchanged`` found equal to those of 9f13aec, its views and
sign-off with both grades' configurations and the project's checks, then the patched copy, its
synthesis, the metal-only ECO, the release's views, the ECO's sign-off with both grades'
configurations and the project's checks on the ECO layout, and the scan shift and four-state
simulations of both. Every step passed under the release bars, the record of flow-26 and flow-27
and the committed views included::

   base-unchanged: the base's sources are those of commit 9f13aec
   SIGNOFF PASS ldpc_dec: 30 passed; not applicable: frozen, antenna, levels, faults
   SIGNOFF PASS ldpc_dec_1g25: 30 passed; not applicable: frozen, antenna, levels, faults
   SIGNOFF PASS ldpc_dec_eco: 31 passed; not applicable: antenna, levels, faults
   SIGNOFF PASS ldpc_dec_1g25_eco: 31 passed; not applicable: antenna, levels, faults
   scan-sim PASS: build/flow/results/final.v: 17 chains, 11948 flip-flops
   scan-sim PASS: build/eco/results/final.v: 17 chains, 11950 flip-flops
   xprop-sim PASS: RTL in build/eco/src
   xprop-sim PASS: build/eco/synth/1_synth.v

The figures equal those of flow-26 for the base and of flow-27 for the ECO (setup +203.9 / +3.9 ps
and +202.5 / +2.5 ps at 1.0 / 0.8 ns, hold +9.5 ps, 32 nets rerouted, 0 cells added), which the README and
the release notes give. The run took 106 minutes on eight cores. Later commits change only documents and run records.
