VIEWS_DIR := $(BUILD)/views

# hand-off views
# views carry the corner's full name; the slow corner's parasitics are the maximum RC extraction and
# the fast corner's the minimum
VIEW_CORNER_slow := slow_1p08V_125C
VIEW_CORNER_typ := typ_1p20V_25C
VIEW_CORNER_fast := fast_1p32V_m40C
LIBERTY_CORNERS := slow typ fast
SPEF_CORNERS := slow fast
VIEW_MODES := func shift
EXTRA_VIEWS_dsl_partition := $(foreach mode,$(VIEW_MODES),dsl_partition/dsl_partition.$(mode).budgets.csv) \
  dsl_partition/dsl_partition_spares.csv
$(foreach top,$(TOPS),$(eval EXTRA_VIEWS_$(top) := $(foreach table,pins spares revision,$(top)/$(top)_$(table).csv)))
# A level whose module the RTL gives only under its defines hands off its RTL file list with them.
$(foreach level,$(LEVELS),$(if $(DEFINES_$(level)),$(eval EXTRA_VIEWS_$(level) += $(level)/$(level)_rtl.f)))
$(foreach level,$(LEVELS),$(eval HANDOFF_DIR_$(level) = $$($(level)_DIR)) \
  $(eval SCAN_CHAINS_VIEW_$(level) = $$($(level)_DIR)/reports/scan_chains.txt))

# A change named by ECO_NAME (eco.mk) is handed off in place of the top it is made on (ECO_BASE), with
# its chains traced through its netlist, since a metal-only change may stitch a spare flop in. It also
# hands off the layers whose shapes differ from the base's GDS, and its spare list marks the spares that
# it uses.
ifneq ($(strip $(ECO_NAME)),)
HANDOFF_DIR_$(ECO_BASE) = $(ECO_DIR)
SCAN_CHAINS_VIEW_$(ECO_BASE) = $(ECO_DIR)/reports/scan_chains.txt
EXTRA_VIEWS_$(ECO_BASE) += $(ECO_BASE)/$(ECO_BASE)_layers.csv
SPARES_USED_$(ECO_BASE) = $(ECO_DIR)/reports/spares_used.csv
endif

# the final stage writes the GDS, abstract and netlist beside its database, and placement the chains
$(foreach level,$(LEVELS),$(eval $($(level)_DIR)/6_final.gds $($(level)_DIR)/$(level).lef $($(level)_DIR)/6_final.v \
  $($(level)_DIR)/reports/scan_chains.txt: $($(level)_DIR)/6_final.odb ;))

define handoff_views
$(1)_VIEWS := $(1)/$(1).gds $(1)/$(1).lef $(1)/$(1).v $(1)/$(1)_scan_chains.txt \
  $(foreach corner,$(LIBERTY_CORNERS),$(1)/$(1)_$(VIEW_CORNER_$(corner)).lib) \
  $(foreach corner,$(SPEF_CORNERS),$(1)/$(1)_$(VIEW_CORNER_$(corner)).spef) \
  $(call sdc_view_files,$(1)) $(EXTRA_VIEWS_$(1))

$(VIEWS_DIR)/$(1)/$(1).gds: $$(HANDOFF_DIR_$(1))/6_final.gds
$(VIEWS_DIR)/$(1)/$(1).lef: $$(HANDOFF_DIR_$(1))/$(1).lef
$(VIEWS_DIR)/$(1)/$(1).v: $$(HANDOFF_DIR_$(1))/6_final.v
$(VIEWS_DIR)/$(1)/$(1)_scan_chains.txt: $$(SCAN_CHAINS_VIEW_$(1))
	@mkdir -p $$(@D)
	cp $$< $$@

$(foreach corner,$(LIBERTY_CORNERS),
$(VIEWS_DIR)/$(1)/$(1)_$(VIEW_CORNER_$(corner)).lib: $$(HANDOFF_DIR_$(1))/$(1)_$(corner).lib)
$(foreach corner,$(SPEF_CORNERS),
$(VIEWS_DIR)/$(1)/$(1)_$(VIEW_CORNER_$(corner)).spef: $$(HANDOFF_DIR_$(1))/$(1)_$(corner).spef)

$(1)-handoff: $$(addprefix $(VIEWS_DIR)/,$$($(1)_VIEWS))
.PHONY: $(1)-handoff
endef

