# Flat timing, partition budgets and clock levels

BUILD ?= build
STA ?= sta
TIMING_THREADS ?= 4
TIMING_BUILD ?= $(BUILD)/timing
PDK_ROOT ?= /opt/pdk
FLOW_HOME ?= /opt/orfs/flow
PLATFORM_DIR ?= $(FLOW_HOME)/platforms/ihp-sg13g2
SHELL := /bin/bash
.SHELLFLAGS := -o pipefail -c

# Inputs: the flow's final layouts, or with TIMING_SOURCE=signoff those of a whole sign-off run of both levels
TIMING_SOURCE ?= flow
ifeq ($(TIMING_SOURCE),signoff)
TIMING_TOP_NETLIST ?= $(BUILD)/signoff/channelizer/layout/final.v
TIMING_PARTITION_NETLIST ?= $(BUILD)/signoff/beam_port/layout/final.v
TIMING_TOP_DEF ?= $(BUILD)/signoff/channelizer/layout/final.def
TIMING_PARTITION_DEF ?= $(BUILD)/signoff/beam_port/layout/final.def
TIMING_TOP_SPEF_slow ?= $(BUILD)/signoff/channelizer/parasitics/slow_1p08V_125C.spef
TIMING_TOP_SPEF_fast ?= $(BUILD)/signoff/channelizer/parasitics/fast_1p32V_m40C.spef
TIMING_PARTITION_SPEF_slow ?= $(BUILD)/signoff/beam_port/parasitics/slow_1p08V_125C.spef
TIMING_PARTITION_SPEF_fast ?= $(BUILD)/signoff/beam_port/parasitics/fast_1p32V_m40C.spef
else ifeq ($(TIMING_SOURCE),flow)
TIMING_TOP_NETLIST ?= $(BUILD)/channelizer/final/final.v
TIMING_PARTITION_NETLIST ?= $(BUILD)/beam_port/final/final.v
TIMING_TOP_DEF ?= $(BUILD)/channelizer/final/final.def
TIMING_PARTITION_DEF ?= $(BUILD)/beam_port/final/final.def
TIMING_TOP_SPEF_slow ?= $(TIMING_BUILD)/spef/channelizer_slow.spef
TIMING_TOP_SPEF_fast ?= $(TIMING_BUILD)/spef/channelizer_fast.spef
TIMING_PARTITION_SPEF_slow ?= $(TIMING_BUILD)/spef/beam_port_slow.spef
TIMING_PARTITION_SPEF_fast ?= $(TIMING_BUILD)/spef/beam_port_fast.spef
else
$(error TIMING_SOURCE is flow or signoff, not $(TIMING_SOURCE))
endif

# Corner parasitics from the flow's extraction
# The flow extracts once, at nominal. The corner copies scale every capacitance through the SPEF unit, by 1.12
# for the slow corner (max RC) and 0.88 for the fast one (min RC), which is the spread of the sign-off
# extraction's corner files for this kit. Resistance stays nominal there too.
TIMING_CAP_SCALE_slow := 1.12
TIMING_CAP_SCALE_fast := 0.88

$(TIMING_BUILD)/spef/channelizer_%.spef: $(BUILD)/channelizer/final/final.odb
	@mkdir -p $(@D)
	head -40 $(BUILD)/channelizer/final/final.spef | grep -qx '\*C_UNIT 1 PF'
	sed '1,40s/^\*C_UNIT 1 PF$$/*C_UNIT $(TIMING_CAP_SCALE_$*) PF/' $(BUILD)/channelizer/final/final.spef > $@.new
	head -40 $@.new | grep -qx '\*C_UNIT $(TIMING_CAP_SCALE_$*) PF'
	mv $@.new $@

$(TIMING_BUILD)/spef/beam_port_%.spef: $(BUILD)/beam_port/final/final.odb
	@mkdir -p $(@D)
	head -40 $(BUILD)/beam_port/final/final.spef | grep -qx '\*C_UNIT 1 PF'
	sed '1,40s/^\*C_UNIT 1 PF$$/*C_UNIT $(TIMING_CAP_SCALE_$*) PF/' $(BUILD)/beam_port/final/final.spef > $@.new
	head -40 $@.new | grep -qx '\*C_UNIT $(TIMING_CAP_SCALE_$*) PF'
	mv $@.new $@

