# Layout of the flag-clear change, metal only, both levels

include $(CLEAR_FLAGS_DIR)/../../tools/remap.mk

# Patched sources, packages first, as the flow orders them
CLEAR_FLAGS_RTL_FILES := $(wildcard $(RTL_DIR)/*.sv)
CLEAR_FLAGS_SOURCES := $(addprefix $(CLEAR_FLAGS_RTL)/,$(notdir $(sort $(filter %_pkg.sv,$(CLEAR_FLAGS_RTL_FILES))) \
    $(sort $(filter-out %_pkg.sv,$(CLEAR_FLAGS_RTL_FILES)))))

# Registers that the change adds or whose next state it changes, by level
CLEAR_FLAGS_REGISTERS_beam_port := u_egress.status_held[[]12[]] u_ingress.underrun_flag u_ingress.overrun_flag \
    u_ingress.control_overflow_flag
CLEAR_FLAGS_REGISTERS_channelizer := u_config_tables.clear_mark u_config_tables.status_launch_word[[]12[]] \
    u_config_tables.status_word[[]12[]] u_crossbar.cross_data[[]12[]] u_crossbar.cross_data[[]28[]] \
    u_crossbar.cross_data[[]44[]] u_crossbar.cross_data[[]60[]]

# Black boxes of each level's synthesis, as the flow gives them
CLEAR_FLAGS_BLACKBOXES_beam_port := none
CLEAR_FLAGS_BLACKBOXES_channelizer := beam_port

# Synthesize each patched level exactly as the flow does
$(foreach level,$(CLEAR_FLAGS_LEVELS),$(CLEAR_FLAGS_B)/$(level)/synth/inputs.sha): \
    $(CLEAR_FLAGS_B)/%/synth/inputs.sha: $(CLEAR_FLAGS_SRC)/patched constraints/%.sdc $(FLOW_DIR)/../tools/synth.tcl \
    $(FLOW_DIR)/../tools/tools.mk FLOW_FORCE
	$(call hash_inputs,$(CLEAR_FLAGS_SOURCES) constraints/$*.sdc $(FLOW_DIR)/../tools/synth.tcl \
	    $(FLOW_DIR)/../tools/tools.mk,$* $(CLEAR_FLAGS_BLACKBOXES_$*) $(SYNTH_DONT_USE) $($*_RETIME))

$(foreach level,$(CLEAR_FLAGS_LEVELS),$(CLEAR_FLAGS_B)/$(level)/synth/synth.v): \
    $(CLEAR_FLAGS_B)/%/synth/synth.v: $(CLEAR_FLAGS_B)/%/synth/inputs.sha
	@echo "flow: $* synthesis with the clear_flags patch"
	$(call run_synth,$*,$@,$(CLEAR_FLAGS_SOURCES),constraints/$*.sdc,$(CLEAR_FLAGS_BLACKBOXES_$*),$(SYNTH_LIBS),$(SYNTH_LEFS),$(or $($*_RETIME),none))

eco-clear_flags-synth: $(foreach level,$(CLEAR_FLAGS_LEVELS),$(CLEAR_FLAGS_B)/$(level)/synth/synth.v)
.PHONY: eco-clear_flags-synth

# Spare kinds that carry logic, and the Liberty that describes each level's netlists
CLEAR_FLAGS_KINDS := sg13g2_inv_1 sg13g2_nand2_1 sg13g2_nor2_1 sg13g2_o21ai_1 sg13g2_a21oi_1 sg13g2_a22oi_1 \
    sg13g2_xnor2_1 sg13g2_buf_2
CLEAR_FLAGS_LIBS_beam_port := $(SYNTH_LIBS)
CLEAR_FLAGS_LIBS_channelizer := $(SYNTH_LIBS) $(BUILD)/beam_port/views/beam_port_slow.lib

# Compare the changed registers' cones of the released and the patched netlist
# Only the endpoints of the expected registers are compared, which takes seconds against a quarter of an hour
# for the whole partition. Sign-off's equivalence covers the rest.
$(foreach level,$(CLEAR_FLAGS_LEVELS),$(CLEAR_FLAGS_B)/$(level)/edits.sha): \
    $(CLEAR_FLAGS_B)/%/edits.sha: $(BUILD)/%/synth/synth.v $(CLEAR_FLAGS_B)/%/synth/synth.v $(BUILD)/%/final/final.v \
    $(BUILD)/%/final/final.def $(CLEAR_FLAGS_DIR)/cones.py FLOW_FORCE
	$(call hash_inputs,$(BUILD)/$*/synth/synth.v $(CLEAR_FLAGS_B)/$*/synth/synth.v $(BUILD)/$*/final/final.v \
	    $(BUILD)/$*/final/final.def $(CLEAR_FLAGS_DIR)/cones.py \
	    $(CLEAR_FLAGS_LIBS_$*),$(CLEAR_FLAGS_REGISTERS_$*))

