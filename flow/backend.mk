PLATFORM_DIR := $(FLOW_HOME)/platforms/asap7
CELL_LEFS := $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef \
  $(foreach vt,L R SL,$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
  $(PLATFORM_DIR)/lef/fakeregfile_128x64.lef
CELL_STREAMS := $(foreach vt,L R SL,$(PLATFORM_DIR)/gds/asap7sc7p5t_28_$(vt)_220121a.gds)

# the top reads the routed slice's views; the trial views from placement stay under views/
ROUTED_VIEWS := $(BUILD)/bsu_slice/routed_views
ROUTED_VIEW_FILES := $(ROUTED_VIEWS)/bsu_slice.lef \
  $(foreach corner,slow typical fast,$(ROUTED_VIEWS)/bsu_slice_$(corner).lib)
SLICE_VIEWS := $(ROUTED_VIEWS)

# The top's earlier stages hash only the trial views. Their stamps also hash the routed views, through a
# private addition to the settings list that their recipes expand, so that the top is rebuilt when those change.
TOP_PLACE_STAMPS := $(foreach stage,scan floorplan pdn gplace place,$(BUILD)/bsu/$(stage).stamp)
$(TOP_PLACE_STAMPS): $(ROUTED_VIEW_FILES)
$(TOP_PLACE_STAMPS): private bsu_SETTINGS += $(ROUTED_VIEW_FILES)

# only the top's tree is balanced against its blocks, so only its stamp hashes that script
$(BUILD)/bsu/cts.stamp: private bsu_SETTINGS += flow/clock_balance.tcl

# the top's global route reads its settings through an overlay that puts M8 in the router's range at no
# capacity (flow/bsu_groute.tcl says why); only that stage runs with it, and only its stamp hashes it
$(BUILD)/bsu/groute.stamp: private bsu_SETTINGS += flow/bsu_groute.tcl
bsu_GROUTE_ENV := SETTINGS=flow/bsu_groute.tcl

# the top's detailed route stops after fewer iterations (flow/bsu_droute.tcl says why)
$(BUILD)/bsu/route.stamp: private bsu_SETTINGS += flow/bsu_droute.tcl
bsu_DROUTE_ENV := SETTINGS=flow/bsu_droute.tcl

# the top's ECO takes further rounds and a shorter legalising reach (flow/bsu_eco.tcl says why)
$(BUILD)/bsu/final.stamp: private bsu_SETTINGS += flow/bsu_eco.tcl
bsu_ECO_ENV := SETTINGS=flow/bsu_eco.tcl

# back-end stages of one level: LEVEL, views of its blocks, streams of its blocks
define backend
$(1)_BACKEND = flow/stage_reports.tcl flow/reports.tcl flow/checks.tcl flow/modes.tcl $(COMMON) $$($(1)_SETTINGS) $$($(1)_SDC) $(2)

$(BUILD)/$(1)/cts.stamp: $(BUILD)/$(1)/place.odb $(2) FORCE
	@$(STAMP) $$@ flow/cts.tcl $$($(1)_BACKEND) $(BUILD)/$(1)/place.odb
$(BUILD)/$(1)/cts.odb: $(BUILD)/$(1)/cts.stamp
	$$(call run,$(1),cts)

$(BUILD)/$(1)/groute.stamp: $(BUILD)/$(1)/cts.odb FORCE
	@$(STAMP) $$@ flow/groute.tcl $$($(1)_BACKEND) $(BUILD)/$(1)/cts.odb
$(BUILD)/$(1)/groute.odb: $(BUILD)/$(1)/groute.stamp
	$$(call run,$(1),groute,$$($(1)_GROUTE_ENV))

$(BUILD)/$(1)/route.stamp: $(BUILD)/$(1)/groute.odb FORCE
	@$(STAMP) $$@ flow/droute.tcl $$($(1)_BACKEND) $(BUILD)/$(1)/groute.odb
$(BUILD)/$(1)/route.odb $(BUILD)/$(1)/route.spef &: $(BUILD)/$(1)/route.stamp
	$$(call run,$(1),droute,$$($(1)_DROUTE_ENV))

$(BUILD)/$(1)/final.stamp: $(BUILD)/$(1)/route.odb $(BUILD)/$(1)/route.spef FORCE
	@$(STAMP) $$@ flow/eco.tcl $$($(1)_BACKEND) $(BUILD)/$(1)/route.odb $(BUILD)/$(1)/route.spef
$(BUILD)/$(1)/final.odb $(BUILD)/$(1)/final.def $(BUILD)/$(1)/final.v $(BUILD)/$(1)/final.spef &: $(BUILD)/$(1)/final.stamp
	$$(call run,$(1),eco,$$($(1)_ECO_ENV))

$(BUILD)/$(1)/gds.stamp: $(BUILD)/$(1)/final.def $(3) FORCE
	@$(STAMP) $$@ flow/gds.py $(BUILD)/$(1)/final.def $(CELL_LEFS) $(CELL_STREAMS) $(2) $(3)
$(BUILD)/$(1)/final.gds $(BUILD)/$(1)/layout.png &: $(BUILD)/$(1)/gds.stamp
	@start=$$$$(date +%s); \
	DESIGN=$(1) DEF=$(BUILD)/$(1)/final.def GDS=$(BUILD)/$(1)/final.gds PICTURE=$(BUILD)/$(1)/layout.png \
	  LEFS="$(CELL_LEFS) $(filter %.lef,$(2))" STREAMS="$(CELL_STREAMS) $(3)" ALLOW_EMPTY='fakeregfile_.*' \
	  klayout -zz -r flow/gds.py > $(BUILD)/$(1)/logs/gds.log 2>&1 \
	  || { tail -40 $(BUILD)/$(1)/logs/gds.log; exit 1; }; \
	echo "$(1): gds $$$$(( $$$$(date +%s) - start )) s"

.PHONY: $(1)-cts $(1)-groute $(1)-route $(1)-final $(1)-gds
$(1)-cts: $(BUILD)/$(1)/cts.odb
$(1)-groute: $(BUILD)/$(1)/groute.odb
$(1)-route: $(BUILD)/$(1)/route.odb
$(1)-final: $(BUILD)/$(1)/final.odb
$(1)-gds: $(BUILD)/$(1)/final.gds
endef

$(eval $(call backend,bsu_slice,,))
$(eval $(call backend,bsu,$(ROUTED_VIEW_FILES),$(BUILD)/bsu_slice/final.gds))

# hand-off views of the routed slice, one session a corner and without drivers
$(BUILD)/bsu_slice/routed_views.stamp: $(BUILD)/bsu_slice/final.odb $(BUILD)/bsu_slice/final.spef FORCE
	@$(STAMP) $@ flow/routed_views.tcl $(COMMON) $(bsu_slice_SETTINGS) $(bsu_slice_SDC) \
	  $(BUILD)/bsu_slice/final.odb $(BUILD)/bsu_slice/final.spef
$(ROUTED_VIEW_FILES) &: $(BUILD)/bsu_slice/routed_views.stamp
	$(call run,bsu_slice,routed_views,CORNER=slow,_slow)
	$(call run,bsu_slice,routed_views,CORNER=typical,_typical)
	$(call run,bsu_slice,routed_views,CORNER=fast,_fast)

.PHONY: bsu_slice-routed-views gds
bsu_slice-routed-views: $(ROUTED_VIEW_FILES)
gds: bsu_slice-gds bsu-gds
