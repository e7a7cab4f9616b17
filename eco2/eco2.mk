# Release 1.4: the power-up reset order, a second metal-only change on the routed top of release 1.3.
# Run as make -f eco2/eco2.mk TARGET. The file includes the Makefile, so that the base and release
# 1.3's builds, which make runs from the Makefile, read none of the files of this change.
ECO2_ROOT  := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)

include $(ECO2_ROOT)/Makefile

ECO2_MAKE   = $(MAKE) --no-print-directory -f $(ECO2_ROOT)/Makefile
ECO2_SELF   = $(MAKE) --no-print-directory -f $(ECO2_ROOT)/eco2/eco2.mk
ECO2_BUILD ?= $(ECO2_ROOT)/build/eco2

# PATCHED SOURCES
# Release 1.4's copy takes the frozen sources, release 1.3's patches and then this change's. A second
# copy takes release 1.3's patches and only the bench part of this change, so that the new power-up
# cases also run on release 1.3's RTL.
ECO2_DDY_PATCHES   = $(addprefix $(ECO2_ROOT)/eco/,ddy_up_bench.patch ddy_up_model.patch ddy_up_rtl.patch)
ECO2_RTL_PATCH     = $(ECO2_ROOT)/eco2/reset_order_rtl.patch
ECO2_BENCH_PATCH   = $(ECO2_ROOT)/eco2/reset_order_bench.patch
ECO2_SRC           = $(ECO2_BUILD)/src
ECO2_SRC_13        = $(ECO2_BUILD)/bench_13/src

.PHONY: change2-sources
change2-sources:
	$(ECO2_MAKE) eco-sources ECO_BUILD=$(ECO2_BUILD) ECO_PATCHES="$(ECO2_DDY_PATCHES) $(ECO2_RTL_PATCH) $(ECO2_BENCH_PATCH)"
	$(ECO2_MAKE) eco-sources ECO_BUILD=$(ECO2_BUILD)/bench_13 ECO_PATCHES="$(ECO2_DDY_PATCHES) $(ECO2_BENCH_PATCH)"

# SYNTHESIS
# The patched RTL is synthesized with the base's script and settings, as release 1.3's is.
ECO2_SYNTH = $(ECO2_BUILD)/synth

.PHONY: change2-synth
change2-synth: change2-sources
	$(ECO2_MAKE) eco-synth ECO_BUILD=$(ECO2_BUILD) ECO_SYNTH_DIR=$(ECO2_SYNTH) \
	  ECO_PATCHES="$(ECO2_DDY_PATCHES) $(ECO2_RTL_PATCH) $(ECO2_BENCH_PATCH)"

# RELEASE 1.3'S TOP AS THE BASE
# The mapping, the route and the frozen comparison start from release 1.3's routed changed top, its
# netlist, register map and sign-off extraction, as make change-top and its sign-off leave them.
ECO2_BASE_DEF       = $(ECO2_ROOT)/build/eco/route/final.def
ECO2_BASE_GDS       = $(ECO2_ROOT)/build/eco/route/final.gds
ECO2_BASE_NETLIST   = $(ECO2_ROOT)/build/eco/pd4/qai_top/results/asap7/qai_top/base/6_change.v
ECO2_BASE_REGISTERS = $(ECO2_ROOT)/build/eco/map/eco_registers.json
ECO2_BASE_MAP       = $(ECO2_ROOT)/build/eco/map/eco_register_map.json
ECO2_BASE_SPEF      = $(ECO2_ROOT)/build/signoff/qai_top_eco/parasitics

# JOIN POINTS
# Every net of release 1.3's top with its timing at SS and FF, for the choice of cut nets.
.PHONY: change2-joins
change2-joins:
	$(ECO2_MAKE) change-joins ECO_BUILD=$(ECO2_BUILD) ECO_JOINS_NETLIST=$(ECO2_BASE_NETLIST) \
	  ECO_PATHS_SPEF_base=$(ECO2_BASE_SPEF) ECO_PATHS_SDC_base=$(ECO2_ROOT)/constraints/qai_top_eco.func.sdc

