===========
Release 1.6
===========

Release 1.6 adds ``ldpc_dec_parity``, the decoder with every buffer held in
the PDK's 34-bit macros and even parity on every 16-bit lane of every word. It
has the full outline's die, core, rows and pins, so it drops into the site
that the controller's top level reserves for ``ldpc_dec``. One routed database
is closed at 0.8 ns and judged at 1.0 GHz (``ldpc_dec_parity``) and at
1.25 GHz (``ldpc_dec_parity_1g25``), and its hand-off views name the cell
``ldpc_dec_parity``. The release also mends the APB slave, which changes
every layout's netlist, so all three layouts are built again by their
unchanged flows. The full outline is no longer release 1.3's layout nor the
compact derivative release 1.5's, and every abstract and pin order stays equal
byte for byte.

The specification's section Parity derivative gives the function, the checked
reads, the error report, the injection, the resets, the layout and the
targets, and the interface specification the record bit and the three
registers. The review table holds rows Q1 to Q17. Power and IR drop are
estimates, since the SRAM models have a typical view only.


Function
========

One RTL serves the three layouts. The derivative's design descriptions define
``LDPC_PARITY``, which selects the 34-bit memory wrappers, their parity
generators and checkers, the table's written bits and the error registers
(``rtl/lane_parity.sv`` and ``rtl/error_regs.sv``, listed only in those
descriptions). Without the define the RTL elaborates as before, and the full
outline's synthesized netlist is byte-equal to release 1.5's. The reference
model has the parity layer (``model/ldpc_parity.py``), and the bench gained
seven phases under the define, joined to seven of its twelve runs, so that
sign-off's twelve runs stay the limit. The bench's diff against release 1.5
adds lines only.

Four RTL changes followed from the review: the table checker was taken off the
refetch path (Q15), the new registers were put behind clock gates (Q10, 372
flip-flops off the free clock), and the table's written bits left the core
reset for four clear registers, so that the reset synchronizer's fanout stays
within 24 loads (Q17). The specification took the RTL's reporting of
speculative columns and several clarifications (Q5 to Q9, Q11 to Q13).

An access whose setup phase the APB slave sampled at the first ``apb_clk``
edge after ``apb_rst_n`` rose ended with PSLVERR after two wait states and no
effect, because the synchronized reset, still low at the next edge, cleared
the setup flag. The reset now clears it only while ``apb_psel`` is low
(03dba76), and such an access ends normally, after nine wait states with
``clk`` at either grade. The
bench's APB reset run gained a read and a write of ITER set up at that edge,
which failed before the mend, and an access phase resumed after a reset
without a setup phase, which must end with PSLVERR. The interface
specification gives the latency bound of accesses set up in the first
``apb_clk`` cycles after an APB reset.


Floorplan
=========

A ``fakeram7_256x34`` has every signal pin on one 42 um edge, so every macro
must face an opening, and the full outline's pairs of 128-bit macros facing
across 20 um channels cannot be kept: 22 macros side by side take 196.5 um of
the 192.7 um core. Each memory is therefore a block of two columns back to
back, 17.86 um wide and 84 um high, with bits 0 to 63 in the west column and
64 to 127 in the east one, the top tier flipped so that both tiers' clock,
address and enable pins meet at the tier boundary, where the memory's gate
and a clock buffer for each macro stand. The six blocks stand along the north
edge in the full outline's order (pages above the loader, flag banks in the
middle, output buffer and table above the streamer), in pairs around three
channels of 21.2 um that hold the full outline's three groups of north pins,
with openings of 7.0 um between the pairs and 4.0 um at the core's edges that
carry routing alone. The band of rows below the blocks is 62.1 um high, as in
the full outline, and holds each memory's launch and capture registers. The
die, core, rows and pins are the full outline's, and the starting utilization
is 55.2%, derived in the specification.

The gates are ICGx8DC, fed from the compact derivative's chain of buffers at
the ``clk`` port, standing at the tier boundary in the middle channel. With
the 22 macros the workload draws about 42 mW of macro Liberty power at
1.0 GHz, against 12 mW for the full outline's six, and the full outline's grid
dropped 1.20% at 1.25 GHz. The derivative's M7 pairs stand at 5.4 um and its
M8 pairs at 6.7 um, which keep the drop within 1%.


Full outline and parity derivative
==================================

