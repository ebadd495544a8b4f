# nevis-dtp channelizer

include flow/flow.mk
include scripts/checks.mk
include scripts/timing.mk

SIGNOFF ?= signoff
SIGNOFF_JOBS ?= 8
PYTHON ?= python3
LEVELS := beam_port channelizer

.DEFAULT_GOAL := test

# Reference model and generated cases
model:
	$(PYTHON) model/check.py

cases:
	$(PYTHON) tests/gen_cases.py

# Unit tests of the stream units, the switch and the signal processing
unit:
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
ci: model check-reset-x mutants flow-ci early-synth equiv-place

# The README's test command
test: ci

# Whole sign-off of both levels from a clean build, partition first
signoff: flow-final
	$(SIGNOFF) run signoff/beam_port.toml -j $(SIGNOFF_JOBS)
	$(SIGNOFF) run signoff/channelizer.toml -j $(SIGNOFF_JOBS)

.PHONY: model cases unit bench mutants early-synth ci test signoff
