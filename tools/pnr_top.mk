# TOP ON THE ROUTED SLICE
# The top is placed again in a folder of its own on the routed slice's views, then
# taken through its clock trunk, routing and GDS. Read after tools/pnr.mk.
PNR_TOP_ROUTE_WORK    ?= $(PNR_BUILD)/pd4/qai_top
PNR_TOP_ROUTE_RESULTS  = $(PNR_TOP_ROUTE_WORK)/results/asap7/qai_top/base
PNR_TOP_ROUTE_LOGS     = $(PNR_TOP_ROUTE_WORK)/logs/asap7/qai_top/base
PNR_TOP_VIEWS         ?= $(PNR_SLICE_VIEWS)
PNR_TOP_THREADS       ?= $(PNR_THREADS)

# The trees below the trunk's taps. -max_skew keeps the builder from spending skew on
# timing, so the port registers stay near the mean arrival.
PNR_TOP_CTS_ARGS ?= -max_skew 20 -max_slew 60

# The placement's chain list stands apart from the tree step's, which the scan shift simulation
# reads. The stock flow places the top again when the slice's views get new dates (a hand-off
# rewrites them), and that must not put the placement's order over the routed layout's.
PNR_TOP_ROUTE_MAKE = $(PNR_ORFS) DESIGN_CONFIG=$(PNR_ROOT)/flow/qai_top/config.mk WORK_HOME=$(PNR_TOP_ROUTE_WORK) \
                     SYNTH_NETLIST_FILES=$(PNR_TOP_NETLIST) SDC_FILE=$(PNR_TOP_ROUTE_RESULTS)/1_2_yosys.sdc \
                     QAI_FLOORPLAN_MK=$(PNR_TOP_WORK)/floorplan.mk QAI_SCAN_CHAIN_FILE=$(PNR_TOP_ROUTE_WORK)/scan_chains_place.txt \
                     QAI_SLICE_LEF=$(PNR_TOP_VIEWS)/qai_slice.lef QAI_SLICE_LIB=$(PNR_TOP_VIEWS)/qai_slice_slow.lib \
                     QAI_SLICE_VIEWS=$(PNR_TOP_VIEWS) QAI_SLICE_GDS=$(PNR_TOP_VIEWS)/qai_slice.gds \
                     NUM_CORES=$(PNR_TOP_THREADS) QAI_CTS_ARGS="$(PNR_TOP_CTS_ARGS)" \
                     QAI_REPAIR_HOOK=$(PNR_ROOT)/tools/hooks/top_repair.tcl \
                     QAI_ROUTED_REPAIR_HOOK=$(PNR_ROOT)/tools/hooks/top_routed_repair.tcl \
                     -o $(PNR_TOP_ROUTE_RESULTS)/1_2_yosys.v -o $(PNR_TOP_ROUTE_RESULTS)/1_2_yosys.sdc

# From the tree on, both corners are loaded and the placement is taken as it stands.
PNR_TOP_ROUTE_STAGE = $(PNR_TOP_ROUTE_MAKE) QAI_BOTH_CORNERS=1 \
                      -o $(PNR_TOP_ROUTE_RESULTS)/3_place.odb -o $(PNR_TOP_ROUTE_RESULTS)/3_place.sdc

# The early abstract of the placed slice plays no part here.
PNR_TOP_ROUTE_FLOORPLAN_SCRIPTS = $(filter-out $(PNR_SLICE_RESULTS)/qai_slice.lef,$(PNR_TOP_FLOORPLAN_SCRIPTS)) \
                                  $(PNR_TOP_VIEWS)/qai_slice.lef

PNR_TOP_VIEW_FILES = $(PNR_TOP_VIEWS)/qai_slice.lef $(PNR_TOP_VIEWS)/qai_slice_slow.lib \
                     $(PNR_TOP_VIEWS)/qai_slice_fast.lib $(PNR_TOP_VIEWS)/qai_slice.gds \
                     $(PNR_TOP_VIEWS)/qai_slice_slow.clock $(PNR_TOP_VIEWS)/qai_slice_fast.clock
