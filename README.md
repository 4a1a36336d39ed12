# ldpc_dec

`ldpc_dec` is a hard-decision bit-flipping decoder for the quasi-cyclic LDPC code
(32,768-bit codewords, rate 7/8, 128-bit circulants, column weight four) of an SSD
controller's read path. It takes a hard read on a 128-bit AXI4-Stream, decodes it in
place and returns the corrected codeword on a second 128-bit stream with a 64-bit status
record. When a decode ends uncorrected, the record carries a read-reference shift for the
next read retry. The block is one hardened level on ASAP7 with six SRAM macros, and the
controller holds four of them. One layout serves two speed grades: 1.0 GHz, the
specification's targets, and 1.25 GHz, the grade with `clk` at 0.8 ns.

![Routed layout](doc/images/ldpc_dec_layout.png)

Routed layout of run flow-24 (194.9 x 152.3 um). Standard cells are coloured by unit,
fill, decap and tap cells are light grey, and other cells (mostly buffers and the clock
tree) dark grey. The six SRAM macros are dark and labelled. The M8 and M9 straps of `VDD`
(red) and `VSS` (blue) are outlined, and signal routing is not drawn. `make
layout-picture` draws it.

The specification is [doc/spec.rst](doc/spec.rst), with the 1.25 GHz grade in its own
section, the ports and registers are in [doc/interface.rst](doc/interface.rst), the
integration notes in [doc/integration.rst](doc/integration.rst), the review of the plan
and of the grade in [doc/design_review.rst](doc/design_review.rst) and the release notes in
[doc/release-1.1.rst](doc/release-1.1.rst) and [doc/release-1.0.rst](doc/release-1.0.rst).
The hand-off views are in [views/](views/). The runs that decided something are recorded
in [runs/](runs/).

## Status

Release 1.1 is commit 856a4ac (tag `release-1.1`). There `make signoff
SIGNOFF_FLAGS=--release` rebuilt the design from an empty build folder, closed it at
800 ps, and gave **SIGNOFF PASS** under the release bars with the specification's
configuration (`signoff/ldpc_dec.toml`, 1.0 ns) and with the grade's
(`signoff/ldpc_dec_1g25.toml`, 0.8 ns), with every project script passing at both periods
(run flow-25 in [runs/runs.csv](runs/runs.csv)). The figures below come from `make signoff
SIGNOFF_FLAGS=--record` at commit 1ecf96a (run flow-24), which the release run reproduced
exactly. Later commits change only documents, run records, tests and CI steps. Release 1.0
is commit 9fcbeb8 (tag `release-1.0`). The RTL was frozen at commit 8eb8f38 and
changed after it for clock gating and for the grade, as the specification lists.

| Target | Limit, 1.0 GHz | Measured, 1.0 GHz | Limit, 1.25 GHz | Measured, 1.25 GHz |
|---|---|---|---|---|
| Core clock at SS 0.63 V 100 C, 5% OCV, 30 ps uncertainty | 1.0 ns | setup slack +228 ps (func), +648 ps (shift) | 0.8 ns | +27.8 ps (func), +448 ps (shift) |
| Hold at FF 0.77 V 0 C, 8 ps uncertainty | 0 ps | +12.1 ps (func and shift) | 0 ps | +12.1 ps |
| APB clock, asynchronous | 5.0 ns | met | 5.0 ns | met |
| Port budgets (400, 450, 500 ps, 2.5 ns) | from the mean clock arrival | met; port register skew 9.8 ps | the same in ns | met; worst +27.8 ps on `sts_ready` |
| Throughput, sustained three-iteration decodes | at most 1,040 cycles | 1,034 cycles | at most 1,040 cycles | 1,034 cycles |
| Syndrome loop stage balance, routed database | at most 150 ps spread | 90.3 ps | at most 150 ps spread | 90.3 ps (L1 286, L2 261, L3 195, L4 237 ps slack) |
| Largest control register fanout | at most 24 loads | 24 | at most 24 loads | 24 |
| SLVT share of cells | at most 25% | 1.15% | at most 25% | 1.15% |
| Outline | 1.3:1 at 52% starting utilization, die at most 29,700 um2 | fixed core 192.73 x 148.23 um, die 29,677 um2, 51.9% starting, 55.3% routed | the same | the same layout |
| Full scan and clock gating throughout | every register group of 8 bits or more with a load enable | 452 gates, 95.5% of flip-flops gated; 17 chains, clk chains 741 to 742 (743 shift cycles) | the same | the same layout |
| Static IR drop per rail, fed at the M9 pins (estimate) | 3%, of which the block takes 1% | 0.56% VDD, 0.62% VSS | 3%, of which the block takes 1% | 0.69% VDD, 0.77% VSS |
| Placed cells | about 50,000 | 46,603 (8,073 um2), six macros | | the same layout |
| Routing, DRC and LVS | no violation | 0 router violations, 0 DRC markers beyond a stock block's, LVS clean | | the same layout |
| Coverage of the RTL | 90% lines and branches | 100% and 100% | | |
| Mutants | 26 of 30, 14 of 20 in control | 30 of 30; 19 of 20 in control, the other proved equivalent by `make mutant-proof` | | the same draw |

