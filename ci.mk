# Threads that CI runs at once. The tops' parts run side by side, each top with an equal share, and the
# blocks' layout parts and the inputs that the tops share take the rest. The blocks' function sign-off
# reads nothing that CI builds, so it runs beside them with a top's share.
CI_THREADS ?= 14
CI_TOP_THREADS := $(shell echo $$(( $(CI_THREADS) / $(words $(TOPS)) )))
CI_BLOCK_THREADS := $(shell echo $$(( $(CI_THREADS) - $(CI_TOP_THREADS) )))
CI_FUNCTION_CHECKS ?= lock,design,bench,mutants,coverage
CI_CHANGE_CHECKS ?= frozen,design,bench
CI_DIR := $(BUILD)/ci
CI_RESULTS := $(CI_DIR)/results.txt
CI_LEVEL_PARTS ?= function flow check-flow equiv early floorplan
ci_level_parts = $(foreach part,$(CI_LEVEL_PARTS),ci-$(part)-$(1))
ci_layout_parts = $(foreach part,$(filter-out function,$(CI_LEVEL_PARTS)),ci-$(part)-$(1))
CI_PARTS := ci-selftest $(foreach level,$(LEVELS),$(call ci_level_parts,$(level))) ci-mutant-proofs $(if $(ECO_NAME),ci-change)
# levels that the tops hold as blocks, whose parts come first
CI_BLOCKS := $(filter-out $(TOPS),$(LEVELS))

# What a top's layout reads from other levels: the hardened partition's database and timing views, and
# the netlist of the level whose netlist it takes. CI makes them before the tops start, and the tops'
# parts hold them old (make -o), so that two tops never make one file at once.
ci_shared = $(BLOCKS_$(1)) $(if $(SYNTH_FROM_$(1)),$($(SYNTH_FROM_$(1))_DIR)/synth.v)
CI_SHARED := $(sort $(foreach top,$(TOPS),$(call ci_shared,$(top))))
ci_make = $(MAKE) --no-print-directory $(addprefix -o ,$(call ci_shared,$(1)))

# A part writes its output to a log and prints one verdict line with its time. Under `make ci` a
# failing part lets the others run; called alone, it fails the make.
define ci_part
	@mkdir -p $(CI_DIR)/logs
	@start=$$(date +%s); \
	if ( $(2) ) > $(CI_DIR)/logs/$(1).log 2>&1; then verdict=PASS; else verdict=FAIL; fi; \
	line=$$(printf '%s  %-26s %5d s  %s' $$verdict $(1) $$(($$(date +%s) - start)) $(CI_DIR)/logs/$(1).log); \
	echo "$$line" >> $(CI_RESULTS); \
	if [ $$verdict = FAIL ]; then \
	  line="$$line$$(printf '\n%s' "$$({ grep -E '^(FAIL|SIGNOFF) ' $(CI_DIR)/logs/$(1).log \
	    || tail -n 5 $(CI_DIR)/logs/$(1).log; } | head -n 5 | cut -c1-200 | sed 's/^/      /')")"; \
	fi; \
	echo "$$line"; \
	[ $$verdict = PASS ] || [ -n "$(CI_KEEP_GOING)" ]
endef

# The self-test and the partition's function sign-off start at once, beside the partition's layout parts
# and the tops' shared inputs, after which the tops' parts run side by side, each top's in order. A
# part's verdict line and the lines under it are printed at once, so that the lines of parts that run
# together do not mix.
ci:
	@mkdir -p $(CI_DIR)/logs && rm -f $(CI_RESULTS) $(CI_DIR)/summary.txt
	@$(MAKE) --no-print-directory -s ci-selftest CI_KEEP_GOING=1 & \
	for level in $(CI_BLOCKS); do \
	  $(MAKE) --no-print-directory -s ci-function-$$level CI_KEEP_GOING=1 CI_THREADS=$(CI_TOP_THREADS) & \
	done; \
	for part in $(foreach level,$(CI_BLOCKS),$(call ci_layout_parts,$(level))); do \
	  $(MAKE) --no-print-directory -s $$part CI_KEEP_GOING=1 CI_THREADS=$(CI_BLOCK_THREADS) || true; \
	done; \
	$(MAKE) --no-print-directory -s $(CI_SHARED) THREADS=$(CI_BLOCK_THREADS) > $(CI_DIR)/logs/shared.log 2>&1 \
	  || echo "      the tops' shared inputs failed, see $(CI_DIR)/logs/shared.log"; \
	for top in $(TOPS); do $(MAKE) --no-print-directory -s ci-top-$$top & done; \
	wait
	@for part in ci-mutant-proofs $(if $(ECO_NAME),ci-change); do \
	  $(MAKE) --no-print-directory -s $$part CI_KEEP_GOING=1 || true; \
	done
	@passed=$$(cat $(CI_RESULTS) 2> /dev/null | grep -c '^PASS'); \
	failed=$$(( $(words $(CI_PARTS)) - passed )); \
	echo "$$passed passed, $$failed failed" | tee $(CI_DIR)/summary.txt; \
	[ $$failed -eq 0 ]

