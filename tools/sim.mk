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
