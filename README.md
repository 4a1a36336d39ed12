# ldpc_dec

`ldpc_dec` is a hard-decision bit-flipping decoder for the quasi-cyclic LDPC code
(32,768-bit codewords, rate 7/8, 128-bit circulants, column weight four) of an SSD
controller's read path. It takes a hard read on a 128-bit AXI4-Stream, decodes it in
place and returns the corrected codeword on a second 128-bit stream with a 64-bit status
record. When a decode ends uncorrected, the record carries a read-reference shift for the
next read retry. The block is one hardened level on ASAP7 at 1.0 GHz, with six SRAM
macros, and the controller holds four of them.

![Routed layout](doc/images/ldpc_dec_layout.png)

The specification is [doc/spec.rst](doc/spec.rst), the ports and registers are in
[doc/interface.rst](doc/interface.rst), the integration notes in
[doc/integration.rst](doc/integration.rst) and the review of the plan in
[doc/design_review.rst](doc/design_review.rst). The runs that decided something are
recorded in [runs/](runs/).

## Status

The figures below come from `make signoff` at commit 1ee8ea7 (run flow-15 in
[runs/runs.csv](runs/runs.csv)), which rebuilt the design from an empty build folder and
gave **SIGNOFF PASS** in the modes func and shift at SS, TT and FF, with every project
script passing, so the design is signed off at that commit. The RTL is frozen at commit
8eb8f38.

| Target (the specification's) | Limit | Measured |
|---|---|---|
| Core clock at SS 0.63 V 100 C, 5% OCV, 30 ps uncertainty | 1.0 ns | setup slack +141 ps (func), +660 ps (shift) |
| Hold at FF 0.77 V 0 C, 8 ps uncertainty | 0 ps | +3.4 ps |
| APB clock, asynchronous | 5.0 ns | met in the same runs |
| Port budgets (400, 450, 500 ps, 2.5 ns) | from the mean clock arrival | met; port register skew 7.2 ps |
| Throughput, sustained three-iteration decodes | at most 1,040 cycles | 1,034 cycles per codeword |
| Syndrome loop stage balance, routed database | at most 150 ps spread | 113.3 ps (L1 513, L2 472, L3 400, L4 420 ps slack) |
| Largest control register fanout, routed database | at most 24 loads | 24 |
| SLVT share of cells | at most 25% | 0.57% |
| Outline | 1.3:1 at 52% starting utilization | core 192.73 x 148.23 um, 1.300, 51.9% starting, 56.1% routed |
| Static IR drop per rail, fed at the M9 pins (estimate) | 3%, of which the block takes 1% | 0.87% VDD, 0.95% VSS |
| Placed cells | about 50,000 | 50,803 (8,305 um2), six macros |
| Routing, DRC and LVS | no violation | 0 router violations, 0 DRC markers beyond a stock block's, LVS clean |
| Coverage of the RTL | 90% lines and branches | 100% and 100% |
| Mutants | 26 of 30, 14 of 20 in control | 30 of 30, 20 of 20 |

The IR drop and the power of 62 mW rest on the fakeram models, which have a typical
view only, and on the specification's assumed macro power (3.5 mW for each 256x128
macro, 2 mW for the table), so they are estimates. Flat timing across levels does not
arise, because the block is one hardened level.

Closed: the specification and its review, the reference model and vectors, the full RTL,
the testbench, constraints for both modes, synthesis, scan, floorplan, power grid,
placement, clock tree, routing, the ECO stage, the GDS, the hand-off views and the
sign-off run.

Open and known weaknesses:

- Register cloning in the repair step adds about 1,300 flip-flops, most of them copies of
  the squash register that clears the syndrome register file (8,230 loads before
  cloning). Each clone is stitched behind its original, so one scan chain holds 1,065
  flip-flops against about 720 in the others and sets the shift time.
- The equivalence proof in CI folds the register copies back into their originals
  before the proof, since a proof with the copies in place did not finish. Sign-off's own
  equivalence checks run on the netlist with the copies.
- Hold repair inserts about 3,950 buffers (2,628 after the clock tree and 1,322 at global
  routing), most of them on scan inputs. The thinnest hold margin is +3.4 ps at FF, from
  `s_axis_tdata[5]` into the loader.

## Building and testing

The test command, which CI runs on a clean checkout, is:

    make ci

It runs the model's self-checks, sign-off's lock, design, bench, coverage and mutant
checks, synthesis and the flow through placement with its own checks, the equivalence
proof of the placed netlist, the floorplan check and sign-off's early checks on the
placed design. `make signoff` rebuilds every level from the sources to GDS, ECO
included, and runs the whole sign-off and the project's own scripts. `make handoff`
writes the views for the controller's top level into `build/handoff`.

The project needs the `signoff` command, which is the project's sign-off, and the
synthesis, layout, simulation and equivalence programs named in
[tools/README.rst](tools/README.rst), together with OpenROAD, OpenROAD-flow-scripts and
its ASAP7 platform, Verilator, KLayout and Python 3 with the packages of
`model/requirements.txt`. `build/` may be a link to a cache folder.
