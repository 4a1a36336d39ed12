flow-08: clock tree at both corners with the SRAMs clocked early
===================================================================

The flow now loads the slow and the fast corner in every stage (the SRAM views, which are typical
only, in both), estimates clock wires with M5's values and builds the tree of BUFx12f cells with a
bound of 30 ps on skew. Timing repair after the tree runs in its own hook
(``flow/cts_repair.tcl``), which reads the constraints again once the tree exists, so that the
port budgets count from the mean clock arrival.

The tree builder would have given the six macros a tree of their own. Their clock pins are taken
off ``clk`` before the build (``flow/sram_clock_detach.tcl``) and each is fed afterwards through a
BUFx4f beside its pin from the free branch that lands nearest 110 ps ahead of the registers at SS.
The first choice, by estimate, fell short because the wire to the buffer costs more than the
0.3 ps/um allowed for it::

   sram clocks: u_page0.u_macro/clk at 194.3 ps slow, 122.1 ps fast, 34.2 ps ahead of the registers at slow
   sram clocks: u_table.u_macro/clk at 170.5 ps slow, 102.6 ps fast, 58.0 ps ahead of the registers at slow

The hook now moves each feed by the error that the timer reads, and after one round all six hang
on the tree's first level (``clknet_0_clk``).

===================================== ================= =================
figure (``make report-cts``)          first tap         after the round
===================================== ================= =================
SRAM clock ahead at SS                34 to 59 ps       134 to 140 ps
SRAM clock ahead at FF                not measured      85 to 91 ps
worst hold at a macro input, FF       not measured      +64.5 ps
worst setup at a macro input, SS      not measured      +108.9 ps
hold buffers on macro inputs          not measured      0
register insertion at SS              233 to 241 ps     238.6 to 249.3 ps
register insertion at FF              not measured      139.9 to 153.3 ps
===================================== ================= =================

The offset is larger than the 100 ps aimed at for SS because the first level is the nearest tap
that reaches the macros in time, and the repair that follows the tap moves the registers about
20 ps later. The setup into the macros still has 109 ps in hand at the table's address, whose
logic, not the clock, sets that figure. The 3,089 hold buffers that the repair inserts end on scan
inputs (2,818), data inputs (176) and gate inputs (7), none on a macro.

Gated and free branches are balanced: the 11,956 registers of ``clk``, 4,096 of them behind the
register file's 32 clock gates, arrive within 10.7 ps of each other at SS and 13.4 ps at FF.
``apb_clk`` spreads by 1 ps.
