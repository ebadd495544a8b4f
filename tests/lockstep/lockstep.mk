# Lockstep runs of the current RTL against release 1.2.1

BUILD ?= build
LOCKSTEP_RELEASE ?= 80dbe2a
LOCKSTEP_BUILD ?= $(BUILD)/lockstep
LOCKSTEP_SEEDS ?= 1 2 3
LOCKSTEP_RTL ?= rtl
LOCKSTEP_DIR := $(patsubst %/,%,$(dir $(lastword $(MAKEFILE_LIST))))
LOCKSTEP_REFERENCE := $(LOCKSTEP_BUILD)/reference

# Write the release's RTL from git with every project module renamed to ref_NAME
# Kit cells and the SRAM macro keep their names, because only modules declared in the release's rtl/ are
# renamed. Every whole-word use of such a name is renamed, so no release module can bind to a current one.
lockstep-reference:
	rm -rf $(LOCKSTEP_REFERENCE)
	mkdir -p $(LOCKSTEP_REFERENCE)/original
	set -e; \
	files=$$(git ls-tree --name-only $(LOCKSTEP_RELEASE) rtl/ | grep '\.sv$$'); \
	test -n "$$files"; \
	for file in $$files; do git show $(LOCKSTEP_RELEASE):$$file > $(LOCKSTEP_REFERENCE)/original/$${file#rtl/}; done; \
	modules=$$(sed -n 's/^module \([A-Za-z_0-9]*\).*/\1/p' $(LOCKSTEP_REFERENCE)/original/*.sv | paste -sd '|' -); \
	for file in $(LOCKSTEP_REFERENCE)/original/*.sv; do \
	    sed -E "s/\b($$modules)\b/ref_\1/g" $$file > $(LOCKSTEP_REFERENCE)/$$(basename $$file); \
	done; \
	declared=$$(grep -h '^module ' $(LOCKSTEP_REFERENCE)/*.sv | wc -l); \
	renamed=$$(grep -h '^module ref_' $(LOCKSTEP_REFERENCE)/*.sv | wc -l); \
	echo "lockstep-reference: $(LOCKSTEP_RELEASE), $$renamed of $$declared modules renamed"; \
	test "$$declared" -gt 0 && test "$$declared" -eq "$$renamed"; \
	grep -q '^module ref_channelizer\b' $(LOCKSTEP_REFERENCE)/*.sv; \
	grep -q '^module ref_beam_port\b' $(LOCKSTEP_REFERENCE)/*.sv
	echo "$(LOCKSTEP_RELEASE) ($$(git log -1 --format=%s $(LOCKSTEP_RELEASE)))" > $(LOCKSTEP_REFERENCE)/release.txt

# The top and the partition at every multiplier count, each with every seed
lockstep: lockstep-reference
	LOCKSTEP_BUILD=$(LOCKSTEP_BUILD) LOCKSTEP_SEEDS='$(LOCKSTEP_SEEDS)' LOCKSTEP_RTL=$(LOCKSTEP_RTL) \
	    sh $(LOCKSTEP_DIR)/run_lockstep.sh all

# Bad inputs that the runs must fail on: a current copy whose state register loads a cycle early, a release
# whose partitions clear their flags with every status word, a release folder without its files, and copies of
# the current RTL with one gated register's enable broken, each caught by its own shadow assertion
lockstep-negative: lockstep-reference
	LOCKSTEP_BUILD=$(LOCKSTEP_BUILD) LOCKSTEP_RTL=$(LOCKSTEP_RTL) sh $(LOCKSTEP_DIR)/run_lockstep.sh negative

.PHONY: lockstep-reference lockstep lockstep-negative
