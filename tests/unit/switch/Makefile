# Switch unit tests

SEED ?= 1

.PHONY: all sim mutants lint verilator elaborate

all sim mutants lint verilator elaborate:
	SEED=$(SEED) ./run_tests.sh $@
