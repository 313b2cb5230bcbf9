THREADS ?= 4

include tools/flow.mk
-include tools/sim.mk model/model.mk tb/bench.mk
