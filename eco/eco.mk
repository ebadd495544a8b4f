# Functional ECOs of the routed top

ECO_DIR := $(patsubst %/,%,$(dir $(lastword $(MAKEFILE_LIST))))
ECO_BUILD ?= $(BUILD)/eco
PYTHON ?= python3
TCLSH ?= tclsh

# Status-clear packet, release 1.1
# The ECO starts from the release's routed top and partition views in $(BUILD) and from a patched copy of the
# released sources, model and case generator, which stay as they are. Every stage hashes its inputs and runs
# again only when their content changes.
CLEAR_STATUS_DIR := $(ECO_DIR)/clear_status
CLEAR_STATUS_B := $(ECO_BUILD)/clear_status
CLEAR_STATUS_SRC := $(CLEAR_STATUS_B)/src
CLEAR_STATUS_RTL := $(CLEAR_STATUS_SRC)/rtl
CLEAR_STATUS_FILES := $(wildcard $(RTL_DIR)/*.sv)
CLEAR_STATUS_SOURCES := $(addprefix $(CLEAR_STATUS_RTL)/,$(notdir $(sort $(filter %_pkg.sv,$(CLEAR_STATUS_FILES))) \
    $(sort $(filter-out %_pkg.sv,$(CLEAR_STATUS_FILES)))))
CLEAR_STATUS_COPIED := $(CLEAR_STATUS_FILES) $(wildcard model/*.py model/*.rst) tests/gen_cases.py $(wildcard tb/*)
CLEAR_STATUS_PATCHES := $(addprefix $(CLEAR_STATUS_DIR)/,rtl.patch model.patch bench.patch)
CLEAR_STATUS_DATABASE := $(BUILD)/channelizer/final/final.odb
CLEAR_STATUS_LIBS := $(SYNTH_LIBS) $(BUILD)/beam_port/views/beam_port_slow.lib

# Registers that the patch may change or add: the parsers' packet state and clear, and the sticky flags
CLEAR_STATUS_REGISTERS := u_config_parser_[0-3].packet_open u_config_parser_[0-3].bad_packet \
    u_config_parser_[0-3].unused_set u_config_parser_[0-3].clear \
    u_config_tables.bad_flag u_config_tables.truncated_flag u_config_tables.pending_flag

# Copy the released sources, model, case generator and bench, and apply the patches
$(CLEAR_STATUS_SRC)/inputs.sha: $(CLEAR_STATUS_COPIED) $(CLEAR_STATUS_PATCHES) FLOW_FORCE
	$(call hash_inputs,$(CLEAR_STATUS_COPIED) $(CLEAR_STATUS_PATCHES),)

$(CLEAR_STATUS_SRC)/patched: $(CLEAR_STATUS_SRC)/inputs.sha
	rm -rf $(CLEAR_STATUS_RTL) $(CLEAR_STATUS_SRC)/model $(CLEAR_STATUS_SRC)/tests $(CLEAR_STATUS_SRC)/tb $@
	mkdir -p $(CLEAR_STATUS_SRC)/tests
	cp -r $(RTL_DIR) $(CLEAR_STATUS_RTL)
	cp -r model tb $(CLEAR_STATUS_SRC)/
	cp tests/gen_cases.py $(CLEAR_STATUS_SRC)/tests/
	for patch in $(CLEAR_STATUS_PATCHES); do patch -d $(CLEAR_STATUS_SRC) -p1 --batch --forward < $$patch || exit 1; done
	touch $@

# Check the patched model, and regenerate every case with it
# The committed cases must be exactly what the patched generator writes: the released ones unchanged, and
# tests/cases/clear, which only the patched generator makes.
$(CLEAR_STATUS_SRC)/cases.pass: $(CLEAR_STATUS_SRC)/patched $(wildcard tests/cases/*/*)
	rm -rf $(CLEAR_STATUS_SRC)/tests/cases $@
	$(PYTHON) $(CLEAR_STATUS_SRC)/model/check.py
	$(PYTHON) $(CLEAR_STATUS_SRC)/tests/gen_cases.py > $(CLEAR_STATUS_SRC)/cases.log
	diff -r $(CLEAR_STATUS_SRC)/tests/cases tests/cases
	touch $@