$(foreach level,$(CLEAR_FLAGS_LEVELS),$(CLEAR_FLAGS_B)/$(level)/edits.json): \
    $(CLEAR_FLAGS_B)/%/edits.json: $(CLEAR_FLAGS_B)/%/edits.sha
	$(PYTHON) $(CLEAR_FLAGS_DIR)/cones.py --released $(BUILD)/$*/synth/synth.v --patched $(CLEAR_FLAGS_B)/$*/synth/synth.v \
	    --liberty $(CLEAR_FLAGS_LIBS_$*) --only --expect $(foreach pattern,$(CLEAR_FLAGS_REGISTERS_$*),'$(pattern)') \
	    --layout $(BUILD)/$*/final/final.v --placement $(BUILD)/$*/final/final.def --difference $(@D)/difference.v \
	    --output $@ | tee $(@D)/cones.log

# Remap the difference onto the spare kinds, and plan the spares
$(foreach level,$(CLEAR_FLAGS_LEVELS),$(CLEAR_FLAGS_B)/$(level)/mapped.v): \
    $(CLEAR_FLAGS_B)/%/mapped.v: $(CLEAR_FLAGS_B)/%/edits.json $(REMAP_SCRIPT)
	$(call run_remap,difference,$(@D)/difference.v,$@,$(firstword $(SYNTH_LIBS)),$(CLEAR_FLAGS_KINDS))

$(foreach level,$(CLEAR_FLAGS_LEVELS),$(CLEAR_FLAGS_B)/$(level)/plan.tcl): \
    $(CLEAR_FLAGS_B)/%/plan.tcl: $(CLEAR_FLAGS_B)/%/mapped.v $(CLEAR_FLAGS_DIR)/remap.py
	$(PYTHON) $(CLEAR_FLAGS_DIR)/remap.py --edits $(@D)/edits.json --mapped $< --liberty $(firstword $(SYNTH_LIBS)) \
	    --kinds $(CLEAR_FLAGS_KINDS) --prefix eco_clear_flags_ --plan $@ --report $(@D)/mapping.txt

# Carry the change into each routed level, the partition first
# The top's settings find the partition's views beside its own folder, so they are the changed partition's.
CLEAR_FLAGS_PARTITION_VIEWS := $(addprefix $(CLEAR_FLAGS_B)/beam_port/views/,beam_port.lef beam_port_slow.lib \
    beam_port_typ.lib beam_port_fast.lib)
CLEAR_FLAGS_ECO_INPUTS = $(BUILD)/$*/final/final.odb $(BUILD)/$*/final/final.spef $(CLEAR_FLAGS_B)/$*/plan.tcl \
    $(CLEAR_FLAGS_DIR)/eco.tcl $(FLOW_DIR)/$*/setup.tcl $(FLOW_LIBRARY) $(FLOW_DIR)/lib/eco.tcl constraints/$*.sdc
CLEAR_FLAGS_REACH ?= 124

$(CLEAR_FLAGS_B)/channelizer/final/inputs.sha: $(CLEAR_FLAGS_PARTITION_VIEWS)

