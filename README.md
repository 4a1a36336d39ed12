# ldpc_dec

`ldpc_dec` is a hard-decision bit-flipping decoder for the quasi-cyclic LDPC code
(32,768-bit codewords, rate 7/8, 128-bit circulants, column weight four) of an SSD
controller's read path. It takes a hard read on a 128-bit AXI4-Stream, decodes it in place
and returns the corrected codeword on a second stream with a 64-bit status record, which
carries a read-reference shift for the next read retry when a decode ends uncorrected. The
block is one hardened level on ASAP7 with SRAM macros, closed at 0.8 ns and signed off at
two grades, 1.0 GHz and 1.25 GHz. One RTL gives three layouts:

| Layout | Cell | Outline | Memories |
|---|---|---|---|
| full outline | `ldpc_dec` | 194.9 x 152.3 um, 29,677 um2 | six macros (five 256x128, one 256x64) |
| compact derivative | `ldpc_dec_compact` | 194.9 x 130.7 um, same width, south edge and pins | the same netlist |
| parity derivative | `ldpc_dec_parity` | the full outline's die and pins | 22 `fakeram7_256x34` macros with parity on every word |

![Routed layout](doc/images/ldpc_dec_layout.png)

The full outline's routed layout (run flow-56): cells coloured
by unit, spare groups in magenta, the six macros dark and labelled, the M8 and M9 power straps
outlined. `make layout-picture LAYOUT=...` draws each layout; the compact derivative's picture
is [doc/images/ldpc_dec_compact_layout.png](doc/images/ldpc_dec_compact_layout.png).

The specification is [doc/spec.rst](doc/spec.rst) (with its implementation status and known
weaknesses), the ports and registers [doc/interface.rst](doc/interface.rst), the integration
notes [doc/integration.rst](doc/integration.rst), the reviews
[doc/design_review.rst](doc/design_review.rst), the release notes `doc/release-*.rst`, the
hand-off views [views/](views/), and the runs that decided something [runs/](runs/)
([runs/runs.csv](runs/runs.csv), sign-off figures in [runs/signoff.csv](runs/signoff.csv), CI's
times in [runs/ci-times.rst](runs/ci-times.rst)).

## Releases

| Release | Commit | Content | Signed off in |
|---|---|---|---|
| 1.7 | 01f5091 | assertions' disable term mended, netlists and layouts those of 1.6 | flow-59 (release bars), flow-56 (record) |
| 1.6 | 420c5aa | parity derivative added, APB slave mended, all three layouts rebuilt | flow-57 (release bars), flow-56 (record) |
| 1.5 | 99dd984 | full outline of release 1.3 unchanged, compact derivative closed at 0.8 ns | flow-43 (release bars), flow-42 (record) |
| 1.4 | e3787c1 | full outline unchanged, compact derivative added | flow-35, flow-34 |
| 1.3 | 937c665 | new layout with release 1.2's function, same outline and pins | flow-31, flow-30 |
| 1.2 | b5465bd | metal-only ECO of the base (9f13aec), new function | flow-28, flow-27 |
| 1.1 | 856a4ac | one layout for 1.0 and 1.25 GHz | flow-25, flow-24 |
| 1.0 | 9fcbeb8 | 1.0 GHz | flow-20 |

The repository holds no tags. At a release's commit, `make signoff SIGNOFF_FLAGS=--release`
rebuilds it from an empty build folder and signs it off, as its release notes say. Release
1.2's metal-only ECO runs at its own commit, b5465bd; every later layout is built by the flows
alone.

## Status

Release 1.7 (commit 01f5091) is signed off: `make signoff SIGNOFF_FLAGS=--release` built the
three layouts from an empty build folder and gave SIGNOFF PASS with all six configurations under
the release bars (run flow-59). Its netlists and layouts equal release 1.6's byte for byte (run
flow-58). The figures below come from run flow-56, which built and recorded the same layouts, and
the release run reproduced them; the drops at 1.0 GHz come from the release run. Power and IR drop are estimates, because the SRAM models have a typical view only.

