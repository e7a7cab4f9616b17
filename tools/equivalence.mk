# EQUIVALENCE
ifeq ($(origin EQ_ROOT),undefined)
EQ_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)
endif
EQ_BUILD    ?= $(EQ_ROOT)/build
EQ_SYNTH    ?= $(EQ_BUILD)/synth
EQ_PLATFORM ?= $(EQ_BUILD)/platform/asap7_noslvt
EQ_EXE      ?= eqcheck
EQ_REF_EXE  ?= gatesyn
EQ_PYTHON   ?= python3
EQ_WORK     ?= $(EQ_BUILD)/eqcheck
EQ_THREADS  ?= 4
EQ_BUDGET_S ?= 1800
EQ_RTL      ?= $(EQ_ROOT)/rtl/qai_pkg.sv $(filter-out %/qai_pkg.sv,$(sort $(wildcard $(EQ_ROOT)/rtl/*.sv)))
EQ_EXTRA_RTL ?=

# The layout points these at its last netlist. The synthesis stages stay useful as hints.
EQ_SLICE_NETLIST ?= $(EQ_SYNTH)/qai_slice/qai_slice.v
EQ_SLICE_HINTS   ?= $(EQ_SYNTH)/qai_slice/stages
EQ_TOP_NETLIST   ?= $(EQ_SYNTH)/qai_top/qai_top.v
EQ_TOP_HINTS     ?= $(EQ_SYNTH)/qai_top/stages

EQ_LIB_DIR = $(EQ_PLATFORM)/lib/NLDM
EQ_LIBS    = $(sort $(foreach vt,RVT LVT,$(wildcard $(EQ_LIB_DIR)/asap7sc7p5t_*_$(vt)_SS_nldm_2*.lib*))) \
             $(EQ_LIB_DIR)/fakeregfile_64x64.lib $(EQ_LIB_DIR)/fakeregfile_128x64.lib
eq_comma := ,
eq_empty :=
eq_space := $(eq_empty) $(eq_empty)
EQ_LIB_LIST = $(subst $(eq_space),$(eq_comma)$(eq_space),$(foreach lib,$(EQ_LIBS),'$(realpath $(lib))'))
EQ_REF_LIBS = $(EQ_LIB_DIR)/asap7sc7p5t_SEQ_RVT_SS_nldm_220123.lib \
              $(EQ_LIB_DIR)/fakeregfile_64x64.lib $(EQ_LIB_DIR)/fakeregfile_128x64.lib

.PHONY: equiv-slice equiv-top

# The checker refuses paths through links and inputs beside its job, so it runs in the
# resolved folder with its inputs one level below. Scan outputs come off both designs,
# because the chains are stitched after synthesis.
# eq_run TOP, NETLIST, HINTS, CLOCKS, CONTROL_RULE, REF_OPTIONS
define eq_run
	mkdir -p $(EQ_WORK)/$(1)
	cd $(EQ_WORK)/$(1) && cd "$$(pwd -P)" && rm -rf in && mkdir in && \
	$(EQ_REF_EXE) ref --top $(1) $(addprefix --lib ,$(EQ_REF_LIBS)) $(6) --remove-port scan_out \
	  --findings in/findings.txt -o in/ref.v $(EQ_RTL) $(EQ_EXTRA_RTL) > ref.log 2>&1 && \
	$(EQ_PYTHON) $(EQ_ROOT)/scripts/drop_outputs.py $(2) in/net.v --port scan_out && \
	if [ -d $(3) ]; then cp -r $(3) in/stages; hints="'in/stages'"; else hints=""; fi && \
	sed -e "s|@TOP@|$(1)|" -e "s|@CLOCKS@|$(4)|" -e "s|@CONTROL_RULE@|$(5)|" \
	    -e "s|@LIBS@|$(EQ_LIB_LIST)|" \
	    -e "s|@HINTS@|$$hints|" -e "s|@THREADS@|$(EQ_THREADS)|" -e "s|@BUDGET@|$(EQ_BUDGET_S)|" \
	    $(EQ_ROOT)/tools/eqcheck/job.yaml.in > job.yaml && \
	{ $(EQ_EXE) --config job.yaml > eqcheck.out 2>&1; status=$$?; grep -E 'Verdict' eqcheck.out; exit $$status; }
endef

equiv-slice: $(EQ_SLICE_NETLIST)
	$(call eq_run,qai_slice,$(abspath $(EQ_SLICE_NETLIST)),$(abspath $(EQ_SLICE_HINTS)),'clk',on,)

# Two clocks: the control rule is off, so glitches and the ring crossing are left to the timing exceptions.
equiv-top: $(EQ_TOP_NETLIST)
	$(call eq_run,qai_top,$(abspath $(EQ_TOP_NETLIST)),$(abspath $(EQ_TOP_HINTS)),'clk'$(eq_comma) 'ring_clk',off,--blackbox qai_slice)
