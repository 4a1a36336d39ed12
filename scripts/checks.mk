# measurement and closure checks
# Tables go to build/checks/PERIOD/STEM/NAME.txt (build/checks_compact for the derivative), where PERIOD is the core period in ps that the
# constraints were read with and STEM names the database. A -test target passes
# only when its check fails on the planted fault with the expected message.
CHECK_ROOT ?= build/checks
CHECKS := $(CHECK_ROOT)/$(CORE_PERIOD_PS)ps
CHECK_CPUS ?= 8-10
CHECK_THREADS ?= 3
CHECK_PIN := taskset -c $(CHECK_CPUS)
CHECK_DB ?= $(RESULTS)/3_place.odb
# a routed database is timed with the flow's SPEF of the same name, where there is one
CHECK_SPEF ?= $(wildcard $(basename $(CHECK_DB)).spef)
TREE_SPEF ?= $(wildcard $(basename $(TREE_DB)).spef)
CHECK_SDC := constraints/ldpc_dec_func.sdc
FLOORPLAN_DB ?= $(RESULTS)/2_floorplan.odb
PLACED_DB := $(RESULTS)/3_place.odb
CHECK_OUT = $(CHECKS)/$(basename $(notdir $(CHECK_DB)))
TEST_OUT := $(CHECKS)/tests

# The planted faults name a macro of the layout: a wrapper's one macro, or the first of the parity
# derivative's 34-bit macros. Its wrappers hold four of them, the table two.
ifeq ($(LAYOUT),parity)
fault_macro = $(1).u_macro0
TABLE_MACROS := u_table.u_macro0, u_table.u_macro1
GATED_WITHOUT_PAGE0 := 18 of 22
TABLE_TURNED := u_table.u_macro0 is MY, not MX
else
fault_macro = $(1).u_macro
TABLE_MACROS := u_table.u_macro
GATED_WITHOUT_PAGE0 := 5 of 6
TABLE_TURNED := u_table.u_macro is MY, not R0
endif

# the latest database with a clock tree, if the flow has made one
TREE_DB ?= $(firstword $(wildcard $(RESULTS)/6_final.odb $(RESULTS)/5_route.odb $(RESULTS)/4_cts.odb))

CHECK_NAMES := stage-table fanout clone-fanout vt-share utilization clock-report macro-pins gated-share gate-enables hold-buffers
.PHONY: checks checks-test $(CHECK_NAMES) $(addsuffix -test,$(CHECK_NAMES))
checks: $(CHECK_NAMES)
checks-test: $(addsuffix -test,$(CHECK_NAMES))

# $(1) script, $(2) database, $(3) report, $(4) log, $(5) further variables
define run_check
	@test -f $(2) || (echo "$(1): no database $(2)"; false)
	@mkdir -p $(dir $(3)) $(dir $(4))
	@echo "$(1) on $(2)$(if $(5), with $(5))"
	@CHECK_DB=$(2) REPORT=$(3) CHECK_SDC=$(CHECK_SDC) SPEF=$(CHECK_SPEF) PLATFORM_DIR=$(PLATFORM_DIR) FLOW_CONFIG=$(FLOW_CONFIG) \
	  FLOW_LIBS="$(FLOW_LIBS)" $(5) $(CHECK_PIN) $(PNR_BIN) -threads $(CHECK_THREADS) -exit $(1) > $(4) 2>&1
endef

# the same, expected to fail; the log is kept for the test's own greps
define run_fault
	@test -f $(2) || (echo "$(1): no database $(2)"; false)
	@mkdir -p $(dir $(3)) $(dir $(4))
	@echo "$(1) on $(2)$(if $(5), with $(5)), which must fail"
	@! CHECK_DB=$(2) REPORT=$(3) CHECK_SDC=$(CHECK_SDC) SPEF= PLATFORM_DIR=$(PLATFORM_DIR) FLOW_CONFIG=$(FLOW_CONFIG) \
	  FLOW_LIBS="$(FLOW_LIBS)" $(5) $(CHECK_PIN) $(PNR_BIN) -threads $(CHECK_THREADS) -exit $(1) > $(4) 2>&1
