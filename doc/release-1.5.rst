===========
Release 1.5
===========

Release 1.5 gives the compact derivative ``ldpc_dec_compact`` both speed
grades on one layout, as release 1.1 did for the full outline. One routed
database of the derivative, closed at 800 ps, signs off at 1.0 ns
(``ldpc_dec_compact``) and at 0.8 ns (``ldpc_dec_compact_1g25``), with the
outline, pins and function of release 1.4. Its hand-off views name the cell
``ldpc_dec_compact``, so that a top level can hold the libraries of both
layouts. The full outline and its two configurations are release 1.4's,
rebuilt unchanged.

The specification's section on the compact derivative gives the plan under
The 1.25 GHz grade, and the review table its rows H1 to H9. The figures below
come from run flow-42, which recorded them, and the release run flow-43
reproduced them. Power and IR drop are estimates, since the SRAM models have
a typical view only.


Flow
====

The derivative's settings now hold its core period (800 ps), read by the
Makefile and hashed by its stage keys, so every stage of its flow closes at
the 1.25 GHz grade's period with the full outline's 30 ps setup margin in
repair. Two changes of the derivative's own followed from the runs:

- The L3 constraint on the reverse rotation's captures is derived again for
  800 ps. 310 ps at 1.0 GHz bounded the stage's delay at 660 ps, and the same
  bound at 0.8 ns is 110 ps. Left at 310 ps, it asked L3 for 340 ps at 0.8 ns
  (run flow-36).
- The macros' clocks come from a chain of buffers at the ``clk`` port
  (``flow/compact_cts.tcl``), built before the shared tree hook, with each
  macro's gate driven by a BUFx12f of its own at the chain and aimed 115 ps
  ahead of the registers at SS. At 800 ps the shared hook had left the macros
  32 to 38 ps ahead at FF, because the tree built on that placement had its
  root in the middle channel and no branch near the macro row early enough
  (run flow-36). The tree stage stops if any macro ends less than 65 ps ahead
  at FF.

A stage-pair grouping of clock gates onto shared leaves was built for the
hold buffers across leaves and withdrawn (runs flow-39 to flow-41): on the
layout that seven threads give it did not lower that class and raised the
clock skew. The class sits largely on gates that already share a leaf, as
the specification now says. The full outline's settings, scripts and stage
keys are release 1.4's.

.. list-table:: Runs that decided the layout
   :header-rows: 1
   :widths: 12 48 40

   * - Run
     - Change
     - Result
   * - flow-36
     - release 1.4's flow at 800 ps
     - macros 32.0 to 37.9 ps ahead at FF, clock report failed; 1,242 hold
       buffers; 16 edges in the reserve, 3 after repair
   * - flow-37
     - L3 constraint at 110 ps
     - spread 58.6 ps; macros early only by the tree's root; 827 hold
       buffers; 19 edges, 11 after repair
   * - flow-38
     - chain of buffers at the ``clk`` port, six tries
     - four stopped below 65 ps at FF; the last 65.6 to 76.4 ps; 751 hold
       buffers; 26 edges, 13 after repair
   * - flow-39
     - stage pairs on shared leaves (six threads)
     - 711 hold buffers; a buffer and a net of one name broke sign-off's
       netlist reader
   * - flow-40
     - stage pairs on seven threads
     - 848 hold buffers, clk skew 34.5 ps; sign-off's timing, power and IR
       at 0.8 ns passed
   * - flow-41
     - stage pairs against none, hold buffers traced
     - pairs withdrawn (785 against 848)
   * - flow-42
     - commit 04f489e, from an empty build folder
     - recorded with ``--record``; equal to the last try of flow-38
   * - flow-43
     - ``make signoff SIGNOFF_FLAGS=--release`` at commit 99dd984
     - SIGNOFF PASS with all four configurations (30 passed each) and every
       project check, flow-42 reproduced, 100 minutes


Derivative, release 1.4 and release 1.5
=======================================

