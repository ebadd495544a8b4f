# Implementation flow, synthesis to GDS

FLOW_DIR := $(patsubst %/,%,$(dir $(lastword $(MAKEFILE_LIST))))
include $(FLOW_DIR)/../tools/tools.mk
include $(FLOW_DIR)/../tools/equiv.mk

SHELL := /bin/bash
.SHELLFLAGS := -o pipefail -c
.DELETE_ON_ERROR:

BUILD ?= build
FLOW_HOME ?= /opt/orfs/flow
PDK_ROOT ?= /opt/pdk
PLATFORM_DIR ?= $(FLOW_HOME)/platforms/ihp-sg13g2
SRAM_DIR ?= $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
SRAM := RM_IHPSG13_2P_256x32_c2_bm_bist
FLOW_STRICT ?= 0

# Sources, packages first
RTL_DIR ?= rtl
RTL_FILES ?= $(sort $(filter %_pkg.sv,$(wildcard $(RTL_DIR)/*.sv))) \
    $(sort $(filter-out %_pkg.sv,$(wildcard $(RTL_DIR)/*.sv)))

# Libraries for synthesis, slow corner and cells first
SYNTH_LIBS := $(PLATFORM_DIR)/lib/sg13g2_stdcell_slow_1p08V_125C.lib $(SRAM_DIR)/lib/$(SRAM)_slow_1p08V_125C.lib
SYNTH_LEFS := $(PLATFORM_DIR)/lef/sg13g2_tech.lef $(PLATFORM_DIR)/lef/sg13g2_stdcell.lef $(SRAM_DIR)/lef/$(SRAM).lef

export PLATFORM_DIR SRAM_DIR FLOW_STRICT

# Record the content of a stage's inputs; the file changes only when they do
# hash_inputs: files, settings text
define hash_inputs
	@mkdir -p $(@D)
	@{ sha256sum $(1) | sed 's/  .*\//  /'; echo '$(2)'; } > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "flow: inputs of $(@D) changed"; fi
endef

# Each stage hashes the shared library and its own script, so an edit restarts the flow at that stage
FLOW_LIBRARY := $(FLOW_DIR)/lib/common.tcl $(FLOW_DIR)/lib/checks.tcl $(FLOW_DIR)/../tools/tools.mk \
    $(wildcard $(FLOW_DIR)/../tools/hooks/*.tcl)
FLOW_FORCE:
.PHONY: FLOW_FORCE

# Draw a stage's layout
# draw_stage: block, stage
define draw_stage
	@mkdir -p $(@D)
	FLOW_BLOCK=$(1) FLOW_BUILD=$($(1)_B) FLOW_STAGE=$(2) FLOW_IMAGE=$@ \
	$(call run_viewer,$(FLOW_DIR)/lib/image.tcl,$(@D)/$(2).log)
endef

# Registers that synthesis may retime, none at present
# Retiming the multiplier pipelines renamed 509 registers, and rebuilt the local reset's select so that rst_n
# reached every asynchronous reset in functional mode (a 0.94 ns miss after layout). Timing repair closes the
# products without it.
beam_port_RETIME :=
channelizer_RETIME :=

# Stage rules of one block
# block_stages: block, sources, constraints, black boxes, views of hardened blocks, their GDS, their LEF
define block_stages
$(1)_B := $(BUILD)/$(1)
$(1)_SETTINGS := $(FLOW_DIR)/$(1)/setup.tcl

$$($(1)_B)/synth/inputs.sha: $(2) $(3) $(FLOW_DIR)/../tools/synth.tcl $(FLOW_DIR)/../tools/tools.mk FLOW_FORCE
	$$(call hash_inputs,$(2) $(3) $(FLOW_DIR)/../tools/synth.tcl $(FLOW_DIR)/../tools/tools.mk,$(1) $(4) $$(SYNTH_DONT_USE) $$($(1)_RETIME))

$$($(1)_B)/synth/synth.v: $$($(1)_B)/synth/inputs.sha
	@echo "flow: $(1) synthesis"
	$$(call run_synth,$(1),$$@,$(2),$(3),$(4),$$(SYNTH_LIBS),$$(SYNTH_LEFS),$$(or $$($(1)_RETIME),none))

$$($(1)_B)/floorplan/inputs.sha: $$($(1)_B)/synth/synth.v $$($(1)_SETTINGS) $(FLOW_DIR)/$(1)/floorplan.tcl $(3) $(FLOW_LIBRARY) $(FLOW_DIR)/lib/run_floorplan.tcl $(5) FLOW_FORCE
	$$(call hash_inputs,$$(filter-out FLOW_FORCE,$$^),$(FLOW_STRICT))

$$($(1)_B)/floorplan/floorplan.odb: $$($(1)_B)/floorplan/inputs.sha
	FLOW_BLOCK=$(1) FLOW_BUILD=$$($(1)_B) FLOW_NETLIST=$$($(1)_B)/synth/synth.v \
	$$(call run_pnr,$(FLOW_DIR)/lib/run_floorplan.tcl,$$(@D)/floorplan.log)

$$($(1)_B)/scan/inputs.sha: $$($(1)_B)/floorplan/floorplan.odb $$($(1)_SETTINGS) $(FLOW_LIBRARY) $(FLOW_DIR)/lib/run_scan.tcl $(FLOW_DIR)/lib/scan.tcl FLOW_FORCE
	$$(call hash_inputs,$$(filter-out FLOW_FORCE,$$^),$(FLOW_STRICT))

$$($(1)_B)/scan/scan.odb: $$($(1)_B)/scan/inputs.sha
	FLOW_BLOCK=$(1) FLOW_BUILD=$$($(1)_B) $$(call run_pnr,$(FLOW_DIR)/lib/run_scan.tcl,$$(@D)/scan.log)

$$($(1)_B)/power/inputs.sha: $$($(1)_B)/scan/scan.odb $$($(1)_SETTINGS) $(FLOW_DIR)/$(1)/power.tcl $(FLOW_LIBRARY) $(FLOW_DIR)/lib/run_power.tcl FLOW_FORCE
	$$(call hash_inputs,$$(filter-out FLOW_FORCE,$$^),$(FLOW_STRICT))

$$($(1)_B)/power/power.odb: $$($(1)_B)/power/inputs.sha
	FLOW_BLOCK=$(1) FLOW_BUILD=$$($(1)_B) $$(call run_pnr,$(FLOW_DIR)/lib/run_power.tcl,$$(@D)/power.log)

$$($(1)_B)/place/inputs.sha: $$($(1)_B)/power/power.odb $$($(1)_SETTINGS) $(FLOW_LIBRARY) $(FLOW_DIR)/lib/run_place.tcl $(FLOW_DIR)/lib/scan.tcl \
    $(FLOW_DIR)/lib/spares.tcl $(5) FLOW_FORCE
	$$(call hash_inputs,$$(filter-out FLOW_FORCE,$$^),$(FLOW_STRICT))

$$($(1)_B)/place/place.odb: $$($(1)_B)/place/inputs.sha
	FLOW_BLOCK=$(1) FLOW_BUILD=$$($(1)_B) $$(call run_pnr,$(FLOW_DIR)/lib/run_place.tcl,$$(@D)/place.log)

$$($(1)_B)/cts/inputs.sha: $$($(1)_B)/place/place.odb $$($(1)_SETTINGS) $(FLOW_DIR)/$(1)/clock.tcl $(FLOW_LIBRARY) \
    $(FLOW_DIR)/lib/run_cts.tcl $(FLOW_DIR)/lib/clock.tcl FLOW_FORCE
	$$(call hash_inputs,$$(filter-out FLOW_FORCE,$$^),$(FLOW_STRICT))

$$($(1)_B)/cts/cts.odb: $$($(1)_B)/cts/inputs.sha
	FLOW_BLOCK=$(1) FLOW_BUILD=$$($(1)_B) $$(call run_pnr,$(FLOW_DIR)/lib/run_cts.tcl,$$(@D)/cts.log)

$$($(1)_B)/route/inputs.sha: $$($(1)_B)/cts/cts.odb $$($(1)_SETTINGS) $(FLOW_LIBRARY) $(FLOW_DIR)/lib/run_route.tcl $(FLOW_DIR)/lib/diodes.tcl FLOW_FORCE
	$$(call hash_inputs,$$(filter-out FLOW_FORCE,$$^),$(FLOW_STRICT))

$$($(1)_B)/route/route.odb: $$($(1)_B)/route/inputs.sha
	FLOW_BLOCK=$(1) FLOW_BUILD=$$($(1)_B) $$(call run_pnr,$(FLOW_DIR)/lib/run_route.tcl,$$(@D)/route.log)

$$($(1)_B)/final/inputs.sha: $$($(1)_B)/route/route.odb $$($(1)_SETTINGS) $(FLOW_DIR)/$(1)/eco.tcl $(FLOW_LIBRARY) \
    $(FLOW_DIR)/lib/run_final.tcl $(FLOW_DIR)/lib/eco.tcl FLOW_FORCE
	$$(call hash_inputs,$$(filter-out FLOW_FORCE,$$^),$(FLOW_STRICT))

$$($(1)_B)/final/final.odb: $$($(1)_B)/final/inputs.sha
	FLOW_BLOCK=$(1) FLOW_BUILD=$$($(1)_B) $$(call run_pnr,$(FLOW_DIR)/lib/run_final.tcl,$$(@D)/final.log)

$$($(1)_B)/final/final.gds: $$($(1)_B)/final/final.odb $(FLOW_DIR)/lib/gds.py $(6)
	FLOW_DESIGN=$(1) FLOW_DEF=$$($(1)_B)/final/final.def FLOW_GDS=$$@ \
	FLOW_LEFS='$$(GDS_LEFS) $(7)' FLOW_CELL_GDS='$$(GDS_CELLS) $(6)' \
	$$(call run_gds,$(FLOW_DIR)/lib/gds.py,$$(@D)/gds.log)

$$($(1)_B)/images/floorplan.png: $$($(1)_B)/floorplan/floorplan.odb $(FLOW_DIR)/lib/image.tcl
	$$(call draw_stage,$(1),floorplan)

$$($(1)_B)/images/power.png: $$($(1)_B)/power/power.odb $(FLOW_DIR)/lib/image.tcl
	$$(call draw_stage,$(1),power)

$$($(1)_B)/images/place.png: $$($(1)_B)/place/place.odb $(FLOW_DIR)/lib/image.tcl
	$$(call draw_stage,$(1),place)

$$($(1)_B)/images/cts.png: $$($(1)_B)/cts/cts.odb $(FLOW_DIR)/lib/image.tcl
	$$(call draw_stage,$(1),cts)

$$($(1)_B)/images/final.png: $$($(1)_B)/final/final.odb $(FLOW_DIR)/lib/image.tcl
	$$(call draw_stage,$(1),final)

$$($(1)_B)/place/check_floorplan.rpt: $$($(1)_B)/place/place.odb scripts/check_floorplan.tcl $$($(1)_SETTINGS) \
    $(FLOW_DIR)/lib/common.tcl
	FLOW_BLOCK=$(1) FLOW_BUILD=$$($(1)_B) FLOW_REPORT=$$@.new \
	$$(call run_viewer,scripts/check_floorplan.tcl,$$($(1)_B)/place/check_floorplan.log)
	mv $$@.new $$@

# Figures of every stage, the overflow and router violations left, the routed repair and each corner's slack
$$($(1)_B)/report.txt: $$($(1)_B)/final/final.odb
	{ for file in place/summary cts/summary_tree cts/summary route/summary_global route/summary_repaired \
	    final/summary; do tr '\n' ' ' < $$($(1)_B)/$$$$file.txt; echo; done; \
	  echo "global route overflow: $$$$(grep GRT-9038 $$($(1)_B)/route/route.log | tail -1 | sed 's/.*Overflow: //')"; \
	  echo "router violations: $$$$(grep DRT-0199 $$($(1)_B)/route/route.log | tail -1 | sed 's/.*= //')"; \
	  echo "final check markers: $$$$(grep -c . $$($(1)_B)/final/drc.rpt || true)"; \
	  grep 'flow: \(eco\|slow\|typ\|fast\|kit_slow\|kit_fast\):' $$($(1)_B)/final/final.log; } > $$@
	cat $$@

$(1)-synth: $$($(1)_B)/synth/synth.v
$(1)-floorplan: $$($(1)_B)/floorplan/floorplan.odb
$(1)-scan: $$($(1)_B)/scan/scan.odb
$(1)-power: $$($(1)_B)/power/power.odb
$(1)-place: $$($(1)_B)/place/place.odb
$(1)-cts: $$($(1)_B)/cts/cts.odb
$(1)-route: $$($(1)_B)/route/route.odb
$(1)-final: $$($(1)_B)/final/final.odb $$($(1)_B)/final/final.gds $$($(1)_B)/report.txt
$(1)-images: $$(foreach stage,floorplan power place cts final,$$($(1)_B)/images/$$(stage).png)
$(1)-check: $$($(1)_B)/place/check_floorplan.rpt
$(1)-early: $$($(1)_B)/place/place.odb
	signoff run signoff/$(1).toml --early $$($(1)_B)/place/place.def
$(1)-clean:
	rm -rf $$($(1)_B)/synth $$($(1)_B)/floorplan $$($(1)_B)/scan $$($(1)_B)/power $$($(1)_B)/place \
	    $$($(1)_B)/cts $$($(1)_B)/route $$($(1)_B)/final $$($(1)_B)/images $$($(1)_B)/views
.PHONY: $(1)-synth $(1)-floorplan $(1)-scan $(1)-power $(1)-place $(1)-cts $(1)-route $(1)-final $(1)-images \
    $(1)-check $(1)-early $(1)-clean
endef

# Partition views for the top: LEF and one timing view a corner, each corner in a session of its own
BEAM_PORT_VIEWS := $(BUILD)/beam_port/views/beam_port.lef $(BUILD)/beam_port/views/beam_port_slow.lib \
    $(BUILD)/beam_port/views/beam_port_typ.lib $(BUILD)/beam_port/views/beam_port_fast.lib

$(BUILD)/beam_port/views/beam_port.lef: $(BUILD)/beam_port/final/final.odb $(FLOW_DIR)/lib/run_views.tcl
	@mkdir -p $(@D)
	FLOW_BLOCK=beam_port FLOW_BUILD=$(BUILD)/beam_port FLOW_VIEW=lef \
	$(call run_pnr,$(FLOW_DIR)/lib/run_views.tcl,$(@D)/lef.log)

$(BUILD)/beam_port/views/beam_port_%.lib: $(BUILD)/beam_port/final/final.odb $(FLOW_DIR)/lib/run_views.tcl \
    constraints/beam_port.sdc
	@mkdir -p $(@D)
	FLOW_BLOCK=beam_port FLOW_BUILD=$(BUILD)/beam_port FLOW_VIEW=$* \
	$(call run_pnr,$(FLOW_DIR)/lib/run_views.tcl,$(@D)/$*.log)

# Routed netlist and constraints as written by the final stage
$(BUILD)/beam_port/views/beam_port.v: $(BUILD)/beam_port/final/final.odb
	@mkdir -p $(@D)
	cp $(BUILD)/beam_port/final/final.v $@

$(BUILD)/beam_port/views/beam_port.sdc: $(BUILD)/beam_port/final/final.odb
	@mkdir -p $(@D)
	cp $(BUILD)/beam_port/final/final.sdc $@

# Hand-off of the partition: views, GDS, netlist and constraints
beam_port-abstract beam_port-views: $(BEAM_PORT_VIEWS) $(BUILD)/beam_port/final/final.gds \
    $(BUILD)/beam_port/views/beam_port.v $(BUILD)/beam_port/views/beam_port.sdc
.PHONY: beam_port-abstract beam_port-views

# Layouts merged into the GDS
GDS_LEFS := $(PLATFORM_DIR)/lef/sg13g2_tech.lef $(PLATFORM_DIR)/lef/sg13g2_stdcell.lef $(SRAM_DIR)/lef/$(SRAM).lef
GDS_CELLS := $(PLATFORM_DIR)/gds/sg13g2_stdcell.gds $(SRAM_DIR)/gds/$(SRAM).gds

$(eval $(call block_stages,beam_port,$(RTL_FILES),constraints/beam_port.sdc,none,))
$(eval $(call block_stages,channelizer,$(RTL_FILES),constraints/channelizer.sdc,beam_port,$(BEAM_PORT_VIEWS),$(BUILD)/beam_port/final/final.gds,$(BUILD)/beam_port/views/beam_port.lef))

# Both levels, and the checks that CI runs on the partition
flow-place: beam_port-place channelizer-place
flow-final: beam_port-final beam_port-views channelizer-final
flow-check: beam_port-check channelizer-check
flow-images: beam_port-images channelizer-images
flow-ci:
	$(MAKE) -f $(firstword $(MAKEFILE_LIST)) FLOW_STRICT=1 beam_port-place beam_port-check beam_port-early
.PHONY: flow-place flow-final flow-check flow-images flow-ci

# Equivalence of the placed partition with its source, scan held off
# The layout is not rebuilt here, so CI proves the netlist that flow-ci placed. Synthesis must have read the
# current sources, from which the reference is written.
EQUIV_PLACE_NETLIST ?= $(BUILD)/beam_port/place/place.v
EQUIV_PLACE_DIR ?= $(BUILD)/equiv/place
EQUIV_PLACE_SYNTH := $(BUILD)/beam_port/synth

equiv-place:
	@test -f $(EQUIV_PLACE_SYNTH)/inputs.sha || { echo "equiv: beam_port is not synthesized"; exit 1; }
	@changed=$$(sha256sum $(RTL_FILES) | sed 's/  .*\//  /' | grep -vxFf $(EQUIV_PLACE_SYNTH)/inputs.sha); \
	if [ -n "$$changed" ]; then echo "equiv: sources changed since synthesis:"; echo "$$changed"; exit 1; fi
	$(call run_equiv,beam_port,$(RTL_FILES),$(EQUIV_PLACE_NETLIST),$(EQUIV_PLACE_SYNTH)/stages,$(EQUIV_PLACE_DIR),clk,scan_en=0,scan_out,$(SYNTH_LIBS))
.PHONY: equiv-place

include $(FLOW_DIR)/views.mk
