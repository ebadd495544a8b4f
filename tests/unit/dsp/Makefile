# DSP unit tests

SEED ?= 1

.PHONY: all sim mutants lint elaborate verilator

all sim mutants lint elaborate verilator:
	SEED=$(SEED) ./run_tests.sh $@
