flow-00: first synthesis of the full design
===========================================

The first synthesis of the complete RTL (ae99671) mapped to LVT cells at the slow corner with every
register kept under its RTL name. Its estimate met the 1 ns clock with 5 ps to spare; by ideal
clocks and fan-out wires alone the worst path was -145.6 ps, from ``u_ctrl.rec_n01[0]`` into the
estimator's ``u_shift.multiplicand[3]``.

Cells by unit, from the count with each unit kept as a module (logic optimised across them):

=================== ============== ======== =============
unit                module         cells    area (um2)
=================== ============== ======== =============
u_synd              synd_regfile   15,005   2,264.2
u_flip              flip_pipe      13,287   1,932.3
u_ctrl              iter_ctrl       3,165     655.5
u_count             decode_counters 3,066     427.9
u_stream            out_streamer    2,100     320.1
u_shift             shift_est         728      96.8
u_apb               apb_if            444      72.6
u_cfg               cfg_regs          442      77.6
u_loader            page_loader       229      52.2
SRAM wrappers (6)   sram_*            203   7,580.2
synchronizers (3)   sync_2ff            9       1.9
top level           ldpc_dec        2,606     210.2
total                              41,354  13,704.0
=================== ============== ======== =============

A module's figure counts each module that it instantiates as one cell, and the total is that of the
flattened design, so the rows do not add up to it exactly. The 32 clock gates (ICG cells) stand in
``u_synd``. The SRAM wrappers' figure holds the six macros at their Liberty area and the few cells
that synthesis grouped with them. 10,129 of the cells are flip-flops.

The floorplan sized the core from this netlist: 6,874.7 um2 of standard cells once every flip-flop
is counted as its scan twin, plus 7,724.6 um2 of macros, at 52% and 1.3:1 gave a core of
190.94 x 146.88 um. The plan's estimate was about 187 x 144 um.
