# hand-off views of both levels, written beside the flow's build folder from the final databases there
HANDOFF ?= $(patsubst %/,%,$(dir $(BUILD)))/handoff
HANDOFF_MODES := func shift mbist
SLICE_HANDOFF := $(HANDOFF)/bsu_slice
TOP_HANDOFF := $(HANDOFF)/bsu
HANDOFF_STAMPS := $(HANDOFF)/stamps
HANDOFF_CHECKS := $(HANDOFF)/checks
HANDOFF_LOGS := $(HANDOFF)/logs
HANDOFF_CASES := $(HANDOFF)/cases

# clocks that each level's constraints define, and the loaded drivers that may go without parasitics
bsu_slice_HANDOFF_CLOCKS := core_clk
bsu_HANDOFF_CLOCKS := core_clk reg_clk
HANDOFF_UNANNOTATED := 0

.PHONY: handoff handoff-slice handoff-top handoff-bad

# every session takes the thread count, so sessions run one at a time
.NOTPARALLEL: handoff handoff-slice handoff-top handoff-bad

# the back end's files are read where they lie and never made from here
define need_inputs
	@for file in $(1); do \
	  test -r $$file || { echo "FAIL handoff: no $$file, which the back end builds (make gds)"; exit 1; }; \
	done
endef

# handoff_session LEVEL SCRIPT LOG ENVIRONMENT: one OpenROAD session on the level's final database
define handoff_session
	@mkdir -p $(HANDOFF_LOGS)/$(1) $(HANDOFF)/$(1)
	@SETTINGS=flow/$(1)_settings.tcl OUT=$(BUILD)/$(1) THREADS=$(THREADS) SDC=constraints/$(1).func.sdc \
	  VIEWS_bsu_slice=$(SLICE_HANDOFF) VIEWS_OUT=$(HANDOFF)/$(1) $(4) $(OPENROAD) $(2) \
	  > $(HANDOFF_LOGS)/$(1)/$(3).log 2>&1 \
	  || { grep -v STA-1212 $(HANDOFF_LOGS)/$(1)/$(3).log | tail -20; \
	    echo "FAIL handoff: $(1) $(3) stopped, see $(HANDOFF_LOGS)/$(1)/$(3).log"; exit 1; }
	@echo "handoff: $(1) $(3)"
endef

# handoff_check LOG COMMAND: a read-back whose PASS lines become the target, and whose failure is a FAIL line
define handoff_check
	@mkdir -p $(@D) $(dir $(1))
	@rm -f $@
	@$(2) > $(1) 2>&1; status=$$?; \
	  grep -h "^FAIL\|^PASS" $(1); \
	  if [ $$status -ne 0 ] || ! grep -q "^PASS" $(1); then \
	    grep -q "^FAIL" $(1) || { tail -5 $(1); echo "FAIL handoff: $(notdir $(1:.log=)) stopped without a verdict, see $(1)"; }; \
	    exit 1; \
	  fi
	@grep "^PASS" $(1) > $@
endef

# handoff_copy TARGET SOURCE: a copy that follows the source's content
define handoff_copy
$(HANDOFF_STAMPS)/$(notdir $(1)).stamp: FORCE
	$$(call need_inputs,$(2))
	@$(STAMP) $$@ $(2)
$(1): $(HANDOFF_STAMPS)/$(notdir $(1)).stamp
	@mkdir -p $$(@D)
	@cp $(2) $$@
endef

# read-back commands, which the bad inputs reuse
check_views = SETTINGS=flow/$(1)_settings.tcl LEF=$(2) VIEWS=$(3) WRAPPER=$(4) $(OPENROAD) scripts/handoff/check_views.tcl
check_netlist = DESIGN=$(1) NETLIST=$(2) SPEF=$(3) SLICE_SPEF=$(4) CHAINS=$(5) UNANNOTATED_LIMIT=$(HANDOFF_UNANNOTATED) \
  $(STA) scripts/handoff/check_netlist.tcl