This table compares the layouts before the APB mend: the full outline's
figures are release 1.3's (run flow-30, reproduced in flow-54), the
derivative's those of run flow-53, signed off in flow-55. The released
layouts' figures, from run flow-56, are in the README's targets table.

.. list-table::
   :header-rows: 1
   :widths: 34 22 22 22

   * - Figure
     - Target of the derivative
     - Full outline
     - Parity derivative
   * - die, pins
     - the full outline's
     - 29,677 um\ :sup:`2`
     - 29,677 um\ :sup:`2`, pins and pin order equal
   * - starting utilization
     - about 54 to 55%
     - 51.8%
     - 55.2%
   * - setup at SS with OCV, func, 1.0 GHz / 0.8 ns
     - 0 / +20 ps
     - +249.0 / +49.0 ps
     - +240.4 / +40.4 ps
   * - setup at SS with OCV, shift, 1.0 GHz / 0.8 ns
     - 0
     - +661.5 / +461.5 ps
     - +627.5 / +427.5 ps
   * - hold at FF, both periods
     - 0
     - +12.1 ps
     - +10.5 ps
   * - loop stage spread, routed
     - at most 150 ps
     - 109.0 ps
     - 118.2 ps (L3 the worst stage)
   * - cycles per codeword
     - at most 1,040
     - 1,034
     - 1,034
   * - cell area, spares included
     - at most 8,600 um\ :sup:`2`
     - 8,072.8 um\ :sup:`2`
     - 8,591.8 um\ :sup:`2`, 390 of it parity logic (193 in the wrappers,
       167 in the written bits, 30 in the error registers)
   * - logic power, workload, 1.0 / 1.25 GHz (estimate)
     - at most 25.5 / 32.0 mW
     - 24.11 / 30.1 mW
     - 25.31 / 31.60 mW
   * - logic power, idle, 1.0 / 1.25 GHz (estimate)
     - at most 3.2 / 4.0 mW
     - 2.8 / 3.4 mW
     - 3.12 / 3.87 mW (run flow-55)
   * - total power, workload, 1.0 / 1.25 GHz (estimate)
     - recorded
     - 56.30 / 70.28 mW
     - 92.21 / 114.53 mW
   * - IR drop, worst rail, 1.0 / 1.25 GHz (estimate)
     - within 1%
     - 0.61% / 0.76%
     - 0.74% / 0.93%
   * - macros' clock ahead of the flip-flops at FF
     - at least 60 ps, margin stated
     - passes the clock report
     - 71.6 to 82.5 ps, 11.6 ps of margin
   * - clk insertion, SS / FF (mean; skew)
     -
     - 239.8 / 140.5 ps (25.6; 17.8 ps)
     - 271.9 / 159.3 ps (30.4; 18.1 ps)
   * - hold buffers, by cause
     - at most 771
     - 721
     - 662: 94 on scan inputs across leaves, 171 on data inputs across
       leaves, 123 through logic, 250 at the ports, 24 inside logic
   * - global route, routing
     - none short of tracks, 0 violations
     - 6 edges in the reserve, 0 violations
     - 3 edges in the reserve, none short, 0 violations
   * - SLVT, fanout, gated share
     - 25%, 24 loads, every group of 8 bits or more
     - 4.85%, 24, 98.2%
     - 4.93%, 24, 98.0% with all 22 macros behind their gates
   * - DRC, LVS
     - as on the full outline
     - 0 judged; 0 opens and shorts
     - 0 judged (98,962 in the stock rules); 0 of 51,894 nets open, no
       short

The power by group at both grades is in run flow-55. The SRAM groups are the
models' charge: 42.07 and 52.59 mW of Liberty power, the limits' allowance
of 1.0 and 1.25 mW a macro (22.0 and 27.5 mW), and 2.84 mW of macro leakage.

.. image:: images/ldpc_dec_parity_layout.png
   :width: 100%

The routed layout of the parity derivative (run flow-56), drawn by ``make
layout-picture LAYOUT=parity``.


Runs that decided the layout
============================