# Inputs of one corner's session
# timing_inputs: corner
timing_inputs = $(TIMING_TOP_NETLIST) $(TIMING_PARTITION_NETLIST) $(TIMING_TOP_SPEF_$(1)) \
    $(TIMING_PARTITION_SPEF_$(1)) constraints/channelizer.sdc scripts/flat_timing.tcl

# run_timing: script, mode, corner, log, other settings
define run_timing
	@mkdir -p $(dir $(4))
	TIMING_BUILD=$(TIMING_BUILD) $(5) TIMING_MODE=$(2) TIMING_CORNER=$(3) PDK_ROOT=$(PDK_ROOT) PLATFORM_DIR=$(PLATFORM_DIR) \
	TIMING_TOP_NETLIST=$(TIMING_TOP_NETLIST) TIMING_PARTITION_NETLIST=$(TIMING_PARTITION_NETLIST) \
	TIMING_TOP_SPEF=$(TIMING_TOP_SPEF_$(3)) TIMING_PARTITION_SPEF=$(TIMING_PARTITION_SPEF_$(3)) \
	TIMING_TOP_DEF=$(TIMING_TOP_DEF) TIMING_PARTITION_DEF=$(TIMING_PARTITION_DEF) \
	$(STA) -threads $(TIMING_THREADS) -no_splash -exit $(1) 2>&1 | tee $(4)
endef

# Flat timing, one session a mode and corner
# timing_session: mode, corner
define timing_session
$(TIMING_BUILD)/flat/$(1)_$(2).pass: $(call timing_inputs,$(2))
	$$(call run_timing,scripts/flat_timing.tcl,$(1),$(2),$(TIMING_BUILD)/flat/$(1)_$(2).log) && touch $$@
endef

TIMING_SESSIONS := func_slow func_fast shift_slow shift_fast
$(foreach mode,func shift,$(foreach corner,slow fast,$(eval $(call timing_session,$(mode),$(corner)))))

# Partition budgets and bus plan
# The plan takes its slacks from the functional sessions' bus tables, which the script checks against their
# inputs. Make does not tie the two, so that a negative slack in the flat timing still lets the budgets run.
$(TIMING_BUILD)/budgets/slow.pass: $(call timing_inputs,slow) $(TIMING_TOP_DEF) $(TIMING_PARTITION_DEF) \
    scripts/check_budgets.tcl
	$(call run_timing,scripts/check_budgets.tcl,func,slow,$(TIMING_BUILD)/budgets/slow.log) && touch $@

$(TIMING_BUILD)/budgets/fast.pass: $(call timing_inputs,fast) scripts/check_budgets.tcl
	$(call run_timing,scripts/check_budgets.tcl,func,fast,$(TIMING_BUILD)/budgets/fast.log) && touch $@

# Clock arrival at both levels
# timing_clocks: corner
define timing_clocks
$(TIMING_BUILD)/clocks/$(1).pass: $(call timing_inputs,$(1)) scripts/clock_levels.tcl
	$$(call run_timing,scripts/clock_levels.tcl,func,$(1),$(TIMING_BUILD)/clocks/$(1).log) && touch $$@
endef

$(foreach corner,slow fast,$(eval $(call timing_clocks,$(corner))))

# Flat timing with the kit's later cell Liberty
# Sign-off, the flow and the sessions above read the layout platform's cells. These sessions read the kit's
# later revision on the same layouts and parasitics, each in a folder of its own, and the layouts must meet
# both. A session passes when its log gives the verdict PASS and it wrote its summary. A negative slack, a
# verdict missing from the log or a missing summary fails it.
TIMING_KIT_BUILD ?= $(BUILD)/timing-kit

define timing_kit_session
$(TIMING_KIT_BUILD)/flat/$(1)_$(2).pass: $(call timing_inputs,$(2))
	rm -f $$@ $(TIMING_KIT_BUILD)/flat/$(1)_$(2)/summary.txt
	-$$(call run_timing,scripts/flat_timing.tcl,$(1),$(2),$(TIMING_KIT_BUILD)/flat/$(1)_$(2).log,TIMING_BUILD=$(TIMING_KIT_BUILD) TIMING_CELL_LIBERTY=kit)
	grep -q '^timing: \(PASS\|FAIL\) $(1) $(2)' $(TIMING_KIT_BUILD)/flat/$(1)_$(2).log
	test -s $(TIMING_KIT_BUILD)/flat/$(1)_$(2)/summary.txt
	grep -q '^timing: PASS $(1) $(2)$$$$' $(TIMING_KIT_BUILD)/flat/$(1)_$(2).log
	touch $$@
