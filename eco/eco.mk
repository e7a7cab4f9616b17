# LATE CHANGE: PATCHED SOURCES
# The frozen RTL, model, bench and cases stay as they are. The late change is a set of
# patches in eco/, applied in name order to a copy under build/eco/src. The copy is made
# again when the content of a patch or of a patched folder changes.
ECO_ROOT    := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)
ECO_BUILD   ?= $(ECO_ROOT)/build/eco
ECO_SRC      = $(ECO_BUILD)/src
ECO_PATCHES  = $(sort $(wildcard $(ECO_ROOT)/eco/*.patch))
ECO_FOLDERS  = rtl tb model tests/cases

.PHONY: eco-sources
eco-sources:
	@cd $(ECO_ROOT); sum=$$(cat $(ECO_PATCHES) /dev/null | sha256sum | cut -d' ' -f1)-$$(find $(ECO_FOLDERS) -type f | sort | xargs cat | sha256sum | cut -d' ' -f1); \
	if [ -f $(ECO_SRC)/.stamp ] && [ "$$(cat $(ECO_SRC)/.stamp)" = "$$sum" ]; then exit 0; fi; \
	rm -rf $(ECO_SRC); mkdir -p $(ECO_SRC)/tests; \
	cp -r rtl tb model $(ECO_SRC)/; cp -r tests/cases $(ECO_SRC)/tests/; \
	for patch in $(ECO_PATCHES); do echo "apply $$(basename $$patch)"; patch -d $(ECO_SRC) -p1 -s --no-backup-if-mismatch < $$patch; done; \
	echo $$sum > $(ECO_SRC)/.stamp

# THE CHANGE ON THE BASE'S ROUTED TOP
# The patch rewires spare cells and reroutes the nets whose pins changed. Some of them are long
# nets of the base with wiring up to M7 (the arbiters' output registers to the port FIFOs), so
# the change routes on M2 to M7.
ECO_ROUTE_PATCHED_DEF ?= $(ECO_BUILD)/map/patched.def
ECO_ROUTE_MIN_LAYER   ?= M2
ECO_ROUTE_MAX_LAYER   ?= M7

.PHONY: change-top
change-top:
	$(MAKE) eco-patch
	$(MAKE) eco-route
	$(MAKE) eco-route-masks
	$(MAKE) handoff-eco
