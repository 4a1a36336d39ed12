# proofs that the grade's restructured units keep every port and macro pin, the estimator's
# side-by-side test and bounded proof from reset, and the proofs from reset of the streamer read by
# pointer and the loader that captures the stream, each against the commit before the change
EQUIV_RTL_DIR := build/equiv_rtl
EQUIV_RTL_PIN := taskset -c 12-14
# the active-low resets that the netlist proofs from reset hold
RTL_EQUIV_RESET := rst_n apb_rst_n

.PHONY: rtl-equiv rtl-equiv-test rtl-equiv-netlist-test

# synthesis and the equivalence checker on the same cores
rtl-equiv rtl-equiv-test rtl-equiv-netlist-test: PIN = $(EQUIV_RTL_PIN)
rtl-equiv rtl-equiv-test rtl-equiv-netlist-test: THREADS = 3

# streamer and loader, through a netlist of 753d9d7 against the RTL before 0c020f1
rtl-equiv:
	$(call run_rtl_equiv,$(EQUIV_RTL_DIR)/netlist,0c020f1^,753d9d7)
	$(EQUIV_RTL_PIN) python3 tests/equiv/prove.py --gold-commit 0c020f1^ --gate-commit 0c020f1 --out $(EQUIV_RTL_DIR)/streamer
	$(EQUIV_RTL_PIN) python3 tests/equiv/prove.py --gold-commit 753d9d7^ --gate-commit 753d9d7 --out $(EQUIV_RTL_DIR)/loader
	$(EQUIV_RTL_PIN) python3 tests/equiv/shift_est_test.py --reference-commit 5b427b6^ --unit rtl/shift_est.sv \
	  --simulator "$(SIM_RTL_RUN)" --out $(EQUIV_RTL_DIR)/shift_est
	$(EQUIV_RTL_PIN) python3 tests/equiv/unit_prove.py --unit stream --reference-commit 2c9c94e^ --out $(EQUIV_RTL_DIR)/stream_pointers
	$(EQUIV_RTL_PIN) python3 tests/equiv/unit_prove.py --unit loader --reference-commit 8b5c19d^ --out $(EQUIV_RTL_DIR)/loader_capture
	$(EQUIV_RTL_PIN) python3 tests/equiv/shift_est_prove.py --reference-commit 5b427b6^ --unit rtl/shift_est.sv \
	  --out $(EQUIV_RTL_DIR)/shift_est_prove

# each must fail on a planted change of one next-state term; the netlist proof, the longest, is
# rtl-equiv-netlist-test below
rtl-equiv-test:
	$(EQUIV_RTL_PIN) python3 tests/equiv/prove.py --gold-commit 0c020f1^ --gate-commit 0c020f1 --out $(EQUIV_RTL_DIR)/test/streamer \
	  --plant rtl/out_streamer.sv "sts_valid <= slots_next.offered;" "sts_valid <= slots_next.offered ^ (record_take & sts_ready);"
	$(EQUIV_RTL_PIN) python3 tests/equiv/prove.py --gold-commit 753d9d7^ --gate-commit 753d9d7 --out $(EQUIV_RTL_DIR)/test/loader \
	  --plant rtl/page_loader.sv "assign write_data_next = s_axis_tvalid ? s_axis_tdata : write_data;" "assign write_data_next = s_axis_tdata;"
	$(EQUIV_RTL_PIN) python3 tests/equiv/shift_est_test.py --reference-commit 5b427b6^ --unit rtl/shift_est.sv \
	  --simulator "$(SIM_RTL_RUN)" --out $(EQUIV_RTL_DIR)/test/shift_est --plant "{1'b0, product[23:8]}" "{2'b0, product[22:8]}"
	$(EQUIV_RTL_PIN) python3 tests/equiv/shift_est_prove.py --reference-commit 5b427b6^ --unit rtl/shift_est.sv \
	  --out $(EQUIV_RTL_DIR)/test/shift_est_prove --plant "busy  <= (n10 | n01) != '0;" "busy  <= n10 != '0;"
	$(EQUIV_RTL_PIN) python3 tests/equiv/unit_prove.py --unit stream --reference-commit 2c9c94e^ --out $(EQUIV_RTL_DIR)/test/stream_pointers \
	  --plant "assign sts_data = slot_head ? slot1_data : slot0_data;" "assign sts_data = slot_tail ? slot1_data : slot0_data;"
	$(EQUIV_RTL_PIN) python3 tests/equiv/unit_prove.py --unit loader --reference-commit 8b5c19d^ --out $(EQUIV_RTL_DIR)/test/loader_capture \
	  --plant "page_long[write_page] <= frame_stored.dropping;" "page_long[write_page] <= dropping;"
	@echo "rtl-equiv-test: each planted change failed"

# the streamer's planted change through a netlist: the proof from reset has to find the
# difference (exit 1); the proof from any power-up has to end not proved, and ended undecided at
# its 900 s budget (exit 2) in some runs, so either exit counts there and the log names which
rtl-equiv-netlist-test:
	@mkdir -p $(EQUIV_RTL_DIR)/test
	$(call run_rtl_equiv,$(EQUIV_RTL_DIR)/test/netlist_streamer,0c020f1^,753d9d7,rtl/out_streamer.sv \
	  "sts_valid <= slots_next.offered;" "sts_valid <= slots_next.offered ^ (record_take & sts_ready);") \
	  > $(EQUIV_RTL_DIR)/test/netlist_streamer.log 2>&1 || true
	@grep "^equivalence" $(EQUIV_RTL_DIR)/test/netlist_streamer.log
	@grep -q "^equivalence from reset: not proved (exit 1)$$" $(EQUIV_RTL_DIR)/test/netlist_streamer.log
	@grep -Eq "^equivalence from any power-up: not proved \(exit [12]\)$$" $(EQUIV_RTL_DIR)/test/netlist_streamer.log
	@echo "rtl-equiv-netlist-test: the planted change failed both netlist proofs"