$(addprefix ci-top-,$(TOPS)): ci-top-%:
	@for part in $(call ci_level_parts,$*); do \
	  $(MAKE) --no-print-directory -s $$part CI_KEEP_GOING=1 CI_THREADS=$(CI_TOP_THREADS) || true; \
	done

ci-tools:
	@missing=""; \
	for tool in $(SYNTH) $(PNR) $(EQUIV) $(GDS_MERGE) signoff python3; do \
	  command -v $$tool > /dev/null || missing="$$missing $$tool"; \
	done; \
	if [ -n "$$missing" ]; then echo "not installed:$$missing"; exit 1; fi

ci-selftest:
	$(call ci_part,selftest,$(MAKE) --no-print-directory check-selftest)

$(addprefix ci-function-,$(LEVELS)): ci-function-%:
	$(call ci_part,function-$*,signoff run signoff/$*.toml --only $(CI_FUNCTION_CHECKS) -j $(CI_THREADS) \
	  --out $(BUILD)/signoff/ci-$*-function)

# the top's floorplan pulls in the routed partition and its timing views
$(addprefix ci-flow-,$(LEVELS)): ci-flow-%:
	$(call ci_part,flow-$*,$(call ci_make,$*) $*-route THREADS=$(CI_THREADS))

# the router reads the last database once more for what the flow's own reports leave out
$(addprefix ci-check-flow-,$(LEVELS)): ci-check-flow-%:
	$(call ci_part,check-flow-$*,database=$$(scripts/check_flow.py $* --build $(BUILD)/$* --database) \
	  && LEVEL=$* DESIGN=$(DESIGN_$*) DATABASE=$$database LIBS="$(SLOW_LIBS) $(EXTRA_SLOW_LIBS_$*)" \
	  $(PNR) -threads $(CI_THREADS) -no_splash -exit scripts/check_flow.tcl \
	  > $(BUILD)/$*/logs/check_flow.log 2>&1; \
	  scripts/check_flow.py $* --build $(BUILD)/$*)

# The equivalence rule resolves the real path of its folder before it makes the folder, and in a fresh
# build that path comes out empty, so the folder is made first.
$(addprefix ci-equiv-,$(LEVELS)): ci-equiv-%:
	$(call ci_part,equiv-$*,mkdir -p $(BUILD)/$*/equiv \
	  && $(call ci_make,$*) $*-equiv THREADS=$(CI_THREADS))

$(addprefix ci-early-,$(LEVELS)): ci-early-%:
	$(call ci_part,early-$*,signoff run signoff/$*.toml --early $(BUILD)/$*/2_place.def -j $(CI_THREADS) \
	  --out $(BUILD)/signoff/ci-$*-early)

$(addprefix ci-floorplan-,$(LEVELS)): ci-floorplan-%:
	$(call ci_part,floorplan-$*,scripts/check_floorplan.py $* --build $(BUILD)/$* \
	  --lef $(CELL_LEFS) $(EXTRA_LEFS_$*))

# the change on the top that CI routes: its stages, the proof of its routed netlist against the patched
# RTL, its frozen check against that top, and the patched bench on the patched RTL
ci-change:
	$(call ci_part,change,mkdir -p $(ECO_DIR)/equiv && $(MAKE) --no-print-directory $(ECO_LEVEL)-equiv THREADS=$(CI_THREADS) \
	  && signoff run signoff/$(ECO_LEVEL).toml --only $(CI_CHANGE_CHECKS) -j $(CI_THREADS) --out $(BUILD)/signoff/ci-change)

# the survivors that are proved equivalent, and mutant 8's DPLL pair run
ci-mutant-proofs:
	$(call ci_part,mutant-proofs,$(MAKE) --no-print-directory mutant-proofs dpll-pair THREADS=$(CI_THREADS))

