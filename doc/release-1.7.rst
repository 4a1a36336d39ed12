===========
Release 1.7
===========

Release 1.7 mends the disable term of the two assertions in ``iter_ctrl``, so
that a four-state simulation of the RTL from power-up, such as one of the
controller that holds this block, sees no assertion fail while the block is in
reset. Synthesis drops assertions, so both synthesized netlists and all three
routed layouts are release 1.6's, byte for byte, and every figure, view and
abstract of release 1.6 stands. The interface specification gives the bound on
a framing-error record in ``clk`` edges.


Function
========

``flag0_port`` and ``flag1_port`` guard that a flag bank is never read and
written in the same cycle. They are disabled while the unit reset ``rst_n`` is
anything but 1 (aa61caa), since it is unknown from power-up until the reset
synchronizer and the core reset register have filled, at the third ``clk``
edge. No port changes, and the bench runs unchanged. Run flow-58 records what
the former disable term did.

The project's four-state simulation (``make xprop-sim``) runs the design's
assertions from power-up, and a failed assertion fails it through the
simulator's exit status; ``make xprop-sim-test`` requires that a copy of the
RTL with the old disable term fails it. The clock-gating check (``make
gating-sim``) runs from unknown registers instead of from zero, and every run
of the four design descriptions passes.

The interface specification, section Status, now says that ``sts_valid``
rises for a framing-error record at the latest at the third ``clk`` edge after
the later of the edge that transfers its frame's last beat (beat 256 of a long
frame) and the edge that accepts the record before it.


Netlists and layouts
====================

Run flow-58 built release 1.6's sources (c3fcf0d) and aa61caa's from empty
build folders on one machine: both synthesized netlists and every layout's
``final.def`` and ``final.v`` are equal byte for byte. The layouts are
therefore those of run flow-56, whose figures the README gives and
``runs/signoff.csv`` records.


Sign-off
========

At commit 01f5091, ``make signoff SIGNOFF_FLAGS=--release`` built the three
layouts from an empty build folder and gave SIGNOFF PASS with all six
configurations under the release bars, in 89 minutes on 15 cores (run
flow-59), with the four-state simulations running the design's assertions
from power-up. Its layouts equal run flow-58's byte for byte, the record check
held every figure to run flow-56's record in ``runs/signoff.csv``, the rebuilt
check found every committed view equal to the one just built, and the drop
check judged every configuration against the block's 1% (0.58% to 0.96%,
estimates). ``make ci`` passed its 26 steps on a clean clone in 16.2 minutes
on 15 cores at 8ebabba (``runs/ci-times.rst``).


Known weaknesses
================

Release 1.7 adds none. They stand in the specification's section Known
weaknesses and, for the parity derivative, in the release notes of release
1.6.
