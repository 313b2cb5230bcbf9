# the change's rules exist only when ECO_NAME names one (eco.mk)
ifneq ($(strip $(ECO_NAME)),)

# synthesis of the patched RTL, with the release's script and settings, so that registers keep the
# names that the routed database has
ECO_SDC = constraints/$(ECO_DESIGN).func.sdc

$(ECO_DIR)/synth.inputs: $(ECO_SRC)/applied FORCE
	$(call inputs_file,$(ECO_RTL_FILES) tools/synth.tcl $(ECO_SDC) $(SYNTH_LIBS_$(ECO_BASE)),$(SYNTH) $(DONT_USE) $(BLACKBOXES_$(ECO_BASE))$(if $(DEFINES_$(ECO_BASE)), $(DEFINES_$(ECO_BASE))))

$(ECO_DIR)/synth.v: $(ECO_DIR)/synth.inputs
	@mkdir -p $(@D)/reports $(@D)/logs
	$(call synthesize,$(ECO_DESIGN),$(@D),$(ECO_RTL_FILES),$(BLACKBOXES_$(ECO_BASE)),$(ECO_SDC),$(SYNTH_LIBS_$(ECO_BASE)),$(DEFINES_$(ECO_BASE)))
	cp $(ECO_SDC) $(@D)/synth.sdc
	SLOW_LIBS_ALL="$(SLOW_LIBS) $(SYNTH_LIBS_$(ECO_BASE))" flow/lib/cell_count.py $@ > $(@D)/reports/synth_count.rpt
	@cat $(@D)/reports/synth_count.rpt

$(ECO_LEVEL)-synth: $(ECO_DIR)/synth.v
.PHONY: $(ECO_LEVEL)-synth

# The equivalence checker compares the release's synthesis with the patched one register by register,
# and lists the register and clock gate inputs that differ, each with start values that show it. It
# refuses paths through a link, so it runs in the real folder with its inputs one folder below.
$(ECO_DIR)/points.txt: $($(ECO_BASE)_DIR)/synth.v $(ECO_DIR)/synth.v tools/eco/points.py
	rm -rf $(ECO_DIR)/diff && mkdir -p $(ECO_DIR)/diff/inputs
	$(SYNTH) ref --top $(ECO_DESIGN) $(addprefix --lib ,$(SLOW_LIBS) $(SYNTH_LIBS_$(ECO_BASE))) \
	  $(addprefix -D ,$(DEFINES_$(ECO_BASE))) --blackbox dsl_partition \
	  -o $(ECO_DIR)/diff/inputs/reference.v $(ECO_RTL_FILES) > $(ECO_DIR)/diff/reference.log 2>&1 \
	  || { tail -20 $(ECO_DIR)/diff/reference.log; exit 1; }
	cp $($(ECO_BASE)_DIR)/synth.v $(ECO_DIR)/diff/inputs/released.v
	cp $(ECO_DIR)/synth.v $(ECO_DIR)/diff/inputs/changed.v
	printf '%s\n' "input_paths:" "  - ['inputs/released.v', 'inputs/reference.v.boxes']" \
	  "  - ['inputs/changed.v', 'inputs/reference.v.boxes']" "verilog_design1_top: '$(ECO_DESIGN)'" \
	  "verilog_design2_top: '$(ECO_DESIGN)'" "liberty_files: [$(call quoted,$(SLOW_LIBS) $(SYNTH_LIBS_$(ECO_BASE)))]" \
	  "registers: paired" "clock: [$(call quoted,$(EQUIV_CLOCKS_$(ECO_DESIGN)))]" "$(EQUIV_RULES_$(ECO_DESIGN))" \
	  "max_reported_differences: 1000" "report_json: 'report.json'" "budget_wall_s: 600" \
	  "threads: $(THREADS)" > $(ECO_DIR)/diff/job.yaml
	cd "$$(realpath $(ECO_DIR)/diff)" && { $(EQUIV) --config job.yaml > eqcheck.log 2>&1; \
	  status=$$?; [ $$status -eq 1 ] || { echo "the two syntheses gave exit $$status, not a difference"; exit 1; }; }
	tools/eco/points.py $(ECO_DIR)/diff/report.json $@

