# LEAKAGE BY LEVEL AND CORNER
ifeq ($(origin LEAKAGE_ROOT),undefined)
LEAKAGE_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)
endif
LEAKAGE_BUILD    ?= $(LEAKAGE_ROOT)/build
LEAKAGE_OUT      ?= $(LEAKAGE_BUILD)/targets
LEAKAGE_EXE      ?= laypnr
LEAKAGE_PYTHON   ?= python3
LEAKAGE_RUN      ?= leakage
LEAKAGE_PLATFORM ?= $(LEAKAGE_BUILD)/platform/asap7_noslvt
LEAKAGE_LIB_DIR  ?= $(LEAKAGE_PLATFORM)/lib/NLDM

# Layouts and parasitics
LEAKAGE_SLICE_RESULTS ?= $(LEAKAGE_BUILD)/pd3/qai_slice/results/asap7/qai_slice/base
LEAKAGE_SLICE_VIEWS   ?= $(LEAKAGE_BUILD)/pd3/qai_slice/views
LEAKAGE_TOP_RESULTS   ?= $(LEAKAGE_BUILD)/pd4/qai_top/results/asap7/qai_top/base
LEAKAGE_NETLIST_qai_slice ?= $(LEAKAGE_SLICE_RESULTS)/6_final.v
LEAKAGE_SPEF_qai_slice    ?= $(LEAKAGE_SLICE_RESULTS)/6_final.spef
LEAKAGE_NETLIST_qai_top   ?= $(LEAKAGE_TOP_RESULTS)/6_eco.v
LEAKAGE_SPEF_qai_top      ?= $(LEAKAGE_TOP_RESULTS)/6_final.spef
LEAKAGE_SYNTH_qai_slice   ?= $(LEAKAGE_BUILD)/synth/qai_slice/qai_slice.v
LEAKAGE_SYNTH_qai_top     ?= $(LEAKAGE_BUILD)/synth/qai_top/qai_top.v

# Libraries of each corner
# The cell groups and Vt of the platform's WC, TC and BC lists. The register files have a
# typical view only, which every corner reads. The top reads the slice's view of the corner.
LEAKAGE_CORNERS     = SS TT FF
LEAKAGE_VIEW_SS     = slow
LEAKAGE_VIEW_TT     = typ
LEAKAGE_VIEW_FF     = fast
LEAKAGE_CELL_GROUPS = AO_%_nldm_211120.lib.gz INVBUF_%_nldm_220122.lib.gz OA_%_nldm_211120.lib.gz \
                      SIMPLE_%_nldm_211120.lib.gz SEQ_%_nldm_220123.lib
LEAKAGE_REGFILE_LIBS ?= $(LEAKAGE_LIB_DIR)/fakeregfile_64x64.lib $(LEAKAGE_LIB_DIR)/fakeregfile_128x64.lib
leakage_cell_libs = $(foreach vt,RVT LVT,$(foreach group,$(LEAKAGE_CELL_GROUPS),\
                      $(LEAKAGE_LIB_DIR)/asap7sc7p5t_$(subst %,$(vt)_$(1),$(group))))
LEAKAGE_LIBS_qai_slice = $(call leakage_cell_libs,$(1)) $(LEAKAGE_REGFILE_LIBS)
LEAKAGE_LIBS_qai_top   = $(call leakage_cell_libs,$(1)) $(LEAKAGE_REGFILE_LIBS) \
                         $(LEAKAGE_SLICE_VIEWS)/qai_slice_$(LEAKAGE_VIEW_$(1)).lib

LEAKAGE_SESSIONS = $(foreach level,qai_slice qai_top,$(foreach corner,$(LEAKAGE_CORNERS),$(level)_$(corner)))
LEAKAGE_REPORTS  = $(addprefix $(LEAKAGE_OUT)/leakage/,$(addsuffix .rpt,$(LEAKAGE_SESSIONS)))

.PHONY: leakage

# Each session is phony and runs again on every call, since its inputs come from other builds.
leakage: $(addprefix leakage-,$(LEAKAGE_SESSIONS))
	$(LEAKAGE_PYTHON) $(LEAKAGE_ROOT)/scripts/leakage.py --run $(LEAKAGE_RUN) \
	  --synth qai_slice=$(LEAKAGE_SYNTH_qai_slice) --synth qai_top=$(LEAKAGE_SYNTH_qai_top) \
	  --txt $(LEAKAGE_OUT)/leakage.txt --json $(LEAKAGE_OUT)/leakage.json $(LEAKAGE_REPORTS)

leakage_level  = $(firstword $(subst _, ,$(subst qai_,,$(1))))
leakage-%:
	mkdir -p $(LEAKAGE_OUT)/leakage
	rm -f $(LEAKAGE_OUT)/leakage/$*.rpt
	LEAKAGE_LEVEL=qai_$(call leakage_level,$*) LEAKAGE_CORNER=$(lastword $(subst _, ,$*)) \
	LEAKAGE_LIBS="$(call LEAKAGE_LIBS_qai_$(call leakage_level,$*),$(lastword $(subst _, ,$*)))" \
	LEAKAGE_NETLIST=$(LEAKAGE_NETLIST_qai_$(call leakage_level,$*)) LEAKAGE_SPEF=$(LEAKAGE_SPEF_qai_$(call leakage_level,$*)) \
	LEAKAGE_REPORT=$(LEAKAGE_OUT)/leakage/$*.rpt \
	  $(LEAKAGE_EXE) -no_splash -threads 1 -exit $(LEAKAGE_ROOT)/scripts/leakage.tcl > $(LEAKAGE_OUT)/leakage/$*.log 2>&1 \
	  || { tail -20 $(LEAKAGE_OUT)/leakage/$*.log; exit 1; }
	test -s $(LEAKAGE_OUT)/leakage/$*.rpt
