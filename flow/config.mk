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

# the platform assigns its own list after this file, so this one is an override
override DONT_USE_CELLS = *x1p*_ASAP7* *xp*_ASAP7* *_ASAP7_75t_R ICG* DFFHQN* DFFHQx4* DFFL* DFFASRHQN* DHL* DLL*
export DONT_USE_CELLS

# floorplan
export PLACE_SITE = asap7sc7p5t
export CORE_UTILIZATION_TARGET = 0.52
export CORE_ASPECT = 1.3
export CORE_MARGIN_ROWS = 4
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
export POST_GLOBAL_PLACE_TCL = $(FLOW_SCRIPTS)/clock_gates.tcl
export SKIP_REPORT_METRICS = 1