# ECO stages on the routed database; $(1) is the stage and $(2) the database that it starts from,
# relative to the ECO's build folder
define eco_stage
	@mkdir -p $(@D)/reports $(@D)/logs
	LEVEL=$(ECO_BASE) DESIGN=$(ECO_DESIGN) STAGE=eco_$(1) BUILD_DIR=$(@D) PREVIOUS_DB=$(2) ECO_NAME=$(ECO_NAME) CELL_LEFS="$(CELL_LEFS)" \
	  EXTRA_LEFS="$(EXTRA_LEFS_$(ECO_BASE))" EXTRA_SLOW_LIBS="$(EXTRA_SLOW_LIBS_$(ECO_BASE))" \
	  EXTRA_FAST_LIBS="$(EXTRA_FAST_LIBS_$(ECO_BASE))" LAYOUT_DONT_USE="$(LAYOUT_DONT_USE)" \
	  $(PNR) -threads $(THREADS) -no_splash -exit flow/eco/$(1).tcl > $(@D)/logs/eco_$(1).log 2>&1 \
	  || { tail -40 $(@D)/logs/eco_$(1).log; exit 1; }
	@grep -h "^flow:" $(@D)/logs/eco_$(1).log || true
endef

ECO_SCRIPTS = $(FLOW_SCRIPTS) $(wildcard flow/eco/*.tcl flow/eco/*.py) $(wildcard flow/dsl_master/*.tcl $(if $(filter-out dsl_master,$(ECO_BASE)),flow/$(ECO_BASE)/*.tcl)) \
  $(ECO_SDC)

ifneq ($(wildcard flow/eco/$(ECO_NAME).tcl),)

# A metal-only change: its script joins spare cells on the routed top, the router draws the touched
# nets in a scratch session in which every other net is held as special wiring, and their wires are
# spliced into the changed DEF.
$(ECO_DIR)/1_edit.inputs: $($(ECO_BASE)_DIR)/6_final.odb FORCE
	$(call inputs_file,$($(ECO_BASE)_DIR)/6_final.odb $(ECO_SCRIPTS),$(PNR))

$(ECO_DIR)/1_edit.odb: $(ECO_DIR)/1_edit.inputs
	$(call eco_stage,edit,../$(ECO_BASE)/6_final)

$(ECO_DIR)/2_route.inputs: $(ECO_DIR)/1_edit.odb FORCE
	$(call inputs_file,$(ECO_DIR)/1_edit.odb $(ECO_SCRIPTS),$(PNR))

$(ECO_DIR)/2_route.odb: $(ECO_DIR)/2_route.inputs
	flow/eco/scratch_def.py --def $(@D)/1_edit.def --touched $(@D)/reports/touched_nets.txt --lef $(TECH_LEF) \
	  --out $(@D)/scratch.def
	$(call eco_stage,scratch_route,1_edit)
	flow/eco/splice_def.py --def $(@D)/1_edit.def --routed $(@D)/scratch_routed.def \
	  --touched $(@D)/reports/touched_nets.txt --out $(@D)/2_route.def
	$(call eco_stage,relink,1_edit)

$(ECO_LEVEL)-edit: $(ECO_DIR)/1_edit.odb
.PHONY: $(ECO_LEVEL)-edit

else

$(ECO_DIR)/1_patch.inputs: $($(ECO_BASE)_DIR)/6_final.odb $(ECO_DIR)/patch.tcl FORCE
	$(call inputs_file,$($(ECO_BASE)_DIR)/6_final.odb $(ECO_DIR)/patch.tcl $(ECO_SCRIPTS),$(PNR))

$(ECO_DIR)/1_patch.odb: $(ECO_DIR)/1_patch.inputs
	$(call eco_stage,patch,../$(ECO_BASE)/6_final)

$(ECO_DIR)/2_route.inputs: $(ECO_DIR)/1_patch.odb FORCE
	$(call inputs_file,$(ECO_DIR)/1_patch.odb $(ECO_SCRIPTS),$(PNR))

$(ECO_DIR)/2_route.odb: $(ECO_DIR)/2_route.inputs
	$(call eco_stage,route,1_patch)

$(ECO_LEVEL)-patch: $(ECO_DIR)/1_patch.odb
.PHONY: $(ECO_LEVEL)-patch

endif

$(ECO_DIR)/6_final.inputs: $(ECO_DIR)/2_route.odb FORCE
	$(call inputs_file,$(ECO_DIR)/2_route.odb $(ECO_SCRIPTS),$(PNR))

$(ECO_DIR)/6_final.odb: $(ECO_DIR)/6_final.inputs
	$(call eco_stage,final,2_route)
	DESIGN=$(ECO_DESIGN) DEF=$(@D)/6_final.def GDS=$(@D)/6_final.gds LEFS="$(CELL_LEFS) $(EXTRA_LEFS_$(ECO_BASE))" \
	  EXTRA_GDS="$(EXTRA_GDS_$(ECO_BASE))" $(GDS_MERGE) -zz -r flow/lib/def2gds.py > $(@D)/logs/gds.log 2>&1 \
	  || { tail -20 $(@D)/logs/gds.log; exit 1; }

$(ECO_LEVEL)-route: $(ECO_DIR)/2_route.odb
$(ECO_LEVEL)-final: $(ECO_DIR)/6_final.odb
.PHONY: $(ECO_LEVEL)-route $(ECO_LEVEL)-final

$(ECO_DIR)/equiv/report.json: $(ECO_DIR)/6_final.odb $(ECO_DIR)/synth.v
	$(call routed_equivalence,$(ECO_DESIGN),$(ECO_DIR),$(ECO_RTL_FILES))

$(ECO_LEVEL)-equiv: $(ECO_DIR)/equiv/report.json
.PHONY: $(ECO_LEVEL)-equiv

$(ECO_LEVEL)-picture: $(ECO_DIR)/6_final.odb
	DEF=$(ECO_DIR)/6_final.def PNG=$(ECO_DIR)/reports/$(ECO_LEVEL)_cells.png REPORTS=$(ECO_DIR)/reports \
	  LEFS="$(CELL_LEFS) $(EXTRA_LEFS_$(ECO_BASE))" $(LAYOUT_VIEWER) -zz -r flow/eco/picture.py \
	  > $(ECO_DIR)/logs/picture.log 2>&1 || { tail -20 $(ECO_DIR)/logs/picture.log; exit 1; }
	@tail -n 1 $(ECO_DIR)/logs/picture.log
.PHONY: $(ECO_LEVEL)-picture

# corner parasitics and timing views of the ECO's top, as for a level
$(ECO_DIR)/$(ECO_BASE)_slow.spef $(ECO_DIR)/$(ECO_BASE)_fast.spef $(ECO_DIR)/$(ECO_BASE)_nominal.spef &: \
  $(ECO_DIR)/6_final.odb flow/lib/extract.tcl
	LEVEL=$(ECO_BASE) DESIGN=$(ECO_DESIGN) BUILD_DIR=$(ECO_DIR) $(PNR) -threads $(THREADS) -no_splash -exit flow/lib/extract.tcl \
	  > $(ECO_DIR)/logs/extract.log 2>&1 || { tail -20 $(ECO_DIR)/logs/extract.log; exit 1; }

$(ECO_LEVEL)-spef: $(ECO_DIR)/$(ECO_BASE)_slow.spef $(ECO_DIR)/$(ECO_BASE)_fast.spef
.PHONY: $(ECO_LEVEL)-spef

$(ECO_DIR)/$(ECO_BASE)_slow.lib: $(ECO_DIR)/6_final.odb $(ECO_DIR)/$(ECO_BASE)_slow.spef flow/lib/views.tcl
	LEVEL=$(ECO_BASE) DESIGN=$(ECO_DESIGN) BUILD_DIR=$(@D) CORNER=slow LIBS="$(SLOW_LIBS) $(EXTRA_SLOW_LIBS_$(ECO_BASE))" \
	  $(PNR) -threads $(THREADS) -no_splash -exit flow/lib/views.tcl > $(@D)/logs/views_slow.log 2>&1 \
	  || { tail -20 $(@D)/logs/views_slow.log; exit 1; }

$(ECO_DIR)/$(ECO_BASE)_fast.lib: $(ECO_DIR)/6_final.odb $(ECO_DIR)/$(ECO_BASE)_fast.spef flow/lib/views.tcl
	LEVEL=$(ECO_BASE) DESIGN=$(ECO_DESIGN) BUILD_DIR=$(@D) CORNER=fast LIBS="$(FAST_LIBS) $(EXTRA_FAST_LIBS_$(ECO_BASE))" \
	  $(PNR) -threads $(THREADS) -no_splash -exit flow/lib/views.tcl > $(@D)/logs/views_fast.log 2>&1 \
	  || { tail -20 $(@D)/logs/views_fast.log; exit 1; }

$(ECO_DIR)/$(ECO_BASE)_typ.lib: $(ECO_DIR)/6_final.odb $(ECO_DIR)/$(ECO_BASE)_nominal.spef flow/lib/views.tcl
	LEVEL=$(ECO_BASE) DESIGN=$(ECO_DESIGN) BUILD_DIR=$(@D) CORNER=typ LIBS="$(TYP_LIBS) $(EXTRA_TYP_LIBS_$(ECO_BASE))" \
	  $(PNR) -threads $(THREADS) -no_splash -exit flow/lib/views.tcl > $(@D)/logs/views_typ.log 2>&1 \
	  || { tail -20 $(@D)/logs/views_typ.log; exit 1; }

# the worst setup and hold slack through each touched net, on the routed top and on the change
$(ECO_DIR)/reports/touched_paths.tsv: $(ECO_DIR)/6_final.odb flow/eco/touched_paths.tcl
	printf 'design\tcorner\tnet\tsetup\thold\n' > $@.new
	for design in $(ECO_BASE) $(ECO_LEVEL); do \
	  LEVEL=$(ECO_BASE) DESIGN=$(ECO_DESIGN) STAGE=eco_paths BUILD_DIR=$(BUILD)/$$design PREVIOUS_DB=6_final CELL_LEFS="$(CELL_LEFS)" \
	    EXTRA_LEFS="$(EXTRA_LEFS_$(ECO_BASE))" EXTRA_SLOW_LIBS="$(EXTRA_SLOW_LIBS_$(ECO_BASE))" \
	    EXTRA_FAST_LIBS="$(EXTRA_FAST_LIBS_$(ECO_BASE))" LAYOUT_DONT_USE="$(LAYOUT_DONT_USE)" \
	    TOUCHED=$(@D)/touched_nets.txt OUT=$(@D)/paths.tsv \
	    $(PNR) -threads $(THREADS) -no_splash -exit flow/eco/touched_paths.tcl > $(ECO_DIR)/logs/paths.log 2>&1 \
	    || { tail -20 $(ECO_DIR)/logs/paths.log; exit 1; }; \
	  sed "s|^|$$design\t|" $(@D)/paths.tsv >> $@.new; \
	done
	mv $@.new $@

$(ECO_LEVEL)-paths: $(ECO_DIR)/reports/touched_paths.tsv
.PHONY: $(ECO_LEVEL)-paths

$(ECO_LEVEL)-views: $(ECO_DIR)/$(ECO_BASE)_slow.lib $(ECO_DIR)/$(ECO_BASE)_typ.lib $(ECO_DIR)/$(ECO_BASE)_fast.lib
.PHONY: $(ECO_LEVEL)-views

$(ECO_DIR)/6_final.gds $(ECO_DIR)/$(ECO_BASE).lef $(ECO_DIR)/6_final.v $(ECO_DIR)/6_final.def: $(ECO_DIR)/6_final.odb ;

endif
