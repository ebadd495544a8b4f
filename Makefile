# nevis-dtp channelizer

include flow/flow.mk
include scripts/checks.mk
include scripts/timing.mk
include scripts/capture.mk
include scripts/handoff.mk
include eco/spares.mk
include scripts/power.mk
include tests/lockstep/lockstep.mk

SIGNOFF ?= signoff
SIGNOFF_JOBS ?= 8
SIGNOFF_RECORD ?= --record
PYTHON ?= python3
LEVELS := beam_port channelizer

.DEFAULT_GOAL := test

# Reference model and generated cases
model:
	$(PYTHON) model/check.py

cases:
	$(PYTHON) tests/gen_cases.py

# The committed cases must be exactly what the generator writes
cases-check:
	rm -rf $(BUILD)/cases
	$(PYTHON) tests/gen_cases.py --out $(BUILD)/cases > /dev/null
	diff -r $(BUILD)/cases tests/cases

# Unit tests of the stream units, the switch and the signal processing
# The reset select bench reads the reset logic of both synthesized netlists.
unit: beam_port-synth channelizer-synth
	$(MAKE) -C tests/unit/stream all
	$(MAKE) -C tests/unit/switch all
	$(MAKE) -C tests/unit/dsp all

# Bench, design description and lock through the sign-off command, both levels
bench:
	$(SIGNOFF) run signoff/channelizer.toml -j $(SIGNOFF_JOBS) --only lock,design,bench --out $(BUILD)/signoff/channelizer.bench
	$(SIGNOFF) run signoff/beam_port.toml -j $(SIGNOFF_JOBS) --only lock,design,bench --out $(BUILD)/signoff/beam_port.bench

mutants:
	$(SIGNOFF) run signoff/channelizer.toml -j $(SIGNOFF_JOBS) --only lock,design,bench,coverage,mutants --out $(BUILD)/signoff/channelizer.mutants
	$(SIGNOFF) run signoff/beam_port.toml -j $(SIGNOFF_JOBS) --only lock,design,bench,coverage,mutants --out $(BUILD)/signoff/beam_port.mutants

# Constraints of each level on its synthesized netlist
early-synth: beam_port-synth channelizer-synth
	$(SIGNOFF) run signoff/beam_port.toml -j $(SIGNOFF_JOBS) --early $(BUILD)/beam_port/synth/synth.v --out $(BUILD)/signoff/beam_port.early_synth
	$(SIGNOFF) run signoff/channelizer.toml -j $(SIGNOFF_JOBS) --early $(BUILD)/channelizer/synth/synth.v --out $(BUILD)/signoff/channelizer.early_synth

# What CI runs on every landing
ci: model cases-check check-reset-x mutants lockstep flow-ci early-synth equiv-place

# The README's test command
test: ci

# Whole sign-off: both levels to GDS with their views, the sign-off command at each level, partition first,
# then the project's own checks on what it signed, flat timing with the kit's later cell Liberty, and scan
# capture with both revisions
# Every step runs whatever an earlier one gave, and the target fails at the end if any step failed.
SIGNOFF_STEPS := signoff-beam_port signoff-beam_port_east signoff-channelizer signoff-sources power-check \
    timing checks timing-kit timing-capture lockstep
SIGNOFF_LOG := $(BUILD)/signoff/steps.txt

signoff: flow-final beam_port-views channelizer-views
	@mkdir -p $(dir $(SIGNOFF_LOG)); : > $(SIGNOFF_LOG)
	@for step in $(SIGNOFF_STEPS); do \
	    if $(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) TIMING_SOURCE=signoff $$step; then result=PASS; else result=FAIL; fi; \
	    echo "$$result $$step" | tee -a $(SIGNOFF_LOG); \
	done
	@echo "make signoff:"; cat $(SIGNOFF_LOG)
	@! grep -q '^FAIL' $(SIGNOFF_LOG)

# Items that a level's sign-off step accepts by name: the power goals of release 1.3, missed after three
# attempts (signoff/pending, run 045)
SIGNOFF_ACCEPT_beam_port := --accept goals:power_mw
SIGNOFF_ACCEPT_beam_port_east := --accept goals:power_mw
SIGNOFF_ACCEPT_channelizer := --accept goals:power_mw
POWER_SUBSYSTEM_ACCEPT := power-subsystem

# One level's whole sign-off
# SIGNOFF PASS counts as passed, and so does OPEN where every open item is a fault of the command or an item
# that SIGNOFF_ACCEPT_LEVEL names exactly (--accept CHECK:ITEM), such as a goal missed after three attempts.
signoff-%:
	$(SIGNOFF) run signoff/$*.toml -j $(SIGNOFF_JOBS) $(SIGNOFF_RECORD) | tee $(BUILD)/signoff/$*.verdict.log
	tail -1 $(BUILD)/signoff/$*.verdict.log | grep -q '^SIGNOFF \(PASS\|OPEN\) '
	$(PYTHON) scripts/signoff_verdict.py --open-on-tool $(SIGNOFF_ACCEPT_$*) $(BUILD)/signoff/$*/report.json

