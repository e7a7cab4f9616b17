# LAYOUT
ifeq ($(origin PNR_ROOT),undefined)
PNR_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)
endif
PNR_BUILD     ?= $(PNR_ROOT)/build
PNR_FLOW_HOME ?= $(or $(FLOW_HOME),/opt/orfs/flow)
PNR_EXE       ?= $(shell command -v laypnr)
PNR_PLATFORM  ?= $(PNR_BUILD)/platform/asap7_noslvt
PNR_PYTHON    ?= python3

PNR_SLICE_NETLIST ?= $(PNR_BUILD)/synth/qai_slice/qai_slice.v
PNR_SLICE_SDC     ?= $(PNR_ROOT)/constraints/qai_slice.flow.sdc $(PNR_ROOT)/constraints/qai_slice.scan.sdc
PNR_SLICE_WORK    ?= $(PNR_BUILD)/pd2/qai_slice
PNR_SLICE_RESULTS  = $(PNR_SLICE_WORK)/results/asap7/qai_slice/base

PNR_TOP_NETLIST ?= $(PNR_BUILD)/synth/qai_top/qai_top.v
PNR_TOP_SDC     ?= $(PNR_ROOT)/constraints/qai_top.flow.sdc $(PNR_ROOT)/constraints/qai_top.scan.sdc
PNR_TOP_WORK    ?= $(PNR_BUILD)/pd2/qai_top
PNR_TOP_RESULTS  = $(PNR_TOP_WORK)/results/asap7/qai_top/base

PNR_CELL_LEFS = $(PNR_PLATFORM)/lef/asap7sc7p5t_28_R_1x_220121a.lef \
                $(PNR_PLATFORM)/lef/asap7sc7p5t_28_L_1x_220121a.lef \
                $(PNR_PLATFORM)/lef/fakeregfile_64x64.lef \
                $(PNR_PLATFORM)/lef/fakeregfile_128x64.lef

# The stock flow on the router's own binary. The netlist and SDC are copied in as
# 1_2_yosys.*, and -o on those keeps the stock flow from redoing synthesis on every call.
# Since -o also hides a new copy from the later stages, the copy removes 1_synth.odb.
PNR_ORFS = $(MAKE) -f $(PNR_FLOW_HOME)/Makefile OPENROAD_EXE=$(PNR_EXE) PLATFORM_DIR=$(PNR_PLATFORM) \
           QAI_ROOT=$(PNR_ROOT) QAI_BUILD=$(PNR_BUILD) QAI_MACRO_LEFS=$(PNR_MACRO_LEFS) QAI_SDC_MATCH_CHECK=$(PNR_ROOT)/tools/hooks/sdc_matches.tcl

# The platform's fakeregfile_128x64 draws its M4 supply bars 24 nm from the signal pins
# on the same tracks, which no wire into those pins can clear. The layout reads a copy
# with the bars held 96 nm from the edges, as fakeregfile_64x64 draws them.
PNR_MACRO_LEFS = $(PNR_BUILD)/pd3/macros
$(PNR_MACRO_LEFS)/fakeregfile_128x64.lef: $(PNR_PLATFORM)/lef/fakeregfile_128x64.lef $(PNR_ROOT)/flow/macro_lef.py
	$(PNR_PYTHON) $(PNR_ROOT)/flow/macro_lef.py $< --macro fakeregfile_128x64 --clearance 0.096 -o $@

PNR_SLICE_MAKE = $(PNR_ORFS) DESIGN_CONFIG=$(PNR_ROOT)/flow/qai_slice/config.mk WORK_HOME=$(PNR_SLICE_WORK) \
                 SYNTH_NETLIST_FILES=$(PNR_SLICE_NETLIST) SDC_FILE=$(PNR_SLICE_RESULTS)/1_2_yosys.sdc \
                 QAI_FLOORPLAN_MK=$(PNR_SLICE_WORK)/floorplan.mk QAI_SCAN_CHAIN_FILE=$(PNR_SLICE_WORK)/scan_chains.txt

