DESIGN := ldpc_dec
FLOW_HOME ?= /opt/orfs/flow
PLATFORM_DIR := $(FLOW_HOME)/platforms/asap7

# layouts: the full outline, the compact derivative from the same netlist, and the parity
# derivative in the full outline from a netlist of its own
LAYOUT ?= full
ifeq ($(LAYOUT),full)
BUILD := build/flow
FLOW_CONFIG := flow/config.mk
LAYOUT_SUFFIX :=
DESIGN_JSON := design.json
else ifeq ($(LAYOUT),compact)
BUILD := build/compact
FLOW_CONFIG := flow/compact.mk
LAYOUT_SUFFIX := _compact
DESIGN_JSON := design.json
else ifeq ($(LAYOUT),parity)
BUILD := build/parity
FLOW_CONFIG := flow/parity.mk
LAYOUT_SUFFIX := _parity
DESIGN_JSON := design_parity.json
else
$(error LAYOUT is full, compact or parity, not $(LAYOUT))
endif
# layouts with a synthesis of their own
SYNTHESIZED := $(filter full parity,$(LAYOUT))
ifeq ($(SYNTHESIZED),)
SYNTH_RESULTS ?= build/flow/results
SYNTH_REPORTS := build/flow/reports/synth
else
SYNTH_RESULTS ?= $(BUILD)/results
SYNTH_REPORTS := $(BUILD)/reports/synth
endif
RESULTS := $(BUILD)/results
REPORTS := $(BUILD)/reports
LOGS := $(BUILD)/logs
KEYS := $(BUILD)/keys

# Each layout closes at the core period of the 1.25 GHz grade, and both grades' sign-off
# configurations judge it. The constraints read the period from CORE_PERIOD_PS, and the checks run
# once at each. A derivative's period stands in its settings, so that a change of it rebuilds
# the layout, and is set here over any value that a make of the full outline exports to it.
ifneq ($(filter compact parity,$(LAYOUT)),)
CORE_PERIOD_PS := $(shell sed -n 's/^export CORE_PERIOD_PS = //p' $(FLOW_CONFIG))
else
CORE_PERIOD_PS ?= 800
endif
export CORE_PERIOD_PS
GRADES := $(DESIGN)$(LAYOUT_SUFFIX) $(DESIGN)$(LAYOUT_SUFFIX)_1g25
grade_period = $(if $(filter %_1g25,$(1)),800,1000)

# Pinned threads: runs repeat exactly at a fixed count. The full outline takes eight, the compact
# derivative seven, so both flows fit side by side on fifteen cores. The parity derivative takes
# eight on the full outline's cores.
THREADS := $(if $(filter compact,$(LAYOUT)),7,8)
CPUS ?= $(if $(filter compact,$(LAYOUT)),8-14,0-7)
PIN := taskset -c $(CPUS)

RTL_FILES := $(shell python3 -c 'import json; print(" ".join(json.load(open("$(DESIGN_JSON)"))["files"]))')
SYNTH_DEFINES := $(shell python3 -c 'import json; print(" ".join(json.load(open("$(DESIGN_JSON)")).get("defines", [])))')
LIB_DIR := $(PLATFORM_DIR)/lib/NLDM
LVT_SS_LIBS := $(foreach group,AO_LVT_SS_nldm_211120.lib.gz INVBUF_LVT_SS_nldm_220122.lib.gz \
  OA_LVT_SS_nldm_211120.lib.gz SIMPLE_LVT_SS_nldm_211120.lib.gz SEQ_LVT_SS_nldm_220123.lib,$(LIB_DIR)/asap7sc7p5t_$(group))
MACRO_LIBS := $(if $(filter parity,$(LAYOUT)),$(LIB_DIR)/fakeram7_256x34.lib,$(LIB_DIR)/fakeram_256x128.lib $(LIB_DIR)/fakeram_256x64.lib)

# synthesis maps to LVT at the slow corner; timing repair may later take SLVT
SYNTH_LIBS := $(LVT_SS_LIBS) $(LIB_DIR)/asap7sc7p5t_INVBUF_RVT_SS_nldm_220122.lib.gz $(MACRO_LIBS)
SYNTH_DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* *_ASAP7_75t_R SDF* DFFHQx4* DFFL* DFFASRHQN* DHL* DLL*
SYNTH_SDC := constraints/ldpc_dec_func.sdc
FLOW_LIBS := $(LVT_SS_LIBS) $(subst LVT,SLVT,$(LVT_SS_LIBS)) $(LIB_DIR)/asap7sc7p5t_INVBUF_RVT_SS_nldm_220122.lib.gz $(MACRO_LIBS)
EQUIV_LIBS := $(LVT_SS_LIBS) $(subst LVT,SLVT,$(LVT_SS_LIBS)) $(MACRO_LIBS)

include tools/flow.mk

# measurement checks, on the flow's own cores
CHECK_ROOT := build/checks$(LAYOUT_SUFFIX)
SIM_DIR := build/sim$(LAYOUT_SUFFIX)
CHECK_CPUS := $(CPUS)
CHECK_THREADS := $(THREADS)
include scripts/checks.mk
include tests/sim.mk
include tests/mutants.mk
include tests/equiv.mk

ORFS = $(PIN) $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
  DESIGN_CONFIG=$(CURDIR)/$(FLOW_CONFIG) FLOW_HOME=$(FLOW_HOME) WORK_HOME=$(CURDIR)/$(BUILD) \
  RESULTS_DIR=$(CURDIR)/$(RESULTS) REPORTS_DIR=$(CURDIR)/$(REPORTS) LOG_DIR=$(CURDIR)/$(LOGS) \
  OBJECTS_DIR=$(CURDIR)/$(BUILD)/objects NUM_CORES=$(THREADS) $(ORFS_TOOLS)

.PHONY: all synth floorplan place cts report-cts grt route finish eco metal-eco handoff signoff layout-picture ci-flow ci picture ir check-flow check-floorplan check-floorplan-test equiv report clean-flow FORCE
all: place report ir picture

# a stage whose recipe fails leaves no output that a later make would take as up to date
.DELETE_ON_ERROR:

# stage keys
# Synthesis reads the functional constraints, the layout the flow's.
FLOW_SDC := constraints/ldpc_dec_flow.sdc
# A key holds the hash of its stage's inputs and of the key before it, and is rewritten only when
# that changes, so a stage is redone when the content of its inputs changes, not their dates.
# Both layouts' makes may test the netlist's key at once, so each writes its own scratch file.
define key
$(KEYS)/$(1).key: $(2) FORCE
	@mkdir -p $(KEYS)
	@scratch=$$@.$$$$$$$$; cat $(2) | sha256sum > $$$$scratch; \
	  if cmp -s $$$$scratch $$@; then rm $$$$scratch; else mv $$$$scratch $$@; echo "stage $(1): inputs changed"; fi
endef

