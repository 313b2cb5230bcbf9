OWN_DIR ?= $(BUILD)/checks
PENDING ?= signoff/pending

CELL_MODELS := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog/sg13g2_stdcell.v \
  $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog/sg13g2_udp.v
MEMORY_MODELS := $(SRAM_DIR)/verilog/$(SRAM).v $(SRAM_DIR)/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v

# a level's memory: the kit's 256x32 unless its settings bring macro views of their own from the kit's
# SRAM folder, as the 256x64 derivative does, and the defines that choose that memory in the RTL
level_srams = $(patsubst $(SRAM_DIR)/lef/%.lef,%,$(filter $(SRAM_DIR)/lef/%,$(EXTRA_LEFS_$(1))))
memory_models = $(if $(call level_srams,$(1)),$(patsubst %,$(SRAM_DIR)/verilog/%.v,$(call level_srams,$(1))) \
  $(filter-out $(SRAM_DIR)/verilog/$(SRAM).v,$(MEMORY_MODELS)),$(MEMORY_MODELS))
level_libs = $(strip $(if $(filter slow,$(2)),$(SLOW_LIBS) $(filter $(SRAM_DIR)/%,$(EXTRA_SLOW_LIBS_$(1))),\
  $(FAST_LIBS) $(filter $(SRAM_DIR)/%,$(EXTRA_FAST_LIBS_$(1)))))
level_defines = $(addprefix +define+,$(DEFINES_$(1)))

# the RTL that the scan capture and the reset check compare with; the ECO's checks give their own
CHECK_RTL_FILES ?= $(RTL_FILES)
# the parasitics that flat timing and the timing reports make first, by default each level's own
FLAT_SPEF_TARGETS ?=
# The routed views of each level: its netlist, its corner parasitics (<level>_<corner>.spef) and its
# chains. A top's netlist instantiates the partition's, whose chains follow the top's own.
define level_views
FINAL_NETLIST_$(1) = $$(BUILD)/$(1)/6_final.v
SPEF_DIR_$(1) = $$(BUILD)/$(1)
SCAN_CHAINS_$(1) = $$(BUILD)/$(1)/reports/scan_chains.txt
LEVEL_NETLISTS_$(1) = $$(FINAL_NETLIST_$(1)) $(if $(filter $(1),$(TOPS)),$$(FINAL_NETLIST_dsl_partition))
SCAN_BLOCK_$(1) = $(if $(filter $(1),$(TOPS)),--block dsl_partition $$(SCAN_CHAINS_dsl_partition))
endef
$(foreach level,$(LEVELS),$(eval $(call level_views,$(level))))
# With SCAN_TRACE set, the scan check reads the chains traced through the routed netlist in place of the
# stitch report. SCAN_SPARES_<level> names a spare list that maps used spare flops to their registers.
SCAN_TRACE ?=
scan_chains = $(if $(SCAN_TRACE),$(OWN_DIR)/scan/$(1)/chains.txt,$(SCAN_CHAINS_$(1)))
# reset benches by module
RESET_BENCH_dsl_partition := reset_x_partition_tb
RESET_BENCH_dsl_master := reset_x_master_tb
RESET_BENCH_dsl_master_x64 := reset_x_master_tb
# the top bench instantiates dsl_master unless the level's module is another
reset_module = $(if $(filter-out dsl_partition dsl_master,$(DESIGN_$(1))),+define+RESET_MODULE=$(DESIGN_$(1)))

# own_run runs one simulation or script, shows the lines it judged, and adds a verdict line to the
# target's results. $(1) name, $(2) command, $(3) log, $(4) the closing word that the run prints with PASS.
define own_run
	@mkdir -p $(dir $(3))
	@start=$$(date +%s%N); \
	( $(2) ) > $(3) 2>&1; \
	status=$$?; \
	closing=$$(grep -E '^$(4) (PASS|FAIL)' $(3) | tail -n 1); \
	if [ $$status = 0 ] && [ "$$closing" = "$(4) PASS" ]; then verdict=PASS; else verdict=FAIL; fi; \
	milliseconds=$$(( ($$(date +%s%N) - start) / 1000000 )); \
	grep -E '^(PASS|FAIL|OPEN)  |^      [a-z]' $(3) | cut -c1-200 | sed 's/^/  /'; \
	[ -n "$$closing" ] || tail -n 3 $(3) | cut -c1-200 | sed 's/^/  /'; \
	printf '%s  %-32s %4d.%01d s  %s\n' $$verdict "$(1)" $$((milliseconds / 1000)) $$((milliseconds % 1000 / 100)) $(3) \
	  | tee -a $(OWN_DIR)/$@.results
