# equivalence proof of the sign-off mutant that holds the reset term of u_ctrl.pre_valid at 0
MUTANT_DIR ?= build/mutant105
# the RTL whose mutant is proved, and the line of the reset term
MUTANT_ROOT ?=
MUTANT_LINE ?= 391
MUTANT_FILES = $(addprefix $(MUTANT_ROOT),$(RTL_FILES))
MUTANT_RTL = $(MUTANT_ROOT)rtl/iter_ctrl.sv
MUTANT_PIN := taskset -c 12-14
MUTANT_LIBS := $(LIB_DIR)/asap7sc7p5t_SEQ_LVT_SS_nldm_220123.lib $(MACRO_LIBS)

.PHONY: mutant-proof mutant-proof-test

# mutant of rtl/iter_ctrl.sv and its one-step miter: folder, line, text, replacement
define mutant_miter
	@mkdir -p $(1)
	sed "$(2)s/$(3)/$(4)/" $(MUTANT_RTL) > $(1)/iter_ctrl.sv
	@test "$$(diff $(MUTANT_RTL) $(1)/iter_ctrl.sv | grep -c '^>')" = 1 \
	  || (echo "mutant: line $(2) of $(MUTANT_RTL) does not read '$(3)'"; false)
	MITER_LIBS="$(MUTANT_LIBS)" MITER_DEFINES="$(SYNTH_DEFINES)" MITER_GOLD="$(MUTANT_FILES)" \
	  MITER_GATE="$(subst $(MUTANT_RTL),$(1)/iter_ctrl.sv,$(MUTANT_FILES))" MITER_OUT=$(1)/miter.il \
	  $(MUTANT_PIN) yosys -q -l $(1)/miter.log -y tests/mutants/miter.py
endef

mutant_prove = $(MUTANT_PIN) yosys -q -l $(1)/prove.log -p 'read_rtlil $(1)/miter.il; script tests/mutants/prove.ys'

mutant-proof:
	@sed -n $$(($(MUTANT_LINE) + 1))p $(MUTANT_RTL) | grep -q "pre_valid <= 1'b0;" \
	  || (echo "mutant-proof: line $(MUTANT_LINE) of $(MUTANT_RTL) is no longer the reset of pre_valid"; false)
	$(call mutant_miter,$(MUTANT_DIR)/proof,$(MUTANT_LINE),(!rst_n || squash),(1'b0 || squash))
	$(call mutant_prove,$(MUTANT_DIR)/proof)
	@grep -q "^SAT proof finished - no model found: SUCCESS" $(MUTANT_DIR)/proof/prove.log
	@echo "mutant-proof: PASS, the mutant of $(MUTANT_RTL) is equivalent at the ports and macro pins"

# the proof must fail on two mutants of the same register that are not equivalent
mutant-proof-test:
	$(call mutant_miter,$(MUTANT_DIR)/test/reset_high,$(MUTANT_LINE),(!rst_n || squash),(1'b1 || squash))
	-$(call mutant_prove,$(MUTANT_DIR)/test/reset_high) > /dev/null 2>&1
	$(call mutant_miter,$(MUTANT_DIR)/test/inverted,$$(($(MUTANT_LINE) + 3)),pre_valid <= fetch_valid;,pre_valid <= !fetch_valid;)
	-$(call mutant_prove,$(MUTANT_DIR)/test/inverted) > /dev/null 2>&1
	@for run in reset_high inverted; do \
	  grep -q "^SAT proof finished - model found: FAIL" $(MUTANT_DIR)/test/$$run/prove.log || exit 1; \
	  echo "$$run: differs at" $$(awk '/\\same\./ && $$NF == "0" { print substr($$1, 2) }' $(MUTANT_DIR)/test/$$run/prove.log); \
	done
	@echo "mutant-proof-test: PASS, both mutants failed the proof"
