OWN_DIR ?= $(BUILD)/checks
PENDING ?= signoff/pending

CELL_MODELS := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog/sg13g2_stdcell.v \
  $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog/sg13g2_udp.v
MEMORY_MODELS := $(SRAM_DIR)/verilog/$(SRAM).v $(SRAM_DIR)/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v

# the routed views of each level; the top's netlist instantiates the partition's
FINAL_NETLIST_dsl_partition = $(BUILD)/dsl_partition/6_final.v
FINAL_NETLIST_dsl_master = $(BUILD)/dsl_master/6_final.v
# corner parasitics of each level, <level>_<corner>.spef
SPEF_DIR_dsl_partition = $(BUILD)/dsl_partition
SPEF_DIR_dsl_master = $(BUILD)/dsl_master
SCAN_CHAINS_dsl_partition = $(BUILD)/dsl_partition/reports/scan_chains.txt
SCAN_CHAINS_dsl_master = $(BUILD)/dsl_master/reports/scan_chains.txt
LEVEL_NETLISTS_dsl_partition = $(FINAL_NETLIST_dsl_partition)
LEVEL_NETLISTS_dsl_master = $(FINAL_NETLIST_dsl_master) $(FINAL_NETLIST_dsl_partition)
SCAN_BLOCK_dsl_master = --block dsl_partition $(SCAN_CHAINS_dsl_partition)
RESET_BENCH_dsl_partition := reset_x_partition_tb
RESET_BENCH_dsl_master := reset_x_master_tb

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
scan-check: scan-check-dsl_partition scan-check-dsl_master

$(addprefix scan-check-,$(LEVELS)): scan-check-%:
	$(own_start)
	@rm -rf $(OWN_DIR)/scan/$* && mkdir -p $(OWN_DIR)/scan/$*
	@scripts/scan/scan_bench.py $* --netlist $(FINAL_NETLIST_$*) --chains $(SCAN_CHAINS_$*) $(SCAN_BLOCK_$*) \
	  --out $(OWN_DIR)/scan/$*
	@printf '%s\n' $(MEMORY_MODELS) $(CELL_MODELS) $(LEVEL_NETLISTS_$*) scripts/scan/scan_tb.sv \
	  > $(OWN_DIR)/scan/$*/netlist.f
	@printf '%s\n' $(MEMORY_MODELS) $(CELL_MODELS) $(RTL_FILES) scripts/scan/capture_tb.sv > $(OWN_DIR)/scan/$*/rtl.f
	$(call own_run,scan shift $*,$(call own_check_sim,$(OWN_DIR)/scan/$*/netlist.f,scan_tb,$(OWN_DIR)/scan/$*/netlist,$(OWN_DIR)/scan/$*,+state=$(OWN_DIR)/scan/$*/capture),$(OWN_DIR)/scan/$*/shift.log,SHIFT)
	$(call own_run,scan capture $*,$(call own_check_sim,$(OWN_DIR)/scan/$*/rtl.f,capture_tb,$(OWN_DIR)/scan/$*/rtl,$(OWN_DIR)/scan/$*,+state=$(OWN_DIR)/scan/$*/capture),$(OWN_DIR)/scan/$*/capture.log,CAPTURE)
	$(own_finish)

# four-state reset: RTL and routed netlist from X, each reset alone and in traffic
reset-check: reset-check-dsl_partition reset-check-dsl_master

$(addprefix reset-check-,$(LEVELS)): reset-check-%:
	$(own_start)
	@mkdir -p $(OWN_DIR)/reset/$*
	@printf '%s\n' $(MEMORY_MODELS) $(CELL_MODELS) $(RTL_FILES) scripts/reset_x/$(RESET_BENCH_$*).sv \
	  > $(OWN_DIR)/reset/$*/rtl.f
	@printf '%s\n' $(MEMORY_MODELS) $(CELL_MODELS) $(LEVEL_NETLISTS_$*) scripts/reset_x/$(RESET_BENCH_$*).sv \
	  > $(OWN_DIR)/reset/$*/netlist.f
	$(call own_run,reset $* RTL,$(call own_check_sim,$(OWN_DIR)/reset/$*/rtl.f,$(RESET_BENCH_$*),$(OWN_DIR)/reset/$*/rtl,scripts/reset_x,),$(OWN_DIR)/reset/$*/rtl.log,RESET)
	$(call own_run,reset $* netlist,$(call own_check_sim,$(OWN_DIR)/reset/$*/netlist.f,$(RESET_BENCH_$*),$(OWN_DIR)/reset/$*/netlist,scripts/reset_x,),$(OWN_DIR)/reset/$*/netlist.log,RESET)
	$(own_finish)