# Synthesize the patched top as the flow does
$(CLEAR_STATUS_B)/synth/inputs.sha: $(CLEAR_STATUS_SRC)/patched constraints/channelizer.sdc \
    $(FLOW_DIR)/../tools/synth.tcl $(FLOW_DIR)/../tools/tools.mk FLOW_FORCE
	$(call hash_inputs,$(CLEAR_STATUS_SOURCES) constraints/channelizer.sdc $(FLOW_DIR)/../tools/synth.tcl \
	    $(FLOW_DIR)/../tools/tools.mk,channelizer beam_port $(SYNTH_DONT_USE) $(channelizer_RETIME))

$(CLEAR_STATUS_B)/synth/synth.v: $(CLEAR_STATUS_B)/synth/inputs.sha
	@echo "flow: channelizer synthesis with the clear_status patch"
	$(call run_synth,channelizer,$@,$(CLEAR_STATUS_SOURCES),constraints/channelizer.sdc,beam_port,$(SYNTH_LIBS),$(SYNTH_LEFS),$(or $(channelizer_RETIME),none))

# List the edits: the nets of the changed registers' cones that the released netlist lacks, the released nets
# that carry the others, and the released cells that nothing reads any more
$(CLEAR_STATUS_B)/edits.sha: $(BUILD)/channelizer/synth/synth.v $(CLEAR_STATUS_B)/synth/synth.v \
    $(CLEAR_STATUS_DIR)/cones.py $(CLEAR_STATUS_LIBS) FLOW_FORCE
	$(call hash_inputs,$(filter-out FLOW_FORCE,$^),$(CLEAR_STATUS_REGISTERS))

$(CLEAR_STATUS_B)/edits.json: $(CLEAR_STATUS_B)/edits.sha
	$(PYTHON) $(CLEAR_STATUS_DIR)/cones.py --released $(BUILD)/channelizer/synth/synth.v \
	    --patched $(CLEAR_STATUS_B)/synth/synth.v --liberty $(CLEAR_STATUS_LIBS) \
	    --expect $(foreach pattern,$(CLEAR_STATUS_REGISTERS),'$(pattern)') --output $@ | tee $(@D)/cones.log

# Carry the edits into the routed top
$(CLEAR_STATUS_B)/final/inputs.sha: $(CLEAR_STATUS_DATABASE) $(CLEAR_STATUS_B)/edits.json \
    $(CLEAR_STATUS_DIR)/eco.tcl $(CLEAR_STATUS_DIR)/patch.tcl $(channelizer_SETTINGS) $(FLOW_LIBRARY) \
    $(FLOW_DIR)/lib/eco.tcl $(BEAM_PORT_VIEWS) constraints/channelizer.sdc FLOW_FORCE
	$(call hash_inputs,$(filter-out FLOW_FORCE,$^),$(FLOW_STRICT))

$(CLEAR_STATUS_B)/final/final.odb: $(CLEAR_STATUS_B)/final/inputs.sha
	FLOW_BLOCK=channelizer FLOW_BUILD=$(BUILD)/channelizer ECO_BUILD=$(CLEAR_STATUS_B) \
	ECO_DATABASE=$(CLEAR_STATUS_DATABASE) ECO_EDITS=$(CLEAR_STATUS_B)/edits.json \
	$(call run_pnr,$(CLEAR_STATUS_DIR)/eco.tcl,$(@D)/eco.log)

# Merge the layouts of the cells, the SRAMs and the partition, as for the released top
$(CLEAR_STATUS_B)/final/gds.sha: $(CLEAR_STATUS_B)/final/final.odb $(FLOW_DIR)/lib/gds.py \
    $(BUILD)/beam_port/final/final.gds $(BUILD)/beam_port/views/beam_port.lef FLOW_FORCE
	$(call hash_inputs,$(CLEAR_STATUS_B)/final/final.def $(FLOW_DIR)/lib/gds.py \
	    $(BUILD)/beam_port/final/final.gds $(BUILD)/beam_port/views/beam_port.lef,$(GDS_LEFS) $(GDS_CELLS))

