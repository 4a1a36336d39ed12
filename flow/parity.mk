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
# raise the starting utilization from the full outline's 51.8% to about 54.5%.
export START_UTILIZATION = 55
export FOOTPRINT_TCL = $(FLOW_SCRIPTS)/parity_pins.tcl
export MACRO_PLACEMENT_TCL = $(FLOW_SCRIPTS)/parity_macros.tcl
export MACRO_ORDER = u_page0 u_page1 u_flag0 u_flag1 u_outbuf u_table
export MACRO_EDGE_OPENING = 4.0
export MACRO_PIN_OPENING = 7.0

# placement
# each memory's gate and its macros' clock buffers beside the macro block, then the shared hooks
export PRE_GLOBAL_PLACE_TCL = $(FLOW_SCRIPTS)/parity_gates.tcl

# clock tree
# The memory gates are taken off the tree and fed from the compact derivative's ladder at the clk
# port, placed at the macro blocks' tier boundary and aimed 115 ps ahead of the registers at SS.
export PRE_CTS_TCL = $(FLOW_SCRIPTS)/parity_clock_detach.tcl
export POST_CTS_TCL = $(FLOW_SCRIPTS)/parity_cts.tcl
export SRAM_CLOCK_OFFSET = 115
export SRAM_CLOCK_STOP = 56
export PARITY_ROOT_DELAY = 1

# ECO
# The ECO stage's hold on extracted wires came within 0.3 ps of sign-off's (run flow-47: 12.0
# against 11.7 ps), so it repairs hold to 5 ps, which still leaves sign-off a margin and pads fewer
# paths that the tree's repair left between 5 and 10 ps.
export ECO_HOLD_MARGIN = 5
