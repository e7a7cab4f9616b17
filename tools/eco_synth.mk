# LATE CHANGE: SYNTHESIS OF THE PATCHED COPY
# The patched RTL is synthesized with the base's script and settings. The netlist is the
# equivalence reference of the changed top and the source of the logic that is mapped onto
# spare cells; it is never placed.
ECO_SYNTH_DIR = $(SYNTH_BUILD)/eco/synth
ECO_SYNTH_RTL = $(ECO_SRC)/rtl/qai_pkg.sv $(filter-out %/qai_pkg.sv,$(sort $(wildcard $(ECO_SRC)/rtl/*.sv)))

.PHONY: eco-synth
eco-synth: eco-sources $(SYNTH_STAMP)
	mkdir -p $(ECO_SYNTH_DIR)
	sum=$$(cat $(ECO_SYNTH_RTL) $(SYNTH_SCRIPT) $(SYNTH_SDC_FILES) $(SYNTH_STAMP) | sha256sum | cut -d' ' -f1); \
	if [ -s $(ECO_SYNTH_DIR)/qai_top.v ] && [ "$$(cat $(ECO_SYNTH_DIR)/qai_top.inputs 2>/dev/null)" = "$$sum" ]; then exit 0; fi; \
	rm -f $(ECO_SYNTH_DIR)/qai_top.v; \
	cd $(SYNTH_ROOT) && $(SYNTH_EXE) $(SYNTH_SCRIPT) qai_top $(ECO_SYNTH_DIR) PLATFORM=$(SYNTH_PLATFORM) THREADS=$(SYNTH_THREADS) \
	  "RTL=$(ECO_SYNTH_RTL)" SDC=constraints/qai_top.flow.sdc KEEP_UNITS=0 "SLICE_LIB=$(SYNTH_SLICE_LIB)" \
	  > $(ECO_SYNTH_DIR)/synth.log 2>&1 || { tail -20 $(ECO_SYNTH_DIR)/synth.log; exit 1; }; \
	grep -E '^(cells|registers|area|wns|tns) ' $(ECO_SYNTH_DIR)/synth.log; \
	echo $$sum > $(ECO_SYNTH_DIR)/qai_top.inputs
