=================
Integration notes
=================

The controller's top level places ``ldpc_dec`` four times as a hardened
macro. The four instances are shared by the sixteen flash channels, and the
controller's channel data path routes each read to a free instance and pairs
its records with the frames it sent, which leave each instance in frame
order. Every instance has its own APB window of 4 KB and its own
parity-check table, which must be loaded into each instance after power-up.
The table survives a core reset but not a power cycle.

The block's ports, registers and reset behaviour are given in the ldpc_dec
interface specification.


Pins
====

The stream and status pins are on the south edge in the order of the
abutting channel data path's interface. From west to east:

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - Positions
     - Pins
   * - 1 to 3
     - ``s_axis_tvalid``, ``s_axis_tlast``, ``s_axis_tready``
   * - 4 to 131
     - ``s_axis_tdata[0]`` to ``s_axis_tdata[127]``
   * - 132 to 134
     - ``m_axis_tvalid``, ``m_axis_tlast``, ``m_axis_tready``
   * - 135 to 262
     - ``m_axis_tdata[0]`` to ``m_axis_tdata[127]``
   * - 263 to 264
     - ``sts_valid``, ``sts_ready``
   * - 265 to 328
     - ``sts_data[0]`` to ``sts_data[63]``

The north edge holds ``clk``, ``rst_n``, ``apb_clk``, ``apb_rst_n``, the APB
ports, ``scan_en``, ``scan_in[16:0]`` and ``scan_out[16:0]``. They sit in the
openings of the macro row, in the channels between the macros of a pair and
the margins at the row's ends, never over a macro. No pin is on the east or
west edge.

Signal pins are on M4 to M7 and the block routes signals on M1 to M7 only.
M8 and M9 carry power. The supply pins ``VDD`` and ``VSS`` are the block's
vertical M9 straps, which the top's grid must strap over.


Power and IR drop
=================

The specification's limit is 3% static IR drop per rail, measured at the
cells and counting both grids. It is split as follows.

.. list-table::
   :header-rows: 1
   :widths: 50 50

   * - Part
     - Share per rail
   * - block grid, M9 pins to cell rails
     - at most 1%
   * - controller grid, supply to the block's M9 pins
     - at most 2%
   * - total
     - at most 3%

The block's figure is checked with the block fed at its M9 pins, with
3.5 mW assumed for each fakeram_256x128 and 2 mW for the fakeram_256x64.


Clocks and resets
=================

.. list-table::
   :header-rows: 1
   :widths: 20 40 40

   * - Port
     - Functional
     - Scan shift
   * - ``clk``
     - 1.0 GHz
     - 100 MHz
   * - ``apb_clk``
     - 200 MHz, asynchronous to ``clk``
     - 100 MHz

Every reset in the block is synchronous behind a two-flop synchronizer, so
both clocks must run while either reset is asserted. ``rst_n`` must be held
low for at least three ``apb_clk`` periods (15 ns) and ``apb_rst_n`` for at
least two (10 ns). The APB host must be reset with ``apb_rst_n``. After a
core reset the channel data path must restart at a frame boundary, and
software must write CTRL.enable before the block accepts a frame.

``scan_en`` is held at 0 in functional operation. The 17 scan chains are 16
on ``clk`` and one on ``apb_clk``, at ``scan_in[16]`` and ``scan_out[16]``.


Timing at the boundary
======================

The block is closed against the external delays below, at SS, 0.63 V,
100 C with 5% OCV, and for hold also at FF, 0.77 V, 0 C. The top level must
deliver its side within them, including its own clock skew to the block's
clock pin.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Ports
     - External delay
     - Load
   * - ``s_axis_*``
     - 400 ps
     - 5 fF
   * - ``m_axis_*``
     - 450 ps
     - 5 fF
   * - ``sts_*``
     - 500 ps
     - 10 fF
   * - ``apb_p*``
     - 2.5 ns
     - 5 fF
   * - all ports, scan shift
     - 2.5 ns
     - 5 fF

Inputs are assumed to be driven by BUFx4_ASAP7_75t_R. Every output comes from
a flip-flop, so no path crosses the block combinationally. The block is one hardened level, and the
top times it through its Liberty models or its netlist with SPEF.


Hand-off views
==============

``make handoff`` builds the views from the routed database into
``build/handoff``. The flow owner runs it, and the views are not committed.

.. list-table::
   :header-rows: 1
   :widths: 25 75

   * - View
     - Contents
   * - GDS
     - merged layout of the block with the macros
   * - LEF
     - abstract with outline, pins, M1 to M7 obstructions and M9 supply pins
   * - Liberty
     - one timing model per corner, SS 0.63 V 100 C and FF 0.77 V 0 C
   * - netlist
     - Verilog netlist after routing, with scan stitched
   * - SPEF
     - extracted parasitics of the routed block
   * - SDC
     - the block's constraints for each mode, func and shift

The macros' Liberty views have a single typical corner, so timing figures and
models that rest on them are estimates.
