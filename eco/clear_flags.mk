# Release 1.2.1: a clear packet clears the partitions' flags too, made from the spares of release 1.2

CLEAR_FLAGS_DIR := $(patsubst %/,%,$(dir $(lastword $(MAKEFILE_LIST))))/clear_flags
CLEAR_FLAGS_B ?= $(BUILD)/eco/clear_flags
CLEAR_FLAGS_SRC := $(CLEAR_FLAGS_B)/src
CLEAR_FLAGS_RTL := $(CLEAR_FLAGS_SRC)/rtl
CLEAR_FLAGS_LEVELS := beam_port channelizer
PYTHON ?= python3
TCLSH ?= tclsh

# Copy the released sources, model, case generator, bench and unit benches, and apply the patches
# The released files stay as they are, so that make still builds release 1.2.
CLEAR_FLAGS_PATCHES := $(addprefix $(CLEAR_FLAGS_DIR)/,rtl.patch model.patch cases.patch bench.patch)
CLEAR_FLAGS_COPIED := $(wildcard rtl/*.sv model/*.py model/*.rst tb/*) tests/gen_cases.py \
    $(shell find tests/unit -type f 2>/dev/null | sort)

$(CLEAR_FLAGS_SRC)/inputs.sha: $(CLEAR_FLAGS_COPIED) $(CLEAR_FLAGS_PATCHES) FLOW_FORCE
	$(call hash_inputs,$(CLEAR_FLAGS_COPIED) $(CLEAR_FLAGS_PATCHES),)

$(CLEAR_FLAGS_SRC)/patched: $(CLEAR_FLAGS_SRC)/inputs.sha
	rm -rf $(CLEAR_FLAGS_RTL) $(CLEAR_FLAGS_SRC)/model $(CLEAR_FLAGS_SRC)/tests $(CLEAR_FLAGS_SRC)/tb $@
	mkdir -p $(CLEAR_FLAGS_SRC)/tests
	cp -r rtl model tb $(CLEAR_FLAGS_SRC)/
	cp -r tests/gen_cases.py tests/unit $(CLEAR_FLAGS_SRC)/tests/
	for patch in $(CLEAR_FLAGS_PATCHES); do \
	    echo "eco: applying $$patch"; patch -d $(CLEAR_FLAGS_SRC) -p1 --batch --forward < $$patch || exit 1; \
	done
	touch $@

# Check the patched model and generate every case with it
# Only the cases named in cases.txt may differ from the committed ones, and the change's own cases are new.
$(CLEAR_FLAGS_SRC)/cases.pass: $(CLEAR_FLAGS_SRC)/patched $(CLEAR_FLAGS_DIR)/cases.txt $(wildcard tests/cases/*/*)
	rm -rf $(CLEAR_FLAGS_SRC)/tests/cases $@
	$(PYTHON) $(CLEAR_FLAGS_SRC)/model/check.py
	$(PYTHON) $(CLEAR_FLAGS_SRC)/tests/gen_cases.py --out $(CLEAR_FLAGS_SRC)/tests/cases > $(CLEAR_FLAGS_SRC)/cases.log
	{ diff -rq $(CLEAR_FLAGS_SRC)/tests/cases tests/cases || true; } \
	    | sed 's|$(CLEAR_FLAGS_SRC)/||' | sort > $(CLEAR_FLAGS_SRC)/cases.diff
	grep -v '^#' $(CLEAR_FLAGS_DIR)/cases.txt | sort | diff - $(CLEAR_FLAGS_SRC)/cases.diff \
	    || { echo "eco: the patched cases differ from the committed ones other than as cases.txt lists"; exit 1; }
	touch $@

# Unit benches of the patched units
# The reset select bench reads the reset logic of release 1.2's synthesized netlists, since the change leaves
# the reset network as it is: no cell changes, and the spare flip-flops that it takes were on their neighbours'
# resets from release 1.2. The patched synthesis maps the reset logic with other cells (a nand2b_2, which the
# bench has no model for), and the layout holds none of them.
CLEAR_FLAGS_UNIT := SIM_RUN=$(abspath tools/sim_run) NETLIST_DIR=$(abspath $(BUILD))

eco-clear_flags-unit: $(CLEAR_FLAGS_SRC)/patched
	$(CLEAR_FLAGS_UNIT) $(MAKE) -C $(CLEAR_FLAGS_SRC)/tests/unit/stream all
	$(CLEAR_FLAGS_UNIT) $(MAKE) -C $(CLEAR_FLAGS_SRC)/tests/unit/switch all

