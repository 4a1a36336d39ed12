export DESIGN_NAME = ldpc_dec
export DESIGN_NICKNAME = ldpc_dec
export PLATFORM = asap7

PROJECT_DIR := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)
FLOW_SCRIPTS := $(PROJECT_DIR)/flow

# design
export VERILOG_FILES = $(RESULTS_DIR)/1_2_yosys.v
export SDC_FILE = $(PROJECT_DIR)/constraints/ldpc_dec_flow.sdc

# libraries
# LVT is the base flavour and SLVT is left to timing repair. The RVT buffer library is read only
# because the constraints name BUFx4_ASAP7_75t_R as the driver of every port.
export ASAP7_USE_VT = LVT SLVT
export CORNER = WC
export ADDITIONAL_LEFS = $(PLATFORM_DIR)/lef/fakeram_256x128.lef \
                         $(PLATFORM_DIR)/lef/fakeram_256x64.lef
export ADDITIONAL_LIBS = $(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_INVBUF_RVT_SS_nldm_220122.lib.gz \
                         $(PLATFORM_DIR)/lib/NLDM/fakeram_256x128.lib \
                         $(PLATFORM_DIR)/lib/NLDM/fakeram_256x64.lib

# corners
# Repair reads setup at the slow corner and hold at the fast one. The SRAM views are typical only and
# serve both corners, with the derates that the constraints give them.
MACRO_LIBS = $(PLATFORM_DIR)/lib/NLDM/fakeram_256x128.lib $(PLATFORM_DIR)/lib/NLDM/fakeram_256x64.lib
export CORNERS = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_INVBUF_RVT_SS_nldm_220122.lib.gz $(MACRO_LIBS)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_INVBUF_RVT_FF_nldm_220122.lib.gz $(MACRO_LIBS)

# wire values for estimates, the clock's on M5
export LAYER_PARASITICS_FILE = $(FLOW_SCRIPTS)/rc.tcl

# the platform assigns its own list after this file, so this one is an override
override DONT_USE_CELLS = *x1p*_ASAP7* *xp*_ASAP7* *_ASAP7_75t_R ICG* DFFHQN* DFFHQx4* DFFL* DFFASRHQN* DHL* DLL*
export DONT_USE_CELLS

# floorplan
export PLACE_SITE = asap7sc7p5t
# The outline was sized at RTL freeze for 52% utilization at 1.3:1 and is fixed since then, because
# the controller's top level reserves it. The core is 3,569 sites by 549 rows (192.73 x 148.23 um)
# over a bottom margin of 11 rows, which puts the macros' north-edge pins on the M4 track grid.
export DIE_AREA = 0 0 194.886 152.28
export CORE_AREA = 1.08 2.97 193.806 151.2
export CORE_ASPECT = 1.3
export START_UTILIZATION = 52
export PLACED_UTILIZATION_MAX = 60
export MACRO_CHANNEL_MIN = 20
export MACRO_HALO = 2
export ROW_MIN_WIDTH = 14
export TAP_DISTANCE = 25
export PRE_FLOORPLAN_TCL = $(FLOW_SCRIPTS)/outline.tcl
export FOOTPRINT_TCL = $(FLOW_SCRIPTS)/pins.tcl
export POST_FLOORPLAN_TCL = $(FLOW_SCRIPTS)/scan_swap.tcl
export MACRO_PLACEMENT_TCL = $(FLOW_SCRIPTS)/macros.tcl
export TAPCELL_TCL = $(FLOW_SCRIPTS)/taps.tcl
export PDN_TCL = $(FLOW_SCRIPTS)/pdn.tcl
export PDN_M7_PITCH = 10.8
export PDN_M8_PITCH = 20.0

# routing layers
export MIN_ROUTING_LAYER = M2
export MIN_CLK_ROUTING_LAYER = M4
export MAX_ROUTING_LAYER = M7
export IO_PLACER_H = M4
export IO_PLACER_V = M5
export PIN_LAYER = M5

# placement
export PLACE_DENSITY = 0.62
export POST_GLOBAL_PLACE_SKIP_IO_TCL = $(FLOW_SCRIPTS)/scan_stitch.tcl
export PRE_GLOBAL_PLACE_TCL = $(FLOW_SCRIPTS)/sram_gates.tcl
# clock gates beside their registers, then the spare-cell array
export POST_GLOBAL_PLACE_TCL = $(FLOW_SCRIPTS)/global_place_hooks.tcl

# repair after global placement: registers over 24 loads are cloned first, and every output port
# keeps a buffer of its own afterwards
export PRE_RESIZE_TCL = $(FLOW_SCRIPTS)/clone_fanout.tcl
# held while the APB request or acknowledge is high, as the qualified crossings of the sign-off
# configuration name them, so the registers that capture them may be copied
export CLONE_HELD_SOURCES = u_apb.req_addr u_apb.req_write u_apb.req_wdata u_apb.ack_rdata u_apb.ack_err
export POST_RESIZE_TCL = $(FLOW_SCRIPTS)/port_buffers.tcl
export SKIP_REPORT_METRICS = 1

# clock tree
# BUFx12 cells throughout. The bound on skew, which keeps the port registers near the mean arrival,
# is an option of the tree builder in use and comes from tools/flow.mk as CTS_SKEW_ARGS. Timing
# repair runs in the tree's own hook, after the SRAMs are clocked early and the constraints are
# read again against the built tree.
export CTS_ARGS = -buf_list BUFx12f_ASAP7_75t_L -root_buf BUFx12f_ASAP7_75t_L -repair_clock_nets $(CTS_SKEW_ARGS)
export PRE_CTS_TCL = $(FLOW_SCRIPTS)/sram_clock_detach.tcl
export POST_CTS_TCL = $(FLOW_SCRIPTS)/cts_repair.tcl
export SKIP_CTS_REPAIR_TIMING = 1
export TREE_SDC = $(PROJECT_DIR)/constraints/ldpc_dec_flow.sdc
export SRAM_CLOCK_OFFSET = 100
export HOLD_SLACK_MARGIN = 10
# Setup is repaired to 30 ps above the period, and hold repair keeps that much setup slack on the
# paths that it pads: the 1.25 GHz grade's goal is +20 ps at sign-off, and a repair to 0 ps left
# hold buffers on the trunk of sts_ready, whose paths then closed at +14.9 ps.
export SETUP_SLACK_MARGIN = 30

# hold repair may take the kit's delay cells, at the tree and at global routing alike
export PRE_GLOBAL_ROUTE_TCL = $(FLOW_SCRIPTS)/hold_repair.tcl

# fillers and decaps of the base flavour; the platform adds the same in SLVT for the gaps beside SLVT
# cells, and the SLVT share counts only cells with logic
export FILL_CELLS = FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_L DECAPx1_ASAP7_75t_L DECAPx2_ASAP7_75t_L \
                    DECAPx4_ASAP7_75t_L DECAPx6_ASAP7_75t_L DECAPx10_ASAP7_75t_L
