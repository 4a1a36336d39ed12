flow-58: netlists and layouts of the assertion mend against release 1.6
=========================================================================

Commit aa61caa changes the disable term of the flag-port assertions in ``rtl/iter_ctrl.sv``
from ``!rst_n`` to ``rst_n !== 1'b1``. Before it, ``u_ctrl.flag0_port`` failed at the first two
``clk`` edges (0.5 and 1.5 ns) of every four-state simulation of the RTL from unknown registers,
with and without ``LDPC_PARITY``, because the unit reset is unknown there and an unknown disable
term does not disable a property. The project's own four-state simulation hid this by turning
the design's assertions off until the core reset had arrived, and the clock-gating check by
starting its registers at zero.

Four-state simulation, with the bench of aa61caa (assertions on from power-up)
-------------------------------------------------------------------------------

================================ ====================================================
RTL                              ``tests/xprop/xprop_sim.py`` on design.json and design_parity.json
================================ ====================================================
c3fcf0d (release 1.6)            FAIL on both: XPROP PASS, the simulator exited with 1
                                 (``u_ctrl.flag0_port`` at 500 and 1500 ps)
aa61caa                          PASS on both
================================ ====================================================

``make xprop-sim-test`` now keeps a copy of the RTL with flag0_port's old disable term and
requires that failure. The clock-gating check, run from unknown registers (b076fb6), passed all
twelve runs of each of the four design descriptions on aa61caa and failed the workload run on
c3fcf0d's RTL.

Netlists and layouts
--------------------

Release 1.6's sources (c3fcf0d, whose RTL and flow are those of 420c5aa) and aa61caa's were each
synthesized and built through the ECO stage from empty build folders on this machine, full
outline and compact derivative side by side on eight and seven threads, then the parity
derivative on eight. Every stage ran again in the second build, since the synthesis key takes
the RTL's content. The outputs are equal byte for byte (first 16 hex digits of SHA-256):

======================================== ================ ================
File                                     c3fcf0d          aa61caa
======================================== ================ ================
``1_synth.v``, design.json               3b50a6c66cae5b7e equal
``1_synth.v``, design_parity.json        5bb58ad0d9b06095 equal
``final.def``, full outline              e63aaea47df94866 equal
``final.def``, compact derivative        37c08639a9dc48d8 equal
``final.def``, parity derivative         ef5a466a4032c489 equal
``final.v``, full outline                3f053b7503b5dd1b equal
``final.v``, compact derivative          61600ffcfe2d458e equal
``final.v``, parity derivative           cd7d4ac488df9beb equal
======================================== ================ ================

``6_final.def`` of each layout is equal too. The three routed databases therefore stand, with
run flow-56's figures; the release run flow-59 signs them off again with the mended source.