endef

$(foreach mode,func shift,$(foreach corner,slow fast,$(eval $(call timing_kit_session,$(mode),$(corner)))))

# Partition budgets and clock levels with the same revision, from its own functional sessions
KIT_SETTINGS := TIMING_BUILD=$(TIMING_KIT_BUILD) TIMING_CELL_LIBERTY=kit

$(TIMING_KIT_BUILD)/budgets/slow.pass: $(call timing_inputs,slow) $(TIMING_TOP_DEF) $(TIMING_PARTITION_DEF) \
    scripts/check_budgets.tcl
	$(call run_timing,scripts/check_budgets.tcl,func,slow,$(TIMING_KIT_BUILD)/budgets/slow.log,$(KIT_SETTINGS)) && touch $@

$(TIMING_KIT_BUILD)/budgets/fast.pass: $(call timing_inputs,fast) scripts/check_budgets.tcl
	$(call run_timing,scripts/check_budgets.tcl,func,fast,$(TIMING_KIT_BUILD)/budgets/fast.log,$(KIT_SETTINGS)) && touch $@

define timing_kit_clocks
$(TIMING_KIT_BUILD)/clocks/$(1).pass: $(call timing_inputs,$(1)) scripts/clock_levels.tcl
	$$(call run_timing,scripts/clock_levels.tcl,func,$(1),$(TIMING_KIT_BUILD)/clocks/$(1).log,$(KIT_SETTINGS)) && touch $$@
endef

$(foreach corner,slow fast,$(eval $(call timing_kit_clocks,$(corner))))

timing-kit-sessions: $(foreach session,$(TIMING_SESSIONS),$(TIMING_KIT_BUILD)/flat/$(session).pass)

timing-kit-budgets: $(foreach corner,slow fast,$(TIMING_KIT_BUILD)/budgets/$(corner).pass \
    $(TIMING_KIT_BUILD)/clocks/$(corner).pass)

# Every session runs, and the summaries are read, whether or not one missed
# The budgets and clock levels read the functional sessions' bus tables, so they run after them.
timing-kit:
	$(MAKE) -k -f $(firstword $(MAKEFILE_LIST)) timing-kit-sessions; status=$$?; \
	$(MAKE) -k -f $(firstword $(MAKEFILE_LIST)) timing-kit-budgets || status=1; \
	echo "flat timing with the kit's cell Liberty:"; \
	grep -h 'all paths' $(foreach session,$(TIMING_SESSIONS),$(TIMING_KIT_BUILD)/flat/$(session)/summary.txt) || status=1; \
	exit $$status

timing-spef: $(foreach corner,slow fast,$(TIMING_TOP_SPEF_$(corner)) $(TIMING_PARTITION_SPEF_$(corner)))

timing-flat: $(foreach session,$(TIMING_SESSIONS),$(TIMING_BUILD)/flat/$(session).pass)
	@cat $(foreach session,$(TIMING_SESSIONS),$(TIMING_BUILD)/flat/$(session)/summary.txt)

timing-budgets: $(TIMING_BUILD)/budgets/slow.pass $(TIMING_BUILD)/budgets/fast.pass

timing-clocks: $(TIMING_BUILD)/clocks/slow.pass $(TIMING_BUILD)/clocks/fast.pass

# Budgets run after the flat timing, whether or not it passed
timing:
	$(MAKE) -k -f $(firstword $(MAKEFILE_LIST)) timing-flat; status=$$?; \
	$(MAKE) -k -f $(firstword $(MAKEFILE_LIST)) timing-budgets timing-clocks || status=1; \
	exit $$status

timing-clean:
	rm -rf $(TIMING_BUILD)/flat $(TIMING_BUILD)/budgets $(TIMING_BUILD)/clocks $(TIMING_BUILD)/spef \
	    $(TIMING_BUILD)/bus_plan.rst

.PHONY: timing-kit timing-kit-sessions timing-kit-budgets timing-spef timing-flat timing-budgets timing-clocks timing timing-clean