ifneq ($(SYNTHESIZED),)
$(eval $(call key,synth,$(RTL_FILES) $(DESIGN_JSON) $(filter-out $(FLOW_SDC),$(wildcard constraints/*.sdc)) tools/synth.tcl tools/flow.mk))
else
$(eval $(call key,synth,$(SYNTH_RESULTS)/1_synth.v))
endif
# The netlist's database holds the flow's constraints as the timer resolved them, with the period
# and the L3 uncertainty of the layout's settings, and floorplan and placement read them from there.
# Its key takes those files, so that a change of them redoes it rather than keep a build folder's
# constraints. A period given on make's command line, as the checks and the drop estimate take it,
# is left out of it.
$(eval $(call key,1_synth,$(KEYS)/synth.key $(FLOW_SDC) $(SYNTH_SDC) flow/config.mk $(FLOW_CONFIG)))
ifeq ($(LAYOUT),parity)
$(eval $(call key,2_1,$(KEYS)/1_synth.key $(FLOW_SDC) flow/config.mk $(FLOW_CONFIG) flow/rc.tcl flow/outline.tcl flow/parity_pins.tcl views/ldpc_dec_pins.csv flow/scan_swap.tcl))
$(eval $(call key,2_2,$(KEYS)/2_1.key flow/parity_macros.tcl))
else
$(eval $(call key,2_1,$(KEYS)/1_synth.key $(FLOW_SDC) flow/config.mk $(FLOW_CONFIG) flow/rc.tcl flow/outline.tcl flow/pins.tcl flow/macro_row.tcl flow/scan_swap.tcl))
$(eval $(call key,2_2,$(KEYS)/2_1.key flow/macros.tcl flow/macro_row.tcl))
endif
$(eval $(call key,2_3,$(KEYS)/2_2.key flow/taps.tcl))
$(eval $(call key,2_4,$(KEYS)/2_3.key flow/pdn.tcl))
$(eval $(call key,3_1,$(KEYS)/2_4.key flow/scan_stitch.tcl))
$(eval $(call key,3_3,$(KEYS)/3_1.key flow/sram_gates.tcl flow/global_place_hooks.tcl flow/clock_gates.tcl flow/spares.tcl $(if $(filter parity,$(LAYOUT)),flow/parity_gates.tcl)))
$(eval $(call key,3_4,$(KEYS)/3_3.key flow/clone_fanout.tcl flow/port_buffers.tcl))
$(eval $(call key,3_5,$(KEYS)/3_4.key))
$(eval $(call key,export,$(KEYS)/3_5.key flow/export.tcl))
$(eval $(call key,4_1,$(KEYS)/3_5.key flow/sram_clock_detach.tcl flow/cts_repair.tcl flow/leaf_regroup.tcl flow/hold_repair.tcl flow/clone_fanout.tcl $(if $(filter compact,$(LAYOUT)),flow/compact_cts.tcl) $(if $(filter parity,$(LAYOUT)),flow/parity_clock_detach.tcl flow/parity_cts.tcl flow/compact_cts.tcl)))
$(eval $(call key,5_1,$(KEYS)/4_1.key))
$(eval $(call key,5_2,$(KEYS)/5_1.key))
$(eval $(call key,6_1,$(KEYS)/5_2.key))
$(eval $(call key,eco,$(KEYS)/6_1.key flow/eco.tcl))

# synthesis
synth: $(RESULTS)/1_synth.odb

ifneq ($(SYNTHESIZED),)
$(RESULTS)/1_synth.v: $(KEYS)/synth.key
	@mkdir -p $(RESULTS) $(SYNTH_REPORTS)
	rm -rf $(SYNTH_REPORTS)/stages
	$(call run_synthesis,$(SYNTH_REPORTS))
	cp $(SYNTH_REPORTS)/1_synth.v $@
else
# the derivative takes the full outline's netlist, which the full outline's make brings up to date first
$(SYNTH_RESULTS)/1_synth.v: FORCE
	@$(MAKE) --no-print-directory LAYOUT=full $@

$(RESULTS)/1_synth.v: $(KEYS)/synth.key
	@mkdir -p $(RESULTS) $(REPORTS)
	cp $(SYNTH_RESULTS)/1_synth.v $@
endif

$(RESULTS)/1_synth.odb: $(KEYS)/1_synth.key $(RESULTS)/1_synth.v
	cp $(RESULTS)/1_synth.v $(RESULTS)/1_2_yosys.v
	cp constraints/ldpc_dec_flow.sdc $(RESULTS)/1_2_yosys.sdc
	$(ORFS) do-1_synth

# floorplan: outline, pins and scan swap, macros, taps, power grid
floorplan: $(RESULTS)/2_floorplan.odb

$(RESULTS)/2_1_floorplan.odb: $(KEYS)/2_1.key $(RESULTS)/1_synth.odb
	$(ORFS) do-2_1_floorplan

$(RESULTS)/2_2_floorplan_macro.odb: $(KEYS)/2_2.key $(RESULTS)/2_1_floorplan.odb
	$(ORFS) do-2_2_floorplan_macro

$(RESULTS)/2_3_floorplan_tapcell.odb: $(KEYS)/2_3.key $(RESULTS)/2_2_floorplan_macro.odb
	$(ORFS) do-2_3_floorplan_tapcell

$(RESULTS)/2_floorplan.odb: $(KEYS)/2_4.key $(RESULTS)/2_3_floorplan_tapcell.odb
	$(ORFS) do-2_4_floorplan_pdn do-2_floorplan do-2_floorplan.sdc

# placement: first placement and scan stitching, global placement, repair, detailed placement
place: $(RESULTS)/3_place.def

$(RESULTS)/3_2_place_iop.odb: $(KEYS)/3_1.key $(RESULTS)/2_floorplan.odb
	$(ORFS) do-3_1_place_gp_skip_io do-3_2_place_iop

$(RESULTS)/3_3_place_gp.odb: $(KEYS)/3_3.key $(RESULTS)/3_2_place_iop.odb
	$(ORFS) do-3_3_place_gp

$(RESULTS)/3_4_place_resized.odb: $(KEYS)/3_4.key $(RESULTS)/3_3_place_gp.odb
	$(ORFS) do-3_4_place_resized

$(RESULTS)/3_place.odb: $(KEYS)/3_5.key $(RESULTS)/3_4_place_resized.odb
	$(ORFS) do-3_5_place_dp do-3_place do-3_place.sdc

$(RESULTS)/3_place.def: $(KEYS)/export.key $(RESULTS)/3_place.odb
	RESULTS_DIR=$(RESULTS) TAP_CELL=TAPCELL_ASAP7_75t_L $(call run_pnr,flow/export.tcl,$(LOGS)/3_export.log)

# clock tree: SRAM clocks taken off, tree, SRAM clocks tapped early, constraints read again, repair
cts: $(RESULTS)/4_cts.odb

$(RESULTS)/4_cts.odb: $(KEYS)/4_1.key $(RESULTS)/3_place.odb
	$(ORFS) do-4_1_cts do-4_cts

# routing: global route with repair, detailed route, fillers
grt: $(RESULTS)/5_1_grt.odb
route: $(RESULTS)/5_route.odb

$(RESULTS)/5_1_grt.odb: $(KEYS)/5_1.key $(RESULTS)/4_cts.odb
	$(ORFS) do-5_1_grt

$(RESULTS)/5_route.odb: $(KEYS)/5_2.key $(RESULTS)/5_1_grt.odb
	$(ORFS) do-5_2_route do-5_3_fillcell do-5_route do-5_route.sdc

# finishing: the routed database, DEF, netlist and parasitics, and the stream
finish: $(RESULTS)/6_final.gds

$(RESULTS)/6_final.odb: $(KEYS)/6_1.key $(RESULTS)/5_route.odb
	$(ORFS) do-6_1_fill do-6_1_fill.sdc do-6_final.sdc do-6_report

$(RESULTS)/6_final.gds: $(RESULTS)/6_final.odb
	$(ORFS) do-gds

# ECO on the routed database: hold, setup, slew and load repaired on extracted wires, rerouted
# incrementally, and streamed again. ECO_SPEF_DIR names sign-off's parasitics when they are at hand.
# Hold is repaired to 10 ps unless the layout's settings give their own ECO_HOLD_MARGIN.
FAST_LIBS := $(subst _SS_,_FF_,$(FLOW_LIBS))
GDS_CELLS := $(PLATFORM_DIR)/gds/asap7sc7p5t_28_L_220121a.gds $(PLATFORM_DIR)/gds/asap7sc7p5t_28_SL_220121a.gds
ECO_SPEF_DIR ?=
ECO_HOLD_MARGIN := $(or $(shell sed -n 's/^export ECO_HOLD_MARGIN = //p' $(FLOW_CONFIG)),10)
eco: $(RESULTS)/final.gds

$(RESULTS)/final.def: $(KEYS)/eco.key $(RESULTS)/6_final.odb
	RESULTS_DIR=$(RESULTS) REPORTS_DIR=$(REPORTS) PLATFORM_DIR=$(PLATFORM_DIR) SLOW_LIBS="$(FLOW_LIBS)" FAST_LIBS="$(FAST_LIBS)" \
	  RCX_RULES=$(PLATFORM_DIR)/rcx_patterns.rules HOLD_SLACK_MARGIN=$(ECO_HOLD_MARGIN) SETUP_SLACK_MARGIN=30 \
	  $(if $(ECO_SPEF_DIR),ECO_SPEF_SLOW=$(ECO_SPEF_DIR)/SS.spef ECO_SPEF_FAST=$(ECO_SPEF_DIR)/FF.spef) \
	  $(call run_pnr,flow/eco.tcl,$(LOGS)/7_eco.log)
	@cat $(REPORTS)/eco.txt

$(RESULTS)/final.gds: $(RESULTS)/final.def $(RESULTS)/6_final.gds
	GDS_ALLOW_EMPTY='fakeram.*' $(PIN) klayout -zz -rd design_name=$(DESIGN) -rd in_def=$(CURDIR)/$(RESULTS)/final.def \
	  -rd in_files="$(GDS_CELLS)" -rd seal_file="" -rd out_file=$(CURDIR)/$@ \
	  -rd tech_file=$(CURDIR)/$(BUILD)/objects/klayout.lyt -rd layer_map= -r $(FLOW_HOME)/util/def2stream.py \
	  > $(LOGS)/7_merge.log 2>&1 || (tail -20 $(LOGS)/7_merge.log; false)

# layout picture for the README, from the routed DEF
PICTURE_DEF ?= $(RESULTS)/final.def
layout-picture: $(PICTURE_DEF) scripts/layout_picture.py
	mkdir -p doc/images $(LOGS)
	PLATFORM_DIR=$(PLATFORM_DIR) DEF=$(PICTURE_DEF) IMAGE=doc/images/$(DESIGN)$(LAYOUT_SUFFIX)_layout.png \
	  $(PIN) klayout -zz -r scripts/layout_picture.py > $(LOGS)/layout_picture.log 2>&1 || (cat $(LOGS)/layout_picture.log; false)
	@ls -l doc/images/$(DESIGN)$(LAYOUT_SUFFIX)_layout.png

# Full sign-off from a clean build, the three layouts. The full outline and the compact derivative
# take the one netlist and run side by side through their ECO stage's stream, on eight and seven
# cores, then the parity derivative from its own netlist on the full outline's eight while the
# compact derivative's views are written, then the full outline's and the parity derivative's
# views. Sign-off then runs in two waves: the four configurations of the first two layouts on three
# cores each, with the idle power, the project's checks at both periods, the scan simulations and
# the four-state simulation on the last three cores, and then the parity derivative's two on six
# cores each with its own idle power, checks, scan and four-state simulations. Every step runs and
# the target fails if any failed. Each step has its log in build/signoff_logs.
# SIGNOFF_FLAGS=--record writes the runs' figures to runs/signoff.csv, and --release adds the
# release's bars.
SIGNOFF_LOGS := build/signoff_logs
signoff_lane = ( $(2) ) > $(SIGNOFF_LOGS)/$(1).log 2>&1 && echo "signoff: $(1) passed" || (echo "signoff: $(1) failed, see $(SIGNOFF_LOGS)/$(1).log"; exit 1)
COMPACT_RESULTS := build/compact/results
PARITY_RESULTS := build/parity/results

signoff:
	rm -rf build/flow build/compact build/parity build/handoff build/handoff_compact build/handoff_parity \
	  build/signoff_full build/checks build/checks_compact build/checks_parity $(SIGNOFF_LOGS)
	mkdir -p $(SIGNOFF_LOGS)
	$(call signoff_lane,synth,$(MAKE) synth)
	$(call signoff_lane,synth_parity,$(MAKE) synth LAYOUT=parity)
	status=0; \
	$(call signoff_lane,flow,$(MAKE) eco) & flow_full=$$!; \
	$(call signoff_lane,flow_compact,$(MAKE) eco LAYOUT=compact) & flow_compact=$$!; \
	wait $$flow_full || status=1; wait $$flow_compact || status=1; \
	exit $$status
	status=0; \
	$(call signoff_lane,flow_parity,$(MAKE) eco LAYOUT=parity) & flow_parity=$$!; \
	$(call signoff_lane,handoff_compact,$(MAKE) handoff LAYOUT=compact) & handoff_compact=$$!; \
	wait $$flow_parity || status=1; wait $$handoff_compact || status=1; \
	exit $$status
	$(call signoff_lane,handoff,$(MAKE) handoff)
	$(call signoff_lane,handoff_parity,$(MAKE) handoff LAYOUT=parity)
	status=0; jobs=""; \
	$(call signoff_lane,$(DESIGN),taskset -c 0-2 signoff run signoff/$(DESIGN).toml -j 3 $(SIGNOFF_FLAGS) \
	  --out build/signoff_full/$(DESIGN)) & jobs="$$jobs $$!"; \
	$(call signoff_lane,$(DESIGN)_1g25,taskset -c 3-5 signoff run signoff/$(DESIGN)_1g25.toml -j 3 $(SIGNOFF_FLAGS) \
	  --out build/signoff_full/$(DESIGN)_1g25) & jobs="$$jobs $$!"; \
	$(call signoff_lane,$(DESIGN)_compact,taskset -c 6-8 signoff run signoff/$(DESIGN)_compact.toml -j 3 $(SIGNOFF_FLAGS) \
	  --out build/signoff_full/$(DESIGN)_compact) & jobs="$$jobs $$!"; \
	$(call signoff_lane,$(DESIGN)_compact_1g25,taskset -c 9-11 signoff run signoff/$(DESIGN)_compact_1g25.toml -j 3 $(SIGNOFF_FLAGS) \
	  --out build/signoff_full/$(DESIGN)_compact_1g25) & jobs="$$jobs $$!"; \
	( lane=0; \
	  $(call signoff_lane,power_idle_$(DESIGN),$(MAKE) power-idle-grade GRADE=$(DESIGN) CPUS=12-13 THREADS=2) || lane=1; \
	  $(call signoff_lane,power_idle_$(DESIGN)_1g25,$(MAKE) power-idle-grade GRADE=$(DESIGN)_1g25 CPUS=12-13 THREADS=2) || lane=1; \
	  $(call signoff_lane,power_idle_$(DESIGN)_compact,$(MAKE) power-idle-grade LAYOUT=compact GRADE=$(DESIGN)_compact CPUS=12-13 THREADS=2) || lane=1; \
	  $(call signoff_lane,power_idle_$(DESIGN)_compact_1g25,$(MAKE) power-idle-grade LAYOUT=compact GRADE=$(DESIGN)_compact_1g25 CPUS=12-13 THREADS=2) || lane=1; \
	  exit $$lane ) > $(SIGNOFF_LOGS)/lane_power.log 2>&1 & jobs="$$jobs $$!"; \
	$(call signoff_lane,checks,$(foreach period,1000 800,$(MAKE) -k checks CPUS=14 THREADS=1 CORE_PERIOD_PS=$(period) CHECK_DB=$(RESULTS)/final.odb TREE_DB=$(RESULTS)/final.odb &&) true) || status=1; \
	$(call signoff_lane,checks_compact,$(foreach period,1000 800,$(MAKE) -k checks LAYOUT=compact CPUS=14 THREADS=1 CORE_PERIOD_PS=$(period) CHECK_DB=$(COMPACT_RESULTS)/final.odb TREE_DB=$(COMPACT_RESULTS)/final.odb &&) true) || status=1; \
	$(call signoff_lane,scan_sim,$(MAKE) scan-sim SCAN_NETLIST=$(RESULTS)/final.v SIM_PIN="taskset -c 14") || status=1; \
	$(call signoff_lane,scan_sim_compact,$(MAKE) scan-sim LAYOUT=compact SCAN_NETLIST=$(COMPACT_RESULTS)/final.v SIM_PIN="taskset -c 14") || status=1; \
	$(call signoff_lane,xprop_sim,$(MAKE) xprop-sim SIM_PIN="taskset -c 14") || status=1; \
	for job in $$jobs; do wait $$job || status=1; done; \
	cat $(SIGNOFF_LOGS)/lane_power.log; \
	jobs=""; \
	$(call signoff_lane,$(DESIGN)_parity,taskset -c 0-5 signoff run signoff/$(DESIGN)_parity.toml -j 6 $(SIGNOFF_FLAGS) \
	  --out build/signoff_full/$(DESIGN)_parity) & jobs="$$jobs $$!"; \
	$(call signoff_lane,$(DESIGN)_parity_1g25,taskset -c 6-11 signoff run signoff/$(DESIGN)_parity_1g25.toml -j 6 $(SIGNOFF_FLAGS) \
	  --out build/signoff_full/$(DESIGN)_parity_1g25) & jobs="$$jobs $$!"; \
	( lane=0; \
	  $(call signoff_lane,power_idle_$(DESIGN)_parity,$(MAKE) power-idle-grade LAYOUT=parity GRADE=$(DESIGN)_parity CPUS=12-13 THREADS=2) || lane=1; \
	  $(call signoff_lane,power_idle_$(DESIGN)_parity_1g25,$(MAKE) power-idle-grade LAYOUT=parity GRADE=$(DESIGN)_parity_1g25 CPUS=12-13 THREADS=2) || lane=1; \
	  exit $$lane ) > $(SIGNOFF_LOGS)/lane_power_parity.log 2>&1 & jobs="$$jobs $$!"; \
	$(call signoff_lane,checks_parity,$(foreach period,1000 800,$(MAKE) -k checks LAYOUT=parity CPUS=14 THREADS=1 CORE_PERIOD_PS=$(period) CHECK_DB=$(PARITY_RESULTS)/final.odb TREE_DB=$(PARITY_RESULTS)/final.odb &&) true) || status=1; \
	$(call signoff_lane,scan_sim_parity,$(MAKE) scan-sim LAYOUT=parity SCAN_NETLIST=$(PARITY_RESULTS)/final.v SIM_PIN="taskset -c 14") || status=1; \
	$(call signoff_lane,xprop_sim_parity,$(MAKE) xprop-sim LAYOUT=parity SIM_PIN="taskset -c 14") || status=1; \
	for job in $$jobs; do wait $$job || status=1; done; \
	cat $(SIGNOFF_LOGS)/lane_power_parity.log; \
	exit $$status

# idle power of one grade or both on the flow's results, each against its limit (25 mW at 1.0 GHz
# and 31 mW at 1.25 GHz, estimates on the typical SRAM models), or on the parity derivative its
# logic power against 3.2 and 4.0 mW, and with WORKLOAD=1 the workload's against 25.5 and 32.0 mW
.PHONY: power-idle power-idle-grade
power-idle:
	status=0; \
	for grade in $(GRADES); do \
	  $(MAKE) power-idle-grade GRADE=$$grade || status=1; \
	done; \
	exit $$status

power-idle-grade:
	CONFIG=signoff/$(GRADE).toml CPUS=$(CPUS) THREADS=$(THREADS) WORKLOAD=$(if $(WORKLOAD),$(WORKLOAD),0) \
	  scripts/power_idle.sh $(RESULTS) $(GRADE)

# hand-off views for the controller's top level
# The flow extracts one RC corner, so one SPEF goes with every timing corner. The timing models are
# written from the functional constraints, and the constraints are resolved to plain SDC for each
# mode and corner, since their port budgets count from the block's own clock arrival.
# A derivative's views name its cell ldpc_dec_compact or ldpc_dec_parity, so that one top level can
# place every layout. Its routed database, DEF and stream keep ldpc_dec, which sign-off reads, and
# the views are renamed as they are written. The view scripts read the name from VIEW_NAME.
VIEW_NAME := $(DESIGN)$(LAYOUT_SUFFIX)
export VIEW_NAME
VIEW_RENAMED := $(filter-out $(DESIGN),$(VIEW_NAME))
HANDOFF ?= build/handoff$(LAYOUT_SUFFIX)
HANDOFF_RESULTS ?= $(RESULTS)
HANDOFF_WORK = $(HANDOFF)/work
HANDOFF_TEST = $(HANDOFF)/test
HANDOFF_CORNERS := ss tt ff
HANDOFF_MODES := func shift
HANDOFF_JOBS := 3
HANDOFF_GRADES := $(VIEW_NAME) $(VIEW_NAME)_1g25
HANDOFF_SDCS = $(foreach grade,$(HANDOFF_GRADES),$(foreach mode,$(HANDOFF_MODES),$(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF)/$(grade)_$(mode)_$(corner).sdc)))
HANDOFF_VIEWS = $(addprefix $(HANDOFF)/$(VIEW_NAME),.gds .v .spef .lef $(foreach corner,$(HANDOFF_CORNERS),_$(corner).lib) \
  _pins.csv _scan.csv) $(HANDOFF_SDCS)
handoff_upper = $(subst ss,SS,$(subst tt,TT,$(subst ff,FF,$(1))))
handoff_libs = $(subst _SS_,_$(call handoff_upper,$(1))_,$(FLOW_LIBS))
handoff_stem = $(patsubst 1g25_%,%,$*)
handoff_mode = $(firstword $(subst _, ,$(handoff_stem)))
handoff_corner = $(lastword $(subst _, ,$(handoff_stem)))
handoff_period = $(if $(filter 1g25_%,$*),800,1000)
HANDOFF_MODEL_TOLERANCE := 12
# unread address bits, and resets whose 1 ns wire bound a model arc cannot hold exactly
HANDOFF_MODEL_SKIP := apb_paddr[0] apb_paddr[1] rst_n apb_rst_n
HANDOFF_STA = $(PIN) sta -no_init -exit
.PHONY: handoff-check handoff-test views

# a view copied from the routed database, with its top cell renamed where the views carry a name
# of their own
copy_view = $(if $(VIEW_RENAMED),$(rename_$(1)),cp $(2) $(3))
rename_gds = $(PIN) klayout -zz -rd in_file=$(2) -rd out_file=$(3) -rd cell_name=$(VIEW_NAME) -r scripts/rename_gds.py \
  > $(HANDOFF_WORK)/rename_gds.log 2>&1 || (cat $(HANDOFF_WORK)/rename_gds.log; false)
rename_netlist = python3 scripts/handoff_views.py netlist $(2) $(3)
rename_spef = python3 scripts/handoff_views.py spef $(2) $(3)

handoff: $(HANDOFF_RESULTS)/final.gds
	rm -rf $(HANDOFF)
	mkdir -p $(HANDOFF_WORK)
	$(call copy_view,gds,$(HANDOFF_RESULTS)/final.gds,$(HANDOFF)/$(VIEW_NAME).gds)
	$(call copy_view,netlist,$(HANDOFF_RESULTS)/final.v,$(HANDOFF)/$(VIEW_NAME).v)
	$(call copy_view,spef,$(HANDOFF_RESULTS)/final.spef,$(HANDOFF)/$(VIEW_NAME).spef)
	ABSTRACT_DB=$(HANDOFF_RESULTS)/final.odb ABSTRACT_LEF=$(HANDOFF_WORK)/$(DESIGN).lef \
	  $(call run_pnr,flow/abstract.tcl,$(HANDOFF_WORK)/abstract.log)
	python3 scripts/handoff_views.py lef $(HANDOFF_WORK)/$(DESIGN).lef $(HANDOFF_RESULTS)/final.def $(HANDOFF)/$(VIEW_NAME).lef
	$(foreach corner,$(HANDOFF_CORNERS), \
	  RESULTS_DIR=$(HANDOFF_RESULTS) HANDOFF_DIR=$(HANDOFF_WORK) VIEW_SDC=constraints/$(DESIGN)_func.sdc VIEW_CORNER=$(corner) \
	    VIEW_SPEF=$(HANDOFF_RESULTS)/final.spef VIEW_LIBS="$(call handoff_libs,$(corner))" \
	    $(call run_pnr,flow/timing_view.tcl,$(HANDOFF_WORK)/timing_$(corner).log) && \
	  python3 scripts/handoff_views.py liberty $(HANDOFF_WORK)/$(VIEW_NAME)_$(corner).lib $(HANDOFF)/$(VIEW_NAME)_$(corner).lib \
	    --corner $(corner) &&) true
	python3 scripts/handoff_views.py pins $(HANDOFF_RESULTS)/final.def $(HANDOFF)/$(VIEW_NAME)_pins.csv
	python3 scripts/handoff_views.py scan $(HANDOFF_RESULTS)/final.v $(HANDOFF)/$(VIEW_NAME)_scan.csv
	python3 scripts/handoff_views.py wrapper $(HANDOFF)/$(VIEW_NAME)_ss.lib $(HANDOFF_WORK)/$(VIEW_NAME)_wrap.v
	$(MAKE) --no-print-directory -j $(HANDOFF_JOBS) $(HANDOFF_SDCS)
	$(MAKE) --no-print-directory handoff-check
	$(if $(filter compact parity,$(LAYOUT)),$(MAKE) --no-print-directory pin-compare PIN_COMPARE_LEF=$(HANDOFF)/$(VIEW_NAME).lef \
	  PIN_COMPARE_ORDER=$(HANDOFF)/$(VIEW_NAME)_pins.csv)
	ls -l $(HANDOFF)

# the release's copies of the abstract, the timing models and the pin order
VIEWS ?= views$(if $(filter compact parity,$(LAYOUT)),/$(LAYOUT))
views: $(HANDOFF)/$(VIEW_NAME).lef
	mkdir -p $(VIEWS)
	cp $(HANDOFF)/$(VIEW_NAME).lef $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF)/$(VIEW_NAME)_$(corner).lib) \
	  $(HANDOFF)/$(VIEW_NAME)_pins.csv $(VIEWS)/

# plain constraints of one grade, mode and corner, read back in a bare timer on the netlist, where
# every port must keep the slack of the project's constraints, and on the timing model
$(HANDOFF)/$(VIEW_NAME)_%.sdc:
	CORE_PERIOD_PS=$(handoff_period) VIEW_LIBS="$(call handoff_libs,$(handoff_corner))" NETLIST=$(HANDOFF_RESULTS)/final.v SPEF=$(HANDOFF_RESULTS)/final.spef \
	  MODE=$(handoff_mode) CORNER=$(handoff_corner) MODE_SDC=constraints/$(DESIGN)_$(handoff_mode).sdc PLAIN_SDC=$@ \
	  SLACKS=$(HANDOFF_WORK)/$*_project.tsv WORK_DIR=$(HANDOFF_WORK) \
	  $(HANDOFF_STA) scripts/handoff_sdc.tcl > $(HANDOFF_WORK)/$*_sdc.log 2>&1 || (tail -20 $(HANDOFF_WORK)/$*_sdc.log; false)
	CORE_PERIOD_PS=$(handoff_period) VIEW_LIBS="$(call handoff_libs,$(handoff_corner))" NETLIST=$(HANDOFF_RESULTS)/final.v TOP=$(DESIGN) SPEF=$(HANDOFF_RESULTS)/final.spef \
	  PLAIN_SDC=$@ SLACKS=$(HANDOFF_WORK)/$*_netlist.tsv \
	  $(HANDOFF_STA) scripts/handoff_sdc_check.tcl > $(HANDOFF_WORK)/$*_netlist.log 2>&1 || (tail -20 $(HANDOFF_WORK)/$*_netlist.log; false)
	python3 scripts/check_handoff.py slacks $(HANDOFF_WORK)/$*_project.tsv $(HANDOFF_WORK)/$*_netlist.tsv
	CORE_PERIOD_PS=$(handoff_period) VIEW_LIBS="$(filter %INVBUF_RVT_$(call handoff_upper,$(handoff_corner))_nldm_220122.lib.gz,$(call handoff_libs,$(handoff_corner))) \
	  $(HANDOFF)/$(VIEW_NAME)_$(handoff_corner).lib" NETLIST=$(HANDOFF_WORK)/$(VIEW_NAME)_wrap.v TOP=$(VIEW_NAME)_wrap \
	  PLAIN_SDC=$@ SLACKS=$(HANDOFF_WORK)/$*_model.tsv \
	  $(HANDOFF_STA) scripts/handoff_sdc_check.tcl > $(HANDOFF_WORK)/$*_model.log 2>&1 || (tail -20 $(HANDOFF_WORK)/$*_model.log; false)
	$(if $(filter func,$(handoff_mode)),python3 scripts/check_handoff.py slacks $(HANDOFF_WORK)/$*_project.tsv \
	  $(HANDOFF_WORK)/$*_model.tsv --tolerance $(HANDOFF_MODEL_TOLERANCE) --skip $(HANDOFF_MODEL_SKIP))

handoff-check:
	python3 scripts/check_handoff.py liberty $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF)/$(VIEW_NAME)_$(corner).lib)
	python3 scripts/check_handoff.py lef $(HANDOFF)/$(VIEW_NAME).lef $(HANDOFF_RESULTS)/final.def
	python3 scripts/check_handoff.py pins $(HANDOFF)/$(VIEW_NAME)_pins.csv
	$(if $(VIEW_RENAMED),python3 scripts/check_handoff.py names $(HANDOFF_VIEWS) --cell $(VIEW_NAME) --old $(DESIGN))

# A derivative's pins against release 1.3's views: its LEF abstract, of the floorplan while
# working and of the routed block in the hand-off, and its pin order file, which must be equal.
PIN_COMPARE_FULL := views/ldpc_dec.lef
PIN_COMPARE_LEF ?= $(BUILD)/abstract/2_floorplan.lef
PIN_COMPARE_ORDER ?=
PIN_COMPARE_TEST := $(BUILD)/abstract/test
.PHONY: pin-compare pin-compare-test

$(BUILD)/abstract/2_floorplan.lef: $(RESULTS)/2_floorplan.odb flow/abstract.tcl
	@mkdir -p $(@D)
	ABSTRACT_DB=$< ABSTRACT_LEF=$@ $(call run_pnr,flow/abstract.tcl,$(@D)/2_floorplan.log)

pin-compare: $(PIN_COMPARE_LEF)
	python3 scripts/compare_pins.py $(PIN_COMPARE_FULL) $(PIN_COMPARE_LEF)
	$(if $(PIN_COMPARE_ORDER),cmp views/ldpc_dec_pins.csv $(PIN_COMPARE_ORDER) && echo "pin-compare: $(PIN_COMPARE_ORDER) equals views/ldpc_dec_pins.csv")

# the comparison must fail on one south pin moved by a track and one north pin moved to another layer
pin-compare-test: $(PIN_COMPARE_LEF)
	@mkdir -p $(PIN_COMPARE_TEST)
	awk '/PIN s_axis_tdata\[5\]$$/ { moved = 1 } moved && $$1 == "RECT" { $$2 += 0.048; $$4 += 0.048; moved = 0 } { print }' \
	  $(PIN_COMPARE_LEF) > $(PIN_COMPARE_TEST)/moved.lef
	-python3 scripts/compare_pins.py $(PIN_COMPARE_FULL) $(PIN_COMPARE_TEST)/moved.lef > $(PIN_COMPARE_TEST)/moved.log 2>&1
	@grep "^fault\|^compare_pins" $(PIN_COMPARE_TEST)/moved.log
	@grep -q "^fault: south pin s_axis_tdata.5. is at x = " $(PIN_COMPARE_TEST)/moved.log
	@grep -q "^compare_pins: failed, 1 faults" $(PIN_COMPARE_TEST)/moved.log
	awk '/PIN apb_clk$$/ { moved = 1 } moved && $$1 == "LAYER" { $$2 = "M7"; moved = 0 } { print }' \
	  $(PIN_COMPARE_LEF) > $(PIN_COMPARE_TEST)/layer.lef
	-python3 scripts/compare_pins.py $(PIN_COMPARE_FULL) $(PIN_COMPARE_TEST)/layer.lef > $(PIN_COMPARE_TEST)/layer.log 2>&1
	@grep -q "^fault: north pin apb_clk is on M7, not M5" $(PIN_COMPARE_TEST)/layer.log
	@grep -q "^compare_pins: failed, 1 faults" $(PIN_COMPARE_TEST)/layer.log
	@echo "pin-compare-test: the moved south pin and the north pin on another layer were both found"

# each check of the views must reject a planted fault: a fast model that is the slow one, a model
# without its APB arcs, the abstract with its top layer blocked or a supply pin emptied, two stream
# pins swapped, two scan outputs swapped, constraints with an unknown command, a port that is not
# there or a budget 1 ps off, and on a renamed layout the routed stream and an abstract that keeps
# the old name in its FOREIGN statement
handoff-test:
	rm -rf $(HANDOFF_TEST)
	mkdir -p $(HANDOFF_TEST)
	-python3 scripts/check_handoff.py liberty $(HANDOFF)/$(VIEW_NAME)_ss.lib $(HANDOFF)/$(VIEW_NAME)_tt.lib \
	  $(HANDOFF)/$(VIEW_NAME)_ss.lib > $(HANDOFF_TEST)/slow_as_fast.log 2>&1
	@grep -q "clock to output does not fall" $(HANDOFF_TEST)/slow_as_fast.log
	sed 's/related_pin : "apb_clk"/related_pin : "clk"/' $(HANDOFF)/$(VIEW_NAME)_ff.lib > $(HANDOFF_TEST)/no_apb.lib
	-python3 scripts/check_handoff.py liberty $(HANDOFF)/$(VIEW_NAME)_ss.lib $(HANDOFF)/$(VIEW_NAME)_tt.lib \
	  $(HANDOFF_TEST)/no_apb.lib > $(HANDOFF_TEST)/no_apb.log 2>&1
	@grep -q "apb in: apb_paddr.2. has no setup_rising arc against apb_clk" $(HANDOFF_TEST)/no_apb.log
	-python3 scripts/check_handoff.py lef $(HANDOFF_WORK)/$(DESIGN).lef $(HANDOFF_RESULTS)/final.def > $(HANDOFF_TEST)/raw_lef.log 2>&1
	@grep -q "an obstruction covers M9" $(HANDOFF_TEST)/raw_lef.log
	sed '/PIN VSS/,/END VSS/{/RECT/d}' $(HANDOFF)/$(VIEW_NAME).lef > $(HANDOFF_TEST)/no_vss.lef
	-python3 scripts/check_handoff.py lef $(HANDOFF_TEST)/no_vss.lef $(HANDOFF_RESULTS)/final.def > $(HANDOFF_TEST)/no_vss.log 2>&1
	@grep -q "VSS pins are not the 10 M9 straps" $(HANDOFF_TEST)/no_vss.log
	awk -F, -v OFS=, 'NR == FNR { position[$$1] = $$4; next } \
	  $$1 == "s_axis_tdata[0]" { $$4 = position["s_axis_tdata[1]"] } $$1 == "s_axis_tdata[1]" { $$4 = position["s_axis_tdata[0]"] } \
	  { print }' $(HANDOFF)/$(VIEW_NAME)_pins.csv $(HANDOFF)/$(VIEW_NAME)_pins.csv > $(HANDOFF_TEST)/swapped.csv
	-python3 scripts/check_handoff.py pins $(HANDOFF_TEST)/swapped.csv > $(HANDOFF_TEST)/swapped.log 2>&1
	@grep -q "south pin 4 from the west is s_axis_tdata.1., the interface has s_axis_tdata.0." $(HANDOFF_TEST)/swapped.log
	sed -e 's/\.Y(scan_out\[3\])/.Y(scan_out_swap)/' -e 's/\.Y(scan_out\[4\])/.Y(scan_out[3])/' \
	  -e 's/\.Y(scan_out_swap)/.Y(scan_out[4])/' $(HANDOFF_RESULTS)/final.v > $(HANDOFF_TEST)/swapped_chains.v
	-python3 scripts/handoff_views.py scan $(HANDOFF_TEST)/swapped_chains.v $(HANDOFF_TEST)/swapped_chains.csv \
	  > $(HANDOFF_TEST)/swapped_chains.log 2>&1
	@grep -q "scan: chain 3 ends at scan_out.4." $(HANDOFF_TEST)/swapped_chains.log
	(cat $(HANDOFF)/$(VIEW_NAME)_func_ss.sdc; echo "set_port_budget 400 [get_ports sts_ready]") > $(HANDOFF_TEST)/unknown.sdc
	-VIEW_LIBS="$(filter %INVBUF_RVT_SS_nldm_220122.lib.gz,$(FLOW_LIBS)) $(HANDOFF)/$(VIEW_NAME)_ss.lib" \
	  NETLIST=$(HANDOFF_WORK)/$(VIEW_NAME)_wrap.v TOP=$(VIEW_NAME)_wrap PLAIN_SDC=$(HANDOFF_TEST)/unknown.sdc \
	  SLACKS=$(HANDOFF_TEST)/unknown.tsv $(HANDOFF_STA) scripts/handoff_sdc_check.tcl > $(HANDOFF_TEST)/unknown.log 2>&1
	@grep -q "unknown.sdc does not read: .*set_port_budget" $(HANDOFF_TEST)/unknown.log
	(cat $(HANDOFF)/$(VIEW_NAME)_func_ss.sdc; echo "set_load 5 [get_ports sts_data_valid]") > $(HANDOFF_TEST)/unmatched.sdc
	-VIEW_LIBS="$(filter %INVBUF_RVT_SS_nldm_220122.lib.gz,$(FLOW_LIBS)) $(HANDOFF)/$(VIEW_NAME)_ss.lib" \
	  NETLIST=$(HANDOFF_WORK)/$(VIEW_NAME)_wrap.v TOP=$(VIEW_NAME)_wrap PLAIN_SDC=$(HANDOFF_TEST)/unmatched.sdc \
	  SLACKS=$(HANDOFF_TEST)/unmatched.tsv $(HANDOFF_STA) scripts/handoff_sdc_check.tcl > $(HANDOFF_TEST)/unmatched.log 2>&1
	@grep -q "unmatched.sdc reads with messages" $(HANDOFF_TEST)/unmatched.log
	awk '$$1 == "set_input_delay" && / -max / && /sts_ready/ { $$2 = $$2 + 1 } { print }' $(HANDOFF)/$(VIEW_NAME)_func_ss.sdc \
	  > $(HANDOFF_TEST)/budget_off.sdc
	VIEW_LIBS="$(call handoff_libs,ss)" NETLIST=$(HANDOFF_RESULTS)/final.v TOP=$(DESIGN) SPEF=$(HANDOFF_RESULTS)/final.spef \
	  PLAIN_SDC=$(HANDOFF_TEST)/budget_off.sdc SLACKS=$(HANDOFF_TEST)/budget_off.tsv \
	  $(HANDOFF_STA) scripts/handoff_sdc_check.tcl > $(HANDOFF_TEST)/budget_off.log 2>&1
	-python3 scripts/check_handoff.py slacks $(HANDOFF_WORK)/func_ss_project.tsv $(HANDOFF_TEST)/budget_off.tsv \
	  > $(HANDOFF_TEST)/budget_off_slacks.log 2>&1
	@grep -q "sts_ready setup: .* with the project's constraints" $(HANDOFF_TEST)/budget_off_slacks.log
	$(if $(VIEW_RENAMED),sed 's/^  FOREIGN $(VIEW_NAME) /  FOREIGN $(DESIGN) /' $(HANDOFF)/$(VIEW_NAME).lef > $(HANDOFF_TEST)/old_foreign.lef; \
	  python3 scripts/check_handoff.py names $(HANDOFF_RESULTS)/final.gds $(HANDOFF_TEST)/old_foreign.lef --cell $(VIEW_NAME) \
	    --old $(DESIGN) > $(HANDOFF_TEST)/old_name.log 2>&1; \
	  grep -q "final.gds: top cell $(DESIGN). not $(VIEW_NAME)" $(HANDOFF_TEST)/old_name.log && \
	  grep -q "old_foreign.lef: foreign cell $(DESIGN). not $(VIEW_NAME)" $(HANDOFF_TEST)/old_name.log && \
	  grep -q "old_foreign.lef: line [0-9]* names $(DESIGN): FOREIGN" $(HANDOFF_TEST)/old_name.log && \
	  grep -q "^check_handoff names: 3 faults" $(HANDOFF_TEST)/old_name.log)
	@echo "handoff-test: each planted fault was found"

# clock report: insertion, spread, SRAM offsets and pins

report-cts: $(REPORTS)/cts_clock.txt

$(REPORTS)/cts_clock.txt: $(RESULTS)/4_cts.odb flow/report_cts.tcl
	RESULTS_DIR=$(RESULTS) REPORTS_DIR=$(REPORTS) PLATFORM_DIR=$(PLATFORM_DIR) SLOW_LIBS="$(FLOW_LIBS)" FAST_LIBS="$(FAST_LIBS)" \
	  $(call run_pnr,flow/report_cts.tcl,$(LOGS)/4_report.log)
	@cat $@

# reports at placement: worst paths, syndrome loop stages, congestion
report: $(REPORTS)/place_timing.txt

$(REPORTS)/place_timing.txt: $(RESULTS)/3_place.odb flow/report_place.tcl
	RESULTS_DIR=$(RESULTS) REPORTS_DIR=$(REPORTS) PLATFORM_DIR=$(PLATFORM_DIR) FLOW_LIBS="$(FLOW_LIBS)" \
	  $(call run_pnr,flow/report_place.tcl,$(LOGS)/3_report.log)

# static drop of the grid, estimated at placement, with the macro power that each grade's limits assume
IR_MACRO_MW_1000 := fakeram_256x128 3.5 fakeram_256x64 2.0 fakeram7_256x34 1.0
IR_MACRO_MW_800 := fakeram_256x128 4.4 fakeram_256x64 2.5 fakeram7_256x34 1.25
ir: $(RESULTS)/3_place.odb flow/ir_estimate.tcl
	RESULTS_DIR=$(RESULTS) REPORTS_DIR=$(REPORTS) PLATFORM_DIR=$(PLATFORM_DIR) IR_LIBS="$(subst _SS_,_TT_,$(FLOW_LIBS))" \
	  IR_MACRO_MW="$(IR_MACRO_MW_$(CORE_PERIOD_PS))" \
	  $(call run_pnr,flow/ir_estimate.tcl,$(LOGS)/3_ir.log)
	@grep -h "Percentage drop" $(REPORTS)/place_ir_VDD.txt $(REPORTS)/place_ir_VSS.txt

# checks on the placed design
check-flow: $(RESULTS)/3_place.odb
	RESULTS_DIR=$(RESULTS) FLOW_LIBS="$(FLOW_LIBS)" FLOW_SDC=constraints/ldpc_dec_flow.sdc \
	  $(call run_pnr,flow/check_placed.tcl,$(LOGS)/3_check.log)
	@if grep -E "$(PNR_UNMATCHED)" $(LOGS)/3_check.log; then echo "check-flow: a constraint matches nothing"; false; fi
	@echo "check-flow: passed"

check-floorplan: $(RESULTS)/3_place.def
	PLATFORM_DIR=$(PLATFORM_DIR) DEF=$(RESULTS)/3_place.def FLOW_CONFIG=$(FLOW_CONFIG) \
	  $(PIN) openroad -exit -no_splash scripts/check_floorplan.tcl

# the check must reject a placed design with known faults
check-floorplan-test: $(RESULTS)/3_place.def
	-PLATFORM_DIR=$(PLATFORM_DIR) DEF=$(RESULTS)/3_place.def FLOW_CONFIG=$(FLOW_CONFIG) \
	  EDIT=tests/cases/floorplan_faults.tcl $(PIN) openroad -exit -no_splash scripts/check_floorplan.tcl \
	  > $(LOGS)/check_floorplan_test.log 2>&1
	@grep "^fault:" $(LOGS)/check_floorplan_test.log || true
	@grep -q "south pin 3 is s_axis_tdata.1., not s_axis_tdata.0." $(LOGS)/check_floorplan_test.log
	@grep -q "macro $(TABLE_TURNED)" $(LOGS)/check_floorplan_test.log
	@grep -q "lies within the halo of u_page0.u_macro" $(LOGS)/check_floorplan_test.log
	@grep -q "die is 0.000 0.000 194.886 152.550, not the fixed 0.000 0.000 194.886 152.280" $(LOGS)/check_floorplan_test.log
	@grep -q "the longest clk chain, chain 0 with [0-9]* flip-flops, stands [0-9.]*% above the mean" $(LOGS)/check_floorplan_test.log
	@grep -q "^check_floorplan: [0-9]* faults" $(LOGS)/check_floorplan_test.log
	@echo "check-floorplan-test: each planted fault was found"

equiv: $(RESULTS)/3_place.def
	$(call run_equiv,$(CURDIR)/$(BUILD)/equiv,$(RESULTS)/3_place.v,$(SYNTH_REPORTS)/stages)

ci-flow: place check-flow equiv check-floorplan

# the derivative through placement: its floorplan and utilization checks, the pin comparison with
# release 1.3's views and its planted faults, and sign-off's early checks
COMPACT_MAKE = $(MAKE) --no-print-directory LAYOUT=compact
.PHONY: ci-compact
ci-compact:
	$(COMPACT_MAKE) place
	$(COMPACT_MAKE) -k pin-compare pin-compare-test check-floorplan utilization CHECK_DB=$(COMPACT_RESULTS)/3_place.odb
	$(COMPACT_MAKE) ci-early

# the parity derivative from its own netlist through placement: its synthesis, the equivalence
# proof of its placed netlist, its floorplan, utilization and pin checks, and sign-off's early
# checks
PARITY_MAKE = $(MAKE) --no-print-directory LAYOUT=parity
.PHONY: ci-parity ci-function-parity
ci-parity:
	$(PARITY_MAKE) place
	$(PARITY_MAKE) -k equiv pin-compare check-floorplan utilization CHECK_DB=$(PARITY_RESULTS)/3_place.odb
	$(PARITY_MAKE) ci-early

ci-function-parity:
	$(PIN) signoff run signoff/$(DESIGN)_parity.toml -j $(THREADS) --only lock,design,bench,coverage,mutants \
	  --out build/signoff_ci_parity
	$(PIN) signoff run signoff/$(DESIGN)_parity_1g25.toml -j $(THREADS) --only lock,design,bench \
	  --out build/signoff_ci_parity_1g25

# continuous integration: the model's checks, sign-off's function checks, the flow through placement
# with its own checks, sign-off's early checks on the placed design, the simulations of the placed
# netlist and the planted-fault tests of the project's own checks; every step runs, with its log in
# build/ci, and the last line counts them
CI_STEPS := model-check grade-design ci-function ci-function-parity ci-flow ci-early check-floorplan-test ci-compact ci-parity \
  utilization utilization-test gated-share gated-share-test gate-enables gate-enables-test scan-sim scan-sim-test \
  xprop-sim xprop-sim-test gating-sim gating-sim-test mutant-proof mutant-proof-test rtl-equiv rtl-equiv-test \
  rtl-equiv-netlist-test

.PHONY: model-check grade-design ci-function ci-early
model-check:
	$(PIN) python3 -m pytest -q model

# the grade's design description is the specification's with the core clock at 0.8 ns
grade-design:
	@mkdir -p build/grade
	sed 's/{"port": "clk", "period_ns": 1.0, "target_ns": 1.0}/{"port": "clk", "period_ns": 0.8, "target_ns": 0.8}/' \
	  design.json > build/grade/design_1g25.json
	@test "$$(diff design.json build/grade/design_1g25.json | grep -c '^>')" = 1 || (echo "grade-design: design.json has no 1.0 ns clk line"; exit 1)
	@diff -u design_1g25.json build/grade/design_1g25.json || (echo "grade-design: design_1g25.json differs from design.json beyond the clock"; exit 1)
	@echo "grade-design: design_1g25.json is design.json with clk at 0.8 ns"

ci-function:
	$(PIN) signoff run signoff/$(DESIGN).toml -j $(THREADS) --only lock,design,bench,coverage,mutants \
	  --out build/signoff_ci
	$(PIN) signoff run signoff/$(DESIGN)_1g25.toml -j $(THREADS) --only lock,design,bench \
	  --out build/signoff_ci_1g25

# the layout's two grades side by side, each with its own log
ci-early: $(RESULTS)/3_place.def
	@mkdir -p build/signoff_ci_early
	status=0; jobs=""; \
	for grade in $(GRADES); do \
	  $(PIN) signoff run signoff/$$grade.toml -j $(THREADS) --early $(RESULTS)/3_place.def --out build/signoff_ci_early/$$grade \
	    > build/signoff_ci_early/$$grade.log 2>&1 & jobs="$$jobs $$!"; \
	done; \
	for job in $$jobs; do wait $$job || status=1; done; \
	tail -n 2 $(foreach grade,$(GRADES),build/signoff_ci_early/$(grade).log); \
	exit $$status

# Lanes run side by side, each on its own cores: the planted netlist proof, the other proofs on
# the RTL, the flow with every step that reads its results, and the rest (scripts/ci_lanes.sh). A
# step that reads the flow's results must be listed in CI_FLOW_STEPS, or it would start a second
# flow in the same folder.
CI_PLANT_STEPS := rtl-equiv-netlist-test
CI_PROOF_STEPS := rtl-equiv-test rtl-equiv mutant-proof mutant-proof-test
CI_FLOW_STEPS := ci-flow ci-early check-floorplan-test ci-compact utilization utilization-test gated-share gated-share-test \
  gate-enables gate-enables-test scan-sim scan-sim-test xprop-sim

ci:
	@MAKE="$(MAKE)" scripts/ci_lanes.sh "$(filter $(CI_PLANT_STEPS),$(CI_STEPS))" "$(filter $(CI_PROOF_STEPS),$(CI_STEPS))" \
	  "$(filter $(CI_FLOW_STEPS),$(CI_STEPS))" "$(filter-out $(CI_PLANT_STEPS) $(CI_PROOF_STEPS) $(CI_FLOW_STEPS),$(CI_STEPS))"

# picture of the placement
picture: $(REPORTS)/place.png

$(REPORTS)/place.png: $(RESULTS)/3_place.def scripts/picture.tcl
	QT_QPA_PLATFORM=offscreen PLATFORM_DIR=$(PLATFORM_DIR) DEF=$(RESULTS)/3_place.def IMAGE=$@ \
	  $(PIN) openroad -exit -no_splash scripts/picture.tcl > $(LOGS)/picture.log 2>&1

clean-flow:
	rm -rf $(BUILD)

FORCE:
