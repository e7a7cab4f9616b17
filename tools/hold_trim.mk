# HOLD TRIM STUDY
# Takes the hold chains of the given classes (make hold-slack lists them) out of the routed
# top, routes the changed nets, and times the result with the sign-off command's timing and
# electrical checks. The layout of the release is not changed.
HOLD_TRIM_DIR     ?= $(PNR_BUILD)/study/hold_trim
HOLD_TRIM_CLASSES ?= output_port
HOLD_TRIM_ROOTS   ?= $(PNR_BUILD)/targets/hold/roots.txt
HOLD_TRIM_DEF     ?= $(PNR_TOP_ROUTE_WORK)/results/asap7/qai_top/base/6_eco.def
HOLD_TRIM_LIB_DIR  = $(PNR_PLATFORM)/lib/NLDM
HOLD_TRIM_LIBS     = $(foreach vt,RVT LVT,$(HOLD_TRIM_LIB_DIR)/asap7sc7p5t_AO_$(vt)_SS_nldm_211120.lib.gz \
                       $(HOLD_TRIM_LIB_DIR)/asap7sc7p5t_INVBUF_$(vt)_SS_nldm_220122.lib.gz \
                       $(HOLD_TRIM_LIB_DIR)/asap7sc7p5t_OA_$(vt)_SS_nldm_211120.lib.gz \
                       $(HOLD_TRIM_LIB_DIR)/asap7sc7p5t_SIMPLE_$(vt)_SS_nldm_211120.lib.gz \
                       $(HOLD_TRIM_LIB_DIR)/asap7sc7p5t_SEQ_$(vt)_SS_nldm_220123.lib) \
                     $(HOLD_TRIM_LIB_DIR)/fakeregfile_64x64.lib $(HOLD_TRIM_LIB_DIR)/fakeregfile_128x64.lib \
                     $(PNR_TOP_VIEWS)/qai_slice_slow.lib
HOLD_TRIM_LEFS     = $(PNR_PLATFORM)/lef/asap7_tech_1x_201209.lef $(filter-out %/fakeregfile_128x64.lef,$(PNR_CELL_LEFS)) \
                     $(PNR_MACRO_LEFS)/fakeregfile_128x64.lef $(PNR_TOP_VIEWS)/qai_slice.lef
HOLD_TRIM_FILL     = $(foreach vt,R L,FILLERxp5_ASAP7_75t_$(vt) $(foreach size,1 2 4 6 10,DECAPx$(size)_ASAP7_75t_$(vt)))

.PHONY: hold-trim
hold-trim:
	test -s $(HOLD_TRIM_ROOTS) || { echo "hold-trim: no $(HOLD_TRIM_ROOTS); make hold-slack writes it"; exit 1; }
	mkdir -p $(HOLD_TRIM_DIR)
	cd $(HOLD_TRIM_DIR) && QAI_TRIM_LIBS="$(HOLD_TRIM_LIBS)" QAI_TRIM_LEFS="$(HOLD_TRIM_LEFS)" QAI_TRIM_DEF=$(HOLD_TRIM_DEF) \
	  QAI_TRIM_ROOTS=$(HOLD_TRIM_ROOTS) QAI_TRIM_CLASSES="$(HOLD_TRIM_CLASSES)" QAI_TRIM_FILL_CELLS="$(HOLD_TRIM_FILL)" \
	  QAI_TRIM_OUT=$(HOLD_TRIM_DIR)/6_trim.def \
	  $(PNR_EXE) -threads $(PNR_THREADS) -exit $(PNR_FLOW)/qai_top/hold_trim.tcl > trim.log 2>&1 || { tail -20 trim.log; exit 1; }
	grep 'FLW-0803' $(HOLD_TRIM_DIR)/trim.log
	grep 'Number of violations' $(HOLD_TRIM_DIR)/trim.log | tail -1 | grep -q '= 0\.$$' || { echo "hold-trim: the route left violations"; exit 1; }
	sed -e 's#^def = .*#def = "$(HOLD_TRIM_DIR)/6_trim.def"#' -e '/^# DELIBERATE FAULTS/,$$d' \
	  $(PNR_ROOT)/signoff/qai_top.toml > $(HOLD_TRIM_DIR)/qai_top_trim.toml
	cd $(PNR_ROOT) && signoff run $(HOLD_TRIM_DIR)/qai_top_trim.toml --only timing,electrical -j 8 \
	  --out $(PNR_BUILD)/signoff/qai_top_trim > $(HOLD_TRIM_DIR)/signoff.log 2>&1 || { tail -30 $(HOLD_TRIM_DIR)/signoff.log; exit 1; }
	tail -4 $(HOLD_TRIM_DIR)/signoff.log
