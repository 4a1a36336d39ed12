# synthesis, place and route and equivalence programs
SYNTH_BIN := gatesyn
PNR_BIN := /usr/local/bin/laypnr
EQUIV_BIN := eqcheck

# synthesis: gatesyn runs tools/synth.tcl; $(1) is the output folder
define run_synthesis
	SYNTH_LIBS="$(SYNTH_LIBS)" SYNTH_DONT_USE="$(SYNTH_DONT_USE)" SYNTH_THREADS=$(THREADS) \
	SYNTH_SDC=$(SYNTH_SDC) SYNTH_DEFINES="$(SYNTH_DEFINES)" DESIGN_NAME=$(DESIGN) \
	$(PIN) $(SYNTH_BIN) tools/synth.tcl $(1) $(RTL_FILES) > $(1)/synth.log 2>&1 || (tail -20 $(1)/synth.log; false)
endef

# the OpenROAD flow, run by laypnr; its tree builder spends skew on timing unless -max_skew bounds it
ORFS_TOOLS := OPENROAD_EXE=$(PNR_BIN) CTS_SKEW_ARGS="-max_skew 30"

# a script of OpenROAD commands, run by laypnr; $(1) script, $(2) log
define run_pnr
	$(PIN) $(PNR_BIN) -threads $(THREADS) -exit $(1) > $(2) 2>&1 || (tail -20 $(2); false)
endef

# messages of laypnr's timer that name a constraint that matches nothing
PNR_UNMATCHED := STA-[0-9]+\] .*(not found|does nothing)

# equivalence of the placed netlist with the RTL: tools/equiv.sh
define run_equiv
	EQUIV_LIBS="$(EQUIV_LIBS)" SYNTH_BIN=$(SYNTH_BIN) EQUIV_BIN=$(EQUIV_BIN) THREADS=$(THREADS) \
	SYNTH_DEFINES="$(SYNTH_DEFINES)" DESIGN_NAME=$(DESIGN) PIN="$(PIN)" tools/equiv.sh $(1) $(2) $(3) $(RTL_FILES)
endef

# the RTL of commit $(3) against that of the earlier commit $(2), through a netlist of $(3), from
# the reset RTL_EQUIV_RESET and from any power-up: tools/rtl_equiv.sh; $(4) may plant a change as
# FILE "OLD" "NEW", without commas
define run_rtl_equiv
	SYNTH_LIBS="$(SYNTH_LIBS)" SYNTH_DONT_USE="$(SYNTH_DONT_USE)" SYNTH_SDC=$(SYNTH_SDC) \
	EQUIV_LIBS="$(EQUIV_LIBS)" SYNTH_BIN=$(SYNTH_BIN) EQUIV_BIN=$(EQUIV_BIN) EQUIV_BUDGET=900 THREADS=$(THREADS) \
	RTL_EQUIV_RESET="$(RTL_EQUIV_RESET)" DESIGN_NAME=$(DESIGN) PIN="$(PIN)" tools/rtl_equiv.sh $(1) $(2) $(3) $(4)
endef