check_sdc = DESIGN=$(1) NETLIST=$(2) SDC=$(3) MODE=$(4) CLOCKS="$($(1)_HANDOFF_CLOCKS)" $(STA) scripts/handoff/check_sdc.tcl
check_gds = GDS=$(2) DESIGN=$(1) MASTERS="$(3)" BLOCK=$(4) BLOCK_COUNT=8 BLOCK_GDS=$(5) ALLOW_EMPTY='fakeregfile_.*' \
  klayout -zz -r scripts/handoff/check_gds.py

# views and constraints of one level: LEVEL, views of its blocks
define handoff_level
$(1)_FINAL := $(BUILD)/$(1)/final.odb $(BUILD)/$(1)/final.spef
$(1)_VIEWS := $(HANDOFF)/$(1)/$(1).lef $(foreach corner,slow typical fast,$(HANDOFF)/$(1)/$(1)_$(corner).lib)
$(1)_CONSTRAINTS := $(foreach mode,$(HANDOFF_MODES),$(HANDOFF)/$(1)/$(1).$(mode).sdc)

# timing models one corner a session and from constraints without driving cells, as the routed slice's
$(HANDOFF_STAMPS)/$(1)/views.stamp: $(2) FORCE
	$$(call need_inputs,$$($(1)_FINAL))
	@$(STAMP) $$@ flow/routed_views.tcl $(COMMON) $$($(1)_SETTINGS) $$($(1)_SDC) $$($(1)_FINAL) $(2)
$$($(1)_VIEWS) &: $(HANDOFF_STAMPS)/$(1)/views.stamp
	$$(call handoff_session,$(1),flow/routed_views.tcl,views_slow,CORNER=slow)
	$$(call handoff_session,$(1),flow/routed_views.tcl,views_typical,CORNER=typical)
	$$(call handoff_session,$(1),flow/routed_views.tcl,views_fast,CORNER=fast)

$(HANDOFF_STAMPS)/$(1)/sdc.stamp: $(2) FORCE
	$$(call need_inputs,$$($(1)_FINAL))
	@$(STAMP) $$@ scripts/handoff/sdc.tcl $(COMMON) $$($(1)_SETTINGS) $$($(1)_SDC) $$($(1)_FINAL) $(2)
$$($(1)_CONSTRAINTS) &: $(HANDOFF_STAMPS)/$(1)/sdc.stamp
	$$(call handoff_session,$(1),scripts/handoff/sdc.tcl,sdc_func,MODE=func)
	$$(call handoff_session,$(1),scripts/handoff/sdc.tcl,sdc_shift,MODE=shift)
	$$(call handoff_session,$(1),scripts/handoff/sdc.tcl,sdc_mbist,MODE=mbist)

$(HANDOFF_STAMPS)/$(1)/masters.stamp: FORCE
	$$(call need_inputs,$(BUILD)/$(1)/final.odb)
	@$(STAMP) $$@ scripts/handoff/masters.tcl $(BUILD)/$(1)/final.odb
$(HANDOFF_CHECKS)/$(1)/masters.txt: $(HANDOFF_STAMPS)/$(1)/masters.stamp
	@mkdir -p $$(@D) $(HANDOFF_LOGS)/$(1)
	@ODB=$(BUILD)/$(1)/final.odb MASTERS=$$@ $(OPENROAD) scripts/handoff/masters.tcl > $(HANDOFF_LOGS)/$(1)/masters.log 2>&1 \
	  || { tail -5 $(HANDOFF_LOGS)/$(1)/masters.log; echo "FAIL handoff: no masters of $(1)"; exit 1; }

$(eval $(call handoff_copy,$(HANDOFF)/$(1)/$(1).spef,$(BUILD)/$(1)/final.spef))
$(eval $(call handoff_copy,$(HANDOFF)/$(1)/$(1).gds,$(BUILD)/$(1)/final.gds))

