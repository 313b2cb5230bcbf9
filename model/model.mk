MODEL_BUILD := build/model
MODEL_THREADS := 2
MODEL_CC := gcc -O2 -mcx16
MODEL_NAMES := frame_messages xbar_pipeline sync_polarity

# every variant takes one fix out of a model and must fail with its message
MODEL_VARIANTS := held_fields_reset result_reset short_core_reset \
                  short_fabric_reset no_bypass registered_ready no_slot \
                  stored_polarity written_polarity

held_fields_reset.model := frame_messages
held_fields_reset.constant := HELD_FIELDS_KEEP
held_fields_reset.value := false
held_fields_reset.message := core performed an access with fields of no transfer

result_reset.model := frame_messages
result_reset.constant := RESULT_KEEP
result_reset.value := false
result_reset.message := transfer completed with another transfer's result

short_core_reset.model := frame_messages
short_core_reset.constant := CORE_RESET_EDGES
short_core_reset.value := 2
short_core_reset.message := answered with error

short_fabric_reset.model := frame_messages
short_fabric_reset.constant := FABRIC_RESET_EDGES
short_fabric_reset.value := 2
short_fabric_reset.message := acknowledge with no transfer in flight

no_bypass.model := xbar_pipeline
no_bypass.constant := SAME_EDGE_BYPASS
no_bypass.value := false
no_bypass.message := read returned another record than its lookup

registered_ready.model := xbar_pipeline
registered_ready.constant := READY_FROM_PIN
registered_ready.value := false
registered_ready.message := write landed in a full buffer

no_slot.model := xbar_pipeline
no_slot.constant := BOUNDED_WAIT
no_slot.value := false
no_slot.message := waited past its bound

stored_polarity.model := sync_polarity
stored_polarity.constant := BOTH_UNDER_PRESENT
stored_polarity.value := false
stored_polarity.message := write of bit 1 made a sync with the strobe steady

written_polarity.model := sync_polarity
written_polarity.constant := CONTROL_BEFORE_EDGE
written_polarity.value := false
written_polarity.message := no sync at an edge that CONTROL selected

model_previous_goal := $(.DEFAULT_GOAL)

.PHONY: model model-check $(MODEL_NAMES:%=model-%) $(MODEL_VARIANTS:%=model-%)

model: $(MODEL_NAMES:%=model-%) $(MODEL_VARIANTS:%=model-%)

.NOTPARALLEL: model

model-check:
	@command -v rumur > /dev/null || { echo "model: rumur is missing (Debian package rumur)"; exit 1; }
	@mkdir -p $(MODEL_BUILD)

$(MODEL_NAMES:%=model-%): model-%: model-check
	rumur --quiet --threads $(MODEL_THREADS) --output $(MODEL_BUILD)/$*.c model/$*.m
	$(MODEL_CC) -o $(MODEL_BUILD)/$* $(MODEL_BUILD)/$*.c -lpthread
	@$(MODEL_BUILD)/$* > $(MODEL_BUILD)/$*.log 2>&1 || \
	  { sed -n '/error trace/,/End of the error trace/p' $(MODEL_BUILD)/$*.log | head -60; echo "model $*: FAIL"; exit 1; }
	@grep -q "No error found" $(MODEL_BUILD)/$*.log || { echo "model $*: no verdict in $(MODEL_BUILD)/$*.log"; exit 1; }
	@grep "states," $(MODEL_BUILD)/$*.log | sed "s/^[[:space:]]*/model $*: /"

# one thread, so that the trace is the shortest one
$(MODEL_VARIANTS:%=model-%): model-%: model-check
	sed 's/^  $($*.constant): .*;$$/  $($*.constant): $($*.value);/' model/$($*.model).m > $(MODEL_BUILD)/$*.m
	@! cmp -s model/$($*.model).m $(MODEL_BUILD)/$*.m || { echo "model $*: $($*.constant) not found"; exit 1; }
	rumur --quiet --threads 1 --output $(MODEL_BUILD)/$*.c $(MODEL_BUILD)/$*.m
	$(MODEL_CC) -o $(MODEL_BUILD)/$* $(MODEL_BUILD)/$*.c -lpthread
	@! $(MODEL_BUILD)/$* > $(MODEL_BUILD)/$*.log 2>&1 || { echo "model $*: passed without its fix"; exit 1; }
	@grep -qF "$($*.message)" $(MODEL_BUILD)/$*.log || { echo "model $*: failed for another reason, see $(MODEL_BUILD)/$*.log"; exit 1; }
	@echo "model $*: counterexample of $$(grep -c '^Rule' $(MODEL_BUILD)/$*.log) steps, $(MODEL_BUILD)/$*.log"

.DEFAULT_GOAL := $(model_previous_goal)