PNR_TOP_MAKE = $(PNR_ORFS) DESIGN_CONFIG=$(PNR_ROOT)/flow/qai_top/config.mk WORK_HOME=$(PNR_TOP_WORK) \
               SYNTH_NETLIST_FILES=$(PNR_TOP_NETLIST) SDC_FILE=$(PNR_TOP_RESULTS)/1_2_yosys.sdc \
               QAI_FLOORPLAN_MK=$(PNR_TOP_WORK)/floorplan.mk QAI_SCAN_CHAIN_FILE=$(PNR_TOP_WORK)/scan_chains.txt \
               QAI_SLICE_RESULTS=$(PNR_SLICE_RESULTS)

# A stage follows the content of the scripts that its hooks source, not their dates: a hash of
# them is kept beside the stage's database, and a database whose hash differs is removed, so that
# make redoes that stage and every stage after it. A database without a hash adopts the current one.
define pnr_stale
	@sum=$$(cat $(2) | sha256sum | cut -d' ' -f1); stamp=$(1).inputs; \
	if [ -f $(1) ] && [ -f $$stamp ] && [ "$$(cat $$stamp)" != "$$sum" ]; then \
	  echo "inputs of $(notdir $(1)) changed: redo"; rm -f $(1); fi; \
	mkdir -p $(dir $(1)); echo $$sum > $$stamp
endef

PNR_FLOW = $(PNR_ROOT)/flow
PNR_SLICE_FLOORPLAN_SCRIPTS = $(PNR_FLOW)/qai_slice/config.mk $(PNR_SLICE_WORK)/floorplan.mk $(PNR_FLOW)/qai_slice/macros.tcl
PNR_SLICE_GRID_SCRIPTS = $(PNR_FLOW)/tapcell.tcl $(PNR_FLOW)/qai_slice/pdn.tcl $(PNR_FLOW)/qai_slice/post_pdn.tcl \
                         $(PNR_FLOW)/qai_slice/pins.tcl $(PNR_FLOW)/qai_slice/pin_order.txt $(PNR_FLOW)/pins.tcl \
                         $(PNR_FLOW)/scan/swap.tcl
PNR_SLICE_PLACE_SCRIPTS = $(PNR_FLOW)/post_global_place.tcl $(PNR_FLOW)/spares.tcl $(PNR_FLOW)/sync_pairs.tcl $(PNR_FLOW)/scan/clock_port.tcl $(PNR_FLOW)/scan/stitch.tcl $(PNR_FLOW)/checks.tcl \
                          $(PNR_ROOT)/tools/hooks/sdc_matches.tcl

.PHONY: floorplan-slice place-slice abstract-slice picture-slice picture-top floorplan-top place-top

$(PNR_SLICE_WORK)/floorplan.mk: $(PNR_SLICE_NETLIST) $(PNR_ROOT)/flow/floorplan.py
	$(PNR_PYTHON) $(PNR_ROOT)/flow/floorplan.py slice --netlist $(PNR_SLICE_NETLIST) \
	  $(addprefix --lef ,$(PNR_CELL_LEFS)) -o $@

$(PNR_SLICE_RESULTS)/1_2_yosys.v: $(PNR_SLICE_NETLIST)
	mkdir -p $(@D)
	rm -f $(@D)/1_synth.odb
	cp -p $< $@

# The constraints source their neighbours, so the flow gets a file that sources them in place.
$(PNR_SLICE_RESULTS)/1_2_yosys.sdc: $(PNR_SLICE_SDC)
	mkdir -p $(@D)
	rm -f $(@D)/1_synth.odb
	printf 'source %s\n' $^ > $@

PNR_SLICE_STAGE = $(PNR_SLICE_MAKE) -o $(PNR_SLICE_RESULTS)/1_2_yosys.v -o $(PNR_SLICE_RESULTS)/1_2_yosys.sdc