# Every case must end with exactly the verdicts that its expect file lists, each a pattern for one
# line, and with the exit status that they imply. A flow case is laid over the clean base record, and
# a floorplan case over the clean base layout, whose placed DEF its sed or awk script then edits. A
# floorplan case with a file level is checked as that level, over base_<level>. A floorplan case that
# records a tree stage's inputs (3_cts.inputs) takes the base's placed DEF as that stage's DEF, written
# an hour before the placement, and the files that its rewrite file names are rewritten byte for byte
# last.
SELFTEST_FLOW_CASES := $(filter-out %/base/,$(wildcard tests/cases/check_flow/*/))
SELFTEST_FLOORPLAN_CASES := $(filter-out %/base/ $(foreach level,$(LEVELS),%/base_$(level)/),$(wildcard tests/cases/check_floorplan/*/))

check-selftest:
	@rm -rf $(CI_DIR)/selftest && mkdir -p $(CI_DIR)/selftest
	@[ -n "$(SELFTEST_FLOW_CASES)" ] || { echo "FAIL  selftest: no cases in tests/cases/check_flow"; exit 1; }
	@[ -n "$(SELFTEST_FLOORPLAN_CASES)" ] || { echo "FAIL  selftest: no cases in tests/cases/check_floorplan"; exit 1; }
	@failed=0; \
	for folder in $(SELFTEST_FLOW_CASES) $(SELFTEST_FLOORPLAN_CASES); do \
	  name=$$(basename $$folder); \
	  work=$(CI_DIR)/selftest/$$name; \
	  mkdir -p $$work; \
	  if [ "$${folder#tests/cases/check_floorplan/}" != "$$folder" ]; then \
	    level=dsl_master; [ ! -f $$folder/level ] || level=$$(cat $$folder/level); \
	    base=tests/cases/check_floorplan/base; [ $$level = dsl_master ] || base=$${base}_$$level; \
	    cp -r $$base/. $$folder. $$work/; \
	    [ ! -f $$folder/3_cts.inputs ] || { cp $$work/placed.def $$work/3_cts.def && touch -d '1 hour ago' $$work/3_cts.def; }; \
	    [ ! -f $$folder/placed.sed ] || sed -i -f $$folder/placed.sed $$work/placed.def; \
	    [ ! -f $$folder/placed.awk ] || { awk -f $$folder/placed.awk $$work/placed.def > $$work/edited.def \
	      && mv $$work/edited.def $$work/placed.def; }; \
	    for file in $$(cat $$folder/rewrite 2> /dev/null); do \
	      cp $$work/$$file $$work/$$file.old && cat $$work/$$file.old > $$work/$$file && rm $$work/$$file.old; \
	    done; \
	    limits=$$work/limits.toml; [ -f $$limits ] || limits=signoff/$$level.limits.toml; \
	    scripts/check_floorplan.py $$level --build $$work --placed $$work/placed.def \
	      --start $$work/placed.def --settings $$work/setup.tcl --order $$work/north_pin_order.tcl \
	      --limits $$limits --lef $(CELL_LEFS) $(SRAM_DIR)/lef/$(SRAM_WIDE).lef $$(ls $$work/*.lef 2> /dev/null) \
	      --pending /dev/null > $$work/output 2>&1; \
	  else \
	    cp -r tests/cases/check_flow/base/. $$folder. $$work/; \
	    pending=$$work/pending; [ -f $$pending ] || pending=/dev/null; \
	    scripts/check_flow.py dsl_partition --build $$work --stage route --pending $$pending > $$work/output 2>&1; \
	  fi; \
	  status=$$?; \
	  wanted=0; grep -q '^\^FAIL' $$folder/expect && wanted=1; \
	  unexpected=$$(grep -v '^PASS' $$work/output | grep -c -v -E -f $$folder/expect); \
	  absent=$$(while read -r pattern; do grep -q -E "$$pattern" $$work/output || echo x; done \
	    < $$folder/expect | wc -l); \
	  if [ $$status = $$wanted ] && [ $$unexpected = 0 ] && [ $$absent = 0 ]; then \
	    echo "PASS  selftest $$name"; \
	  else \
	    echo "FAIL  selftest $$name (exit $$status, $$unexpected unexpected, $$absent missing; see $$work/output)"; \
	    failed=$$((failed + 1)); \
	  fi; \
	done; \
	$(MAKE) --no-print-directory -s check-selftest-own OWN_DIR=$(CI_DIR)/own OWN_CASES="$(STANDALONE_CASES)" \
	  || failed=$$((failed + 1)); \
	[ $$failed -eq 0 ]

.PHONY: ci ci-tools check-selftest $(CI_PARTS) $(addprefix ci-top-,$(TOPS))
