.PHONY: gating-sim gating-sim-test

GATING_DIR := $(SIM_DIR)/gating
GATING_CPUS ?= 13
GATING_RUNS ?=
GATING_RTL_ROOT ?= .
GATING_DESIGN ?= $(DESIGN_JSON)
GATING_SIM = taskset -c $(GATING_CPUS) python3 tests/gating/gating_sim.py --design $(GATING_DESIGN) \
  --models tb/models/ICGx1_ASAP7_75t_L.v --simulator "$(SIM_GATING_RUN)" --define-option "$(SIM_DEFINE)"

# The parity derivative's monitor names each 34-bit macro, and a planted fault is looked for at
# the first macro of its wrapper.
GATING_PARITY := $(filter LDPC_PARITY,$(shell python3 -c 'import json; print(" ".join(json.load(open("$(GATING_DESIGN)")).get("defines", [])))'))
gating_macro = $(1)$(if $(GATING_PARITY),.u_macro0)

# the bench's runs with the gating monitor, on the RTL: make gating-sim GATING_RUNS="workload config"
# (GATING_DESIGN=design_1g25.json for the 0.8 ns grade)
gating-sim:
	$(GATING_SIM) $(GATING_DIR)/$(basename $(notdir $(GATING_DESIGN))) \
	  --rtl-root $(GATING_RTL_ROOT) $(if $(GATING_RUNS),--runs $(GATING_RUNS))

# fault in a copy of the RTL: name, fault, tests, more options
GATING_TEST := $(GATING_DIR)/test/$(basename $(notdir $(GATING_DESIGN)))

define gating_fault
	rm -rf $(GATING_TEST)/$(1)
	mkdir -p $(GATING_TEST)/$(1)
	cp -r rtl $(GATING_TEST)/$(1)/
	python3 tests/cases/gating_faults.py $(GATING_TEST)/$(1)/rtl $(2)
	-$(GATING_SIM) $(GATING_TEST)/$(1)/sim --rtl-root $(GATING_TEST)/$(1) --runs $(3) $(4) \
	  > $(GATING_TEST)/$(1).log 2>&1
	@grep -E "gating: |^test=|^gating-sim" $(GATING_TEST)/$(1).log | head -n 6 || true
endef

# The check must fail on a gate stuck closed, an enable one cycle late, a test enable tied low
# and a gate without its latch. A table read that takes the output one cycle late must fail the bench only where the
# monitor makes the held output unknown, which shows that the X reaches the bench's comparisons.
gating-sim-test:
	$(call gating_fault,outbuf_closed,closed u_outbuf,workload)
	@grep -q "gating: $(call gating_macro,u_outbuf) has ce 1 but its gate passed no edge" $(GATING_TEST)/outbuf_closed.log
	@grep -q "^gating-sim FAIL" $(GATING_TEST)/outbuf_closed.log
	$(call gating_fault,page1_late,late u_page1,workload)
	@grep -q "gating: $(call gating_macro,u_page1) has ce 1 but its gate passed no edge" $(GATING_TEST)/page1_late.log
	@grep -q "^gating-sim FAIL" $(GATING_TEST)/page1_late.log
	$(call gating_fault,flag0_test_enable,test-enable u_flag0,idle)
	@grep -q "gating: $(call gating_macro,u_flag0) gate passed no edge with scan_en high" $(GATING_TEST)/flag0_test_enable.log
	@grep -q "^gating-sim FAIL" $(GATING_TEST)/flag0_test_enable.log
	$(call gating_fault,table_and_gate,and-gate u_table,workload)
	@grep -q "gating: $(call gating_macro,u_table) clock rose away from a free-clock edge" $(GATING_TEST)/table_and_gate.log
	@grep -q "^gating-sim FAIL" $(GATING_TEST)/table_and_gate.log
	$(call gating_fault,table_held,held-table,config)
	@grep -q "^test=config: FAIL (.*): bench$$" $(GATING_TEST)/table_held.log
	@grep -q "^gating-sim FAIL" $(GATING_TEST)/table_held.log
	$(call gating_fault,table_held_kept,held-table,config,--plusarg +gating_keep_output)
	@grep -q "^gating-sim PASS" $(GATING_TEST)/table_held_kept.log
	@echo "gating-sim-test: PASS, the closed, late, untested and unlatched gates failed the monitor, and the held table output failed the bench only with the monitor's X"