floorplan-slice: $(PNR_SLICE_WORK)/floorplan.mk $(PNR_SLICE_RESULTS)/1_2_yosys.v $(PNR_SLICE_RESULTS)/1_2_yosys.sdc \
                 $(PNR_MACRO_LEFS)/fakeregfile_128x64.lef
	$(call pnr_stale,$(PNR_SLICE_RESULTS)/2_1_floorplan.odb,$(PNR_SLICE_FLOORPLAN_SCRIPTS))
	$(call pnr_stale,$(PNR_SLICE_RESULTS)/2_3_floorplan_tapcell.odb,$(PNR_SLICE_GRID_SCRIPTS))
	$(PNR_SLICE_STAGE) floorplan
	$(PNR_SLICE_STAGE) run RUN_SCRIPT=$(PNR_ROOT)/flow/export_layout.tcl RUN_LOG_NAME_STEM=export_floorplan \
	  QAI_EXPORT_ODB=2_floorplan.odb QAI_EXPORT_SDC=2_floorplan.sdc QAI_EXPORT_REPORT=$(PNR_SLICE_WORK)/floorplan.rpt

place-slice: floorplan-slice
	$(call pnr_stale,$(PNR_SLICE_RESULTS)/3_3_place_gp.odb,$(PNR_SLICE_PLACE_SCRIPTS))
	$(PNR_SLICE_STAGE) place
	$(PNR_SLICE_STAGE) run RUN_SCRIPT=$(PNR_ROOT)/flow/export_layout.tcl RUN_LOG_NAME_STEM=export_place \
	  QAI_EXPORT_ODB=3_place.odb QAI_EXPORT_SDC=3_place.sdc QAI_EXPORT_REPORT=$(PNR_SLICE_WORK)/place.rpt \
	  QAI_EXPORT_DEF=$(PNR_SLICE_WORK)/qai_slice_place.def \
	  QAI_EXPORT_VERILOG=$(PNR_SLICE_WORK)/qai_slice_place.v
	$(PNR_SLICE_STAGE) run RUN_SCRIPT=$(PNR_ROOT)/flow/report_timing.tcl RUN_LOG_NAME_STEM=timing_place \
	  QAI_EXPORT_ODB=3_place.odb QAI_EXPORT_SDC=3_place.sdc QAI_TIMING_REPORT=$(PNR_SLICE_WORK)/place_timing.rpt
	$(PNR_SLICE_STAGE) run RUN_SCRIPT=$(PNR_ROOT)/flow/report_ir.tcl RUN_LOG_NAME_STEM=ir_place \
	  QAI_EXPORT_ODB=3_place.odb QAI_EXPORT_SDC=3_place.sdc

# The top starts from an early abstract of the placed slice, written again only when
# the placement is newer.
abstract-slice: place-slice
	if [ ! -f $(PNR_SLICE_RESULTS)/qai_slice.lef ] || [ $(PNR_SLICE_RESULTS)/3_place.odb -nt $(PNR_SLICE_RESULTS)/qai_slice.lef ]; then \
	  $(PNR_SLICE_STAGE) do-generate_abstract ABSTRACT_SOURCE=3_place; fi

picture-slice: $(PNR_SLICE_WORK)/qai_slice_place.def
	QT_QPA_PLATFORM=offscreen QAI_PICTURE_DEF=$< QAI_PICTURE=$(PNR_SLICE_WORK)/qai_slice_place.png \
	  QAI_PICTURE_LEFS="$(PNR_PLATFORM)/lef/asap7_tech_1x_201209.lef $(PNR_CELL_LEFS)" \
	  openroad -no_splash -exit $(PNR_FLOW)/picture.tcl
	$(PNR_PYTHON) $(PNR_FLOW)/palette_png.py $(PNR_SLICE_WORK)/qai_slice_place.png $(PNR_ROOT)/doc/images/qai_slice_place.png

# The top is drawn at 0.2 um a pixel, so that cells show, and then halved for the README.
picture-top: $(PNR_TOP_WORK)/qai_top_place.def
	QT_QPA_PLATFORM=offscreen QAI_PICTURE_DEF=$< QAI_PICTURE=$(PNR_TOP_WORK)/qai_top_place.png \
	  QAI_PICTURE_LEFS="$(PNR_PLATFORM)/lef/asap7_tech_1x_201209.lef $(PNR_CELL_LEFS) $(PNR_SLICE_RESULTS)/qai_slice.lef" \
	  openroad -no_splash -exit $(PNR_FLOW)/picture.tcl
	$(PNR_PYTHON) $(PNR_FLOW)/palette_png.py $(PNR_TOP_WORK)/qai_top_place.png $(PNR_TOP_WORK)/qai_top_palette.png
	convert $(PNR_TOP_WORK)/qai_top_palette.png -resize 55% -colors 16 $(PNR_ROOT)/doc/images/qai_top_place.png

