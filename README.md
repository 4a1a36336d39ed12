# ldpc_dec

`ldpc_dec` is a hard-decision bit-flipping decoder for the quasi-cyclic LDPC code
(32,768-bit codewords, rate 7/8, 128-bit circulants, column weight four) of an SSD
controller's read path. It takes a hard read on a 128-bit AXI4-Stream, decodes it in
place and returns the corrected codeword on a second 128-bit stream with a 64-bit status
record. When a decode ends uncorrected, the record carries a read-reference shift for the
next read retry. The block is one hardened level on ASAP7 with six SRAM macros, and the
controller holds four of them. The full outline serves two speed grades: 1.0 GHz, the
specification's targets, and 1.25 GHz, the grade with `clk` at 0.8 ns. Release 1.4 added
`ldpc_dec_compact`, the same netlist in a shorter outline with the full outline's width,
south edge and pin positions. Release 1.5 closes it at 0.8 ns and signs the one layout off at
both grades, with views under its own cell name, and rebuilds release 1.3's full outline
unchanged beside it.

![Routed layout](doc/images/ldpc_dec_layout.png)

Routed layout of the full outline, release 1.3's (run flow-30, rebuilt unchanged in flow-35 and flow-43,
194.9 x 152.3 um). Standard cells are coloured by unit and the 46 spare groups in magenta, fill,
decap and tap cells are light grey, and other cells (mostly buffers and the clock tree) dark grey.
The six SRAM macros are dark and labelled. The M8 and M9 straps of `VDD` (red) and `VSS` (blue)
are outlined, and signal routing is not drawn. `make layout-picture` draws it.

![Routed layout of the compact derivative](doc/images/ldpc_dec_compact_layout.png)

Routed layout of the compact derivative, release 1.5's (run flow-42, rebuilt in flow-43,
194.9 x 130.7 um), drawn the same way with its 52 spare groups. `make layout-picture
LAYOUT=compact` draws it.

