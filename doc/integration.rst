=================
Integration notes
=================

The controller's top level places ``ldpc_dec`` four times as a hardened
macro. The four instances are shared by the sixteen flash channels, and the
controller's channel data path routes each read to a free instance and pairs
its records with the frames it sent, which leave each instance in frame
order. Every instance has its own APB window of 4 KB and its own
parity-check table, which must be loaded into each instance after power-up.

The block's ports, registers and reset behaviour are given in the ldpc_dec
interface specification.


Release 1.3
===========

Release 1.3 is a new layout with release 1.2's function, made to recover
power. The masks are new. For the top level it changes this:

.. list-table::
   :header-rows: 1
   :widths: 35 65

   * - Item
     - Change
   * - ports, function, registers
     - nothing. Every port transfers in the same cycles as in release 1.2,
       and every register keeps its address, fields and reset value.
   * - LEF abstract, pin order, outline
     - unchanged, equal byte for byte to release 1.2's, so the top level's
       floorplan and its pin routes stay as they are
   * - timing models
     - rebuilt from the new layout (see Timing and Figures)
   * - power
     - lower. On the workload 56.3 mW at 1.0 GHz and 70.3 mW at 1.25 GHz
       (61.5 and 76.7 mW in release 1.2), idle 23.0 and 28.7 mW (39.8 and
       49.6 mW), estimates at TT. Each of the four instances draws the idle
       figure whenever it has no codeword, so the controller's supply and
       its grid see less current, and the block's IR drop stays within its
       1%
   * - SRAM macros
     - each macro's clock passes a clock gate in its wrapper, open only in
       the cycles that read or write it, APB table accesses included. The
       gates are inside the block and have ``scan_en`` as their test enable.
       The macros are still clocked ahead of the flip-flops (see Figures).
   * - scan
     - 16 chains on ``clk`` of 732 or 733 flip-flops and one on ``apb_clk``
       of 89, so a pattern takes 734 shift cycles (744 in release 1.2). The
       scan table of ``make handoff`` gives each chain.

The top level sees no change at its ports. The table must be loaded again
after a scan test, as in release 1.2 (see Table load and Scan): the chains
open every macro's clock gate while they shift, and the macros' enables come
from shifting flip-flops.


Compact derivative
==================

``ldpc_dec_compact`` is the same netlist in a shorter outline, beside the
full outline, which is unchanged. A top level can place either in each of its
four decoder sites. Since release 1.5 the derivative is one layout closed at
0.8 ns and signed off at both grades, like the full outline, and its views
name the cell ``ldpc_dec_compact``. For the top level it differs from the
full outline in this:

.. list-table::
   :header-rows: 1
   :widths: 35 65

   * - Item
     - Derivative
   * - ports, function, registers, scan chains
     - the same as the full outline's
   * - outline
     - die 194.886 x 130.68 um (25,468 um\ :sup:`2`, 14% less), core
       192.726 x 127.98 um from (1.08, 1.62) um. The south edge and the
       width are the full outline's, and the north edge is 21.6 um lower.
   * - south pins
     - the same names, order, x positions, layer (M5) and width as the full
       outline's, so the abutment with the channel data path is unchanged
   * - north pins
     - the same x positions and layer, on the derivative's north edge
       (y = 130.68 um)
   * - pin order file
     - equal byte for byte to the full outline's. It names no cell.
   * - supply pins
     - the same ten ``VDD`` and ten ``VSS`` M9 straps at the same x
       positions, from y = 1.611 to 129.609 um
   * - cell name
     - ``ldpc_dec_compact`` in the GDS top cell, the LEF macro and its
       FOREIGN statement, each corner's Liberty library
       (``ldpc_dec_compact_ss`` and so on) and cell, the netlist's module,
       the SPEF design and the constraints' title. The standard cells and the
       SRAM macros keep the kit's names, which both layouts share.
   * - views
     - ``views/compact/`` and ``build/handoff_compact``
   * - timing models
     - the derivative's own, serving both grades. The constraints are
       written for each grade (``ldpc_dec_compact_MODE_CORNER.sdc`` at
       1.0 GHz, ``ldpc_dec_compact_1g25_MODE_CORNER.sdc`` at 1.25 GHz).

