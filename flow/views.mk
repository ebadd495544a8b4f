# Hand-off views of both levels

VIEWS_CORNERS := slow typ fast
VIEWS_MODES := func shift

# Corner parasitics
# The flow extracts once, at nominal, so the corner SPEFs are scaled copies of that one extraction and not
# extractions of their own. Every capacitance is scaled through the SPEF unit, by 1.12 at the slow corner and
# 0.88 at the fast one, the spread of the sign-off extraction's corner files for this kit. Resistance stays
# nominal. Keep the factors equal to those of the flat timing.
VIEWS_CAP_SCALE_slow := 1.12
VIEWS_CAP_SCALE_typ := 1.0
VIEWS_CAP_SCALE_fast := 0.88

# scale_spef: nominal SPEF, capacitance scale
define scale_spef
	@mkdir -p $(@D)
	@test -n '$(2)' || { echo "views: no capacitance scale for $@"; exit 1; }
	head -40 $(1) | grep -qx '\*C_UNIT 1 PF'
	sed '1,40s/^\*C_UNIT 1 PF$$/*C_UNIT $(2) PF/' $(1) > $@.new
	head -40 $@.new | grep -qx '\*C_UNIT $(2) PF'
	mv $@.new $@
endef

# List each view with its size, and fail on one that is missing or empty
# check_views: level, files
define check_views
	@missing=0; for file in $(2); do \
	    if [ -s $$file ]; then printf 'views: %12d  %s\n' $$(stat -c %s $$file) $$file; \
	    else echo "views: missing or empty: $$file"; missing=$$((missing + 1)); fi; \
	done; \
	if [ $$missing -ne 0 ]; then echo "views: $(1): $$missing of $(words $(2)) views missing"; exit 1; fi; \
	echo "views: $(1): all $(words $(2)) views present"
endef

# Views of one level: GDS, LEF, netlist, Liberty and SPEF a corner, constraints a mode and for scan capture,
# and the spare list
# level_views: level
define level_views
$(1)_VIEW_FILES := $(BUILD)/$(1)/views/$(1).gds $(BUILD)/$(1)/views/$(1).lef $(BUILD)/$(1)/views/$(1).v \
    $(foreach corner,$(VIEWS_CORNERS),$(BUILD)/$(1)/views/$(1)_$(corner).lib) \
    $(foreach corner,$(VIEWS_CORNERS),$(BUILD)/$(1)/views/$(1)_$(corner).spef) \
    $(foreach mode,$(VIEWS_MODES),$(BUILD)/$(1)/views/$(1)_$(mode).sdc) $(BUILD)/$(1)/views/$(1)_capture.sdc \
    $(BUILD)/$(1)/views/$(1)_spares.csv

$(BUILD)/$(1)/views/$(1).gds: $(BUILD)/$(1)/final/final.gds
	@mkdir -p $$(@D)
	cp $$< $$@

$(foreach corner,$(VIEWS_CORNERS),$(BUILD)/$(1)/views/$(1)_$(corner).spef): \
    $(BUILD)/$(1)/views/$(1)_%.spef: $(BUILD)/$(1)/final/final.odb
	$$(call scale_spef,$(BUILD)/$(1)/final/final.spef,$$(VIEWS_CAP_SCALE_$$*))

$(foreach mode,$(VIEWS_MODES),$(BUILD)/$(1)/views/$(1)_$(mode).sdc): \
    $(BUILD)/$(1)/views/$(1)_%.sdc: $(BUILD)/$(1)/final/final.odb $(FLOW_DIR)/lib/run_views.tcl constraints/$(1).sdc
	@mkdir -p $$(@D)
	FLOW_BLOCK=$(1) FLOW_BUILD=$(BUILD)/$(1) FLOW_VIEW=sdc SDC_MODE=$$* \
	$$(call run_pnr,$(FLOW_DIR)/lib/run_views.tcl,$$(@D)/$$*.log)

# Scan capture has a constraint file of its own beside the level's, so that the stages do not depend on it
$(BUILD)/$(1)/views/$(1)_capture.sdc: $(BUILD)/$(1)/final/final.odb $(FLOW_DIR)/lib/run_capture_view.tcl \
    constraints/$(1)_capture.sdc
	@mkdir -p $$(@D)
	FLOW_BLOCK=$(1) FLOW_BUILD=$(BUILD)/$(1) \
	$$(call run_pnr,$(FLOW_DIR)/lib/run_capture_view.tcl,$$(@D)/capture.log)

# Spare cells of the level: instance, master, place and tie nets
$(BUILD)/$(1)/views/$(1)_spares.csv: $(BUILD)/$(1)/final/final.odb scripts/spares.py $(FLOW_DIR)/$(1)/setup.tcl
	$$(PYTHON) scripts/spares.py list $(1) --build $(BUILD) --def $(BUILD)/$(1)/final/final.def --out $$@

$(1)-views: $$($(1)_VIEW_FILES)
	$$(call check_views,$(1),$$($(1)_VIEW_FILES))

$(1)-views-check:
	$$(call check_views,$(1),$$($(1)_VIEW_FILES))

.PHONY: $(1)-views $(1)-views-check
endef

$(eval $(call level_views,beam_port))
$(eval $(call level_views,channelizer))

# Top LEF and timing views, with the partition's views at the same corner for its four instances
$(BUILD)/channelizer/views/channelizer.lef: $(BUILD)/channelizer/final/final.odb $(FLOW_DIR)/lib/run_views.tcl
	@mkdir -p $(@D)
	FLOW_BLOCK=channelizer FLOW_BUILD=$(BUILD)/channelizer FLOW_VIEW=lef \
	$(call run_pnr,$(FLOW_DIR)/lib/run_views.tcl,$(@D)/lef.log)

$(foreach corner,$(VIEWS_CORNERS),$(BUILD)/channelizer/views/channelizer_$(corner).lib): \
    $(BUILD)/channelizer/views/channelizer_%.lib: $(BUILD)/channelizer/final/final.odb $(FLOW_DIR)/lib/run_views.tcl \
    constraints/channelizer.sdc $(BEAM_PORT_VIEWS)
	@mkdir -p $(@D)
	FLOW_BLOCK=channelizer FLOW_BUILD=$(BUILD)/channelizer FLOW_VIEW=$* \
	$(call run_pnr,$(FLOW_DIR)/lib/run_views.tcl,$(@D)/$*.log)

# Routed top netlist as written by the final stage
$(BUILD)/channelizer/views/channelizer.v: $(BUILD)/channelizer/final/final.odb
	@mkdir -p $(@D)
	cp $(BUILD)/channelizer/final/final.v $@

# Both levels
views: beam_port-views channelizer-views
views-check: beam_port-views-check channelizer-views-check
.PHONY: views views-check
