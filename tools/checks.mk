# OWN CHECKS
ifeq ($(origin CHECKS_ROOT),undefined)
CHECKS_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)
endif
CHECKS_BUILD     ?= $(CHECKS_ROOT)/build/checks
CHECKS_PYTHON    ?= python3
CHECKS_THREADS   ?= 2
CHECKS_SIM_EXE   ?= poppy
CHECKS_PNR_EXE   ?= laypnr
CHECKS_PLATFORM  ?= $(CHECKS_ROOT)/build/platform/asap7_noslvt
CHECKS_FLOW_HOME ?= $(or $(FLOW_HOME),/opt/orfs/flow)

CHECKS_SIM = $(CHECKS_SIM_EXE) sim --threads $(CHECKS_THREADS) --seed 1

.PHONY: reset-sim reset-sim-slice reset-sim-top scan-sim-slice scan-sim-top

# RESET SIMULATION
CHECKS_RTL = $(CHECKS_ROOT)/rtl/qai_pkg.sv $(filter-out %/qai_pkg.sv,$(sort $(wildcard $(CHECKS_ROOT)/rtl/*.sv))) \
             $(sort $(wildcard $(CHECKS_ROOT)/rtl/macros/*.v)) $(CHECKS_ROOT)/tb/unit/ICGx2_ASAP7_75t_R.sv
RESET_SIM = cd $(CHECKS_ROOT) && $(CHECKS_SIM) +incdir+tb/reset

# The top's reset testbench follows the design with these two: the core's own synchronizer of
# ring_rst_n with its hold of the acknowledge, and the directed power-up states.
RESET_TOP_DEFINES = +define+QAI_RING_RESET_CORE +define+QAI_RESET_POWERUP

# The mid-traffic reset comes after these numbers of beats, one run each.
RESET_SLICE_POINTS ?= 2 8 20
RESET_TOP_POINTS   ?= 4 24 80

reset-sim: reset-sim-slice reset-sim-top

reset-sim-slice:
	mkdir -p $(CHECKS_BUILD)
	for beats in $(RESET_SLICE_POINTS); do \
	  log=$(CHECKS_BUILD)/reset_slice_$$beats.log; \
	  $(RESET_SIM) --top qai_slice_reset_tb +reset_after=$$beats $(CHECKS_RTL) tb/reset/qai_slice_reset_tb.sv \
	    > $$log 2>&1 || { tail -20 $$log; exit 1; }; \
	  grep '^RESET PASS' $$log || exit 1; \
	done

reset-sim-top:
	mkdir -p $(CHECKS_BUILD)
	for beats in $(RESET_TOP_POINTS); do \
	  log=$(CHECKS_BUILD)/reset_top_$$beats.log; \
	  $(RESET_SIM) --top qai_reset_tb $(RESET_TOP_DEFINES) +reset_after=$$beats $(CHECKS_RTL) tb/reset/qai_reset_tb.sv \
	    > $$log 2>&1 || { tail -20 $$log; exit 1; }; \
	  grep '^RESET PASS' $$log || exit 1; \
	done

# SCAN SHIFT SIMULATION
# The chains exist only in the layout, so its DEF is written out as a netlist and
# simulated with the kit's cell models. The models come in RVT only. The LVT set is a
# renamed copy without the shared primitives. The tree step orders the chains again by
# clock group and writes the order beside the routed layout, so a placed DEF goes with
# the placement's own chain file and a routed one with the route folder's.
SCAN_SLICE_WORK   ?= $(CHECKS_ROOT)/build/pd3/qai_slice
SCAN_SLICE_DEF    ?= $(SCAN_SLICE_WORK)/results/asap7/qai_slice/base/6_final.def
SCAN_SLICE_CHAINS ?= $(SCAN_SLICE_WORK)/scan_chains.txt
SCAN_SLICE_LEF    ?= $(SCAN_SLICE_WORK)/views/qai_slice.lef
SCAN_SLICE_CONFIG ?= $(CHECKS_ROOT)/flow/qai_slice/config.mk
SCAN_TOP_WORK     ?= $(CHECKS_ROOT)/build/pd4/qai_top
SCAN_TOP_DEF      ?= $(SCAN_TOP_WORK)/results/asap7/qai_top/base/6_eco.def
SCAN_TOP_CHAINS   ?= $(SCAN_TOP_WORK)/scan_chains.txt
SCAN_TOP_CONFIG   ?= $(CHECKS_ROOT)/flow/qai_top/config.mk
SCAN_TOP_BLOCKS    = u_slice0:0 u_slice1:4 u_slice2:8 u_slice3:12 u_slice4:16 u_slice5:20 u_slice6:24 u_slice7:28

SCAN_CELL_MODELS = $(sort $(wildcard $(CHECKS_FLOW_HOME)/platforms/asap7/verilog/stdcell/asap7sc7p5t_*_RVT_*.v)) \
                   $(CHECKS_FLOW_HOME)/platforms/asap7/verilog/stdcell/empty.v
SCAN_LEFS = $(CHECKS_PLATFORM)/lef/asap7_tech_1x_201209.lef \
            $(CHECKS_PLATFORM)/lef/asap7sc7p5t_28_R_1x_220121a.lef \
            $(CHECKS_PLATFORM)/lef/asap7sc7p5t_28_L_1x_220121a.lef \
            $(CHECKS_PLATFORM)/lef/fakeregfile_64x64.lef \
            $(CHECKS_PLATFORM)/lef/fakeregfile_128x64.lef
SCAN_MODELS = $(CHECKS_BUILD)/cells/rvt.v $(CHECKS_BUILD)/cells/lvt.v $(sort $(wildcard $(CHECKS_ROOT)/rtl/macros/*.v))
SCAN_SIM = $(CHECKS_SIM) -nospecify --top qai_scan_tb

# Flop and latch outputs get 10 ps, because without specify blocks every cell has zero delay
# and a flop behind more clock buffers than its neighbour would take the neighbour's new value.
SCAN_OUTPUT_DELAY = s/^\(\s*\)buf (\(QN\?\), \(int_fwire_IQN\?\));/\1buf \#0.01 (\2, \3);/

$(CHECKS_BUILD)/cells/rvt.v: $(SCAN_CELL_MODELS)
	mkdir -p $(@D)
	cat $^ | sed -e '$(SCAN_OUTPUT_DELAY)' > $@

$(CHECKS_BUILD)/cells/lvt.v: $(SCAN_CELL_MODELS)
	mkdir -p $(@D)
	cat $^ | sed -e '/^primitive/,/^endprimitive/d' -e 's/_ASAP7_75t_R\b/_ASAP7_75t_L/g' -e '$(SCAN_OUTPUT_DELAY)' > $@

# scan_def_netlist DEF, LEFS, NETLIST
define scan_def_netlist
	mkdir -p $(dir $(3))
	SCAN_DEF=$(1) SCAN_LEFS="$(2)" SCAN_NETLIST=$(3) $(CHECKS_PNR_EXE) -exit $(CHECKS_ROOT)/tb/scan/def_to_verilog.tcl \
	  > $(basename $(3)).log 2>&1 || { tail -20 $(basename $(3)).log; exit 1; }
endef

$(CHECKS_BUILD)/scan_slice/qai_slice.v: $(SCAN_SLICE_DEF)
	$(call scan_def_netlist,$<,$(SCAN_LEFS),$@)

$(CHECKS_BUILD)/scan_top/qai_top.v: $(SCAN_TOP_DEF)
	$(call scan_def_netlist,$<,$(SCAN_LEFS) $(SCAN_SLICE_LEF),$@)

scan-sim-slice: $(CHECKS_BUILD)/scan_slice/qai_slice.v $(SCAN_SLICE_CHAINS) $(SCAN_MODELS)
	$(CHECKS_PYTHON) $(CHECKS_ROOT)/scripts/check_scan_chains.py $< $(SCAN_SLICE_CHAINS) --top qai_slice \
	  --config $(SCAN_SLICE_CONFIG)
	$(CHECKS_PYTHON) $(CHECKS_ROOT)/tb/scan/make_scan_bench.py --netlist $< --top qai_slice \
	  --chains $(SCAN_SLICE_CHAINS) --output $(<D)/qai_scan_tb.sv
	$(SCAN_SIM) $(SCAN_MODELS) $< $(<D)/qai_scan_tb.sv > $(<D)/sim.log 2>&1 || { tail -20 $(<D)/sim.log; exit 1; }
	grep '^SCAN ' $(<D)/sim.log
	grep -q '^SCAN PASS' $(<D)/sim.log

scan-sim-top: $(CHECKS_BUILD)/scan_top/qai_top.v $(CHECKS_BUILD)/scan_slice/qai_slice.v $(SCAN_TOP_CHAINS) \
              $(SCAN_SLICE_CHAINS) $(SCAN_MODELS)
	$(CHECKS_PYTHON) $(CHECKS_ROOT)/scripts/check_scan_chains.py $< $(SCAN_TOP_CHAINS) --top qai_top \
	  --config $(SCAN_TOP_CONFIG) $(addprefix --block ,$(SCAN_TOP_BLOCKS))
	$(CHECKS_PYTHON) $(CHECKS_ROOT)/tb/scan/make_scan_bench.py --netlist $< --top qai_top \
	  --chains $(SCAN_TOP_CHAINS) --slice-chains $(SCAN_SLICE_CHAINS) --output $(<D)/qai_scan_tb.sv
	$(SCAN_SIM) $(SCAN_MODELS) $(CHECKS_BUILD)/scan_slice/qai_slice.v $< $(<D)/qai_scan_tb.sv \
	  > $(<D)/sim.log 2>&1 || { tail -20 $(<D)/sim.log; exit 1; }
	grep '^SCAN ' $(<D)/sim.log
	grep -q '^SCAN PASS' $(<D)/sim.log

include $(CHECKS_ROOT)/tools/bench_checks.mk