endef

define own_start
	@mkdir -p $(OWN_DIR) && rm -f $(OWN_DIR)/$@.results
endef

define own_finish
	@[ -s $(OWN_DIR)/$@.results ] && ! grep -q '^FAIL' $(OWN_DIR)/$@.results
endef

# scan: the netlist shifts every chain and captures once, and the RTL, loaded with the same state, judges
# the capture
scan-check: $(addprefix scan-check-,$(LEVELS))

$(addprefix scan-check-,$(LEVELS)): scan-check-%:
	$(own_start)
	@rm -rf $(OWN_DIR)/scan/$* && mkdir -p $(OWN_DIR)/scan/$*
	$(if $(SCAN_TRACE),$(call own_run,scan chains $*,scripts/scan/trace_chains.py $(DESIGN_$*) --netlist $(FINAL_NETLIST_$*) \
	  --out $(OWN_DIR)/scan/$*/chains.txt,$(OWN_DIR)/scan/$*/trace.log,TRACE))
	@scripts/scan/scan_bench.py $(DESIGN_$*) --netlist $(FINAL_NETLIST_$*) --chains $(call scan_chains,$*) $(SCAN_BLOCK_$*) \
	  $(if $(SCAN_SPARES_$*),--spares $(SCAN_SPARES_$*)) --out $(OWN_DIR)/scan/$*
	@printf '%s\n' $(call memory_models,$*) $(CELL_MODELS) $(LEVEL_NETLISTS_$*) scripts/scan/scan_tb.sv \
	  > $(OWN_DIR)/scan/$*/netlist.f
	@printf '%s\n' $(call level_defines,$*) $(call memory_models,$*) $(CELL_MODELS) $(CHECK_RTL_FILES) \
	  scripts/scan/capture_tb.sv > $(OWN_DIR)/scan/$*/rtl.f
	$(call own_run,scan shift $*,$(call own_check_sim,$(OWN_DIR)/scan/$*/netlist.f,scan_tb,$(OWN_DIR)/scan/$*/netlist,$(OWN_DIR)/scan/$*,+state=$(OWN_DIR)/scan/$*/capture),$(OWN_DIR)/scan/$*/shift.log,SHIFT)
	$(call own_run,scan capture $*,$(call own_check_sim,$(OWN_DIR)/scan/$*/rtl.f,capture_tb,$(OWN_DIR)/scan/$*/rtl,$(OWN_DIR)/scan/$*,+state=$(OWN_DIR)/scan/$*/capture),$(OWN_DIR)/scan/$*/capture.log,CAPTURE)
	$(own_finish)

# four-state reset: RTL and routed netlist from X, each reset alone and in traffic
reset-check: $(addprefix reset-check-,$(LEVELS))

$(addprefix reset-check-,$(LEVELS)): reset-check-%:
	$(own_start)
	@mkdir -p $(OWN_DIR)/reset/$*
	@printf '%s\n' $(call level_defines,$*) $(call reset_module,$*) $(call memory_models,$*) $(CELL_MODELS) \
	  $(CHECK_RTL_FILES) scripts/reset_x/$(RESET_BENCH_$(DESIGN_$*)).sv > $(OWN_DIR)/reset/$*/rtl.f
	@printf '%s\n' $(call reset_module,$*) $(call memory_models,$*) $(CELL_MODELS) $(LEVEL_NETLISTS_$*) \
	  scripts/reset_x/$(RESET_BENCH_$(DESIGN_$*)).sv > $(OWN_DIR)/reset/$*/netlist.f
	$(call own_run,reset $* RTL,$(call own_check_sim,$(OWN_DIR)/reset/$*/rtl.f,$(RESET_BENCH_$(DESIGN_$*)),$(OWN_DIR)/reset/$*/rtl,scripts/reset_x,),$(OWN_DIR)/reset/$*/rtl.log,RESET)
	$(call own_run,reset $* netlist,$(call own_check_sim,$(OWN_DIR)/reset/$*/netlist.f,$(RESET_BENCH_$(DESIGN_$*)),$(OWN_DIR)/reset/$*/netlist,scripts/reset_x,),$(OWN_DIR)/reset/$*/netlist.log,RESET)
	$(own_finish)

# flat timing: a top with every partition instance as its netlist and parasitics, one session for each
# mode and corner, each reading both levels' SPEF of its corner
FLAT_MODES := func shift
FLAT_CORNERS := slow fast

flat-timing: $(addprefix flat-timing-,$(TOPS))

$(foreach top,$(TOPS),$(eval flat-timing-$(top): $(or $(FLAT_SPEF_TARGETS),dsl_partition-spef $(top)-spef)))