.. list-table::
   :header-rows: 1
   :widths: 12 48 40

   * - Run
     - Change
     - Result
   * - flow-46
     - first layout on the memory wrappers' netlist, six blocks along the
       north edge
     - routed; a tier gap of 0.024 um left 30 spacing violations, 0.072 um
       none
   * - flow-47
     - ICGx8DC gates and the clock ladder at the tier boundary
     - macros 65.9 to 77.8 ps ahead at FF, 913 hold buffers
   * - flow-48
     - the error registers' netlist, one buffer ahead of the register tree
     - fanout check failed on the core reset synchronizer (28 loads)
   * - flow-49
     - the ECO's hold margin at 5 ps
     - 794 hold buffers fell to 490; drop 1.20% at 1.25 GHz
   * - flow-50, flow-51
     - power grid: M7 pairs at 5.4 um, M8 pairs at 6.7 um
     - drop 0.85%; denser M5 was rejected for its clock tree cost
   * - flow-52
     - closed on the RTL of 39f4ee8
     - every sign-off group passed but the fanout check
   * - flow-53
     - the RTL's written-bit clears (89ab187), no buffer ahead of the
       register tree
     - closed, every project check passed, views committed
   * - flow-54
     - full outline and compact derivative rebuilt with the new sources
     - views equal byte for byte, SIGNOFF PASS at 1.0 GHz
   * - flow-55
     - sign-off of the derivative with both configurations
     - SIGNOFF PASS with both
   * - flow-56
     - the three layouts rebuilt on the mended APB slave, the compact
       derivative's ECO hold repair at 5 ps
     - figures recorded; compact derivative 448 hold buffers against 815
   * - flow-57
     - ``make signoff`` with the release bars at 420c5aa
     - SIGNOFF PASS with all six configurations


Sign-off
========

At commit 420c5aa, ``make signoff SIGNOFF_FLAGS=--release`` built the three
layouts from an empty build folder and gave SIGNOFF PASS with all six
configurations under the release bars, in 78 minutes on 15 cores (run
flow-57). Its layouts equal run flow-56's byte for byte, whose figures are
recorded in ``runs/signoff.csv``, and the drop check judged every
configuration against the block's 1% (0.58% to 0.96%, estimates). ``make ci``
passed its 26 steps on a clean clone in 14.0 minutes on 15 cores at 42b5931
(``runs/ci-times.rst``).


Known weaknesses of the derivative
==================================

* The cell area keeps 50.1 um\ :sup:`2` (0.6%) to its limit and the workload
  logic power 0.72 and 1.06 mW (8.2 um\ :sup:`2`, 0.19 and 0.40 mW in run
  flow-53). The area moved by up to 70 um\ :sup:`2` between layouts of one
  flow (runs flow-49 to flow-53) and fell by 42 um\ :sup:`2` on the rebuilt
  layout.
* Other margins of the rebuilt layout (run flow-56) are thinner than those of
  run flow-53: hold +6.9 ps at FF (+10.5 ps), the drop at 1.25 GHz 0.96% of
  the block's 1% (0.93%), the loop's stage spread 136.4 ps of 150 ps with L3
  the worst stage (118.2 ps), and the macros 7.5 ps above the clock report's
  60 ps at FF (11.6 ps).
* Speculative columns report their errors whether the decode goes on or not,
  so a flag word read only by them sets bit 13 of a codeword whose data did
  not use it (review row Q5). The specification states it.
* The bench sees the same-cycle rules of the error registers only at the
  ports. Write-1-clear losing an error of its own cycle, a count write keeping
  the errors of the cycle before, and a memory write using a new ERR_INJECT
  setting in the register write's cycle pass it. The reference model's tests
  pin these rules, and no assertion on the RTL does.
* An error reported in the stop decision's cycle could be left out of the
  record without the bench noticing, since the decision's cycle is given only
  approximately.
* The derivative's clock insertion is 12.5 ps longer at SS and 6.7 ps at FF
  than the full outline's (32.1 and 18.8 ps on the layouts of runs flow-53 and
  flow-30), which the top level must balance. Its skew at SS is 33.3 ps
  (30.4 ps in run flow-53), more than the tree builder's bound of 30 ps.
* ``make signoff`` judges the derivative's idle logic power with
  ``scripts/power_idle.sh``, and its workload logic power only as recorded by
  ``scripts/power_groups.py`` from sign-off's reports, with no pass or fail.
* Surviving control mutant 106 is the full outline's known survivor (the reset
  term of ``u_ctrl.pre_valid``), proved equivalent by ``make mutant-proof``.