PNR_TOP_CTS_SCRIPTS = $(PNR_FLOW)/qai_top/trunk.tcl $(PNR_FLOW)/qai_top/post_cts.tcl $(PNR_FLOW)/qai_top/balance.tcl \
                      $(PNR_FLOW)/scan/reorder.tcl \
                      $(PNR_FLOW)/qai_top/clock_groups.tcl \
                      $(PNR_FLOW)/qai_top/routing.tcl \
                      $(PNR_FLOW)/qai_top/report_clock.tcl $(PNR_FLOW)/qai_top/wire_rc.tcl \
                      $(PNR_ROOT)/tools/hooks/top_repair.tcl $(PNR_FLOW)/qai_top/config.mk $(PNR_FLOW)/repair.tcl
PNR_TOP_GRT_SCRIPTS = $(PNR_FLOW)/qai_top/post_global_route.tcl $(PNR_FLOW)/qai_top/pre_global_route.tcl
PNR_TOP_ROUTE_SCRIPTS = $(PNR_FLOW)/qai_top/post_route.tcl $(PNR_ROOT)/tools/hooks/top_routed_repair.tcl
PNR_TOP_FINISH_SCRIPTS = $(PNR_FLOW)/qai_top/report_final.tcl

.PHONY: place-top-views cts-top grt-top route-top gds-top picture-top-route

$(PNR_TOP_ROUTE_RESULTS)/1_2_yosys.v: $(PNR_TOP_NETLIST)
	mkdir -p $(@D)
	rm -f $(@D)/1_synth.odb
	cp -p $< $@

$(PNR_TOP_ROUTE_RESULTS)/1_2_yosys.sdc: $(PNR_TOP_SDC)
	mkdir -p $(@D)
	rm -f $(@D)/1_synth.odb
	printf 'source %s\n' $^ > $@

place-top-views: $(PNR_TOP_WORK)/floorplan.mk $(PNR_TOP_ROUTE_RESULTS)/1_2_yosys.v $(PNR_TOP_ROUTE_RESULTS)/1_2_yosys.sdc \
                 $(PNR_TOP_VIEW_FILES)
	$(call pnr_stale,$(PNR_TOP_ROUTE_RESULTS)/2_1_floorplan.odb,$(PNR_TOP_ROUTE_FLOORPLAN_SCRIPTS))
	$(call pnr_stale,$(PNR_TOP_ROUTE_RESULTS)/2_3_floorplan_tapcell.odb,$(PNR_TOP_GRID_SCRIPTS))
	$(call pnr_stale,$(PNR_TOP_ROUTE_RESULTS)/3_3_place_gp.odb,$(PNR_TOP_PLACE_SCRIPTS))
	$(PNR_TOP_ROUTE_MAKE) place

cts-top: place-top-views
	$(call pnr_stale,$(PNR_TOP_ROUTE_RESULTS)/4_1_cts.odb,$(PNR_TOP_CTS_SCRIPTS) $(PNR_TOP_ROUTE_RESULTS)/3_place.odb \
	  $(PNR_TOP_VIEWS)/qai_slice_slow.clock $(PNR_TOP_VIEWS)/qai_slice_fast.clock)
	$(PNR_TOP_ROUTE_STAGE) cts

grt-top: cts-top
	$(call pnr_stale,$(PNR_TOP_ROUTE_RESULTS)/5_1_grt.odb,$(PNR_TOP_GRT_SCRIPTS) $(PNR_TOP_ROUTE_RESULTS)/4_1_cts.odb)
	$(PNR_TOP_ROUTE_STAGE) grt

route-top: grt-top
	$(call pnr_stale,$(PNR_TOP_ROUTE_RESULTS)/5_2_route.odb,$(PNR_TOP_ROUTE_SCRIPTS) $(PNR_TOP_ROUTE_RESULTS)/5_1_grt.odb)
	$(PNR_TOP_ROUTE_STAGE) route

gds-top: route-top
	$(call pnr_stale,$(PNR_TOP_ROUTE_LOGS)/6_report.log,$(PNR_TOP_FINISH_SCRIPTS) $(PNR_TOP_ROUTE_RESULTS)/5_2_route.odb)
	$(PNR_TOP_ROUTE_STAGE) finish

# NAME ECO
# A scripted stage on the routed database: instances that share a net's name are renamed, and
# sign-off reads the DEF and netlist written here. The GDS is unchanged, since it holds no names.
.PHONY: eco-top
eco-top: gds-top
	$(PNR_TOP_ROUTE_STAGE) run RUN_SCRIPT=$(PNR_FLOW)/qai_top/eco_names.tcl RUN_LOG_NAME_STEM=eco_names
	test -s $(PNR_TOP_ROUTE_RESULTS)/6_eco.def

