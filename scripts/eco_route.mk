# METAL-ONLY CHANGE: ROUTING OF THE CHANGED NETS
# A patched DEF of the routed top keeps every component in its place and moves some pins to other
# or new nets. Only the nets whose pins changed are routed again, and every other wire and via
# stays as in the base. The router's own rule is in tools/eco.mk, which must be read as well.
ifeq ($(origin ECO_ROUTE_ROOT),undefined)
ECO_ROUTE_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)
endif
ECO_ROUTE_BUILD     ?= $(ECO_ROUTE_ROOT)/build
ECO_ROUTE_PYTHON    ?= python3
ECO_ROUTE_PLATFORM  ?= $(ECO_ROUTE_BUILD)/platform/asap7_noslvt
ECO_ROUTE_SLICE     ?= $(ECO_ROUTE_BUILD)/handoff/qai_slice
ECO_ROUTE_BASE      ?= $(ECO_ROUTE_BUILD)/pd4/qai_top/results/asap7/qai_top/base
ECO_ROUTE_BASE_DEF  ?= $(ECO_ROUTE_BASE)/6_eco.def
ECO_ROUTE_BASE_GDS  ?= $(ECO_ROUTE_BASE)/6_final.gds
ECO_ROUTE_OUT       ?= $(ECO_ROUTE_BUILD)/eco/route
ECO_ROUTE_MIN_LAYER ?= M2
ECO_ROUTE_MAX_LAYER ?= M4
ECO_ROUTE_THREADS   ?= 4
ECO_ROUTE_PATCHED_DEF ?=

ECO_ROUTE_TECH_LEF = $(ECO_ROUTE_PLATFORM)/lef/asap7_tech_1x_201209.lef
ECO_ROUTE_CELL_LEFS = $(ECO_ROUTE_PLATFORM)/lef/asap7sc7p5t_28_R_1x_220121a.lef \
                      $(ECO_ROUTE_PLATFORM)/lef/asap7sc7p5t_28_L_1x_220121a.lef
ECO_ROUTE_LEFS = $(ECO_ROUTE_TECH_LEF) $(ECO_ROUTE_CELL_LEFS) $(ECO_ROUTE_PLATFORM)/lef/fakeregfile_64x64.lef \
                 $(ECO_ROUTE_BUILD)/pd3/macros/fakeregfile_128x64.lef $(ECO_ROUTE_SLICE)/qai_slice.lef
ECO_ROUTE_SPLICE = $(ECO_ROUTE_PYTHON) $(ECO_ROUTE_ROOT)/scripts/eco_splice.py

.PHONY: eco-route-scratch eco-route-splice eco-route eco-route-masks

# CHANGED NETS AND SCRATCH DEF
eco-route-scratch:
	@test -n "$(ECO_ROUTE_PATCHED_DEF)" || { echo "eco-route: set ECO_ROUTE_PATCHED_DEF to the patched DEF"; exit 1; }
	mkdir -p $(ECO_ROUTE_OUT)
	rm -f $(addprefix $(ECO_ROUTE_OUT)/,changed_nets.txt scratch.def routed.def route_drc.rpt final.def final.gds)
	set -o pipefail; $(ECO_ROUTE_SPLICE) changes --base $(ECO_ROUTE_BASE_DEF) --patched $(ECO_ROUTE_PATCHED_DEF) \
	  $(addprefix --cell-lef ,$(filter-out $(ECO_ROUTE_TECH_LEF),$(ECO_ROUTE_LEFS))) \
	  --tech-lef $(ECO_ROUTE_TECH_LEF) --max-layer $(ECO_ROUTE_MAX_LAYER) \
	  -o $(ECO_ROUTE_OUT)/changed_nets.txt | tee $(ECO_ROUTE_OUT)/changes.rpt
	$(ECO_ROUTE_SPLICE) scratch --patched $(ECO_ROUTE_PATCHED_DEF) --nets $(ECO_ROUTE_OUT)/changed_nets.txt \
	  --tech-lef $(ECO_ROUTE_TECH_LEF) -o $(ECO_ROUTE_OUT)/scratch.def

# SPLICE
# eco-route-nets (tools/eco.mk) routes the scratch DEF into routed.def, and eco-route-verify
# checks the final DEF's routing and rules.
eco-route: eco-route-verify