The specification is [doc/spec.rst](doc/spec.rst), with the Power section, the 1.25 GHz
grade, the spare cells, release 1.2's metal-only change and the compact derivative in sections
of their own, the
ports and registers are in [doc/interface.rst](doc/interface.rst), the integration notes in
[doc/integration.rst](doc/integration.rst), the reviews in
[doc/design_review.rst](doc/design_review.rst), the release notes in
[doc/release-1.5.rst](doc/release-1.5.rst), [doc/release-1.4.rst](doc/release-1.4.rst),
[doc/release-1.3.rst](doc/release-1.3.rst),
[doc/release-1.2.rst](doc/release-1.2.rst),
[doc/release-1.1.rst](doc/release-1.1.rst) and [doc/release-1.0.rst](doc/release-1.0.rst),
the hand-off views in [views/](views/) (the derivative's in [views/compact/](views/compact/)),
and the runs that decided something in
[runs/](runs/).

## Releases

| Release | Commit | Layout | Signed off in |
|---|---|---|---|
| 1.5 | 99dd984 | release 1.3's layout rebuilt unchanged, and the compact derivative closed at 0.8 ns for both grades | flow-43 (release bars), flow-42 (record) |
| 1.4 | e3787c1 | release 1.3's layout rebuilt unchanged, and the compact derivative beside it | flow-35 (release bars), flow-34 (record) |
| 1.3 | 937c665 | new layout with release 1.2's function, same outline, pins and pin order | flow-31 (release bars), flow-30 (record) |
| 1.2 | b5465bd | metal-only ECO of the base, new function | flow-28 (release bars), flow-27 (record) |
| 1.2 base | 9f13aec | release 1.1's function with 44 spare groups | flow-26 (record), again in flow-27 and flow-28 |
| 1.1 | 856a4ac | one layout for 1.0 and 1.25 GHz | flow-25 (release bars), flow-24 (record) |
| 1.0 | 9fcbeb8 | 1.0 GHz | flow-20 (release bars) |

The repository holds no tags, so each release is named by its commit. At a release's
commit, `make signoff SIGNOFF_FLAGS=--release` rebuilds it from an empty build folder and
signs it off, as its release notes say. At release 1.2's commit that command builds the
base, signs it off, makes the metal-only ECO on the base's routed database and signs the
ECO off, each with both grades' configurations; at commit 9f13aec it builds and signs off
the base alone. Release 1.2's patches are part of the sources since then, and its ECO
configurations, patches and scripts stand only at its own commit.

## Status

Release 1.5 is commit 99dd984. There `make signoff SIGNOFF_FLAGS=--release` built both
layouts from an empty build folder and gave **SIGNOFF PASS** under the release bars with all
four configurations: `signoff/ldpc_dec.toml` (full outline, 1.0 ns),
`signoff/ldpc_dec_1g25.toml` (full outline, 0.8 ns), `signoff/ldpc_dec_compact.toml`
(derivative, 1.0 ns) and `signoff/ldpc_dec_compact_1g25.toml` (derivative, 0.8 ns), with every
project script passing on both layouts at both periods, the scan simulations of both layouts,
the four-state simulation and the idle power of all four (run flow-43 in
[runs/runs.csv](runs/runs.csv)). Its figures agree with those that run flow-42 recorded in
[runs/signoff.csv](runs/signoff.csv) for the derivative, and with run flow-34's for the full
outline, and the derivative's figures below are flow-42's. The full outline's figures are
release 1.3's (runs flow-30 and flow-31): its layout, its views and its sign-off figures are
unchanged. The target took 100 minutes on 15 cores. Later commits change only documents, run records
and CI's early sign-off step, which now runs a layout's two configurations side by side
(6ec1562), and the stage keys, which now cover the netlist's database (6c2af35) and change no
result; no source of the design, the flow's scripts or the views.

### Full outline

| Target | Limit, 1.0 GHz | Measured, 1.0 GHz | Limit, 1.25 GHz | Measured, 1.25 GHz |
|---|---|---|---|---|
| Core clock at SS 0.63 V 100 C, 5% OCV, 30 ps uncertainty | 1.0 ns | setup slack +249.0 ps (func), +661.5 ps (shift) | 0.8 ns; release 1.3's goal +20 ps | +49.0 ps (func), +461.5 ps (shift) |
| Hold at FF 0.77 V 0 C, 8 ps uncertainty | 0 ps | +12.1 ps (func and shift) | 0 ps | +12.1 ps |
| APB clock, asynchronous | 5.0 ns | met | 5.0 ns | met |
| Port budgets (400, 450, 500 ps, 2.5 ns) | from the mean clock arrival | met; port register skew 9.8 ps | the same in ns | met; worst +49.0 ps on `sts_ready` |
| Power on the workload, TT (estimate) | release 1.3's goal 58.5 mW | 56.30 mW (61.46 in release 1.2) | release 1.3's goal 73.0 mW | 70.28 mW (76.74) |
| Power while idle, TT (estimate), `scripts/power_idle.sh` | release 1.3's limit 25 mW | 23.03 mW (39.75) | release 1.3's limit 31 mW | 28.69 mW (49.60) |
| Throughput, sustained three-iteration decodes | at most 1,040 cycles | 1,034 cycles | at most 1,040 cycles | 1,034 cycles |
| Syndrome loop stage balance, routed database | at most 150 ps spread | 109.0 ps | at most 150 ps spread | 109.0 ps (L1 302, L2 193, L3 195, L4 246 ps slack) |
| Largest control register fanout | at most 24 loads | 24 | at most 24 loads | 24 |
| SLVT share of cells | at most 25% | 4.85% | at most 25% | 4.85% |
| Outline | 1.3:1 at 52% starting utilization, die at most 29,700 um2 | fixed core 192.73 x 148.23 um, die 29,677 um2, equal to release 1.2's; starting 51.8%, 55.3% placed | the same | the same layout |
| Cell area, spares included | release 1.3's goal 8,180 um2 | 8,072.8 um2 (8,179.4 in release 1.2) | the same goal | the same layout |
| Full scan and clock gating throughout | every register group of 8 bits or more with a load enable | 452 gates on flip-flops, 98.2% of flip-flops gated, and 6 gates on the SRAM macros; 17 chains, clk chains 732 to 733 (734 shift cycles) | the same | the same layout |
| Register copies; copies of the clear | release 1.3: fewer than 1,214; none | 1,030; none of `squash` or `synd_clear` (224 of the rows' pending flags) | | the same layout |
| Hold buffers | release 1.3: fewer than 997, by cause | 721 | | the same layout |
| Static IR drop per rail, fed at the M9 pins (estimate) | 3%, of which the block takes 1% | 0.61% on the worst rail | 3%, of which the block takes 1% | 0.76% on the worst rail |
| Placed cells | about 50,000 | 47,142 with 966 spare and tie cells, six macros | | the same layout |
| Routing, DRC and LVS | no violation | 0 router violations. The DRC deck ran on 64 of the die's 320 windows of 10 um (a fifth) with 0 markers judged; 53,666 markers lie in the 13 rules that stock blocks break too and are not judged. LVS holds each cell to its library's layout and traces metal and vias to every pin, 0 of 48,118 nets open and 0 shorts, and extracts no device | | the same layout |
| Pins and pin order | release 1.2's | LEF abstract and pin order file equal byte for byte | | the same layout |
| Coverage of the RTL | 90% lines and branches | 100% and 100% | | |
| Mutants | 26 of 30, 14 of 20 in control | 30 of 30; 19 of 20 in control, the other proved equivalent by sign-off | | the same draw |

Power and IR drop rest on the fakeram models, which have a typical view only, and on the
limits' assumed macro power (3.5 and 2.0 mW a macro at 1.0 GHz, 4.4 and 2.5 mW at 1.25 GHz,
19.5 and 24.5 mW in all), which sign-off charges whether a macro is clocked or not, so they
are estimates. Flat timing across levels does not arise, because the block is one hardened
level.

Power by group, release 1.2 (runs flow-27 and flow-28) against release 1.3 (run flow-30), from
sign-off's power reports grouped by `scripts/power_groups.py` (mW, TT, estimates). The
workload is the bench's sustained window, idle the bench's enabled block with no frame.

| Group | Workload, 1.0 GHz | Workload, 1.25 GHz | Idle, 1.0 GHz | Idle, 1.25 GHz |
|---|---|---|---|---|
| SRAM macros, Liberty (clock and pins) | 16.37 to 11.92 | 20.45 to 14.89 | 16.14 to 0.00 | 20.17 to 0.00 |
| SRAM allowance of the limits (fixed) | 19.50 to 19.50 | 24.50 to 24.50 | 19.50 to 19.50 | 24.50 to 24.50 |
| Clock buffers | 6.86 to 6.63 | 8.57 to 8.29 | 2.09 to 1.93 | 2.61 to 2.41 |
| Clock gates | 0.82 to 0.85 | 1.03 to 1.06 | 0.23 to 0.21 | 0.29 to 0.26 |
| Registers | 12.40 to 11.85 | 15.50 to 14.81 | 0.93 to 0.51 | 1.16 to 0.64 |
| Other logic | 4.67 to 4.70 | 5.83 to 5.87 | 0.00 to 0.00 | 0.00 to 0.00 |
| Leakage, 0.77 mW of it the macros' | 0.85 to 0.86 | 0.85 to 0.86 | 0.86 to 0.88 | 0.86 to 0.88 |
| Total | 61.46 to 56.30 | 76.74 to 70.28 | 39.75 to 23.03 | 49.60 to 28.69 |

### Compact derivative

One routed database of the derivative, closed at 0.8 ns, is signed off at both grades.

| Target | Limit, 1.0 GHz | Measured, 1.0 GHz (run flow-42) | Limit, 1.25 GHz | Measured, 1.25 GHz (run flow-42) |
|---|---|---|---|---|
| Die | at most 25,800 um2 | 194.886 x 130.68 um, 25,468 um2 (29,677 for the full outline) | the same | the same layout |
| Starting utilization, project check | 60% | 60.0% (core 192.73 x 127.98 um, 474 rows) | the same | the same layout |
| Core clock at SS, 5% OCV, 30 ps uncertainty | 1.0 ns | setup slack +258.7 ps (func), +653.3 ps (shift) | 0.8 ns, goal +20 ps | +58.7 ps (func, `sts_ready` to `u_stream.rec_ready`), +453.3 ps (shift) |
| Hold at FF | 0 ps | +12.4 ps (`u_apb.req_wdata[31]` to `u_apb.req_wdata[29]`) | 0 ps | +12.4 ps |
| Macros' clock ahead of the flip-flops, clock report | at least 60 ps at FF | 65.6 to 76.4 ps at FF, 103.9 to 125.4 ps at SS | the same | the same layout |
| Port budgets | from the mean clock arrival | met; port register skew 9.5 ps | the same in ns | met; worst +58.7 ps on `sts_ready` |
| Power on the workload, TT (estimate) | 58.5 mW | 56.96 mW | 73.0 mW | 71.11 mW |
| Power while idle, TT (estimate), `scripts/power_idle.sh` | 25 mW | 23.00 mW | 31 mW | 28.65 mW |
| Cell area, spares included | 8,180 um2 | 8,117.9 um2 with 1,092 spare and tie cells in 52 groups | the same | the same layout |
| Syndrome loop stage balance, routed database | at most 150 ps spread | 38.2 ps (L1 405.0, L2 378.9, L3 411.7, L4 417.0 ps slack) | at most 150 ps | 38.2 ps (205.0, 178.9, 211.7, 217.0 ps) |
| Static IR drop per rail (estimate) | the block's 1% of 3% | 0.58% on each rail | the block's 1% of 3% | 0.72% on each rail |
| Hold buffers | release 1.5: at most 771, by cause | 751: 240 on scan inputs across leaves and 11 within a leaf, 200 on data inputs across leaves, 50 through logic, 243 at the ports, 7 inside logic | | the same layout |
| Pins | south pins equal in x, layer and width, north pins in x and layer, pin order file equal | `scripts/compare_pins.py` passes on the LEF abstract; pin order file equal byte for byte | | the same layout |
| Cell name of the views | its own | `ldpc_dec_compact` in every view, checked by `make handoff-check` | | the same views |
| Throughput, fanout, SLVT, gated share | 1,040 cycles, 24 loads, 25%, every group of 8 bits or more | 1,034 cycles, 24, 6.19%, 98.2% with 458 gates | | the same layout |
| Routing, DRC and LVS | no violation | 0 router violations, 0 DRC markers judged (48,774 in the stock rules), LVS as on the full outline; no gcell edge short of tracks at global route, 26 in the router's reserve and 13 after repair | | the same layout |
| Register copies | | 1,030 | | the same layout |

Power by group on the derivative's workload at 1.0 and 1.25 GHz (mW, TT, estimates): SRAM
Liberty 11.97 and 14.96, SRAM allowance 19.50 and 24.50, clock buffers 6.85 and 8.56, clock gates
0.87 and 1.09, registers 11.94 and 14.92, other logic 4.97 and 6.21, leakage 0.87 and 0.87, in all
56.96 and 71.11. [doc/release-1.5.rst](doc/release-1.5.rst) compares release 1.4's derivative
with release 1.5's in full.

Closed: the specification with its Power section, the compact derivative's section and its
reviews, the reference model and vectors, the full RTL with the SRAM clock gates and the
register-file clear by row, the testbench and the clock-gating check, constraints for both
modes and both grades, synthesis with clock gating, scan, both fixed floorplans, their power
grids, placement, the spare-cell arrays, clock trees, hold repair, routing, the flow's ECO
stage, the GDS, the hand-off views of both layouts with their checks and the pin comparison,
the integration notes, the derivative's two grades on one layout closed at 0.8 ns with its
views under the cell name `ldpc_dec_compact`, and the release sign-off of all four
configurations.

Open and known weaknesses:

- The setup margin at 0.8 ns rests on the flow's setup margin of 30 ps: without it (run
  flow-29) hold repair padded the paths of `sts_ready` down to +14.9 ps, short of the goal of
  +20 ps. The worst path at 0.8 ns still starts at `sts_ready` (budget 500 ps) into
  `u_stream.streamer_idle` (+49.0 ps).