Power on the workload is 61.5 mW at 1.0 GHz and 76.8 mW at 1.25 GHz, at TT on the layout of
run flow-24. While idle it is 39.9 mW at 1.0 GHz and 49.7 mW at 1.25 GHz, of which 36.4 and 45.4 mW are
the SRAM macros' (from `scripts/power_idle.sh`). Power and IR drop
rest on the fakeram models, which have a typical view only, and on the limits' assumed
macro power (3.5 and 2.0 mW a macro at 1.0 GHz, 4.4 and 2.5 mW at 1.25 GHz), so they are
estimates. Flat timing across levels does not arise, because the block is one hardened
level.

Closed: the specification and its reviews, the reference model and vectors, the full RTL,
the testbench, constraints for both modes and both grades, synthesis with clock gating,
scan, the fixed floorplan, the power grid, placement, clock tree, hold repair, routing,
the ECO stage, the GDS, the hand-off views with their checks, the integration notes and
the sign-off runs of both grades.

Open and known weaknesses:

- The worst setup path at 0.8 ns is `sts_ready` into the record slots and the 128 status
  registers that it selects (+27.8 ps), then `m_axis_tready` (+38 ps) and `s_axis_tvalid`
  (+42 ps). Each handshake now drives only the last select of its registers, and their
  fanout of 135 to 413 selects takes most of the budget.
- The handshake restructuring rests on the `keep` attribute of the hold values. A synthesis
  that dropped it would fold the handshakes back into clock gates' enables, which `make
  gate-enables` reports.
- Register cloning in the repair step adds about 1,200 flip-flops, most of them copies of
  the squash register that clears the syndrome register file. The equivalence proof in CI
  folds the copies into their originals first. Sign-off's own checks run with the copies.
- Control mutant 104 (the reset term of `u_ctrl.pre_valid` stuck at 0) survives the
  bench, since no port can see it. Sign-off's own proof of it ends without an answer, and
  `make mutant-proof` proves it equivalent by one-cycle induction on a miter of the two
  RTLs, so the control score stays 19 of 20.
- The estimator's bounded proof against the release unit starts each estimate from reset.
  Estimates cut short by a new start or a reset rest on a side-by-side simulation.
- A codeword that ends by abort or at the iteration limit waits 35 cycles for its estimate
  before its record and drain, so back-to-back such codewords take up to about 30 cycles
  more than 1,034. This is an estimate from the specification's timeline, not measured,
  and lies outside the throughput target, which is stated for corrected decodes.
- At placement, with ideal clocks and before timing repair, the layout stands at -54.4 ps
  at 0.8 ns (6.8% of the period, against the aim of about 5%), on the stop decision from
  `u_count.weight` into the copies of `u_ctrl.squash`. The repair after the clock tree
  meets it (+15.6 ps before routing), and the routed layout keeps +74.9 ps on that class.
- The thinnest hold margin is +12.1 ps at FF, a scan hop in the APB interface. 1,054 hold
  buffers remain (2.3% of cells).
- Idle power rose by 0.2 to 0.3 mW against release 1.0, because the loader's write stage
  now loads whenever a beat could be stored.

## Building and testing

The test command, which CI runs on a clean checkout, is:

    make ci

It runs the model's self-checks, the check that `design_1g25.json` is `design.json` with
`clk` at 0.8 ns, sign-off's lock, design, bench, coverage and mutant checks with the
specification's configuration and lock, design and bench with the grade's, synthesis
and the flow through placement at 800 ps with its own checks, the equivalence proof of
the placed netlist, the floorplan and scan check, the utilization in the fixed outline,
the gated share, the check that no stream or status input reaches a clock gate's enable,
sign-off's early checks on the placed design with both configurations, the scan shift and
four-state simulations of the placed netlist, the proof that the mutant which sign-off's
mutant check leaves alive is equivalent ([tests/mutants](tests/mutants/README.rst)), the
proofs that the grade's streamer and loader keep every port and macro pin and the
estimator's bounded proof and side-by-side test ([tests/equiv](tests/equiv/README.rst)),
and the planted-fault test of each of these checks. Its last line counts the steps that
passed and failed.

`make signoff` rebuilds the layout from the sources to GDS, ECO included, closing it at
the grade's 800 ps, writes the hand-off views, runs the whole sign-off with both
configurations on that one layout, and runs the project's own scripts at 1000 and at
800 ps. The constraints read the core period from `CORE_PERIOD_PS`, which each sign-off
configuration sets for its modes and the Makefile for the flow (800) and the checks.
`make handoff` writes the views for the controller's top level into `build/handoff`,
with plain constraints for each grade, and `make views` copies the committed ones from
there.

The project needs the `signoff` command, which is the project's sign-off, and the
synthesis, layout, simulation and equivalence programs named in
[tools/README.rst](tools/README.rst), together with OpenROAD, OpenROAD-flow-scripts and
its ASAP7 platform, Verilator, KLayout and Python 3 with the packages of
`model/requirements.txt`. `build/` may be a link to a cache folder.
