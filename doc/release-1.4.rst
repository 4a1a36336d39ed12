===========
Release 1.4
===========

Release 1.4 adds ``ldpc_dec_compact``, a derivative of the decoder in a
shorter outline, beside release 1.3's layout, which is rebuilt unchanged. The
derivative has release 1.3's RTL, synthesized netlist and function, the same
width and south edge, and every pin at the x position that it has in
release 1.3, so the abutment with the channel data path does not change. Its
core is as high as 60% starting utilization needs, and its die is 14%
smaller. It is signed off at 1.0 GHz. The 1.25 GHz grade stays on the full
outline.

The specification's section on the compact derivative gives the plan, and
the review table its rows C1 to C9. The figures below come from run flow-34,
which recorded them, and the release run flow-35 reproduced them. Power and
IR drop are estimates, since the SRAM models have a typical view only.


Floorplan
=========

The macro row stays on the north edge with release 1.3's pairs, order,
orientation and x positions. The north pins must keep their x positions in
the channels between the pairs, and a row elsewhere would put the macros
between the 328 south pins and their logic. The core is 474 rows high
instead of 549, so the band of rows below the macros shrinks from 62.2 to
42.0 um. The south margin is 6 rows, the only margin within the die limit
that keeps the macros' pins on the M4 track grid.

The full outline's global route already used 87 to 95% of the usable
horizontal tracks at the mouth of the middle channel, so the derivative's
band could not carry the same demand alone. Three runs decided the layout:

.. list-table::
   :header-rows: 1
   :widths: 12 40 16 16 16

   * - Run
     - Change
     - Edges into the router's reserve
     - Stage spread
     - Wire
   * - flow-32
     - release 1.3's flow in the shorter outline (density 0.62, M8 at
       20 um)
     - 36
     - not run
     - 399,119 um
   * - flow-33
     - placement density 0.56, M8 at 16 um
     - 18
     - 219.8 ps
     - 436,294 um
   * - flow-34
     - the loop's L3 captures repaired with 310 ps more setup uncertainty
     - 16, 5 after repair
     - 120.7 ps
     - 437,008 um

No gcell edge was short of tracks in any run, and detailed routing ended
with no violation each time. At the lower density the register file's banks
spread into the outer channels and the flip pipeline into the middle
channel, which halved the horizontal overflow in the band's centre. The
shorter band stretched the reverse rotation's high levels across its width,
and L3 fell 220 ps behind L1. The flow alone now asks for 340 ps of slack at
L3, which brought the spread within the 150 ps limit. The M8 straps stand at
16 um, eight pairs with three over the band, because the same current flows
in a fifth less free area.

.. figure:: images/ldpc_dec_compact_layout.png

   Routed layout of the derivative (run flow-34, rebuilt in flow-35,
   194.9 x 130.7 um), drawn as the full outline's picture is.


Full outline and derivative
===========================