# The partition's power check and goals with an east instance's activity, whose feedthroughs carry data
signoff-beam_port_east:
	$(SIGNOFF) run signoff/beam_port.toml -D side=_east -j $(SIGNOFF_JOBS) --only placement,power,goals \
	    --out $(BUILD)/signoff/beam_port_east | tee $(BUILD)/signoff/beam_port_east.verdict.log
	tail -1 $(BUILD)/signoff/beam_port_east.verdict.log | grep -q '^SIGNOFF \(PARTIAL\|OPEN\|FAIL\) '
	$(PYTHON) scripts/signoff_verdict.py --partial $(SIGNOFF_ACCEPT_beam_port_east) \
	    $(BUILD)/signoff/beam_port_east/report.json

# Subsystem power, two west and two east partitions and the spine, at most 85% of release 1.2.1's 333.34 mW,
# the clock gates' open shares against the plan at both levels, and leakage at the typical corner and at
# 125 C no higher than release 1.2.1's
POWER_SUBSYSTEM_MAX := 283.34
power-check:
	@failed=0; \
	$(MAKE) --no-print-directory power-subsystem POWER_MAX=$(POWER_SUBSYSTEM_MAX) \
	    POWER_ACCEPT=$(POWER_SUBSYSTEM_ACCEPT) || failed=1; \
	$(MAKE) --no-print-directory gate-share-beam_port GATE_PLAN=doc/gate_plan_beam_port.csv || failed=1; \
	$(MAKE) --no-print-directory gate-share-channelizer GATE_PLAN=doc/gate_plan_channelizer.csv || failed=1; \
	$(MAKE) --no-print-directory leakage-check || failed=1; \
	exit $$failed

# Report excerpts of sign-off runs for doc/signoff/: RUN names the run and commit, NAMES the runs' folders
# under build/signoff/ (each with NAME.verdict.log beside it)
SIGNOFF_EXCERPTS ?= beam_port channelizer
doc-signoff:
	@test -n "$(RUN)" || { echo "doc-signoff: set RUN, for example RUN='run 041 (make signoff on 960997f)'"; exit 1; }
	for name in $(SIGNOFF_EXCERPTS); do \
	    $(PYTHON) scripts/signoff_excerpt.py --log $(BUILD)/signoff/$$name.verdict.log \
	        --report $(BUILD)/signoff/$$name/report.json --build $(BUILD) --title "Sign-off of $$name" --run "$(RUN)" \
	        --out doc/signoff/$$name.rst || exit 1; \
	done

# The supply entries given to the top's drop analysis must be the ends of its TopMetal2 straps
signoff-sources:
	$(PYTHON) scripts/power_sources.py --check $(BUILD)/channelizer/final/final.def signoff/channelizer.toml

# Pictures of both routed levels for the documents, scaled from the flow's final stage pictures
doc-images: $(BUILD)/beam_port/images/final.png $(BUILD)/channelizer/images/final.png
	for picture in beam_port:480 channelizer:800; do \
	    level=$${picture%:*}; \
	    IMAGE_SOURCE=$(BUILD)/$$level/images/final.png IMAGE_TARGET=doc/images/$${level}_final.png \
	    IMAGE_WIDTH=$${picture#*:} klayout -zz -r scripts/doc_images.py || exit 1; \
	done

# Pictures of both routed levels with their spare cells marked
$(BUILD)/%/images/spares.png: $(BUILD)/%/final/final.odb scripts/spare_image.tcl
	@mkdir -p $(@D)
	FLOW_BLOCK=$* FLOW_BUILD=$(BUILD)/$* SPARE_IMAGE_DEF=$(BUILD)/$*/final/final.def SPARE_IMAGE=$@ \
	QT_QPA_PLATFORM=offscreen $(VIEWER_EXE) -gui -threads $(THREADS) -no_splash -exit scripts/spare_image.tcl \
	    2>&1 | tee $(@D)/spares.log
	test -s $@

doc-images-spares: $(BUILD)/beam_port/images/spares.png $(BUILD)/channelizer/images/spares.png
	for picture in beam_port:480 channelizer:800; do \
	    level=$${picture%:*}; \
	    IMAGE_SOURCE=$(BUILD)/$$level/images/spares.png IMAGE_TARGET=doc/images/$${level}_spares.png \
	    IMAGE_WIDTH=$${picture#*:} klayout -zz -r scripts/doc_images.py || exit 1; \
	done

.PHONY: signoff-beam_port_east power-check doc-signoff doc-images-spares model cases cases-check unit bench mutants early-synth ci test signoff signoff-sources doc-images