$(PNR_TOP_WORK)/floorplan.mk: $(PNR_SLICE_WORK)/floorplan.mk $(PNR_ROOT)/flow/floorplan.py
	$(PNR_PYTHON) $(PNR_ROOT)/flow/floorplan.py top --slice-size \
	  $$(awk '/^export DIE_AREA/ { print $$6, $$7 }' $<) -o $@

$(PNR_TOP_RESULTS)/1_2_yosys.v: $(PNR_TOP_NETLIST)
	mkdir -p $(@D)
	rm -f $(@D)/1_synth.odb
	cp -p $< $@

$(PNR_TOP_RESULTS)/1_2_yosys.sdc: $(PNR_TOP_SDC)
	mkdir -p $(@D)
	rm -f $(@D)/1_synth.odb
	printf 'source %s\n' $^ > $@

PNR_TOP_STAGE = $(PNR_TOP_MAKE) -o $(PNR_TOP_RESULTS)/1_2_yosys.v -o $(PNR_TOP_RESULTS)/1_2_yosys.sdc

PNR_TOP_FLOORPLAN_SCRIPTS = $(PNR_FLOW)/qai_top/config.mk $(PNR_TOP_WORK)/floorplan.mk $(PNR_FLOW)/qai_top/slices.tcl \
                            $(PNR_SLICE_RESULTS)/qai_slice.lef
PNR_TOP_GRID_SCRIPTS = $(PNR_FLOW)/qai_top/pdn.tcl $(PNR_FLOW)/qai_top/post_pdn.tcl $(PNR_FLOW)/qai_top/pins.tcl \
                       $(PNR_FLOW)/qai_top/bands.tcl \
                       $(wildcard $(PNR_FLOW)/qai_top/pin_order_*.txt) $(PNR_FLOW)/pins.tcl $(PNR_FLOW)/scan/swap.tcl
PNR_TOP_PLACE_SCRIPTS = $(PNR_SLICE_PLACE_SCRIPTS)

floorplan-top: abstract-slice $(PNR_TOP_WORK)/floorplan.mk $(PNR_TOP_RESULTS)/1_2_yosys.v $(PNR_TOP_RESULTS)/1_2_yosys.sdc
	$(call pnr_stale,$(PNR_TOP_RESULTS)/2_1_floorplan.odb,$(PNR_TOP_FLOORPLAN_SCRIPTS))
	$(call pnr_stale,$(PNR_TOP_RESULTS)/2_3_floorplan_tapcell.odb,$(PNR_TOP_GRID_SCRIPTS))
	$(PNR_TOP_STAGE) floorplan
	$(PNR_TOP_STAGE) run RUN_SCRIPT=$(PNR_ROOT)/flow/export_layout.tcl RUN_LOG_NAME_STEM=export_floorplan \
	  QAI_EXPORT_ODB=2_floorplan.odb QAI_EXPORT_SDC=2_floorplan.sdc QAI_EXPORT_REPORT=$(PNR_TOP_WORK)/floorplan.rpt \
	  QAI_EXPORT_DEF=$(PNR_TOP_WORK)/qai_top_floorplan.def

