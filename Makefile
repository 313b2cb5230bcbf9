THREADS ?= 4
BUILD ?= build

include flow/settings.mk
include tools/flow.mk
include eco.mk
include tools/eco.mk
include ci.mk
include checks.mk
include signoff.mk
include tests/mutants/mutants.mk
-include tools/sim.mk model/model.mk tb/bench.mk

.DEFAULT_GOAL := help

help: flow-help
.PHONY: help
