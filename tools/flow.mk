THREADS ?= 4
BUILD ?= build

SYNTH ?= gatesyn
PNR ?= laypnr
EQUIV ?= eqcheck
LAYOUT_VIEWER ?= klayout
GDS_MERGE ?= klayout

EQUIV_CLOCKS_dsl_partition := clk_core
EQUIV_CLOCKS_dsl_master := clk_core clk_fabric
# with two clocks the check cannot judge glitches and crossings; those are sign-off's crossings check
EQUIV_RULES_dsl_partition :=
EQUIV_RULES_dsl_master := control_rule: off

export THREADS PLATFORM_DIR TECH_LEF CELL_GDS SRAM
export FLOW_HOOKS := tools/hooks
export SLOW_LIBS_ALL = $(SLOW_LIBS)
export FAST_LIBS_ALL = $(FAST_LIBS)
export PYTHONDONTWRITEBYTECODE := 1

.DELETE_ON_ERROR:
.PHONY: FORCE
FORCE:

# inputs_file writes the sums of a stage's inputs and its command line, and
# touches the file only when they change, so stages follow content, not dates
define inputs_file
	@mkdir -p $(@D)
	@{ echo "$(2)"; sha256sum $(1); } > $@.new
	@if cmp -s $@.new $@; then rm -f $@.new; else mv $@.new $@; fi
endef

# the routed netlist against the RTL, with scan held off and the scan outputs taken off both sides; the
# check refuses paths through a link, so it runs in the real folder with its inputs one folder below.
# $(1) is the design and $(2) its RTL; the target is the report in the level's equiv folder.
define equivalence
	rm -rf $(@D) && mkdir -p $(@D)/inputs
	$(SYNTH) ref --top $(1) $(addprefix --lib ,$(SLOW_LIBS)) $(addprefix --blackbox ,$(BLACKBOXES_$(1))) \
	  --remove-port scan_out --findings $(@D)/inputs/findings.txt -o $(@D)/inputs/reference.v $(2) \
	  > $(@D)/reference.log 2>&1 || { tail -20 $(@D)/reference.log; exit 1; }
	flow/lib/remove_port.py $(patsubst %/equiv/,%,$(dir $@))/6_final.v scan_out $(@D)/inputs/netlist.v
	cp -r $(patsubst %/equiv/,%,$(dir $@))/stages $(@D)/inputs/stages
	printf '%s\n' "input_paths:" "  - ['inputs/reference.v', 'inputs/reference.v.boxes']" \
	  "  - ['inputs/netlist.v', 'inputs/reference.v.boxes']" "verilog_design1_top: '$(1)'" \
	  "verilog_design2_top: '$(1)'" "liberty_files: [$(call quoted,$(SLOW_LIBS))]" "mode: replace" \
	  "golden_x: free" "coarse_cells: true" "clock: [$(call quoted,$(EQUIV_CLOCKS_$(1)))]" \
	  "constants: {scan_en: 0}" "hints: ['inputs/stages']" "report_json: 'report.json'" \
	  "budget_wall_s: 900" "threads: $(THREADS)" $(if $(EQUIV_RULES_$(1)),"$(EQUIV_RULES_$(1))") \
	  > $(@D)/job.yaml
	cd "$$(realpath $(@D))" && $(EQUIV) --config job.yaml > eqcheck.log 2>&1 \
	  || { grep -i verdict eqcheck.log; exit 1; }
	@grep -i verdict $(@D)/eqcheck.log | cut -c1-160
endef

# synthesize writes the netlist of design $(1) from the files $(2) into the target's folder
define synthesize
	@mkdir -p $(@D)/reports $(@D)/logs
	DESIGN=$(1) OUT_DIR=$(@D) RTL_FILES="$(2)" BLACKBOXES="$(BLACKBOXES_$(1))" \
	  SDC_FILE=constraints/$(1).func.sdc LIB_FILES="$(SLOW_LIBS)" LEF_FILES="$(TECH_LEF) $(CELL_LEFS)" \
	  DONT_USE="$(DONT_USE)" $(SYNTH) tools/synth.tcl > $(@D)/logs/synth.log 2>&1 \
	  || { tail -30 $(@D)/logs/synth.log; exit 1; }
	cp constraints/$(1).func.sdc $(@D)/synth.sdc
	flow/lib/cell_count.py $@ > $(@D)/reports/synth_count.rpt
	@cat $(@D)/reports/synth_count.rpt
endef