# flat timing: the top with every partition instance as its netlist and parasitics, one session for each
# mode and corner, each reading both levels' SPEF of its corner
FLAT_MODES := func shift
FLAT_CORNERS := slow fast

flat-timing timing-reports: $(addsuffix -spef,$(LEVELS))

flat-timing:
	$(own_start)
	@rm -rf $(OWN_DIR)/flat && mkdir -p $(OWN_DIR)/flat
	@for mode in $(FLAT_MODES); do \
	  for corner in $(FLAT_CORNERS); do \
	    if [ $$corner = slow ]; then libs="$(SLOW_LIBS)"; else libs="$(FAST_LIBS)"; fi; \
	    TOP=dsl_master MODE=$$mode CORNER=$$corner OUT=$(OWN_DIR)/flat LIBS="$$libs" THREADS=$(THREADS) \
	      NETLIST=$(FINAL_NETLIST_dsl_master) SPEF=$(SPEF_DIR_dsl_master)/dsl_master_$$corner.spef \
	      BLOCK=dsl_partition BLOCK_NETLIST=$(FINAL_NETLIST_dsl_partition) \
	      BLOCK_SPEF=$(SPEF_DIR_dsl_partition)/dsl_partition_$$corner.spef SDC=constraints/dsl_master.$$mode.sdc \
	      $(PNR) -threads $(THREADS) -no_splash -exit scripts/flat_timing.tcl > $(OWN_DIR)/flat/$${mode}_$${corner}.log 2>&1 \
	      || tail -n 5 $(OWN_DIR)/flat/$${mode}_$${corner}.log; \
	  done; \
	done
	$(call own_run,flat timing,scripts/flat_timing.py --out $(OWN_DIR)/flat --modes $(FLAT_MODES) \
	  --corners $(FLAT_CORNERS) --pending $(PENDING),$(OWN_DIR)/flat/judged.log,FLAT)
	$(own_finish)

# timing reports for the hand-off: each level alone, the top with the partition at its timing views,
# and the flat design, in every mode and corner, one session each
REPORTS_DIR = $(BUILD)/views/reports
REPORT_DESIGNS := dsl_partition dsl_master dsl_master_flat
REPORT_LIBS_slow = $(SLOW_LIBS)
REPORT_LIBS_fast = $(FAST_LIBS)

# session settings of each design, given $(1) mode and $(2) corner
report_dsl_partition = TOP=dsl_partition NETLISTS="$(FINAL_NETLIST_dsl_partition)" LIBS="$(REPORT_LIBS_$(2))" \
  SPEF=$(SPEF_DIR_dsl_partition)/dsl_partition_$(2).spef BLOCK= BLOCK_SPEF= SDC=constraints/dsl_partition.$(1).sdc
report_dsl_master = TOP=dsl_master NETLISTS="$(FINAL_NETLIST_dsl_master)" \
  LIBS="$(REPORT_LIBS_$(2)) $(BUILD)/dsl_partition/dsl_partition_$(2).lib" \
  SPEF=$(SPEF_DIR_dsl_master)/dsl_master_$(2).spef BLOCK=dsl_partition BLOCK_SPEF= SDC=constraints/dsl_master.$(1).sdc
report_dsl_master_flat = TOP=dsl_master NETLISTS="$(LEVEL_NETLISTS_dsl_master)" LIBS="$(REPORT_LIBS_$(2))" \
  SPEF=$(SPEF_DIR_dsl_master)/dsl_master_$(2).spef BLOCK=dsl_partition \
  BLOCK_SPEF=$(SPEF_DIR_dsl_partition)/dsl_partition_$(2).spef SDC=constraints/dsl_master.$(1).sdc