# scan chains in shift order, traced through the level's netlist
$(HANDOFF)/$(1)/$(1).scan_chains.tsv: $(HANDOFF)/$(1)/$(1).v scripts/handoff/scan_chains.py scripts/handoff/netlist.py
	@mkdir -p $(HANDOFF_LOGS)/$(1)
	@python3 scripts/handoff/scan_chains.py --top $(1) --netlist $$< $(addprefix --lef ,$(CELL_LEFS)) --out $$@ \
	  > $(HANDOFF_LOGS)/$(1)/scan_chains.log 2>&1 || { grep "^FAIL" $(HANDOFF_LOGS)/$(1)/scan_chains.log; rm -f $$@; exit 1; }
	@tail -1 $(HANDOFF_LOGS)/$(1)/scan_chains.log

# read-back of every view
$(HANDOFF_CHECKS)/$(1)/wrapper.v: $(HANDOFF)/$(1)/$(1).v scripts/handoff/wrapper.py scripts/handoff/netlist.py
	@mkdir -p $$(@D)
	@python3 scripts/handoff/wrapper.py $$< $(1) $$@ > /dev/null

$(HANDOFF_CHECKS)/$(1)/views.pass: $$($(1)_VIEWS) $(HANDOFF_CHECKS)/$(1)/wrapper.v scripts/handoff/check_views.tcl flow/$(1)_settings.tcl
	$$(call handoff_check,$(HANDOFF_LOGS)/$(1)/check_views.log,$$(call check_views,$(1),$(HANDOFF)/$(1)/$(1).lef,$(HANDOFF)/$(1),$(HANDOFF_CHECKS)/$(1)/wrapper.v))

$(HANDOFF_CHECKS)/$(1)/sdc_%.pass: $(HANDOFF)/$(1)/$(1).%.sdc $(HANDOFF)/$(1)/$(1).v scripts/handoff/check_sdc.tcl scripts/handoff/load.tcl
	$$(call handoff_check,$(HANDOFF_LOGS)/$(1)/check_sdc_$$*.log,$$(call check_sdc,$(1),$(HANDOFF)/$(1)/$(1).v,$$<,$$*))

$(1)_CHECKS := $(HANDOFF_CHECKS)/$(1)/views.pass $(HANDOFF_CHECKS)/$(1)/netlist.pass $(HANDOFF_CHECKS)/$(1)/gds.pass \
  $(foreach mode,$(HANDOFF_MODES),$(HANDOFF_CHECKS)/$(1)/sdc_$(mode).pass)
$(1)_HANDOFF := $$($(1)_VIEWS) $$($(1)_CONSTRAINTS) $(HANDOFF)/$(1)/$(1).v $(HANDOFF)/$(1)/$(1).spef \
  $(HANDOFF)/$(1)/$(1).gds $(HANDOFF)/$(1)/$(1).scan_chains.tsv
endef

$(eval $(call handoff_level,bsu_slice,))
$(eval $(call handoff_level,bsu,$(bsu_slice_VIEWS)))

# the slice's routed netlist as the back end wrote it
$(eval $(call handoff_copy,$(SLICE_HANDOFF)/bsu_slice.v,$(BUILD)/bsu_slice/final.v))

# the top's routed netlist with the slice's module, so that it links on the cells alone
$(HANDOFF_STAMPS)/bsu.v.stamp: FORCE
	$(call need_inputs,$(BUILD)/bsu/final.v)
	@$(STAMP) $@ $(BUILD)/bsu/final.v
$(TOP_HANDOFF)/bsu.v: $(SLICE_HANDOFF)/bsu_slice.v $(HANDOFF_STAMPS)/bsu.v.stamp
	@mkdir -p $(@D)
	@cat $< $(BUILD)/bsu/final.v > $@

# the slice's parasitics go with the top, for a flat timing of both levels
$(TOP_HANDOFF)/bsu_slice.spef: $(SLICE_HANDOFF)/bsu_slice.spef
	@mkdir -p $(@D)
	@cp $< $@
