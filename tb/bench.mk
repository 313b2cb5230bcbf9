BENCH_DIR ?= $(BUILD)/tb
BENCH_TOP := dsl_master_tb
BENCH_RUNS := workload latency core_reset fabric_reset ahb rx_errors baud stall bypass registers counters polarity limits
BENCH_PERIOD_NS := 6.666
BENCH_SEED ?= 1

SRAM_VERILOG := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
CELL_VERILOG := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog
BENCH_MODELS := $(SRAM_VERILOG)/RM_IHPSG13_1P_256x32_c2_bm_bist.v \
                $(SRAM_VERILOG)/RM_IHPSG13_1P_core_behavioral_bm_bist.v \
                $(CELL_VERILOG)/sg13g2_stdcell.v \
                $(CELL_VERILOG)/sg13g2_udp.v
BENCH_RTL := rtl/dsl_pkg.sv $(filter-out rtl/dsl_pkg.sv,$(sort $(wildcard rtl/*.sv)))
BENCH_SOURCES := tb/line_code.sv tb/dsl_master_tb.sv
BENCH_FILES := $(BENCH_MODELS) $(BENCH_RTL) $(BENCH_SOURCES)

# $(1) runs the bench for the run named in $$run, and $(2) holds the logs
# a run passes only when the last BENCH line it printed is BENCH PASS, so a crash or a hang fails
define bench_runs
@mkdir -p $(2); passed=0; failed=0; \
for run in $(BENCH_RUNS); do \
  start=$$(date +%s%N); \
  $(1) > $(2)/$$run.log 2>&1; \
  milliseconds=$$(( ($$(date +%s%N) - start) / 1000000 )); \
  if [ "$$(grep '^BENCH ' $(2)/$$run.log | tail -n 1)" = "BENCH PASS" ]; then \
    passed=$$((passed + 1)); verdict=PASS; \
  else \
    failed=$$((failed + 1)); verdict=FAIL; \
  fi; \
  printf "%s  %-13s %3d.%03d s  %s\n" $$verdict $$run $$((milliseconds / 1000)) $$((milliseconds % 1000)) $(2)/$$run.log; \
done; \
echo "$$passed passed, $$failed failed"; \
[ $$failed -eq 0 ]
endef

VERILATOR ?= verilator
BENCH_BINARY := $(BENCH_DIR)/verilator/V$(BENCH_TOP)

.PHONY: bench bench-build

bench-build: $(BENCH_BINARY)

$(BENCH_BINARY): $(BENCH_FILES) tb/bench.mk
	@mkdir -p $(BENCH_DIR)
	$(VERILATOR) --binary --timing -j 2 --top-module $(BENCH_TOP) +define+FUNCTIONAL \
	  -Wno-fatal -Wno-lint -Wno-style -Wno-MULTIDRIVEN -Wno-TIMESCALEMOD \
	  --Mdir $(BENCH_DIR)/verilator $(BENCH_FILES) > $(BENCH_DIR)/verilator.log 2>&1 \
	  || { tail -40 $(BENCH_DIR)/verilator.log; exit 1; }

bench: $(BENCH_BINARY)
	$(call bench_runs,$(BENCH_BINARY) +test=$$run +seed=$(BENCH_SEED) +period_ns=$(BENCH_PERIOD_NS),$(BENCH_DIR))