# MAPPING ONTO SPARES
# The two synchronizer stages stand on the two flip-flops of spare group 001, on the west edge next
# to the buffers of the ring_rst_n pin's net, the only group near the register block with two free
# flip-flops on clk. The synchronizer takes the pin's last net (net248, from the input buffer to
# the ring reset synchronizer), which is routed on M1 to M4: the earlier nets of the pin run on M5 to
# M7, and a net that gains a pin is routed again whole.
ECO2_MAP_OUT   = $(ECO2_BUILD)/map
ECO2_MAP_SITES = u_ring_reset_core.meta_q=spare_001_ff0 u_ring_reset_core.sync_q=spare_001_ff1
ECO2_MAP_ARGS ?= $(addprefix --register-spare ,$(ECO2_MAP_SITES)) --join ring_rst_n=net248 \
                 --joins SS=$(ECO2_BUILD)/joins_SS.txt --joins FF=$(ECO2_BUILD)/joins_FF.txt \
                 --fanin-weight 1.0 --arrival-weight 0.15 --resub-min-cells 1 --net-prefix eco2_net_

.PHONY: change2-map change2-patch
change2-map: change2-synth
	rm -rf $(ECO2_MAP_OUT)
	PYTHONHASHSEED=0 $(PNR_PYTHON) $(ECO2_ROOT)/scripts/eco_map_base.py --base-registers $(ECO2_BASE_REGISTERS) \
	  --patched $(ECO2_SYNTH)/qai_top.v --base $(ECO2_BASE_NETLIST) --base-def $(ECO2_BASE_DEF) \
	  --out $(ECO2_MAP_OUT) --patched-def $(ECO2_MAP_OUT)/patched.def $(ECO2_MAP_ARGS) \
	  > $(ECO2_MAP_OUT).log 2>&1 || { tail -20 $(ECO2_MAP_OUT).log; exit 1; }
	grep -E 'differ|new registers|mapped|repeater budget' $(ECO2_MAP_OUT).log | cut -c1-300

change2-patch: change2-map
	$(ECO2_MAKE) eco-patch -o eco-map ECO_MAP_OUT=$(ECO2_MAP_OUT)
	$(PNR_PYTHON) -c "import json; maps = [json.load(open(f)) for f in ('$(ECO2_BASE_MAP)', '$(ECO2_MAP_OUT)/eco_register_map.json')]; \
	  both = {**maps[0], **maps[1]}; assert len(both) == len(maps[0]) + len(maps[1]); \
	  json.dump(both, open('$(ECO2_MAP_OUT)/register_map_all.json', 'w'), indent=2, sort_keys=True)"

# ROUTE OF THE CHANGED NETS
# Only the nets whose pins changed are routed, on M2 to M4, with every other wire of release 1.3's
# top held, and the GDS is compared with release 1.3's.
ECO2_ROUTE_OUT       = $(ECO2_BUILD)/route
ECO2_ROUTE_MAX_LAYER = M4
ECO2_ROUTE_BASE = $(ECO2_BUILD)/base
ECO2_ROUTE_VARS = ECO_ROUTE_OUT=$(ECO2_ROUTE_OUT) ECO_ROUTE_PATCHED_DEF=$(ECO2_MAP_OUT)/patched.def \
  ECO_ROUTE_BASE_DEF=$(ECO2_ROUTE_BASE)/final.def ECO_ROUTE_BASE_GDS=$(ECO2_BASE_GDS) \
  ECO_ROUTE_MIN_LAYER=M2 ECO_ROUTE_MAX_LAYER=$(ECO2_ROUTE_MAX_LAYER)

