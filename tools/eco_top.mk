# METAL-ONLY CHANGE OF THE TOP: DATABASE, VIEWS AND HAND-OFF
# The routed change (scripts/eco_route.mk) is read into a work folder of its own, where the
# stock flow's sessions write its database, netlist, extraction and timing views as they do
# for the base top. Read after tools/pnr_top.mk and tools/handoff.mk.
ECO_TOP_WORK    ?= $(PNR_BUILD)/eco/pd4/qai_top
ECO_TOP_RESULTS  = $(ECO_TOP_WORK)/results/asap7/qai_top/base
ECO_TOP_VIEWS   ?= $(ECO_TOP_WORK)/views
ECO_TOP_DEF     ?= $(PNR_BUILD)/eco/route/final.def
ECO_TOP_GDS     ?= $(PNR_BUILD)/eco/route/final.gds
ECO_TOP_STAGE    = $(PNR_TOP_ROUTE_STAGE) WORK_HOME=$(ECO_TOP_WORK)

.PHONY: eco-database eco-views eco-handoff-sdc handoff-eco

eco-database:
	test -s $(ECO_TOP_DEF)
	$(ECO_TOP_STAGE) run RUN_SCRIPT=$(PNR_FLOW)/eco/database.tcl RUN_LOG_NAME_STEM=eco_database QAI_ECO_DEF=$(ECO_TOP_DEF)
	test -s $(ECO_TOP_RESULTS)/6_change.odb
	test -s $(ECO_TOP_RESULTS)/6_change.v

# One session a corner, as for the base top (flow/write_views.tcl).
eco-views: eco-database
	for corner in $(PNR_VIEW_CORNERS); do \
	  $(ECO_TOP_STAGE) run RUN_SCRIPT=$(PNR_FLOW)/write_views.tcl RUN_LOG_NAME_STEM=views_$$corner CORNERS=$$corner \
	    QAI_SLICE_LIB=$(PNR_TOP_VIEWS)/qai_slice_$$corner.lib \
	    'TYP_LIB_FILES=$$(TC_NLDM_LIB_FILES) $(PNR_TOP_VIEWS)/qai_slice_typ.lib' \
	    QAI_VIEW_DIR=$(ECO_TOP_VIEWS) QAI_VIEW_SDC=$(PNR_ROOT)/constraints/qai_top_eco.view.sdc QAI_VIEW_ODB=6_change.odb \
	    QAI_VIEW_NETLIST=0 QAI_VIEW_CLOCKS="clk ring_clk" QAI_VIEW_CLOCK_REPORT=$(PNR_FLOW)/qai_top/report_clock.tcl; \
	  test -s $(ECO_TOP_VIEWS)/qai_top_$$corner.lib; \
	  test -s $(ECO_TOP_VIEWS)/qai_top_$$corner.clock; \
	done
	test -s $(ECO_TOP_VIEWS)/qai_top.sdc
	if grep -m1 set_driving_cell $(ECO_TOP_VIEWS)/qai_top.sdc; then \
	  echo "the changed top's views were written with port drivers"; exit 1; fi
	cp -p $(ECO_TOP_GDS) $(ECO_TOP_VIEWS)/qai_top.gds
	cp -p $(ECO_TOP_RESULTS)/6_change.v $(ECO_TOP_VIEWS)/qai_top.v

# The mode constraints of the changed top, written and checked as the base's are.
eco-handoff-sdc: eco-views
	$(MAKE) handoff-sdc-check HANDOFF_SDC_LEVELS=qai_top HANDOFF_SDC_BUILD=$(PNR_BUILD)/eco/handoff_sdc HANDOFF_SDC_SOURCE_qai_top=qai_top_eco \
	  HANDOFF_SDC_ODB_qai_top=$(ECO_TOP_RESULTS)/6_change.odb HANDOFF_SDC_TOP_VIEWS=$(ECO_TOP_VIEWS)

# The hand-off of the release carries the changed top in place of the base top, with the list
# of the masks that the change touched.
handoff-eco: eco-handoff-sdc
	test -d $(HANDOFF)/qai_slice
	rm -rf $(HANDOFF)/qai_top $(HANDOFF)/MANIFEST.txt
	mkdir -p $(HANDOFF)/qai_top
	cp -p $(addprefix $(ECO_TOP_VIEWS)/,$(HANDOFF_TOP_VIEWS)) $(HANDOFF)/qai_top
	cp -p $(ECO_TOP_VIEWS)/qai_top.sdc $(HANDOFF)/qai_top/qai_top.model.sdc
	cp -p $(addprefix $(PNR_BUILD)/eco/handoff_sdc/qai_top/,$(HANDOFF_TOP_SDC)) $(HANDOFF)/qai_top
	cp -p $(PNR_BUILD)/eco/route/masks.rpt $(HANDOFF)/qai_top/qai_top.masks.rpt
	if find $(HANDOFF) -type f -empty | grep .; then echo "empty files in $(HANDOFF)"; exit 1; fi
	cd $(HANDOFF) && { echo "# sha256 bytes file"; find qai_slice qai_top -type f | sort | while read -r file; do \
	  echo "$$(sha256sum < $$file | cut -d' ' -f1) $$(stat -c %s $$file) $$file"; done; } > MANIFEST.txt
	cat $(HANDOFF)/MANIFEST.txt

# MAPPING ONTO SPARES AND THE PATCHED DEF
# scripts/eco_map.py writes the connection edits; the router's session applies them to the
# base DEF and writes the patched DEF that scripts/eco_route.mk routes. The hash seed is fixed,
# so that the mapping repeats exactly: with a random one, two runs took different spares of one
# group where their costs tied.
ECO_MAP_OUT ?= $(PNR_BUILD)/eco/map

.PHONY: eco-map eco-patch
eco-map: eco-synth
	rm -rf $(ECO_MAP_OUT)
	PYTHONHASHSEED=0 $(PNR_PYTHON) $(PNR_ROOT)/scripts/eco_map.py --out $(ECO_MAP_OUT) --patched-def $(ECO_MAP_OUT)/patched.def \
	  $(ECO_MAP_ARGS) > $(ECO_MAP_OUT).log 2>&1 || { tail -20 $(ECO_MAP_OUT).log; exit 1; }
	grep -E 'differ|new registers|mapped|repeater budget' $(ECO_MAP_OUT).log | cut -c1-300

eco-patch: eco-map
	$(PNR_EXE) -exit $(ECO_MAP_OUT)/apply_eco.tcl > $(ECO_MAP_OUT)/apply.log 2>&1 || { tail -20 $(ECO_MAP_OUT)/apply.log; exit 1; }
	grep '^ECO:' $(ECO_MAP_OUT)/apply.log
	test -s $(ECO_MAP_OUT)/patched.def