- 721 hold buffers remain (997 in release 1.2): 210 on scan inputs across clock leaves, 7 within
  a leaf, 162 on data inputs across leaves, 17 through logic, 5 inside logic and 320 at the
  ports. The port class rose from 79 in release 1.2, because each handshake input now
  reaches its flip-flops through one or two gates and the port budgets allow a minimum input
  delay of 0. The thinnest hold margin is +12.1 ps at FF.
- Register cloning adds 1,030 flip-flops (1,214 in release 1.2): none of `u_ctrl.squash` or
  `u_ctrl.synd_clear`, 224 of the rows' pending flags, and 724 of the loop's shift amounts (598 in release
  1.2). The equivalence proof in CI folds the copies into their originals first.
- Sign-off's rtl check does not pair `u_stream.entry_head`, whose next state reads its own
  register copies from the layout's fanout step, and without an entry then leaves the layout's
  other copies unpaired too (27 RTL registers on the full outline). Synthesis keeps the register,
  the check pairs every register of the synthesized netlist, and it passes on the layout with the
  copies folded into their originals. Each configuration lists `entry_head` alone under
  `[[retimed]]`, so its next state rests on the check's random runs (53 to 56 compare points),
  and sign-off's equiv check and `make equiv` prove the copies (run flow-34). The check's help says
  that copies are handled; this case is not, and no pending row stands since nothing fails with
  the entry. Keeping a register's own next-state logic on the original when copying it was tried
  and left 65 registers unpaired.