.. list-table::
   :header-rows: 1
   :widths: 36 32 32

   * - Figure
     - Full outline (release 1.3)
     - Derivative
   * - die
     - 194.886 x 152.28 um, 29,677 um\ :sup:`2`
     - 194.886 x 130.68 um, 25,468 um\ :sup:`2`
   * - core; starting utilization; placed
     - 192.73 x 148.23 um; 51.8%; 55.7%
     - 192.73 x 127.98 um; 60.0%; 64.5%
   * - global route usage; edges into the reserve; tightest area
     - 20.6%; 6; 103% at (106.0, 57.0) um
     - 27.3%; 16, 5 after repair; 99% at (42.2, 53.6) um
   * - routed wire
     - 400,261 um
     - 437,008 um
   * - setup slack, SS, func / shift, 1.0 GHz
     - +249.0 / +661.5 ps
     - +98.4 / +645.3 ps
   * - worst setup path
     - ``sts_ready`` to ``u_stream.streamer_idle``
     - ``m_axis_tready`` to ``u_stream.read_addr[7]``
   * - hold slack, FF; worst path
     - +12.1 ps; ``apb_pwdata[12]`` to ``u_apb.req_wdata[12]``
     - +10.3 ps; ``s_axis_tdata[73]`` to ``u_loader.capture_data[73]``
   * - loop stages L1 / L2 / L3 / L4, slack at 1.0 GHz; spread
     - +502.0 / +393.0 / +395.2 / +445.8 ps; 109.0 ps
     - +479.0 / +358.3 / +430.2 / +398.1 ps; 120.7 ps
   * - cell area, spares included; placed cells
     - 8,072.8 um\ :sup:`2`; 47,142
     - 8,096.8 um\ :sup:`2`; 47,484
   * - register copies
     - 1,030
     - 1,030
   * - hold buffers: scan inputs across leaves, data inputs across leaves,
       through and inside logic, ports
     - 721: 210 (and 7 within a leaf), 162, 17 and 5, 320
     - 771: 226, 270, 22 and 22, 231
   * - SLVT share of cells
     - 4.85%
     - 0.77%
   * - ``clk`` mean insertion and skew at SS
     - 240.1 ps, 26.0 ps
     - 243.4 ps, 25.6 ps
   * - SRAM clocks ahead of the flip-flops, SS / FF
     - 118.9 to 123.8 ps / 74.1 to 78.8 ps
     - 123.2 to 127.1 ps / 77.2 to 81.1 ps
   * - IR drop VDD / VSS (estimate)
     - 0.51% / 0.61%
     - 0.54% / 0.58%
   * - DRC markers judged; in stock rules
     - 0; 53,666
     - 0; 48,685
   * - spare groups, cells
     - 46, 966
     - 45, 945

The derivative closes at its own 1.0 GHz, not at the full outline's 800 ps,
so repair left more of its paths at the flow's 30 ps margin there, and fewer
cells went to SLVT. Its worst setup path is a port path. More of its hold
buffers sit on data inputs across clock leaves, and fewer at the ports,
whose wires are shorter.

.. list-table:: Power by group, 1.0 GHz (mW, TT, estimates)
   :header-rows: 1
   :widths: 40 20 20 20

   * - Group
     - Full outline
     - Derivative
     - Difference
   * - SRAM macros, Liberty
     - 11.92
     - 11.94
     - +0.02
   * - SRAM allowance of the limits
     - 19.50
     - 19.50
     - 0
   * - Clock buffers
     - 6.63
     - 6.72
     - +0.09
   * - Clock gates
     - 0.85
     - 0.86
     - +0.01
   * - Registers
     - 11.85
     - 12.01
     - +0.16
   * - Other logic
     - 4.70
     - 4.79
     - +0.09
   * - Leakage
     - 0.86
     - 0.85
     - -0.01
   * - Workload total (limit 58.5)
     - 56.30
     - 56.67
     - +0.37
   * - Idle, ``scripts/power_idle.sh`` (limit 25)
     - 23.03
     - 22.91
     - -0.12

The derivative's 9% more wire costs 0.37 mW on the workload, in the
registers, the clock buffers and the logic that drive it.


Sign-off
========

The derivative has its own configuration, ``signoff/ldpc_dec_compact.toml``,
with its locked limits (the full outline's 1.0 GHz targets, die at most
25,800 um\ :sup:`2`, power at most 58.5 mW, cell area at most
8,180 um\ :sup:`2`, at most 1,040 cycles a codeword). ``make signoff`` builds
both layouts from the one netlist, the full outline on eight threads and the
derivative on seven, and signs off all three configurations with every
project check on both layouts. A project check compares the derivative's LEF
abstract with release 1.3's pin by pin (``scripts/compare_pins.py``, seen to
fail on a moved south pin and on a north pin on another layer), and the pin
order files are equal byte for byte.

The rtl check of every configuration lists ``u_stream.entry_head`` alone
under ``[[retimed]]``. Synthesis keeps the register, the layout copies it
for its fanout, and its next state reads its own copies, which the check
does not pair (run flow-34 gives the runs that found this).


Rebuilding
==========

Release 1.4 is commit e3787c1. There ``make signoff SIGNOFF_FLAGS=--release``
rebuilds both layouts from an empty build folder and signs them off (run
flow-35). The views are in
``views/`` for the full outline and ``views/compact/`` for the derivative.
