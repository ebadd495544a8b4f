# Power figures from the sign-off runs

BUILD ?= build
PYTHON ?= python3
POWER_BUILD ?= $(BUILD)/power

# Partition runs with a west and an east instance's activity, and the top's run
POWER_WEST ?= $(BUILD)/signoff/beam_port
POWER_EAST ?= $(BUILD)/signoff/beam_port_east
POWER_TOP ?= $(BUILD)/signoff/channelizer

# Subsystem total; POWER_MAX=MW makes it a check, and POWER_ACCEPT=KEY lets a total above it stand when
# signoff/pending holds a row under that key
power-subsystem:
	$(PYTHON) scripts/power_subsystem.py --west $(POWER_WEST) --east $(POWER_EAST) --top $(POWER_TOP) \
	    $(if $(POWER_MAX),--max $(POWER_MAX)) $(if $(POWER_ACCEPT),--accept $(POWER_ACCEPT))

# Class, unit and register group of one level
power-breakdown-%:
	mkdir -p $(POWER_BUILD)
	$(PYTHON) scripts/power_breakdown.py $(BUILD)/signoff/$* $(BUILD)/$*/final/final.v \
	    --output $(POWER_BUILD)/breakdown_$*.rst

# Open share of each clock gate; GATE_PLAN=FILE compares it with a plan
gate-share-%:
	mkdir -p $(POWER_BUILD)
	$(PYTHON) scripts/gate_share.py $(BUILD)/signoff/$* $(BUILD)/$*/final/final.v \
	    --output $(POWER_BUILD)/gates_$*.csv $(if $(GATE_PLAN),--plan $(GATE_PLAN))

# Leakage of both levels at the typical corner and at 125 C, against release 1.2.1's
POWER_SLOW_CORNER := slow_1p08V_125C
leakage-check:
	$(SIGNOFF) run signoff/beam_port.toml -D power_corner=$(POWER_SLOW_CORNER) -j $(SIGNOFF_JOBS) --only power \
	    --out $(BUILD)/signoff/beam_port_slow
	$(SIGNOFF) run signoff/channelizer.toml -D power_corner=$(POWER_SLOW_CORNER) -j $(SIGNOFF_JOBS) --only power \
	    --out $(BUILD)/signoff/channelizer_slow
	$(PYTHON) scripts/leakage_check.py beam_port:typ=$(BUILD)/signoff/beam_port \
	    beam_port:slow=$(BUILD)/signoff/beam_port_slow channelizer:typ=$(BUILD)/signoff/channelizer \
	    channelizer:slow=$(BUILD)/signoff/channelizer_slow

.PHONY: power-subsystem leakage-check