- The derivative's global route puts 26 gcell edges into the router's 25% reserve (13 after the
  repair step), against 6 on the full outline and 16 in release 1.4; none is short of tracks, and
  detailed routing ends clean. Its band of rows below the macros is 42 um high, and no taller die keeps the macro pins on
  the M4 grid within the 25,800 um2 limit.
- The derivative's loop balance rests on a flow-only constraint: the flow times the L3 captures
  with 110 ps more setup uncertainty at 800 ps (310 ps at 1.0 GHz in release 1.4), the same bound
  on the stage's delay. Without it L3 closed 220 ps behind L1 at 1.0 GHz (run flow-33). At 800 ps
  without it the placed spread was 110.7 ps, as with it, because the scan swap drops the
  constraint until the tree stage, and a trial route gave 94.6 ps against 38.2 ps (run flow-44),
  so it stays. Placement itself never sees it.
- The derivative's macros are fed from a chain of buffers at the `clk` port, and every feed ended
  on the chain's first rung, its floor: the macros stand 65.6 to 76.4 ps ahead at FF against the
  clock report's 60 ps. A tree whose registers arrive earlier would leave the aim of 115 ps out of
  the chain's reach, and the tree stage then stops below 65 ps rather than building on.
- The derivative's hold buffers on data inputs across leaves were not reduced at their cause. They
  came to 200 on the released layout (270 in release 1.4) but to 269 and 270 on another placement
  of the same flow (run flow-41), and the count follows the placement. Most sit on hops whose two
  clock gates already share a leaf or sibling leaves, so a leaf grouping cannot remove them; a
  stage-pair grouping was built, measured and withdrawn (runs flow-39 to flow-41). The remedy lies
  in the gated branches (gate size and the buffering below the gates), which this release leaves
  as they are.
