flow-20: release 1.0
====================

``make signoff SIGNOFF_FLAGS=--release`` ran at the release commit 9fcbeb8 (tag ``release-1.0``)
from an empty build folder: the flow to the ECO's GDS, the hand-off views with their checks, the
sign-off command whole under the release bars, the project's checks on the final database and the
scan shift and four-state simulations. Every step passed in 22 minutes. The layout and every
figure equal flow-19's, so the record check, which holds the main figures within 2% of
``runs/signoff.csv``, passed too, and the rebuilt views equal those in ``views/``::

   PASS  rebuilt      5 of 5 items passed
   PASS  record       20 of 20 items passed, 0 s
   SIGNOFF PASS ldpc_dec: 30 passed; not applicable: frozen, antenna, levels, faults
   scan-sim PASS: build/flow/results/final.v: 17 chains, 12097 flip-flops
   xprop-sim PASS: build/flow/results/1_synth.v

The run's report gives ``"verdict": "PASS", "release": true``, setup +0.168287 ns at SS, hold
+0.009628 ns at FF, 61.97 mW on the workload and 46,817 placed cells.

Not applicable, with sign-off's reasons: frozen (the configuration freezes nothing), antenna (the
PDK has no antenna rules), levels (no macro is a hardened block with a GDS and netlist) and faults
(no planted fault is listed for sign-off). What the release did not run is listed in the release
note.