endef

# syndrome loop stages
stage-table:
	$(call run_check,scripts/stage_table.tcl,$(CHECK_DB),$(CHECK_OUT)/stage_table.txt,$(CHECK_OUT)/stage_table.log,REPORT_PATHS=$(CHECK_OUT)/stage_paths.txt) \
	  || (tail -12 $(CHECK_OUT)/stage_table.log; false)
	@cat $(CHECK_OUT)/stage_table.txt

stage-table-test:
	$(call run_fault,scripts/stage_table.tcl,$(PLACED_DB),$(TEST_OUT)/stage_faults.txt,$(TEST_OUT)/stage_faults.log,REPORT_PATHS=$(TEST_OUT)/stage_faults_paths.txt EDIT=tests/cases/stage_faults.tcl)
	@grep "^spread" $(TEST_OUT)/stage_faults.log
	@grep -q "^stage_table: failed" $(TEST_OUT)/stage_faults.log
	@grep -q "^L4 .*u_flip.l3_rev\[481\]" $(TEST_OUT)/stage_faults.log
	$(call run_fault,scripts/stage_table.tcl,$(PLACED_DB),$(TEST_OUT)/stage_no_path.txt,$(TEST_OUT)/stage_no_path.log,REPORT_PATHS=$(TEST_OUT)/stage_no_path_paths.txt EDIT=tests/cases/stage_no_path.tcl)
	@grep "finds no path" $(TEST_OUT)/stage_no_path.log
	@grep -q "^stage_table: stage L2 finds no path" $(TEST_OUT)/stage_no_path.log
	@echo "stage-table-test: the moved L3 flip-flop and the cut L2 stage were both reported"

# fanout of registers
fanout:
	$(call run_check,scripts/fanout.tcl,$(CHECK_DB),$(CHECK_OUT)/fanout.txt,$(CHECK_OUT)/fanout.log) \
	  || (tail -28 $(CHECK_OUT)/fanout.log; false)
	@cat $(CHECK_OUT)/fanout.txt

fanout-test:
	$(call run_fault,scripts/fanout.tcl,$(PLACED_DB),$(TEST_OUT)/fanout_merged.txt,$(TEST_OUT)/fanout_merged.log,EDIT=tests/cases/merge_copies.tcl)
	@grep "^largest fanout" $(TEST_OUT)/fanout_merged.log
	@grep -F 'u_ctrl.fwd_low_shift\[0\]$$_DFFE_PP_' $(TEST_OUT)/fanout_merged.txt
	@grep -q "^fanout: failed" $(TEST_OUT)/fanout_merged.log
	@awk '$$1 == "u_ctrl.fwd_low_shift\\[0\\]$$_DFFE_PP_" && $$3 > 24 { found = 1 } END { exit !found }' $(TEST_OUT)/fanout_merged.txt
	@echo "fanout-test: the merged shift copy was found over the limit"

# register cloning in the repair step, tried on a copy of the placed design
clone-fanout:
	$(call run_check,flow/clone_fanout.tcl,$(PLACED_DB),$(CHECKS)/clone/clone_fanout.txt,$(CHECKS)/clone/clone_fanout.log,CLONE_OUT=$(CHECKS)/clone/3_place_cloned) \
	  || (tail -30 $(CHECKS)/clone/clone_fanout.log; false)
	@cat $(CHECKS)/clone/clone_fanout.txt