$(addprefix flat-timing-,$(TOPS)): flat-timing-%:
	$(own_start)
	@rm -rf $(OWN_DIR)/flat/$* && mkdir -p $(OWN_DIR)/flat/$*
	@for mode in $(FLAT_MODES); do \
	  for corner in $(FLAT_CORNERS); do \
	    if [ $$corner = slow ]; then libs="$(call level_libs,$*,slow)"; else libs="$(call level_libs,$*,fast)"; fi; \
	    TOP=$(DESIGN_$*) MODE=$$mode CORNER=$$corner OUT=$(OWN_DIR)/flat/$* LIBS="$$libs" THREADS=$(THREADS) \
	      NETLIST=$(FINAL_NETLIST_$*) SPEF=$(SPEF_DIR_$*)/$*_$$corner.spef \
	      BLOCK=dsl_partition BLOCK_NETLIST=$(FINAL_NETLIST_dsl_partition) \
	      BLOCK_SPEF=$(SPEF_DIR_dsl_partition)/dsl_partition_$$corner.spef SDC=constraints/$(DESIGN_$*).$$mode.sdc \
	      $(PNR) -threads $(THREADS) -no_splash -exit scripts/flat_timing.tcl > $(OWN_DIR)/flat/$*/$${mode}_$${corner}.log 2>&1 \
	      || tail -n 5 $(OWN_DIR)/flat/$*/$${mode}_$${corner}.log; \
	  done; \
	done
	$(call own_run,flat timing $*,scripts/flat_timing.py --out $(OWN_DIR)/flat/$* --level $* --modes $(FLAT_MODES) \
	  --corners $(FLAT_CORNERS) --pending $(PENDING),$(OWN_DIR)/flat/$*/judged.log,FLAT)
	$(own_finish)

# timing reports for the hand-off: each level alone, the top with the partition at its timing views,
# and the flat design, in every mode and corner, one session each
REPORTS_DIR = $(BUILD)/views/reports
REPORT_DESIGNS := dsl_partition $(foreach top,$(TOPS),$(top) $(top)_flat)

# session settings of each design, given $(1) mode and $(2) corner; a top is timed alone with the
# partition at its timing views, and flat (<top>_flat) with the partition's netlist and parasitics
report_dsl_partition = TOP=dsl_partition NETLISTS="$(FINAL_NETLIST_dsl_partition)" LIBS="$(call level_libs,dsl_partition,$(2))" \
  SPEF=$(SPEF_DIR_dsl_partition)/dsl_partition_$(2).spef BLOCK= BLOCK_SPEF= SDC=constraints/dsl_partition.$(1).sdc
report_top = TOP=$(DESIGN_$(1)) NETLISTS="$(FINAL_NETLIST_$(1))" \
  LIBS="$(call level_libs,$(1),$(3)) $(BUILD)/dsl_partition/dsl_partition_$(3).lib" \
  SPEF=$(SPEF_DIR_$(1))/$(1)_$(3).spef BLOCK=dsl_partition BLOCK_SPEF= SDC=constraints/$(DESIGN_$(1)).$(2).sdc
report_flat = TOP=$(DESIGN_$(1)) NETLISTS="$(LEVEL_NETLISTS_$(1))" LIBS="$(call level_libs,$(1),$(3))" \
  SPEF=$(SPEF_DIR_$(1))/$(1)_$(3).spef BLOCK=dsl_partition \
  BLOCK_SPEF=$(SPEF_DIR_dsl_partition)/dsl_partition_$(3).spef SDC=constraints/$(DESIGN_$(1)).$(2).sdc
$(foreach top,$(TOPS),$(eval report_$(top) = $$(call report_top,$(top),$$(1),$$(2))) \
  $(eval report_$(top)_flat = $$(call report_flat,$(top),$$(1),$$(2))))

# $(1) design, $(2) mode, $(3) corner
define report_session
$(call own_run,timing reports $(1) $(2) $(3),$(call report_$(1),$(2),$(3)) NAME=$(1)_$(2)_$(3) OUT=$(REPORTS_DIR) \
  THREADS=$(THREADS) $(PNR) -threads $(THREADS) -no_splash -exit scripts/timing_reports.tcl,$(REPORTS_DIR)/$(1)_$(2)_$(3).log,REPORTS)

endef

timing-reports: $(or $(FLAT_SPEF_TARGETS),$(addsuffix -spef,$(LEVELS)))
	$(own_start)
	@rm -rf $(REPORTS_DIR) && mkdir -p $(REPORTS_DIR)
	$(foreach design,$(REPORT_DESIGNS),$(foreach mode,$(FLAT_MODES),$(foreach corner,$(FLAT_CORNERS),\
	  $(call report_session,$(design),$(mode),$(corner)))))
	$(own_finish)