- Built over release 1.4's build folder (run flow-40), the derivative's flow of release 1.5 gave
  another placement than from an empty folder: the netlist's database, which holds the resolved
  constraints, had no key and kept release 1.4's period and L3 value. It has a key since 6c2af35,
  and over that folder the flow now gives the empty folder's results byte for byte (run flow-45).
  Every figure of release 1.5 comes from builds that began empty, as `make signoff`'s do. The keys
  still leave out the tools' versions, the sign-off command's constraint helpers and a period given
  on make's command line. The layout also depends on the thread count, and a run pinned to fewer cores than its seven threads takes fewer (runs
  flow-37 and flow-39 ran on six).
- The netlist proof of the streamer and loader changes from any power-up no longer finds the
  planted `sts_valid` change within its 900 s budget: it ended undecided (exit 2) in five runs
  since release 1.4's CI, where it had found the difference in four to six minutes before. The
  proof from reset, added for this, finds it in 60 to 90 s, and `make rtl-equiv-netlist-test`
  takes the undecided end of the other as the proof failing (see Building and testing). The
  stronger claim's ability to find a planted difference thus rests on the runs before release
  1.4.
- The table's clock gate also opens in the cycle after the last fetch of a copy pass or of
  the last allowed iteration, where no access follows; every other gate opens exactly in its
  macro's access cycles.
- The clock-gating check (`make gating-sim`) runs on the RTL. On the netlist the bench alone
  cannot see a late use of a gated macro's read data, since a gated macro sees no edge at which
  its model could turn its output to X.
- The idle limits are met with 2.0 and 2.3 mW to spare (estimates); the macros' fixed
  allowance is 85% of the idle figure, and the clock buffers (1.9 mW) most of the rest. Idle power is judged by `scripts/power_idle.sh`, not by
  sign-off's own power check, which runs the workload.
- Control mutant 104 (the reset term of `u_ctrl.pre_valid` stuck at 0) survives the bench,
  since no port can see it. Sign-off's mutant check and `make mutant-proof` prove it
  equivalent, and the control score stays 19 of 20.
- The order of the page buffers after a core reset cannot be seen at the ports: a copy of the
  RTL whose page pointers both start at page 1 passes the bench.
