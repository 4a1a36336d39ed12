# ldpc_dec

`ldpc_dec` is a hard-decision bit-flipping decoder for the quasi-cyclic LDPC code
(32,768-bit codewords, rate 7/8, 128-bit circulants, column weight four) of an SSD
controller's read path. It takes a hard read on a 128-bit AXI4-Stream, decodes it in
place and returns the corrected codeword on a second 128-bit stream with a 64-bit status
record. When a decode ends uncorrected, the record carries a read-reference shift for the
next read retry. The block is one hardened level on ASAP7 at 1.0 GHz, with six SRAM
macros, and the controller holds four of them.

![Routed layout](doc/images/ldpc_dec_layout.png)

Routed layout of release 1.0 (194.9 x 152.3 um). Standard cells are coloured by unit,
fill, decap and tap cells are light grey, and other cells (mostly buffers and the clock
tree) dark grey. The six SRAM macros are dark and labelled. The M8 and M9 straps of `VDD`
(red) and `VSS` (blue) are outlined, and signal routing is not drawn. `make
layout-picture` draws it.

The specification is [doc/spec.rst](doc/spec.rst), the ports and registers are in
[doc/interface.rst](doc/interface.rst), the integration notes in
[doc/integration.rst](doc/integration.rst), the review of the plan in
[doc/design_review.rst](doc/design_review.rst) and the release note in
[doc/release-1.0.rst](doc/release-1.0.rst). The hand-off views of the release are in
[views/](views/). The runs that decided something are recorded in [runs/](runs/).

## Status

Release 1.0 is commit 9fcbeb8 (tag `release-1.0`). There `make signoff
SIGNOFF_FLAGS=--release` rebuilt the design from an empty build folder and gave **SIGNOFF
PASS** under the release bars, with every project script passing (run flow-20). The
figures below come from `make signoff SIGNOFF_FLAGS=--record` at commit 415ec15 (run
flow-19 in [runs/runs.csv](runs/runs.csv)), which gave SIGNOFF PASS in the modes func and
shift at SS, TT and FF on the same layout; the release run reproduced each of them. Later
commits change only documents and run records. The RTL was frozen at commit 8eb8f38 and
changed after it only for clock gating (listed in the specification).

| Target (the specification's) | Limit | Measured |
|---|---|---|
| Core clock at SS 0.63 V 100 C, 5% OCV, 30 ps uncertainty | 1.0 ns | setup slack +168 ps (func), +656 ps (shift) |
| Hold at FF 0.77 V 0 C, 8 ps uncertainty | 0 ps | +9.6 ps (func and shift) |
| APB clock, asynchronous | 5.0 ns | met in the same runs |
| Port budgets (400, 450, 500 ps, 2.5 ns) | from the mean clock arrival | met; port register skew 7.6 ps |
| Throughput, sustained three-iteration decodes | at most 1,040 cycles | 1,034 cycles per codeword |
| Syndrome loop stage balance, routed database | at most 150 ps spread | 113.7 ps (L1 496, L2 490, L3 382, L4 394 ps slack) |
| Largest control register fanout, routed database | at most 24 loads | 24 |
| SLVT share of cells | at most 25% | 0.27% |
| Outline | 1.3:1 at 52% starting utilization, die at most 29,700 um2 | fixed core 192.73 x 148.23 um (1.300), die 29,677 um2, 51.6% starting, 55.2% routed |
| Full scan and clock gating throughout | every register group of 8 bits or more with a load enable | 453 gates, 95.6% of flip-flops gated; 17 chains, clk chains 750 to 751 (752 shift cycles) |
| Static IR drop per rail, fed at the M9 pins (estimate) | 3%, of which the block takes 1% | 0.85% VDD, 0.93% VSS |
| Placed cells | about 50,000 | 46,817 (8,049 um2), six macros |
| Routing, DRC and LVS | no violation | 0 router violations, 0 DRC markers beyond a stock block's, LVS clean |
| Coverage of the RTL | 90% lines and branches | 100% and 100% |
| Mutants | 26 of 30, 14 of 20 in control | 30 of 30; 19 of 20 in control, the other proved equivalent by `make mutant-proof` (sign-off proved one more) |

Power on the workload is 62.0 mW and while idle 39.6 mW, at TT on the layout of run flow-19
(the idle figure from `scripts/power_idle.sh`). Power and IR drop rest on
the fakeram models, which have a typical view only, and on the specification's assumed
macro power (3.5 mW for each 256x128 macro, 2 mW for the table), so they are estimates.
Flat timing across levels does not arise, because the block is one hardened level.

Closed: the specification and its review, the reference model and vectors, the full RTL,
the testbench, constraints for both modes, synthesis with clock gating, scan, the fixed
floorplan, power grid, placement, clock tree, hold repair, routing, the ECO stage, the
GDS, the hand-off views with their checks, the integration notes and the sign-off run.

Open and known weaknesses:

- Register cloning in the repair step adds about 1,300 flip-flops, most of them copies of
  the squash register that clears the syndrome register file (8,230 loads before
  cloning).
- The equivalence proof in CI folds the register copies back into their originals
  before the proof, since a proof with the copies in place did not finish. Sign-off's own
  equivalence checks run on the netlist with the copies.
- The thinnest hold margin is +9.6 ps at FF, a scan hop in the streamer; at the ports the
  timing models read hold up to 3.4 ps optimistic, so the integration notes judge it on
  the netlist with SPEF. 1,049 hold buffers remain (2.2% of cells).
- Control mutant 105 (the reset term of `u_ctrl.pre_valid` stuck at 0) survives the
  bench, since no port can see it: the squash that the reset sets blocks every use of
  `pre_valid` in the one cycle where the two differ. Sign-off's own proof of it ends
  without an answer, and `make mutant-proof` proves it equivalent by one-cycle induction
  on a miter of the two RTLs (SRAMs cut at their pins, the APB domain's registers shared),
  so the control score stays 19 of 20.
- Workload power did not fall with clock gating (62.05 mW in flow-15, 61.97 in flow-19),
  because the stage registers load nearly every cycle under load and the deeper tree
  costs about 2 mW more; idle power fell from 51.8 to 39.6 mW.

## Building and testing

The test command, which CI runs on a clean checkout, is:

    make ci

It runs the model's self-checks, sign-off's lock, design, bench, coverage and mutant
checks, synthesis and the flow through placement with its own checks, the equivalence
proof of the placed netlist, the floorplan and scan check, the utilization in the fixed
outline, the gated share, sign-off's early checks on the placed design, the scan shift
and four-state simulations of the placed netlist, the proof that the mutant which
sign-off's mutant check leaves alive is equivalent ([tests/mutants](tests/mutants/README.rst)),
and the planted-fault test of each of these checks. Its last line counts the steps that passed and failed. `make signoff` rebuilds every level from the sources to GDS, ECO
included, writes the hand-off views and runs the whole sign-off and the project's own
scripts. `make handoff` writes the views for the controller's top level into
`build/handoff`, and `make views` copies the committed ones from there.

The project needs the `signoff` command, which is the project's sign-off, and the
synthesis, layout, simulation and equivalence programs named in
[tools/README.rst](tools/README.rst), together with OpenROAD, OpenROAD-flow-scripts and
its ASAP7 platform, Verilator, KLayout and Python 3 with the packages of
`model/requirements.txt`. `build/` may be a link to a cache folder.
