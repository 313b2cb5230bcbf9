# The functional ECO on release 1.0's routed top. rtl/, tb/ and the release's flow scripts stay as
# they are, so that make still rebuilds release 1.0; the ECO's RTL and bench changes are patches in
# eco/ that are applied to a copy under the ECO's build folder.
ECO := count_clear
ECO_LEVEL := dsl_master_$(ECO)
ECO_DIR := $(BUILD)/$(ECO_LEVEL)
ECO_SRC := $(ECO_DIR)/src
ECO_PATCHES := $(sort $(wildcard eco/$(ECO)_*.patch))
ECO_RTL_FILES = $(addprefix $(ECO_SRC)/,$(RTL_FILES))

# patched sources
$(ECO_SRC)/sources.inputs: FORCE
	$(call inputs_file,$(ECO_PATCHES) $(RTL_FILES) $(wildcard tb/*.sv),patch -p1)

$(ECO_SRC)/applied: $(ECO_SRC)/sources.inputs
	rm -rf $(ECO_SRC)/rtl $(ECO_SRC)/tb
	cp -r rtl tb $(ECO_SRC)/
	for patch in $(ECO_PATCHES); do patch -p1 -s -d $(ECO_SRC) < $$patch || exit 1; done
	touch $@

eco-sources: $(ECO_SRC)/applied
.PHONY: eco-sources

# patched bench on the patched RTL, with the run list of the patched tb/bench.mk
ECO_BENCH_SOURCES = $(ECO_SRC)/tb/line_code.sv $(ECO_SRC)/tb/dsl_master_tb.sv

eco-bench: $(ECO_SRC)/applied
	@runs=$$(sed -n 's/^BENCH_RUNS := //p' $(ECO_SRC)/tb/bench.mk); \
	$(MAKE) --no-print-directory bench BENCH_DIR=$(ECO_DIR)/tb BENCH_RUNS="$$runs" \
	  BENCH_RTL="$(ECO_RTL_FILES)" BENCH_SOURCES="$(ECO_BENCH_SOURCES)"
.PHONY: eco-bench