# Release 1.3's DEF was written by the splice, which keeps a net's pins on one line. The router's
# session writes them wrapped, so every net would differ from the patched DEF in text: the base of
# the comparison is release 1.3's DEF as the same session writes it, with no edit.
.PHONY: change2-route-base change2-route
change2-route-base:
	mkdir -p $(ECO2_ROUTE_BASE)
	{ grep '^read_lef ' $(ECO2_MAP_OUT)/apply_eco.tcl; echo "read_def $(ECO2_BASE_DEF)"; \
	  echo "write_def $(ECO2_ROUTE_BASE)/final.def"; } > $(ECO2_ROUTE_BASE)/rewrite.tcl
	$(PNR_EXE) -exit $(ECO2_ROUTE_BASE)/rewrite.tcl > $(ECO2_ROUTE_BASE)/rewrite.log 2>&1 || { tail -20 $(ECO2_ROUTE_BASE)/rewrite.log; exit 1; }
	test -s $(ECO2_ROUTE_BASE)/final.def

change2-route: change2-route-base
	$(ECO2_MAKE) eco-route $(ECO2_ROUTE_VARS)
	$(ECO2_MAKE) eco-route-masks $(ECO2_ROUTE_VARS)

# DATABASE, VIEWS AND HAND-OFF
# The routed change is read into a work folder of its own, as release 1.3's is, and the hand-off of
# the release carries this top in place of release 1.3's.
ECO2_TOP_WORK    = $(ECO2_BUILD)/pd4/qai_top
ECO2_TOP_RESULTS = $(ECO2_TOP_WORK)/results/asap7/qai_top/base
ECO2_TOP_VIEWS   = $(ECO2_TOP_WORK)/views
ECO2_TOP_VARS    = ECO_TOP_WORK=$(ECO2_TOP_WORK) ECO_TOP_DEF=$(ECO2_ROUTE_OUT)/final.def \
                   ECO_TOP_GDS=$(ECO2_ROUTE_OUT)/final.gds

.PHONY: change2-views change2-handoff-sdc handoff-eco2 change2-top
change2-views:
	$(ECO2_MAKE) eco-views $(ECO2_TOP_VARS)

change2-handoff-sdc: change2-views
	$(ECO2_MAKE) handoff-sdc-check HANDOFF_SDC_LEVELS=qai_top HANDOFF_SDC_BUILD=$(ECO2_BUILD)/handoff_sdc \
	  HANDOFF_SDC_SOURCE_qai_top=qai_top_eco HANDOFF_SDC_ODB_qai_top=$(ECO2_TOP_RESULTS)/6_change.odb \
	  HANDOFF_SDC_TOP_VIEWS=$(ECO2_TOP_VIEWS)

handoff-eco2: change2-handoff-sdc
	test -d $(HANDOFF)/qai_slice
	rm -rf $(HANDOFF)/qai_top $(HANDOFF)/MANIFEST.txt
	mkdir -p $(HANDOFF)/qai_top
	cp -p $(addprefix $(ECO2_TOP_VIEWS)/,$(HANDOFF_TOP_VIEWS)) $(HANDOFF)/qai_top
	cp -p $(ECO2_TOP_VIEWS)/qai_top.sdc $(HANDOFF)/qai_top/qai_top.model.sdc
	cp -p $(addprefix $(ECO2_BUILD)/handoff_sdc/qai_top/,$(HANDOFF_TOP_SDC)) $(HANDOFF)/qai_top
	cp -p $(ECO2_ROUTE_OUT)/masks.rpt $(HANDOFF)/qai_top/qai_top.masks.rpt
	if find $(HANDOFF) -type f -empty | grep .; then echo "empty files in $(HANDOFF)"; exit 1; fi
	cd $(HANDOFF) && { echo "# sha256 bytes file"; find qai_slice qai_top -type f | sort | while read -r file; do \
	  echo "$$(sha256sum < $$file | cut -d' ' -f1) $$(stat -c %s $$file) $$file"; done; } > MANIFEST.txt
	cat $(HANDOFF)/MANIFEST.txt

change2-top:
	$(ECO2_SELF) change2-joins
	$(ECO2_SELF) change2-patch
	$(ECO2_SELF) change2-route
	$(ECO2_SELF) handoff-eco2

