flow-25: release 1.1
====================

``make signoff SIGNOFF_FLAGS=--release`` ran at commit 856a4ac from an empty build folder, in a
work tree of its own: the flow to the ECO's GDS at 800 ps, the hand-off views, the sign-off command
whole with the release bars for each grade, the project's checks at 1000 and at 800 ps, and the
scan shift and four-state simulations. The release bars allow nothing open, and the record check
held every main figure within 2% of ``runs/signoff.csv`` as flow-24 wrote it::

   PASS  rebuilt      5 of 5 items passed
   PASS  record       20 of 20 items passed
   SIGNOFF PASS ldpc_dec: 30 passed; not applicable: frozen, antenna, levels, faults
   SIGNOFF PASS ldpc_dec_1g25: 30 passed; not applicable: frozen, antenna, levels, faults

The flow repeated flow-24 exactly at eight threads: the ECO found and repaired the same hold
(9.7 to 12.1 ps, 756 nets rerouted), and sign-off gave the same figures (setup +227.8 ps at 1.0 ns
and +27.8 ps at 0.8 ns, hold +12.1 ps, 46,603 placed cells, 61.537 and 76.831 mW). The figures of
the README and of the integration notes, which come from flow-24, therefore stand for the
release. Every project check passed at both periods, and the scan shift simulation passed through
all 17 chains of the routed netlist. Commit 856a4ac is tagged ``release-1.1``.
