include $(dir $(lastword $(MAKEFILE_LIST)))config.mk

# clock
# The parity derivative closes at the 1.25 GHz grade's period, and both grades' sign-off
# configurations judge the one layout.
export CORE_PERIOD_PS = 800

# macros
# Every buffer is held in 34-bit macros, four to a 128-bit memory and two to the table.
export ADDITIONAL_LEFS = $(PLATFORM_DIR)/lef/fakeram7_256x34.lef
export ADDITIONAL_LIBS = $(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_INVBUF_RVT_SS_nldm_220122.lib.gz \
                         $(PLATFORM_DIR)/lib/NLDM/fakeram7_256x34.lib
MACRO_LIBS = $(PLATFORM_DIR)/lib/NLDM/fakeram7_256x34.lib

# floorplan
# The die, core, rows and pins are those of the full outline. The 22 macros and the parity logic
# raise the starting utilization from the full outline's 51.8% to 55.2%.
export START_UTILIZATION = 55
export FOOTPRINT_TCL = $(FLOW_SCRIPTS)/parity_pins.tcl
export MACRO_PLACEMENT_TCL = $(FLOW_SCRIPTS)/parity_macros.tcl
export MACRO_ORDER = u_page0 u_page1 u_flag0 u_flag1 u_outbuf u_table
export MACRO_EDGE_OPENING = 4.0
export MACRO_PIN_OPENING = 7.0

# power grid
# The 22 macros draw 42 mW of Liberty power on the workload at 1.0 GHz besides the limits' 22 mW,
# against 12 mW for the full outline's six, and with the full outline's grid the worst rail
# dropped 1.20% at 1.25 GHz (run flow-49). The M7 pairs stand at half the full outline's pitch and
# the M8 pairs, which carry only power, at a third: on the same layout the drop fell to 0.93%, and
# on the layout built with them to 0.85% (runs flow-50 and flow-51). M5 straps at 1.8 um did more
# (0.75%), but the tree builder then took 1,076 buffers for 893 and clocked the registers 50 ps
# later, with 857 hold buffers (run flow-50).
export PDN_M7_PITCH = 5.4
export PDN_M8_PITCH = 6.7

# placement
# each memory's gate and its macros' clock buffers beside the macro block, then the shared hooks
export PRE_GLOBAL_PLACE_TCL = $(FLOW_SCRIPTS)/parity_gates.tcl

# clock tree
# The memory gates are taken off the tree and fed from the compact derivative's ladder at the clk
# port, placed at the macro blocks' tier boundary and aimed 115 ps ahead of the registers at SS, and
# the register tree stands behind a chain of buffers at the port.
export PRE_CTS_TCL = $(FLOW_SCRIPTS)/parity_clock_detach.tcl
export POST_CTS_TCL = $(FLOW_SCRIPTS)/parity_cts.tcl
export SRAM_CLOCK_OFFSET = 115
export SRAM_CLOCK_STOP = 56
# With the written bits off the core reset the registers' tree came later again, and one root
# buffer left 8,604 um2 of cells and 753 hold buffers with the macros 76.2 ps or more ahead at FF,
# against 8,587 um2, 662 and 71.6 ps without it (run flow-53).
export PARITY_ROOT_DELAY = 0

# ECO
# The ECO stage's hold on extracted wires came within 0.3 ps of sign-off's (run flow-47: 12.0
# against 11.7 ps), so it repairs hold to 5 ps, which still leaves sign-off a margin and pads fewer
# paths that the tree's repair left between 5 and 10 ps.
export ECO_HOLD_MARGIN = 5