# SLACK AT THE CHANGED ENDPOINTS
# The changed and new registers of both changes, timed in the base top, release 1.3's top and this
# top with sign-off's extraction of each, setup at SS and hold at FF.
ECO_PATHS_NETLIST_change2 = $(ECO2_TOP_RESULTS)/6_change.v
ECO_PATHS_SPEF_change2    = $(ECO2_ROOT)/build/signoff/qai_top_eco2/parasitics
ECO_PATHS_SDC_change2     = $(ECO2_ROOT)/constraints/qai_top_eco.func.sdc

.PHONY: change2-paths
change2-paths: ECO_BUILD = $(ECO2_BUILD)
change2-paths: ECO_PATHS_NETLIST_change = $(ECO2_BASE_NETLIST)
change2-paths:
	$(PYTHON) -c "import json; ends = []; \
	  [ends.extend([k[4:] + '/D' for k in json.load(open(m + '/eco_report.json'))['summary']['changed'] if k.startswith('reg:')] \
	    + [v + '/D' for v in json.load(open(m + '/eco_registers.json')).values()]) for m in ('$(ECO2_ROOT)/build/eco/map', '$(ECO2_MAP_OUT)')]; \
	  print('\n'.join(sorted(set(ends))))" > $(ECO2_BUILD)/paths_endpoints.txt
	$(call eco_paths_session,base,SS)
	$(call eco_paths_session,change,SS)
	$(call eco_paths_session,change2,SS)
	$(call eco_paths_session,base,FF)
	$(call eco_paths_session,change,FF)
	$(call eco_paths_session,change2,FF)
	{ echo "# endpoint  base_setup_SS  1.3_setup_SS  1.4_setup_SS  base_hold_FF  1.3_hold_FF  1.4_hold_FF (ps)"; \
	  paste $(foreach f,base_SS change_SS change2_SS base_FF change_FF change2_FF,<(grep -v '^#' $(ECO2_BUILD)/paths_$(f).txt)) \
	  | awk '{ print $$1, $$3, $$6, $$9, $$12, $$15, $$18 }'; } > $(ECO2_BUILD)/paths.txt
	cat $(ECO2_BUILD)/paths.txt

# THE BASE AND RELEASE 1.3 UNCHANGED
# Every file that the builds of the slice, the base top and release 1.3's top read, from make's dry
# run of their targets, must equal release 1.3's commit.
ECO2_UNCHANGED_COMMIT  = d0605aa
ECO2_UNCHANGED_TARGETS = views-slice eco-top handoff change-top

.PHONY: change2-unchanged
change2-unchanged:
	mkdir -p $(ECO2_BUILD)
	$(PYTHON) $(ECO2_ROOT)/scripts/build_inputs.py --commit $(ECO2_UNCHANGED_COMMIT) \
	  $(addprefix --target ,$(ECO2_UNCHANGED_TARGETS)) -o $(ECO2_BUILD)/unchanged.txt

# BENCH OF THE PATCHED SOURCES
# Release 1.3's bench runs, with the ddy copy check, on this change's RTL and on its routed netlist,
# through the register map of both changes.
ECO2_CHECKS = $(ECO2_ROOT)/build/change2_checks
ECO2_CHECK_VARS = CHANGE_CHECKS_BUILD=$(ECO2_CHECKS) CHANGE_DESIGN=$(ECO2_ROOT)/designs/qai_top_eco2.json \
  CHANGE_SRC=$(ECO2_SRC) CHANGE_TOP_DEF=$(ECO2_ROUTE_OUT)/final.def CHANGE_MAP=$(ECO2_MAP_OUT)/register_map_all.json \
  CHANGE_REGISTERS=$(ECO2_SYNTH)/qai_top.registers

.PHONY: change2-bench-rtl change2-bench-netlist
change2-bench-rtl: change2-sources
	$(ECO2_MAKE) change-bench-rtl $(ECO2_CHECK_VARS)

change2-bench-netlist: change2-sources
	$(ECO2_MAKE) change-bench-netlist $(ECO2_CHECK_VARS)
include $(ECO2_ROOT)/eco2/picture.mk
include $(ECO2_ROOT)/tools/eco2_checks.mk