# $(1) design, $(2) mode, $(3) corner
define report_session
$(call own_run,timing reports $(1) $(2) $(3),$(call report_$(1),$(2),$(3)) NAME=$(1)_$(2)_$(3) OUT=$(REPORTS_DIR) \
  THREADS=$(THREADS) $(PNR) -threads $(THREADS) -no_splash -exit scripts/timing_reports.tcl,$(REPORTS_DIR)/$(1)_$(2)_$(3).log,REPORTS)

endef

timing-reports:
	$(own_start)
	@rm -rf $(REPORTS_DIR) && mkdir -p $(REPORTS_DIR)
	$(foreach design,$(REPORT_DESIGNS),$(foreach mode,$(FLAT_MODES),$(foreach corner,$(FLAT_CORNERS),\
	  $(call report_session,$(design),$(mode),$(corner)))))
	$(own_finish)

# control-loop read latency per bank: the bench's latency run on the routed top and its partitions, zero-delay
LATENCY_DIR = $(OWN_DIR)/latency
LATENCY_SOURCES = $(BENCH_SOURCES)
LATENCY_LIMIT := 6
LATENCY_TIMEOUT := 600

bank-latency:
	$(own_start)
	@mkdir -p $(LATENCY_DIR) && rm -f $(LATENCY_DIR)/*.log
	@printf '%s\n' $(MEMORY_MODELS) $(CELL_MODELS) $(LEVEL_NETLISTS_dsl_master) $(LATENCY_SOURCES) > $(LATENCY_DIR)/netlist.f
	$(call own_run,bank latency,timeout $(LATENCY_TIMEOUT) $(call own_check_sim,$(LATENCY_DIR)/netlist.f,$(BENCH_TOP),$(LATENCY_DIR),tb,+test=latency +seed=$(BENCH_SEED) +period_ns=$(BENCH_PERIOD_NS)) \
	  > $(LATENCY_DIR)/bench.log 2>&1; scripts/bank_latency/bank_latency.py --log $(LATENCY_DIR)/bench.log --status $$? \
	  --limit $(LATENCY_LIMIT) --pending $(PENDING),$(LATENCY_DIR)/judged.log,LATENCY)
	$(own_finish)

# Each case breaks one input in a copy and runs its check on it: the check must fail, and print a line
# for every pattern in the case's expect file.
OWN_CASES := scan_check/cut_chain reset_check/unknown_output flat_timing/slow_wire flat_timing/stale_spef \
  bank_latency/unloaded_bank bank_latency/missing_bank check_views/missing_view check_views/unbudgeted_port \
  mutant_proof/caught_mutant mutant_proof/undecided dpll_pair/fast_line dpll_pair/wide_correction

check-selftest-own:
	@rm -rf $(OWN_DIR)/selftest && mkdir -p $(OWN_DIR)/selftest
	@failed=0; \
	for case in $(OWN_CASES); do \
	  folder=tests/cases/$$case; \
	  work=$(OWN_DIR)/selftest/$$(basename $$case); \
	  mkdir -p $$work; \
	  case $$case in \
	    scan_check/*) \
	      sed -f $$folder/netlist.sed $(FINAL_NETLIST_dsl_partition) > $$work/6_final.v; \
	      $(MAKE) --no-print-directory -s scan-check-dsl_partition OWN_DIR=$$work \
	        FINAL_NETLIST_dsl_partition=$$work/6_final.v > $$work/output 2>&1;; \
	    reset_check/*) \
	      for file in $(RTL_FILES); do \
	        if [ -f $$folder/$$(basename $$file .sv).sed ]; then \
	          sed -f $$folder/$$(basename $$file .sv).sed $$file > $$work/$$(basename $$file); \
	        else \
	          cp $$file $$work/; \
	        fi; \
	      done; \
	      $(MAKE) --no-print-directory -s reset-check-dsl_partition OWN_DIR=$$work \
	        RTL_FILES="$(addprefix $$work/,$(notdir $(RTL_FILES)))" > $$work/output 2>&1;; \
	    flat_timing/*) \
	      for corner in $(FLAT_CORNERS); do \
	        awk -f $$folder/spef.awk $(SPEF_DIR_dsl_partition)/dsl_partition_$$corner.spef \
	          > $$work/dsl_partition_$$corner.spef; \
	        if [ -f $$folder/mtime ]; then touch -d "$$(cat $$folder/mtime)" $$work/dsl_partition_$$corner.spef; fi; \
	      done; \
	      $(MAKE) --no-print-directory -s flat-timing OWN_DIR=$$work PENDING=/dev/null \
	        SPEF_DIR_dsl_partition=$$work > $$work/output 2>&1;; \
	    bank_latency/*) \
	      if [ -f $$folder/netlist.sed ]; then \
	        sed -f $$folder/netlist.sed $(FINAL_NETLIST_dsl_master) > $$work/6_final.v; \
	        $(MAKE) --no-print-directory -s bank-latency OWN_DIR=$$work PENDING=/dev/null \
	          FINAL_NETLIST_dsl_master=$$work/6_final.v > $$work/output 2>&1; \
	      else \
	        scripts/bank_latency/bank_latency.py --log $$folder/bench.log --status 0 --pending /dev/null \
	          > $$work/output 2>&1; \
	      fi;; \
	    check_views/*) \
	      if [ -f $$folder/remove ]; then \
	        { cp -rs $(abspath $(VIEWS_DIR)) $$work/views && (cd $$work/views && rm $$(cat $(CURDIR)/$$folder/remove)) \
	          && scripts/views/check_views.py $$work/views $(VIEW_FILES); } > $$work/output 2>&1; \
	      else \
	        sed -f $$folder/constraints.sed constraints/dsl_partition.func.sdc > $$work/func.sdc; \
	        $(call budget_table,$$work/func.sdc,$$work/func.budgets.csv) > $$work/output 2>&1; \
	      fi;; \
	    mutant_proof/*) \
	      patch=$$folder/mutant.patch; [ -f $$patch ] || patch=tests/mutants/$$(cat $$folder/mutant).patch; \
	      budget=$$(cat $$folder/budget 2> /dev/null || echo $(MUTANT_EQUIV_BUDGET)); \
	      $(MAKE) --no-print-directory -s mutant-proofs OWN_DIR=$$work EQUIVALENT_MUTANTS=selftest-$$(basename $$case) \
	        MUTANT_PATCH=$$patch MUTANT_EQUIV_BUDGET=$$budget > $$work/output 2>&1;; \
	    dpll_pair/*) \
	      patch=$$folder/mutant.patch; [ -f $$patch ] || patch=tests/mutants/$(DPLL_PAIR_MUTANT).patch; \
	      args="$$(cat $$folder/args 2> /dev/null || echo '$(DPLL_PAIR_ARGS)')"; \
	      $(MAKE) --no-print-directory -s dpll-pair OWN_DIR=$$work DPLL_PAIR_MUTANT=selftest-$$(basename $$case) \
	        MUTANT_PATCH=$$patch DPLL_PAIR_ARGS="$$args" > $$work/output 2>&1;; \
	  esac; \
	  status=$$?; \
	  absent=$$(while read -r pattern; do grep -q -E "$$pattern" $$work/output || echo "$$pattern"; done < $$folder/expect); \
	  if [ $$status != 0 ] && [ -z "$$absent" ]; then \
	    echo "PASS  selftest $$case"; \
	  else \
	    echo "FAIL  selftest $$case (exit $$status, missing: $$absent; see $$work/output)"; \
	    failed=$$((failed + 1)); \
	  fi; \
	done; \
	[ $$failed -eq 0 ]

.PHONY: scan-check reset-check flat-timing timing-reports bank-latency check-selftest-own $(addprefix scan-check-,$(LEVELS)) \
  $(addprefix reset-check-,$(LEVELS))
