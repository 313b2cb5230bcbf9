POPPY ?= poppy

.PHONY: bench-four-state

# expanded when the recipe runs, so this file may be read before tb/bench.mk
bench-four-state:
	@mkdir -p $(BENCH_DIR)/poppy
	@printf '%s\n' +define+FUNCTIONAL $(BENCH_FILES) > $(BENCH_DIR)/poppy/files.f
	$(call bench_runs,$(POPPY) sim -f $(BENCH_DIR)/poppy/files.f --top $(BENCH_TOP) --seed $(BENCH_SEED) --threads 2 --build-threads 2 --cache $(BENCH_DIR)/poppy/cache +test=$$run +seed=$(BENCH_SEED) +period_ns=$(BENCH_PERIOD_NS),$(BENCH_DIR)/poppy)

# own checks: scan shift, capture, four-state reset and per-bank read latency
# $(1) file list, $(2) top, $(3) work folder, $(4) include folder, $(5) plusargs. Netlists run from X with
# the kit's cell models and no specify blocks, which leaves them zero-delay.
own_check_sim = $(POPPY) sim -f $(1) --top $(2) +incdir+$(4) +define+FUNCTIONAL -nospecify --seed 1 \
  --threads $(THREADS) --build-threads $(THREADS) --cache $(3)/cache $(5)

# the same with the kit's timing models and the layout's delays: $(6) min or max, $(7) the instance that
# $(8), the SDF file, describes, $(9) the report of every timing check violation. Violations are only
# reported and leave the registers as they are.
timed_check_sim = $(POPPY) sim -f $(1) --top $(2) +incdir+$(4) --seed 1 --threads $(THREADS) \
  --build-threads $(THREADS) --cache $(3)/cache -sdf $(6):$(7)=$(8) -tchk_report $(9) $(5)
# the annotation summary and violations of a timed run, as plain lines; $(1) its log, $(2) its report
timed_check_delays = tools/hooks/sim_delays.py --log $(1) --report $(2)