# SDC views
# The constraints count each port budget from the level's mean clock arrival, which sign-off's helper
# measures in the session. The views carry it as numbers instead, one file a corner and mode, measured on
# the final layout with that corner's parasitics. sdc_views takes $(1) the level, $(2) the build folder
# that holds its 6_final.odb and $(1)_<corner>.spef, $(3) the constraints without the mode and suffix
# (constraints/dsl_master), and optionally $(4) the level whose BLACKBOXES and EXTRA_<CORNER>_LIBS name
# its hardened blocks and their Liberty views, by default $(1).
sdc_view_files = $(foreach corner,$(SPEF_CORNERS),$(foreach mode,$(VIEW_MODES),$(1)/$(1)_$(VIEW_CORNER_$(corner)).$(mode).sdc))
corner_libs = $(if $(filter slow,$(2)),$(SLOW_LIBS) $(EXTRA_SLOW_LIBS_$(1)),$(FAST_LIBS) $(EXTRA_FAST_LIBS_$(1)))

# $(1) level, $(2) build folder, $(3) constraints, $(4) level of the block views, $(5) corner, $(6) mode
define sdc_view
$(VIEWS_DIR)/$(1)/$(1)_$(VIEW_CORNER_$(5)).$(6).sdc: $(3).$(6).sdc $(2)/6_final.odb $(2)/$(1)_$(5).spef \
  $(call corner_libs,$(4),$(5)) scripts/views/sdc_view.tcl
	@mkdir -p $$(@D) $(2)/logs
	DATABASE=$(2)/6_final.odb SPEF=$(2)/$(1)_$(5).spef SDC=$(3).$(6).sdc CORNER=$(VIEW_CORNER_$(5)) \
	  LIBS="$(call corner_libs,$(4),$(5))" OUT=$$@ THREADS=$$(THREADS) \
	  $$(PNR) -threads $$(THREADS) -no_splash -exit scripts/views/sdc_view.tcl > $(2)/logs/sdc_view_$(6)_$(5).log 2>&1 \
	  || { tail -5 $(2)/logs/sdc_view_$(6)_$(5).log; exit 1; }
endef

define sdc_view_level
sdc-views-check: sdc-views-check-$(1)
SDC_SOURCE_$(1) := $(3)
SDC_BLOCKS_$(1) := $(BLACKBOXES_$(4))
endef

sdc_views = $(eval $(call sdc_view_level,$(1),$(2),$(3),$(or $(4),$(1))))$(foreach corner,$(SPEF_CORNERS),\
  $(foreach mode,$(VIEW_MODES),$(eval $(call sdc_view,$(1),$(2),$(3),$(or $(4),$(1)),$(corner),$(mode)))))

$(foreach level,$(LEVELS),$(eval $(call handoff_views,$(level))))
$(foreach level,$(LEVELS),$(call sdc_views,$(level),$(HANDOFF_DIR_$(level)),constraints/$(DESIGN_$(level))))

# SDC views: a plain timer reads each level's views alone with the written SDC, and again with the
# level's constraints and sign-off's helper, and the two must give every port the same setup and hold
# slack. The helper counts from the register nearest the mean arrival and the view from the mean
# itself. The tolerance is a tenth of the 0.1 ns to which the budgets are given.
STA ?= sta
SDC_CHECK_DIR = $(OWN_DIR)/sdc_views
SDC_CHECK_CORNERS = $(SPEF_CORNERS)
SDC_CHECK_MODES = $(VIEW_MODES)
SDC_TOLERANCE_NS := 0.010

# $(1) level, $(2) corner, $(3) constraints, $(4) table; the blocks enter by their Liberty views
sdc_session = TOP=$(DESIGN_$(1)) NETLISTS=$(VIEWS_DIR)/$(1)/$(1).v SPEF=$(VIEWS_DIR)/$(1)/$(1)_$(VIEW_CORNER_$(2)).spef \
  LIBS="$(call level_libs,$(1),$(2)) \
  $(foreach block,$(SDC_BLOCKS_$(1)),$(VIEWS_DIR)/$(block)/$(block)_$(VIEW_CORNER_$(2)).lib)" SDC=$(3) OUT=$(4) \
  $(STA) -threads $(THREADS) -no_splash -exit scripts/views/port_slacks.tcl > $(basename $(4)).log 2>&1