.. list-table:: Release 1.4's derivative (run flow-34, closed at 1.0 GHz) and release 1.5's (run flow-42, closed at 0.8 ns)
   :header-rows: 1
   :widths: 36 32 32

   * - Figure (sign-off; power and IR estimates)
     - Release 1.4
     - Release 1.5
   * - setup slack, SS, func / shift, 1.0 GHz
     - +98.4 / +645.3 ps
     - +258.7 / +653.3 ps
   * - setup slack, SS, func / shift, 0.8 ns
     - not closed (about -101.6 ps on the same delays)
     - +58.7 / +453.3 ps
   * - worst setup path
     - ``m_axis_tready`` to ``u_stream.read_addr[7]``
     - ``sts_ready`` to ``u_stream.rec_ready`` (+58.7 ps at 0.8 ns), then
       ``m_axis_tready`` to ``u_stream.read_addr[7]`` (+60.2 ps)
   * - hold slack, FF, both periods; worst path
     - +10.3 ps; ``s_axis_tdata[73]`` to ``u_loader.capture_data[73]``
     - +12.4 ps; ``u_apb.req_wdata[31]`` to ``u_apb.req_wdata[29]``
   * - loop stages L1 / L2 / L3 / L4 at 1.0 GHz; spread
     - +479.0 / +358.3 / +430.2 / +398.1 ps; 120.7 ps
     - +405.0 / +378.9 / +411.7 / +417.0 ps; 38.2 ps
   * - loop stages at 0.8 ns; spread
     - 200 ps less on each stage; 120.7 ps
     - +205.0 / +178.9 / +211.7 / +217.0 ps; 38.2 ps
   * - SRAM macros ahead of the flip-flops, SS / FF
     - 123.2 to 127.1 ps / 77.2 to 81.1 ps
     - 103.9 to 125.4 ps / 65.6 to 76.4 ps
   * - hold buffers: scan inputs across leaves (within a leaf), data
       inputs across leaves, through logic, inside logic, ports
     - 771: 226, 270, 22, 22, 231
     - 751: 240 (11), 200, 50, 7, 243
   * - register copies
     - 1,030
     - 1,030
   * - IR drop, worst rail, 1.0 / 1.25 GHz
     - 0.58% / not judged
     - 0.58% / 0.72%
   * - global route: edges in the router's reserve, after repair, short
       of tracks
     - 16, 5, 0
     - 26, 13, 0
   * - routed wire
     - 437,008 um
     - 442,262 um
   * - cell area, spares included
     - 8,096.8 um\ :sup:`2`
     - 8,117.9 um\ :sup:`2`
   * - SLVT share of cells
     - 0.77%
     - 6.19%
   * - ``clk`` mean insertion and skew at SS
     - 243.4 ps, 25.6 ps
     - 236.6 ps, 19.0 ps
   * - spare groups, cells
     - 45, 945
     - 52, 1,092
   * - DRC markers judged; in stock rules
     - 0; 48,685
     - 0; 48,774

.. list-table:: Power by group (mW, TT, estimates)
   :header-rows: 1
   :widths: 28 18 18 18 18

   * - Group
     - 1.4, 1.0 GHz
     - 1.5, 1.0 GHz
     - 1.5, 1.25 GHz
     - 1.5 idle, 1.0 / 1.25 GHz
   * - SRAM macros, Liberty
     - 11.94
     - 11.97
     - 14.96
     - 0.00 / 0.00
   * - SRAM allowance of the limits
     - 19.50
     - 19.50
     - 24.50
     - 19.50 / 24.50
   * - Clock buffers
     - 6.72
     - 6.85
     - 8.56
     - 1.88 / 2.35
   * - Clock gates
     - 0.86
     - 0.87
     - 1.09
     - 0.22 / 0.28
   * - Registers
     - 12.01
     - 11.94
     - 14.92
     - 0.51 / 0.64
   * - Other logic
     - 4.79
     - 4.97
     - 6.21
     - 0.00 / 0.00
   * - Leakage
     - 0.85
     - 0.87
     - 0.87
     - 0.89 / 0.89
   * - Total (limits 58.5 and 73.0; idle 25 and 31)
     - 56.67
     - 56.96
     - 71.11
     - 23.00 / 28.65

Closing at 800 ps put 6.19% of the cells in SLVT and cost 0.29 mW at 1.0 GHz,
in the other logic (+0.18 mW) and the clock buffers (+0.13 mW). The chain of buffers at the
``clk`` port counts with the clock buffers.

.. image:: images/ldpc_dec_compact_layout.png
   :alt: routed layout of the compact derivative

The routed layout of release 1.5's derivative (run flow-42). Standard cells are
coloured by unit and the 52 spare groups in magenta, with the M8
and M9 straps of ``VDD`` (red) and ``VSS`` (blue) outlined.


Sign-off
========

The derivative's 1.25 GHz grade has its own configuration,
``signoff/ldpc_dec_compact_1g25.toml``, with its locked limits (``clk`` at
0.8 ns, macro power 4.4 and 2.5 mW, power at most 73.0 mW, setup slack at
least +20 ps, cell area at most 8,180 um\ :sup:`2`, at most 1,040 cycles, die
at most 25,800 um\ :sup:`2`). Both derivative configurations judge the one
layout in ``build/compact`` and the committed views in ``views/compact``,
whose files and cell are named ``ldpc_dec_compact``. ``make signoff`` runs
the four configurations side by side on three cores each, the idle power of
all four, and the project's checks on both layouts at both periods.


Rebuilding
==========

Release 1.5 is commit 99dd984. There ``make signoff
SIGNOFF_FLAGS=--release`` rebuilds both layouts from an empty build folder
and signs them off (run flow-43). The views are in ``views/`` for the
full outline and ``views/compact/`` for the derivative.
