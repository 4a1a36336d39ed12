flow-15: delay cells on the SRAM clock feeds
============================================

The SRAM clock feeds all hung on the tree's first level, the only branch that reaches the macros
in time, which clocked them 131 to 135 ps ahead of the registers at SS on the routed design, a
third more than the 100 ps planned. The next level lands too late for the 60 ps needed at FF.

The tree hook now puts up to two BUFx2 delay cells in front of a feed buffer that still lands more
than 12 ps ahead of its aim, with the aim at 100 ps. At the tree the macros came out 96 to 102 ps
early at SS and 76 to 81 ps at FF; the repair that follows moves the registers about 15 ps later::

   sram clocks: u_page0.u_macro, 95.9 ps ahead of the registers at slow, 75.7 at fast
   sram clocks: u_table.u_macro, 96.1 ps ahead of the registers at slow, 75.7 at fast

``make signoff`` at 1ee8ea7 then passed every step in 17 min (SIGNOFF PASS, 29 checks, the
measurement checks and all simulations).

======================================= ================ ================
figure (routed, ``make checks``)         flow-14          flow-15
======================================= ================ ================
SRAM clock ahead at SS                  131 to 135 ps    112 to 116 ps
SRAM clock ahead at FF                  85 to 89 ps      75 to 80 ps
worst hold at a macro input, FF         +64.0 ps         +56.6 ps
worst setup at a macro input, SS        +190.4 ps        +223.4 ps
hold buffers on macro inputs            0                0
setup WNS func SS (sign-off)            +0.124 ns        +0.141 ns
hold WNS func FF (sign-off)             +0.0049 ns       +0.0034 ns
loop stage spread                       121.7 ps         113.3 ps
======================================= ================ ================

The worst setup path is now the status ready input into the streamer's status register
(``sts_ready`` to ``u_stream.sts_data[41]``), and the worst hold path a read stream input into the
loader (``s_axis_tdata[5]`` to ``u_loader.write_data[5]``, +3.4 ps at FF). The ECO stage read
+2.7 ps there on its own extraction and changed nothing, since it repairs misses only.