bsu_HANDOFF += $(TOP_HANDOFF)/bsu_slice.spef

$(HANDOFF_CHECKS)/bsu_slice/netlist.pass: $(addprefix $(SLICE_HANDOFF)/bsu_slice,.v .spef .scan_chains.tsv) \
  scripts/handoff/check_netlist.tcl scripts/handoff/load.tcl
	$(call handoff_check,$(HANDOFF_LOGS)/bsu_slice/check_netlist.log,$(call check_netlist,bsu_slice,$(SLICE_HANDOFF)/bsu_slice.v,$(SLICE_HANDOFF)/bsu_slice.spef,,$(SLICE_HANDOFF)/bsu_slice.scan_chains.tsv))

$(HANDOFF_CHECKS)/bsu/netlist.pass: $(addprefix $(TOP_HANDOFF)/,bsu.v bsu.spef bsu_slice.spef bsu.scan_chains.tsv) \
  scripts/handoff/check_netlist.tcl scripts/handoff/load.tcl
	$(call handoff_check,$(HANDOFF_LOGS)/bsu/check_netlist.log,$(call check_netlist,bsu,$(TOP_HANDOFF)/bsu.v,$(TOP_HANDOFF)/bsu.spef,$(TOP_HANDOFF)/bsu_slice.spef,$(TOP_HANDOFF)/bsu.scan_chains.tsv))

$(HANDOFF_CHECKS)/bsu_slice/gds.pass: $(SLICE_HANDOFF)/bsu_slice.gds $(HANDOFF_CHECKS)/bsu_slice/masters.txt scripts/handoff/check_gds.py
	$(call handoff_check,$(HANDOFF_LOGS)/bsu_slice/check_gds.log,$(call check_gds,bsu_slice,$<,$(HANDOFF_CHECKS)/bsu_slice/masters.txt))

$(HANDOFF_CHECKS)/bsu/gds.pass: $(TOP_HANDOFF)/bsu.gds $(SLICE_HANDOFF)/bsu_slice.gds \
  $(HANDOFF_CHECKS)/bsu/masters.txt $(HANDOFF_CHECKS)/bsu_slice/masters.txt scripts/handoff/check_gds.py
	$(call handoff_check,$(HANDOFF_LOGS)/bsu/check_gds.log,$(call check_gds,bsu,$<,$(HANDOFF_CHECKS)/bsu/masters.txt $(HANDOFF_CHECKS)/bsu_slice/masters.txt,bsu_slice,$(SLICE_HANDOFF)/bsu_slice.gds))

# the test document's chain table against both levels' chain lists, chain by chain
CHAIN_LISTS := $(TOP_HANDOFF)/bsu.scan_chains.tsv $(SLICE_HANDOFF)/bsu_slice.scan_chains.tsv
check_chain_table = python3 scripts/handoff/chain_table.py --top $(TOP_HANDOFF)/bsu.scan_chains.tsv \
  --slice $(SLICE_HANDOFF)/bsu_slice.scan_chains.tsv --check $(1)
$(HANDOFF_CHECKS)/bsu/chain_table.pass: $(CHAIN_LISTS) doc/test.rst scripts/handoff/chain_table.py
	$(call handoff_check,$(HANDOFF_LOGS)/bsu/chain_table.log,$(call check_chain_table,doc/test.rst))
bsu_CHECKS += $(HANDOFF_CHECKS)/bsu/chain_table.pass

# what was built, from which commit and databases, with each file's size and hash
HANDOFF_SOURCES := $(foreach level,bsu_slice bsu,$(foreach file,final.odb final.spef final.v final.gds final.stamp gds.stamp,$(BUILD)/$(level)/$(file)))
$(HANDOFF)/manifest.txt: $(bsu_slice_HANDOFF) $(bsu_HANDOFF) $(bsu_slice_CHECKS) $(bsu_CHECKS) scripts/handoff/manifest.sh
	@SOURCES="$(HANDOFF_SOURCES)" PASSES="$(bsu_slice_CHECKS) $(bsu_CHECKS)" LEVELS="bsu_slice bsu" \
	  scripts/handoff/manifest.sh $@
	@echo "handoff: $(words $(bsu_slice_HANDOFF) $(bsu_HANDOFF)) files in $(HANDOFF), listed in $@"