# Four-state reset check of the patched RTL top
eco-clear_flags-reset-x: $(CLEAR_FLAGS_SRC)/patched
	CHECKS_BUILD=$(CLEAR_FLAGS_B)/checks $(TCLSH) scripts/check_reset_x.tcl \
	    $(addprefix $(CLEAR_FLAGS_RTL)/,channelizer.sv config_tables.sv crossbar.sv beam_port.sv egress.sv \
	    ingress.sv subband_rx.sv)

eco-clear_flags-src: $(CLEAR_FLAGS_SRC)/patched $(CLEAR_FLAGS_SRC)/cases.pass

# Bench and coverage of the patched RTL in the change's configurations, as CI runs them
# Their mutants run in the whole sign-off of each configuration, and here on request.
eco-clear_flags-bench: eco-clear_flags-src
	$(SIGNOFF) run signoff/channelizer_clear_flags.toml -j $(SIGNOFF_JOBS) \
	    --only lock,design,bench,coverage --out $(BUILD)/signoff/channelizer_clear_flags.bench
	$(SIGNOFF) run signoff/beam_port_clear_flags.toml -j $(SIGNOFF_JOBS) \
	    --only lock,design,bench,coverage --out $(BUILD)/signoff/beam_port_clear_flags.bench

eco-clear_flags-mutants: eco-clear_flags-src
	$(SIGNOFF) run signoff/channelizer_clear_flags.toml -j $(SIGNOFF_JOBS) \
	    --only lock,design,bench,coverage,mutants --out $(BUILD)/signoff/channelizer_clear_flags.mutants
	$(SIGNOFF) run signoff/beam_port_clear_flags.toml -j $(SIGNOFF_JOBS) \
	    --only lock,design,bench,coverage,mutants --out $(BUILD)/signoff/beam_port_clear_flags.mutants

.PHONY: eco-clear_flags-unit eco-clear_flags-reset-x eco-clear_flags-src eco-clear_flags-bench eco-clear_flags-mutants

# Top bench on the two parts that mix releases, each with the case that the model wrote for it
# The partition is beam_port and the files of its design, and the spine is the rest of the top's files. The
# patched level comes from the copy and the other level from the released rtl/. To see a run fail, give a part
# the other level's files on the command line, e.g. CLEAR_FLAGS_MIXED_old_spine='$(CLEAR_FLAGS_BOTH)'.
CLEAR_FLAGS_DESIGN_FILES = $(shell $(PYTHON) -c 'import json, sys; print(*json.load(open(sys.argv[1]))["files"])' $(1))
CLEAR_FLAGS_PARTITION = $(call CLEAR_FLAGS_DESIGN_FILES,designs/beam_port.json)
CLEAR_FLAGS_SPINE = $(filter-out $(CLEAR_FLAGS_PARTITION),$(call CLEAR_FLAGS_DESIGN_FILES,designs/channelizer.json))
CLEAR_FLAGS_BOTH = $(addprefix $(CLEAR_FLAGS_SRC)/,$(CLEAR_FLAGS_PARTITION) $(CLEAR_FLAGS_SPINE))
CLEAR_FLAGS_MIXED_old_partitions = $(CLEAR_FLAGS_PARTITION) $(addprefix $(CLEAR_FLAGS_SRC)/,$(CLEAR_FLAGS_SPINE))
CLEAR_FLAGS_MIXED_old_spine = $(addprefix $(CLEAR_FLAGS_SRC)/,$(CLEAR_FLAGS_PARTITION)) $(CLEAR_FLAGS_SPINE)
CLEAR_FLAGS_KIT := $(PDK_ROOT)/ihp-sg13g2/libs.ref
CLEAR_FLAGS_KIT_MODELS := $(CLEAR_FLAGS_KIT)/sg13g2_stdcell/verilog/sg13g2_udp.v \
    $(CLEAR_FLAGS_KIT)/sg13g2_stdcell/verilog/sg13g2_stdcell.v \
    $(CLEAR_FLAGS_KIT)/sg13g2_sram/verilog/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v \
    $(CLEAR_FLAGS_KIT)/sg13g2_sram/verilog/RM_IHPSG13_2P_256x32_c2_bm_bist.v
CLEAR_FLAGS_SIM_RUN ?= $(abspath tools/sim_run)

