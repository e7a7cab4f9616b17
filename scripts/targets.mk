# FLAT TIMING AND TARGETS
ifeq ($(origin TARGETS_ROOT),undefined)
TARGETS_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)
endif
TARGETS_BUILD  ?= $(TARGETS_ROOT)/build/targets
TARGETS_PYTHON ?= python3
TARGETS_STA    ?= sta
TARGETS_THREADS ?= 2

# Inputs of the flat sessions
# The parasitics are those that sign-off extracts for each level and corner, from the same
# layout that it times. The top's are written from the renamed database, so they go with the
# netlist of the naming ECO and not with 6_final.v.
TARGETS_LIB_DIR       ?= $(TARGETS_ROOT)/build/platform/asap7_noslvt/lib/NLDM
TARGETS_REGFILE_LIBS  ?= $(TARGETS_LIB_DIR)/fakeregfile_64x64.lib $(TARGETS_LIB_DIR)/fakeregfile_128x64.lib
TARGETS_SLICE_VIEWS   ?= $(TARGETS_ROOT)/build/pd3/qai_slice/views
TARGETS_SLICE_NETLIST ?= $(TARGETS_SLICE_VIEWS)/qai_slice.v
TARGETS_SLICE_PARASITICS ?= $(TARGETS_ROOT)/build/signoff/qai_slice/parasitics
TARGETS_SLICE_SPEF_SS ?= $(TARGETS_SLICE_PARASITICS)/SS.spef
TARGETS_SLICE_SPEF_FF ?= $(TARGETS_SLICE_PARASITICS)/FF.spef
TARGETS_TOP_WORK      ?= $(TARGETS_ROOT)/build/pd4/qai_top
TARGETS_TOP_RESULTS   ?= $(TARGETS_TOP_WORK)/results/asap7/qai_top/base
TARGETS_TOP_NETLIST   ?= $(TARGETS_TOP_RESULTS)/6_final.v
TARGETS_FLAT_TOP_NETLIST ?= $(TARGETS_TOP_RESULTS)/6_eco.v
TARGETS_TOP_PARASITICS ?= $(TARGETS_ROOT)/build/signoff/qai_top/parasitics
TARGETS_TOP_SPEF_SS   ?= $(TARGETS_TOP_PARASITICS)/SS.spef
TARGETS_TOP_SPEF_FF   ?= $(TARGETS_TOP_PARASITICS)/FF.spef
TARGETS_MAX_UNANNOTATED ?= 10

TARGETS_FLAT_DIR   = $(TARGETS_BUILD)/flat
TARGETS_FLAT_RUNS  = SS_func SS_shift FF_func FF_shift
TARGETS_FLAT_FILES = $(addprefix $(TARGETS_FLAT_DIR)/,$(addsuffix .rpt,$(TARGETS_FLAT_RUNS)))

.PHONY: flat-timing check-targets

# One corner a session, so that no view mixes the slow and fast clock arrivals. The
# sessions are phony and run again on each call, since their inputs come from other builds.
flat-timing: $(addprefix flat-timing-,$(TARGETS_FLAT_RUNS))

flat-timing-%:
	mkdir -p $(TARGETS_FLAT_DIR)
	TARGETS_LIB_DIR=$(TARGETS_LIB_DIR) TARGETS_REGFILE_LIBS="$(TARGETS_REGFILE_LIBS)" \
	TARGETS_TOP_NETLIST=$(TARGETS_FLAT_TOP_NETLIST) TARGETS_SLICE_NETLIST=$(TARGETS_SLICE_NETLIST) \
	TARGETS_TOP_SPEF=$(TARGETS_TOP_SPEF_$(word 1,$(subst _, ,$*))) \
	TARGETS_SLICE_SPEF=$(TARGETS_SLICE_SPEF_$(word 1,$(subst _, ,$*))) \
	TARGETS_SDC_DIR=$(TARGETS_ROOT)/constraints TARGETS_SDC_EXTRA="$(TARGETS_SDC_EXTRA)" \
	TARGETS_MAX_UNANNOTATED=$(TARGETS_MAX_UNANNOTATED) \
	TARGETS_HOLD_ROOTS="$(TARGETS_HOLD_ROOTS)" TARGETS_HOLD_SLACK=$(TARGETS_FLAT_DIR)/$*.hold_slack \
	$(TARGETS_PYTHON) $(TARGETS_ROOT)/scripts/flat_timing.py --corner $(word 1,$(subst _, ,$*)) \
	  --mode $(word 2,$(subst _, ,$*)) --sta $(TARGETS_STA) --threads $(TARGETS_THREADS) --report $(TARGETS_FLAT_DIR)/$*.rpt

# Hold chains of the top and the slack left through each, in flat sessions of their own
TARGETS_HOLD_DIR = $(TARGETS_BUILD)/hold

.PHONY: hold-slack

hold-slack:
	mkdir -p $(TARGETS_HOLD_DIR)
	$(TARGETS_PYTHON) $(TARGETS_ROOT)/scripts/hold_slack.py roots --def $(TARGETS_CELLS_DEF_qai_top) \
	  --netlist $(TARGETS_CELLS_NETLIST_qai_top) -o $(TARGETS_HOLD_DIR)/roots.txt
	$(MAKE) -f $(TARGETS_ROOT)/scripts/targets.mk $(addprefix flat-timing-,$(TARGETS_FLAT_RUNS)) \
	  TARGETS_ROOT=$(TARGETS_ROOT) TARGETS_BUILD=$(TARGETS_HOLD_DIR) TARGETS_HOLD_ROOTS=$(TARGETS_HOLD_DIR)/roots.txt
	$(TARGETS_PYTHON) $(TARGETS_ROOT)/scripts/hold_slack.py summary --roots $(TARGETS_HOLD_DIR)/roots.txt \
	  $(foreach run,$(TARGETS_FLAT_RUNS),--slack $(run)=$(TARGETS_HOLD_DIR)/flat/$(run).hold_slack) \
	  -o $(TARGETS_HOLD_DIR)/hold_slack.txt

