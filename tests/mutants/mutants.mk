# Survivors of sign-off's mutant check that no input can reveal. Each patch changes one module, which is
# proved equal to the released one at its own ports (mutant-equiv-<name> in tools/flow.mk).
# dsl_master-105 is also release 1.4's top mutant 109 (the register bus's writing flag out of reset).
# Release 1.0's partition mutants 33 and 108 changed transmitter lines that the register gates rewrote,
# and are not in release 1.4's draw. Its top mutant 16 (the sync pulse out of reset) differs at the
# module's port while a reset that follows a sync is low, so it is no equivalent.
EQUIVALENT_MUTANTS := dsl_master-105

# dsl_partition-94 (release 1.4's partition mutant 94 as well) is no equivalent: a last character decoded
# in the cycle after its timeout ends the response a second time, which the bench's limits run shows.
# dsl_master-94 is release 1.4's top mutant 94. At ch_channel's ports (MUTANT_TOP=ch_channel) the proof
# found a difference whose witness raises scan_en, which opens every clock gate, and with scan_en held at 0,
# which this rule does not do, it was undecided after 1,200 s, so it is kept out of the list too.

# every module of the RTL has these
UNIT_CLOCK := clk
UNIT_RESET := rst_n
UNIT_SDC := constraints/unit.func.sdc

# the patch of mutant $(1), and the module that it changes (one module a file) unless MUTANT_TOP names
# another
mutant_patch = $(or $(MUTANT_PATCH),tests/mutants/$(1).patch)
mutant_unit = $(or $(MUTANT_TOP),$(shell sed -n 's|^+++ b/rtl/\(.*\)\.sv.*|\1|p' $(call mutant_patch,$(1))))

# mutant_copy puts the RTL with the patch of mutant $(1) applied in $(BUILD)/mutants/$(1)/rtl
define mutant_copy
	@rm -rf $(BUILD)/mutants/$(1) && mkdir -p $(BUILD)/mutants/$(1)/rtl
	@cp $(RTL_FILES) $(BUILD)/mutants/$(1)/rtl/
	@patch -s -p1 -d $(BUILD)/mutants/$(1) < $(call mutant_patch,$(1))
endef

define mutant_proof
$(call own_run,proof $(1),$(MAKE) --no-print-directory -s mutant-equiv-$(1) && echo "PROOF PASS",$(BUILD)/mutants/$(1).log,PROOF)

endef

mutant-proofs:
	$(own_start)
	$(foreach mutant,$(EQUIVALENT_MUTANTS),$(call mutant_proof,$(mutant)))
	$(own_finish)

# Mutant 8 changes the DPLL's phase alone, and no proof can hold the line to legal responses. The released
# and the mutated DPLL, each followed by the released aligner and decoder, take the same legal responses:
# the released path must read every bit and character as sent, and the mutant the same, each bit within
# one cycle.
DPLL_PAIR_MUTANT ?= dsl_partition-8
DPLL_PAIR_ARGS ?= +seed=1
DPLL_PAIR_DIR = $(BUILD)/mutants/$(DPLL_PAIR_MUTANT)

dpll-pair:
	$(own_start)
	$(call mutant_copy,$(DPLL_PAIR_MUTANT))
	@sed 's/^module ch_dpll\b/module ch_dpll_mutant/' $(DPLL_PAIR_DIR)/rtl/ch_dpll.sv > $(DPLL_PAIR_DIR)/ch_dpll_mutant.sv
	@printf '%s\n' $(CELL_MODELS) rtl/dsl_pkg.sv rtl/clock_gate.sv rtl/ch_dpll.sv $(DPLL_PAIR_DIR)/ch_dpll_mutant.sv \
	  rtl/ch_aligner.sv rtl/ch_decoder.sv tb/line_code.sv tests/mutants/dpll_pair_tb.sv > $(DPLL_PAIR_DIR)/files.f
	$(call own_run,dpll pair $(DPLL_PAIR_MUTANT),$(call own_check_sim,$(DPLL_PAIR_DIR)/files.f,dpll_pair_tb,\
	  $(DPLL_PAIR_DIR),tests/mutants,$(DPLL_PAIR_ARGS)),$(DPLL_PAIR_DIR)/pair.log,DPLL)
	@grep '^FIGURE' $(DPLL_PAIR_DIR)/pair.log | sed 's/^/  /'
	$(own_finish)

# Mutants that sign-off's draw leaves out but that its bench list must catch. The bench is built on the
# patched copy of the RTL, runs the design file's list, and at least one run must fail; a bench that
# does not build fails the rule.
CAUGHT_MUTANTS := dsl_master-polarity

define mutant_caught
$(call mutant_copy,$(1))
$(call own_run,caught $(1),$(MAKE) --no-print-directory -s bench-build $(call mutant_bench,$(1)) \
  && ! $(MAKE) --no-print-directory -s bench $(call mutant_bench,$(1)) && echo "MUTANT PASS",$(BUILD)/mutants/$(1).log,MUTANT)

endef
mutant_bench = BENCH_DIR=$(BUILD)/mutants/$(1)/tb BENCH_RTL="$(patsubst rtl/%,$(BUILD)/mutants/$(1)/rtl/%,$(BENCH_RTL))"

mutant-caught:
	$(own_start)
	$(foreach mutant,$(CAUGHT_MUTANTS),$(call mutant_caught,$(mutant)))
	$(own_finish)

.PHONY: mutant-proofs dpll-pair mutant-caught