place-top: floorplan-top
	$(call pnr_stale,$(PNR_TOP_RESULTS)/3_3_place_gp.odb,$(PNR_TOP_PLACE_SCRIPTS))
	$(PNR_TOP_STAGE) place
	$(PNR_TOP_STAGE) run RUN_SCRIPT=$(PNR_ROOT)/flow/export_layout.tcl RUN_LOG_NAME_STEM=export_place \
	  QAI_EXPORT_ODB=3_place.odb QAI_EXPORT_SDC=3_place.sdc QAI_EXPORT_REPORT=$(PNR_TOP_WORK)/place.rpt \
	  QAI_EXPORT_DEF=$(PNR_TOP_WORK)/qai_top_place.def
	$(PNR_TOP_STAGE) run RUN_SCRIPT=$(PNR_ROOT)/flow/report_timing.tcl RUN_LOG_NAME_STEM=timing_place \
	  QAI_EXPORT_ODB=3_place.odb QAI_EXPORT_SDC=3_place.sdc QAI_TIMING_REPORT=$(PNR_TOP_WORK)/place_timing.rpt

# FLOORPLAN AND SCAN TARGETS
.PHONY: check-floorplan-slice check-floorplan-top

check-floorplan-slice:
	$(PNR_PYTHON) $(PNR_ROOT)/scripts/check_floorplan.py --config $(PNR_FLOW)/qai_slice/config.mk \
	  --floorplan-mk $(PNR_SLICE_WORK)/floorplan.mk --limits $(PNR_ROOT)/signoff/qai_slice.limits.toml \
	  --floorplan $(PNR_SLICE_WORK)/floorplan.rpt --placed $(PNR_SLICE_WORK)/place.rpt

check-floorplan-top:
	$(PNR_PYTHON) $(PNR_ROOT)/scripts/check_floorplan.py --config $(PNR_FLOW)/qai_top/config.mk \
	  --floorplan-mk $(PNR_TOP_WORK)/floorplan.mk --limits $(PNR_ROOT)/signoff/qai_top.limits.toml \
	  --floorplan $(PNR_TOP_WORK)/floorplan.rpt --placed $(PNR_TOP_WORK)/place.rpt

# CLOCK TREE, ROUTING AND FINISH
# The later stages of the slice run in a folder of their own from a copy of the placed
# database. A new placement removes the clock tree stage, and a changed hook removes
# its own stage, so make goes on from the stage that changed.
PNR_THREADS             ?= 4
PNR_SLICE_ROUTE_WORK    ?= $(PNR_BUILD)/pd3/qai_slice
PNR_SLICE_ROUTE_RESULTS  = $(PNR_SLICE_ROUTE_WORK)/results/asap7/qai_slice/base

# -max_skew keeps the builder from spending skew on timing, so the port registers stay
# near the mean arrival. -max_slew aims the clock pins at 60 ps at SS, which left them
# at 43 ps at TT.
PNR_SLICE_CTS_ARGS ?= -sink_clustering_enable -repair_clock_nets -max_skew 30 -max_slew 60

PNR_SLICE_ROUTE_STAGE = $(PNR_ORFS) DESIGN_CONFIG=$(PNR_ROOT)/flow/qai_slice/config.mk WORK_HOME=$(PNR_SLICE_ROUTE_WORK) \
                        SYNTH_NETLIST_FILES=$(PNR_SLICE_NETLIST) SDC_FILE=$(PNR_SLICE_RESULTS)/1_2_yosys.sdc \
                        QAI_FLOORPLAN_MK=$(PNR_SLICE_WORK)/floorplan.mk QAI_SCAN_CHAIN_FILE=$(PNR_SLICE_WORK)/scan_chains.txt \
                        QAI_BOTH_CORNERS=1 NUM_CORES=$(PNR_THREADS) CTS_ARGS="$(PNR_SLICE_CTS_ARGS)" \
                        QAI_ROUTED_REPAIR_HOOK=$(PNR_ROOT)/tools/hooks/slice_routed_repair.tcl \
                        -o $(PNR_SLICE_ROUTE_RESULTS)/3_place.odb -o $(PNR_SLICE_ROUTE_RESULTS)/3_place.sdc

PNR_SLICE_CTS_SCRIPTS = $(PNR_FLOW)/qai_slice/pre_cts.tcl $(PNR_FLOW)/qai_slice/post_cts.tcl $(PNR_FLOW)/report_clock.tcl \
                        $(PNR_FLOW)/qai_slice/wire_rc.tcl $(PNR_FLOW)/qai_slice/config.mk $(PNR_FLOW)/repair.tcl \
                        $(PNR_FLOW)/qai_slice/pre_global_route.tcl $(PNR_FLOW)/qai_slice/post_route.tcl \
                        $(PNR_ROOT)/tools/hooks/slice_routed_repair.tcl $(PNR_FLOW)/scan/reorder.tcl