FLOW_SCRIPTS := $(wildcard flow/lib/*.tcl flow/lib/*.py tools/hooks/*.tcl)

define level_rules
$(1)_DIR := $(BUILD)/$(1)
$(1)_SCRIPTS = $$(FLOW_SCRIPTS) $$(wildcard flow/$(1)/*.tcl) $$(wildcard constraints/$(1).*.sdc)

$$($(1)_DIR)/synth.inputs: FORCE
	$$(call inputs_file,$$(RTL_FILES) tools/synth.tcl constraints/$(1).func.sdc,$$(SYNTH) $$(DONT_USE) $$(BLACKBOXES_$(1)))

$$($(1)_DIR)/synth.v: $$($(1)_DIR)/synth.inputs
	$$(call synthesize,$(1),$$(RTL_FILES))

$(1)-synth: $$($(1)_DIR)/synth.v
.PHONY: $(1)-synth

$$($(1)_DIR)/1_floorplan.inputs: $$($(1)_DIR)/synth.v $$(BLOCKS_$(1)) FORCE
	$$(call inputs_file,$$($(1)_DIR)/synth.v $$($(1)_SCRIPTS) $$(EXTRA_LEFS_$(1)) $$(BLOCKS_$(1)),$$(PNR))

$$($(1)_DIR)/1_floorplan.odb: $$($(1)_DIR)/1_floorplan.inputs
	$$(call run_stage,$(1),floorplan)

$$($(1)_DIR)/6_final.odb: $$($(1)_DIR)/6_final.inputs
	$$(call run_stage,$(1),final)
	DESIGN=$(1) DEF=$$(@D)/6_final.def GDS=$$(@D)/6_final.gds LEFS="$$(CELL_LEFS) $$(EXTRA_LEFS_$(1))" \
	  EXTRA_GDS="$$(EXTRA_GDS_$(1))" $$(GDS_MERGE) -zz -r flow/lib/def2gds.py > $$(@D)/logs/gds.log 2>&1 \
	  || { tail -20 $$(@D)/logs/gds.log; exit 1; }

$(foreach stage,$(filter-out floorplan,$(STAGES)),
$$($(1)_DIR)/$$($(stage)_DB).inputs: $$($(1)_DIR)/$$($$($(stage)_FROM)_DB).odb FORCE
	$$(call inputs_file,$$($(1)_DIR)/$$($$($(stage)_FROM)_DB).odb $$($(1)_SCRIPTS),$$(PNR))
)

$(foreach stage,place cts groute route,
$$($(1)_DIR)/$$($(stage)_DB).odb: $$($(1)_DIR)/$$($(stage)_DB).inputs
	$$(call run_stage,$(1),$(stage))
)

$(foreach stage,$(STAGES),
$(1)-$(stage): $$($(1)_DIR)/$$($(stage)_DB).odb
.PHONY: $(1)-$(stage)
)

$(1)-abstract: $$($(1)_DIR)/1_floorplan.odb
.PHONY: $(1)-abstract

$$($(1)_DIR)/$(1)_slow.lib: $$($(1)_DIR)/6_final.odb flow/lib/views.tcl
	LEVEL=$(1) BUILD_DIR=$$(@D) CORNER=slow LIBS="$$(SLOW_LIBS) $$(EXTRA_SLOW_LIBS_$(1))" $$(PNR) -threads $$(THREADS) -no_splash -exit \
	  flow/lib/views.tcl > $$(@D)/logs/views_slow.log 2>&1 || { tail -20 $$(@D)/logs/views_slow.log; exit 1; }

$$($(1)_DIR)/$(1)_fast.lib: $$($(1)_DIR)/6_final.odb flow/lib/views.tcl
	LEVEL=$(1) BUILD_DIR=$$(@D) CORNER=fast LIBS="$$(FAST_LIBS) $$(EXTRA_FAST_LIBS_$(1))" $$(PNR) -threads $$(THREADS) -no_splash -exit \
	  flow/lib/views.tcl > $$(@D)/logs/views_fast.log 2>&1 || { tail -20 $$(@D)/logs/views_fast.log; exit 1; }

$$($(1)_DIR)/$(1)_typ.lib: $$($(1)_DIR)/6_final.odb flow/lib/views.tcl $$(EXTRA_TYP_LIBS_$(1))
	LEVEL=$(1) BUILD_DIR=$$(@D) CORNER=typ LIBS="$$(TYP_LIBS) $$(EXTRA_TYP_LIBS_$(1))" $$(PNR) -threads $$(THREADS) -no_splash -exit \
	  flow/lib/views.tcl > $$(@D)/logs/views_typ.log 2>&1 || { tail -20 $$(@D)/logs/views_typ.log; exit 1; }

$(1)-views: $$($(1)_DIR)/$(1)_slow.lib $$($(1)_DIR)/$(1)_typ.lib $$($(1)_DIR)/$(1)_fast.lib
.PHONY: $(1)-views

# parasitics at each corner, and the nominal extraction that they are scaled from
$$($(1)_DIR)/$(1)_slow.spef $$($(1)_DIR)/$(1)_fast.spef $$($(1)_DIR)/$(1)_nominal.spef &: \
  $$($(1)_DIR)/6_final.odb flow/lib/extract.tcl
	LEVEL=$(1) BUILD_DIR=$$(@D) $$(PNR) -threads $$(THREADS) -no_splash -exit flow/lib/extract.tcl \
	  > $$(@D)/logs/extract.log 2>&1 || { tail -20 $$(@D)/logs/extract.log; exit 1; }

$(1)-spef: $$($(1)_DIR)/$(1)_slow.spef $$($(1)_DIR)/$(1)_fast.spef
.PHONY: $(1)-spef

$$($(1)_DIR)/$(1)_slow.lib: $$($(1)_DIR)/$(1)_slow.spef
$$($(1)_DIR)/$(1)_fast.lib: $$($(1)_DIR)/$(1)_fast.spef
$$($(1)_DIR)/$(1)_typ.lib: $$($(1)_DIR)/$(1)_nominal.spef

# the routed netlist against the RTL, with scan held off and the scan outputs taken off both sides; the
# check refuses paths through a link, so it runs in the real folder with its inputs one folder below
$$($(1)_DIR)/equiv/report.json: $$($(1)_DIR)/6_final.odb
	$$(call equivalence,$(1),$$(RTL_FILES))

$(1)-equiv: $$($(1)_DIR)/equiv/report.json
.PHONY: $(1)-equiv

$(1)-picture: $$($(1)_DIR)/2_place.odb
	@mkdir -p $$($(1)_DIR)/reports
	DEF=$$($(1)_DIR)/2_place.def PNG=$$($(1)_DIR)/reports/$(1)_place.png LEFS="$$(CELL_LEFS) $$(EXTRA_LEFS_$(1))" \
	  $$(LAYOUT_VIEWER) -zz -r flow/lib/picture.py > $$($(1)_DIR)/logs/picture.log 2>&1 \
	  || { tail -20 $$($(1)_DIR)/logs/picture.log; exit 1; }
.PHONY: $(1)-picture

$(1)-clean:
	rm -rf $$($(1)_DIR)/[1-6]_* $$($(1)_DIR)/*.inputs $$($(1)_DIR)/reports $$($(1)_DIR)/logs
.PHONY: $(1)-clean
endef

quoted = $(subst $(eval) ,$(comma) ,$(patsubst %,'%',$(1)))
comma := ,

# run_stage runs one layout stage from the project's root; its log and reports
# land in the level's build folder
define run_stage
	@mkdir -p $(@D)/reports $(@D)/logs
	LEVEL=$(1) STAGE=$(2) BUILD_DIR=$(@D) PREVIOUS_DB=$($($(2)_FROM)_DB) CELL_LEFS="$(CELL_LEFS)" \
	  EXTRA_LEFS="$(EXTRA_LEFS_$(1))" EXTRA_SLOW_LIBS="$(EXTRA_SLOW_LIBS_$(1))" \
	  EXTRA_FAST_LIBS="$(EXTRA_FAST_LIBS_$(1))" LAYOUT_DONT_USE="$(LAYOUT_DONT_USE)" \
	  $(PNR) -threads $(THREADS) -no_splash -exit flow/lib/$(2).tcl > $(@D)/logs/$(2).log 2>&1 \
	  || { tail -40 $(@D)/logs/$(2).log; exit 1; }
	@grep -h "^flow:" $(@D)/logs/$(2).log || true
endef

$(foreach level,$(LEVELS),$(eval $(call level_rules,$(level))))

flow-help:
	@echo "targets: <level>-{synth,floorplan,place,cts,groute,route,final,spef,views,equiv,picture,clean}"
	@echo "levels:  $(LEVELS)"
	@echo "threads: THREADS=$(THREADS)"
.PHONY: flow-help