# HAND-OFF VIEWS
# One session a corner on the naming ECO's database, which matches the netlist that is
# handed off, with the slice's view of that corner alone; see flow/write_views.tcl.
# The config lists only the slow and fast libraries, so the typical list is given here.
# Its $$ leaves TC_NLDM_LIB_FILES for the flow's make to expand.
PNR_TOP_VIEWS_OUT ?= $(PNR_TOP_ROUTE_WORK)/views
PNR_TOP_VIEW_SDC  ?= $(PNR_ROOT)/constraints/qai_top.view.sdc

.PHONY: views-top
views-top: eco-top
	for corner in $(PNR_VIEW_CORNERS); do \
	  $(PNR_TOP_ROUTE_STAGE) run RUN_SCRIPT=$(PNR_FLOW)/write_views.tcl RUN_LOG_NAME_STEM=views_$$corner CORNERS=$$corner \
	    QAI_SLICE_LIB=$(PNR_TOP_VIEWS)/qai_slice_$$corner.lib \
	    'TYP_LIB_FILES=$$(TC_NLDM_LIB_FILES) $(PNR_TOP_VIEWS)/qai_slice_typ.lib' \
	    QAI_VIEW_DIR=$(PNR_TOP_VIEWS_OUT) QAI_VIEW_SDC=$(PNR_TOP_VIEW_SDC) QAI_VIEW_ODB=6_eco.odb \
	    QAI_VIEW_NETLIST=0 QAI_VIEW_CLOCKS="clk ring_clk" QAI_VIEW_CLOCK_REPORT=$(PNR_FLOW)/qai_top/report_clock.tcl; \
	  test -s $(PNR_TOP_VIEWS_OUT)/qai_top_$$corner.lib; \
	  test -s $(PNR_TOP_VIEWS_OUT)/qai_top_$$corner.clock; \
	done
	test -s $(PNR_TOP_VIEWS_OUT)/qai_top.sdc
	if grep -m1 set_driving_cell $(PNR_TOP_VIEWS_OUT)/qai_top.sdc; then \
	  echo "the top's views were written with port drivers"; exit 1; fi
	cp -p $(PNR_TOP_ROUTE_RESULTS)/6_final.gds $(PNR_TOP_VIEWS_OUT)/qai_top.gds
	cp -p $(PNR_TOP_ROUTE_RESULTS)/6_eco.v $(PNR_TOP_VIEWS_OUT)/qai_top.v

# BUMPS AND STATIC IR DROP
# Writes the bump sources for sign-off and estimates the drop from them. Each slice
# draws its own sign-off power (run pd3-slice-route-4, at the workload's activity).
PNR_TOP_SLICE_POWER_MW ?= 28.9
PNR_TOP_SOURCES = $(PNR_TOP_ROUTE_WORK)/power_sources.toml

.PHONY: ir-top
ir-top: gds-top
	$(PNR_TOP_ROUTE_STAGE) run RUN_SCRIPT=$(PNR_FLOW)/qai_top/bumps.tcl RUN_LOG_NAME_STEM=bumps \
	  QAI_BUMP_PITCH=50 QAI_BUMP_PAD=16 QAI_SLICE_POWER_MW=$(PNR_TOP_SLICE_POWER_MW) QAI_POWER_SOURCES=$(PNR_TOP_SOURCES)

# The routed top is drawn at 0.5 um a pixel, with the slices' insides left out.
picture-top-route: $(PNR_TOP_ROUTE_RESULTS)/6_final.def
	QT_QPA_PLATFORM=offscreen QAI_PICTURE_DEF=$< QAI_PICTURE=$(PNR_TOP_ROUTE_WORK)/qai_top_route.png QAI_PICTURE_RESOLUTION=0.5 \
	  QAI_PICTURE_LEFS="$(PNR_PLATFORM)/lef/asap7_tech_1x_201209.lef $(PNR_CELL_LEFS) $(PNR_TOP_VIEWS)/qai_slice.lef" \
	  openroad -no_splash -exit $(PNR_FLOW)/picture.tcl
	$(PNR_PYTHON) $(PNR_FLOW)/palette_png.py $(PNR_TOP_ROUTE_WORK)/qai_top_route.png $(PNR_ROOT)/doc/images/qai_top_route.png
