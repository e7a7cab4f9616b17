# DROP-IN CHECK
ifeq ($(origin DROPIN_ROOT),undefined)
DROPIN_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)
endif
DROPIN_BUILD     ?= $(DROPIN_ROOT)/build
DROPIN_PYTHON    ?= python3
DROPIN_REFERENCE ?= $(DROPIN_ROOT)/tests/cases/dropin_release_1_4.txt

# The top's views are written from its routed database after the naming ECO, so its DEF is that one.
DROPIN_TOP_LEF   ?= $(DROPIN_BUILD)/handoff/qai_top/qai_top.lef
DROPIN_TOP_DEF   ?= $(DROPIN_BUILD)/pd4/qai_top/results/asap7/qai_top/base/6_eco.def
DROPIN_SLICE_LEF ?= $(DROPIN_BUILD)/handoff/qai_slice/qai_slice.lef
DROPIN_SLICE_DEF ?= $(DROPIN_BUILD)/pd3/qai_slice/results/asap7/qai_slice/base/6_final.def

.PHONY: dropin-check
dropin-check:
	$(DROPIN_PYTHON) $(DROPIN_ROOT)/scripts/check_dropin.py $(DROPIN_REFERENCE) \
	  --level $(DROPIN_TOP_LEF) $(DROPIN_TOP_DEF) --level $(DROPIN_SLICE_LEF) $(DROPIN_SLICE_DEF)
