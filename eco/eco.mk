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

# The mapping (scripts/eco_map.py) places the copy of the convention down the spine on three
# spare flip-flops, about 170 um apart (north of the second slice row, between the third and
# fourth rows, and in the south band between the port FIFOs). The flags of port 1 stand in the
# spine's south groups, where its arbiter's nets pass, which leaves the four groups west of the
# spine to port 0. The register fields stand in the steering groups east of the register ring,
# so that the groups by the ring node and the read data registers keep the logic that must
# stand there. Cut nets are chosen with the base's timing (change-joins).
ECO_MAP_SITES = ddy_copy_q[0]=spare_018_ff0 ddy_copy_q[1]=spare_017_ff0 ddy_copy_q[2]=spare_022_ff0 \
                u_port1.near_first=spare_016_ff0 u_port1.far_first=spare_016_ff1 \
                u_regs.ddy_up=spare_010_ff0 u_steer.ddy_active_q=spare_019_ff0
ECO_MAP_ARGS ?= $(addprefix --register-spare ,$(ECO_MAP_SITES)) \
                --joins SS=$(ECO_BUILD)/joins_SS.txt --joins FF=$(ECO_BUILD)/joins_FF.txt \
                --fanin-weight 1.0 --arrival-weight 0.15

.PHONY: change-top
change-top:
	$(MAKE) change-joins
	$(MAKE) eco-patch
	$(MAKE) eco-route
	$(MAKE) eco-route-masks
	$(MAKE) handoff-eco

# SLACK AT THE CHANGED ENDPOINTS, BEFORE AND AFTER
# The changed registers of the map report and the spare flip-flops that became registers, timed
# in the base and in the changed top with sign-off's extraction of each, setup at SS and hold at FF.
ECO_PATHS_STA   ?= sta
ECO_PATHS_LIB   ?= $(ECO_ROOT)/build/platform/asap7_noslvt/lib/NLDM
ECO_PATHS_SLICE ?= $(ECO_ROOT)/build/pd3/qai_slice/views
eco_paths_libs = $(foreach vt,RVT LVT,$(wildcard $(addprefix $(ECO_PATHS_LIB)/asap7sc7p5t_, \
  AO_$(vt)_$(1)_nldm_211120.lib.gz INVBUF_$(vt)_$(1)_nldm_220122.lib.gz OA_$(vt)_$(1)_nldm_211120.lib.gz \
  SIMPLE_$(vt)_$(1)_nldm_211120.lib.gz SEQ_$(vt)_$(1)_nldm_220123.lib))) $(ECO_PATHS_SLICE)/qai_slice_$(2).lib
ECO_PATHS_NETLIST_base   = $(ECO_ROOT)/build/pd4/qai_top/results/asap7/qai_top/base/6_eco.v
ECO_PATHS_NETLIST_change = $(ECO_BUILD)/pd4/qai_top/results/asap7/qai_top/base/6_change.v
ECO_PATHS_SPEF_base      = $(ECO_ROOT)/build/signoff/qai_top/parasitics
ECO_PATHS_SPEF_change    = $(ECO_ROOT)/build/signoff/qai_top_eco/parasitics
ECO_PATHS_SDC_base       = $(ECO_ROOT)/constraints/qai_top.func.sdc
ECO_PATHS_SDC_change     = $(ECO_ROOT)/constraints/qai_top_eco.func.sdc

ECO_PATHS_VIEW_SS = slow
ECO_PATHS_VIEW_FF = fast

# eco_paths_session DESIGN, CORNER
define eco_paths_session
	QAI_PATHS_CORNER=$(2) QAI_PATHS_LIBS="$(call eco_paths_libs,$(2),$(ECO_PATHS_VIEW_$(2)))" \
	QAI_PATHS_NETLIST=$(ECO_PATHS_NETLIST_$(1)) QAI_PATHS_SPEF=$(ECO_PATHS_SPEF_$(1))/$(2).spef \
	QAI_PATHS_SDC=$(ECO_PATHS_SDC_$(1)) QAI_PATHS_ENDPOINTS=$(ECO_BUILD)/paths_endpoints.txt \
	QAI_PATHS_REPORT=$(ECO_BUILD)/paths_$(1)_$(2).txt \
	  $(ECO_PATHS_STA) -no_init -no_splash -exit $(ECO_ROOT)/flow/eco/paths.tcl > $(ECO_BUILD)/paths_$(1)_$(2).log 2>&1 \
	  || { tail -5 $(ECO_BUILD)/paths_$(1)_$(2).log; exit 1; }
endef

# BASE TIMING OF THE JOIN POINTS
# Every net of the base top with its driver, arrival, slack, slew and load, one session a corner
# (flow/eco/joins.tcl), for the mapping's choice of cut nets and the join table of its report.
ECO_JOINS_NETLIST = $(ECO_ROOT)/build/pd4/qai_top/results/asap7/qai_top/base/6_eco.v

# eco_joins_session CORNER
define eco_joins_session
	QAI_JOINS_CORNER=$(1) QAI_JOINS_LIBS="$(call eco_paths_libs,$(1),$(ECO_PATHS_VIEW_$(1)))" \
	QAI_JOINS_NETLIST=$(ECO_JOINS_NETLIST) QAI_JOINS_SPEF=$(ECO_PATHS_SPEF_base)/$(1).spef \
	QAI_JOINS_SDC=$(ECO_PATHS_SDC_base) QAI_JOINS_REPORT=$(ECO_BUILD)/joins_$(1).txt \
	  $(ECO_PATHS_STA) -no_init -no_splash -exit $(ECO_ROOT)/flow/eco/joins.tcl > $(ECO_BUILD)/joins_$(1).log 2>&1 \
	  || { tail -5 $(ECO_BUILD)/joins_$(1).log; exit 1; }
endef

.PHONY: change-joins
change-joins:
	mkdir -p $(ECO_BUILD)
	$(call eco_joins_session,SS)
	$(call eco_joins_session,FF)
	grep -h '^joins:' $(ECO_BUILD)/joins_SS.log $(ECO_BUILD)/joins_FF.log

.PHONY: change-paths
change-paths:
	$(PYTHON) -c "import json; r = json.load(open('$(ECO_BUILD)/map/eco_report.json')); \
	  s = json.load(open('$(ECO_BUILD)/map/eco_registers.json')); \
	  print('\n'.join([k[4:] + '/D' for k in r['summary']['changed'] if k.startswith('reg:')] + [v + '/D' for v in s.values()]))" \
	  > $(ECO_BUILD)/paths_endpoints.txt
	$(call eco_paths_session,base,SS)
	$(call eco_paths_session,change,SS)
	$(call eco_paths_session,base,FF)
	$(call eco_paths_session,change,FF)
	{ echo "# endpoint  base_setup_SS  change_setup_SS  base_hold_FF  change_hold_FF (ps)"; \
	  paste $(foreach f,base_SS change_SS base_FF change_FF,<(grep -v '^#' $(ECO_BUILD)/paths_$(f).txt)) \
	  | awk '{ print $$1, $$3, $$6, $$9, $$12 }'; } > $(ECO_BUILD)/paths.txt
	cat $(ECO_BUILD)/paths.txt

# BENCH AND RESET SIMULATION OF THE CHANGED TOP
include $(ECO_ROOT)/tools/change_checks.mk
