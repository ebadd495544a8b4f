# Metal-only trial of the spare cells

SPARES_DIR := $(patsubst %/,%,$(dir $(lastword $(MAKEFILE_LIST))))/spares
METAL_ONLY_DIR := $(patsubst %/,%,$(dir $(lastword $(MAKEFILE_LIST))))/metal_only
SPARES_BUILD ?= $(BUILD)/trial
SPARES_RELEASED := $(SPARES_BUILD)/released
PYTHON ?= python3

# Changes
# Partition: a spare flip-flop cloned from a register, a spare inverter as a new load on a net with Metal5
# wires, and a spare flip-flop added to a clock-gated group through a hold multiplexer of spare gates.
# Top: two spare inverters on a config parser's register output, and a new load as in the partition.
SPARES_CHANGE_beam_port := clone load gated
SPARES_CHANGE_channelizer := pair load
SPARES_LEVELS := beam_port channelizer

# Layers that a metal-only change must leave alone, at both levels
# The route stops at Metal4 and holds the wires above it, and a released net that gains a load keeps its wire.
# Metal1 carries no signal wire here, but a rerouted pin may take its Via1, and with it the via's Metal1
# enclosure, at a new place on the pin, so Metal1 is not held.
SPARES_TOP_LAYER := Metal4
SPARES_HELD_LAYERS := Via4 Metal5 TopVia1 TopMetal1 TopVia2 TopMetal2

# Copy the routed levels before the trial reads them
# The copy is remade whenever a released file's size or time changes, as when a new release replaces the
# build, so the trial and its comparisons always read one consistent set. The flow's own targets are not
# prerequisites, to keep make from rebuilding a release here.
SPARES_RELEASED_FILES := final/final.odb final/final.def final/final.spef final/final.gds synth/synth.v

$(foreach level,$(SPARES_LEVELS),$(SPARES_RELEASED)/$(level)/files.txt): \
    $(SPARES_RELEASED)/%/files.txt: FLOW_FORCE
	@mkdir -p $(@D)
	@cd $(BUILD)/$* && ls -l --time-style=full-iso $(SPARES_RELEASED_FILES) $(if $(filter beam_port,$*),views) > $(abspath $@).new \
	    || { echo "spare-trial: FAIL no routed $* in $(BUILD)/$*"; rm -f $(abspath $@).new; exit 1; }
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "spare-trial: $* copied anew from $(BUILD)/$*"; fi

$(foreach level,$(SPARES_LEVELS),$(SPARES_RELEASED)/$(level)/final/final.odb): \
    $(SPARES_RELEASED)/%/final/final.odb: $(SPARES_RELEASED)/%/files.txt
	rm -rf $(SPARES_RELEASED)/$*/final $(SPARES_RELEASED)/$*/synth $(SPARES_RELEASED)/$*/views
	mkdir -p $(SPARES_RELEASED)/$*/final $(SPARES_RELEASED)/$*/synth
	cp -p $(addprefix $(BUILD)/$*/,$(filter final/%,$(SPARES_RELEASED_FILES))) $(SPARES_RELEASED)/$*/final/
	cp -p $(BUILD)/$*/synth/synth.v $(SPARES_RELEASED)/$*/synth/
	$(if $(filter beam_port,$*),cp -rp $(BUILD)/beam_port/views $(SPARES_RELEASED)/beam_port/views)
	cd $(BUILD)/$* && ls -l --time-style=full-iso $(SPARES_RELEASED_FILES) $(if $(filter beam_port,$*),views) \
	    | cmp -s - $(abspath $<) || { echo "spare-trial: FAIL $(BUILD)/$* changed while it was copied"; exit 1; }
	touch $@

# Each level starts from its copy and writes into a folder of its own
# The top's settings find the partition's views beside its own folder, so they are the copied partition's.
$(SPARES_BUILD)/channelizer/final.odb: $(SPARES_RELEASED)/beam_port/final/final.odb

$(foreach level,$(SPARES_LEVELS),$(SPARES_BUILD)/$(level)/final.odb): \
    $(SPARES_BUILD)/%/final.odb: $(SPARES_RELEASED)/%/final/final.odb $(SPARES_DIR)/trial.tcl $(METAL_ONLY_DIR)/branch.tcl \
    $(FLOW_LIBRARY) $(FLOW_DIR)/lib/eco.tcl $(FLOW_DIR)/%/setup.tcl
	@mkdir -p $(@D)
	FLOW_BLOCK=$* FLOW_BUILD=$(SPARES_RELEASED)/$* TRIAL_BUILD=$(@D) TRIAL_CHANGE='$(SPARES_CHANGE_$*)' \
	TRIAL_TOP_LAYER=$(SPARES_TOP_LAYER) $(call run_pnr,$(SPARES_DIR)/trial.tcl,$(@D)/trial.log)

# Stream each level as the flow does, the top with the released partition
$(SPARES_BUILD)/beam_port/final.gds: $(SPARES_BUILD)/beam_port/final.odb $(FLOW_DIR)/lib/gds.py
	FLOW_DESIGN=beam_port FLOW_DEF=$(@D)/final.def FLOW_GDS=$@ FLOW_LEFS='$(GDS_LEFS)' FLOW_CELL_GDS='$(GDS_CELLS)' \
	$(call run_gds,$(FLOW_DIR)/lib/gds.py,$(@D)/gds.log)

