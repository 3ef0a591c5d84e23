# the bench's memory test on routed netlists: its passing run and its run with planted stuck bits, on the
# netlists of both levels together, or on the slice's netlist inside the top's RTL before the top is routed
TEST_RUNS ?= build/test_runs
MBIST_CASES := mbist mbist_fault
MBIST_RUN_SECONDS ?= 3600

TOP_RTL := $(filter-out $(RTL_DIR)/bsu_slice% $(RTL_DIR)/bsu_sram_2p.sv,$(RTL))
BOTH_NETLISTS := $(SLICE_NETLIST) $(TOP_NETLIST)
BOTH_FILES := $(BENCH_FILES) model/fakeregfile_128x64.sv $(BOTH_NETLISTS) scripts/checks/gate_bench.sv
SLICE_FILES := $(TOP_RTL) $(BENCH_FILES) model/fakeregfile_128x64.sv $(SLICE_NETLIST) scripts/checks/gate_bench.sv

# routed_bench NAME, FILES: one build, rebuilt when its list of files changes, so that a binary of other
# netlists is never run under these names
define routed_bench
$(TEST_RUNS)/gates/$(1)/files.txt: FORCE
	@mkdir -p $$(@D)
	@echo '$(2)' | cmp -s - $$@ || echo '$(2)' > $$@

$(TEST_RUNS)/gates/$(1)/gate_bench: $(TEST_RUNS)/gates/$(1)/files.txt $(CELL_MODELS) $(CHECKS)/gates/verilator.txt $(call inputs,$(2))
	$$(call build_gates,$$(@D),gate_bench,,$(2))
endef
$(eval $(call routed_bench,both,$(BOTH_FILES)))
$(eval $(call routed_bench,slice,$(SLICE_FILES)))

# mbist_cases BENCH, DIR, NETLISTS, WHAT: every case runs to its end and is judged alone
define mbist_cases
	@for file in $(3); do test -r $$file || { echo "FAIL mbist on routed netlists: no $$file"; exit 1; }; done
	@mkdir -p $(2)
	@failed=0; for run in $(MBIST_CASES); do \
	  timeout $(MBIST_RUN_SECONDS) $(1) +test=$$run +period_ns=1.25 > $(2)/$$run.log 2>&1; \
	  scripts/checks/mbist_routed.sh $(2)/$$run.log $$run "$(4)" $(MBIST_CYCLE_LIMIT) || failed=$$((failed + 1)); \
	done; test $$failed -eq 0
endef

.PHONY: mbist-routed mbist-routed-slice
mbist-routed: $(TEST_RUNS)/gates/both/gate_bench
	$(call mbist_cases,$<,$(TEST_RUNS)/mbist/both,$(BOTH_NETLISTS),$(TOP_NETLIST) with $(SLICE_NETLIST))

mbist-routed-slice: $(TEST_RUNS)/gates/slice/gate_bench
	$(call mbist_cases,$<,$(TEST_RUNS)/mbist/slice,$(SLICE_NETLIST),the top's RTL with $(SLICE_NETLIST))
