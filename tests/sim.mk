include tools/sim.mk

# the default goal stays that of the including make file
SIM_DEFAULT_GOAL := $(.DEFAULT_GOAL)

SIM_DIR ?= build/sim
SIM_PIN := taskset -c 11-12
SIM_CELLS := $(SIM_DIR)/cells/asap7.v
SIM_MACROS := $(if $(filter parity,$(LAYOUT)),tb/models/fakeram7_256x34.v,tb/models/fakeram_256x128.v tb/models/fakeram_256x64.v)

.PHONY: scan-sim scan-sim-test xprop-sim xprop-sim-test

# the kit's models renamed to the L and SL cells, outside the repository
$(SIM_CELLS): tests/scan/kit_cells.py
	@mkdir -p $(@D)
	python3 tests/scan/kit_cells.py $(PLATFORM_DIR)/verilog/stdcell $@

# scan shift through every chain: make scan-sim SCAN_NETLIST=build/flow/results/6_final.v
SCAN_NETLIST ?= $(RESULTS)/3_place.v
SCAN_TEST := $(SIM_DIR)/scan/test
SCAN_SIM = $(SIM_PIN) python3 tests/scan/scan_sim.py --cells $(SIM_CELLS) --models $(SIM_MACROS) \
  --simulator "$(SIM_RUN)"

scan-sim: $(SIM_CELLS)
	$(SCAN_SIM) $(SCAN_NETLIST) $(SIM_DIR)/scan/$(notdir $(basename $(SCAN_NETLIST)))

# the check must fail on two chains swapped at their ports, on a flip-flop that does not shift and on
# a clock gate whose test enable is tied low
scan-sim-test: $(SIM_CELLS)
	@mkdir -p $(SCAN_TEST)
	python3 tests/cases/scan_faults.py swap $(SCAN_NETLIST) $(SCAN_TEST)/swap.v
	-$(SCAN_SIM) $(SCAN_TEST)/swap.v $(SCAN_TEST)/swap > $(SCAN_TEST)/swap.log 2>&1
	@grep -E "^fault:|mismatches$$|^scan-sim" $(SCAN_TEST)/swap.log | grep -v " 0 mismatches" || true
	@grep -q "^fault: scan_out.3. traces back to scan_in.4., not scan_in.3.$$" $(SCAN_TEST)/swap.log
	@grep -q "^fault: scan_out.4. traces back to scan_in.3., not scan_in.4.$$" $(SCAN_TEST)/swap.log
	@grep -q "^scan-sim FAIL" $(SCAN_TEST)/swap.log
	python3 tests/cases/scan_faults.py scan-enable $(SCAN_NETLIST) $(SCAN_TEST)/scan_enable.v
	-$(SCAN_SIM) $(SCAN_TEST)/scan_enable.v $(SCAN_TEST)/scan_enable > $(SCAN_TEST)/scan_enable.log 2>&1
	@grep -E "^fault:|mismatches$$|^scan-sim" $(SCAN_TEST)/scan_enable.log | grep -v " 0 mismatches" || true
	@! grep -q "^fault:" $(SCAN_TEST)/scan_enable.log
	@grep -q " [1-9][0-9]* mismatches$$" $(SCAN_TEST)/scan_enable.log
	@grep -q "^scan-sim FAIL" $(SCAN_TEST)/scan_enable.log
	python3 tests/cases/gate_faults.py $(SCAN_NETLIST) $(SCAN_TEST)/gate_test_enable.v
	-$(SCAN_SIM) $(SCAN_TEST)/gate_test_enable.v $(SCAN_TEST)/gate_test_enable > $(SCAN_TEST)/gate_test_enable.log 2>&1
	@grep -E "^fault:|mismatches$$|^scan-sim" $(SCAN_TEST)/gate_test_enable.log | grep -v " 0 mismatches" || true
	@! grep -q "^fault:" $(SCAN_TEST)/gate_test_enable.log
	@grep -q " [1-9][0-9]* mismatches$$" $(SCAN_TEST)/gate_test_enable.log
	@grep -q "^scan-sim FAIL" $(SCAN_TEST)/gate_test_enable.log
	@echo "scan-sim-test: PASS, all three planted faults failed the check"