$(SPARES_BUILD)/channelizer/final.gds: $(SPARES_BUILD)/channelizer/final.odb $(FLOW_DIR)/lib/gds.py
	FLOW_DESIGN=channelizer FLOW_DEF=$(@D)/final.def FLOW_GDS=$@ \
	FLOW_LEFS='$(GDS_LEFS) $(SPARES_RELEASED)/beam_port/views/beam_port.lef' \
	FLOW_CELL_GDS='$(GDS_CELLS) $(SPARES_RELEASED)/beam_port/final/final.gds' \
	$(call run_gds,$(FLOW_DIR)/lib/gds.py,$(@D)/gds.log)

# Cells, nets and layers that differ from the release, with the nets that changed on each layer above Metal3
$(SPARES_BUILD)/%/routes.txt: $(SPARES_BUILD)/%/final.odb $(METAL_ONLY_DIR)/routes.py
	$(PYTHON) $(METAL_ONLY_DIR)/routes.py --released $(SPARES_RELEASED)/$*/final/final.def --changed $(SPARES_BUILD)/$*/final.def \
	    --lef $(PLATFORM_DIR)/lef/sg13g2_tech.lef --held $(SPARES_HELD_LAYERS) --above Metal3 --out $@.new
	mv $@.new $@

# Masks that differ: the XOR of each layer of the released and the changed stream, the top without the
# partition
SPARES_LYP := $(PDK_ROOT)/ihp-sg13g2/libs.tech/klayout/tech/sg13g2.lyp
SPARES_KLAYOUT_PYTHON ?= $(or $(PYTHON_EXE),python3)
SPARES_MASKS_SKIP_channelizer := --skip beam_port

$(SPARES_BUILD)/%/masks.txt: $(SPARES_BUILD)/%/final.gds $(METAL_ONLY_DIR)/masks.py
	$(SPARES_KLAYOUT_PYTHON) $(METAL_ONLY_DIR)/masks.py --released $(SPARES_RELEASED)/$*/final/final.gds --changed $< \
	    --top $* $(SPARES_MASKS_SKIP_$*) --lyp $(SPARES_LYP) --held $(SPARES_HELD_LAYERS) --out $@.new \
	    > $(@D)/masks.log 2>&1; code=$$?; grep -v ' same ' $(@D)/masks.log; test $$code -eq 0
	mv $@.new $@

SPARES_FILES := $(foreach level,$(SPARES_LEVELS),$(addprefix $(SPARES_BUILD)/$(level)/,final.odb final.gds routes.txt masks.txt))

spare-trial: $(SPARES_FILES)
	@for level in $(SPARES_LEVELS); do echo "spare-trial: $$level"; cat $(SPARES_BUILD)/$$level/summary.txt; \
	    grep '^changed on ' $(SPARES_BUILD)/$$level/routes.txt; grep '^masks changed' $(SPARES_BUILD)/$$level/masks.txt; done

# Sign-off of both changed levels in the checks that a metal-only change must pass, a run for each group
# The goals are left out: the locked ones need the bench and size checks, which a layout change does not rerun.
# The top's lvs also needs a signed-off run of the released partition.
SPARES_GROUPS := frozen,routing,antenna drc lvs parasitics,slack,electrical,clocks equiv,rtl,structure
SPARES_SIGNOFF := $(BUILD)/signoff

define spare_signoff
spare-trial-signoff-$(1)-$(firstword $(subst $(comma), ,$(2))): $(SPARES_BUILD)/$(1)/final.odb $(SPARES_BUILD)/$(1)/final.gds
	@mkdir -p $(SPARES_SIGNOFF)
	$$(SIGNOFF) run signoff/$(1)_trial.toml -D trial=$(SPARES_BUILD) -j 4 --only $(2) \
	    --out $(SPARES_SIGNOFF)/$(1)_trial.$(firstword $(subst $(comma), ,$(2))) \
	    | tee $(SPARES_SIGNOFF)/$(1)_trial.$(firstword $(subst $(comma), ,$(2))).verdict.log
	tail -1 $(SPARES_SIGNOFF)/$(1)_trial.$(firstword $(subst $(comma), ,$(2))).verdict.log | grep -q '^SIGNOFF PARTIAL '

spare-trial-signoff-$(1): spare-trial-signoff-$(1)-$(firstword $(subst $(comma), ,$(2)))
.PHONY: spare-trial-signoff-$(1)-$(firstword $(subst $(comma), ,$(2)))
endef
comma := ,
$(foreach level,$(SPARES_LEVELS),$(foreach group,$(SPARES_GROUPS),$(eval $(call spare_signoff,$(level),$(group)))))

spare-trial-signoff: $(foreach level,$(SPARES_LEVELS),spare-trial-signoff-$(level))

spare-trial-clean:
	rm -rf $(SPARES_BUILD)

.PHONY: spare-trial spare-trial-signoff spare-trial-clean \
    $(foreach level,$(SPARES_LEVELS),spare-trial-signoff-$(level))
