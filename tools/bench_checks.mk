# RESET ORDER RUNS
# Each run is one simulation of the top reset testbench with its own plusargs, judged by
# scripts/reset_runs.py: it passes with RESET PASS and no access started from power-up. A run without
# a result (a compile error or a time-out included) fails its target.
ORDER_BUILD   ?= $(CHECKS_ROOT)/build/reset_order
ORDER_JOBS    ?= 2
ORDER_TIMEOUT ?= 900

BENCH_SIM = $(CHECKS_SIM_EXE) sim --threads 1 --build-threads 1 --seed 1

# First resets in every order, resets during an access and the return from shift. The first rising
# edge of ring_clk is placed at each phase (ps after time 0), none of them on a clk edge. Every core
# reset is the interface's shortest, eight clk cycles.
ORDER_SEQUENCES ?= default together ring_latest ring_first core_first shift core_before core_after ring_mid both_mid
ORDER_PHASES    ?= 400 2100 3900 5500 7200 8800
ORDER_POWERUPS  ?= x worst ones zeros random
ORDER_PLUSARGS  ?= +core_reset_cycles=8

ORDER_CROSS = --cross "sequence=$(ORDER_SEQUENCES)" --cross "ring_phase_ps=$(ORDER_PHASES)"

# reset_order_runs OUT, COMMAND, CROSS
define reset_order_runs
	cd $(CHECKS_ROOT) && $(CHECKS_PYTHON) scripts/reset_runs.py --jobs $(ORDER_JOBS) --timeout $(ORDER_TIMEOUT) \
	  --out $(1) --command "$(2)" --plusargs "$(ORDER_PLUSARGS)" $(3)
endef

ORDER_RTL_COMMAND = $(BENCH_SIM) --top qai_reset_tb $(RESET_TOP_DEFINES) +incdir+tb/reset $(CHECKS_RTL) \
                    tb/reset/qai_reset_tb.sv

.PHONY: reset-order-rtl reset-order-rtl-together reset-order-netlist

# RTL
# Every sequence at every phase from each power-up state. The decisive case of the order is both
# resets together from the worst state, which reset-order-rtl-together runs alone.
reset-order-rtl:
	$(call reset_order_runs,$(ORDER_BUILD)/rtl,$(ORDER_RTL_COMMAND),$(ORDER_CROSS) --cross "powerup=$(ORDER_POWERUPS)")

reset-order-rtl-together:
	$(call reset_order_runs,$(ORDER_BUILD)/rtl_together,$(ORDER_RTL_COMMAND),--cross sequence=together \
	  --cross "ring_phase_ps=$(ORDER_PHASES)" --cross powerup=worst)

# NETLIST NAMES
# The netlist runs read the top's routed DEF (SCAN_TOP_DEF) and the slice's as the scan simulation
# writes them, with the kit's cell models. Registers are bound by scripts/netlist_bindings.py from the
# synthesis reports, which give each register's instance and output pin in those netlists.
BINDING_REGISTERS       ?= $(CHECKS_ROOT)/build/synth/qai_top/qai_top.registers
BINDING_SLICE_REGISTERS ?= $(CHECKS_ROOT)/build/synth/qai_slice/qai_slice.registers

# Register bits that the reset testbench checks and the netlists do not hold: plane_accept_seq_q[2]
# and plane_release_seq_q[2] of u_tracker and valid[2] of the slice's u_pixel_pos.u_ctrl, removed by
# synthesis as unused, and u_recip.u_ctrl.valid[5], which the slice's layout removed because it feeds
# only itself. Each is read as 0 and named in the log. Any other name that cannot be bound stops the run.
BINDING_REMOVED ?= u_tracker.plane_accept_seq_q[2] u_tracker.plane_release_seq_q[2] \
                   u_pixel_pos.u_ctrl.valid[2] u_recip.u_ctrl.valid[5]

CHECKS_NETLISTS = $(SCAN_MODELS) $(CHECKS_BUILD)/scan_slice/qai_slice.v $(CHECKS_BUILD)/scan_top/qai_top.v
NETLIST_BINDINGS = cd $(CHECKS_ROOT) && $(CHECKS_PYTHON) scripts/netlist_bindings.py --rtl rtl \
  --registers $(BINDING_REGISTERS) --slice-registers $(BINDING_SLICE_REGISTERS) \
  --netlist $(CHECKS_BUILD)/scan_top/qai_top.v --slice-netlist $(CHECKS_BUILD)/scan_slice/qai_slice.v

# NETLIST
# Every sequence at every phase, from unknown values. The bench variant with the RTL names runs the
# same list on the RTL first, which checks what the binding changes in the bench (the fold monitor,
# the scan_out checks and the missing deposit of power-up states).
ORDER_NETLIST_BENCH = $(ORDER_BUILD)/netlist_bench
ORDER_NAMES_BENCH   = $(ORDER_BUILD)/names_bench

