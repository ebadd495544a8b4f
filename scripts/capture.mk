# Flat timing of the scan capture cycle

# Capture is checked at the shift clock of its constraints with both cell Liberty revisions, the layout
# platform's and the kit's later one, and analysed at the functional clock. The at-speed sessions report the
# fastest capture clock that passes, and fail only when they stop before their summary.
CAPTURE_BUILD ?= $(BUILD)/timing-capture
CAPTURE_AT_SPEED := 7.2727
CAPTURE_LIBERTIES := platform kit
CAPTURE_SESSIONS := $(foreach liberty,$(CAPTURE_LIBERTIES),$(foreach corner,slow fast,$(liberty)/capture/$(corner)))

# Inputs of one corner's capture session
# capture_inputs: corner
capture_inputs = $(TIMING_TOP_NETLIST) $(TIMING_PARTITION_NETLIST) $(TIMING_TOP_SPEF_$(1)) \
    $(TIMING_PARTITION_SPEF_$(1)) constraints/channelizer_capture.sdc scripts/flat_timing.tcl \
    scripts/capture_timing.tcl

# Check and at-speed analysis of one Liberty revision and corner
# capture_session: liberty, corner
define capture_session
$(CAPTURE_BUILD)/$(1)/capture/$(2)_check.pass: $(call capture_inputs,$(2))
	rm -f $(CAPTURE_BUILD)/$(1)/capture/$(2)_check/summary.txt
	$$(call run_timing,scripts/capture_timing.tcl,capture,$(2),$(CAPTURE_BUILD)/$(1)/capture/$(2)_check.log,TIMING_BUILD=$(CAPTURE_BUILD)/$(1) TIMING_CELL_LIBERTY=$(1) TIMING_CAPTURE=check SDC_CAPTURE_PERIOD=) && touch $$@

$(CAPTURE_BUILD)/$(1)/capture/$(2)_at_speed.done: $(call capture_inputs,$(2))
	rm -f $(CAPTURE_BUILD)/$(1)/capture/$(2)_at_speed/summary.txt
	-$$(call run_timing,scripts/capture_timing.tcl,capture,$(2),$(CAPTURE_BUILD)/$(1)/capture/$(2)_at_speed.log,TIMING_BUILD=$(CAPTURE_BUILD)/$(1) TIMING_CELL_LIBERTY=$(1) TIMING_CAPTURE=at_speed SDC_CAPTURE_PERIOD=$(CAPTURE_AT_SPEED))
	grep -q '^timing: DONE capture $(2) at speed' $(CAPTURE_BUILD)/$(1)/capture/$(2)_at_speed.log
	test -s $(CAPTURE_BUILD)/$(1)/capture/$(2)_at_speed/summary.txt
	touch $$@
endef

$(foreach liberty,$(CAPTURE_LIBERTIES),$(foreach corner,slow fast,$(eval $(call capture_session,$(liberty),$(corner)))))

capture-sessions: $(foreach session,$(CAPTURE_SESSIONS),$(CAPTURE_BUILD)/$(session)_check.pass \
    $(CAPTURE_BUILD)/$(session)_at_speed.done)

# Every session runs whatever another gave, then each prints its main rows
timing-capture:
	$(MAKE) -k -f $(firstword $(MAKEFILE_LIST)) capture-sessions; status=$$?; \
	for session in $(CAPTURE_SESSIONS); do \
	    for clock in check at_speed; do \
	        summary=$(CAPTURE_BUILD)/$${session}_$$clock/summary.txt; \
	        echo "capture: $${session%%/*} $${session##*/} $$clock"; \
	        if [ -s $$summary ]; then \
	            grep -e 'all paths' -e 'recovery' -e 'pulse' -e 'between registers' -e 'scan_en' -e 'fastest' $$summary; \
	        else echo "    no summary"; status=1; fi; \
	    done; \
	    grep -h '^timing: \(PASS\|FAIL\)' $(CAPTURE_BUILD)/$${session}_check.log 2>/dev/null || true; \
	done; \
	exit $$status

timing-capture-clean:
	rm -rf $(CAPTURE_BUILD)

.PHONY: capture-sessions timing-capture timing-capture-clean
