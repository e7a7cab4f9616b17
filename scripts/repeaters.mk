# REPEATERS BY NET CLASS
ifeq ($(origin REPEATERS_ROOT),undefined)
REPEATERS_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)
endif
REPEATERS_BUILD    ?= $(REPEATERS_ROOT)/build
REPEATERS_OUT      ?= $(REPEATERS_BUILD)/targets
REPEATERS_PYTHON   ?= python3
REPEATERS_RUN      ?= repeaters
REPEATERS_PLATFORM ?= $(REPEATERS_BUILD)/platform/asap7_noslvt

# The routed top after its naming ECO, the synthesized netlist that tells the synthesized
# instances by name, and the slice abstract that gives the direction of each slice pin.
REPEATERS_DEF       ?= $(REPEATERS_BUILD)/pd4/qai_top/results/asap7/qai_top/base/6_eco.def
REPEATERS_NETLIST   ?= $(REPEATERS_BUILD)/synth/qai_top/qai_top.v
REPEATERS_SLICE_LEF ?= $(REPEATERS_BUILD)/pd3/qai_slice/views/qai_slice.lef

# The layer RC that the top's layout reads, in its order, and the slow RVT buffers.
REPEATERS_RC      ?= $(REPEATERS_PLATFORM)/setRC.tcl $(REPEATERS_ROOT)/flow/qai_top/wire_rc.tcl
REPEATERS_LIBERTY ?= $(REPEATERS_PLATFORM)/lib/NLDM/asap7sc7p5t_INVBUF_RVT_SS_nldm_220122.lib.gz
REPEATERS_BUFFERS ?= BUFx2 BUFx4 BUFx6f BUFx8 BUFx12
REPEATERS_SLEW_PS ?= 40

.PHONY: repeaters
repeaters:
	mkdir -p $(REPEATERS_OUT)
	$(REPEATERS_PYTHON) $(REPEATERS_ROOT)/scripts/repeaters.py --run $(REPEATERS_RUN) \
	  --def $(REPEATERS_DEF) --netlist $(REPEATERS_NETLIST) --slice-lef $(REPEATERS_SLICE_LEF) \
	  --liberty $(REPEATERS_LIBERTY) $(addprefix --buffer ,$(addsuffix _ASAP7_75t_R,$(REPEATERS_BUFFERS))) \
	  --slew $(REPEATERS_SLEW_PS) $(addprefix --rc ,$(REPEATERS_RC)) \
	  --txt $(REPEATERS_OUT)/repeaters.txt --json $(REPEATERS_OUT)/repeaters.json
