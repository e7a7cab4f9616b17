# SYNTHESIS
ifeq ($(origin SYNTH_ROOT),undefined)
SYNTH_ROOT     := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)
endif
SYNTH_BUILD    ?= $(SYNTH_ROOT)/build
SYNTH_DIR      ?= $(SYNTH_BUILD)/synth
SYNTH_PLATFORM ?= $(SYNTH_BUILD)/platform/asap7_noslvt
SYNTH_PYTHON   ?= python3
SYNTH_THREADS  ?= 4
SYNTH_EXE      ?= gatesyn
SYNTH_PNR_EXE  ?= laypnr
SYNTH_FLOW_HOME ?= $(or $(FLOW_HOME),/opt/orfs/flow)

SYNTH_RTL       ?= $(SYNTH_ROOT)/rtl/qai_pkg.sv $(filter-out %/qai_pkg.sv,$(sort $(wildcard $(SYNTH_ROOT)/rtl/*.sv)))
SYNTH_EXTRA_RTL ?=
SYNTH_SCRIPT     = $(SYNTH_ROOT)/tools/synth.tcl
SYNTH_STAMP      = $(SYNTH_PLATFORM)/.inputs.sha256
SYNTH_SDC_FILES  = $(wildcard $(SYNTH_ROOT)/constraints/*.sdc)

# The slice's netlist follows only the files of the slice, so that a change at the top
# leaves the slice's layout standing.
SYNTH_SLICE_FILES ?= $(addprefix $(SYNTH_ROOT)/,$(shell $(SYNTH_PYTHON) -c \
                     "import json; print(' '.join(json.load(open('$(SYNTH_ROOT)/designs/qai_slice.json'))['files']))"))
SYNTH_SLICE_SDC_FILES = $(wildcard $(SYNTH_ROOT)/constraints/qai_slice*.sdc)

# Set for a trial only, as in SYNTH_SLICE_PARAMETERS=MERGE_DEPTH=16.
SYNTH_SLICE_PARAMETERS ?=
# The slice's timing view from its layout, once there is one.
SYNTH_SLICE_LIB ?=

SYNTH_RUN = cd $(SYNTH_ROOT) && $(SYNTH_EXE) $(SYNTH_SCRIPT)
SYNTH_WORDS = PLATFORM=$(SYNTH_PLATFORM) THREADS=$(SYNTH_THREADS) "RTL=$(SYNTH_RTL)" "EXTRA_RTL=$(SYNTH_EXTRA_RTL)"

.PHONY: platform platform-check synth-slice synth-top sdc-slice sdc-top synth-force

# PLATFORM
# The generator runs every time, compares a hash of its inputs with the stamp and rewrites the
# stamp only when it differs, so the netlists follow the content of the platform, not its dates.
platform: $(SYNTH_STAMP)

$(SYNTH_STAMP): synth-force
	$(SYNTH_PYTHON) $(SYNTH_ROOT)/flow/platform/make_platform.py \
	  --source $(SYNTH_FLOW_HOME)/platforms/asap7 --output $(SYNTH_PLATFORM)

platform-check: platform
	$(SYNTH_PYTHON) $(SYNTH_ROOT)/flow/platform/make_platform.py --check $(SYNTH_PLATFORM)

synth-force:

# A netlist that fails its checks is removed, so that the next call builds it again.
SYNTH_CHECK = $(SYNTH_PYTHON) $(SYNTH_ROOT)/scripts/vt_share.py $@ --name $(notdir $(basename $@)) > $(@D)/vt_share.txt \
              && $(SYNTH_PYTHON) $(SYNTH_ROOT)/scripts/unit_cells.py $@ > $(@D)/unit_cells.txt \
              || { cat $(@D)/vt_share.txt; rm -f $@; exit 1; }

# INPUT STAMPS
# A netlist follows the content of its inputs, not their dates: each stamp holds a hash of the
# input files and settings and is rewritten only when that hash changes.
SYNTH_SLICE_INPUTS = $(SYNTH_DIR)/qai_slice.inputs
SYNTH_TOP_INPUTS = $(SYNTH_DIR)/qai_top.inputs

$(SYNTH_SLICE_INPUTS): synth-force $(SYNTH_STAMP)
	mkdir -p $(@D)
	test -n "$(SYNTH_SLICE_FILES)"
	{ cat $(SYNTH_SLICE_FILES) $(SYNTH_EXTRA_RTL) $(SYNTH_SCRIPT) $(SYNTH_SLICE_SDC_FILES) $(SYNTH_STAMP); \
	  echo "$(SYNTH_SLICE_PARAMETERS)"; } | sha256sum > $@.new
	if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

$(SYNTH_TOP_INPUTS): synth-force $(SYNTH_STAMP)
	mkdir -p $(@D)
	{ cat $(SYNTH_RTL) $(SYNTH_EXTRA_RTL) $(SYNTH_SCRIPT) $(SYNTH_SDC_FILES) $(SYNTH_SLICE_LIB) $(SYNTH_STAMP); \
	  echo "$(SYNTH_SLICE_LIB)"; } | sha256sum > $@.new
	if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

# SLICE
synth-slice: $(SYNTH_DIR)/qai_slice/qai_slice.v

$(SYNTH_DIR)/qai_slice/qai_slice.v: $(SYNTH_SLICE_INPUTS)
	mkdir -p $(@D)
	$(SYNTH_RUN) qai_slice $(@D) $(SYNTH_WORDS) SDC=constraints/qai_slice.flow.sdc \
	  "PARAMETERS=$(SYNTH_SLICE_PARAMETERS)" > $(@D)/synth.log 2>&1 || (tail -20 $(@D)/synth.log; exit 1)
	grep -E '^(cells|registers|area|wns|tns) ' $(@D)/synth.log
	$(SYNTH_CHECK)
	cat $(@D)/vt_share.txt $(@D)/unit_cells.txt

# TOP
# The slice is a black box here. Its pins get the slice's timing view when SYNTH_SLICE_LIB names one.
# The netlist for layout is flat. A second run keeps the units apart, only to count their cells.
synth-top: $(SYNTH_DIR)/qai_top/qai_top.v $(SYNTH_DIR)/qai_top_units/unit_cells.txt

$(SYNTH_DIR)/qai_top/qai_top.v: $(SYNTH_TOP_INPUTS)
	mkdir -p $(@D)
	$(SYNTH_RUN) qai_top $(@D) $(SYNTH_WORDS) SDC=constraints/qai_top.flow.sdc KEEP_UNITS=0 \
	  "SLICE_LIB=$(SYNTH_SLICE_LIB)" > $(@D)/synth.log 2>&1 || (tail -20 $(@D)/synth.log; exit 1)
	grep -E '^(cells|registers|area|wns|tns) ' $(@D)/synth.log
	$(SYNTH_PYTHON) $(SYNTH_ROOT)/scripts/vt_share.py $@ --name qai_top > $(@D)/vt_share.txt \
	  || { cat $(@D)/vt_share.txt; rm -f $@; exit 1; }
	cat $(@D)/vt_share.txt

$(SYNTH_DIR)/qai_top_units/unit_cells.txt: $(SYNTH_TOP_INPUTS)
	mkdir -p $(@D)
	$(SYNTH_RUN) qai_top $(@D) $(SYNTH_WORDS) SDC=constraints/qai_top.flow.sdc KEEP_UNITS=1 \
	  "SLICE_LIB=$(SYNTH_SLICE_LIB)" > $(@D)/synth.log 2>&1 || (tail -20 $(@D)/synth.log; exit 1)
	$(SYNTH_PYTHON) $(SYNTH_ROOT)/scripts/unit_cells.py $(@D)/qai_top.v > $@.part && mv $@.part $@
	cat $@

# CONSTRAINTS ON THE NETLISTS
# Each mode's SDC is read by the router's timer on the synthesized netlist. The log check fails
# on a name that matches nothing, on any check_setup finding and on a run that stops early.
SYNTH_SDC_RUN = PLATFORM=$(SYNTH_PLATFORM) $(SYNTH_PNR_EXE) -exit $(SYNTH_ROOT)/scripts/sdc_check.tcl

sdc-slice: $(SYNTH_DIR)/qai_slice/qai_slice.v
	for mode in func shift flow view; do \
	  NETLIST=$< TOP=qai_slice SDC=$(SYNTH_ROOT)/constraints/qai_slice.$$mode.sdc EXTRA_LEF= EXTRA_LIB= \
	    $(SYNTH_SDC_RUN) > $(<D)/sdc_$$mode.log 2>&1 || true; \
	done
	$(SYNTH_PYTHON) $(SYNTH_ROOT)/scripts/sdc_log_check.py $(foreach mode,func shift flow view,$(<D)/sdc_$(mode).log)

# At the top the slice needs its LEF and timing view. Before the slice's layout exists, the slice
# netlist is linked in below the top instead, which times the whole block flat. With the view, the
# router warns that the mode's constant on scan_en cannot reach inside the slice's model (STA-3793).
# This is expected, because the view is written with scan_en free and holds the arcs of both modes.
SYNTH_SLICE_LEF ?=
SYNTH_SDC_ALLOW = $(if $(SYNTH_SLICE_LEF),--allow STA-3793)

sdc-top: $(SYNTH_DIR)/qai_top/qai_top.v $(SYNTH_DIR)/qai_slice/qai_slice.v
	$(if $(SYNTH_SLICE_LEF),cp $< $(<D)/linked.v,cat $^ > $(<D)/linked.v)
	for mode in func shift flow; do \
	  NETLIST=$(<D)/linked.v TOP=qai_top SDC=$(SYNTH_ROOT)/constraints/qai_top.$$mode.sdc \
	    EXTRA_LEF="$(SYNTH_SLICE_LEF)" EXTRA_LIB="$(SYNTH_SLICE_LIB)" \
	    $(SYNTH_SDC_RUN) > $(<D)/sdc_$$mode.log 2>&1 || true; \
	done
	$(SYNTH_PYTHON) $(SYNTH_ROOT)/scripts/sdc_log_check.py $(SYNTH_SDC_ALLOW) $(foreach mode,func shift flow,$(<D)/sdc_$(mode).log)
