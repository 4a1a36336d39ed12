include $(dir $(lastword $(MAKEFILE_LIST)))config.mk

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
