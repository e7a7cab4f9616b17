# SELF-CONTAINED MODE CONSTRAINTS
ifeq ($(origin HANDOFF_SDC_ROOT),undefined)
HANDOFF_SDC_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)
endif
HANDOFF_SDC_BUILD    ?= $(HANDOFF_SDC_ROOT)/build/handoff_sdc
HANDOFF_SDC_EXE      ?= laypnr
HANDOFF_SDC_PYTHON   ?= python3
HANDOFF_SDC_PLATFORM ?= $(HANDOFF_SDC_ROOT)/build/platform/asap7_noslvt
HANDOFF_SDC_LIB_DIR   = $(HANDOFF_SDC_PLATFORM)/lib/NLDM

# Layouts of the two levels. The top's SPEF in its results folder was extracted before the
# naming ECO and misses the trunk buffers that it renamed, so the top reads the views' extraction
# of the ECO database for each corner.
HANDOFF_SDC_SLICE_RESULTS ?= $(HANDOFF_SDC_ROOT)/build/pd3/qai_slice/results/asap7/qai_slice/base
HANDOFF_SDC_SLICE_VIEWS   ?= $(HANDOFF_SDC_ROOT)/build/pd3/qai_slice/views
HANDOFF_SDC_TOP_RESULTS   ?= $(HANDOFF_SDC_ROOT)/build/pd4/qai_top/results/asap7/qai_top/base
HANDOFF_SDC_TOP_VIEWS     ?= $(HANDOFF_SDC_ROOT)/build/pd4/qai_top/views

HANDOFF_SDC_ODB_qai_slice   = $(HANDOFF_SDC_SLICE_RESULTS)/6_final.odb
HANDOFF_SDC_SPEF_qai_slice  = $(HANDOFF_SDC_SLICE_RESULTS)/6_final.spef
HANDOFF_SDC_EXTRA_qai_slice = $(HANDOFF_SDC_LIB_DIR)/fakeregfile_64x64.lib $(HANDOFF_SDC_LIB_DIR)/fakeregfile_128x64.lib
HANDOFF_SDC_ODB_qai_top     = $(HANDOFF_SDC_TOP_RESULTS)/6_eco.odb
HANDOFF_SDC_SPEF_qai_top    = $(HANDOFF_SDC_TOP_VIEWS)/qai_top_$(1).spef
HANDOFF_SDC_EXTRA_qai_top   = $(HANDOFF_SDC_SLICE_VIEWS)/qai_slice_$(1).lib

HANDOFF_SDC_LEVELS  = qai_slice qai_top
HANDOFF_SDC_MODES   = func shift
HANDOFF_SDC_CORNERS = slow typ fast
HANDOFF_SDC_KIT_slow = SS
HANDOFF_SDC_KIT_typ  = TT
HANDOFF_SDC_KIT_fast = FF
HANDOFF_SDC_ROLE_slow = slow
HANDOFF_SDC_ROLE_typ  = typical
HANDOFF_SDC_ROLE_fast = fast

# The platform's RVT and LVT groups of one corner, as the layout loads them.
handoff_sdc_libs = $(foreach vt,RVT LVT,$(addprefix $(HANDOFF_SDC_LIB_DIR)/asap7sc7p5t_, \
  AO_$(vt)_$(1)_nldm_211120.lib.gz INVBUF_$(vt)_$(1)_nldm_220122.lib.gz OA_$(vt)_$(1)_nldm_211120.lib.gz \
  SEQ_$(vt)_$(1)_nldm_220123.lib SIMPLE_$(vt)_$(1)_nldm_211120.lib.gz))

# Run NAME is LEVEL.CORNER.MODE. The written file is LEVEL_CORNER.MODE.sdc, like the views' LEVEL_CORNER.lib.
HANDOFF_SDC_RUNS = $(foreach level,$(HANDOFF_SDC_LEVELS),$(foreach corner,$(HANDOFF_SDC_CORNERS), \
                     $(foreach mode,$(HANDOFF_SDC_MODES),$(level).$(corner).$(mode))))
handoff_sdc_word    = $(word $(2),$(subst ., ,$(1)))
handoff_sdc_written = $(HANDOFF_SDC_BUILD)/$(call handoff_sdc_word,$(1),1)/$(call handoff_sdc_word,$(1),1)_$(call handoff_sdc_word,$(1),2).$(call handoff_sdc_word,$(1),3).sdc
handoff_sdc_report  = $(HANDOFF_SDC_BUILD)/reports/$(1).$(2).rpt

