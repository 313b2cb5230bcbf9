# Survivors of sign-off's mutant check that no input can reveal. Each patch changes one module, which is
# proved equal to the released one at its own ports (mutant-equiv-<name> in tools/flow.mk).
EQUIVALENT_MUTANTS := dsl_master-105 dsl_partition-33 dsl_partition-108

# every module of the RTL has these
UNIT_CLOCK := clk
UNIT_RESET := rst_n
UNIT_SDC := constraints/unit.func.sdc

# the patch of mutant $(1), and the module that it changes, one module a file
mutant_patch = $(or $(MUTANT_PATCH),tests/mutants/$(1).patch)
mutant_unit = $(shell sed -n 's|^+++ b/rtl/\(.*\)\.sv.*|\1|p' $(call mutant_patch,$(1)))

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

.PHONY: mutant-proofs