# The bench reads its case from the copy relative to the repository, so it runs from here.
eco-clear_flags-mixed-%: $(CLEAR_FLAGS_SRC)/cases.pass
	@test -n "$(CLEAR_FLAGS_MIXED_$*)" || { echo "eco: mixed part $*: FAIL (no such part)"; exit 1; }
	@for file in $(CLEAR_FLAGS_KIT_MODELS) $(CLEAR_FLAGS_MIXED_$*) $(CLEAR_FLAGS_SIM_RUN); do \
	    test -f $$file || { echo "eco: mixed part $*: FAIL (missing $$file)"; exit 1; }; \
	done
	@mkdir -p $(CLEAR_FLAGS_B)/mixed/$*
	@printf '%s\n' +define+FUNCTIONAL $(CLEAR_FLAGS_KIT_MODELS) $(CLEAR_FLAGS_MIXED_$*) \
	    $(CLEAR_FLAGS_SRC)/tb/channelizer_tb.sv > $(CLEAR_FLAGS_B)/mixed/$*/files.f
	@echo "eco: mixed part $*: case flags_$*, $(words $(filter-out $(CLEAR_FLAGS_SRC)/%,$(CLEAR_FLAGS_MIXED_$*))) released files," \
	    "log $(CLEAR_FLAGS_B)/mixed/$*/bench.log"
	@timeout 900 $(CLEAR_FLAGS_SIM_RUN) $(CLEAR_FLAGS_B)/mixed/$*/files.f channelizer_tb 1 +test=flags_$* \
	    > $(CLEAR_FLAGS_B)/mixed/$*/bench.log 2>&1; code=$$?; \
	grep -E '^(case |loaded |cycles [0-9]+, mismatches|BENCH )' $(CLEAR_FLAGS_B)/mixed/$*/bench.log; \
	grep -m 5 '^MISMATCH' $(CLEAR_FLAGS_B)/mixed/$*/bench.log; \
	if [ $$code -eq 0 ] && grep -q '^BENCH PASS' $(CLEAR_FLAGS_B)/mixed/$*/bench.log \
	    && ! grep -q '^BENCH FAIL' $(CLEAR_FLAGS_B)/mixed/$*/bench.log; then \
	    echo "eco: mixed part $*: PASS"; \
	else \
	    echo "eco: mixed part $*: FAIL (exit $$code, see $(CLEAR_FLAGS_B)/mixed/$*/bench.log)"; exit 1; \
	fi

eco-clear_flags-mixed: eco-clear_flags-mixed-old_partitions eco-clear_flags-mixed-old_spine

.PHONY: eco-clear_flags-mixed

# Views of the changed top, written by the flow's recipes from the change's folder
# The top's settings find the partition's views beside that folder, so they are the changed partition's.
CLEAR_FLAGS_TOP_VIEWS := $(CLEAR_FLAGS_B)/channelizer/views
CLEAR_FLAGS_TOP_ENV := FLOW_BLOCK=channelizer FLOW_BUILD=$(CLEAR_FLAGS_B)/channelizer
CLEAR_FLAGS_TOP_VIEW_FILES := $(addprefix $(CLEAR_FLAGS_TOP_VIEWS)/,channelizer.gds channelizer.lef channelizer.v \
    $(foreach corner,$(VIEWS_CORNERS),channelizer_$(corner).lib channelizer_$(corner).spef) \
    $(foreach mode,$(VIEWS_MODES),channelizer_$(mode).sdc) channelizer_capture.sdc channelizer_spares.csv)
CLEAR_FLAGS_TOP_FINAL := $(CLEAR_FLAGS_B)/channelizer/final/final.odb

$(CLEAR_FLAGS_TOP_VIEWS)/channelizer.gds: $(CLEAR_FLAGS_B)/channelizer/final/final.gds
	@mkdir -p $(@D)
	cp $< $@

$(CLEAR_FLAGS_TOP_VIEWS)/channelizer.v: $(CLEAR_FLAGS_TOP_FINAL)
	@mkdir -p $(@D)
	cp $(CLEAR_FLAGS_B)/channelizer/final/final.v $@

$(CLEAR_FLAGS_TOP_VIEWS)/channelizer.lef: $(CLEAR_FLAGS_TOP_FINAL) $(FLOW_DIR)/lib/run_views.tcl
	@mkdir -p $(@D)
	$(CLEAR_FLAGS_TOP_ENV) FLOW_VIEW=lef $(call run_pnr,$(FLOW_DIR)/lib/run_views.tcl,$(@D)/lef.log)