# control-loop read latency per bank: the bench's latency run on the routed top and its partitions, with
# the layout's delays of each corner. The delays come from the level's database and SPEF, so that a netlist
# that differs from its layout gains no delay where it differs.
LATENCY_DIR = $(OWN_DIR)/latency/$(LATENCY_LEVEL)
LATENCY_SOURCES = $(BENCH_SOURCES) scripts/bank_latency/latency_tb.sv
LATENCY_LIMIT := 6
LATENCY_TIMEOUT := 600
LATENCY_CORNERS := slow fast
LATENCY_DELAYS_slow := max
LATENCY_DELAYS_fast := min
LATENCY_LIBS_slow = $(call level_libs,$(LATENCY_LEVEL),slow)
LATENCY_LIBS_fast = $(call level_libs,$(LATENCY_LEVEL),fast)

# the routed top that the check runs on, LATENCY_LEVEL; each file may be given alone
LATENCY_NETLIST = $(BUILD)/$(LATENCY_LEVEL)/6_final.v
LATENCY_DB = $(BUILD)/$(LATENCY_LEVEL)/6_final.odb
LATENCY_SPEF_slow = $(BUILD)/$(LATENCY_LEVEL)/$(LATENCY_LEVEL)_slow.spef
LATENCY_SPEF_fast = $(BUILD)/$(LATENCY_LEVEL)/$(LATENCY_LEVEL)_fast.spef
LATENCY_MODULE = $(shell sed -n '1s/^module \([A-Za-z0-9_]*\).*/\1/p' $(LATENCY_NETLIST))

# delays and clock arrivals of $(1), the corner, then the run and its verdict
define latency_corner
@rm -rf $(LATENCY_DIR)/$(1) && mkdir -p $(LATENCY_DIR)/$(1)
@CORNER=$(1) DELAY=$(LATENCY_DELAYS_$(1)) LIBS="$(LATENCY_LIBS_$(1))" TOP=$(LATENCY_MODULE) NETLIST=$(LATENCY_DIR)/layout.v \
  DB=$(LATENCY_DB) SPEF=$(LATENCY_SPEF_$(1)) BLOCK=dsl_partition BLOCK_NETLIST=$(FINAL_NETLIST_dsl_partition) \
  BLOCK_SPEF=$(SPEF_DIR_dsl_partition)/dsl_partition_$(1).spef OUT=$(LATENCY_DIR)/$(1) THREADS=$(THREADS) \
  $(PNR) -threads $(THREADS) -no_splash -exit scripts/bank_latency/layout_delays.tcl > $(LATENCY_DIR)/$(1)/delays.log 2>&1 \
  || tail -n 5 $(LATENCY_DIR)/$(1)/delays.log
$(call own_run,bank latency $(LATENCY_LEVEL) $(1),timeout $(LATENCY_TIMEOUT) $(call timed_check_sim,$(LATENCY_DIR)/netlist.f \
  -f $(LATENCY_DIR)/$(1)/arrival.f,latency_config,$(LATENCY_DIR),tb,+test=latency +seed=$(BENCH_SEED) \
  +period_ns=$(BENCH_PERIOD_NS),$(LATENCY_DELAYS_$(1)),latency_tb.bench.dut,$(LATENCY_DIR)/$(1)/delays.sdf,\
  $(LATENCY_DIR)/$(1)/violations.tsv) > $(LATENCY_DIR)/$(1)/bench.log 2>&1; status=$$?; \
  $(call timed_check_delays,$(LATENCY_DIR)/$(1)/bench.log,$(LATENCY_DIR)/$(1)/violations.tsv) > $(LATENCY_DIR)/$(1)/annotation.log; \
  scripts/bank_latency/bank_latency.py --log $(LATENCY_DIR)/$(1)/bench.log --status $$status \
  --delays $(LATENCY_DIR)/$(1)/annotation.log --level $(LATENCY_LEVEL) --corner $(1) --limit $(LATENCY_LIMIT) --pending $(PENDING),\
  $(LATENCY_DIR)/$(1)/judged.log,LATENCY)

endef

bank-latency: $(addprefix bank-latency-,$(TOPS))

# LATENCY_LEVEL is bound to each top while its parasitics are named
$(foreach LATENCY_LEVEL,$(TOPS),$(eval bank-latency-$(LATENCY_LEVEL): LATENCY_LEVEL = $(LATENCY_LEVEL)) \
  $(eval bank-latency-$(LATENCY_LEVEL): dsl_partition-spef $(foreach corner,$(LATENCY_CORNERS),$(LATENCY_SPEF_$(corner)))))

