SHELL := /bin/bash
.DELETE_ON_ERROR:
.SUFFIXES:

export FLOW_HOME ?= /opt/orfs/flow

# physical design: the slice's stages on nine threads; the top's on twelve, since they read the routed
# slice's views and so run after it; short checks on four. Each count is fixed, so that a run repeats exactly.
THREADS ?= 4
THREADS_bsu_slice ?= 9
THREADS_bsu ?= 12
BUILD ?= build/flow
RTL_DIR ?= rtl
RTL := $(RTL_DIR)/bsu_pkg.sv \
  $(filter-out $(RTL_DIR)/bsu_pkg.sv,$(wildcard $(RTL_DIR)/*_pkg.sv)) \
  $(filter-out %_pkg.sv,$(wildcard $(RTL_DIR)/*.sv))
# each level's synthesis reads the files of its own hierarchy, so a change to the top's RTL leaves the
# hardened slice as it is
RTL_bsu_slice := $(RTL_DIR)/bsu_pkg.sv $(RTL_DIR)/bsu_slice_pkg.sv \
  $(filter-out %_pkg.sv,$(wildcard $(RTL_DIR)/bsu_slice*.sv)) $(RTL_DIR)/bsu_clock_gate.sv $(RTL_DIR)/bsu_sram_2p.sv
RTL_bsu := $(RTL)

OPENROAD := openroad -no_init -no_splash -exit
STAMP := scripts/stamp.sh
COMMON := flow/platform.tcl flow/common.tcl
SLICE_VIEWS := $(BUILD)/bsu_slice/views
SLICE_VIEW_FILES := $(SLICE_VIEWS)/bsu_slice.lef \
  $(foreach corner,slow typical fast,$(SLICE_VIEWS)/bsu_slice_$(corner).lib)

.PHONY: all synth place views check-floorplan check-floorplan-bad check-constraints ci-flow clean-flow FORCE
all: place

synth: bsu_slice-synth bsu-synth
place: bsu_slice-place bsu-place
views: bsu_slice-views

# run LEVEL STAGE: one OpenROAD session with its log
define run
	@mkdir -p $(BUILD)/$(1)/logs
	@start=$$(date +%s); \
	SETTINGS=flow/$(1)_settings.tcl OUT=$(BUILD)/$(1) THREADS=$(THREADS_$(1)) SDC=constraints/$(1).func.sdc \
	  VIEWS_bsu_slice=$(SLICE_VIEWS) $(3) $(OPENROAD) flow/$(2).tcl > $(BUILD)/$(1)/logs/$(2)$(4).log 2>&1 \
	  || { grep -v STA-1212 $(BUILD)/$(1)/logs/$(2)$(4).log | tail -40; exit 1; }; \
	echo "$(1): $(2)$(4) $$(( $$(date +%s) - start )) s"
endef

# stages of one level; the stamp of each stage holds the hash of everything it reads
define level
$(1)_SDC := $(wildcard constraints/$(1).*sdc) /opt/signoff/sdc.tcl
$(1)_SETTINGS := flow/$(1)_settings.tcl

$(BUILD)/$(1)/synth.stamp: FORCE
	@$(STAMP) $$@ flow/synth.tcl flow/platform.tcl $$($(1)_SETTINGS) $(RTL_$(1))
$(BUILD)/$(1)/synth.v: $(BUILD)/$(1)/synth.stamp
	@mkdir -p $(BUILD)/$(1)/logs
	@start=$$$$(date +%s); \
	SETTINGS=$$($(1)_SETTINGS) OUT=$(BUILD)/$(1) RTL="$(RTL_$(1))" yosys -c flow/synth.tcl > $(BUILD)/$(1)/logs/synth.log 2>&1 \
	  || { tail -40 $(BUILD)/$(1)/logs/synth.log; exit 1; }; \
	echo "$(1): synth $$$$(( $$$$(date +%s) - start )) s"

$(BUILD)/$(1)/scan.stamp: $(BUILD)/$(1)/synth.v $(2) FORCE
	@$(STAMP) $$@ flow/scan.tcl $(COMMON) $$($(1)_SETTINGS) $(BUILD)/$(1)/synth.v $(2)
$(BUILD)/$(1)/scan.odb: $(BUILD)/$(1)/scan.stamp
	$$(call run,$(1),scan)

$(BUILD)/$(1)/floorplan.stamp: $(BUILD)/$(1)/scan.odb FORCE
	@$(STAMP) $$@ flow/floorplan_$(1).tcl $(COMMON) $$($(1)_SETTINGS) $(BUILD)/$(1)/scan.odb
$(BUILD)/$(1)/floorplan.odb: $(BUILD)/$(1)/floorplan.stamp
	$$(call run,$(1),floorplan_$(1))

$(BUILD)/$(1)/pdn.stamp: $(BUILD)/$(1)/floorplan.odb FORCE
	@$(STAMP) $$@ flow/pdn_$(1).tcl flow/checks.tcl $(COMMON) $$($(1)_SETTINGS) $(BUILD)/$(1)/floorplan.odb
$(BUILD)/$(1)/pdn.odb: $(BUILD)/$(1)/pdn.stamp
	$$(call run,$(1),pdn_$(1))

$(BUILD)/$(1)/gplace.stamp: $(BUILD)/$(1)/pdn.odb FORCE
	@$(STAMP) $$@ flow/gplace.tcl flow/scan_stitch.tcl flow/checks.tcl $(COMMON) $$($(1)_SETTINGS) $$($(1)_SDC) \
	  $(BUILD)/$(1)/pdn.odb
$(BUILD)/$(1)/gplace.odb: $(BUILD)/$(1)/gplace.stamp
	$$(call run,$(1),gplace)

$(BUILD)/$(1)/place.stamp: $(BUILD)/$(1)/gplace.odb FORCE
	@$(STAMP) $$@ flow/place.tcl flow/reports.tcl flow/checks.tcl $(COMMON) $$($(1)_SETTINGS) $$($(1)_SDC) \
	  $(BUILD)/$(1)/gplace.odb
$(BUILD)/$(1)/place.odb: $(BUILD)/$(1)/place.stamp
	$$(call run,$(1),place)

.PHONY: $(1)-synth $(1)-scan $(1)-floorplan $(1)-pdn $(1)-gplace $(1)-place
$(1)-synth: $(BUILD)/$(1)/synth.v
$(1)-scan: $(BUILD)/$(1)/scan.odb
$(1)-floorplan: $(BUILD)/$(1)/floorplan.odb
$(1)-pdn: $(BUILD)/$(1)/pdn.odb
$(1)-gplace: $(BUILD)/$(1)/gplace.odb
$(1)-place: $(BUILD)/$(1)/place.odb
endef

$(eval $(call level,bsu_slice,))
$(eval $(call level,bsu,$(SLICE_VIEW_FILES)))

# trial views of the placed slice for the top, one session a corner and without drivers
$(BUILD)/bsu_slice/views.stamp: $(BUILD)/bsu_slice/place.odb FORCE
	@$(STAMP) $@ flow/views.tcl $(COMMON) $(bsu_slice_SETTINGS) $(bsu_slice_SDC) $(BUILD)/bsu_slice/place.odb
$(SLICE_VIEW_FILES) &: $(BUILD)/bsu_slice/views.stamp
	$(call run,bsu_slice,views,CORNER=slow,_slow)
	$(call run,bsu_slice,views,CORNER=typical,_typical)
	$(call run,bsu_slice,views,CORNER=fast,_fast)
.PHONY: bsu_slice-views
bsu_slice-views: $(SLICE_VIEW_FILES)

# the placed design against the floorplan and scan targets of its settings
CHECK_STAGE ?= place
LEVELS ?= bsu_slice bsu
check-floorplan: $(foreach level,$(LEVELS),$(BUILD)/$(level)/$(CHECK_STAGE).odb)
	@for level in $(LEVELS); do \
	  ODB=$(BUILD)/$$level/$(CHECK_STAGE).odb SETTINGS=flow/$${level}_settings.tcl LIMITS=signoff/$$level.limits.toml \
	    $(OPENROAD) scripts/check_floorplan.tcl 2>&1 | tee $(BUILD)/$$level/logs/check_floorplan.log | grep -v '^\[' ; \
	  test $${PIPESTATUS[0]} -eq 0 || exit 1; \
	done

# every mode's constraints name only what exists, and the functional mode leaves nothing unconstrained
MODES := func shift mbist
check-constraints: $(foreach level,$(LEVELS),$(BUILD)/$(level)/$(CHECK_STAGE).odb)
	@for level in $(LEVELS); do for mode in $(MODES); do \
	  SETTINGS=flow/$${level}_settings.tcl OUT=$(BUILD)/$$level THREADS=$(THREADS) STAGE=$(CHECK_STAGE) \
	    SDC=constraints/$$level.$$mode.sdc MODE=$$mode VIEWS_bsu_slice=$(SLICE_VIEWS) \
	    $(OPENROAD) flow/check_constraints.tcl > $(BUILD)/$$level/logs/constraints_$$mode.log 2>&1 \
	    || { grep -v STA-1212 $(BUILD)/$$level/logs/constraints_$$mode.log | tail -20; exit 1; }; \
	  grep -h "^constraints:\|^note:" $(BUILD)/$$level/logs/constraints_$$mode.log; \
	done; done

# the same check on settings with the pins on the wrong side must fail, and say why
BAD_CASE := tests/cases/floorplan_pin_side
check-floorplan-bad: $(BUILD)/bsu_slice/gplace.odb
	@if ODB=$< SETTINGS=$(BAD_CASE)/bsu_slice_settings.tcl LIMITS=signoff/bsu_slice.limits.toml \
	    $(OPENROAD) scripts/check_floorplan.tcl > $(BUILD)/bsu_slice/logs/check_floorplan_bad.log 2>&1; then \
	  echo "check_floorplan passed $(BAD_CASE), which has the pins on the wrong side"; exit 1; \
	fi
	@grep "FAIL  every signal pin on the north edge" $(BUILD)/bsu_slice/logs/check_floorplan_bad.log \
	  || { tail -20 $(BUILD)/bsu_slice/logs/check_floorplan_bad.log; exit 1; }
	@echo "check_floorplan rejects $(BAD_CASE) as it should"

# the slice through global placement with its checks, as CI runs it
ci-flow:
	scripts/ci_place.sh

clean-flow:
	rm -rf $(BUILD)/bsu_slice $(BUILD)/bsu

# back end: clock tree, routing, finishing, views
include flow/backend.mk

# checks of every landing
.PHONY: ci
ci:
	scripts/ci.sh

# the project's own checks of the targets that signoff does not measure
include flow/checks.mk

# the bench's memory test on the routed netlists of both levels
include flow/test_runs.mk

# both levels to GDS, signoff's whole run of each, and the own checks
include flow/signoff.mk

# hand-off views of both levels from their final databases
include flow/handoff.mk

# Murphi models of the port protocol and the slice pipeline, outside CI
.PHONY: model
model:
	$(MAKE) -C murphi

# layout pictures for the documents, drawn from each level's latest placed or routed database
LEF_DIR := $(FLOW_HOME)/platforms/asap7/lef
PICTURE_LEFS := $(LEF_DIR)/asap7sc7p5t_28_R_1x_220121a.lef $(LEF_DIR)/asap7sc7p5t_28_L_1x_220121a.lef \
  $(LEF_DIR)/asap7sc7p5t_28_SL_1x_220121a.lef $(LEF_DIR)/fakeregfile_128x64.lef
PICTURE_STAGE ?= place
SLICE_PICTURE_STAGE ?= $(PICTURE_STAGE)
TOP_PICTURE_STAGE ?= $(PICTURE_STAGE)
PICTURE_SLICE_LEF ?= $(SLICE_VIEWS)/bsu_slice.lef
.PHONY: pictures
pictures:
	@mkdir -p $(BUILD)/pictures doc/images
	ODB=$(BUILD)/bsu_slice/$(SLICE_PICTURE_STAGE).odb DEF=$(BUILD)/pictures/bsu_slice.def $(OPENROAD) scripts/write_def.tcl > $(BUILD)/pictures/bsu_slice.log
	python3 scripts/layout_picture.py $(BUILD)/pictures/bsu_slice.def doc/images/bsu_slice.png 6 $(PICTURE_LEFS)
	ODB=$(BUILD)/bsu/$(TOP_PICTURE_STAGE).odb DEF=$(BUILD)/pictures/bsu.def $(OPENROAD) scripts/write_def.tcl > $(BUILD)/pictures/bsu.log
	python3 scripts/layout_picture.py $(BUILD)/pictures/bsu.def doc/images/bsu.png 2 $(PICTURE_LEFS) $(PICTURE_SLICE_LEF)
