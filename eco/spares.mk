# Metal-only trial of the spare cells

SPARES_DIR := $(patsubst %/,%,$(dir $(lastword $(MAKEFILE_LIST))))/spares
SPARES_BUILD ?= $(BUILD)/trial
PYTHON ?= python3

# Changes: a spare flip-flop cloned from a register in the partition, two spare inverters on a config
# parser's register output at the top
SPARES_CHANGE_beam_port := clone
SPARES_CHANGE_channelizer := pair
SPARES_LEVELS := beam_port channelizer

# Layers that a metal-only change must leave alone
# Metal1 carries no signal wire here, but a rerouted pin may take its Via1, and with it the via's Metal1
# enclosure, at a new place on the pin, so Metal1 is not held.
SPARES_HELD_LAYERS := TopVia1 TopMetal1 TopVia2 TopMetal2

# Each level starts from a copy of its released database and writes into a folder of its own
$(SPARES_BUILD)/beam_port/final.odb: $(BUILD)/beam_port/final/final.odb
$(SPARES_BUILD)/channelizer/final.odb: $(BUILD)/channelizer/final/final.odb $(BEAM_PORT_VIEWS)

$(foreach level,$(SPARES_LEVELS),$(SPARES_BUILD)/$(level)/final.odb): \
    $(SPARES_BUILD)/%/final.odb: $(SPARES_DIR)/trial.tcl $(FLOW_LIBRARY) $(FLOW_DIR)/lib/eco.tcl $(FLOW_DIR)/%/setup.tcl
	@mkdir -p $(@D)
	FLOW_BLOCK=$* FLOW_BUILD=$(BUILD)/$* TRIAL_BUILD=$(@D) TRIAL_CHANGE=$(SPARES_CHANGE_$*) \
	$(call run_pnr,$(SPARES_DIR)/trial.tcl,$(@D)/trial.log)

# Stream each level as the flow does, the top with the released partition
$(SPARES_BUILD)/beam_port/final.gds: $(SPARES_BUILD)/beam_port/final.odb $(FLOW_DIR)/lib/gds.py
	FLOW_DESIGN=beam_port FLOW_DEF=$(@D)/final.def FLOW_GDS=$@ FLOW_LEFS='$(GDS_LEFS)' FLOW_CELL_GDS='$(GDS_CELLS)' \
	$(call run_gds,$(FLOW_DIR)/lib/gds.py,$(@D)/gds.log)

$(SPARES_BUILD)/channelizer/final.gds: $(SPARES_BUILD)/channelizer/final.odb $(FLOW_DIR)/lib/gds.py \
    $(BUILD)/beam_port/final/final.gds $(BUILD)/beam_port/views/beam_port.lef
	FLOW_DESIGN=channelizer FLOW_DEF=$(@D)/final.def FLOW_GDS=$@ \
	FLOW_LEFS='$(GDS_LEFS) $(BUILD)/beam_port/views/beam_port.lef' \
	FLOW_CELL_GDS='$(GDS_CELLS) $(BUILD)/beam_port/final/final.gds' \
	$(call run_gds,$(FLOW_DIR)/lib/gds.py,$(@D)/gds.log)

# Cells, nets and layers that differ from the release
$(SPARES_BUILD)/%/routes.txt: $(SPARES_BUILD)/%/final.odb $(SPARES_DIR)/routes.py
	$(PYTHON) $(SPARES_DIR)/routes.py --released $(BUILD)/$*/final/final.def --trial $(SPARES_BUILD)/$*/final.def \
	    --lef $(PLATFORM_DIR)/lef/sg13g2_tech.lef --held $(SPARES_HELD_LAYERS) --out $@.new
	mv $@.new $@

SPARES_FILES := $(foreach level,$(SPARES_LEVELS),$(addprefix $(SPARES_BUILD)/$(level)/,final.odb final.gds routes.txt))

spare-trial: $(SPARES_FILES)
	@for level in $(SPARES_LEVELS); do echo "spare-trial: $$level"; cat $(SPARES_BUILD)/$$level/summary.txt; done

# Sign-off of both changed levels in the checks that a metal-only change must pass
# The goals are left out: the locked ones need the bench and size checks, which a layout change does not rerun.
# The top's lvs also needs a signed-off run of the released partition under $(BUILD)/signoff/beam_port.
SPARES_CHECKS := frozen,equiv,rtl,structure,routing,antenna,drc,lvs,parasitics,slack,electrical,clocks

$(foreach level,$(SPARES_LEVELS),spare-trial-signoff-$(level)): \
    spare-trial-signoff-%: $(SPARES_BUILD)/%/final.odb $(SPARES_BUILD)/%/final.gds
	@mkdir -p $(BUILD)/signoff
	$(SIGNOFF) run signoff/$*_trial.toml -j 4 --only $(SPARES_CHECKS) --out $(BUILD)/signoff/$*_trial \
	    | tee $(BUILD)/signoff/$*_trial.verdict.log
	tail -1 $(BUILD)/signoff/$*_trial.verdict.log | grep -q '^SIGNOFF PARTIAL '

spare-trial-signoff: spare-trial-signoff-beam_port spare-trial-signoff-channelizer

spare-trial-clean:
	rm -rf $(SPARES_BUILD)

.PHONY: spare-trial spare-trial-signoff spare-trial-clean \
    $(foreach level,$(SPARES_LEVELS),spare-trial-signoff-$(level))