# A synchronizer stage that the hook holds back can still miss the limit, so the run's status is
# not the test's; the greps are.
clone-fanout-test:
	@mkdir -p $(TEST_OUT)
	@echo "flow/clone_fanout.tcl on $(PLACED_DB) with EDIT=tests/cases/merge_copies.tcl"
	-@CHECK_DB=$(PLACED_DB) REPORT=$(TEST_OUT)/clone_merged.txt CHECK_SDC=$(CHECK_SDC) PLATFORM_DIR=$(PLATFORM_DIR) \
	  FLOW_LIBS="$(FLOW_LIBS)" EDIT=tests/cases/merge_copies.tcl $(CHECK_PIN) $(PNR_BIN) -threads $(CHECK_THREADS) \
	  -exit flow/clone_fanout.tcl > $(TEST_OUT)/clone_merged.log 2>&1
	@grep -E "^(before|after|legal|held|clone_fanout)" $(TEST_OUT)/clone_merged.log
	@grep -qF 'clone u_ctrl.fwd_low_shift\[0\]$$_DFFE_PP_ ' $(TEST_OUT)/clone_merged.log
	@grep -q "^legal: detailed placement and check_placement passed" $(TEST_OUT)/clone_merged.log
	@grep -q "^after: .* 0 registers over the limit" $(TEST_OUT)/clone_merged.log
	$(call run_fault,flow/clone_fanout.tcl,$(PLACED_DB),$(TEST_OUT)/clone_sync.txt,$(TEST_OUT)/clone_sync.log,EDIT=tests/cases/sync_fanout.tcl)
	@grep -E "^(held|clone_fanout)" $(TEST_OUT)/clone_sync.log
	@grep -qF 'held back: u_rst_sync.q$$_DFF_P_ drives' $(TEST_OUT)/clone_sync.log
	@grep -q "^clone_fanout: the limit is still missed, largest fanout [0-9]* loads on u_rst_sync.q" $(TEST_OUT)/clone_sync.log
	@echo "clone-fanout-test: the merged shift copy was cloned back under the limit with placement legal, and the loaded synchronizer stage was held back"

# share of SLVT cells
vt-share:
	$(call run_check,scripts/vt_share.tcl,$(CHECK_DB),$(CHECK_OUT)/vt_share.txt,$(CHECK_OUT)/vt_share.log) \
	  || (tail -14 $(CHECK_OUT)/vt_share.log; false)
	@cat $(CHECK_OUT)/vt_share.txt

vt-share-test:
	$(call run_fault,scripts/vt_share.tcl,$(PLACED_DB),$(TEST_OUT)/vt_swapped.txt,$(TEST_OUT)/vt_swapped.log,EDIT=tests/cases/vt_swap.tcl)
	@grep "^SLVT share" $(TEST_OUT)/vt_swapped.log
	@grep -q "^vt_share: failed" $(TEST_OUT)/vt_swapped.log
	@echo "vt-share-test: a design with a third of its cells in SLVT was rejected"

# utilization, starting and current
utilization:
	$(call run_check,scripts/utilization.tcl,$(FLOORPLAN_DB),$(CHECKS)/2_floorplan/utilization.txt,$(CHECKS)/2_floorplan/utilization.log) \
	  || (tail -16 $(CHECKS)/2_floorplan/utilization.log; false)
	@cat $(CHECKS)/2_floorplan/utilization.txt
	$(call run_check,scripts/utilization.tcl,$(CHECK_DB),$(CHECK_OUT)/utilization.txt,$(CHECK_OUT)/utilization.log) \
	  || (tail -16 $(CHECK_OUT)/utilization.log; false)
	@cat $(CHECK_OUT)/utilization.txt

utilization-test:
	$(call run_fault,scripts/utilization.tcl,$(FLOORPLAN_DB),$(TEST_OUT)/outline.txt,$(TEST_OUT)/outline.log,EDIT=tests/cases/outline_faults.tcl)
	@grep -E "^(core|starting)" $(TEST_OUT)/outline.log
	@grep -q "^core aspect 1.4[0-9]*, not 1.3" $(TEST_OUT)/outline.log
	@grep -q "^core [0-9. ]* is not the fixed outline" $(TEST_OUT)/outline.log
	@echo "utilization-test: the widened outline failed on both aspect and the fixed outline"