# Inputs of the target check
TARGETS_SLICE_WORK      ?= $(TARGETS_ROOT)/build/pd2/qai_slice
TARGETS_SLICE_FLOORPLAN ?= $(TARGETS_SLICE_WORK)/floorplan.rpt
TARGETS_TOP_LAYOUT      ?= $(TARGETS_ROOT)/build/pd2/qai_top/place.rpt
TARGETS_TOP_FLOORPLAN_MK ?= $(TARGETS_ROOT)/build/pd2/qai_top/floorplan.mk
TARGETS_SLICE_CLOCK     ?= $(TARGETS_ROOT)/build/pd3/qai_slice/reports/asap7/qai_slice/base/6_final_clock.rpt
TARGETS_TOP_CLOCK       ?= $(TARGETS_TOP_WORK)/reports/asap7/qai_top/base/6_final_clock.rpt
TARGETS_SLICE_SIGNOFF   ?= $(TARGETS_ROOT)/build/signoff/qai_slice/report.json
TARGETS_TOP_SIGNOFF     ?= $(TARGETS_ROOT)/build/signoff/qai_top/report.json

check-targets:
	$(TARGETS_PYTHON) $(TARGETS_ROOT)/scripts/check_targets.py \
	  --slice-netlist $(TARGETS_SLICE_NETLIST) --top-netlist $(TARGETS_TOP_NETLIST) \
	  --slice-config $(TARGETS_ROOT)/flow/qai_slice/config.mk --slice-floorplan-mk $(TARGETS_SLICE_WORK)/floorplan.mk \
	  --slice-limits $(TARGETS_ROOT)/signoff/qai_slice.limits.toml --slice-floorplan $(TARGETS_SLICE_FLOORPLAN) \
	  --top-config $(TARGETS_ROOT)/flow/qai_top/config.mk --top-floorplan-mk $(TARGETS_TOP_FLOORPLAN_MK) \
	  --top-limits $(TARGETS_ROOT)/signoff/qai_top.limits.toml --top-layout $(TARGETS_TOP_LAYOUT) \
	  --slice-signoff $(TARGETS_SLICE_SIGNOFF) --top-signoff $(TARGETS_TOP_SIGNOFF) \
	  --slice-clock $(TARGETS_SLICE_CLOCK) --top-clock $(TARGETS_TOP_CLOCK) \
	  --flat $(TARGETS_FLAT_FILES)

# Inputs of the cell classes
# Each level's layout goes with the netlist of its own synthesis, which tells the
# synthesized instances by name.
TARGETS_CELLS_DEF_qai_slice     ?= $(TARGETS_ROOT)/build/pd3/qai_slice/results/asap7/qai_slice/base/6_final.def
TARGETS_CELLS_NETLIST_qai_slice ?= $(TARGETS_ROOT)/build/synth/qai_slice/qai_slice.v
TARGETS_CELLS_DEF_qai_top       ?= $(TARGETS_TOP_RESULTS)/6_eco.def
TARGETS_CELLS_NETLIST_qai_top   ?= $(TARGETS_ROOT)/build/synth/qai_top/qai_top.v

.PHONY: cell-classes

cell-classes: cell-classes-qai_slice cell-classes-qai_top

cell-classes-%:
	mkdir -p $(TARGETS_BUILD)
	$(TARGETS_PYTHON) $(TARGETS_ROOT)/scripts/cell_classes.py --level $* --def $(TARGETS_CELLS_DEF_$*) \
	  --netlist $(TARGETS_CELLS_NETLIST_$*) --json $(TARGETS_BUILD)/cells_$*.json | tee $(TARGETS_BUILD)/cells_$*.txt

# Spare cells of both levels: counts by master and area, the free spares of each kind with the
# farthest cell from one, and the free spare flip-flops nearest the register block on each clock.
# Each level's layout is checked against the spare settings of its config.mk.
TARGETS_SPARE_LEFS ?= $(TARGETS_ROOT)/build/platform/asap7_noslvt/lef/asap7sc7p5t_28_R_1x_220121a.lef \
                      $(TARGETS_ROOT)/build/platform/asap7_noslvt/lef/asap7sc7p5t_28_L_1x_220121a.lef

.PHONY: spare-report

spare-report:
	mkdir -p $(TARGETS_BUILD)
	$(TARGETS_PYTHON) $(TARGETS_ROOT)/scripts/spare_report.py --level qai_slice=$(TARGETS_CELLS_DEF_qai_slice) \
	  --level qai_top=$(TARGETS_CELLS_DEF_qai_top) --config qai_slice=$(TARGETS_ROOT)/flow/qai_slice/config.mk \
	  --config qai_top=$(TARGETS_ROOT)/flow/qai_top/config.mk --register-block qai_top=u_regs --clocks clk,ring_clk \
	  $(addprefix --lef ,$(TARGETS_SPARE_LEFS)) \
	  --txt $(TARGETS_BUILD)/spares.txt --json $(TARGETS_BUILD)/spares.json