$(addprefix bank-latency-,$(TOPS)):
	$(own_start)
	@mkdir -p $(LATENCY_DIR) && rm -f $(LATENCY_DIR)/layout.*
	@DB=$(LATENCY_DB) OUT=$(LATENCY_DIR)/layout.v $(PNR) -threads $(THREADS) -no_splash -exit \
	  scripts/bank_latency/layout_netlist.tcl > $(LATENCY_DIR)/layout.log 2>&1 || tail -n 5 $(LATENCY_DIR)/layout.log
	@printf '%s\n' $(call level_defines,$(LATENCY_LEVEL)) $(call memory_models,$(LATENCY_LEVEL)) $(CELL_MODELS) \
	  $(LATENCY_NETLIST) $(FINAL_NETLIST_dsl_partition) $(LATENCY_SOURCES) +define+LATENCY_MODULE=$(LATENCY_MODULE) \
	  > $(LATENCY_DIR)/netlist.f
	$(foreach corner,$(LATENCY_CORNERS),$(call latency_corner,$(corner)))
	$(own_finish)

# antennas across a partition's edge: the kit's deck takes any driver on a net as its diode, even one
# that only a higher metal joins, so a copy made at run time counts each layer's metal until the net
# reaches a driver and holds every net to the rule without a diode
ANTENNA_RULES = $(PDK_ROOT)/ihp-sg13g2/libs.tech/klayout/tech/drc/rule_decks
ANTENNA_DECK = $(OWN_DIR)/antenna/strict.drc
# a ratio up to 220 may stand against the deck's 200
ANTENNA_LIMIT := 220
# The copy also lists the nets from half of each limit up, so that the worst ratios show where no net
# breaks the rule. The check judges them against the limit that the report states.
ANTENNA_FLOOR := 0.5
ANTENNA_TIMEOUT := 7200
KLAYOUT ?= klayout

$(ANTENNA_DECK): $(ANTENNA_RULES)/antenna.drc checks.mk
	@mkdir -p $(@D)
	@sed -e 's/area(d) > 0.16 ? 1 : 0/0/; s/{ var =>/{ "d" => diode, var =>/; s/area(#{var})/area(d) > 0.16 ? 0 : &/' \
	  -e "s|^ *script_dir = .*|script_dir = '$(ANTENNA_RULES)'|" \
	  -e 's/>= #{ant_\([bd]\)_ratio})/>= #{ant_\1_ratio * $(ANTENNA_FLOOR)})/' $< > $@.new
	@for edit in "put('has_diode', 0)" '{ "d" => diode, var =>' 'area(d) > 0.16 ? 0 : area(' "script_dir = '" \
	  '>= #{ant_b_ratio * ' '>= #{ant_d_ratio * '; do \
	  [ $$(grep -c -F "$$edit" $@.new) = 1 ] || { echo "FAIL  the kit's antenna deck no longer takes the edit: $$edit"; exit 1; }; \
	done
	@mv $@.new $@

# The merged GDS, top cell and output folder default to the level's (the top cell is its module), and
# ANTENNA_GDS, ANTENNA_TOP and ANTENNA_DIR override them. A change gives its top cell as ANTENNA_TOP_<level>.
antenna-strict: $(addprefix antenna-strict-,$(LEVELS))

# The deck takes a relative report path from the layout's folder, so both paths are made absolute.
antenna-strict-%: ANTENNA_INPUT = $(abspath $(or $(ANTENNA_GDS),$(BUILD)/$*/6_final.gds))
antenna-strict-%: ANTENNA_CELL = $(or $(ANTENNA_TOP),$(ANTENNA_TOP_$*),$(DESIGN_$*),$*)
antenna-strict-%: ANTENNA_OUT = $(abspath $(or $(ANTENNA_DIR),$(OWN_DIR)/antenna/$*))

antenna-strict-%: $(ANTENNA_DECK)
	$(own_start)
	@mkdir -p $(ANTENNA_OUT) && rm -f $(ANTENNA_OUT)/antenna.lyrdb $(ANTENNA_OUT)/klayout.log
	$(call own_run,strict antenna $*,timeout $(ANTENNA_TIMEOUT) $(KLAYOUT) -b -r $(ANTENNA_DECK) \
	  -rd input=$(ANTENNA_INPUT) -rd topcell=$(ANTENNA_CELL) -rd report=$(ANTENNA_OUT)/antenna.lyrdb \
	  -rd threads=$(THREADS) > $(ANTENNA_OUT)/klayout.log 2>&1; \
	  scripts/antenna/antenna_ratios.py --report $(ANTENNA_OUT)/antenna.lyrdb --log $(ANTENNA_OUT)/klayout.log \
	  --status $$? --limit $(ANTENNA_LIMIT) --floor $(ANTENNA_FLOOR) --name $* --gds $(ANTENNA_INPUT) --pending $(PENDING),$(ANTENNA_OUT)/judged.log,ANTENNA)
	$(own_finish)