handoff-slice: $(bsu_slice_HANDOFF) $(bsu_slice_CHECKS)
handoff-top: $(bsu_HANDOFF) $(bsu_CHECKS)
handoff: $(HANDOFF)/manifest.txt

# every read-back must reject a damaged view with the FAIL line that names the fault
HANDOFF_DAMAGE := python3 tests/cases/handoff/damage.py
BAD_VIEWS := $(HANDOFF_CASES)/views
handoff-bad: $(bsu_slice_HANDOFF) $(HANDOFF_CHECKS)/bsu_slice/wrapper.v $(HANDOFF_CHECKS)/bsu_slice/masters.txt $(CHAIN_LISTS)
	@rm -rf $(HANDOFF_CASES)
	@mkdir -p $(BAD_VIEWS)/truncated $(BAD_VIEWS)/merged $(BAD_VIEWS)/empty
	@cp $(bsu_slice_VIEWS) $(BAD_VIEWS)/truncated
	@cp $(bsu_slice_VIEWS) $(BAD_VIEWS)/merged
	@cp $(bsu_slice_VIEWS) $(BAD_VIEWS)/empty
	@$(HANDOFF_DAMAGE) truncate $(SLICE_HANDOFF)/bsu_slice_fast.lib $(BAD_VIEWS)/truncated/bsu_slice_fast.lib
	@$(HANDOFF_DAMAGE) corner $(SLICE_HANDOFF)/bsu_slice_slow.lib $(BAD_VIEWS)/merged/bsu_slice_fast.lib bsu_slice_fast
	@$(HANDOFF_DAMAGE) empty $(BAD_VIEWS)/empty/bsu_slice.lef
	@$(HANDOFF_DAMAGE) truncate $(SLICE_HANDOFF)/bsu_slice.gds $(HANDOFF_CASES)/bsu_slice.gds
	@$(HANDOFF_DAMAGE) unannotate $(SLICE_HANDOFF)/bsu_slice.spef $(HANDOFF_CASES)/bsu_slice.spef 3
	@$(HANDOFF_DAMAGE) drop $(SLICE_HANDOFF)/bsu_slice.scan_chains.tsv $(HANDOFF_CASES)/bsu_slice.scan_chains.tsv 100
	@cat $(SLICE_HANDOFF)/bsu_slice.func.sdc tests/cases/handoff/unknown_port.sdc > $(HANDOFF_CASES)/bsu_slice.func.sdc
	@$(HANDOFF_DAMAGE) lengthen doc/test.rst $(HANDOFF_CASES)/test.rst
	@mkdir -p $(HANDOFF_CASES)/tree
	@cp -a $(SLICE_HANDOFF) $(HANDOFF_STAMPS) $(HANDOFF_CHECKS) $(HANDOFF_CASES)/tree
	@$(HANDOFF_DAMAGE) truncate $(SLICE_HANDOFF)/bsu_slice_fast.lib $(HANDOFF_CASES)/tree/bsu_slice/bsu_slice_fast.lib
	@failed=0; \
	run() { echo "== $$1"; shift; $(EXPECT_FAIL) "$$@" || failed=$$((failed + 1)); }; \
	run "truncated Liberty" "cannot read" \
	  env $(call check_views,bsu_slice,$(BAD_VIEWS)/truncated/bsu_slice.lef,$(BAD_VIEWS)/truncated,$(HANDOFF_CHECKS)/bsu_slice/wrapper.v); \
	run "fast Liberty with the slow delays" "not in corner order" \
	  env $(call check_views,bsu_slice,$(BAD_VIEWS)/merged/bsu_slice.lef,$(BAD_VIEWS)/merged,$(HANDOFF_CHECKS)/bsu_slice/wrapper.v); \
	run "empty LEF" "holds no macro" \
	  env $(call check_views,bsu_slice,$(BAD_VIEWS)/empty/bsu_slice.lef,$(BAD_VIEWS)/empty,$(HANDOFF_CHECKS)/bsu_slice/wrapper.v); \
	run "truncated GDS" "cannot read" \
	  env $(call check_gds,bsu_slice,$(HANDOFF_CASES)/bsu_slice.gds,$(HANDOFF_CHECKS)/bsu_slice/masters.txt); \
	run "SPEF without three nets" "drivers without parasitics" \
	  env $(call check_netlist,bsu_slice,$(SLICE_HANDOFF)/bsu_slice.v,$(HANDOFF_CASES)/bsu_slice.spef,,$(SLICE_HANDOFF)/bsu_slice.scan_chains.tsv); \
	run "chain list without a flip-flop" "lists [0-9]* flip-flops" \
	  env $(call check_netlist,bsu_slice,$(SLICE_HANDOFF)/bsu_slice.v,$(SLICE_HANDOFF)/bsu_slice.spef,,$(HANDOFF_CASES)/bsu_slice.scan_chains.tsv); \
	run "constraint on a missing port" "not found" \
	  env $(call check_sdc,bsu_slice,$(SLICE_HANDOFF)/bsu_slice.v,$(HANDOFF_CASES)/bsu_slice.func.sdc,func); \
	run "the slice's target on a truncated fast Liberty" "cannot read" \
	  $(MAKE) --no-print-directory handoff-slice HANDOFF=$(HANDOFF_CASES)/tree; \
	run "a chain table with one flip-flop too many in chain 0" "differs from the chain lists at table line 4" \
	  env $(call check_chain_table,$(HANDOFF_CASES)/test.rst); \
	echo "bad views: $$failed of 9 passed a read-back that should have failed"; test $$failed -eq 0

