# Remapping onto a list of cells, for a metal-only change with spare cells

REMAP_SCRIPT := $(patsubst %/,%,$(dir $(lastword $(MAKEFILE_LIST))))/remap.tcl

# run_remap: top, source, netlist, libraries, allowed cells
define run_remap
	REMAP_TOP='$(1)' REMAP_FILE='$(abspath $(2))' REMAP_NETLIST='$(abspath $(3))' REMAP_LIBS='$(4)' \
	REMAP_CELLS='$(5)' $(SYNTH_EXE) $(REMAP_SCRIPT) 2>&1 | tee $(basename $(3)).log
endef
