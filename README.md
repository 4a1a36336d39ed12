# ldpc_dec

`ldpc_dec` is a hard-decision bit-flipping decoder for the quasi-cyclic LDPC code
(32,768-bit codewords, rate 7/8, 128-bit circulants, column weight four) of an SSD
controller's read path. It takes a hard read on a 128-bit AXI4-Stream, decodes it in
place and returns the corrected codeword on a second 128-bit stream with a 64-bit status
record. When a decode ends uncorrected, the record carries a read-reference shift for the
next read retry. The block is one hardened level on ASAP7 with six SRAM macros, and the
controller holds four of them. One layout serves two speed grades: 1.0 GHz, the
specification's targets, and 1.25 GHz, the grade with `clk` at 0.8 ns. Release 1.2 is a
metal-only ECO of a base layout that carries spare cells, so its base masks are those
of the base.

![Routed layout](doc/images/ldpc_dec_layout.png)

Routed layout of release 1.2, the ECO of the base (run flow-27, 194.9 x 152.3 um).
Standard cells are coloured by unit and the 44 spare groups in magenta, fill, decap and
tap cells are light grey, and other cells (mostly buffers and the clock tree) dark grey.
The six SRAM macros are dark and labelled. The M8 and M9 straps of `VDD` (red) and `VSS`
(blue) are outlined, and signal routing is not drawn. `make layout-picture` draws it.

The specification is [doc/spec.rst](doc/spec.rst), with the 1.25 GHz grade, the spare
cells and the metal-only change in sections of their own, the ports and registers are in
[doc/interface.rst](doc/interface.rst), the integration notes in
[doc/integration.rst](doc/integration.rst), the reviews in
[doc/design_review.rst](doc/design_review.rst) and the release notes in
[doc/release-1.2.rst](doc/release-1.2.rst), [doc/release-1.1.rst](doc/release-1.1.rst) and
[doc/release-1.0.rst](doc/release-1.0.rst). The change of release 1.2 is in [eco/](eco/),
the hand-off views in [views/](views/), and the runs that decided something in
[runs/](runs/).

## Releases

| Release | Commit | Layout | Signed off in |
|---|---|---|---|
| 1.2 | RELEASE_COMMIT | metal-only ECO of the base, new function | flow-28 (release bars), flow-27 (record) |
| 1.2 base | 9f13aec | release 1.1's function with 44 spare groups | flow-26 (record), again in flow-27 and flow-28 |
| 1.1 | 856a4ac | one layout for 1.0 and 1.25 GHz | flow-25 (release bars), flow-24 (record) |
| 1.0 | 9fcbeb8 | 1.0 GHz | flow-20 (release bars) |

The repository holds no tags, so each release is named by its commit. At a release's
commit, `make signoff SIGNOFF_FLAGS=--release` rebuilds it from an empty build folder and
signs it off, as its release notes say. At release 1.2's commit that command builds the
base from its sources, which `make base-unchanged` holds equal to those of commit 9f13aec,
signs the base off with both grades' configurations, makes the ECO on the base's routed
database and signs the ECO off with both grades' configurations, with every project check
on both layouts.

## Status

STATUS_TEXT

| Target | Limit, 1.0 GHz | Measured, 1.0 GHz | Limit, 1.25 GHz | Measured, 1.25 GHz |
|---|---|---|---|---|
TARGET_ROWS

FIGURE_TEXT

Closed: the specification and its reviews, the reference model and vectors, the full RTL,
the testbench, constraints for both modes and both grades, synthesis with clock gating,
scan, the fixed floorplan, the power grid, placement, the spare-cell array, clock tree,
hold repair, routing, the flow's ECO stage, the metal-only ECO of release 1.2 with its
patches, the GDS, the hand-off views with their checks, the integration notes and the
sign-off runs of both layouts at both grades.

Open and known weaknesses:

WEAKNESSES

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