# clock tree: insertion, skew and the SRAMs' early clock
clock-report:
	@test -n "$(TREE_DB)" || (echo "clock-report: no database with a clock tree in $(RESULTS)"; false)
	$(call run_check,scripts/clock_report.tcl,$(TREE_DB),$(CHECKS)/$(basename $(notdir $(TREE_DB)))/clock_report.txt,$(CHECKS)/$(basename $(notdir $(TREE_DB)))/clock_report.log,SPEF=$(TREE_SPEF)) \
	  || (tail -30 $(CHECKS)/$(basename $(notdir $(TREE_DB)))/clock_report.log; false)
	@cat $(CHECKS)/$(basename $(notdir $(TREE_DB)))/clock_report.txt

clock-report-test:
	$(call run_fault,scripts/clock_report.tcl,$(PLACED_DB),$(TEST_OUT)/clock_no_tree.txt,$(TEST_OUT)/clock_no_tree.log)
	@grep "no clock tree" $(TEST_OUT)/clock_no_tree.log
	@grep -q "^clock_report: failed, .* has no clock tree" $(TEST_OUT)/clock_no_tree.log
	@test -n "$(TREE_DB)" || (echo "clock-report-test: no database with a clock tree, so the late macro clock is untried"; false)
	$(call run_fault,scripts/clock_report.tcl,$(TREE_DB),$(TEST_OUT)/clock_late_macro.txt,$(TEST_OUT)/clock_late_macro.log,SPEF= EDIT=tests/cases/late_macro_clock.tcl FAULT_MACRO=$(call fault_macro,u_page0))
	@grep "^$(call fault_macro,u_page0)" $(TEST_OUT)/clock_late_macro.log
	@grep -q "^$(call fault_macro,u_page0): early by [-0-9.]* ps at ff, less than 60 ps" $(TEST_OUT)/clock_late_macro.log
	$(call run_fault,scripts/clock_report.tcl,$(TREE_DB),$(TEST_OUT)/clock_slow_enable.txt,$(TEST_OUT)/clock_slow_enable.log,SPEF= EDIT=tests/cases/slow_gate_enable.tcl)
	@grep -E "^(fault|u_page0.u_macro)" $(TEST_OUT)/clock_slow_enable.log
	@grep -q "^$(call fault_macro,u_page0): the enable of u_page0.u_gate.u_icg misses setup by [0-9.]* ps at ss" $(TEST_OUT)/clock_slow_enable.log
	@grep -q "^clock_report: failed" $(TEST_OUT)/clock_slow_enable.log
	@echo "clock-report-test: the placed design, the late page buffer clock and the slow enable of its gate were all rejected"

# hold buffers by class and cause, on the latest database with a clock tree
hold-buffers:
	@test -n "$(TREE_DB)" || (echo "hold-buffers: no database with a clock tree in $(RESULTS)"; false)
	$(call run_check,scripts/hold_buffers.tcl,$(TREE_DB),$(CHECKS)/$(basename $(notdir $(TREE_DB)))/hold_buffers.txt,$(CHECKS)/$(basename $(notdir $(TREE_DB)))/hold_buffers.log) \
	  || (tail -20 $(CHECKS)/$(basename $(notdir $(TREE_DB)))/hold_buffers.log; false)
	@cat $(CHECKS)/$(basename $(notdir $(TREE_DB)))/hold_buffers.txt

hold-buffers-test:
	$(call run_fault,scripts/hold_buffers.tcl,$(PLACED_DB),$(TEST_OUT)/hold_no_tree.txt,$(TEST_OUT)/hold_no_tree.log)
	@grep "^hold_buffers:" $(TEST_OUT)/hold_no_tree.log
	@grep -q "^hold_buffers: failed, .* has no clock tree" $(TEST_OUT)/hold_no_tree.log
	@test -n "$(TREE_DB)" || (echo "hold-buffers-test: no database with a clock tree, so the unmarked buffers are untried"; false)
	$(call run_fault,scripts/hold_buffers.tcl,$(TREE_DB),$(TEST_OUT)/hold_unmarked.txt,$(TEST_OUT)/hold_unmarked.log,EDIT=tests/cases/hold_unmarked.tcl)
	@grep "^hold_" $(TEST_OUT)/hold_unmarked.log
	@grep -q "^hold_buffers: failed, no cell of .* is named as the repair names its hold buffers" $(TEST_OUT)/hold_unmarked.log
	@echo "hold-buffers-test: the placed design and the database with its hold buffers renamed were both rejected"

