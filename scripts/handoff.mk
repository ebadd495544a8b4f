# Hand-off documents from the closing run

BUILD ?= build
PYTHON ?= python3
TIMING_BUILD ?= $(BUILD)/timing
HANDOFF_PARTITION_DEF ?= $(BUILD)/beam_port/final/final.def
HANDOFF_TOP_DEF ?= $(BUILD)/channelizer/final/final.def

# RUN names the layout and timing runs, COMMIT the commit they were made on
handoff-docs:
	@test -n "$(RUN)" || { echo "handoff: set RUN, for example RUN='runs 015 and 016'"; exit 1; }
	@test -n "$(COMMIT)" || { echo "handoff: set COMMIT to the commit of the run"; exit 1; }
	$(PYTHON) scripts/partition_pins.py --partition $(HANDOFF_PARTITION_DEF) --top $(HANDOFF_TOP_DEF) \
	    --settings flow/beam_port/setup.tcl --run "$(RUN)" --commit "$(COMMIT)" --output doc/partition_pins.rst
	$(PYTHON) scripts/partition_budgets.py --slow $(TIMING_BUILD)/budgets/slow.log \
	    --fast $(TIMING_BUILD)/budgets/fast.log --run "$(RUN)" --commit "$(COMMIT)" \
	    --output doc/partition_budgets.rst
	$(PYTHON) scripts/bus_slack.py --flat $(TIMING_BUILD)/flat --run "$(RUN)" --commit "$(COMMIT)" \
	    --output doc/bus_slack.rst

.PHONY: handoff-docs