# the final stage's endpoint slacks of each level against sign-off's timing reports of the same layout,
# which make signoff writes to the level's own folder
COMPARE_CAUSES ?= flow/timing_causes.txt
compare_signoff = $(or $(COMPARE_SIGNOFF_$(1)),$(SIGNOFF_DIR)/$(1)/timing)

timing-compare: $(addprefix timing-compare-,$(LEVELS) $(ECO_LEVEL))

timing-compare-%:
	$(own_start)
	$(call own_run,timing compare $*,scripts/timing_compare.py --causes $(COMPARE_CAUSES) \
	  --level $* $(BUILD)/$*/reports/final_endpoints $(call compare_signoff,$*),$(OWN_DIR)/compare/$*.log,COMPARE)
	$(own_finish)

# estimates of wire resistance and capacitance for the layout flow, fitted to the released levels'
# extraction; a new top is left out, since a new fit would move every released layout
WIRE_RC_LEVELS ?= dsl_partition dsl_master

wire-rc: $(addsuffix -spef,$(WIRE_RC_LEVELS))
	scripts/wire_rc.py --lef $(TECH_LEF) \
	  $(foreach level,$(WIRE_RC_LEVELS),--design $(level) $(BUILD)/$(level)/6_final.def $(BUILD)/$(level)/$(level)_nominal.spef) \
	  > flow/lib/wire_rc.tcl.new
	mv flow/lib/wire_rc.tcl.new flow/lib/wire_rc.tcl

# cases that need no build, which CI runs too
STANDALONE_CASES := eco_antenna/metal3_hop eco_antenna/clean_route timing_compare/late_worst \
  timing_compare/unparsable_slack timing_compare/listed_cause timing_compare/other_side gds_layers/unreadable_input \
  power_split/missing_column spare_wire/unreadable_wire bank_latency/other_top_pending \
  bank_latency/longer_level_pending

# Each case breaks one input in a copy and runs its check on it: the check must fail, and print a line
# for every pattern in the case's expect file. A case with a passes file changes its input in a way that
# must not change the verdict, and its check must pass. A views case works on a linked copy of the views,
# in which view.sed edits the view that the file view names. Its check reads the released levels' views,
# or with a stand_in file (level, then the top whose views stand in for it) that level's views alone,
# linked from the other top's under the level's names, or the views that its files file lists. A scan
# case adds the make settings in its settings file, and a reset case runs on the level that its level
# file names (the partition by default). A latency case that reads a bench log alone takes the arguments
# in its args file and its own pending list.
OWN_CASES := scan_check/cut_chain scan_check/chained_spare_flop scan_check/traced_cut_chain scan_check/traced_loop \
  scan_check/unenabled_flop scan_check/mapped_spare_flop scan_check/unmapped_spare_flop scan_check/unchained_used_spare \
  reset_check/unknown_output reset_check/unreset_control \
  flat_timing/slow_wire flat_timing/stale_spef \
  bank_latency/unloaded_bank bank_latency/missing_bank bank_latency/late_sram_clock bank_latency/sram_clock_buffers \
  check_views/missing_view check_views/unbudgeted_port check_views/sourced_sdc check_views/empty_spare_list \
  check_views/missing_spare_list check_views/undriven_revision_bit check_views/unmarked_used_spare \
  check_views/other_revision check_views/compact_lef_macro check_views/undefined_memory sdc_views/edge_budget \
  antenna_strict/ratio_over_limit antenna_strict/unreadable_report \
  mutant_proof/caught_mutant mutant_proof/undecided dpll_pair/fast_line dpll_pair/wide_correction \
  gds_layers/metal2_shape gds_layers/activ_shape spare_wire/no_north_group $(STANDALONE_CASES)