# SRAM pins
macro-pins:
	$(call run_check,scripts/macro_pins.tcl,$(CHECK_DB),$(CHECK_OUT)/macro_pins.txt,$(CHECK_OUT)/macro_pins.log,REPORT_PINS=$(CHECK_OUT)/macro_pin_list.txt) \
	  || (tail -40 $(CHECK_OUT)/macro_pins.log; false)
	@cat $(CHECK_OUT)/macro_pins.txt

macro-pins-test:
	$(call run_fault,scripts/macro_pins.tcl,$(PLACED_DB),$(TEST_OUT)/macro_pin_faults.txt,$(TEST_OUT)/macro_pin_faults.log,REPORT_PINS=$(TEST_OUT)/macro_pin_faults_list.txt EDIT=tests/cases/macro_pin_faults.tcl FAULT_MACRO=$(call fault_macro,u_flag1))
	@grep "^macro_pins: " $(TEST_OUT)/macro_pin_faults.log
	@grep -q "^macro_pins: no path through $(call fault_macro,u_flag1)/we_in" $(TEST_OUT)/macro_pin_faults.log
	@grep -q "^macro_pins: failed, 1 pins could not be measured" $(TEST_OUT)/macro_pin_faults.log
	$(call run_fault,scripts/macro_pins.tcl,$(PLACED_DB),$(TEST_OUT)/sram_gate_enable_open.txt,$(TEST_OUT)/sram_gate_enable_open.log,REPORT_PINS=$(TEST_OUT)/sram_gate_enable_open_list.txt EDIT=tests/cases/sram_gate_enable_open.tcl)
	@grep "^macro_pins: " $(TEST_OUT)/sram_gate_enable_open.log
	@grep -q "^macro_pins: no path through u_flag1.u_gate.u_icg/ENA" $(TEST_OUT)/sram_gate_enable_open.log
	@grep -q "^macro_pins: failed, 1 pins could not be measured" $(TEST_OUT)/sram_gate_enable_open.log
	@echo "macro-pins-test: the open write enable of u_flag1 and the open enable of its clock gate were found"

# flip-flops behind clock gates, and the gates' test enable
gated-share:
	$(call run_check,scripts/gated_share.tcl,$(CHECK_DB),$(CHECK_OUT)/gated_share.txt,$(CHECK_OUT)/gated_share.log) \
	  || (grep "^gated_share: " $(CHECK_OUT)/gated_share.log | head -20; false)
	@cat $(CHECK_OUT)/gated_share.txt

