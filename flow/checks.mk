CHECKS ?= build/checks
SIGNOFF_OUT ?= build/signoff
STA := sta -no_init -no_splash -threads $(THREADS) -exit
CELL_MODELS := $(CHECKS)/gates/cells.v

# limits of the specification's targets
SKEW_LIMIT_PS := 100
MACRO_SLACK_PS := 60
SLVT_LIMIT_PCT := 25
IDLE_LIMIT_PCT := 15
ANNOTATED_PCT := 95
CHAIN_LIMIT := 1000
MBIST_CYCLE_LIMIT := 19999
SLICE_UTILISATION_PCT := 52
OUTLINE_ASPECT := 0.8
CHANNEL_LIMIT_UM := 12

# the outline is fixed from the scan netlist with its width rounded up to a step, so one point below
# the target is the most that rounding explains
SLICE_UTILISATION_BELOW_PCT := 1

# inputs: the final databases, with the netlists and parasitics of signoff's whole runs; for an
# earlier stage, the netlists of its databases with parasitics estimated from placement
CHECKED_STAGE ?= final
ifeq ($(CHECKED_STAGE),final)
TOP_ODB ?= $(BUILD)/bsu/final.odb
SLICE_ODB ?= $(BUILD)/bsu_slice/final.odb
TOP_NETLIST ?= $(SIGNOFF_OUT)/bsu/layout/final.v
SLICE_NETLIST ?= $(SIGNOFF_OUT)/bsu_slice/layout/final.v
TOP_SPEF ?= $(SIGNOFF_OUT)/bsu/parasitics/CORNER.spef
SLICE_SPEF ?= $(SIGNOFF_OUT)/bsu_slice/parasitics/CORNER.spef
PARASITICS ?= extracted by signoff
CLOCK_TREE ?= 1
else
TOP_ODB ?= $(BUILD)/bsu/$(CHECKED_STAGE).odb
SLICE_ODB ?= $(BUILD)/bsu_slice/$(CHECKED_STAGE).odb
TOP_NETLIST ?= $(CHECKS)/$(CHECKED_STAGE)/bsu/netlist.v
SLICE_NETLIST ?= $(CHECKS)/$(CHECKED_STAGE)/bsu_slice/netlist.v
TOP_SPEF ?= $(CHECKS)/$(CHECKED_STAGE)/bsu/estimated.spef
SLICE_SPEF ?= $(CHECKS)/$(CHECKED_STAGE)/bsu_slice/estimated.spef
PARASITICS ?= estimated from placement
CLOCK_TREE ?= $(if $(filter floorplan pdn gplace place,$(CHECKED_STAGE)),0,1)
endif
SCAN_ODB ?= $(BUILD)/bsu_slice/scan.odb

# files that this fragment builds are made; others are taken as they are, and a missing one fails its check
inputs = $(filter $(CHECKS)/%,$(1)) $(wildcard $(filter-out $(CHECKS)/%,$(1)))
corner_tag = $(if $(filter slow,$(1)),SS,$(if $(filter fast,$(1)),FF,TT))
at_corner = $(subst CORNER,$(call corner_tag,$(2)),$(1))
NETLISTS = $(call inputs,$(TOP_NETLIST) $(SLICE_NETLIST))
PARASITIC_FILES = $(call inputs,$(foreach corner,slow fast typical,$(call at_corner,$(TOP_SPEF) $(SLICE_SPEF),$(corner))))

# a stage's netlist and estimated parasitics, written again when its database is newer; the database
# is read where it lies and never made from here, because the back end builds it
$(CHECKS)/$(CHECKED_STAGE)/%/netlist.v $(CHECKS)/$(CHECKED_STAGE)/%/estimated.spef: scripts/checks/export.tcl FORCE
	@odb=$(BUILD)/$*/$(CHECKED_STAGE).odb; \
	  test -r $$odb || { echo "FAIL export: no database $$odb"; exit 1; }; \
	  for file in netlist.v estimated.spef; do test $(@D)/$$file -nt $$odb -a $(@D)/$$file -nt $< || stale=1; done; \
	  test -z "$$stale" && exit 0; \
	  mkdir -p $(@D); \
	  ODB=$$odb NETLIST=$(@D)/netlist.v SPEF=$(@D)/estimated.spef THREADS=$(THREADS) \
	    $(OPENROAD) scripts/checks/export.tcl > $(@D)/export.log 2>&1 || { tail -20 $(@D)/export.log; exit 1; }