# $(1) level, $(2) corner, $(3) mode
define sdc_check_sessions
	@-$(call sdc_session,$(1),$(2),$(VIEWS_DIR)/$(1)/$(1)_$(VIEW_CORNER_$(2)).$(3).sdc,$(SDC_CHECK_DIR)/$(1)/view_$(3)_$(2).tsv)
	@-$(call sdc_session,$(1),$(2),$(SDC_SOURCE_$(1)).$(3).sdc,$(SDC_CHECK_DIR)/$(1)/helper_$(3)_$(2).tsv)

endef

.PHONY: sdc-views-check

sdc-views-check-%:
	$(own_start)
	@rm -rf $(SDC_CHECK_DIR)/$* && mkdir -p $(SDC_CHECK_DIR)/$*
	$(foreach corner,$(SDC_CHECK_CORNERS),$(foreach mode,$(SDC_CHECK_MODES),$(call sdc_check_sessions,$*,$(corner),$(mode))))
	$(call own_run,SDC views $*,scripts/views/compare_slacks.py --tolerance $(SDC_TOLERANCE_NS) \
	  $(foreach corner,$(SDC_CHECK_CORNERS),$(foreach mode,$(SDC_CHECK_MODES),\
	    "$*_$(VIEW_CORNER_$(corner)).$(mode)=$(SDC_CHECK_DIR)/$*/view_$(mode)_$(corner).tsv,$(SDC_CHECK_DIR)/$*/helper_$(mode)_$(corner).tsv")),\
	  $(SDC_CHECK_DIR)/$*/judged.log,SDC)
	$(own_finish)

# the timing reports of each level alone and of the flat design, from make timing-reports
report_views = $(foreach design,$(1),$(foreach mode,$(FLAT_MODES),$(foreach corner,$(FLAT_CORNERS),\
  $(foreach kind,paths ports clocks,reports/$(design)_$(mode)_$(corner)_$(kind).rpt))))
REPORT_VIEWS := $(call report_views,$(REPORT_DESIGNS))
VIEW_FILES := $(foreach level,$(LEVELS),$($(level)_VIEWS)) $(REPORT_VIEWS)
# the released levels' views, which the own checks' self-test breaks
SELFTEST_VIEW_FILES := $(dsl_partition_VIEWS) $(dsl_master_VIEWS) $(call report_views,dsl_partition dsl_master dsl_master_flat)
COPIED_VIEWS := $(filter %.gds %.lef %.v %.lib %.spef,$(addprefix $(VIEWS_DIR)/,$(VIEW_FILES)))

$(COPIED_VIEWS):
	@mkdir -p $(@D)
	cp $< $@

# the partition's port budgets, one row a port, from the constraints it is built with; budget_table
# writes the table of $(1) to $(2)
budget_table = DATABASE=$(dsl_partition_DIR)/6_final.odb SDC=$(1) LIBS="$(SLOW_LIBS)" OUT=$(2) THREADS=$(THREADS) \
  $(PNR) -threads $(THREADS) -no_splash -exit scripts/views/budgets.tcl

$(VIEWS_DIR)/dsl_partition/dsl_partition.%.budgets.csv: constraints/dsl_partition.%.sdc \
  $(dsl_partition_DIR)/6_final.odb scripts/views/budgets.tcl
	@mkdir -p $(@D)
	$(call budget_table,$<,$@) > $(dsl_partition_DIR)/logs/budgets_$*.log 2>&1 \
	  || { tail -5 $(dsl_partition_DIR)/logs/budgets_$*.log; exit 1; }

# Each top's pins from its final layout, written only if the north edge keeps the released order, and
# the spare and revision cells.
NORTH_PIN_ORDER := flow/dsl_master/north_pin_order.tcl

define top_tables
$(VIEWS_DIR)/$(1)/$(1)_pins.csv: $$(HANDOFF_DIR_$(1))/6_final.odb $(NORTH_PIN_ORDER) scripts/views/pin_table.py
	@mkdir -p $$(@D)
	scripts/views/pin_table.py $$(HANDOFF_DIR_$(1))/6_final.def --lef $$(CELL_LEFS) $$(EXTRA_LEFS_$(1)) \
	  --order $(NORTH_PIN_ORDER) --out $$@