- The estimator's bounded proof against the release 1.1 unit starts each estimate from reset.
  Estimates cut short by a new start or a reset rest on a side-by-side simulation.
- A codeword that ends by abort or at the iteration limit waits 35 cycles for its estimate
  before its record and drain, so back-to-back such codewords take up to about 30 cycles more
  than 1,034. This is an estimate from the specification's timeline, not measured.
- The clock skew of `clk` at SS is 26.0 ps (19.9 ps in release 1.2), within the tree builder's
  bound of 30 ps.
- The placement estimate of `make ir` (every net at one activity) reads 1.16% and 1.32% at
  1.25 GHz, against sign-off's 0.64% and 0.76% on the routed layout with the workload's
  activity; it is a development aid, not a check.
- Power, IR drop and macro timing rest on the fakeram models, which have a typical view only,
  so they are estimates. The DRC deck runs on a fifth of the die, and LVS traces metal and vias
  without extracting devices (see the targets table). Test pattern generation was not run.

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

It runs the model's self-checks, the check that each grade's design description is the
other's with `clk` at 0.8 ns, sign-off's lock, design, bench, coverage and mutant checks
with the 1.0 GHz configuration, and lock, design and bench with the 1.25 GHz one, the
clock-gating check on the bench's runs and its planted-fault test, synthesis and the flow
through placement at 800 ps with the spare array and its own checks, the equivalence proof
of the placed netlist, the floorplan and scan check, the utilization in the fixed outline,
the gated share, the check that no stream or status input reaches a clock gate's enable,
sign-off's early checks on the placed design with both configurations, the scan shift and
four-state simulations of the placed netlist, the derivative through placement (`make
ci-compact`: its floorplan, the pin comparison with release 1.3's views and its planted faults,
the floorplan and utilization checks and sign-off's early checks with both of its
configurations), the
proof that the mutant which sign-off's
mutant check leaves alive is equivalent ([tests/mutants](tests/mutants/README.rst)), the
proofs of the streamer and loader changes (through a netlist from reset and from any power-up,
and by a miter of the RTL) and the estimator's bounded proof and side-by-side test
([tests/equiv](tests/equiv/README.rst)), and the planted-fault test of each of these checks. Its last line counts the steps that passed and failed, and a failed step fails CI.

| Layout | What CI runs on it |
|---|---|
| Full outline | synthesis of the one netlist, the flow through placement at 800 ps with the spare array and the flow's checks, the equivalence proof of the placed netlist, the floorplan and scan check, the utilization, gated-share and gate-enable checks with their planted faults, sign-off's early checks with both grades' configurations, and the scan shift and four-state simulations of the placed netlist |
| Compact derivative | the flow through placement at 800 ps from the same netlist, the pin comparison of its floorplan's abstract with release 1.3's views and its two planted faults, the floorplan and utilization checks, and sign-off's early checks with both of its configurations |

The steps run in lanes side by side, each pinned to its own cores: the planted netlist proof
(`make rtl-equiv-netlist-test`) on three cores with three threads, the other proofs on the RTL
(`make rtl-equiv`, `make rtl-equiv-test` and `make mutant-proof` with its test) on three more,
the flow through placement followed by every step that reads its results, and the other steps.
The cores are those that the run may use, as `taskset` or else `nproc` gives them, and the last
two lanes share what the proof lanes leave, each step with as many threads as its lane has
cores, so every run on the same cores takes the same lanes and threads. From seven to twelve
cores the two proof lanes are one, and below seven the lanes run one after another. Each step
writes its log to `build/ci/STEP.log`.

