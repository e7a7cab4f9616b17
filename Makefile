# Build, test and sign-off of qai_top and qai_slice.
SHELL := /bin/bash
.SHELLFLAGS := -eo pipefail -c
.DEFAULT_GOAL := help

ROOT := $(abspath .)
BUILD := build
PYTHON ?= python3
THREADS ?= 4

RTL_FILES := $(shell $(PYTHON) scripts/design_files.py designs/qai_top.json files 2>/dev/null)

.PHONY: help
help:
	@echo "make test      CI checks: lock, design, bench, flow to global placement, equivalence, early sign-off"
	@echo "make model     protocol models (Murphi)"
	@echo "make sim       top testbench, every run, in the simulator"
	@echo "make signoff   every level from a clean checkout to GDS, then the sign-off command and own checks"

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