# One session a corner and mode. Arguments: run name, constraints, 1 for a written file,
# file to write or none, report.
define handoff_sdc_session
	mkdir -p $(dir $(5))
	cd $(dir $(5)) && \
	HANDOFF_ROOT=$(HANDOFF_SDC_ROOT) HANDOFF_LEVEL=$(call handoff_sdc_word,$(1),1) \
	HANDOFF_CORNER=$(HANDOFF_SDC_KIT_$(call handoff_sdc_word,$(1),2)) \
	HANDOFF_ROLE=$(HANDOFF_SDC_ROLE_$(call handoff_sdc_word,$(1),2)) HANDOFF_MODE=$(call handoff_sdc_word,$(1),3) \
	HANDOFF_LIBS="$(call handoff_sdc_libs,$(HANDOFF_SDC_KIT_$(call handoff_sdc_word,$(1),2))) \
	  $(call HANDOFF_SDC_EXTRA_$(call handoff_sdc_word,$(1),1),$(call handoff_sdc_word,$(1),2))" \
	HANDOFF_ODB=$(HANDOFF_SDC_ODB_$(call handoff_sdc_word,$(1),1)) \
	HANDOFF_SPEF=$(call HANDOFF_SDC_SPEF_$(call handoff_sdc_word,$(1),1),$(call handoff_sdc_word,$(1),2)) \
	HANDOFF_SDC=$(2) HANDOFF_WRITTEN=$(3) HANDOFF_WRITE=$(4) HANDOFF_REPORT=$(5) \
	$(HANDOFF_SDC_EXE) -no_splash -threads 1 -exit $(HANDOFF_SDC_ROOT)/flow/handoff_sdc.tcl \
	  > $(basename $(5)).log 2>&1 || { tail -20 $(basename $(5)).log; exit 1; }
	grep -q '^\[end\]$$' $(5)
endef

# The changed top reads its own mode files, which add the constraints of the change.
HANDOFF_SDC_SOURCE_qai_slice ?= qai_slice
HANDOFF_SDC_SOURCE_qai_top   ?= qai_top
handoff_sdc_source = $(HANDOFF_SDC_ROOT)/constraints/$(HANDOFF_SDC_SOURCE_$(call handoff_sdc_word,$(1),1)).$(call handoff_sdc_word,$(1),3).sdc

# A written file stands alone: it may not source, define or call anything of the sign-off's
# helper, nor keep a variable of the mode files.
HANDOFF_SDC_FORBIDDEN = ^[[:space:]]*(source|proc|namespace|package|read_sdc|include)[[:space:]]|at_mean_arrival|mean_clock_arrival|clock_arrival|/opt/signoff|sdc\.tcl|qai_mode|qai_scan_en_case

.PHONY: handoff-sdc handoff-sdc-check handoff-sdc-fault

# The sessions are phony and run again on each call, since their inputs come from other builds.
handoff-sdc: $(addprefix handoff-sdc-write-,$(HANDOFF_SDC_RUNS))
	for file in $(foreach run,$(HANDOFF_SDC_RUNS),$(call handoff_sdc_written,$(run))); do \
	  test -s $$file; \
	  if grep -nE '$(HANDOFF_SDC_FORBIDDEN)' $$file; then echo "$$file is not self-contained"; exit 1; fi; \
	done

handoff-sdc-write-%:
	$(call handoff_sdc_session,$*,$(call handoff_sdc_source,$*),0,$(call handoff_sdc_written,$*),$(call handoff_sdc_report,$*,source))

handoff-sdc-read-%: handoff-sdc
	$(call handoff_sdc_session,$*,$(call handoff_sdc_written,$*),1,none,$(call handoff_sdc_report,$*,written))

handoff-sdc-check: $(addprefix handoff-sdc-read-,$(HANDOFF_SDC_RUNS))
	$(HANDOFF_SDC_PYTHON) $(HANDOFF_SDC_ROOT)/scripts/compare_timing.py --table $(HANDOFF_SDC_BUILD)/compare.txt \
	  $(foreach run,$(HANDOFF_SDC_RUNS),--pair $(call handoff_sdc_report,$(run),source) $(call handoff_sdc_report,$(run),written))

# The comparison must fail, and not crash, on a written file with one output delay of the slice
# moved by 1 ps.
HANDOFF_SDC_FAULT     = qai_slice.slow.func
HANDOFF_SDC_FAULT_SDC = $(HANDOFF_SDC_BUILD)/fault/qai_slice_slow.func.sdc
handoff-sdc-fault: handoff-sdc-write-$(HANDOFF_SDC_FAULT)
	mkdir -p $(dir $(HANDOFF_SDC_FAULT_SDC))
	awk '!done && /^set_output_delay .* -max / { $$2 = sprintf("%.6f", $$2 + 1); done = 1 } { print }' \
	  $(call handoff_sdc_written,$(HANDOFF_SDC_FAULT)) > $(HANDOFF_SDC_FAULT_SDC)
	diff $(call handoff_sdc_written,$(HANDOFF_SDC_FAULT)) $(HANDOFF_SDC_FAULT_SDC) || true
	$(call handoff_sdc_session,$(HANDOFF_SDC_FAULT),$(HANDOFF_SDC_FAULT_SDC),1,none,$(HANDOFF_SDC_BUILD)/fault/$(HANDOFF_SDC_FAULT).written.rpt)
	status=0; $(HANDOFF_SDC_PYTHON) $(HANDOFF_SDC_ROOT)/scripts/compare_timing.py \
	  --pair $(call handoff_sdc_report,$(HANDOFF_SDC_FAULT),source) $(HANDOFF_SDC_BUILD)/fault/$(HANDOFF_SDC_FAULT).written.rpt \
	  || status=$$?; \
	test $$status -eq 1