$(VIEWS_DIR)/$(1)/$(1)_spares.csv $(VIEWS_DIR)/$(1)/$(1)_revision.csv &: \
  $$(HANDOFF_DIR_$(1))/6_final.odb scripts/views/spare_list.py scripts/check_floorplan.py
	@mkdir -p $$(@D)
	scripts/views/spare_list.py $$(HANDOFF_DIR_$(1))/6_final.def --lef $$(CELL_LEFS) $$(EXTRA_LEFS_$(1)) \
	  --spares $(VIEWS_DIR)/$(1)/$(1)_spares.csv --leaves $$($(1)_DIR)/reports/spare_leaves.txt \
	  --revision $(VIEWS_DIR)/$(1)/$(1)_revision.csv $$(if $$(SPARES_USED_$(1)),--used $$(SPARES_USED_$(1)))
endef
$(foreach top,$(TOPS),$(eval $(call top_tables,$(top))))

# spare cells and their ties from the partition's final layout
$(VIEWS_DIR)/dsl_partition/dsl_partition_spares.csv: $(HANDOFF_DIR_dsl_partition)/6_final.odb scripts/views/spare_list.py \
  scripts/check_floorplan.py
	@mkdir -p $(@D)
	scripts/views/spare_list.py $(HANDOFF_DIR_dsl_partition)/6_final.def --lef $(CELL_LEFS) $(EXTRA_LEFS_dsl_partition) \
	  --spares $@

# the sources and defines that the level's design file names
define rtl_list
$(VIEWS_DIR)/$(1)/$(1)_rtl.f: designs/$(1).json $(RTL_FILES) scripts/views/rtl_list.py
	@mkdir -p $$(@D)
	scripts/views/rtl_list.py designs/$(1).json --out $$@
endef
$(foreach level,$(LEVELS),$(if $(DEFINES_$(level)),$(eval $(call rtl_list,$(level)))))

# the change's merged GDS against the base's, layer by layer, which names the masks that the change needs
LAYER_PROPERTIES := $(PDK_ROOT)/ihp-sg13g2/libs.tech/klayout/tech/sg13g2.lyp
LAYERS_BASE_GDS = $($(ECO_BASE)_DIR)/6_final.gds

$(VIEWS_DIR)/$(ECO_BASE)/$(ECO_BASE)_layers.csv: $(HANDOFF_DIR_$(ECO_BASE))/6_final.gds $(LAYERS_BASE_GDS) \
  scripts/views/gds_layers.py
	@mkdir -p $(@D) $(HANDOFF_DIR_$(ECO_BASE))/logs
	scripts/views/gds_layers.py $(LAYERS_BASE_GDS) $(HANDOFF_DIR_$(ECO_BASE))/6_final.gds --layers $(LAYER_PROPERTIES) \
	  --threads $(THREADS) --out $@ > $(HANDOFF_DIR_$(ECO_BASE))/logs/gds_layers.log 2>&1 \
	  || { cat $(HANDOFF_DIR_$(ECO_BASE))/logs/gds_layers.log; exit 1; }
	@grep -E '^(PASS|FAIL)  ' $(HANDOFF_DIR_$(ECO_BASE))/logs/gds_layers.log

# the revision that the top's revision cells must read is the low byte of the ID in the RTL it is built from
ID_PACKAGE = $(filter %/dsl_pkg.sv,$(if $(ECO_NAME),$(ECO_RTL_FILES),$(RTL_FILES)))
VIEWS_CHECK_ARGS = --package $(ID_PACKAGE) $(foreach level,$(LEVELS),--module $(level)=$(DESIGN_$(level)))

# timing-reports reads the levels' databases, parasitics and timing views without naming them, so it
# must follow the hand-offs: run views without -j
views: $(addsuffix -handoff,$(LEVELS)) $(if $(ECO_NAME),$(ECO_SRC)/applied)
	@$(MAKE) --no-print-directory timing-reports $(if $(ECO_NAME),FINAL_NETLIST_$(ECO_BASE)=$(ECO_DIR)/6_final.v \
	  SPEF_DIR_$(ECO_BASE)=$(ECO_DIR) FLAT_SPEF_TARGETS="$(filter-out $(ECO_BASE)-spef,$(addsuffix -spef,$(LEVELS))) $(ECO_LEVEL)-spef")
	scripts/views/check_views.py $(VIEWS_DIR) $(VIEW_FILES) $(VIEWS_CHECK_ARGS)