$(CLEAR_STATUS_B)/final/final.gds: $(CLEAR_STATUS_B)/final/gds.sha
	FLOW_DESIGN=channelizer FLOW_DEF=$(CLEAR_STATUS_B)/final/final.def FLOW_GDS=$@ \
	FLOW_LEFS='$(GDS_LEFS) $(BUILD)/beam_port/views/beam_port.lef' \
	FLOW_CELL_GDS='$(GDS_CELLS) $(BUILD)/beam_port/final/final.gds' \
	$(call run_gds,$(FLOW_DIR)/lib/gds.py,$(@D)/gds.log)

# Views of the patched top, written by the flow's own recipes from the ECO's database
# The block settings find the partition's views beside the build folder, so the ECO's build folder gets a link
# to the release's partition.
CLEAR_STATUS_VIEWS := $(CLEAR_STATUS_B)/views
CLEAR_STATUS_VIEW_FILES := $(CLEAR_STATUS_VIEWS)/channelizer.gds $(CLEAR_STATUS_VIEWS)/channelizer.lef \
    $(CLEAR_STATUS_VIEWS)/channelizer.v \
    $(foreach corner,$(VIEWS_CORNERS),$(CLEAR_STATUS_VIEWS)/channelizer_$(corner).lib) \
    $(foreach corner,$(VIEWS_CORNERS),$(CLEAR_STATUS_VIEWS)/channelizer_$(corner).spef) \
    $(foreach mode,$(VIEWS_MODES),$(CLEAR_STATUS_VIEWS)/channelizer_$(mode).sdc)
CLEAR_STATUS_VIEW_ENV := FLOW_BLOCK=channelizer FLOW_BUILD=$(CLEAR_STATUS_B)

CLEAR_STATUS_VIEW_INPUTS := $(addprefix $(CLEAR_STATUS_B)/final/,final.odb final.spef final.v final.gds) \
    $(FLOW_DIR)/lib/run_views.tcl $(FLOW_DIR)/views.mk $(channelizer_SETTINGS) $(FLOW_LIBRARY) \
    constraints/channelizer.sdc $(BEAM_PORT_VIEWS)

$(CLEAR_STATUS_VIEWS)/inputs.sha: $(CLEAR_STATUS_B)/final/final.odb $(CLEAR_STATUS_B)/final/final.gds FLOW_FORCE
	$(call hash_inputs,$(CLEAR_STATUS_VIEW_INPUTS),$(VIEWS_CORNERS) $(VIEWS_MODES) \
	    $(foreach corner,$(VIEWS_CORNERS),$(VIEWS_CAP_SCALE_$(corner))))
	ln -sfn $(abspath $(BUILD)/beam_port) $(ECO_BUILD)/beam_port

$(CLEAR_STATUS_VIEWS)/channelizer.gds: $(CLEAR_STATUS_VIEWS)/inputs.sha
	cp $(CLEAR_STATUS_B)/final/final.gds $@

$(CLEAR_STATUS_VIEWS)/channelizer.v: $(CLEAR_STATUS_VIEWS)/inputs.sha
	cp $(CLEAR_STATUS_B)/final/final.v $@

$(CLEAR_STATUS_VIEWS)/channelizer.lef: $(CLEAR_STATUS_VIEWS)/inputs.sha
	$(CLEAR_STATUS_VIEW_ENV) FLOW_VIEW=lef $(call run_pnr,$(FLOW_DIR)/lib/run_views.tcl,$(@D)/lef.log)

$(foreach corner,$(VIEWS_CORNERS),$(CLEAR_STATUS_VIEWS)/channelizer_$(corner).lib): \
    $(CLEAR_STATUS_VIEWS)/channelizer_%.lib: $(CLEAR_STATUS_VIEWS)/inputs.sha
	$(CLEAR_STATUS_VIEW_ENV) FLOW_VIEW=$* $(call run_pnr,$(FLOW_DIR)/lib/run_views.tcl,$(@D)/$*.log)