gated-share-test:
	$(call run_fault,scripts/gated_share.tcl,$(PLACED_DB),$(TEST_OUT)/gate_tied.txt,$(TEST_OUT)/gate_tied.log,EDIT=tests/cases/gate_test_tied.tcl)
	@grep -E "^(fault|gated_share):" $(TEST_OUT)/gate_tied.log
	@grep -q "^gated_share: .* has its test enable from fault_tie (TIELOx1_ASAP7_75t_L), not from scan_en$$" $(TEST_OUT)/gate_tied.log
	@! grep -q "below the floor" $(TEST_OUT)/gate_tied.log
	@grep -q "^gated_share: failed" $(TEST_OUT)/gate_tied.log
	$(call run_fault,scripts/gated_share.tcl,$(PLACED_DB),$(TEST_OUT)/gated_free_clock.txt,$(TEST_OUT)/gated_free_clock.log,EDIT=tests/cases/gated_free_clock.tcl)
	@grep -E "^(fault|gated_share):" $(TEST_OUT)/gated_free_clock.log
	@grep -q "^gated_share: the gated share [0-9.]*% is below the floor of [0-9.]*%$$" $(TEST_OUT)/gated_free_clock.log
	@grep -q "^u_synd.g_bank.*row  *128 " $(TEST_OUT)/gated_free_clock.log
	@grep -q "^gated_share: failed" $(TEST_OUT)/gated_free_clock.log
	$(call run_fault,scripts/gated_share.tcl,$(PLACED_DB),$(TEST_OUT)/gated_synchronizer.txt,$(TEST_OUT)/gated_synchronizer.log,EDIT=tests/cases/gated_synchronizer.tcl)
	@grep -E "^(fault|gated_share):" $(TEST_OUT)/gated_synchronizer.log
	@grep -q "^gated_share: u_rst_sync.meta.* must see every clock edge but is behind a clock gate$$" $(TEST_OUT)/gated_synchronizer.log
	@grep -q "^gated_share: failed" $(TEST_OUT)/gated_synchronizer.log
	$(call run_fault,scripts/gated_share.tcl,$(PLACED_DB),$(TEST_OUT)/sram_gate_idle.txt,$(TEST_OUT)/sram_gate_idle.log,EDIT=tests/cases/sram_gate_idle.tcl)
	@grep -E "^(fault|gated_share):" $(TEST_OUT)/sram_gate_idle.log
	@grep -q "^gated_share: u_page0.u_gate.u_icg clocks no flip-flop and no macro$$" $(TEST_OUT)/sram_gate_idle.log
	@grep -q "^$(GATED_WITHOUT_PAGE0) SRAM macros behind a clock gate$$" $(TEST_OUT)/sram_gate_idle.log
	@grep -q "^gated_share: failed" $(TEST_OUT)/sram_gate_idle.log
	@echo "gated-share-test: the tied test enable, the register file on the free clock, the gated synchronizer and the idle SRAM gate were all rejected"

# no port in the fan-in of a clock gate's enable
gate-enables:
	$(call run_check,scripts/gate_enables.tcl,$(CHECK_DB),$(CHECK_OUT)/gate_enables.txt,$(CHECK_OUT)/gate_enables.log) \
	  || (grep "^gate_enables: " $(CHECK_OUT)/gate_enables.log | head -20; false)
	@grep "^gate_enables: " $(CHECK_OUT)/gate_enables.log

gate-enables-test:
	$(call run_fault,scripts/gate_enables.tcl,$(PLACED_DB),$(TEST_OUT)/gate_enable_port.txt,$(TEST_OUT)/gate_enable_port.log,EDIT=tests/cases/gate_enable_port.tcl)
	@grep -E "^(fault|gate_enables):" $(TEST_OUT)/gate_enable_port.log
	@grep -q "^gate_enables: u_stream.* has sts_ready in the fan-in of its enable$$" $(TEST_OUT)/gate_enable_port.log
	@grep -q "^gate_enables: failed, 1 of [0-9]* clock gates have a faulty enable$$" $(TEST_OUT)/gate_enable_port.log
	$(call run_fault,scripts/gate_enables.tcl,$(PLACED_DB),$(TEST_OUT)/sram_gate_enable.txt,$(TEST_OUT)/sram_gate_enable.log,EDIT=tests/cases/sram_gate_enable.tcl)
	@grep -E "^(fault|gate_enables):" $(TEST_OUT)/sram_gate_enable.log
	@grep -q "^gate_enables: u_table.u_gate.u_icg, the gate of $(TABLE_MACROS), takes its enable from .*, which is behind the clock gate " $(TEST_OUT)/sram_gate_enable.log
	@grep -q "^gate_enables: failed, 1 of [0-9]* clock gates have a faulty enable$$" $(TEST_OUT)/sram_gate_enable.log
	$(call run_fault,scripts/gate_enables.tcl,$(PLACED_DB),$(TEST_OUT)/sram_ungated.txt,$(TEST_OUT)/sram_ungated.log,EDIT=tests/cases/sram_ungated.tcl)
	@grep -E "^(fault|gate_enables):" $(TEST_OUT)/sram_ungated.log
	@grep -q "^gate_enables: failed, none of the [0-9]* macros is clocked through a clock gate$$" $(TEST_OUT)/sram_ungated.log
	@echo "gate-enables-test: the gate enabled from sts_ready, the SRAM gate enabled from a gated register and the macros taken off their gates were rejected"
