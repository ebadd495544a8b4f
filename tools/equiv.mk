# Equivalence checking

EQUIV_EXE ?= eqcheck
EQUIV_SCRIPT := $(TOOLS_DIR)/equiv_run.py
EQUIV_BUDGET ?= 300

# run_equiv: top, sources, netlist, synthesis stages, run folder, clocks, held inputs, outputs left out, libraries
define run_equiv
	@mkdir -p $(5)
	python3 $(EQUIV_SCRIPT) --top $(1) --netlist $(3) --stages $(4) --work $(5) \
	    $(addprefix --clock ,$(6)) $(addprefix --hold ,$(7)) $(addprefix --drop-output ,$(8)) \
	    $(addprefix --lib ,$(9)) --threads $(THREADS) --budget $(EQUIV_BUDGET) \
	    --reference-exe $(SYNTH_EXE) --equiv-exe $(EQUIV_EXE) $(2) 2>&1 | tee $(5)/equiv.log
endef

# Version for the records
tool-versions: equiv-version
equiv-version:
	@$(EQUIV_EXE) --version | tail -1

.PHONY: equiv-version
