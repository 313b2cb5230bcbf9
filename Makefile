THREADS ?= 4

include tools/flow.mk
include ci.mk
include checks.mk
-include tools/sim.mk model/model.mk tb/bench.mk