$(foreach level,$(CLEAR_FLAGS_LEVELS),$(CLEAR_FLAGS_B)/$(level)/final/inputs.sha): \
    $(CLEAR_FLAGS_B)/%/final/inputs.sha: $(CLEAR_FLAGS_B)/%/plan.tcl FLOW_FORCE
	$(call hash_inputs,$(CLEAR_FLAGS_ECO_INPUTS) $(if $(filter channelizer,$*),$(CLEAR_FLAGS_PARTITION_VIEWS)),$(CLEAR_FLAGS_REACH))

$(foreach level,$(CLEAR_FLAGS_LEVELS),$(CLEAR_FLAGS_B)/$(level)/final/final.odb): \
    $(CLEAR_FLAGS_B)/%/final/final.odb: $(CLEAR_FLAGS_B)/%/final/inputs.sha
	FLOW_BLOCK=$* FLOW_BUILD=$(CLEAR_FLAGS_B)/$* ECO_RELEASED=$(BUILD)/$* ECO_PLAN=$(CLEAR_FLAGS_B)/$*/plan.tcl \
	ECO_REACH=$(CLEAR_FLAGS_REACH) $(call run_pnr,$(CLEAR_FLAGS_DIR)/eco.tcl,$(@D)/eco.log)

# Stream each level as the flow does, the top with the changed partition
$(CLEAR_FLAGS_B)/beam_port/final/final.gds: $(CLEAR_FLAGS_B)/beam_port/final/final.odb $(FLOW_DIR)/lib/gds.py
	FLOW_DESIGN=beam_port FLOW_DEF=$(@D)/final.def FLOW_GDS=$@ FLOW_LEFS='$(GDS_LEFS)' FLOW_CELL_GDS='$(GDS_CELLS)' \
	$(call run_gds,$(FLOW_DIR)/lib/gds.py,$(@D)/gds.log)

$(CLEAR_FLAGS_B)/channelizer/final/final.gds: $(CLEAR_FLAGS_B)/channelizer/final/final.odb $(FLOW_DIR)/lib/gds.py \
    $(CLEAR_FLAGS_B)/beam_port/final/final.gds $(CLEAR_FLAGS_B)/beam_port/views/beam_port.lef
	FLOW_DESIGN=channelizer FLOW_DEF=$(@D)/final.def FLOW_GDS=$@ \
	FLOW_LEFS='$(GDS_LEFS) $(CLEAR_FLAGS_B)/beam_port/views/beam_port.lef' \
	FLOW_CELL_GDS='$(GDS_CELLS) $(CLEAR_FLAGS_B)/beam_port/final/final.gds' \
	$(call run_gds,$(FLOW_DIR)/lib/gds.py,$(@D)/gds.log)

# Views of the changed partition, written by the flow's own recipes from the change's folder
CLEAR_FLAGS_VIEWS := $(CLEAR_FLAGS_B)/beam_port/views
CLEAR_FLAGS_VIEW_ENV := FLOW_BLOCK=beam_port FLOW_BUILD=$(CLEAR_FLAGS_B)/beam_port
CLEAR_FLAGS_VIEW_FILES := $(CLEAR_FLAGS_PARTITION_VIEWS) $(CLEAR_FLAGS_VIEWS)/beam_port.gds \
    $(CLEAR_FLAGS_VIEWS)/beam_port.v $(foreach corner,$(VIEWS_CORNERS),$(CLEAR_FLAGS_VIEWS)/beam_port_$(corner).spef) \
    $(foreach mode,$(VIEWS_MODES),$(CLEAR_FLAGS_VIEWS)/beam_port_$(mode).sdc) $(CLEAR_FLAGS_VIEWS)/beam_port_capture.sdc \
    $(CLEAR_FLAGS_VIEWS)/beam_port_spares.csv

$(CLEAR_FLAGS_VIEWS)/beam_port.lef: $(CLEAR_FLAGS_B)/beam_port/final/final.odb $(FLOW_DIR)/lib/run_views.tcl
	@mkdir -p $(@D)
	$(CLEAR_FLAGS_VIEW_ENV) FLOW_VIEW=lef $(call run_pnr,$(FLOW_DIR)/lib/run_views.tcl,$(@D)/lef.log)