.PHONY: views

# whole sign-off of every level, partition first, and of a change that ECO_NAME names, each run in its
# own folder, then the own checks, a line each; only SIGNOFF PASS at every level with the own checks
# passing signs the design off
SIGNOFF_DIR := $(BUILD)/signoff
SIGNOFF_RESULTS := $(SIGNOFF_DIR)/results.txt
# a release run holds every level to the release bars, with nothing open
SIGNOFF_RUN_ARGS ?= --release
SIGNOFF_CHECKS = $(addprefix scan-check-,$(LEVELS)) $(addprefix reset-check-,$(LEVELS)) \
  $(addprefix flat-timing-,$(TOPS)) $(addprefix bank-latency-,$(TOPS)) $(if $(ECO_NAME),$(addprefix eco-,$(ECO_CHECKS))) \
  $(addprefix antenna-strict-,$(LEVELS) $(ECO_LEVEL)) $(addprefix timing-compare-,$(LEVELS) $(ECO_LEVEL)) views \
  $(addprefix sdc-views-check-,$(LEVELS)) check-selftest-own

# The blocks are signed off first. The tops then run side by side, each sign-off with an equal share of
# SIGNOFF_THREADS, while their layouts keep THREADS so that they rebuild the recorded databases; the
# tops hold the files that they share old (ci_make), and their verdicts are printed in level order.
SIGNOFF_THREADS ?= $(THREADS)
SIGNOFF_TOP_JOBS := $(shell echo $$(( ($(SIGNOFF_THREADS) + $(words $(TOPS) $(ECO_LEVEL)) - 1) / $(words $(TOPS) $(ECO_LEVEL)) )))

# $(1) level, $(2) threads of its sign-off; the level's verdict line goes to its own file
define signoff_level
$(call ci_make,$(1)) $(1)-handoff > $(SIGNOFF_DIR)/$(1)-handoff.log 2>&1 \
  && signoff run signoff/$(1).toml $(SIGNOFF_RUN_ARGS) -j $(2) --out $(SIGNOFF_DIR)/$(1) > $(SIGNOFF_DIR)/$(1).log 2>&1; \
  if [ -s $(SIGNOFF_DIR)/$(1).log ]; then tail -n 1 $(SIGNOFF_DIR)/$(1).log; else echo "FAIL  $(1) layout"; fi \
  > $(SIGNOFF_DIR)/$(1).verdict
endef

signoff:
	@mkdir -p $(SIGNOFF_DIR) && rm -f $(SIGNOFF_RESULTS) $(SIGNOFF_DIR)/*.verdict $(SIGNOFF_DIR)/*.log
	@$(foreach level,$(CI_BLOCKS),$(call signoff_level,$(level),$(SIGNOFF_THREADS)); \
	  cat $(SIGNOFF_DIR)/$(level).verdict;)
	@$(MAKE) --no-print-directory $(CI_SHARED) > $(SIGNOFF_DIR)/shared.log 2>&1 \
	  || echo "      the tops' shared inputs failed, see $(SIGNOFF_DIR)/shared.log"
	@$(foreach level,$(TOPS) $(ECO_LEVEL),( $(call signoff_level,$(level),$(SIGNOFF_TOP_JOBS)) ) &) wait
	@for level in $(LEVELS) $(ECO_LEVEL); do cat $(SIGNOFF_DIR)/$$level.verdict >> $(SIGNOFF_RESULTS); done
	@for level in $(TOPS) $(ECO_LEVEL); do cat $(SIGNOFF_DIR)/$$level.verdict; done
	@for check in $(SIGNOFF_CHECKS); do \
	  if $(MAKE) --no-print-directory $$check > $(SIGNOFF_DIR)/$$check.log 2>&1; then verdict=PASS; else verdict=FAIL; fi; \
	  echo "$$verdict  $$check" | tee -a $(SIGNOFF_RESULTS); \
	done
	@passed=$$(grep -c '^SIGNOFF PASS\|^PASS ' $(SIGNOFF_RESULTS)); \
	failed=$$(grep -vc '^SIGNOFF PASS\|^PASS ' $(SIGNOFF_RESULTS)); \
	echo "$$passed passed, $$failed failed"; \
	[ $$failed -eq 0 ]
.PHONY: signoff