# four-state run from power-up, on the RTL of the layout's design description and on the synthesized netlist
XPROP_NETLIST ?= $(RESULTS)/1_synth.v
XPROP_RTL_ROOT ?= .
XPROP_DESIGN ?= $(DESIGN_JSON)
XPROP_TEST := $(SIM_DIR)/xprop/test
XPROP_SIM = $(SIM_PIN) python3 tests/xprop/xprop_sim.py --simulator "$(SIM_RUN)" --design $(XPROP_DESIGN) \
  --define-option "$(SIM_DEFINE)"
XPROP_RTL = --models $(SIM_MACROS) tb/models/ICGx1_ASAP7_75t_L.v

xprop-sim: $(SIM_CELLS)
	$(XPROP_SIM) $(SIM_DIR)/xprop/rtl --rtl-root $(XPROP_RTL_ROOT) $(XPROP_RTL)
	$(XPROP_SIM) $(SIM_DIR)/xprop/$(notdir $(basename $(XPROP_NETLIST))) --netlist $(XPROP_NETLIST) \
	  --cells $(SIM_CELLS) --models $(SIM_MACROS)

# The check must see the X of a register whose reset was taken out of a copy of the RTL, fail on an
# assertion whose disable term is the unit reset alone, which is unknown from power-up until the
# reset synchronizer has filled, and on the parity derivative also see the X of the error address
# in ERR_STATUS.
ifeq ($(LAYOUT),parity)
define xprop_error_test
	rm -rf $(XPROP_TEST)_error
	mkdir -p $(XPROP_TEST)_error
	cp -r rtl $(XPROP_TEST)_error/
	patch -s -p1 -d $(XPROP_TEST)_error < tests/cases/xprop_error_no_reset.patch
	-$(XPROP_SIM) $(XPROP_TEST)_error --rtl-root $(XPROP_TEST)_error $(XPROP_RTL) > $(XPROP_TEST)_error/run.log 2>&1
	@grep -m 3 "read of 0x100" $(XPROP_TEST)_error/run.log || true
	@grep -q "read of 0x100: PRDATA [0-9a-f]*x" $(XPROP_TEST)_error/run.log
	@grep -q "^xprop-sim FAIL" $(XPROP_TEST)_error/run.log
	@echo "xprop-sim-test: PASS, the X of the unreset error address reached ERR_STATUS's read data"
endef
endif

xprop-sim-test:
	rm -rf $(XPROP_TEST)
	mkdir -p $(XPROP_TEST)
	cp -r rtl $(XPROP_TEST)/
	patch -s -p1 -d $(XPROP_TEST) < tests/cases/xprop_no_reset.patch
	-$(XPROP_SIM) $(XPROP_TEST) --rtl-root $(XPROP_TEST) $(XPROP_RTL) > $(XPROP_TEST)/run.log 2>&1
	@grep -m 3 "control output unknown" $(XPROP_TEST)/run.log || true
	@grep "^xprop-sim" $(XPROP_TEST)/run.log || true
	@grep -q "s_axis_tready x" $(XPROP_TEST)/run.log
	@grep -q "^xprop-sim FAIL" $(XPROP_TEST)/run.log
	@echo "xprop-sim-test: PASS, the X of the unreset in_frame reached s_axis_tready"
	rm -rf $(XPROP_TEST)_assert
	mkdir -p $(XPROP_TEST)_assert
	cp -r rtl $(XPROP_TEST)_assert/
	patch -s -p1 -d $(XPROP_TEST)_assert < tests/cases/xprop_assert_disable.patch
	-$(XPROP_SIM) $(XPROP_TEST)_assert --rtl-root $(XPROP_TEST)_assert $(XPROP_RTL) > $(XPROP_TEST)_assert/run.log 2>&1
	@grep "^xprop-sim" $(XPROP_TEST)_assert/run.log || true
	@grep -q "^XPROP PASS" $(XPROP_TEST)_assert/run.log
	@grep -q "u_ctrl\.flag0_port" $(XPROP_TEST)_assert/sim.log
	@grep -q "^xprop-sim FAIL: .*: the simulator exited with 1$$" $(XPROP_TEST)_assert/run.log
	@echo "xprop-sim-test: PASS, the flag-port assertion disabled by the unit reset alone failed at power-up"
	$(xprop_error_test)

include tests/gating/gating.mk

.DEFAULT_GOAL := $(SIM_DEFAULT_GOAL)
