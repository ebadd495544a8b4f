# Project checks: four-state reset and scan shift

BUILD ?= build
TCLSH ?= tclsh
SCAN_STAGE ?= final

# Four-state reset check of the RTL top
check-reset-x:
	CHECKS_BUILD=$(BUILD)/checks $(TCLSH) scripts/check_reset_x.tcl

# Scan shift through every chain of each level's stitched netlist
# These read what the flow has written and build nothing, so run them after the flow.
scan-shift-beam_port:
	CHECKS_BUILD=$(BUILD)/checks $(TCLSH) scripts/scan_shift.tcl beam_port \
	    $(BUILD)/beam_port/$(SCAN_STAGE)/$(SCAN_STAGE).v

scan-shift-channelizer:
	CHECKS_BUILD=$(BUILD)/checks $(TCLSH) scripts/scan_shift.tcl channelizer \
	    $(BUILD)/channelizer/$(SCAN_STAGE)/$(SCAN_STAGE).v $(BUILD)/beam_port/views/beam_port.v

scan-shift: scan-shift-beam_port scan-shift-channelizer

# Spare cells of each level's final layout against its settings, and unchanged since placement
# SPARES_CHANGE names a metal-only change under eco/: its changed layouts are checked instead,
# the spares that it used against its list of used spare pins.
SPARES_CHANGE ?=
SPARES_FINAL = $(if $(SPARES_CHANGE),$(BUILD)/eco/$(SPARES_CHANGE)/$*,$(BUILD)/$*)/final/final.def
SPARES_USED = $(if $(SPARES_CHANGE),--used $(BUILD)/eco/$(SPARES_CHANGE)/$*/used.csv)

spares-check-%:
	$(PYTHON) scripts/spares.py check $* --build $(BUILD) --def $(SPARES_FINAL) \
	    --placed $(BUILD)/$*/place/place.def $(SPARES_USED)

spares-check: spares-check-beam_port spares-check-channelizer

checks: check-reset-x scan-shift spares-check

.PHONY: check-reset-x scan-shift-beam_port scan-shift-channelizer scan-shift spares-check checks