$(foreach corner,$(VIEWS_CORNERS),$(CLEAR_FLAGS_TOP_VIEWS)/channelizer_$(corner).lib): \
    $(CLEAR_FLAGS_TOP_VIEWS)/channelizer_%.lib: $(CLEAR_FLAGS_TOP_FINAL) $(FLOW_DIR)/lib/run_views.tcl \
    constraints/channelizer.sdc $(CLEAR_FLAGS_B)/beam_port/views/beam_port_%.lib
	@mkdir -p $(@D)
	$(CLEAR_FLAGS_TOP_ENV) FLOW_VIEW=$* $(call run_pnr,$(FLOW_DIR)/lib/run_views.tcl,$(@D)/$*.log)

$(foreach corner,$(VIEWS_CORNERS),$(CLEAR_FLAGS_TOP_VIEWS)/channelizer_$(corner).spef): \
    $(CLEAR_FLAGS_TOP_VIEWS)/channelizer_%.spef: $(CLEAR_FLAGS_TOP_FINAL)
	$(call scale_spef,$(CLEAR_FLAGS_B)/channelizer/final/final.spef,$(VIEWS_CAP_SCALE_$*))

$(foreach mode,$(VIEWS_MODES),$(CLEAR_FLAGS_TOP_VIEWS)/channelizer_$(mode).sdc): \
    $(CLEAR_FLAGS_TOP_VIEWS)/channelizer_%.sdc: $(CLEAR_FLAGS_TOP_FINAL) $(FLOW_DIR)/lib/run_views.tcl \
    constraints/channelizer.sdc
	@mkdir -p $(@D)
	$(CLEAR_FLAGS_TOP_ENV) FLOW_VIEW=sdc SDC_MODE=$* $(call run_pnr,$(FLOW_DIR)/lib/run_views.tcl,$(@D)/$*.log)

$(CLEAR_FLAGS_TOP_VIEWS)/channelizer_capture.sdc: $(CLEAR_FLAGS_TOP_FINAL) $(FLOW_DIR)/lib/run_capture_view.tcl \
    constraints/channelizer_capture.sdc
	@mkdir -p $(@D)
	$(CLEAR_FLAGS_TOP_ENV) $(call run_pnr,$(FLOW_DIR)/lib/run_capture_view.tcl,$(@D)/capture.log)

$(CLEAR_FLAGS_TOP_VIEWS)/channelizer_spares.csv: $(CLEAR_FLAGS_TOP_FINAL) scripts/spares.py \
    $(FLOW_DIR)/channelizer/setup.tcl
	$(PYTHON) scripts/spares.py list channelizer --build $(BUILD) --def $(CLEAR_FLAGS_B)/channelizer/final/final.def \
	    --used $(CLEAR_FLAGS_B)/channelizer/used.csv --out $@

eco-clear_flags-top-views: $(CLEAR_FLAGS_TOP_VIEW_FILES)
	$(call check_views,channelizer release 1.2.1,$(CLEAR_FLAGS_TOP_VIEW_FILES))

# Release 1.2.1's views come with release 1.2's
views: eco-clear_flags-views eco-clear_flags-top-views

.PHONY: eco-clear_flags-top-views

# Sign-off of both changed levels, the partition first, and the project's own checks on what they signed
# Flat timing, budgets, clock levels and capture read the sign-off command's extraction of both changed
# levels, each in folders of their own. The spare check takes each level's list of used spares.
CLEAR_FLAGS_SIGNED := $(BUILD)/signoff
CLEAR_FLAGS_TIMING := TIMING_SOURCE=signoff TIMING_BUILD=$(CLEAR_FLAGS_B)/timing \
    TIMING_KIT_BUILD=$(CLEAR_FLAGS_B)/timing-kit CAPTURE_BUILD=$(CLEAR_FLAGS_B)/timing-capture \
    TIMING_TOP_NETLIST=$(CLEAR_FLAGS_SIGNED)/channelizer_clear_flags/layout/final.v \
    TIMING_PARTITION_NETLIST=$(CLEAR_FLAGS_SIGNED)/beam_port_clear_flags/layout/final.v \
    TIMING_TOP_DEF=$(CLEAR_FLAGS_SIGNED)/channelizer_clear_flags/layout/final.def \
    TIMING_PARTITION_DEF=$(CLEAR_FLAGS_SIGNED)/beam_port_clear_flags/layout/final.def \
    TIMING_TOP_SPEF_slow=$(CLEAR_FLAGS_SIGNED)/channelizer_clear_flags/parasitics/slow_1p08V_125C.spef \
    TIMING_TOP_SPEF_fast=$(CLEAR_FLAGS_SIGNED)/channelizer_clear_flags/parasitics/fast_1p32V_m40C.spef \
    TIMING_PARTITION_SPEF_slow=$(CLEAR_FLAGS_SIGNED)/beam_port_clear_flags/parasitics/slow_1p08V_125C.spef \
    TIMING_PARTITION_SPEF_fast=$(CLEAR_FLAGS_SIGNED)/beam_port_clear_flags/parasitics/fast_1p32V_m40C.spef