eco-route-splice: eco-route-nets
	$(ECO_ROUTE_SPLICE) splice --patched $(ECO_ROUTE_PATCHED_DEF) --routed $(ECO_ROUTE_OUT)/routed.def \
	  --nets $(ECO_ROUTE_OUT)/changed_nets.txt --tech-lef $(ECO_ROUTE_TECH_LEF) \
	  --min-layer $(ECO_ROUTE_MIN_LAYER) --max-layer $(ECO_ROUTE_MAX_LAYER) -o $(ECO_ROUTE_OUT)/final.def
	$(ECO_ROUTE_SPLICE) check --base $(ECO_ROUTE_BASE_DEF) --patched $(ECO_ROUTE_PATCHED_DEF) \
	  --final $(ECO_ROUTE_OUT)/final.def --nets $(ECO_ROUTE_OUT)/changed_nets.txt

# GDS AND CHANGED MASKS
# The final DEF is streamed as the flow streams 6_final.def, with the cell and slice layouts
# merged in. The .lyt names its LEFs relative to the DEF's folder, so it is written for
# ECO_ROUTE_OUT: one written for another folder loses the vias with only a warning, and any
# warning of the streamer but the known one on database units stops the target.
ECO_ROUTE_FLOW_HOME   ?= $(or $(FLOW_HOME),/opt/orfs/flow)
ECO_ROUTE_KLAYOUT     ?= klayout
ECO_ROUTE_GDS_PYTHON  ?= $(or $(PYTHON_EXE),python3)
ECO_ROUTE_GDS_FILES    = $(ECO_ROUTE_PLATFORM)/gds/asap7sc7p5t_28_R_220121a.gds \
                         $(ECO_ROUTE_PLATFORM)/gds/asap7sc7p5t_28_L_220121a.gds $(ECO_ROUTE_SLICE)/qai_slice.gds
ECO_ROUTE_ALLOW_EMPTY ?= fake.*

eco-route-masks:
	@test -s $(ECO_ROUTE_OUT)/final.def || { echo "eco-route-masks: no $(ECO_ROUTE_OUT)/final.def, run eco-route"; exit 1; }
	rm -f $(ECO_ROUTE_OUT)/final.gds $(ECO_ROUTE_OUT)/masks.rpt
	$(ECO_ROUTE_GDS_PYTHON) $(ECO_ROUTE_FLOW_HOME)/util/generate_klayout_tech.py \
	  --template $(ECO_ROUTE_PLATFORM)/KLayout/asap7.lyt --output $(ECO_ROUTE_OUT)/klayout.lyt \
	  --lef-files $(ECO_ROUTE_TECH_LEF) $(ECO_ROUTE_CELL_LEFS) $(ECO_ROUTE_SLICE)/qai_slice.lef \
	  --reference-dir $(ECO_ROUTE_OUT)
	set -o pipefail; GDS_ALLOW_EMPTY='$(ECO_ROUTE_ALLOW_EMPTY)' $(ECO_ROUTE_KLAYOUT) -zz -rd design_name=qai_top \
	  -rd in_def=$(ECO_ROUTE_OUT)/final.def -rd in_files="$(ECO_ROUTE_GDS_FILES)" -rd seal_file= \
	  -rd out_file=$(ECO_ROUTE_OUT)/final.gds -rd tech_file=$(ECO_ROUTE_OUT)/klayout.lyt -rd layer_map= \
	  -r $(ECO_ROUTE_FLOW_HOME)/util/def2stream.py 2>&1 | tee $(ECO_ROUTE_OUT)/stream.log
	@if grep -i -e warning -e error $(ECO_ROUTE_OUT)/stream.log | grep -v -e 'DEF UNITS does not match reader DBU' \
	  -e 'Matches GDS_ALLOW_EMPTY'; then echo "eco-route-masks: the streamer warned, see $(ECO_ROUTE_OUT)/stream.log"; exit 1; fi
	test -s $(ECO_ROUTE_OUT)/final.gds
	$(ECO_ROUTE_GDS_PYTHON) $(ECO_ROUTE_ROOT)/scripts/mask_diff.py $(ECO_ROUTE_BASE_GDS) $(ECO_ROUTE_OUT)/final.gds \
	  --top qai_top --allow-empty '$(ECO_ROUTE_ALLOW_EMPTY)' --layer-properties $(ECO_ROUTE_PLATFORM)/KLayout/asap7.lyp \
	  --top-layer $(ECO_ROUTE_MAX_LAYER) -o $(ECO_ROUTE_OUT)/masks.rpt
