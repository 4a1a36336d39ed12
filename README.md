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

The full outline's routed layout (run flow-30, rebuilt unchanged in flow-43): cells coloured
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
| 1.5 | 99dd984 | full outline of release 1.3 unchanged, compact derivative closed at 0.8 ns | flow-43 (release bars), flow-42 (record) |
| 1.4 | e3787c1 | full outline unchanged, compact derivative added | flow-35, flow-34 |
| 1.3 | 937c665 | new layout with release 1.2's function, same outline and pins | flow-31, flow-30 |
| 1.2 | b5465bd | metal-only ECO of the base (9f13aec), new function | flow-28, flow-27 |
| 1.1 | 856a4ac | one layout for 1.0 and 1.25 GHz | flow-25, flow-24 |
| 1.0 | 9fcbeb8 | 1.0 GHz | flow-20 |

The repository holds no tags. At a release's commit, `make signoff SIGNOFF_FLAGS=--release`
rebuilds it from an empty build folder and signs it off, as its release notes say.

## Status

The figures below come from release 1.5 (commit 99dd984): the full outline's from runs
flow-30 and flow-31 (release 1.3's layout, rebuilt unchanged in flow-43), the compact
derivative's from run flow-42, both reproduced under the release bars in run flow-43 (SIGNOFF
PASS with four configurations). Power and IR drop are estimates, because the SRAM models have
a typical view only.

| Target | Limit, 1.0 / 1.25 GHz | Full outline | Compact derivative |
|---|---|---|---|
| Setup at SS, 5% OCV, func | 0 / goal +20 ps | +249.0 / +49.0 ps | +258.7 / +58.7 ps |
| Setup at SS, shift | 0 | +661.5 / +461.5 ps | +653.3 / +453.3 ps |
| Hold at FF | 0 | +12.1 ps | +12.4 ps |
| Cycles per codeword | at most 1,040 | 1,034 | 1,034 |
| Loop stage spread, routed | at most 150 ps | 109.0 ps | 38.2 ps |
| Die | 29,700 / 25,800 um2 | 29,677 um2 | 25,468 um2 |
| Cell area, spares included | 8,180 um2 | 8,072.8 um2 | 8,117.9 um2 |
| Workload power, TT (estimate) | 58.5 / 73.0 mW | 56.30 / 70.28 mW | 56.96 / 71.11 mW |
| Idle power, TT (estimate) | 25 / 31 mW | 23.03 / 28.69 mW | 23.00 / 28.65 mW |
| IR drop, worst rail (estimate) | 1% | 0.61% / 0.76% | 0.58% / 0.72% |
| Macros' clock ahead of the flip-flops | at least 60 ps at FF | clock report passes (118.9 to 123.8 ps at SS) | 65.6 to 76.4 ps at FF |
| Hold buffers | at most 771 | 721 | 751 |
| SLVT share, largest fanout | 25%, 24 loads | 4.85%, 24 | 6.19%, 24 |
| Routing, DRC, LVS | no violation | 0, 0 judged, 0 opens and shorts | the same |
| Pins and pin order | release 1.2's | equal byte for byte | `scripts/compare_pins.py` passes, order equal |
| Coverage, mutants | 90%; 26 of 30, 14 of 20 | 100%; 30 of 30, 19 of 20 | the same bench |

The parity derivative's targets are those of the specification's section Parity derivative
and its limits files (`signoff/ldpc_dec_parity*.limits.toml`): the full outline's die, pins
and budgets, at most 8,600 um2 of cells, setup at least +20 ps at 0.8 ns. Its state is
below.

Closed: the specification and reviews, the reference model and vectors, the RTL, the
testbench and clock-gating check, constraints for both modes and grades, synthesis with
clock gating, scan, the full outline's and the compact derivative's floorplans, power grids,
placement, spare arrays, clock trees, routing, ECO stages, GDS and hand-off views, and the
release sign-off of their four configurations (run flow-43). The stage keys cover the netlist's
database (6c2af35, run flow-45), and the compact derivative's L3 constraint at 800 ps stays
(run flow-44).

Open:

- The parity derivative (release 1.6): its specification sections are written; its RTL,
  bench, floorplan, closure, views and sign-off are in progress, see its section in
  [doc/spec.rst](doc/spec.rst).
- Known weaknesses of the full outline and the compact derivative, none failing a target: see
  the specification's Implementation status, section Known weaknesses.

### Parity derivative

`ldpc_dec_parity` holds every buffer in 22 fakeram7_256x34 macros with even parity on each 16-bit
lane, in the full outline's die, core, rows and pins, from a netlist of its own
(`design_parity.json`, define `LDPC_PARITY`). Each memory's four macros (the table's two) form a
block of two back-to-back columns along the north edge, with its clock gate and a clock buffer for
each macro at the block's tier boundary. The layout is closed at 0.8 ns and judged at both grades
(run flow-53, views in [views/parity/](views/parity/)). It is built by `make eco LAYOUT=parity`
into `build/parity` on eight threads, and `make signoff` does not build it yet, so its sign-off
figures below come from `signoff run` with `--only` for each group.

