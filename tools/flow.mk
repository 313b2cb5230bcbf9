THREADS ?= 4
BUILD ?= build

SYNTH ?= gatesyn
PNR ?= laypnr
EQUIV ?= eqcheck
LAYOUT_VIEWER ?= klayout
GDS_MERGE ?= klayout

EQUIV_CLOCKS_dsl_partition := clk_core
EQUIV_CLOCKS_dsl_master := clk_core clk_fabric
EQUIV_CLOCKS_dsl_master_x64 := clk_core clk_fabric
# with two clocks the check cannot judge glitches and crossings; those are sign-off's crossings check
EQUIV_RULES_dsl_partition :=
EQUIV_RULES_dsl_master := control_rule: off
EQUIV_RULES_dsl_master_x64 := control_rule: off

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

FLOW_SCRIPTS := $(wildcard flow/lib/*.tcl flow/lib/*.py tools/hooks/*.tcl)

define synth_rules
$$($(1)_DIR)/synth.inputs: FORCE
	$$(call inputs_file,$$(RTL_FILES) tools/synth.tcl constraints/$(1).func.sdc $$(SYNTH_LIBS_$(1)),$$(SYNTH) $$(DONT_USE) $$(BLACKBOXES_$(1))$$(if $$(DEFINES_$(1)), $$(DEFINES_$(1))))

$$($(1)_DIR)/synth.v: $$($(1)_DIR)/synth.inputs
	@mkdir -p $$(@D)/reports $$(@D)/logs
	$$(call synthesize,$(DESIGN_$(1)),$$(@D),$$(RTL_FILES),$$(BLACKBOXES_$(1)),constraints/$(1).func.sdc,$$(SYNTH_LIBS_$(1)),$$(DEFINES_$(1)))
	cp constraints/$(1).func.sdc $$(@D)/synth.sdc
	SLOW_LIBS_ALL="$$(SLOW_LIBS) $$(SYNTH_LIBS_$(1))" flow/lib/cell_count.py $$@ > $$(@D)/reports/synth_count.rpt
	@cat $$(@D)/reports/synth_count.rpt
endef

# a level that lays out another level's module takes that level's netlist and stage hints
define synth_copy_rules
$$($(1)_DIR)/synth.inputs: $$($(2)_DIR)/synth.v FORCE
	$$(call inputs_file,$$($(2)_DIR)/synth.v,copy)

$$($(1)_DIR)/synth.v: $$($(1)_DIR)/synth.inputs
	@mkdir -p $$(@D)/reports $$(@D)/logs
	rm -rf $$(@D)/stages && cp -r $$($(2)_DIR)/stages $$(@D)/stages
	cp $$($(2)_DIR)/synth.sdc $$($(2)_DIR)/reports/synth_count.rpt $$(@D)/
	mv $$(@D)/synth_count.rpt $$(@D)/reports/
	cp $$($(2)_DIR)/synth.v $$@
endef

define level_rules
$(1)_DIR := $(BUILD)/$(1)
$(1)_SCRIPTS = $$(FLOW_SCRIPTS) $$(wildcard flow/$(1)/*.tcl) $$(wildcard constraints/$(1).*.sdc)

$(if $(SYNTH_FROM_$(1)),$(call synth_copy_rules,$(1),$(SYNTH_FROM_$(1))),$(call synth_rules,$(1)))

$(1)-synth: $$($(1)_DIR)/synth.v
.PHONY: $(1)-synth

$$($(1)_DIR)/1_floorplan.inputs: $$($(1)_DIR)/synth.v $$(BLOCKS_$(1)) FORCE
	$$(call inputs_file,$$($(1)_DIR)/synth.v $$($(1)_SCRIPTS) $$(EXTRA_LEFS_$(1)) $$(BLOCKS_$(1)),$$(PNR))

$$($(1)_DIR)/1_floorplan.odb: $$($(1)_DIR)/1_floorplan.inputs
	$$(call run_stage,$(1),floorplan)

$$($(1)_DIR)/6_final.odb: $$($(1)_DIR)/6_final.inputs
	$$(call run_stage,$(1),final)
	DESIGN=$(DESIGN_$(1)) DEF=$$(@D)/6_final.def GDS=$$(@D)/6_final.gds LEFS="$$(CELL_LEFS) $$(EXTRA_LEFS_$(1))" \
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
	LEVEL=$(1) DESIGN=$(DESIGN_$(1)) BUILD_DIR=$$(@D) CORNER=slow LIBS="$$(SLOW_LIBS) $$(EXTRA_SLOW_LIBS_$(1))" $$(PNR) -threads $$(THREADS) -no_splash -exit \
	  flow/lib/views.tcl > $$(@D)/logs/views_slow.log 2>&1 || { tail -20 $$(@D)/logs/views_slow.log; exit 1; }

$$($(1)_DIR)/$(1)_fast.lib: $$($(1)_DIR)/6_final.odb flow/lib/views.tcl
	LEVEL=$(1) DESIGN=$(DESIGN_$(1)) BUILD_DIR=$$(@D) CORNER=fast LIBS="$$(FAST_LIBS) $$(EXTRA_FAST_LIBS_$(1))" $$(PNR) -threads $$(THREADS) -no_splash -exit \
	  flow/lib/views.tcl > $$(@D)/logs/views_fast.log 2>&1 || { tail -20 $$(@D)/logs/views_fast.log; exit 1; }

$$($(1)_DIR)/$(1)_typ.lib: $$($(1)_DIR)/6_final.odb flow/lib/views.tcl $$(EXTRA_TYP_LIBS_$(1))
	LEVEL=$(1) DESIGN=$(DESIGN_$(1)) BUILD_DIR=$$(@D) CORNER=typ LIBS="$$(TYP_LIBS) $$(EXTRA_TYP_LIBS_$(1))" $$(PNR) -threads $$(THREADS) -no_splash -exit \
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

$$($(1)_DIR)/equiv/report.json: $$($(1)_DIR)/6_final.odb
	$$(call routed_equivalence,$(DESIGN_$(1)),$$($(1)_DIR),$$(RTL_FILES))

$(1)-equiv: $$($(1)_DIR)/equiv/report.json
.PHONY: $(1)-equiv

$(1)-picture: $$($(1)_DIR)/2_place.odb
	@mkdir -p $$($(1)_DIR)/reports
	DEF=$$($(1)_DIR)/2_place.def PNG=$$($(1)_DIR)/reports/$(1)_place.png LEFS="$$(CELL_LEFS) $$(EXTRA_LEFS_$(1))" \
	  $$(LAYOUT_VIEWER) -zz -r $$(or $$(PICTURE_$(1)),flow/lib/picture.py) > $$($(1)_DIR)/logs/picture.log 2>&1 \
	  || { tail -20 $$($(1)_DIR)/logs/picture.log; exit 1; }
.PHONY: $(1)-picture

$(1)-clean:
	rm -rf $$($(1)_DIR)/[1-6]_* $$($(1)_DIR)/*.inputs $$($(1)_DIR)/reports $$($(1)_DIR)/logs
.PHONY: $(1)-clean
endef

quoted = $(subst $(eval) ,$(comma) ,$(patsubst %,'%',$(1)))
comma := ,

# synthesize runs the synthesis script on $(1) top, $(2) output folder, $(3) sources, $(4) black boxes,
# $(5) SDC, and optionally $(6) more macro views and $(7) macros to define
synthesize = DESIGN=$(1) OUT_DIR=$(2) RTL_FILES="$(3)" BLACKBOXES="$(4)" SDC_FILE=$(5) LIB_FILES="$(strip $(SLOW_LIBS) $(6))" \
  DEFINES="$(7)" \
  LEF_FILES="$(TECH_LEF) $(CELL_LEFS)" DONT_USE="$(DONT_USE)" $(SYNTH) tools/synth.tcl > $(2)/logs/synth.log 2>&1 \
  || { tail -30 $(2)/logs/synth.log; exit 1; }

# equivalence: the reference for $(1) top in $(2) folder, with $(3) options, from $(4) or the released RTL; the job file,
# with $(1) top, $(2) clocks and $(3) the lines of its claim; and the run in $(1) folder. The check
# refuses paths through a link, so it runs in the real folder with its inputs one folder below.
equiv_reference = $(SYNTH) ref --top $(1) $(addprefix --lib ,$(SLOW_LIBS) $(SYNTH_LIBS_$(1))) $(addprefix -D ,$(DEFINES_$(1))) $(3) --findings $(2)/inputs/findings.txt \
  -o $(2)/inputs/reference.v $(or $(4),$(RTL_FILES)) > $(2)/reference.log 2>&1 || { tail -20 $(2)/reference.log; exit 1; }

equiv_job = printf '%s\n' "input_paths:" "  - ['inputs/reference.v', 'inputs/reference.v.boxes']" \
  "  - ['inputs/netlist.v', 'inputs/reference.v.boxes']" "verilog_design1_top: '$(1)'" "verilog_design2_top: '$(1)'" \
  "liberty_files: [$(call quoted,$(SLOW_LIBS) $(SYNTH_LIBS_$(1)))]" "golden_x: free" "coarse_cells: true" "clock: [$(call quoted,$(2))]" \
  "hints: ['inputs/stages']" "report_json: 'report.json'" "threads: $(THREADS)" $(3)

equiv_run = cd "$$(realpath $(1))" || exit 1; $(EQUIV) --config job.yaml > eqcheck.log 2>&1; status=$$?; \
  grep -i verdict eqcheck.log | cut -c1-160; \
  case $$status in 0) ;; 1) echo "      equivalence: different"; exit 1;; 2) echo "      equivalence: undecided"; exit 1;; \
  *) echo "      equivalence: could not run (exit $$status)"; exit 1;; esac

# routed_equivalence proves the routed netlist of $(1) top in $(2) build folder against $(3) RTL, with scan
# held off and the scan outputs taken off both sides
define routed_equivalence
	rm -rf $(2)/equiv && mkdir -p $(2)/equiv/inputs
	$(call equiv_reference,$(1),$(2)/equiv,$(addprefix --blackbox ,$(BLACKBOXES_$(1))) --remove-port scan_out,$(3))
	flow/lib/remove_port.py $(2)/6_final.v scan_out $(2)/equiv/inputs/netlist.v
	cp -r $(2)/stages $(2)/equiv/inputs/stages
	$(call equiv_job,$(1),$(EQUIV_CLOCKS_$(1)),"mode: replace" "constants: {scan_en: 0}" "budget_wall_s: 900" \
	  $(if $(EQUIV_RULES_$(1)),"$(EQUIV_RULES_$(1))")) > $(2)/equiv/job.yaml
	$(call equiv_run,$(2)/equiv)
endef

# run_stage runs one layout stage from the project's root; its log and reports
# land in the level's build folder
define run_stage
	@mkdir -p $(@D)/reports $(@D)/logs
	LEVEL=$(1) DESIGN=$(DESIGN_$(1)) STAGE=$(2) BUILD_DIR=$(@D) PREVIOUS_DB=$($($(2)_FROM)_DB) CELL_LEFS="$(CELL_LEFS)" \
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

# A mutant: the module that its patch changes is synthesized from a patched copy of the RTL and proved
# against the released RTL's reference from a reset of two clock ticks, with registers free, because a
# mutant may change a register that no output sees. scan_en is left free. An undecided proof fails.
MUTANT_EQUIV_BUDGET ?= 900

mutant-equiv-%:
	$(call mutant_copy,$*)
	@mkdir -p $(BUILD)/mutants/$*/synth/logs $(BUILD)/mutants/$*/synth/reports $(BUILD)/mutants/$*/equiv/inputs
	$(call synthesize,$(call mutant_unit,$*),$(BUILD)/mutants/$*/synth,$(addprefix $(BUILD)/mutants/$*/,$(RTL_FILES)),,$(UNIT_SDC))
	$(call equiv_reference,$(call mutant_unit,$*),$(BUILD)/mutants/$*/equiv,)
	cp $(BUILD)/mutants/$*/synth/synth.v $(BUILD)/mutants/$*/equiv/inputs/netlist.v
	cp -r $(BUILD)/mutants/$*/synth/stages $(BUILD)/mutants/$*/equiv/inputs/stages
	$(call equiv_job,$(call mutant_unit,$*),$(UNIT_CLOCK),"mode: reset" "reset: {$(UNIT_RESET): 0}" "reset_cycles: 2" \
	  "budget_wall_s: $(MUTANT_EQUIV_BUDGET)") > $(BUILD)/mutants/$*/equiv/job.yaml
	$(call equiv_run,$(BUILD)/mutants/$*/equiv)

# Reach of the top's spare groups at the north edge, and the slow corner delay of a spare buffer's wire
# over the longest of them. They read the routed top as it stands and build nothing.
SPARE_WIRE_DIR ?= $(BUILD)/spare_wire
SPARE_WIRE_DB ?= $(dsl_master_DIR)/6_final.odb
SPARE_WIRE_LIST ?= $(SPARE_WIRE_DIR)/wires.txt

spare-wire-reach:
	@mkdir -p $(SPARE_WIRE_DIR)
	@[ -f $(SPARE_WIRE_DB) ] || { echo "FAIL  spare-wire: no $(SPARE_WIRE_DB)"; exit 1; }
	DB=$(SPARE_WIRE_DB) OUT=$(SPARE_WIRE_DIR) $(PNR) -threads $(THREADS) -no_splash -exit scripts/spare_wire/reach.tcl \
	  > $(SPARE_WIRE_DIR)/reach.log 2>&1 || { tail -5 $(SPARE_WIRE_DIR)/reach.log; exit 1; }
	@cat $(SPARE_WIRE_DIR)/reach.txt

spare-wire-delay:
	@mkdir -p $(SPARE_WIRE_DIR)
	WIRES=$(SPARE_WIRE_LIST) WIRE_RC=flow/lib/wire_rc.tcl SDC=constraints/dsl_master.func.sdc LIBS="$(SLOW_LIBS)" \
	  OUT=$(SPARE_WIRE_DIR) $(PNR) -threads $(THREADS) -no_splash -exit scripts/spare_wire/delay.tcl \
	  > $(SPARE_WIRE_DIR)/delay.log 2>&1 || { tail -5 $(SPARE_WIRE_DIR)/delay.log; exit 1; }
	@cat $(SPARE_WIRE_DIR)/delay.txt

spare-wire: spare-wire-reach
	@$(MAKE) --no-print-directory spare-wire-delay

.PHONY: spare-wire spare-wire-reach spare-wire-delay

# Arrivals of a top's clock at the slow corner: the partitions' pins, the trunk, the registers and each
# spare group's flops joined to its kept leaf. It reads the tree stage's database on the placement
# estimate, or the final one with its slow extraction, and builds nothing.
CLOCK_TREE_LEVEL ?= dsl_master_compact
CLOCK_TREE_STAGE ?= final

clock-tree:
	@mkdir -p $(BUILD)/$(CLOCK_TREE_LEVEL)/reports $(BUILD)/$(CLOCK_TREE_LEVEL)/logs
	DATABASE=$(BUILD)/$(CLOCK_TREE_LEVEL)/$(if $(filter final,$(CLOCK_TREE_STAGE)),6_final,3_cts).odb \
	  SPEF=$(if $(filter final,$(CLOCK_TREE_STAGE)),$(BUILD)/$(CLOCK_TREE_LEVEL)/$(CLOCK_TREE_LEVEL)_slow.spef) \
	  SDC=constraints/$(DESIGN_$(CLOCK_TREE_LEVEL)).func.sdc LIBS="$(SLOW_LIBS) $(EXTRA_SLOW_LIBS_$(CLOCK_TREE_LEVEL))" \
	  FAST_LIBS="$(FAST_LIBS) $(EXTRA_FAST_LIBS_$(CLOCK_TREE_LEVEL))" OUT=$(BUILD)/$(CLOCK_TREE_LEVEL)/reports/clock_tree_$(CLOCK_TREE_STAGE).txt \
	  $(PNR) -threads $(THREADS) -no_splash -exit scripts/clock_tree.tcl \
	  > $(BUILD)/$(CLOCK_TREE_LEVEL)/logs/clock_tree_$(CLOCK_TREE_STAGE).log 2>&1 \
	  || { tail -5 $(BUILD)/$(CLOCK_TREE_LEVEL)/logs/clock_tree_$(CLOCK_TREE_STAGE).log; exit 1; }
	@cat $(BUILD)/$(CLOCK_TREE_LEVEL)/reports/clock_tree_$(CLOCK_TREE_STAGE).txt

.PHONY: clock-tree
