# Implementation flow through global placement

FLOW_DIR := $(patsubst %/,%,$(dir $(lastword $(MAKEFILE_LIST))))
include $(FLOW_DIR)/../tools/tools.mk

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

FLOW_LIBRARY := $(wildcard $(FLOW_DIR)/lib/*.tcl) $(FLOW_DIR)/../tools/tools.mk $(wildcard $(FLOW_DIR)/../tools/hooks/*.tcl)
FLOW_FORCE:
.PHONY: FLOW_FORCE

# Draw a stage's layout
# draw_stage: block, stage
define draw_stage
	@mkdir -p $(@D)
	FLOW_BLOCK=$(1) FLOW_BUILD=$($(1)_B) FLOW_STAGE=$(2) FLOW_IMAGE=$@ \
	$(call run_viewer,$(FLOW_DIR)/lib/image.tcl,$(@D)/$(2).log)
endef

# Stage rules of one block
# block_stages: block, sources, constraints, black boxes, views of hardened blocks
define block_stages
$(1)_B := $(BUILD)/$(1)
$(1)_SETTINGS := $(FLOW_DIR)/$(1)/setup.tcl

$$($(1)_B)/synth/inputs.sha: $(2) $(3) $(FLOW_DIR)/../tools/synth.tcl $(FLOW_DIR)/../tools/tools.mk FLOW_FORCE
	$$(call hash_inputs,$(2) $(3) $(FLOW_DIR)/../tools/synth.tcl $(FLOW_DIR)/../tools/tools.mk,$(1) $(4) $$(SYNTH_DONT_USE))

$$($(1)_B)/synth/synth.v: $$($(1)_B)/synth/inputs.sha
	@echo "flow: $(1) synthesis"
	$$(call run_synth,$(1),$$@,$(2),$(3),$(4),$$(SYNTH_LIBS),$$(SYNTH_LEFS))

$$($(1)_B)/floorplan/inputs.sha: $$($(1)_B)/synth/synth.v $$($(1)_SETTINGS) $(FLOW_DIR)/$(1)/floorplan.tcl $(3) $(FLOW_LIBRARY) $(5) FLOW_FORCE
	$$(call hash_inputs,$$(filter-out FLOW_FORCE,$$^),$(FLOW_STRICT))

$$($(1)_B)/floorplan/floorplan.odb: $$($(1)_B)/floorplan/inputs.sha
	FLOW_BLOCK=$(1) FLOW_BUILD=$$($(1)_B) FLOW_NETLIST=$$($(1)_B)/synth/synth.v \
	$$(call run_pnr,$(FLOW_DIR)/lib/run_floorplan.tcl,$$(@D)/floorplan.log)

$$($(1)_B)/scan/inputs.sha: $$($(1)_B)/floorplan/floorplan.odb $$($(1)_SETTINGS) $(FLOW_LIBRARY) FLOW_FORCE
	$$(call hash_inputs,$$(filter-out FLOW_FORCE,$$^),$(FLOW_STRICT))

$$($(1)_B)/scan/scan.odb: $$($(1)_B)/scan/inputs.sha
	FLOW_BLOCK=$(1) FLOW_BUILD=$$($(1)_B) $$(call run_pnr,$(FLOW_DIR)/lib/run_scan.tcl,$$(@D)/scan.log)

$$($(1)_B)/power/inputs.sha: $$($(1)_B)/scan/scan.odb $$($(1)_SETTINGS) $(FLOW_DIR)/$(1)/power.tcl $(FLOW_LIBRARY) FLOW_FORCE
	$$(call hash_inputs,$$(filter-out FLOW_FORCE,$$^),$(FLOW_STRICT))

$$($(1)_B)/power/power.odb: $$($(1)_B)/power/inputs.sha
	FLOW_BLOCK=$(1) FLOW_BUILD=$$($(1)_B) $$(call run_pnr,$(FLOW_DIR)/lib/run_power.tcl,$$(@D)/power.log)

$$($(1)_B)/place/inputs.sha: $$($(1)_B)/power/power.odb $$($(1)_SETTINGS) $(FLOW_LIBRARY) $(5) FLOW_FORCE
	$$(call hash_inputs,$$(filter-out FLOW_FORCE,$$^),$(FLOW_STRICT))

$$($(1)_B)/place/place.odb: $$($(1)_B)/place/inputs.sha
	FLOW_BLOCK=$(1) FLOW_BUILD=$$($(1)_B) $$(call run_pnr,$(FLOW_DIR)/lib/run_place.tcl,$$(@D)/place.log)

$$($(1)_B)/images/floorplan.png: $$($(1)_B)/floorplan/floorplan.odb $(FLOW_DIR)/lib/image.tcl
	$$(call draw_stage,$(1),floorplan)

$$($(1)_B)/images/power.png: $$($(1)_B)/power/power.odb $(FLOW_DIR)/lib/image.tcl
	$$(call draw_stage,$(1),power)

$$($(1)_B)/images/place.png: $$($(1)_B)/place/place.odb $(FLOW_DIR)/lib/image.tcl
	$$(call draw_stage,$(1),place)

$$($(1)_B)/place/check_floorplan.rpt: $$($(1)_B)/place/place.odb scripts/check_floorplan.tcl $$($(1)_SETTINGS) \
    $(FLOW_DIR)/lib/common.tcl
	FLOW_BLOCK=$(1) FLOW_BUILD=$$($(1)_B) FLOW_REPORT=$$@.new \
	$$(call run_viewer,scripts/check_floorplan.tcl,$$($(1)_B)/place/check_floorplan.log)
	mv $$@.new $$@

$(1)-synth: $$($(1)_B)/synth/synth.v
$(1)-floorplan: $$($(1)_B)/floorplan/floorplan.odb
$(1)-scan: $$($(1)_B)/scan/scan.odb
$(1)-power: $$($(1)_B)/power/power.odb
$(1)-place: $$($(1)_B)/place/place.odb
$(1)-images: $$(foreach stage,floorplan power place,$$($(1)_B)/images/$$(stage).png)
$(1)-check: $$($(1)_B)/place/check_floorplan.rpt
$(1)-early: $$($(1)_B)/place/place.odb
	signoff run signoff/$(1).toml --early $$($(1)_B)/place/place.def
$(1)-clean:
	rm -rf $$($(1)_B)/synth $$($(1)_B)/floorplan $$($(1)_B)/scan $$($(1)_B)/power $$($(1)_B)/place \
	    $$($(1)_B)/images $$($(1)_B)/abstract
.PHONY: $(1)-synth $(1)-floorplan $(1)-scan $(1)-power $(1)-place $(1)-images $(1)-check $(1)-early $(1)-clean
endef

# Partition abstract for the top: LEF and one timing view a corner, each corner in a session of its own
BEAM_PORT_VIEWS := $(BUILD)/beam_port/abstract/beam_port.lef $(BUILD)/beam_port/abstract/beam_port_slow.lib \
    $(BUILD)/beam_port/abstract/beam_port_typ.lib $(BUILD)/beam_port/abstract/beam_port_fast.lib

$(BUILD)/beam_port/abstract/beam_port.lef: $(BUILD)/beam_port/place/place.odb $(FLOW_DIR)/lib/run_abstract.tcl
	@mkdir -p $(@D)
	FLOW_BLOCK=beam_port FLOW_BUILD=$(BUILD)/beam_port FLOW_VIEW=lef \
	$(call run_pnr,$(FLOW_DIR)/lib/run_abstract.tcl,$(@D)/lef.log)

$(BUILD)/beam_port/abstract/beam_port_%.lib: $(BUILD)/beam_port/place/place.odb $(FLOW_DIR)/lib/run_abstract.tcl
	@mkdir -p $(@D)
	FLOW_BLOCK=beam_port FLOW_BUILD=$(BUILD)/beam_port FLOW_VIEW=$* \
	$(call run_pnr,$(FLOW_DIR)/lib/run_abstract.tcl,$(@D)/$*.log)

beam_port-abstract: $(BEAM_PORT_VIEWS)
.PHONY: beam_port-abstract

$(eval $(call block_stages,beam_port,$(RTL_FILES),constraints/beam_port.sdc,none,))
$(eval $(call block_stages,channelizer,$(RTL_FILES),constraints/channelizer.sdc,beam_port,$(BEAM_PORT_VIEWS)))

# Both levels, and the checks that CI runs on the partition
flow-place: beam_port-place channelizer-place
flow-check: beam_port-check channelizer-check
flow-images: beam_port-images channelizer-images
flow-ci:
	$(MAKE) -f $(firstword $(MAKEFILE_LIST)) FLOW_STRICT=1 beam_port-place beam_port-check beam_port-early
.PHONY: flow-place flow-check flow-images flow-ci