check-selftest-own:
	@rm -rf $(OWN_DIR)/selftest && mkdir -p $(OWN_DIR)/selftest
	@failed=0; \
	for case in $(OWN_CASES); do \
	  folder=tests/cases/$$case; \
	  work=$(OWN_DIR)/selftest/$$(basename $$case); \
	  mkdir -p $$work; \
	  case $$case in check_views/* | sdc_views/*) cp -rs $(abspath $(VIEWS_DIR)) $$work/views;; esac; \
	  view_files="$(SELFTEST_VIEW_FILES)"; \
	  if [ -f $$folder/stand_in ]; then \
	    read -r level top < $$folder/stand_in; \
	    rm -rf $$work/views/$$level && mkdir $$work/views/$$level; \
	    for file in $(abspath $(VIEWS_DIR))/$$top/*; do \
	      ln -s $$file $$work/views/$$level/$$(basename $$file | sed "s/^$$top/$$level/"); \
	    done; \
	    view_files=$$(printf '%s\n' $(VIEW_FILES) | grep "^$$level/"); \
	  fi; \
	  [ ! -f $$folder/files ] || view_files=$$(cat $$folder/files); \
	  if [ -f $$folder/view.sed ]; then \
	    view=$$(cat $$folder/view); \
	    source=$$(readlink -f $$work/views/$$view); \
	    rm $$work/views/$$view && sed -f $$folder/view.sed $$source > $$work/views/$$view; \
	  fi; \
	  case $$case in \
	    scan_check/*) \
	      sed -f $$folder/netlist.sed $(FINAL_NETLIST_dsl_partition) > $$work/6_final.v; \
	      if [ -f $$folder/chains.sed ]; then chains=$$folder/chains.sed; else chains=/dev/null; fi; \
	      sed -f $$chains $(SCAN_CHAINS_dsl_partition) > $$work/scan_chains.txt; \
	      $(MAKE) --no-print-directory -s scan-check-dsl_partition OWN_DIR=$$work \
	        FINAL_NETLIST_dsl_partition=$$work/6_final.v SCAN_CHAINS_dsl_partition=$$work/scan_chains.txt \
	        $$(cat $$folder/settings 2> /dev/null) > $$work/output 2>&1;; \
	    reset_check/*) \
	      for file in $(RTL_FILES); do \
	        if [ -f $$folder/$$(basename $$file .sv).sed ]; then \
	          sed -f $$folder/$$(basename $$file .sv).sed $$file > $$work/$$(basename $$file); \
	        else \
	          cp $$file $$work/; \
	        fi; \
	      done; \
	      level=$$(cat $$folder/level 2> /dev/null || echo dsl_partition); \
	      $(MAKE) --no-print-directory -s reset-check-$$level OWN_DIR=$$work \
	        RTL_FILES="$(addprefix $$work/,$(notdir $(RTL_FILES)))" > $$work/output 2>&1;; \
	    flat_timing/*) \
	      for corner in $(FLAT_CORNERS); do \
	        awk -f $$folder/spef.awk $(SPEF_DIR_dsl_partition)/dsl_partition_$$corner.spef \
	          > $$work/dsl_partition_$$corner.spef; \
	        if [ -f $$folder/mtime ]; then touch -d "$$(cat $$folder/mtime)" $$work/dsl_partition_$$corner.spef; fi; \
	      done; \
	      $(MAKE) --no-print-directory -s flat-timing-dsl_master OWN_DIR=$$work PENDING=/dev/null \
	        SPEF_DIR_dsl_partition=$$work > $$work/output 2>&1;; \
	    bank_latency/*) \
	      if [ -f $$folder/netlist.sed ]; then \
	        sed -f $$folder/netlist.sed $(FINAL_NETLIST_dsl_master) > $$work/6_final.v; \
	        $(MAKE) --no-print-directory -s bank-latency-dsl_master OWN_DIR=$$work PENDING=/dev/null \
	          LATENCY_NETLIST=$$work/6_final.v > $$work/output 2>&1; \
	      else \
	        pending=$$folder/pending; [ -f $$pending ] || pending=/dev/null; \
	        scripts/bank_latency/bank_latency.py --log $$folder/bench.log --status 0 --pending $$pending \
	          $$(cat $$folder/args 2> /dev/null) > $$work/output 2>&1; \
	      fi;; \
	    eco_antenna/*) \
	      if [ -f $$folder/routed.sed ]; then \
	        sed -f $$folder/routed.sed tests/cases/eco_antenna/routed.def > $$work/routed.def; \
	      else \
	        cp tests/cases/eco_antenna/routed.def $$work/routed.def; \
	      fi; \
	      DEF=$$work/routed.def OUT=$$work CELL_LEFS="$(CELL_LEFS)" $(PNR) -threads 1 -no_splash -exit \
	        tests/cases/eco_antenna/stop.tcl > $$work/output 2>&1;; \
	    gds_layers/*) \
      if [ -f $$folder/shape ]; then \
        base=$(LAYERS_BASE_GDS); \
        tests/cases/gds_layers/add_shape.py $$base $$work/changed.gds $$(cat $$folder/shape) > $$work/output 2>&1; \
      else \
        base=$$folder/not_a_stream; \
        cp $$base $$work/changed.gds; \
      fi; \
      scripts/views/gds_layers.py $$base $$work/changed.gds --layers $(LAYER_PROPERTIES) --threads $(THREADS) \
        --out $$work/layers.csv >> $$work/output 2>&1;; \
    antenna_strict/*) \
	      scripts/antenna/antenna_ratios.py --report $$folder/antenna.lyrdb --status 0 --name selftest \
	        --gds $$folder --pending /dev/null > $$work/output 2>&1;; \
	    check_views/*) \
	      if [ -f $$folder/constraints.sed ]; then \
	        sed -f $$folder/constraints.sed constraints/dsl_partition.func.sdc > $$work/func.sdc; \
	        $(call budget_table,$$work/func.sdc,$$work/func.budgets.csv) > $$work/output 2>&1; \
	      else \
	        { if [ -f $$folder/remove ]; then (cd $$work/views && rm $$(cat $(CURDIR)/$$folder/remove)); fi \
	          && scripts/views/check_views.py $$work/views $$view_files $(VIEWS_CHECK_ARGS); } > $$work/output 2>&1; \
	      fi;; \
	    sdc_views/*) \
	      $(MAKE) --no-print-directory -s sdc-views-check-dsl_partition OWN_DIR=$$work VIEWS_DIR=$$work/views \
	        SDC_CHECK_CORNERS=slow SDC_CHECK_MODES=func > $$work/output 2>&1;; \
	    mutant_proof/*) \
	      patch=$$folder/mutant.patch; [ -f $$patch ] || patch=tests/mutants/$$(cat $$folder/mutant).patch; \
	      budget=$$(cat $$folder/budget 2> /dev/null || echo $(MUTANT_EQUIV_BUDGET)); \
	      $(MAKE) --no-print-directory -s mutant-proofs OWN_DIR=$$work EQUIVALENT_MUTANTS=selftest-$$(basename $$case) \
	        MUTANT_PATCH=$$patch MUTANT_EQUIV_BUDGET=$$budget > $$work/output 2>&1;; \
	    timing_compare/*) \
	      causes=$$folder/causes; [ -f $$causes ] || causes=/dev/null; \
	      scripts/timing_compare.py --level dsl_case $$folder/flow $$folder/signoff --modes func --corners slow \
	        --causes $$causes > $$work/output 2>&1;; \
	    power_split/*) \
	      scripts/power_split.py --old $$folder/old $$folder/layout.v --new $$folder/new $$folder/layout.v \
	        > $$work/output 2>&1;; \
	    spare_wire/*) \
	      if [ -f $$folder/wires.txt ]; then \
	        $(MAKE) --no-print-directory -s spare-wire-delay SPARE_WIRE_DIR=$$work SPARE_WIRE_LIST=$$folder/wires.txt \
	          > $$work/output 2>&1; \
	      else \
	        $(MAKE) --no-print-directory -s spare-wire-reach SPARE_WIRE_DIR=$$work \
	          SPARE_WIRE_DB=$(BUILD)/$$(cat $$folder/level)/6_final.odb > $$work/output 2>&1; \
	      fi;; \
	    dpll_pair/*) \
	      patch=$$folder/mutant.patch; [ -f $$patch ] || patch=tests/mutants/$(DPLL_PAIR_MUTANT).patch; \
	      args="$$(cat $$folder/args 2> /dev/null || echo '$(DPLL_PAIR_ARGS)')"; \
	      $(MAKE) --no-print-directory -s dpll-pair OWN_DIR=$$work DPLL_PAIR_MUTANT=selftest-$$(basename $$case) \
	        MUTANT_PATCH=$$patch DPLL_PAIR_ARGS="$$args" > $$work/output 2>&1;; \
	  esac; \
	  status=$$?; \
	  if [ -f $$folder/passes ]; then as_expected=$$((status == 0)); else as_expected=$$((status != 0)); fi; \
	  absent=$$(while read -r pattern; do grep -q -E "$$pattern" $$work/output || echo "$$pattern"; done < $$folder/expect); \
	  if [ $$as_expected = 1 ] && [ -z "$$absent" ]; then \
	    echo "PASS  selftest $$case"; \
	  else \
	    echo "FAIL  selftest $$case (exit $$status, missing: $$absent; see $$work/output)"; \
	    failed=$$((failed + 1)); \
	  fi; \
	done; \
	[ $$failed -eq 0 ]

.PHONY: scan-check reset-check flat-timing timing-reports timing-compare wire-rc bank-latency antenna-strict check-selftest-own $(addprefix scan-check-,$(LEVELS)) \
  $(addprefix reset-check-,$(LEVELS))