$(foreach corner,$(VIEWS_CORNERS),$(CLEAR_STATUS_VIEWS)/channelizer_$(corner).spef): \
    $(CLEAR_STATUS_VIEWS)/channelizer_%.spef: $(CLEAR_STATUS_VIEWS)/inputs.sha
	$(call scale_spef,$(CLEAR_STATUS_B)/final/final.spef,$(VIEWS_CAP_SCALE_$*))

$(foreach mode,$(VIEWS_MODES),$(CLEAR_STATUS_VIEWS)/channelizer_$(mode).sdc): \
    $(CLEAR_STATUS_VIEWS)/channelizer_%.sdc: $(CLEAR_STATUS_VIEWS)/inputs.sha
	$(CLEAR_STATUS_VIEW_ENV) FLOW_VIEW=sdc SDC_MODE=$* $(call run_pnr,$(FLOW_DIR)/lib/run_views.tcl,$(@D)/$*.log)

# Shift every chain of the patched top, with the chains as the ECO recorded them
eco-clear_status-scan: $(CLEAR_STATUS_B)/final/final.odb $(BUILD)/beam_port/views/beam_port.v
	CHECKS_BUILD=$(CLEAR_STATUS_B)/checks $(TCLSH) scripts/scan_shift.tcl -record $(CLEAR_STATUS_B)/final/eco.log \
	    channelizer $(CLEAR_STATUS_B)/final/final.v $(BUILD)/beam_port/views/beam_port.v

# Figures of the edit list and the patched layout
$(CLEAR_STATUS_B)/report.txt: $(CLEAR_STATUS_B)/final/final.odb
	{ grep -v '^cones:   ' $(CLEAR_STATUS_B)/cones.log; \
	  cat $(CLEAR_STATUS_B)/final/eco_summary.txt; \
	  echo "incremental route: $$(grep GRT-9010 $(@D)/final/eco.log | tail -1 | sed 's/.*GRT-9010\] //')"; \
	  echo "global route overflow: $$(grep GRT-9038 $(@D)/final/eco.log | tail -1 | sed 's/.*Overflow: //')"; \
	  echo "router violations: $$(grep DRT-0199 $(@D)/final/eco.log | tail -1 | sed 's/.*= //')"; \
	  echo "final check markers: $$(grep -c . $(@D)/final/drc.rpt || true)"; \
	  grep 'flow: \(eco\|scan\): ' $(@D)/final/eco.log; } > $@
	cat $@

# Pictures of the spine before and after, with the removed and the added cells marked in one frame
CLEAR_STATUS_IMAGES := $(CLEAR_STATUS_B)/images

$(CLEAR_STATUS_IMAGES)/marked.txt: $(BUILD)/channelizer/final/final.def $(CLEAR_STATUS_B)/final/final.odb \
    $(CLEAR_STATUS_DIR)/marked.py
	@mkdir -p $(@D)
	$(PYTHON) $(CLEAR_STATUS_DIR)/marked.py --released $(BUILD)/channelizer/final/final.def \
	    --patched $(CLEAR_STATUS_B)/final/final.def --added $(@D)/added.txt --removed $(@D)/removed.txt \
	    --frame $(@D)/frame.txt > $@.new
	mv $@.new $@

# draw_eco_image: DEF, marked cells, picture
define draw_eco_image
	FLOW_BLOCK=channelizer FLOW_BUILD=$(CLEAR_STATUS_B) ECO_IMAGE_DEF=$(1) ECO_IMAGE_CELLS=$(2) \
	ECO_IMAGE_FRAME=$(CLEAR_STATUS_IMAGES)/frame.txt ECO_IMAGE_WIDTH=600 ECO_IMAGE=$(3) QT_QPA_PLATFORM=offscreen \
	$(VIEWER_EXE) -gui -threads $(THREADS) -no_splash -exit $(CLEAR_STATUS_DIR)/image.tcl 2>&1 | tee $(3:.png=.log)
	test -s $(3)
endef

$(CLEAR_STATUS_IMAGES)/patched.png: $(CLEAR_STATUS_IMAGES)/marked.txt $(CLEAR_STATUS_DIR)/image.tcl
	$(call draw_eco_image,$(CLEAR_STATUS_B)/final/final.def,$(@D)/added.txt,$@)

