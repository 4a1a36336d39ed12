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
