# Tool commands for the flow

THREADS ?= 8
TOOLS_DIR := $(patsubst %/,%,$(dir $(lastword $(MAKEFILE_LIST))))

# Synthesis
SYNTH_EXE ?= gatesyn
SYNTH_SCRIPT := $(TOOLS_DIR)/synth.tcl
SYNTH_DONT_USE ?= sg13g2_sdf* sg13g2_dfrbp_2 sg13g2_dfrbpq_2 sg13g2_sighold sg13g2_lgcp_1 \
    sg13g2_antennanp sg13g2_ebufn* sg13g2_einvn* sg13g2_dl* sg13g2_fill* sg13g2_decap*

# run_synth: top, netlist, sources, constraints, black boxes, libraries, LEFs, retimed registers
define run_synth
	SYNTH_TOP='$(1)' SYNTH_NETLIST='$(abspath $(2))' SYNTH_FILES='$(abspath $(3))' \
	SYNTH_SDC='$(abspath $(4))' SYNTH_SDC_DIR=/opt/signoff SYNTH_BLACKBOXES='$(5)' \
	SYNTH_LIBS='$(6)' SYNTH_LEFS='$(7)' SYNTH_DONT_USE='$(SYNTH_DONT_USE)' SYNTH_THREADS=$(THREADS) \
	SYNTH_RETIME='$(8)' \
	$(SYNTH_EXE) $(SYNTH_SCRIPT) 2>&1 | tee $(dir $(2))synth.log
endef

# Place and route: the flow's stage scripts read their settings from the environment
PNR_EXE ?= laypnr
PNR_OPTIONS ?=
FLOW_HOOKS := $(abspath $(TOOLS_DIR)/hooks)

# run_pnr: stage script, log
define run_pnr
	FLOW_HOOKS=$(FLOW_HOOKS) $(PNR_EXE) -threads $(THREADS) -no_splash -exit $(PNR_OPTIONS) $(1) 2>&1 | tee $(2)
endef

# Pictures and the floorplan check run in OpenROAD on the DEF
VIEWER_EXE ?= openroad

# run_viewer: script, log
define run_viewer
	QT_QPA_PLATFORM=offscreen $(VIEWER_EXE) -threads $(THREADS) -no_splash -exit $(1) 2>&1 | tee $(2)
endef

# GDS streaming and merging run in KLayout's Python
GDS_EXE ?= klayout

# run_gds: script, log
define run_gds
	PLATFORM_DIR=$(PLATFORM_DIR) $(GDS_EXE) -zz -r $(1) 2>&1 | tee $(2)
endef

# Tool versions for the records
tool-versions:
	@$(SYNTH_EXE) --version | tail -1
	@$(PNR_EXE) -version | tail -1
	@$(VIEWER_EXE) -version | tail -1

.PHONY: tool-versions
