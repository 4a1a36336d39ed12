include $(dir $(lastword $(MAKEFILE_LIST)))config.mk

# clock
# The derivative closes at the 1.25 GHz grade's period, and both grades' sign-off configurations
# judge the one layout.
export CORE_PERIOD_PS = 800

# floorplan
# The derivative keeps the full outline's width, south edge and pins, and its core is 474 rows high
# for 60% starting utilization. A south margin of 6 rows puts the core top, and with it the macros'
# pins, on the M4 track grid as in the full outline.
export DIE_AREA = 0 0 194.886 130.68
export CORE_AREA = 1.08 1.62 193.806 129.6
export CORE_ASPECT = 1.506
export START_UTILIZATION = 60
export PLACED_UTILIZATION_MAX = 68

# power grid
# The same cell current flows in a fifth less free area, so the M8 pairs stand at 16 um: eight pairs,
# three of them over the band below the macros, as against seven at 20 um.
export PDN_M8_PITCH = 16.0

# placement
# The band's centre overflowed horizontally by one or two tracks of 14 to 19 at 62% (run flow-32).
export PLACE_DENSITY = 0.56

# The reverse rotation (L3) came out 220 ps behind the syndrome read (L1) at 1.0 GHz (run flow-33),
# against the loop's 150 ps. Its captures are repaired as though they had 110 ps less time, which
# asks for 140 ps of slack at 0.8 ns, the same bound on the stage's delay that 310 ps gave at 1.0 ns.
export LOOP_L3_SETUP_PS = 110

# clock tree
# The macros are fed from a ladder of early branches at the clk port, ahead of the shared tree
# hook. Their feeds carry up to 80 um of wire, which keeps its delay at FF, so they are aimed
# 115 ps ahead of the registers at SS to stay 60 ps ahead at FF.
export POST_CTS_TCL = $(FLOW_SCRIPTS)/compact_cts.tcl
export SRAM_CLOCK_OFFSET = 115

# ECO
# The ECO repairs hold to 5 ps, as on the parity derivative. At 10 ps the layout on the mended APB
# slave took 622 hold buffers in this stage, 815 in all against the derivative's ceiling of 771,
# and 367 of them only lifted paths from 5 to 10 ps.
export ECO_HOLD_MARGIN = 5
