# PICTURE OF BOTH CHANGES
# The routed top of release 1.4 with the spares and rerouted nets of release 1.3's change and of
# this change. The paths below repeat those of eco2/eco2.mk, so that the target also runs with the
# Makefile alone.
ifeq ($(origin ECO2_ROOT),undefined)
ECO2_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)
endif
ECO2_BUILD     ?= $(ECO2_ROOT)/build/eco2
ECO2_MAP_OUT   ?= $(ECO2_BUILD)/map
ECO2_ROUTE_OUT ?= $(ECO2_BUILD)/route

ECO2_PICTURE         = $(ECO2_ROOT)/doc/images/qai_top_eco2.png
ECO2_PICTURE_LEFS    = $(PNR_CELL_LEFS) $(ECO2_ROOT)/build/handoff/qai_slice/qai_slice.lef
ECO2_PICTURE_CHANGES = $(ECO2_ROOT)/build/eco/map/eco_report.json $(ECO2_ROOT)/build/eco/route/changed_nets.txt \
                       $(ECO2_MAP_OUT)/eco_report.json $(ECO2_ROUTE_OUT)/changed_nets.txt

.PHONY: picture-change2
picture-change2: $(ECO2_ROUTE_OUT)/final.def $(ECO2_PICTURE_CHANGES)
	$(PNR_PYTHON) $(ECO2_ROOT)/flow/eco/picture_changes.py --def $< --lef $(ECO2_PICTURE_LEFS) \
	  --change $(wordlist 1,2,$(ECO2_PICTURE_CHANGES)) --change $(wordlist 3,4,$(ECO2_PICTURE_CHANGES)) \
	  -o $(ECO2_PICTURE)
