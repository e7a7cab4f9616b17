# Build, test and sign-off of qai_top and qai_slice.
SHELL := /bin/bash
.SHELLFLAGS := -eo pipefail -c
.DEFAULT_GOAL := help

ROOT := $(abspath .)
BUILD := build
PYTHON ?= python3
THREADS ?= 4

.PHONY: help
help:
	@echo "make test              CI checks: bench, slice through placement, equivalence, early sign-off, own checks"
	@echo "make model             protocol models (Murphi), outside CI"
	@echo "make synth-slice       slice netlist; synth-top for the top"
	@echo "make place-slice       slice through detailed placement; place-top for the top"
	@echo "make reset-sim         four-state reset simulation; scan-sim-slice and scan-sim-top for the chains"
	@echo "make pin-tables        doc/pin_order.rst from the pin-order files"
	@echo "make handoff           views of the slice and the top in build/handoff, with MANIFEST.txt"

# PROTOCOL MODELS
MODELS := slot_link merge_window

.PHONY: model
model: $(addprefix $(BUILD)/model/,$(addsuffix .pass,$(MODELS)))

# The slot model's deadlock check is an invariant of its own, because the sender and reset can always move.
MODEL_FLAGS_slot_link := --deadlock-detection off
MODEL_FLAGS_merge_window := --pack-state off

$(BUILD)/model/%.pass: model/%.m
	mkdir -p $(BUILD)/model
	rumur --threads 2 $(MODEL_FLAGS_$*) --output $(BUILD)/model/$*.c $<
	cc -std=c11 -O2 -mcx16 -o $(BUILD)/model/$* $(BUILD)/model/$*.c -lpthread
	timeout 300 $(BUILD)/model/$* > $(BUILD)/model/$*.log 2>&1 || (tail -40 $(BUILD)/model/$*.log; exit 1)
	grep -v "states explored" $(BUILD)/model/$*.log | tail -12
	grep -q 'No error found' $(BUILD)/model/$*.log
	touch $@

# SYNTHESIS, LAYOUT, EQUIVALENCE AND OWN SIMULATIONS
include tools/synth.mk
include tools/pnr.mk
include tools/pnr_top.mk
include tools/equivalence.mk
include tools/checks.mk
include scripts/targets.mk
include tools/handoff.mk
include tools/leakage.mk
include tools/hold_trim.mk
include scripts/repeaters.mk
include formal/mutants/proofs.mk
include scripts/dropin.mk

# CONTINUOUS INTEGRATION
.PHONY: test
test:
	THREADS=$(THREADS) scripts/ci.sh

# DOCUMENTS
# The pin tables are generated, and tests/test_pin_tables.py fails on a stale copy.
.PHONY: pin-tables
pin-tables:
	$(PYTHON) scripts/pin_tables.py -o doc/pin_order.rst

# HAND-OFF
# Each view session writes the constraints that it read as <block>.sdc, collected as
# <block>.model.sdc. The mode constraints under constraints/ need the sign-off command's SDC
# helper, so the hand-off gets them as the timer writes them for each corner, once they have
# timed the final layouts exactly as their sources did (tools/handoff.mk).
HANDOFF ?= $(BUILD)/handoff
HANDOFF_SLICE_VIEWS = qai_slice.gds qai_slice.lef qai_slice.v \
                      $(foreach corner,$(PNR_VIEW_CORNERS),qai_slice_$(corner).lib qai_slice_$(corner).spef qai_slice_$(corner).clock)
HANDOFF_TOP_VIEWS = qai_top.gds qai_top.lef qai_top.v \
                    $(foreach corner,$(PNR_VIEW_CORNERS),qai_top_$(corner).lib qai_top_$(corner).spef qai_top_$(corner).clock)
HANDOFF_SLICE_SDC = $(foreach corner,$(HANDOFF_SDC_CORNERS),qai_slice_$(corner).func.sdc qai_slice_$(corner).shift.sdc)
HANDOFF_TOP_SDC = $(foreach corner,$(HANDOFF_SDC_CORNERS),qai_top_$(corner).func.sdc qai_top_$(corner).shift.sdc)

.PHONY: handoff
handoff: views-slice views-top
	$(MAKE) handoff-sdc-check
	rm -rf $(HANDOFF)/qai_slice $(HANDOFF)/qai_top $(HANDOFF)/MANIFEST.txt
	mkdir -p $(HANDOFF)/qai_slice $(HANDOFF)/qai_top
	cp -p $(addprefix $(PNR_SLICE_VIEWS)/,$(HANDOFF_SLICE_VIEWS)) $(HANDOFF)/qai_slice
	cp -p $(PNR_SLICE_VIEWS)/qai_slice.sdc $(HANDOFF)/qai_slice/qai_slice.model.sdc
	cp -p $(addprefix $(HANDOFF_SDC_BUILD)/qai_slice/,$(HANDOFF_SLICE_SDC)) $(HANDOFF)/qai_slice
	cp -p $(addprefix $(PNR_TOP_VIEWS_OUT)/,$(HANDOFF_TOP_VIEWS)) $(HANDOFF)/qai_top
	cp -p $(PNR_TOP_VIEWS_OUT)/qai_top.sdc $(HANDOFF)/qai_top/qai_top.model.sdc
	cp -p $(addprefix $(HANDOFF_SDC_BUILD)/qai_top/,$(HANDOFF_TOP_SDC)) $(HANDOFF)/qai_top
	if find $(HANDOFF) -type f -empty | grep .; then echo "empty files in $(HANDOFF)"; exit 1; fi
	cd $(HANDOFF) && { echo "# sha256 bytes file"; find qai_slice qai_top -type f | sort | while read -r file; do \
	  echo "$$(sha256sum < $$file | cut -d' ' -f1) $$(stat -c %s $$file) $$file"; done; } > MANIFEST.txt
	cat $(HANDOFF)/MANIFEST.txt

# SIGN-OFF
# Every level from the checkout to GDS, the sign-off command at each level, then the project's own
# checks. It runs outside CI. Each step runs even when an earlier one fails, and the summary counts them.
.PHONY: signoff
signoff:
	scripts/signoff.sh