# worst setup and hold slack at the top's port groups on the final database and its parasitics, one
# session a corner; not part of make handoff
PORT_SLACK_CORNERS := slow fast
PORT_SLACK_REPORTS := $(foreach corner,$(PORT_SLACK_CORNERS),$(HANDOFF_CHECKS)/port_slack_$(corner).txt)
.PHONY: port-slack
.NOTPARALLEL: port-slack
port-slack: $(PORT_SLACK_REPORTS)

$(HANDOFF_CHECKS)/port_slack_%.txt: scripts/handoff/port_slack.tcl scripts/handoff/port_slack.py FORCE
	$(call need_inputs,$(bsu_FINAL) $(ROUTED_VIEW_FILES))
	@mkdir -p $(@D) $(HANDOFF_LOGS)/bsu
	@rm -f $(HANDOFF_LOGS)/bsu/port_slack_$*.tsv
	@SETTINGS=flow/bsu_settings.tcl OUT=$(BUILD)/bsu THREADS=$(THREADS) VIEWS_bsu_slice=$(ROUTED_VIEWS) CORNER=$* \
	  RECORDS=$(HANDOFF_LOGS)/bsu/port_slack_$*.tsv $(OPENROAD) scripts/handoff/port_slack.tcl \
	  > $(HANDOFF_LOGS)/bsu/port_slack_$*.log 2>&1 \
	  || { grep -h "^FAIL" $(HANDOFF_LOGS)/bsu/port_slack_$*.log \
	    || { grep -v STA-1212 $(HANDOFF_LOGS)/bsu/port_slack_$*.log | tail -20; \
	      echo "FAIL handoff: port slack at $* stopped, see $(HANDOFF_LOGS)/bsu/port_slack_$*.log"; }; exit 1; }
	@python3 scripts/handoff/port_slack.py --corner $* $(HANDOFF_LOGS)/bsu/port_slack_$*.tsv > $@ || { cat $@; exit 1; }
	@cat $@