$(CLEAR_STATUS_IMAGES)/released.png: $(CLEAR_STATUS_IMAGES)/marked.txt $(CLEAR_STATUS_DIR)/image.tcl
	$(call draw_eco_image,$(BUILD)/channelizer/final/final.def,$(@D)/removed.txt,$@)

eco-clear_status-images: $(CLEAR_STATUS_IMAGES)/released.png $(CLEAR_STATUS_IMAGES)/patched.png

# Scale both pictures for the documents
doc-images-eco: eco-clear_status-images
	for picture in released patched; do \
	    IMAGE_SOURCE=$(CLEAR_STATUS_IMAGES)/$$picture.png IMAGE_TARGET=doc/images/eco_clear_status_$$picture.png \
	    IMAGE_WIDTH=240 klayout -zz -r scripts/doc_images.py || exit 1; \
	done

# Sign-off of the patched top and the project's own checks on what it signed
# The frozen exceptions in the configuration must be those of the edit list. Flat timing, the budgets and the
# clock levels run on the sign-off command's extraction of the patched top with the release's partition, in a
# timing folder of their own. The reset check takes the patched files in place of the released ones.
CLEAR_STATUS_CONFIG := signoff/channelizer_clear_status.toml
CLEAR_STATUS_SIGNED := $(BUILD)/signoff/channelizer_clear_status
CLEAR_STATUS_TIMING := TIMING_SOURCE=signoff TIMING_BUILD=$(BUILD)/timing/clear_status \
    TIMING_TOP_NETLIST=$(CLEAR_STATUS_SIGNED)/layout/final.v TIMING_TOP_DEF=$(CLEAR_STATUS_SIGNED)/layout/final.def \
    TIMING_TOP_SPEF_slow=$(CLEAR_STATUS_SIGNED)/parasitics/slow_1p08V_125C.spef \
    TIMING_TOP_SPEF_fast=$(CLEAR_STATUS_SIGNED)/parasitics/fast_1p32V_m40C.spef

eco-clear_status-frozen: $(CLEAR_STATUS_B)/edits.json
	$(PYTHON) $(CLEAR_STATUS_DIR)/frozen.py --edits $< --config $(CLEAR_STATUS_CONFIG) --check

eco-clear_status-timing:
	$(MAKE) -f $(firstword $(MAKEFILE_LIST)) $(CLEAR_STATUS_TIMING) timing

eco-clear_status-reset-x: $(CLEAR_STATUS_SRC)/patched
	CHECKS_BUILD=$(CLEAR_STATUS_B)/checks $(TCLSH) scripts/check_reset_x.tcl \
	    $(addprefix $(CLEAR_STATUS_RTL)/,channelizer.sv config_parser.sv config_tables.sv)

eco-clear_status-checks: eco-clear_status-frozen eco-clear_status-timing eco-clear_status-scan \
    eco-clear_status-reset-x

eco-clear_status-src: $(CLEAR_STATUS_SRC)/patched $(CLEAR_STATUS_SRC)/cases.pass
eco-clear_status-synth: $(CLEAR_STATUS_B)/synth/synth.v
eco-clear_status-edits: $(CLEAR_STATUS_B)/edits.json
eco-clear_status-views: $(CLEAR_STATUS_VIEW_FILES)
	$(call check_views,clear_status,$(CLEAR_STATUS_VIEW_FILES))
eco-clear_status: $(CLEAR_STATUS_SRC)/cases.pass $(CLEAR_STATUS_B)/final/final.odb $(CLEAR_STATUS_B)/final/final.gds $(CLEAR_STATUS_B)/report.txt \
    eco-clear_status-scan eco-clear_status-views
eco-clear_status-clean:
	rm -rf $(CLEAR_STATUS_B) $(ECO_BUILD)/beam_port
.PHONY: eco-clear_status-images doc-images-eco eco-clear_status-frozen eco-clear_status-timing eco-clear_status-reset-x eco-clear_status-checks \
    eco-clear_status-src eco-clear_status-synth eco-clear_status-edits eco-clear_status-scan eco-clear_status-views eco-clear_status \
    eco-clear_status-clean