![Routed layout of the parity derivative](doc/images/ldpc_dec_parity_layout.png)

| Target | Limit, 1.0 GHz | Measured, 1.0 GHz | Limit, 1.25 GHz | Measured, 1.25 GHz |
|---|---|---|---|---|
| Die, pins | the full outline's | 29,677 um2; `scripts/compare_pins.py` passes, pin order file equal | the same | the same layout |
| Starting utilization | about 54 to 55% | 55.2% (7,518.5 um2 of cells after scan swap, 8,251.3 um2 of macros) | | |
| Setup at SS with OCV, func | 0 ps | +240.4 ps | goal +20 ps | +40.4 ps |
| Hold at FF | 0 ps | +10.5 ps | 0 ps | +10.5 ps |
| Macros' clock ahead of the flip-flops at FF, clock report | 60 ps | 71.6 to 82.5 ps (11.6 ps of margin) | the same | the same layout |
| Logic power, workload / idle (estimates, `scripts/power_groups.py`) | 25.5 / 3.2 mW | 25.31 / 3.12 mW | 32.0 / 4.0 mW | 31.60 / 3.87 mW |
| Static IR drop, worst rail (estimate) | 1% | 0.74% | 1% | 0.93% |
| Cell area, spares included | 8,600 um2 | 8,591.8 um2, of which 390 um2 of parity logic: 193 in the memory wrappers' generators and checkers, 167 in `u_cfg`'s written bits, 30 in `u_errors` | | the same layout |
| Loop stage spread, routed | 150 ps | 118.2 ps (L3 the worst stage) | 150 ps | 118.2 ps |
| Hold buffers | 771, by cause | 662: 94 on scan inputs across leaves, 171 on data inputs across leaves, 123 through logic, 250 at the ports, 24 inside logic | | the same layout |
| Global route, routing | no edge short of tracks, no violation | 3 edges in the router's reserve, none short; 0 router violations | | the same layout |
| Throughput, fanout | 1,040 cycles, 24 loads | 1,034, 24 | | the same layout |
| SLVT, gated share | 25%, every group of 8 bits or more | 4.93%, 98.0% with all 22 macros behind their gates | | the same layout |
| DRC and LVS | no violation | 0 DRC markers judged (98,962 in the stock rules), LVS 0 of 51,894 nets open, no short | | the same layout |

Open on the parity derivative:

- `scripts/power_idle.sh` holds the total idle power to the full outline's 25 and 31 mW and fails,
  since the limits charge the 22 macros 22.0 and 27.5 mW whether they are clocked or not. The
  derivative's targets hold the logic alone.
- The macros' Liberty power (42 mW on the workload at 1.0 GHz) made the full outline's grid drop
  1.20% at 1.25 GHz, so the derivative's M7 pairs stand at 5.4 um and its M8 pairs at 6.7 um (run
  flow-50).
- The cell area, the logic power and the idle power keep less than 1.5% to their limits, and the
  area moved by up to 70 um2 between layouts of one flow (runs flow-49 to flow-53).

## Building and testing

The test command, which CI runs on a clean checkout, is:

    make ci

It runs the model's self-checks, sign-off's lock, design, bench, coverage and mutant checks,
the clock-gating check, synthesis and each layout's flow through placement at 800 ps with the
equivalence proof of the placed netlist, the floorplan, scan, utilization, gated-share and
pin checks with their planted faults, sign-off's early checks with every configuration, the
scan shift and four-state simulations, and the project's proofs
([tests/mutants](tests/mutants/README.rst), [tests/equiv](tests/equiv/README.rst)). Steps run in
lanes side by side, each logging to `build/ci/STEP.log`; the last line counts the steps that
passed and failed, and a failed step fails CI. CI aims at 20 minutes on 15 cores
([runs/ci-times.rst](runs/ci-times.rst)).

`make signoff` synthesizes and builds every layout from an empty `build/`, writes the views
into `build/handoff*`, and runs the whole sign-off with every configuration, the project's
scripts at both periods, the scan simulations and the idle power (100 minutes on 15 cores with
four configurations in run flow-43). `SIGNOFF_FLAGS=--record` writes the figures to
`runs/signoff.csv`, and `--release` adds the release bars. Every flow, check and view target
takes `LAYOUT=compact` (or `LAYOUT=parity`) for a derivative; without it, it works on the full
outline. `make views` copies the built views into `views/`.

The project needs the `signoff` command, which is the project's sign-off, the synthesis,
layout, simulation and equivalence programs named in [tools/README.rst](tools/README.rst),
OpenROAD, OpenROAD-flow-scripts with its ASAP7 platform, Verilator, KLayout, git and Python 3
with the packages of `model/requirements.txt`. `build/` may be a link to a cache folder.