| Run of `.ci/run` on a clean clone with an empty home folder | Time |
|---|---|
| Four lanes at 6ec1562 (release 1.5 with the early sign-offs side by side), 24 steps, on all 15 cores with nothing else running: 24 passed | 15.5 min (927 s) |
| Four lanes at 99dd984 (release 1.5), 24 steps, on all 15 cores with nothing else running: 24 passed | 20.2 min (1,210 s) |
| Lanes at 04f489e (release 1.5's flow and views), 24 steps, on cores 8 to 14 while sign-off ran on cores 0 to 7 (one proof lane, the flow lane on two cores): 24 passed | 31.0 min (1,859 s) |
| Four lanes at 2ad4017, 24 steps with `rtl-equiv-netlist-test`, on all 15 cores with nothing else running: 24 passed | 17.8 min (1,065 s) |
| Three lanes at 7521c84 (release 1.4's documents), 23 steps with `ci-compact`, on all 15 cores with nothing else running: 22 passed, `rtl-equiv-test` failed (see below) | 23.1 min (1,383 s) |
| Steps one after another, before the lanes (release 1.2, 24 steps of which four left with the ECO) | 32.2 min |
| Three lanes at da23fd7 (release 1.3's documents), 22 steps with the clock-gating check, on all 15 cores with nothing else running | 17.3 min (1,036 s) |
| Three lanes at 937c665 (release 1.3), 22 steps with the clock-gating check, on cores 8 to 14 while sign-off ran on cores 0 to 7 | 16.6 min (997 s) |
| Three lanes at 802a090, the same steps and cores | 18.2 min (1,090 s) |
| Three lanes at 7d98c8b, other runs keeping cores 0 to 7 about a quarter busy | 12.6 min (753 s) |

In the run at 99dd984 the flow lane took the whole 20.2 minutes (`ci-early` 440 s, `ci-compact`
511 s, against 329 s with the derivative's one configuration at 2ad4017), 13 s over CI's aim of
20 minutes, and the planted netlist proof 485 s. With the early sign-offs side by side (6ec1562) `ci-early` took 268 s and `ci-compact` 294 s,
and the planted netlist proof's lane was the longest, 927 s, the whole run.

At 7521c84 CI failed: `rtl-equiv-test`'s planted change in the streamer's netlist proof
(release 1.1's change, through a netlist, then from any power-up alone) ended undecided at its
900 s budget (exit 2, no counterexample found), where release 1.3's CI runs had found the
counterexample in about four minutes. It ended undecided again alone on the same three idle cores
(759 s). An undecided proof is not the planted change found, and that step asked for exit 1.
The checker's verdict named the cause: from an arbitrary power-up it found no relation for 5,969
registers of the golden. The netlist proof now runs twice on one netlist, from reset (`rst_n`
and `apb_rst_n` at 0, which refutes the planted change in 60 to 90 s and proves the unplanted
netlist in 23 s) and from any power-up as before; `make rtl-equiv` needs both proved. The
planted change went into `make rtl-equiv-netlist-test`, a step and CI lane of its own, which
needs the difference found from reset and the proof from any power-up not proved, by a
difference or undecided; it ended undecided there in both runs since. The other five
planted changes stay in `rtl-equiv-test`.

`make signoff` synthesizes the one netlist and builds both layouts from it side by side, each
to GDS with its own ECO stage and each closed at the grade's 800 ps, the full outline on eight
threads and the derivative on seven (`LAYOUT=compact`, in `build/compact`, its period in its
settings). It writes the views into `build/handoff` and `build/handoff_compact` (the derivative's
under the cell name `ldpc_dec_compact`), with the derivative's pin comparison, and runs the whole
sign-off with the four configurations side by side on three cores each, the project's own
scripts on both layouts at both periods, the scan simulations of both, the four-state
simulation and the idle power of all four, on their own cores with a log each in
`build/signoff_logs` (100 minutes on 15 cores in run flow-43, 83 of them in the four sign-offs;
78 minutes with three configurations in run flow-35).
`SIGNOFF_FLAGS=--record` writes the figures to `runs/signoff.csv`, and `--release` adds the
release bars. The constraints read the core period from `CORE_PERIOD_PS`, which each sign-off
configuration sets for its modes and the Makefile for the flow (800) and the checks.
`make views` copies the committed views from `build/handoff`.

Every flow, check and view target takes `LAYOUT=compact` for the derivative; without it, it
works on the full outline. `make power-idle` runs `scripts/power_idle.sh` on the layout's
results with each of its configurations and fails when the idle power is above the limit, 25 mW
at 1.0 GHz and 31 mW at 1.25 GHz (estimates, since the SRAM models are typical only).
`scripts/power_groups.py` splits sign-off's power report into the groups of the power table.

The project needs the `signoff` command, which is the project's sign-off, and the
synthesis, layout, simulation and equivalence programs named in
[tools/README.rst](tools/README.rst), together with OpenROAD, OpenROAD-flow-scripts and
its ASAP7 platform, Verilator, KLayout, git and Python 3 with the packages of
`model/requirements.txt`. `build/` may be a link to a cache folder.
