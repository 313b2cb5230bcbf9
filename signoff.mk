VIEWS_DIR := $(BUILD)/views

# hand-off views
define handoff_views
$(VIEWS_DIR)/$(1)/$(1).gds: $(1)-views $$($(1)_DIR)/6_final.odb
	@mkdir -p $$(@D)
	cp $$($(1)_DIR)/6_final.gds $$@
	cp $$($(1)_DIR)/$(1).lef $$(@D)/$(1).lef
	cp $$($(1)_DIR)/$(1)_slow.lib $$($(1)_DIR)/$(1)_typ.lib $$($(1)_DIR)/$(1)_fast.lib $$(@D)/
	cp $$($(1)_DIR)/6_final.v $$(@D)/$(1).v
	cp $$($(1)_DIR)/6_final.spef $$(@D)/$(1).spef
	cp constraints/$(1).func.sdc constraints/$(1).shift.sdc $$(@D)/

$(1)-handoff: $(VIEWS_DIR)/$(1)/$(1).gds
.PHONY: $(1)-handoff
endef

$(foreach level,$(LEVELS),$(eval $(call handoff_views,$(level))))

views: $(addsuffix -handoff,$(LEVELS))
.PHONY: views

# whole sign-off of every level, partition first, then the own checks; only SIGNOFF PASS at
# every level with the own checks passing signs the design off
SIGNOFF_DIR := $(BUILD)/signoff
SIGNOFF_RESULTS := $(SIGNOFF_DIR)/results.txt

signoff:
	@mkdir -p $(SIGNOFF_DIR) && rm -f $(SIGNOFF_RESULTS)
	@for level in $(LEVELS); do \
	  $(MAKE) --no-print-directory $$level-handoff || { echo "FAIL  $$level layout" | tee -a $(SIGNOFF_RESULTS); continue; }; \
	  signoff run signoff/$$level.toml -j $(THREADS) > $(SIGNOFF_DIR)/$$level.log 2>&1; \
	  tail -n 1 $(SIGNOFF_DIR)/$$level.log | tee -a $(SIGNOFF_RESULTS); \
	done
	@for check in scan-check reset-check flat-timing bank-latency; do \
	  if $(MAKE) --no-print-directory $$check > $(SIGNOFF_DIR)/$$check.log 2>&1; then verdict=PASS; else verdict=FAIL; fi; \
	  echo "$$verdict  $$check" | tee -a $(SIGNOFF_RESULTS); \
	done
	@passed=$$(grep -c '^SIGNOFF PASS\|^PASS ' $(SIGNOFF_RESULTS)); \
	failed=$$(grep -vc '^SIGNOFF PASS\|^PASS ' $(SIGNOFF_RESULTS)); \
	echo "$$passed passed, $$failed failed"; \
	[ $$failed -eq 0 ]
.PHONY: signoff