$(foreach corner,$(VIEWS_CORNERS),$(CLEAR_FLAGS_VIEWS)/beam_port_$(corner).lib): \
    $(CLEAR_FLAGS_VIEWS)/beam_port_%.lib: $(CLEAR_FLAGS_B)/beam_port/final/final.odb $(FLOW_DIR)/lib/run_views.tcl \
    constraints/beam_port.sdc
	@mkdir -p $(@D)
	$(CLEAR_FLAGS_VIEW_ENV) FLOW_VIEW=$* $(call run_pnr,$(FLOW_DIR)/lib/run_views.tcl,$(@D)/$*.log)

$(foreach corner,$(VIEWS_CORNERS),$(CLEAR_FLAGS_VIEWS)/beam_port_$(corner).spef): \
    $(CLEAR_FLAGS_VIEWS)/beam_port_%.spef: $(CLEAR_FLAGS_B)/beam_port/final/final.odb
	$(call scale_spef,$(CLEAR_FLAGS_B)/beam_port/final/final.spef,$(VIEWS_CAP_SCALE_$*))

$(foreach mode,$(VIEWS_MODES),$(CLEAR_FLAGS_VIEWS)/beam_port_$(mode).sdc): \
    $(CLEAR_FLAGS_VIEWS)/beam_port_%.sdc: $(CLEAR_FLAGS_B)/beam_port/final/final.odb $(FLOW_DIR)/lib/run_views.tcl \
    constraints/beam_port.sdc
	@mkdir -p $(@D)
	$(CLEAR_FLAGS_VIEW_ENV) FLOW_VIEW=sdc SDC_MODE=$* $(call run_pnr,$(FLOW_DIR)/lib/run_views.tcl,$(@D)/$*.log)

$(CLEAR_FLAGS_VIEWS)/beam_port_capture.sdc: $(CLEAR_FLAGS_B)/beam_port/final/final.odb \
    $(FLOW_DIR)/lib/run_capture_view.tcl constraints/beam_port_capture.sdc
	@mkdir -p $(@D)
	$(CLEAR_FLAGS_VIEW_ENV) $(call run_pnr,$(FLOW_DIR)/lib/run_capture_view.tcl,$(@D)/capture.log)

$(CLEAR_FLAGS_VIEWS)/beam_port.gds: $(CLEAR_FLAGS_B)/beam_port/final/final.gds
	@mkdir -p $(@D)
	cp $< $@

$(CLEAR_FLAGS_VIEWS)/beam_port.v: $(CLEAR_FLAGS_B)/beam_port/final/final.odb
	@mkdir -p $(@D)
	cp $(CLEAR_FLAGS_B)/beam_port/final/final.v $@

# The spare list of the changed partition, each spare that the change took marked with the nets it now joins
$(CLEAR_FLAGS_VIEWS)/beam_port_spares.csv: $(CLEAR_FLAGS_B)/beam_port/final/final.odb scripts/spares.py \
    $(FLOW_DIR)/beam_port/setup.tcl
	@mkdir -p $(@D)
	$(PYTHON) scripts/spares.py list beam_port --build $(BUILD) --def $(CLEAR_FLAGS_B)/beam_port/final/final.def \
	    --used $(CLEAR_FLAGS_B)/beam_port/used.csv --out $@

# Cells, nets and layers that differ from the release
# TopVia1 and above must stay. The change keeps Metal5 and Via4 off its new routes too, and the report names
# the nets that changed on each layer above Metal3.
CLEAR_FLAGS_HELD_LAYERS_beam_port := TopVia1 TopMetal1 TopVia2 TopMetal2
CLEAR_FLAGS_HELD_LAYERS_channelizer := Via4 Metal5 TopVia1 TopMetal1 TopVia2 TopMetal2