eco-clear_flags-timing:
	$(MAKE) -f $(firstword $(MAKEFILE_LIST)) $(CLEAR_FLAGS_TIMING) timing

eco-clear_flags-timing-kit:
	$(MAKE) -f $(firstword $(MAKEFILE_LIST)) $(CLEAR_FLAGS_TIMING) timing-kit

eco-clear_flags-timing-capture:
	$(MAKE) -f $(firstword $(MAKEFILE_LIST)) $(CLEAR_FLAGS_TIMING) timing-capture

# Scan shift through every chain, with the chains that release 1.2 stitched
eco-clear_flags-scan:
	CHECKS_BUILD=$(CLEAR_FLAGS_B)/checks/beam_port $(TCLSH) scripts/scan_shift.tcl \
	    -record $(BUILD)/beam_port/place/place.log beam_port $(CLEAR_FLAGS_B)/beam_port/final/final.v
	CHECKS_BUILD=$(CLEAR_FLAGS_B)/checks/channelizer $(TCLSH) scripts/scan_shift.tcl \
	    -record $(BUILD)/channelizer/place/place.log -partition-record $(BUILD)/beam_port/place/place.log \
	    channelizer $(CLEAR_FLAGS_B)/channelizer/final/final.v $(CLEAR_FLAGS_B)/beam_port/views/beam_port.v

# Spares of each changed level, the used ones against the change's list: make spares-check SPARES_CHANGE=clear_flags
eco-clear_flags-spares:
	$(MAKE) -f $(firstword $(MAKEFILE_LIST)) spares-check SPARES_CHANGE=clear_flags

# Supply entries of the changed top's drop analysis
eco-clear_flags-sources:
	$(PYTHON) scripts/power_sources.py --check $(CLEAR_FLAGS_B)/channelizer/final/final.def \
	    signoff/channelizer_clear_flags.toml

eco-clear_flags-checks: eco-clear_flags-reset-x eco-clear_flags-unit eco-clear_flags-mixed eco-clear_flags-scan \
    eco-clear_flags-spares eco-clear_flags-sources

# The patched copy and its cases come first, since the change's sign-off runs the copy's bench.
CLEAR_FLAGS_STEPS := eco-clear_flags-src eco-clear_flags-layout eco-clear_flags-top-views \
    signoff-beam_port_clear_flags signoff-channelizer_clear_flags eco-clear_flags-timing eco-clear_flags-checks \
    eco-clear_flags-timing-kit eco-clear_flags-timing-capture

.PHONY: eco-clear_flags-timing eco-clear_flags-timing-kit eco-clear_flags-timing-capture eco-clear_flags-scan \
    eco-clear_flags-spares eco-clear_flags-sources eco-clear_flags-checks

include $(CLEAR_FLAGS_DIR)/layout.mk

# Pictures of both changed levels with the spares that the change took marked
$(CLEAR_FLAGS_B)/%/images/spares_used.png: $(CLEAR_FLAGS_B)/%/final/final.odb scripts/spare_image.tcl
	@mkdir -p $(@D)
	FLOW_BLOCK=$* FLOW_BUILD=$(CLEAR_FLAGS_B)/$* SPARE_IMAGE_DEF=$(CLEAR_FLAGS_B)/$*/final/final.def \
	SPARE_IMAGE_USED=$(CLEAR_FLAGS_B)/$*/used.csv SPARE_IMAGE=$@ QT_QPA_PLATFORM=offscreen \
	$(VIEWER_EXE) -gui -threads $(THREADS) -no_splash -exit scripts/spare_image.tcl 2>&1 | tee $(@D)/spares_used.log
	test -s $@

doc-images-clear-flags: $(foreach level,$(CLEAR_FLAGS_LEVELS),$(CLEAR_FLAGS_B)/$(level)/images/spares_used.png)
	for picture in beam_port:480 channelizer:800; do \
	    level=$${picture%:*}; \
	    IMAGE_SOURCE=$(CLEAR_FLAGS_B)/$$level/images/spares_used.png \
	    IMAGE_TARGET=doc/images/$${level}_clear_flags.png \
	    IMAGE_WIDTH=$${picture#*:} klayout -zz -r scripts/doc_images.py || exit 1; \
	done

.PHONY: doc-images-clear-flags
