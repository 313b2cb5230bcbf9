# the level whose design file gives the bench's defines and memory macro
BENCH_LEVEL ?= dsl_master
BENCH_DESIGN := designs/$(BENCH_LEVEL).json
BENCH_DIR ?= $(BUILD)/tb$(if $(filter dsl_master,$(BENCH_LEVEL)),,/$(BENCH_LEVEL))
BENCH_TOP := dsl_master_tb
# the runs of sign-off's list in the design files, each part of a run joined to the next by '+'
BENCH_RUNS := workload latency core_reset fabric_reset ahb rx_errors baud stall+pair bypass registers counters+polarity limits
BENCH_PERIOD_NS := 6.666
BENCH_SEED ?= 1

bench_design_list = $(shell python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))$(1)))' $(BENCH_DESIGN))
BENCH_DEFINES := $(addprefix +define+,$(call bench_design_list,["bench"].get("defines") or []))
BENCH_SRAM := $(filter RM_IHPSG13_%,$(call bench_design_list,["macros"]))
BENCH_LISTED := $(patsubst +test=%,%,$(filter +test=%,$(call bench_design_list,["bench"]["plusargs"])))

SRAM_VERILOG := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
CELL_VERILOG := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog
BENCH_MODELS := $(BENCH_SRAM:%=$(SRAM_VERILOG)/%.v) \
                $(SRAM_VERILOG)/RM_IHPSG13_1P_core_behavioral_bm_bist.v \
                $(CELL_VERILOG)/sg13g2_stdcell.v \
                $(CELL_VERILOG)/sg13g2_udp.v
BENCH_RTL := $(call bench_design_list,["files"])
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
  printf "%s  %-18s %3d.%03d s  %s\n" $$verdict $$run $$((milliseconds / 1000)) $$((milliseconds % 1000)) $(2)/$$run.log; \
done; \
echo "$$passed passed, $$failed failed"; \
[ $$failed -eq 0 ]
endef

VERILATOR ?= verilator
BENCH_BINARY := $(BENCH_DIR)/verilator/V$(BENCH_TOP)

.PHONY: bench bench-build bench-x64

bench-build: $(BENCH_BINARY)

$(BENCH_BINARY): $(BENCH_FILES) $(BENCH_DESIGN) tb/bench.mk
	@mkdir -p $(BENCH_DIR)
	$(VERILATOR) --binary --timing -j 2 --top-module $(BENCH_TOP) +define+FUNCTIONAL $(BENCH_DEFINES) \
	  -Wno-fatal -Wno-lint -Wno-style -Wno-MULTIDRIVEN -Wno-TIMESCALEMOD \
	  --Mdir $(BENCH_DIR)/verilator $(BENCH_FILES) > $(BENCH_DIR)/verilator.log 2>&1 \
	  || { tail -40 $(BENCH_DIR)/verilator.log; exit 1; }

# a run list given on the command line (a patched bench's) is run as given
bench: $(BENCH_BINARY)
	$(if $(filter file,$(origin BENCH_RUNS)),@[ "$(BENCH_LISTED)" = "$(BENCH_RUNS)" ] \
	  || { echo "bench: BENCH_RUNS is not the run list of $(BENCH_DESIGN): $(BENCH_LISTED)"; exit 1; })
	$(call bench_runs,$(BENCH_BINARY) +test=$$run +seed=$(BENCH_SEED) +period_ns=$(BENCH_PERIOD_NS),$(BENCH_DIR))

bench-x64:
	@$(MAKE) --no-print-directory bench BENCH_LEVEL=dsl_master_x64
