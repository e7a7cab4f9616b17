# LATE CHANGE: BENCH AND RESET SIMULATION OF THE CHANGED TOP
# Netlist runs read registers through names that scripts/netlist_bindings.py binds from the
# register map and the synthesis reports.
CHANGE_CHECKS_BUILD    ?= $(CHECKS_ROOT)/build/change_checks
CHANGE_DESIGN          ?= $(CHECKS_ROOT)/designs/qai_top_eco.json
CHANGE_SRC             ?= $(CHECKS_ROOT)/build/eco/src
CHANGE_TOP_DEF         ?= $(CHECKS_ROOT)/build/eco/route/final.def
CHANGE_MAP             ?= $(CHECKS_ROOT)/build/eco/map/eco_register_map.json
CHANGE_REGISTERS       ?= $(CHECKS_ROOT)/build/eco/synth/qai_top.registers
CHANGE_SLICE_REGISTERS ?= $(CHECKS_ROOT)/build/synth/qai_slice/qai_slice.registers
CHANGE_RESET_BENCH     ?= $(CHANGE_SRC)/tb/reset/qai_reset_tb.sv
CHANGE_JOBS            ?= 2
CHANGE_TESTS           ?=

CHANGE_SIM = $(CHECKS_SIM_EXE) sim --threads 1 --build-threads 1 --seed 1
CHANGE_MACROS = $(sort $(wildcard $(CHECKS_ROOT)/rtl/macros/*.v))
CHANGE_NETLISTS = $(CHANGE_CHECKS_BUILD)/cells/rvt.v $(CHANGE_CHECKS_BUILD)/cells/lvt.v $(CHANGE_MACROS) \
                  $(CHANGE_CHECKS_BUILD)/scan_slice/qai_slice.v $(CHANGE_CHECKS_BUILD)/scan_top/qai_top.v
CHANGE_RUNS = cd $(CHECKS_ROOT) && $(CHECKS_PYTHON) scripts/bench_runs.py --design $(CHANGE_DESIGN) \
  --jobs $(CHANGE_JOBS) $(addprefix --only ,$(CHANGE_TESTS)) --figure ddy_copy_margin_cycles --figure ddy_idle_to_push_cycles
CHANGE_BINDINGS = cd $(CHECKS_ROOT) && $(CHECKS_PYTHON) scripts/netlist_bindings.py --rtl $(CHANGE_SRC)/rtl \
  --change-registers $(CHANGE_REGISTERS) --slice-registers $(CHANGE_SLICE_REGISTERS) --map $(CHANGE_MAP) \
  --netlist $(CHANGE_CHECKS_BUILD)/scan_top/qai_top.v --slice-netlist $(CHANGE_CHECKS_BUILD)/scan_slice/qai_slice.v

# Register bits that the reset testbench checks and the netlists do not hold. plane_accept_seq_q[2]
# and plane_release_seq_q[2] of u_tracker and valid[2] of the slice's u_pixel_pos.u_ctrl are removed
# by synthesis as unused. The slice layout removed u_recip.u_ctrl.valid[5], which feeds only itself.
# Each is read as 0 and listed in the log.
CHANGE_RESET_MISSING ?= u_tracker.plane_accept_seq_q[2] u_tracker.plane_release_seq_q[2] \
                        u_pixel_pos.u_ctrl.valid[2] u_recip.u_ctrl.valid[5]

# The interface's shortest core reset (rst_n low for eight clk cycles) is used for every core reset.
# The first one runs in two orders at power-up: together with the ring reset (0), and once the ring
# node is in reset (1). In the first order the node's unknown request reaches the core after its
# reset on the netlist, which the RTL's if statements hide.
CHANGE_CORE_RESET_CYCLES ?= 8
CHANGE_RESET_AFTER_RING  ?= 0 1

.PHONY: change-bench-rtl change-bench-netlist change-reset-netlist change-netlists

# RTL
change-bench-rtl: eco-sources
	$(CHANGE_RUNS) --with-design-files --out $(CHANGE_CHECKS_BUILD)/bench_rtl \
	  --command "$(CHANGE_SIM) --top qai_tb +define+QAI_DDY_CHECK +incdir+$(CHANGE_SRC)/tb $(CHANGE_MACROS) \
	    $(CHECKS_ROOT)/tb/unit/ICGx2_ASAP7_75t_R.sv" \
	  --expect '^ddy copy assertion: compiled, [0-9]+ stages, names from the RTL$$'

# NETLISTS
# The same rules as the scan simulation, in this folder: the routed DEFs written out as netlists and
# the kit's cell models with 10 ps on the flop outputs.
change-netlists:
	$(MAKE) --no-print-directory CHECKS_BUILD=$(CHANGE_CHECKS_BUILD) SCAN_TOP_DEF=$(CHANGE_TOP_DEF) \
	  $(filter-out $(CHANGE_MACROS),$(CHANGE_NETLISTS))

change-bench-netlist: eco-sources change-netlists
	$(CHANGE_BINDINGS) copy-map --output $(CHANGE_CHECKS_BUILD)/netlist_names/qai_ddy_map.svh
	$(CHANGE_RUNS) --out $(CHANGE_CHECKS_BUILD)/bench_netlist \
	  --command "$(CHANGE_SIM) -nospecify --top qai_tb +define+QAI_DDY_CHECK +incdir+$(CHANGE_CHECKS_BUILD)/netlist_names \
	    +incdir+$(CHANGE_SRC)/tb $(CHANGE_NETLISTS)" \
	  --expect '^ddy copy assertion: compiled, [0-9]+ stages, names from the netlist qai_top.v and $(notdir $(CHANGE_MAP))$$'

# RESET TESTBENCH ON THE NETLIST
# The netlist variant is first run on the patched RTL with the RTL names kept, which checks its
# fold monitor and port checks against the original testbench's.
change-reset-netlist: eco-sources change-netlists
	$(CHANGE_BINDINGS) reset-bench --bench $(CHANGE_RESET_BENCH) --checks $(CHANGE_SRC)/tb/reset/qai_reset_checks.svh \
	  $(addprefix --accept-removed ,$(CHANGE_RESET_MISSING)) --output $(CHANGE_CHECKS_BUILD)/reset_netlist/qai_reset_tb.sv
	$(CHANGE_BINDINGS) reset-bench --rtl-names --bench $(CHANGE_RESET_BENCH) \
	  --checks $(CHANGE_SRC)/tb/reset/qai_reset_checks.svh --output $(CHANGE_CHECKS_BUILD)/reset_rtl_names/qai_reset_tb.sv
	cd $(CHECKS_ROOT) && for variant in reset_rtl_names reset_netlist; do \
	  if [ $$variant = reset_netlist ]; then sources="-nospecify $(CHANGE_NETLISTS) $(CHANGE_SRC)/rtl/qai_pkg.sv"; \
	  else sources="$(CHANGE_SRC)/rtl/qai_pkg.sv $$(ls $(CHANGE_SRC)/rtl/*.sv | grep -v /qai_pkg.sv) $(CHANGE_MACROS) \
	    $(CHECKS_ROOT)/tb/unit/ICGx2_ASAP7_75t_R.sv"; fi; \
	  for order in $(CHANGE_RESET_AFTER_RING); do for beats in $(RESET_TOP_POINTS); do \
	    log=$(CHANGE_CHECKS_BUILD)/$$variant/reset_top_$${beats}_after_ring_$$order.log; start=$$(date +%s%N); \
	    $(CHANGE_SIM) --top qai_reset_tb +incdir+$(CHANGE_SRC)/tb/reset $$sources \
	      $(CHANGE_CHECKS_BUILD)/$$variant/qai_reset_tb.sv +reset_after=$$beats \
	      +core_reset_cycles=$(CHANGE_CORE_RESET_CYCLES) +core_reset_after_ring=$$order > $$log 2>&1 || true; \
	    result=$$(grep -m1 '^RESET PASS\|RESET FAIL' $$log || echo "no result"); \
	    echo "$$variant +reset_after=$$beats +core_reset_after_ring=$$order: $$result, $$(( ($$(date +%s%N) - start) / 1000000 )) ms"; \
	    case "$$result" in "RESET PASS"*) ;; *) grep -m10 'RESET ERROR' $$log || tail -5 $$log; failed=1;; esac; \
	  done; done; \
	done; \
	[ -z "$$failed" ] || { echo "change-reset-netlist: failed"; exit 1; }