$(foreach level,$(CLEAR_FLAGS_LEVELS),$(CLEAR_FLAGS_B)/$(level)/routes.txt): \
    $(CLEAR_FLAGS_B)/%/routes.txt: $(CLEAR_FLAGS_B)/%/final/final.odb $(CLEAR_FLAGS_DIR)/routes.py
	$(PYTHON) $(CLEAR_FLAGS_DIR)/routes.py --released $(BUILD)/$*/final/final.def --changed $(CLEAR_FLAGS_B)/$*/final/final.def \
	    --lef $(PLATFORM_DIR)/lef/sg13g2_tech.lef --held $(CLEAR_FLAGS_HELD_LAYERS_$*) --above Metal3 --out $@.new
	mv $@.new $@

# Masks that differ: the XOR of each layer of the released and the changed stream, the top without the
# partition, whose own change its stream holds. Held layers must stay.
CLEAR_FLAGS_LYP := $(PDK_ROOT)/ihp-sg13g2/libs.tech/klayout/tech/sg13g2.lyp
CLEAR_FLAGS_KLAYOUT_PYTHON ?= $(or $(PYTHON_EXE),python3)
CLEAR_FLAGS_MASKS_SKIP_beam_port :=
CLEAR_FLAGS_MASKS_SKIP_channelizer := --skip beam_port

$(foreach level,$(CLEAR_FLAGS_LEVELS),$(CLEAR_FLAGS_B)/$(level)/masks.txt): \
    $(CLEAR_FLAGS_B)/%/masks.txt: $(CLEAR_FLAGS_B)/%/final/final.gds $(CLEAR_FLAGS_DIR)/masks.py
	$(CLEAR_FLAGS_KLAYOUT_PYTHON) $(CLEAR_FLAGS_DIR)/masks.py --released $(BUILD)/$*/final/final.gds --changed $< \
	    --top $* $(CLEAR_FLAGS_MASKS_SKIP_$*) --lyp $(CLEAR_FLAGS_LYP) --held $(CLEAR_FLAGS_HELD_LAYERS_$*) --out $@.new \
	    > $(@D)/masks.log 2>&1; code=$$?; grep -v ' same ' $(@D)/masks.log; test $$code -eq 0
	mv $@.new $@

CLEAR_FLAGS_OUTPUTS := $(foreach level,$(CLEAR_FLAGS_LEVELS),$(addprefix $(CLEAR_FLAGS_B)/$(level)/,final/final.odb \
    final/final.gds routes.txt masks.txt)) $(CLEAR_FLAGS_VIEW_FILES)

eco-clear_flags-layout: $(CLEAR_FLAGS_OUTPUTS)
	$(call check_views,clear_flags,$(CLEAR_FLAGS_VIEW_FILES))
	@for level in $(CLEAR_FLAGS_LEVELS); do echo "eco-clear_flags-layout: $$level"; cat $(CLEAR_FLAGS_B)/$$level/summary.txt; \
	    grep -v '^\(net\|added\|removed\|resized\|moved\) ' $(CLEAR_FLAGS_B)/$$level/routes.txt; \
	    grep -v ' same ' $(CLEAR_FLAGS_B)/$$level/masks.txt; done

eco-clear_flags-plan: $(foreach level,$(CLEAR_FLAGS_LEVELS),$(CLEAR_FLAGS_B)/$(level)/plan.tcl)
eco-clear_flags-beam_port: $(CLEAR_FLAGS_B)/beam_port/final/final.odb $(CLEAR_FLAGS_B)/beam_port/routes.txt
eco-clear_flags-channelizer: $(CLEAR_FLAGS_B)/channelizer/final/final.odb $(CLEAR_FLAGS_B)/channelizer/routes.txt
eco-clear_flags-views: $(CLEAR_FLAGS_VIEW_FILES)
eco-clear_flags-layout-clean:
	rm -rf $(foreach level,$(CLEAR_FLAGS_LEVELS),$(CLEAR_FLAGS_B)/$(level)/final $(CLEAR_FLAGS_B)/$(level)/views)
.PHONY: eco-clear_flags-layout eco-clear_flags-plan eco-clear_flags-beam_port eco-clear_flags-channelizer \
    eco-clear_flags-views eco-clear_flags-layout-clean
