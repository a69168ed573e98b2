# ECO 1: release 1.1's RTL and testbench with the patches of eco/eco1, in a copy under build/eco1

ECO1_DIR := $(CURDIR)/build/eco1
ECO1_RTL := $(patsubst %,$(ECO1_DIR)/%,$(shell sed -n 's/^ *"\(rtl\/[a-z0-9_]*\.sv\)",\{0,1\}$$/\1/p' design.json))
ECO1_INPUTS := $(wildcard rtl/*.sv tb/*.sv)

.PHONY: eco1-sources eco1-unpatched

eco1-sources: $(ECO1_DIR)/patched

$(ECO1_RTL): $(ECO1_DIR)/patched ;

# A patch that does not apply exactly stops the build
$(ECO1_DIR)/patched: eco/eco1/rtl.patch eco/eco1/tb.patch $(ECO1_INPUTS)
	rm -rf $(ECO1_DIR)/rtl $(ECO1_DIR)/tb $@
	mkdir -p $(ECO1_DIR)
	cp -r rtl tb $(ECO1_DIR)/
	patch -d $(ECO1_DIR) -p1 -s -N -F 0 -r - --no-backup-if-mismatch < eco/eco1/rtl.patch
	patch -d $(ECO1_DIR) -p1 -s -N -F 0 -r - --no-backup-if-mismatch < eco/eco1/tb.patch
	touch $@

# The patched testbench on release 1.1's RTL, for the fault that shows the bench failing
eco1-unpatched:
	rm -rf $(ECO1_DIR)/rtl $(ECO1_DIR)/tb $(ECO1_DIR)/patched
	mkdir -p $(ECO1_DIR)
	cp -r rtl tb $(ECO1_DIR)/
	patch -d $(ECO1_DIR) -p1 -s -N -F 0 -r - --no-backup-if-mismatch < eco/eco1/tb.patch