reset-order-netlist: $(CHECKS_NETLISTS)
	$(NETLIST_BINDINGS) reset-bench --bench tb/reset/qai_reset_tb.sv --checks tb/reset/qai_reset_checks.svh \
	  $(addprefix --accept-removed ,$(BINDING_REMOVED)) --output $(ORDER_NETLIST_BENCH)/qai_reset_tb.sv
	$(NETLIST_BINDINGS) reset-bench --rtl-names --bench tb/reset/qai_reset_tb.sv \
	  --checks tb/reset/qai_reset_checks.svh --output $(ORDER_NAMES_BENCH)/qai_reset_tb.sv
	$(call reset_order_runs,$(ORDER_BUILD)/netlist_names,$(BENCH_SIM) --top qai_reset_tb $(RESET_TOP_DEFINES) \
	  +incdir+tb/reset $(CHECKS_RTL) $(ORDER_NAMES_BENCH)/qai_reset_tb.sv,$(ORDER_CROSS)) || failed=1; \
	$(call reset_order_runs,$(ORDER_BUILD)/netlist,$(BENCH_SIM) --top qai_reset_tb $(RESET_TOP_DEFINES) \
	  +incdir+tb/reset -nospecify $(CHECKS_NETLISTS) rtl/qai_pkg.sv $(ORDER_NETLIST_BENCH)/qai_reset_tb.sv,$(ORDER_CROSS)) \
	  || failed=1; \
	[ -z "$$failed" ] || { echo "reset-order-netlist: failed"; exit 1; }

# DDY COPY CHECK
# The design's twelve bench runs with the copy assertion compiled in (QAI_DDY_CHECK); the twelfth
# holds the ddy tests. The design description leaves the define out, because the sign-off command
# also compiles the bench on the flat netlist, where the RTL names do not exist.
BENCH_JOBS ?= 2
BENCH_DDY_RUNS = cd $(CHECKS_ROOT) && $(CHECKS_PYTHON) scripts/bench_runs.py --design designs/qai_top.json \
  --jobs $(BENCH_JOBS) --figure ddy_copy_margin_cycles --figure ddy_idle_to_push_cycles

.PHONY: bench-ddy-rtl bench-ddy-netlist

bench-ddy-rtl:
	$(BENCH_DDY_RUNS) --with-design-files --out $(CHECKS_BUILD)/bench_ddy_rtl \
	  --command "$(BENCH_SIM) --top qai_tb +define+QAI_DDY_CHECK +incdir+tb $(sort $(wildcard $(CHECKS_ROOT)/rtl/macros/*.v)) \
	    tb/unit/ICGx2_ASAP7_75t_R.sv" \
	  --expect '^ddy copy assertion: compiled, [0-9]+ stages, names from the RTL$$'

# The netlist's names of the assertion are written into a qai_ddy_map.svh that the include path
# finds ahead of the bench's own.
bench-ddy-netlist: $(CHECKS_NETLISTS)
	$(NETLIST_BINDINGS) copy-map --output $(CHECKS_BUILD)/netlist_names/qai_ddy_map.svh
	$(BENCH_DDY_RUNS) --out $(CHECKS_BUILD)/bench_ddy_netlist \
	  --command "$(BENCH_SIM) -nospecify --top qai_tb +define+QAI_DDY_CHECK +incdir+$(CHECKS_BUILD)/netlist_names \
	    +incdir+tb $(CHECKS_NETLISTS)" \
	  --expect '^ddy copy assertion: compiled, [0-9]+ stages, names from the netlist qai_top.v and $(notdir $(BINDING_REGISTERS))$$'

# SYNTHESIZED TOP AS A DEF
# A fault that the crossings check must find needs no layout. The top is synthesized again and
# written unplaced to CROSSINGS_DEF, which a fault's build sets to the sign-off's DEF in its copy of
# the project.
.PHONY: crossings-def
crossings-def: $(SYNTH_DIR)/qai_top/qai_top.v
	test -n "$(CROSSINGS_DEF)"
	mkdir -p $(dir $(CROSSINGS_DEF))
	NETLIST_DEF_LEFS="$(SCAN_LEFS) $(SCAN_SLICE_LEF)" NETLIST_DEF_NETLIST=$< NETLIST_DEF_OUT=$(CROSSINGS_DEF) \
	  $(CHECKS_PNR_EXE) -exit $(CHECKS_ROOT)/tests/faults/netlist_def.tcl > $(basename $(CROSSINGS_DEF)).log 2>&1 \
	  || { tail -20 $(basename $(CROSSINGS_DEF)).log; exit 1; }
	test -s $(CROSSINGS_DEF)