A top level that holds both layouts reads both libraries and both abstracts
side by side and binds each site's instance by its cell name. The two cells
have the same pins in the same order, so an instance bound to the wrong name
would still connect. The cell name is the only thing that tells them apart.

The macros stand 21.6 um lower in the derivative, and its own M8 straps are
at a 16 um pitch. Neither is visible in the abstract beyond the
obstructions. The derivative feeds its macros' clocks from a chain of buffers
at the ``clk`` port, inside the block. The figures come from run flow-56,
reproduced by the release run flow-59:

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - 1.0 GHz
     - 1.25 GHz
   * - setup slack, SS, func / shift
     - +255.8 / +606.3 ps
     - +55.8 / +406.3 ps
   * - hold slack, FF
     - +9.9 ps
     - +9.9 ps
   * - power on the workload / idle (estimates)
     - 57.17 / 23.05 mW
     - 71.36 / 28.71 mW
   * - IR drop on the worst rail, fed at the M9 pins (estimate)
     - 0.58%
     - 0.72%
   * - SRAM macros' clock ahead of the flip-flops' mean arrival
     - 106.3 to 125.0 ps at SS, 67.6 to 76.8 ps at FF
     - the same
   * - scan shift cycles a pattern
     - 736, as on the full outline
     - the same

.. list-table:: Clock insertion of ``clk``, mean over the registers (project's clock report, run flow-56)
   :header-rows: 1
   :widths: 40 30 30

   * - Corner
     - Full outline
     - Derivative
   * - SS, mean and skew
     - 244.7 ps, 24.0 ps
     - 236.2 ps, 24.6 ps
   * - FF, mean and skew
     - 143.6 ps, 17.4 ps
     - 139.1 ps, 18.1 ps

The two layouts' insertion delays differ by 8.5 ps at SS and 4.5 ps at FF,
which a top level that holds both must allow for when it balances its clock
to their ``clk`` pins.


Parity derivative
=================

``ldpc_dec_parity`` is the decoder with every buffer held in the PDK's 34-bit
macros and even parity on every 16-bit lane of every word. It has the full
outline's die, core, rows, pins and pin order, so it drops into the site that
the controller's top level reserves for ``ldpc_dec``. Its views name the cell
``ldpc_dec_parity`` and stand in ``views/parity/``. It is one layout closed at
0.8 ns and signed off at both grades. For the top level it differs from the
full outline in this:

.. list-table::
   :header-rows: 1
   :widths: 35 65

   * - Item
     - Parity derivative
   * - ports, port budgets, scan ports
     - the same as the full outline's. No port is added.
   * - outline, pins, pin order file
     - the full outline's. ``scripts/compare_pins.py`` passes on the LEF
       abstract, and the pin order file is equal byte for byte.
   * - status record
     - bit 13 is the buffer-error bit, reserved (0) in ``ldpc_dec``
   * - registers
     - ERR_STATUS (0x100), ERR_COUNT (0x104) and ERR_INJECT (0x108), which
       end with PSLVERR in ``ldpc_dec``
   * - memories
     - 22 ``fakeram7_256x34`` macros in place of the six macros
   * - cell name
     - ``ldpc_dec_parity`` in the GDS top cell, the LEF macro, each corner's
       Liberty library and cell, the netlist's module, the SPEF design and
       the constraints' title
   * - timing models
     - the derivative's own, serving both grades

With no buffer error every record and register reads as in ``ldpc_dec``, so
firmware written for ``ldpc_dec`` runs unchanged on it.

Firmware
--------

A record with bit 13 set belongs to a codeword whose data must not be
trusted, whatever its other fields say. The firmware reads the page again
from flash and decodes it again, as for an uncorrectable codeword, and reads
ERR_STATUS to learn which memory failed:

.. list-table::
   :header-rows: 1
   :widths: 25 75

   * - ERR_STATUS memory
     - Action
   * - 0 to 4 (page, flag and output buffers)
     - clear ERR_STATUS (write 1 to bit 0) and retry the read. A word with
       bad parity is rewritten by the next codeword that uses it.
   * - 5 (table)
     - disable the block, wait until it is idle, write the whole table again,
       clear ERR_STATUS and enable the block. Every decode uses the
       corrupted circulant until its word is rewritten.

ERR_COUNT counts every error found and saturates at 65,535, so the firmware
can read it as a health figure of the instance and clear it by writing it.
ERR_INJECT serves a self-test: a write chooses a memory and lane, the next
write to that memory stores the lane's parity inverted, and the next checked
read of the word reports it. A self-test of the table needs a table write and
then a decode or an APB read of that word, after which the table word must be
written again. A core reset clears the three registers and cancels a pending
injection; an APB reset alone leaves them.

Figures
-------

The figures come from run flow-56, the layout of the hand-off
views. Power and drop are estimates on the typical SRAM views. The 22 macros
draw about 42 mW of clock and pin power on the workload at 1.0 GHz against 12
mW for the full outline's six, so the derivative's total power and rail
current are well above ``ldpc_dec``'s, and the top level's grid must be sized
for it.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - 1.0 GHz
     - 1.25 GHz
   * - setup slack, SS, func
     - +253.7 ps
     - +53.7 ps
   * - hold slack, FF
     - +6.9 ps
     - +6.9 ps
   * - logic power on the workload / idle (estimates)
     - 24.78 / 2.90 mW
     - 30.94 / 3.60 mW
   * - IR drop on the worst rail, fed at the M9 pins (estimate)
     - 0.77%
     - 0.96%
   * - SRAM macros' clock ahead of the flip-flops at FF
     - 67.5 to 80.5 ps
     - the same

.. list-table:: Clock insertion of ``clk``, mean over the registers (project's clock report, run flow-56)
   :header-rows: 1
   :widths: 40 30 30

   * - Corner
     - Full outline
     - Parity derivative
   * - SS, mean and skew
     - 244.7 ps, 24.0 ps
     - 257.2 ps, 33.3 ps
   * - FF, mean and skew
     - 143.6 ps, 17.4 ps
     - 150.3 ps, 19.5 ps

The derivative's insertion is 12.5 ps longer at SS and 6.7 ps at FF than the
full outline's, which a top level that places it in ``ldpc_dec``'s site must
allow for when it balances its clock to the ``clk`` pin. The port budgets
count from the registers' mean arrival, so they keep their time.


Speed grades
============

One layout serves two speed grades. At 1.0 GHz the block meets the
specification's targets, and at 1.25 GHz those of the 1.25 GHz grade, with
``clk`` at 0.8 ns. Both are signed off on the same routed database, each
with its own sign-off configuration. The outline, pins, macros, port budgets
in ns, loads, uncertainty, corners and scan clocks are the same at both, so a
top level may run an instance at either clock. The grades differ in the
period, in the bounds that count in core periods (the APB crossings' and the
reset ports' wire bounds, a core period, and the functional scan budgets, a
quarter of it) and in power.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Item
     - 1.0 GHz
     - 1.25 GHz
   * - plain constraints
     - ``ldpc_dec_MODE_CORNER.sdc``
     - ``ldpc_dec_1g25_MODE_CORNER.sdc``
   * - setup slack, SS, func (run flow-56)
     - +254.7 ps
     - +54.7 ps
   * - hold slack, FF
     - +12.0 ps
     - +12.0 ps
   * - workload power, TT (estimate)
     - 56.3 mW
     - 70.3 mW
   * - idle power, TT (estimate)
     - 23.1 mW
     - 28.8 mW
   * - mean supply current a rail at 0.7 V (estimate)
     - about 80 mA
     - about 100 mA
   * - block's drop on the worst rail, fed at its M9 pins (estimate)
     - 0.61%
     - 0.76%

The timing models serve both grades, since their arcs do not depend on the
period.


Views
=====

``make handoff`` writes every view from the routed database that sign-off
passed, into ``build/handoff``. The abstract, the three timing models and
the pin order of each release are also committed in ``views/``, and every
whole sign-off run checks that they equal the views that ``make handoff``
built. The kit's SRAM macros have an abstract but no layout, so their cells
in the GDS are empty.

.. list-table::
   :header-rows: 1
   :widths: 32 68

   * - File
     - Contents
   * - ``ldpc_dec.gds``
     - layout merged with the standard cells, the six SRAM macros as empty
       cells of their names
   * - ``ldpc_dec.lef``
     - abstract: outline, signal pins, obstructions on M1 to M8 and the
       implant layers, and the M9 supply straps as the pins ``VDD`` and
       ``VSS``
   * - ``ldpc_dec_ss.lib``, ``_tt.lib``, ``_ff.lib``
     - timing models at SS 0.63 V 100 C, TT 0.70 V 25 C and FF 0.77 V 0 C
   * - ``ldpc_dec.v``
     - routed netlist, scan chains stitched
   * - ``ldpc_dec.spef``
     - parasitics of the routed block
   * - ``ldpc_dec_func_ss.sdc`` and the other eleven
     - plain constraints for each grade (``ldpc_dec_`` at 1.0 GHz,
       ``ldpc_dec_1g25_`` at 1.25 GHz), mode (func, shift) and corner
   * - ``ldpc_dec_pins.csv``
     - pin order: name, edge, layer and position from the edge's west end
   * - ``ldpc_dec_scan.csv``
     - scan chains: ports, clock, length and inversion

``make handoff LAYOUT=compact`` writes the derivative's views into
``build/handoff_compact`` under the name ``ldpc_dec_compact``, which stands
in place of ``ldpc_dec`` in every file name above (``ldpc_dec_compact.gds``,
``ldpc_dec_compact_func_ss.sdc``, ``ldpc_dec_compact_1g25_func_ss.sdc`` and
so on). It is also the GDS top cell, the LEF macro, the Liberty cell, the
netlist's module and the SPEF design. The derivative's routed database,
DEF and GDS in ``build/compact/results`` keep the name ``ldpc_dec``.

The layout flow extracts a single RC corner with the platform's rules, so
the one SPEF serves the SS, TT and FF corners alike. Sign-off extracts its
own parasitics with the kit's via resistances, so port slacks on this SPEF
can differ from sign-off's by a few ps.


Timing
======

The block can be timed through its Liberty models or through its netlist
with the SPEF. Either is read with the plain constraints of the same mode
and corner, which hold only SDC commands with numbers and need none of the
project's tools.

The block's own constraints place each port budget against the mean clock
arrival at its registers. The plain constraints give the same budgets from
the ideal clock edge at the block's clock pins, so they carry the block's
clock insertion at their corner. Read on the netlist with the SPEF, every
port keeps exactly the slack that the block's own constraints give. The
models' arcs count from the block's clock pins and hold the same insertion.

.. list-table:: Mean clock arrival at the registers (ps), run flow-56
   :header-rows: 1
   :widths: 40 30 30

   * - Clock
     - SS
     - FF
   * - ``clk``
     - 245
     - 144
   * - ``apb_clk``
     - 80
     - 46

The arrivals are taken midway between the early and late edges, and TT lies
between SS and FF.

The models are written one corner to a session, from the functional
constraints without their driving cells. Each holds setup and hold arcs for
every input and clock-to-output arcs for every output, against ``clk`` or
``apb_clk`` as the interface specification gives. ``scan_en``, which the
functional mode holds at 0, and ``apb_paddr[1:0]``, which are unread, have
no arcs. The resets have setup arcs only. Every output arc has a late group
and an early group, the early one marked by an ``sdf_cond``.

The setup and hold arcs already hold the block's 5% OCV. The
clock-to-output arcs do not, so the top must derate them as its own cells,
which the plain constraints do with ``set_timing_derate``. With the netlist
and SPEF the top must also derate the SRAM macros by 10% either way
(``set_timing_derate -cell_delay`` on the lib cells ``fakeram_256x128`` and
``fakeram_256x64``), since the plain constraints name nothing inside the
block.

In run flow-56 the models gave port slacks within 6.4 ps (SS), 6.4 ps (TT)
and 5.4 ps (FF) of the netlist, at both grades, the largest on the setup of
``s_axis_tdata[76]``, which the models read pessimistic. The narrowest
functional hold at the ports is on ``apb_paddr[3]`` at FF (+12.1 ps on the
netlist), and hold at the ports is best judged on the netlist with SPEF. The wire bound of one core period on
``rst_n`` and ``apb_rst_n`` reads looser in the models than on the netlist. ``make handoff`` holds every port of each
build to the block's own constraints, on the netlist within 0.01 ps and on
the functional models within 12 ps, the resets and unread inputs aside.

The port arcs pass through no SRAM macro. The macros' Liberty views have a
typical corner only, so the internal timing of the macro paths, the power
and the IR drop below are estimates.

Boundary budgets
----------------

The block is closed against the external delays below at both grades, at SS with 5% OCV
and for hold also at FF, with 30 ps of setup and 8 ps of hold uncertainty.
The top level must deliver its side within them, including its own clock
skew to the block's clock pins.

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
   * - ``scan_in``, ``scan_out``, ``scan_en``, func
     - a quarter of the chain's clock period
     - 5 fF
   * - all ports, scan shift
     - 2.5 ns
     - 5 fF

``rst_n`` and ``apb_rst_n`` reach only their synchronizers, and the wire
from each port is bounded to one core period (1 ns, or 0.8 ns at
1.25 GHz). Inputs are assumed to be driven by
BUFx4_ASAP7_75t_R. Every output comes from a flip-flop, so no path crosses
the block combinationally.


Pins
====

Every signal pin is an M5 pin of 0.024 x 0.084 um on the die edge. The
stream and status pins are on the south edge in the order of the abutting
channel data path's interface, at a pitch of 0.576 um. From west to east:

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
openings of the macro row, never over a macro. No pin is on the east or west
edge. The pin order file lists the south pins in the order above and then
the north pins from west to east, each with its position, and
``make handoff`` checks that the south edge keeps the interface's order.

The block routes signals on M1 to M7 only. M8 carries the block's
horizontal supply straps and is obstructed. M9 holds only the supply pins
and is not obstructed.


Power
=====

The supply pins ``VDD`` and ``VSS`` are the block's vertical M9 straps. The
top's M9 straps continue them across the block and must land on them.

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Item
     - Value
   * - straps
     - 10 for each net, 1.6 um wide, 20 um pitch for each net
   * - ``VSS`` straps, west edges
     - x = 2.68 + 20 k um, k = 0 to 9
   * - ``VDD`` straps, west edges
     - x = 5.28 + 20 k um, k = 0 to 9
   * - extent
     - y = 2.961 to 151.209 um
   * - die
     - 194.886 x 152.28 um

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

Fed at its M9 pins, the block dropped 0.52% on ``VDD`` and 0.61% on ``VSS``
at 1.0 GHz and 0.65% and 0.76% at 1.25 GHz in the release run flow-59, within its 1% at
both grades, so the controller's grid keeps its 2% at the grade's current of
about 100 mA a rail. The figures are estimates, with 3.5 mW assumed for each
fakeram_256x128 and 2 mW for the fakeram_256x64 at 1.0 GHz, and 4.4 and
2.5 mW at 1.25 GHz.


Clocks and resets
=================

.. list-table::
   :header-rows: 1
   :widths: 20 40 40

   * - Port
     - Functional
     - Scan shift
   * - ``clk``
     - 1.0 GHz, or 1.25 GHz in the 1.25 GHz grade
     - 100 MHz
   * - ``apb_clk``
     - 200 MHz, asynchronous to ``clk``
     - 100 MHz, asynchronous to ``clk``

Every reset in the block is synchronous behind a two-flop synchronizer, so
both clocks must run while either reset is asserted. The sequence after
power-up is:

#. Start ``clk`` and ``apb_clk`` with ``rst_n`` and ``apb_rst_n`` asserted,
   and hold the APB host in reset with ``apb_rst_n``, ``apb_psel`` low.
#. Hold ``rst_n`` low for at least three ``apb_clk`` periods (15 ns) and
   ``apb_rst_n`` for at least two (10 ns), then release both.
#. The core leaves reset at the third or fourth ``clk`` edge. The APB side
   issues no request for four ``apb_clk`` cycles after ``apb_rst_n`` rises,
   so a read started at once takes at least eight wait states.
#. Load the table, set the registers and write CTRL.enable = 1, as given
   below. ``s_axis_tready`` stays low until then.

After a core reset the channel data path must restart at a frame boundary,
and software must write CTRL.enable again. The table survives a core reset
but neither a power cycle nor a scan test.


Table load
==========

After power-up and after a scan test the table is undefined, and each
instance's 256 column words must be written before CTRL.enable is set. The table can be written only
while CTRL.enable is 0 and STATUS.idle is 1, which holds after reset. For
each column c, software writes the low half to TABLE_LO(c) at 0x800 + 8c
and then the high half to TABLE_HI(c) at 0x804 + 8c, which stores the whole
word. TABLE_HI stores its data with that of the last TABLE_LO write since
the core reset, so the low half is written first for every column. Reads
return each word as written.

To change the table in operation:

#. Write CTRL.enable = 0. The loader stops at the next frame boundary.
#. Keep ``m_axis_tready`` and ``sts_ready`` serving the instance, and poll
   STATUS.idle until it reads 1, after the last record has been accepted.
#. Rewrite the columns, TABLE_LO then TABLE_HI for each.
#. Write CTRL.enable = 1.

A table access while enabled or busy ends with PSLVERR and has no effect. A
table write cut by a core reset leaves its column with either word, so the
column is rewritten after the error. ITER, WEIGHT, THRESH0 and THRESH1 can
be written at any time, but a change spread over several of them is seen
whole only by codewords started after its last write.


Scan
====

The block has 17 scan chains: 16 on ``clk`` at ``scan_in[15:0]`` and
``scan_out[15:0]``, and one on ``apb_clk`` at ``scan_in[16]`` and
``scan_out[16]``. ``scan_en`` is held at 0 in functional operation. At 1 it
selects every flip-flop's scan input and opens every clock gate, since the
ICG cells take ``scan_en`` as their test enable. Both clocks shift at
100 MHz.

The SRAM macros are clocked through such gates too, so they are clocked
while the chains shift, and their enables and write enables come from
flip-flops that are shifting. Every macro can therefore be written during a
scan test, and the table must be loaded again before the block decodes (see
Table load). The other macros are rewritten by the frames that follow.

The scan table of ``make handoff`` gives each chain's length, its clock and
whether it inverts. The scan flip-flops have only an inverting output, so a
chain inverts where the count of flip-flops and inverters on it is odd. A
load or unload takes as many shift cycles as the longest chain.


Figures
=======

The figures below come from run flow-56, reproduced by the release run flow-59, the
idle power from ``scripts/power_idle.sh`` in ``make signoff`` on the same
layout. Power is taken at TT with the activity of the routed netlist, on
the testbench's sustained workload and on its idle run (enabled, no frame).

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - 1.0 GHz
     - 1.25 GHz
   * - die
     - 194.886 x 152.28 um, 29,677 um\ :sup:`2`
     - the same
   * - core
     - 192.73 x 148.23 um
     - the same
   * - placed cells, cell area
     - 47,206, 8,076 um\ :sup:`2`, with 966 spare and tie cells
     - the same
   * - SRAM macros
     - 6, 7,725 um\ :sup:`2`
     - the same
   * - clock gates
     - 452 on flip-flops, with 98.1% of the flip-flops behind them, and
       one on each SRAM macro
     - the same
   * - SRAM macros' clock at SS
     - 108.2 to 125.3 ps ahead of the flip-flops' mean arrival, through
       their gates
     - the same
   * - power on the workload (estimate)
     - 56.3 mW, of which 32.3 mW in the SRAM macros (19.5 mW of it the
       fixed allowance) and 7.5 mW in the clock network
     - 70.3 mW, of which 40.3 mW in the SRAM macros (24.5 mW of it the
       allowance) and 9.4 mW in the clock network
   * - power while idle (estimate)
     - 23.1 mW, of which 20.3 mW in the SRAM macros, their allowance and
       leakage
     - 28.8 mW, of which 25.3 mW in the SRAM macros
   * - leakage at TT (estimate)
     - 0.86 mW
     - 0.86 mW
   * - setup slack, SS, func
     - +254.7 ps
     - +54.7 ps
   * - hold slack, FF
     - +12.0 ps
     - +12.0 ps
   * - scan shift cycles a pattern
     - 736 (longest chain 735 flip-flops)
     - the same