| Target | Limit, 1.0 / 1.25 GHz | Full outline | Compact derivative | Parity derivative |
|---|---|---|---|---|
| Setup at SS, 5% OCV, func | 0 / goal +20 ps | +254.7 / +54.7 ps | +255.8 / +55.8 ps | +253.7 / +53.7 ps |
| Setup at SS, shift | 0 | +576.2 / +376.2 ps | +606.3 / +406.3 ps | +619.2 / +419.2 ps |
| Hold at FF | 0 | +12.0 ps | +9.9 ps | +6.9 ps |
| Cycles per codeword | at most 1,040 | 1,034 | 1,034 | 1,034 |
| Loop stage spread, routed | at most 150 ps | 108.9 ps | 79.1 ps | 136.4 ps |
| Die | 29,700 / 25,800 / 29,700 um2 | 29,677 um2 | 25,468 um2 | 29,677 um2 |
| Cell area, spares included | 8,180 / 8,180 / 8,600 um2 | 8,076.3 um2 | 8,127.2 um2 | 8,549.9 um2 |
| Workload power, TT (estimate) | 58.5 / 73.0 mW; the parity derivative's logic 25.5 / 32.0 mW | 56.34 / 70.33 mW | 57.17 / 71.36 mW | logic 24.78 / 30.94 mW |
| Idle power, TT (estimate) | 25 / 31 mW; the parity derivative's logic 3.2 / 4.0 mW | 23.08 / 28.76 mW | 23.05 / 28.71 mW | logic 2.90 / 3.60 mW |
| IR drop, worst rail (estimate) | 1% | 0.61% / 0.76% | 0.58% / 0.72% | 0.77% / 0.96% |
| Macros' clock ahead of the flip-flops at FF | at least 60 ps | 70.6 to 78.7 ps | 67.6 to 76.8 ps | 67.5 to 80.5 ps |
| Hold buffers | at most 771 | 665 | 448 | 434 |
| SLVT share, largest fanout | 25%, 24 loads | 4.59%, 24 | 7.28%, 24 | 5.29%, 24 |
| Routing, DRC, LVS | no violation | 0, 0 judged, 0 opens and shorts | the same | the same |
| Pins and pin order | release 1.2's | equal byte for byte | `scripts/compare_pins.py` passes, order equal | the same as the compact derivative |
| Coverage, mutants | 90%; 26 of 30, 14 of 20 | 100%; 30 of 30, 19 of 20 | the same bench | 100%; 30 of 30, 19 of 20 |

The three layouts are release 1.6's, which carried the APB mend and built all three again by
their flows, so the full outline is no longer release 1.3's layout nor the compact derivative
release 1.5's; every abstract and pin order is unchanged. In the parity derivative the 22 macros
stand as six blocks of two back-to-back columns along the north edge, each memory's clock gate and
buffers at its block's tier boundary ([picture](doc/images/ldpc_dec_parity_layout.png)).
[doc/release-1.6.rst](doc/release-1.6.rst) gives its floorplan, power by group and runs. Release
1.7 mends only the disable term of two RTL assertions, which synthesis drops
([doc/release-1.7.rst](doc/release-1.7.rst)).

Closed: the specification and reviews, the reference model and vectors, the RTL of all three
layouts, the testbench and clock-gating check, constraints, synthesis, scan, the three
floorplans, power grids, placement, clock trees, routing, ECO stages, GDS and hand-off views,
and the release sign-off of all six configurations (run flow-59). CI passed its 26 steps at
8ebabba in 16.2 minutes on 15 cores ([runs/ci-times.rst](runs/ci-times.rst)); the later commits
change documents and run records only.

Open:

- The parity derivative's cell area keeps 0.6% to its limit, its hold 6.9 ps, its loop spread
  13.6 ps and its drop at 1.25 GHz is 0.96% of its 1% (run flow-56).
- Known weaknesses, none failing a target: see the specification's Implementation status,
  section Known weaknesses, and the release notes of release 1.6 for the parity derivative.

## Building and testing

The test command, which CI runs on a clean checkout, is:

    make ci

It runs the model's self-checks, sign-off's lock, design, bench, coverage and mutant checks
with the full outline's and the parity derivative's configurations,
the clock-gating check, synthesis and each layout's flow through placement at 800 ps with the
equivalence proof of the placed netlist, the floorplan, scan, utilization, gated-share and
pin checks with their planted faults, sign-off's early checks with every configuration, the
scan shift and four-state simulations, and the project's proofs
([tests/mutants](tests/mutants/README.rst), [tests/equiv](tests/equiv/README.rst)). Steps run in
lanes side by side, each logging to `build/ci/STEP.log`; the last line counts the steps that
passed and failed, and a failed step fails CI. CI aims at 20 minutes on 15 cores
([runs/ci-times.rst](runs/ci-times.rst)).

`make signoff` synthesizes both netlists and builds the three layouts from an empty `build/`,
writes the views into `build/handoff*`, and runs the whole sign-off with the six
configurations, the project's scripts at both periods, the scan simulations and the idle power
(89 minutes on 15 cores with six configurations in run flow-59). `SIGNOFF_FLAGS=--record` writes the figures to
`runs/signoff.csv`, and `--release` adds the release bars. Every flow, check and view target
takes `LAYOUT=compact` (or `LAYOUT=parity`) for a derivative; without it, it works on the full
outline. `make views` copies the built views into `views/`.

The project needs the `signoff` command, which is the project's sign-off, the synthesis,
layout, simulation and equivalence programs named in [tools/README.rst](tools/README.rst),
OpenROAD, OpenROAD-flow-scripts with its ASAP7 platform, Verilator, KLayout, git and Python 3
with the packages of `model/requirements.txt`. `build/` may be a link to a cache folder.