# the kit's sequential Liberty with the clock gates' falling arc mended: its condition would stop
# every rising edge of a gate held open in shift and mbist, and leave its registers untimed
SEQUENTIAL_LIBERTY := $(foreach vt,LVT RVT SLVT,$(foreach corner,SS TT FF,asap7sc7p5t_SEQ_$(vt)_$(corner)_nldm_220123.lib))
MENDED_LIBERTY := $(addprefix $(CHECKS)/liberty/,$(SEQUENTIAL_LIBERTY))
$(CHECKS)/liberty/%.lib: $(FLOW_HOME)/platforms/asap7/lib/NLDM/%.lib
	@mkdir -p $(@D)
	@perl -0pe 's/(combinational_fall;\s*)when : "\(ENA\) \+ \(!ENA \* SE\)";/$$1/g' $< > $@

# one timing session: DESIGN/MODE_CORNER.txt holds its figures, and a failed session leaves none
TIMING_DIR ?= $(CHECKS)/timing
TIMING_SCRIPTS := scripts/checks/timing.tcl scripts/checks/load.tcl flow/platform.tcl
mode_of = $(word 1,$(subst _, ,$(1)))
corner_of = $(word 2,$(subst _, ,$(1)))
define timing_session
$$(TIMING_DIR)/$(1)/%.txt: $$(NETLISTS) $$(PARASITIC_FILES) $$(MENDED_LIBERTY) $$(TIMING_SCRIPTS) $$(wildcard constraints/*.sdc)
	@mkdir -p $$(@D)
	@rm -f $$@
	@DESIGN=$(1) MODE=$$(call mode_of,$$*) CORNER=$$(call corner_of,$$*) TREE=$$(CLOCK_TREE) \
	  SDC=$$(or $$(TIMING_SDC),constraints/$(1).$$(call mode_of,$$*).sdc) LIBERTY=$$(CHECKS)/liberty \
	  TOP_NETLIST=$$(TOP_NETLIST) SLICE_NETLIST=$$(SLICE_NETLIST) PARASITICS="$$(PARASITICS)" \
	  TOP_SPEF=$$(call at_corner,$$(TOP_SPEF),$$(call corner_of,$$*)) \
	  SLICE_SPEF=$$(call at_corner,$$(SLICE_SPEF),$$(call corner_of,$$*)) REPORT=$$@ \
	  $$(STA) scripts/checks/timing.tcl > $$(@:.txt=.log) 2>&1 || grep -h "^FAIL\|^Error" $$(@:.txt=.log) | head -5
endef
$(eval $(call timing_session,bsu))
$(eval $(call timing_session,bsu_slice))

TIMING_MODES ?= func shift mbist
TIMING_CORNERS ?= slow fast
FLAT_REPORTS = $(foreach mode,$(TIMING_MODES),$(foreach corner,$(TIMING_CORNERS),$(TIMING_DIR)/bsu/$(mode)_$(corner).txt))
MACRO_DESIGNS ?= bsu_slice bsu
VERDICT := python3 scripts/checks/verdict.py

.PHONY: check-flat-timing check-skew check-macro-slack check-slvt check-idle-power check-scan check-reset \
  check-outline check-mbist own-checks own-checks-bad

# every session takes the thread count, so sessions run one at a time
.NOTPARALLEL: check-flat-timing check-skew check-macro-slack check-scan check-mbist check-idle-power
check-flat-timing: $(FLAT_REPORTS)
	@$(VERDICT) timing --dir $(TIMING_DIR) --modes "$(TIMING_MODES)" --corners "$(TIMING_CORNERS)"

check-skew: $(TIMING_DIR)/bsu/func_slow.txt $(TIMING_DIR)/bsu/func_fast.txt
	@$(VERDICT) skew --dir $(TIMING_DIR) --corners "slow fast" --limit-ps $(SKEW_LIMIT_PS)

check-macro-slack: $(foreach design,$(MACRO_DESIGNS),$(TIMING_DIR)/$(design)/func_slow.txt)
	@$(VERDICT) macro --dir $(TIMING_DIR) --designs "$(MACRO_DESIGNS)" --corners slow --limit-ps $(MACRO_SLACK_PS)

check-slvt: $(NETLISTS)
	@python3 scripts/checks/slvt_share.py --top $(TOP_NETLIST) --block $(SLICE_NETLIST) --limit-pct $(SLVT_LIMIT_PCT)

check-outline:
	@SCAN_ODB=$(SCAN_ODB) SLICE_ODB=$(SLICE_ODB) TOP_ODB=$(TOP_ODB) SLICE_MASTER=bsu_slice SLICES=8 \
	  UTILISATION_PCT=$(SLICE_UTILISATION_PCT) UTILISATION_BELOW_PCT=$(SLICE_UTILISATION_BELOW_PCT) \
	  ASPECT=$(OUTLINE_ASPECT) ROW_HEIGHT=0.27 CHANNEL_UM=$(CHANNEL_LIMIT_UM) \
	  $(OPENROAD) scripts/checks/outline.tcl 2>&1 | grep -v "^\["; exit $${PIPESTATUS[0]}

check-reset:
	@scripts/checks/reset.sh $(RTL_DIR) $(CHECKS)/reset

# gate-level simulations of the netlists in Verilator, with cells from the kit's Liberty
$(CELL_MODELS): scripts/checks/cell_models.py
	@mkdir -p $(@D)
	@python3 scripts/checks/cell_models.py $@

# most of a build is Verilator's own conversion, and unoptimised C++ runs fast enough for a few
# thousand cycles, so it is compiled at -O0; traces take names with a leading underscore too,
# because most synthesised cells have one
VERILATOR := verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -j $(THREADS) \
  -MAKEFLAGS "OPT_FAST=-O0 OPT_SLOW=-O0 OPT_GLOBAL=-O0"
TRACE := --trace --trace-underscore
MACRO_MODEL := tb/bsu_fault_pkg.sv model/fakeregfile_128x64.sv
BENCH_FILES := tb/bsu_fault_pkg.sv model/bsu_ref_pkg.sv tb/bsu_tb_pkg.sv tb/bsu_tb.sv

# build OUT, TOP, FLAGS, FILES: one simulation, which fails with a FAIL line when a netlist is missing
define build_gates
	@for file in $(4); do test -r $$file || { echo "FAIL gate simulation: no $$file"; exit 1; }; done
	@mkdir -p $(1)
	@$(VERILATOR) $(3) --top-module $(2) -Iscripts/checks -Mdir $(1) -o $(2) $(CELL_MODELS) $(4) > $(1)/build.log 2>&1 \
	  || { grep -m5 "%Error" $(1)/build.log; echo "FAIL gate simulation: $(2) does not build, see $(1)/build.log"; exit 1; }
endef

# the command line is kept in a file that changes only with it, so that a new option rebuilds
$(CHECKS)/gates/verilator.txt: FORCE
	@mkdir -p $(@D)
	@echo '$(VERILATOR) $(TRACE)' | cmp -s - $@ || echo '$(VERILATOR) $(TRACE)' > $@

GATE_SOURCES := $(CELL_MODELS) $(CHECKS)/gates/verilator.txt scripts/checks/gate_tb.sv scripts/checks/bsu_signals.svh
$(CHECKS)/gates/slice/gate_tb: $(GATE_SOURCES) $(call inputs,$(SLICE_NETLIST))
	$(call build_gates,$(@D),gate_tb,-DSLICE_ALONE,$(MACRO_MODEL) $(SLICE_NETLIST) scripts/checks/gate_tb.sv)

$(CHECKS)/gates/top/gate_tb: $(GATE_SOURCES) $(NETLISTS)
	$(call build_gates,$(@D),gate_tb,$(TRACE),$(MACRO_MODEL) $(SLICE_NETLIST) $(TOP_NETLIST) scripts/checks/gate_tb.sv)

$(CHECKS)/gates/bench/gate_bench: $(CELL_MODELS) $(CHECKS)/gates/verilator.txt $(NETLISTS) $(BENCH_FILES) model/fakeregfile_128x64.sv scripts/checks/gate_bench.sv
	$(call build_gates,$(@D),gate_bench,$(TRACE),$(BENCH_FILES) model/fakeregfile_128x64.sv $(SLICE_NETLIST) $(TOP_NETLIST) scripts/checks/gate_bench.sv)

# a simulation built earlier must not stand in for a netlist that is missing now
require_netlists = @for file in $(TOP_NETLIST) $(SLICE_NETLIST); do \
	  test -r $$file || { echo "FAIL $(1): no netlist $$file"; exit 1; }; done

# scan: a random stream through every chain of the slice alone and of the top with its slices
check-scan: $(CHECKS)/gates/slice/gate_tb $(CHECKS)/gates/top/gate_tb
	$(call require_netlists,scan)
	@mkdir -p $(CHECKS)/scan
	@$(CHECKS)/gates/slice/gate_tb +run=scan > $(CHECKS)/scan/slice.log 2>&1; \
	  $(CHECKS)/gates/top/gate_tb +run=scan > $(CHECKS)/scan/top.log 2>&1; \
	  python3 scripts/checks/scan_chains.py --block-log $(CHECKS)/scan/slice.log --block $(SLICE_NETLIST) \
	    --top-log $(CHECKS)/scan/top.log --top $(TOP_NETLIST) --limit $(CHAIN_LIMIT)

# MBIST of the bench on the flat netlist of both levels
MBIST_DIR ?= $(CHECKS)/mbist
check-mbist: $(CHECKS)/gates/bench/gate_bench
	$(call require_netlists,mbist)
	@mkdir -p $(MBIST_DIR)
	@$< +test=mbist $(MBIST_ARGUMENTS) +period_ns=1.25 > $(MBIST_DIR)/mbist.log 2>&1; \
	  scripts/checks/mbist.sh $(MBIST_DIR)/mbist.log $(MBIST_CYCLE_LIMIT)

# idle power: activity of part of the workload's measurement window and of an idle window, then
# standard-cell power of the flat netlist with its corner's parasitics, typical unless POWER_CORNER
# names another
POWER_CYCLES ?= 500
IDLE_CYCLES ?= 400
WORKLOAD_VCD ?= $(CHECKS)/power/workload.vcd
IDLE_VCD ?= $(CHECKS)/power/idle.vcd
IDLE_PERIOD_NS ?= 1.25
POWER_CORNER ?= typical
$(WORKLOAD_VCD): $(CHECKS)/gates/bench/gate_bench
	@mkdir -p $(@D)
	@rm -f $@
	@$< +test=workload +period_ns=1.25 +dump=$@ +cycles=$(POWER_CYCLES) > $(@:.vcd=.log) 2>&1; \
	  grep -q "^GATE DONE workload" $(@:.vcd=.log) || { rm -f $@; tail -5 $(@:.vcd=.log); \
	  echo "FAIL idle power: the workload did not run clean on the netlist"; exit 1; }

$(IDLE_VCD): $(CHECKS)/gates/top/gate_tb
	@mkdir -p $(@D)
	@rm -f $@
	@$< +run=idle +period_ns=$(IDLE_PERIOD_NS) +dump=$@ +cycles=$(IDLE_CYCLES) > $(@:.vcd=.log) 2>&1; \
	  grep -q "^GATE DONE idle" $(@:.vcd=.log) || { rm -f $@; tail -5 $(@:.vcd=.log); \
	  echo "FAIL idle power: the idle run did not finish"; exit 1; }

POWER_LOG ?= $(CHECKS)/power/power.log
check-idle-power: $(WORKLOAD_VCD) $(IDLE_VCD) $(MENDED_LIBERTY)
	@mkdir -p $(dir $(POWER_LOG))
	@DESIGN=bsu CORNER=$(POWER_CORNER) TREE=$(CLOCK_TREE) SDC=constraints/bsu.func.sdc LIBERTY=$(CHECKS)/liberty \
	  TOP_NETLIST=$(TOP_NETLIST) SLICE_NETLIST=$(SLICE_NETLIST) PARASITICS="$(PARASITICS)" \
	  TOP_SPEF=$(call at_corner,$(TOP_SPEF),$(POWER_CORNER)) SLICE_SPEF=$(call at_corner,$(SLICE_SPEF),$(POWER_CORNER)) \
	  WORKLOAD_VCD=$(WORKLOAD_VCD) WORKLOAD_LOG=$(WORKLOAD_VCD:.vcd=.log) WORKLOAD_SCOPE=gate_bench/bench/dut \
	  IDLE_VCD=$(IDLE_VCD) IDLE_LOG=$(IDLE_VCD:.vcd=.log) IDLE_SCOPE=gate_tb/dut \
	  LIMIT_PCT=$(IDLE_LIMIT_PCT) ANNOTATED_PCT=$(ANNOTATED_PCT) \
	  $(STA) scripts/checks/power.tcl > $(POWER_LOG) 2>&1; status=$$?; \
	  grep "^PASS\|^FAIL\|^note\|^corner\|^full load\|^idle" $(POWER_LOG); exit $$status

# every check, each run to its end; the count of failures decides
OWN_CHECKS := check-flat-timing check-skew check-macro-slack check-slvt check-outline check-reset check-scan \
  check-mbist check-idle-power
own-checks:
	@failed=0; for check in $(OWN_CHECKS); do \
	  echo "== $$check"; $(MAKE) --no-print-directory $$check || failed=$$((failed + 1)); \
	done; echo "own checks: $$failed of $(words $(OWN_CHECKS)) failed"; test $$failed -eq 0

# each check must reject a bad input from tests/cases, with the FAIL line that names the fault
CASES := $(CHECKS)/cases
EXPECT_FAIL := scripts/checks/expect_fail.sh
CASE_MAKE := $(MAKE) --no-print-directory -f Makefile

.PHONY: check-flat-timing-bad check-skew-bad check-macro-slack-bad check-slvt-bad check-outline-bad \
  check-reset-bad check-scan-bad check-mbist-bad check-idle-power-bad
check-flat-timing-bad:
	@$(EXPECT_FAIL) "flat timing: setup" $(CASE_MAKE) check-flat-timing TIMING_DIR=$(CASES)/flat_timing \
	  TIMING_SDC=tests/cases/checks_flat_timing/bsu.func.sdc TIMING_MODES=func TIMING_CORNERS=slow

# clocks propagate here at any stage, so that the late slice shows even before the tree
check-skew-bad:
	@$(EXPECT_FAIL) "core_clk skew: [0-9]" $(CASE_MAKE) check-skew TIMING_DIR=$(CASES)/skew CLOCK_TREE=1 \
	  TIMING_SDC=tests/cases/checks_skew/bsu.func.sdc

# a slow macro view fails the paths out of the macros, and a tight budget from the flip-flops fails
# those into them alone; earlier reports are removed, because a session does not depend on a case's SDC
check-macro-slack-bad:
	@rm -rf $(CASES)/macro_slack $(CASES)/macro_slack_inputs
	@$(EXPECT_FAIL) "out of a macro -*[0-9.]* ps ([^)]*missed)" $(CASE_MAKE) check-macro-slack \
	  TIMING_DIR=$(CASES)/macro_slack MACRO_DESIGNS=bsu_slice TIMING_SDC=tests/cases/checks_macro_slack/bsu_slice.func.sdc
	@$(EXPECT_FAIL) "into a macro -*[0-9.]* ps ([^)]*missed); out of a macro [0-9.]* ps ([^)]*met)" $(CASE_MAKE) check-macro-slack \
	  TIMING_DIR=$(CASES)/macro_slack_inputs MACRO_DESIGNS=bsu_slice TIMING_SDC=tests/cases/checks_macro_slack/late_inputs.sdc

check-slvt-bad:
	@$(EXPECT_FAIL) "slvt share: [0-9]" $(CASE_MAKE) check-slvt \
	  TOP_NETLIST=tests/cases/checks_slvt/bsu.v SLICE_NETLIST=tests/cases/checks_slvt/bsu_slice.v

check-outline-bad:
	@mkdir -p $(CASES)/outline
	@test -r $(TOP_ODB) || { echo "FAIL outline: no database $(TOP_ODB)"; exit 1; }
	@ODB=$(TOP_ODB) OUT=$(CASES)/outline/bsu.odb $(OPENROAD) tests/cases/checks_outline/wide_channel.tcl > $(CASES)/outline/case.log 2>&1
	@$(EXPECT_FAIL) "widest channel" $(CASE_MAKE) check-outline TOP_ODB=$(CASES)/outline/bsu.odb

check-reset-bad:
	@rm -rf $(CASES)/reset/rtl
	@mkdir -p $(CASES)/reset
	@cp -r $(RTL_DIR) $(CASES)/reset/rtl
	@patch -s -p1 -d $(CASES)/reset < tests/cases/checks_reset_x/lost_reset.patch
	@$(EXPECT_FAIL) "reset: [1-9]" scripts/checks/reset.sh $(CASES)/reset/rtl $(CASES)/reset

check-scan-bad: $(CELL_MODELS) $(call inputs,$(SLICE_NETLIST))
	@mkdir -p $(CASES)/scan
	@python3 tests/cases/checks_scan/break_chain.py $(SLICE_NETLIST) $(CASES)/scan/bsu_slice.v
	$(call build_gates,$(CASES)/scan,gate_tb,-DSLICE_ALONE,$(MACRO_MODEL) $(CASES)/scan/bsu_slice.v scripts/checks/gate_tb.sv)
	@$(CASES)/scan/gate_tb +run=scan > $(CASES)/scan/slice.log 2>&1; \
	  $(EXPECT_FAIL) "scan: [0-9]* of" python3 scripts/checks/scan_chains.py --block-log $(CASES)/scan/slice.log \
	    --block $(CASES)/scan/bsu_slice.v --limit $(CHAIN_LIMIT)

check-mbist-bad:
	@$(EXPECT_FAIL) "mbist: the bench" $(CASE_MAKE) -f tests/cases/checks_mbist/stuck_bit.mk check-mbist MBIST_DIR=$(CASES)/mbist

# the second case is read ahead of the Makefile, because it names the idle dump that a rule makes
check-idle-power-bad:
	@$(EXPECT_FAIL) "idle power: [0-9.]* mW" $(CASE_MAKE) -f tests/cases/checks_idle_power/limits.mk check-idle-power \
	  POWER_LOG=$(CASES)/power/power.log
	@$(EXPECT_FAIL) "idle power: the idle dump runs core_clk at [0-9.]* ns, not" $(MAKE) --no-print-directory \
	  -f tests/cases/checks_idle_power/slow_clock.mk -f Makefile check-idle-power POWER_LOG=$(CASES)/power/slow_clock.log

own-checks-bad:
	@failed=0; for check in $(addsuffix -bad,$(OWN_CHECKS)); do \
	  echo "== $$check"; $(MAKE) --no-print-directory $$check || failed=$$((failed + 1)); \
	done; echo "bad inputs: $$failed of $(words $(OWN_CHECKS)) passed a check that should have failed"; test $$failed -eq 0

# the request path against release 1.3's form, and two bad copies of the RTL that it must reject
.PHONY: check-request-path check-request-path-bad
check-request-path:
	@scripts/checks/request_path_equiv.sh

check-request-path-bad:
	@rm -rf $(CASES)/request_path
	@mkdir -p $(CASES)/request_path/advance $(CASES)/request_path/hold
	@cp rtl/*.sv $(CASES)/request_path/advance
	@cp rtl/*.sv $(CASES)/request_path/hold
	@sed -i "s/\.advance (slice_ready\[s\])/.advance (1'b1)/" $(CASES)/request_path/advance/bsu_request_xbar.sv
	@grep -q "advance (1'b1)" $(CASES)/request_path/advance/bsu_request_xbar.sv
	@sed -i 's/(head_entry & {ENTRY_BITS{~head_free}})/(head_entry \& {ENTRY_BITS{~head_valid}})/' \
	  $(CASES)/request_path/hold/bsu_ingress.sv
	@grep -q "ENTRY_BITS{~head_valid}" $(CASES)/request_path/hold/bsu_ingress.sv
	@failed=0; \
	$(EXPECT_FAIL) "request path: bsu_request_xbar of .*advance is not proved" \
	  scripts/checks/request_path_equiv.sh $(CASES)/request_path/advance || failed=$$((failed + 1)); \
	$(EXPECT_FAIL) "request path: bsu_ingress of .*hold is not proved" \
	  scripts/checks/request_path_equiv.sh $(CASES)/request_path/hold || failed=$$((failed + 1)); \
	echo "request path: $$failed of 2 bad copies passed"; test $$failed -eq 0
