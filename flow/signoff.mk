# the whole sign-off: both levels to GDS, signoff's run of each, and the project's own checks
SIGNOFF_CORES ?= 8
RECORD ?=

# the top's supplies are fed at the bumps that the power-grid stage lays out
signoff/bsu.power.toml: $(BUILD)/bsu/pdn.odb scripts/power_sources.py
	python3 scripts/power_sources.py $(BUILD)/bsu/bumps.txt $@

# signoff run CONFIG NAME: the verdict line decides, and a run without one fails
define signoff_run
	@mkdir -p $(SIGNOFF_OUT)
	@signoff run $(1) --out $(SIGNOFF_OUT)/$(2) -j $(SIGNOFF_CORES) $(RECORD) > $(SIGNOFF_OUT)/$(2).log 2>&1; \
	  grep -E "^(FAIL|OPEN) |^SIGNOFF" $(SIGNOFF_OUT)/$(2).log; \
	  grep -q "^SIGNOFF PASS" $(SIGNOFF_OUT)/$(2).log
endef

.PHONY: signoff signoff-slice signoff-top
signoff-slice: $(BUILD)/bsu_slice/final.gds $(BUILD)/bsu_slice/synth.v
	$(call signoff_run,signoff/bsu_slice.toml,bsu_slice)

# the top's levels check reads the slice's whole run, so the slice goes first
signoff-top: $(BUILD)/bsu/final.gds $(BUILD)/bsu/synth.v $(ROUTED_VIEW_FILES) signoff/bsu.power.toml
	$(call signoff_run,signoff/bsu.toml,bsu)

# every step runs to its end, and the count of failures decides
signoff:
	@failed=0; \
	for step in signoff-slice signoff-top "own-checks CHECKED_STAGE=final" own-checks-bad; do \
	  echo "== make $$step"; $(MAKE) --no-print-directory $$step || failed=$$((failed + 1)); \
	done; echo "signoff: $$failed of 4 steps failed"; test $$failed -eq 0