PNR_SLICE_ROUTE_SCRIPTS = $(PNR_FLOW)/report_final.tcl

.PHONY: cts-slice grt-slice route-slice gds-slice

$(PNR_SLICE_RESULTS)/3_place.odb $(PNR_SLICE_RESULTS)/3_place.sdc:
	$(MAKE) place-slice

$(PNR_SLICE_ROUTE_RESULTS)/3_place.%: $(PNR_SLICE_RESULTS)/3_place.%
	mkdir -p $(@D)
	rm -f $(@D)/4_1_cts.odb
	cp -p $< $@

cts-slice: $(PNR_SLICE_ROUTE_RESULTS)/3_place.odb $(PNR_SLICE_ROUTE_RESULTS)/3_place.sdc
	$(call pnr_stale,$(PNR_SLICE_ROUTE_RESULTS)/4_1_cts.odb,$(PNR_SLICE_CTS_SCRIPTS))
	$(PNR_SLICE_ROUTE_STAGE) cts

grt-slice: cts-slice
	$(PNR_SLICE_ROUTE_STAGE) grt

route-slice: grt-slice
	$(PNR_SLICE_ROUTE_STAGE) route

gds-slice: route-slice
	$(call pnr_stale,$(PNR_SLICE_ROUTE_WORK)/logs/asap7/qai_slice/base/6_report.log,$(PNR_SLICE_ROUTE_SCRIPTS))
	$(PNR_SLICE_ROUTE_STAGE) finish

# HAND-OFF VIEWS
# One session a corner; see flow/write_views.tcl.
PNR_SLICE_VIEWS ?= $(PNR_SLICE_ROUTE_WORK)/views
PNR_VIEW_CORNERS = slow typ fast

.PHONY: views-slice picture-slice-route signoff-slice

views-slice: gds-slice
	for corner in $(PNR_VIEW_CORNERS); do \
	  $(PNR_SLICE_ROUTE_STAGE) run RUN_SCRIPT=$(PNR_FLOW)/write_views.tcl RUN_LOG_NAME_STEM=views_$$corner CORNERS=$$corner \
	    QAI_VIEW_DIR=$(PNR_SLICE_VIEWS) QAI_VIEW_SDC=$(PNR_ROOT)/constraints/qai_slice.view.sdc; \
	  test -s $(PNR_SLICE_VIEWS)/qai_slice_$$corner.lib; \
	  test -s $(PNR_SLICE_VIEWS)/qai_slice_$$corner.clock; \
	done
	cp -p $(PNR_SLICE_ROUTE_RESULTS)/6_final.gds $(PNR_SLICE_VIEWS)/qai_slice.gds

picture-slice-route: $(PNR_SLICE_ROUTE_RESULTS)/6_final.def
	QT_QPA_PLATFORM=offscreen QAI_PICTURE_DEF=$< QAI_PICTURE=$(PNR_SLICE_ROUTE_WORK)/qai_slice_route.png \
	  QAI_PICTURE_LEFS="$(PNR_PLATFORM)/lef/asap7_tech_1x_201209.lef $(PNR_CELL_LEFS)" \
	  openroad -no_splash -exit $(PNR_FLOW)/picture.tcl
	$(PNR_PYTHON) $(PNR_FLOW)/palette_png.py $(PNR_SLICE_ROUTE_WORK)/qai_slice_route.png $(PNR_ROOT)/doc/images/qai_slice_route.png

# SIGN-OFF OF THE ROUTED SLICE
# SIGNOFF_ARGS=--record renews runs/signoff.csv after a change that moves the figures.
SIGNOFF_ARGS ?=
signoff-slice: gds-slice
	signoff run $(PNR_ROOT)/signoff/qai_slice.toml --out $(PNR_BUILD)/pd3/so_full $(SIGNOFF_ARGS)
