# RELEASE 1.4: RESET ORDER RUNS OF THE TOP RESET TESTBENCH
# Every run of a list is one simulation with its own plusargs, judged by scripts/reset_runs.py: a
# run passes with RESET PASS and no access started from power-up, and a run without a result (a
# compile error or a time-out included) fails its target. The runs use the simulator as the late
# change's checks do.
CHANGE2_RESET_BUILD    ?= $(CHECKS_ROOT)/build/eco2/reset_checks
CHANGE2_RESET_SRC      ?= $(CHECKS_ROOT)/build/eco2/src
CHANGE2_RESET_SRC_13   ?= $(CHECKS_ROOT)/build/eco2/bench_13/src
CHANGE2_RESET_JOBS     ?= 4
CHANGE2_RESET_TIMEOUT  ?= 900

# First resets in every order, resets during an access, and the return from shift. The ring clock's
# first rising edge is placed at each phase (ps after the pins' time 0), none on a clk edge.
CHANGE2_RESET_SEQUENCES ?= default together ring_latest ring_first core_first shift core_before core_after \
                           ring_mid both_mid
CHANGE2_RESET_PHASES    ?= 400 2100 3900 5500 7200 8800
CHANGE2_RESET_POWERUPS  ?= x worst ones zeros random
CHANGE2_RESET_PLUSARGS  ?= +core_reset_cycles=$(CHANGE_CORE_RESET_CYCLES)

# The RTL of release 1.4 has the core's synchronizer of ring_rst_n (QAI_RING_RESET_CORE), release
# 1.3's has not. QAI_RESET_POWERUP takes in the directed power-up states, which name RTL registers.
CHANGE2_RESET_DEFINES    = +define+QAI_RESET_POWERUP +define+QAI_RING_RESET_CORE
CHANGE2_RESET_DEFINES_13 = +define+QAI_RESET_POWERUP

change2_reset_rtl = $(1)/rtl/qai_pkg.sv $(filter-out %/qai_pkg.sv,$(sort $(wildcard $(1)/rtl/*.sv))) $(CHANGE_MACROS) \
                    $(CHECKS_ROOT)/tb/unit/ICGx2_ASAP7_75t_R.sv

# change2_reset_runs OUT, EXPECT, COMMAND, CROSS
define change2_reset_runs
	cd $(CHECKS_ROOT) && $(CHECKS_PYTHON) scripts/reset_runs.py --jobs $(CHANGE2_RESET_JOBS) \
	  --timeout $(CHANGE2_RESET_TIMEOUT) --out $(1) --expect $(2) --command "$(3)" --plusargs "$(CHANGE2_RESET_PLUSARGS)" $(4)
endef

.PHONY: change2-reset-rtl change2-reset-rtl-13 change2-reset-netlist change2-reset-netlist-13

# RTL
# Release 1.4 must pass every run. Release 1.3's RTL must show the fault in every run of the order
# together from the worst power-up state: an access started after the core reset, or CONTROL left
# unknown.
change2-reset-rtl: change2-sources
	$(call change2_reset_runs,$(CHANGE2_RESET_BUILD)/rtl,pass,$(CHANGE_SIM) --top qai_reset_tb \
	  $(CHANGE2_RESET_DEFINES) +incdir+$(CHANGE2_RESET_SRC)/tb/reset $(call change2_reset_rtl,$(CHANGE2_RESET_SRC)) \
	  $(CHANGE2_RESET_SRC)/tb/reset/qai_reset_tb.sv,--cross "sequence=$(CHANGE2_RESET_SEQUENCES)" \
	  --cross "ring_phase_ps=$(CHANGE2_RESET_PHASES)" --cross "powerup=$(CHANGE2_RESET_POWERUPS)")

change2-reset-rtl-13: change2-sources
	$(call change2_reset_runs,$(CHANGE2_RESET_BUILD)/rtl_13,fault,$(CHANGE_SIM) --top qai_reset_tb \
	  $(CHANGE2_RESET_DEFINES_13) +incdir+$(CHANGE2_RESET_SRC_13)/tb/reset \
	  $(call change2_reset_rtl,$(CHANGE2_RESET_SRC_13)) $(CHANGE2_RESET_SRC_13)/tb/reset/qai_reset_tb.sv,--cross \
	  sequence=together --cross "ring_phase_ps=$(CHANGE2_RESET_PHASES)" --cross powerup=worst)

# NETLISTS
# Release 1.4's routed top is written out as a netlist in this folder, with the slice and the cell
# models, by the scan simulation's rules. Release 1.3's are those of the late change's checks
# (make change-netlists). A netlist starts from X, so the runs take no power-up state.
CHANGE2_RESET_TOP_DEF      ?= $(CHECKS_ROOT)/build/eco2/route/final.def
CHANGE2_RESET_MAP          ?= $(CHECKS_ROOT)/build/eco2/map/register_map_all.json
CHANGE2_RESET_REGISTERS    ?= $(CHECKS_ROOT)/build/eco2/synth/qai_top.registers
CHANGE2_RESET_NETLISTS     ?= $(CHANGE2_RESET_BUILD)/netlist
CHANGE2_RESET_MAP_13       ?= $(CHECKS_ROOT)/build/eco/map/eco_register_map.json
CHANGE2_RESET_REGISTERS_13 ?= $(CHECKS_ROOT)/build/eco/synth/qai_top.registers
CHANGE2_RESET_NETLISTS_13  ?= $(CHANGE_CHECKS_BUILD)

change2_reset_netlist_files = $(addprefix $(1)/,cells/rvt.v cells/lvt.v) $(CHANGE_MACROS) \
                              $(addprefix $(1)/,scan_slice/qai_slice.v scan_top/qai_top.v)

# change2_reset_bench SRC, REGISTERS, MAP, NETLISTS, OUT
# The netlist variant, and the variant that keeps the RTL names, which checks the binding's changes
# to the bench on the RTL.
define change2_reset_bench
	cd $(CHECKS_ROOT) && $(CHECKS_PYTHON) scripts/netlist_bindings.py reset-bench --rtl $(1)/rtl \
	  --change-registers $(2) --slice-registers $(CHANGE_SLICE_REGISTERS) --map $(3) \
	  --netlist $(4)/scan_top/qai_top.v --slice-netlist $(4)/scan_slice/qai_slice.v \
	  --bench $(1)/tb/reset/qai_reset_tb.sv --checks $(1)/tb/reset/qai_reset_checks.svh \
	  $(addprefix --accept-removed ,$(CHANGE_RESET_MISSING)) --output $(5)/reset_netlist/qai_reset_tb.sv
	cd $(CHECKS_ROOT) && $(CHECKS_PYTHON) scripts/netlist_bindings.py reset-bench --rtl-names --rtl $(1)/rtl \
	  --change-registers $(2) --slice-registers $(CHANGE_SLICE_REGISTERS) --map $(3) \
	  --netlist $(4)/scan_top/qai_top.v --slice-netlist $(4)/scan_slice/qai_slice.v \
	  --bench $(1)/tb/reset/qai_reset_tb.sv --checks $(1)/tb/reset/qai_reset_checks.svh \
	  --output $(5)/reset_rtl_names/qai_reset_tb.sv
endef

change2_reset_netlist_command = $(CHANGE_SIM) --top qai_reset_tb $(3) +incdir+$(1)/tb/reset -nospecify \
  $(call change2_reset_netlist_files,$(2)) $(1)/rtl/qai_pkg.sv $(4)/reset_netlist/qai_reset_tb.sv
change2_reset_names_command = $(CHANGE_SIM) --top qai_reset_tb $(2) +incdir+$(1)/tb/reset \
  $(call change2_reset_rtl,$(1)) $(3)/reset_rtl_names/qai_reset_tb.sv

.PHONY: change2-reset-netlists
change2-reset-netlists:
	$(MAKE) --no-print-directory -f $(CHECKS_ROOT)/Makefile CHECKS_BUILD=$(CHANGE2_RESET_NETLISTS) \
	  SCAN_TOP_DEF=$(CHANGE2_RESET_TOP_DEF) $(filter-out $(CHANGE_MACROS),$(call change2_reset_netlist_files,$(CHANGE2_RESET_NETLISTS)))

change2-reset-netlist: change2-sources change2-reset-netlists
	$(call change2_reset_bench,$(CHANGE2_RESET_SRC),$(CHANGE2_RESET_REGISTERS),$(CHANGE2_RESET_MAP),$(CHANGE2_RESET_NETLISTS),$(CHANGE2_RESET_BUILD)/netlist_runs)
	$(call change2_reset_runs,$(CHANGE2_RESET_BUILD)/netlist_runs/reset_rtl_names,pass,$(call \
	  change2_reset_names_command,$(CHANGE2_RESET_SRC),+define+QAI_RING_RESET_CORE,$(CHANGE2_RESET_BUILD)/netlist_runs),--cross \
	  "sequence=$(CHANGE2_RESET_SEQUENCES)" --cross "ring_phase_ps=$(CHANGE2_RESET_PHASES)") || failed=1; \
	$(call change2_reset_runs,$(CHANGE2_RESET_BUILD)/netlist_runs/reset_netlist,pass,$(call \
	  change2_reset_netlist_command,$(CHANGE2_RESET_SRC),$(CHANGE2_RESET_NETLISTS),+define+QAI_RING_RESET_CORE,$(CHANGE2_RESET_BUILD)/netlist_runs),--cross \
	  "sequence=$(CHANGE2_RESET_SEQUENCES)" --cross "ring_phase_ps=$(CHANGE2_RESET_PHASES)") || failed=1; \
	[ -z "$$failed" ] || { echo "change2-reset-netlist: failed"; exit 1; }

# On release 1.3's netlist the order together must show the fault at every phase. The other orders
# must end with a result, and their outcomes are listed. The RTL names variant runs the same list on
# release 1.3's RTL, which hides the fault.
change2-reset-netlist-13: change2-sources $(call change2_reset_netlist_files,$(CHANGE2_RESET_NETLISTS_13))
	$(call change2_reset_bench,$(CHANGE2_RESET_SRC_13),$(CHANGE2_RESET_REGISTERS_13),$(CHANGE2_RESET_MAP_13),$(CHANGE2_RESET_NETLISTS_13),$(CHANGE2_RESET_BUILD)/netlist_runs_13)
	$(call change2_reset_runs,$(CHANGE2_RESET_BUILD)/netlist_runs_13/reset_rtl_names,result,$(call \
	  change2_reset_names_command,$(CHANGE2_RESET_SRC_13),,$(CHANGE2_RESET_BUILD)/netlist_runs_13),--cross \
	  "sequence=$(CHANGE2_RESET_SEQUENCES)" --cross "ring_phase_ps=$(CHANGE2_RESET_PHASES)") || failed=1; \
	$(call change2_reset_runs,$(CHANGE2_RESET_BUILD)/netlist_runs_13/reset_netlist,result,$(call \
	  change2_reset_netlist_command,$(CHANGE2_RESET_SRC_13),$(CHANGE2_RESET_NETLISTS_13),,$(CHANGE2_RESET_BUILD)/netlist_runs_13),--cross \
	  "sequence=$(filter-out together,$(CHANGE2_RESET_SEQUENCES))" --cross "ring_phase_ps=$(CHANGE2_RESET_PHASES)") || failed=1; \
	$(call change2_reset_runs,$(CHANGE2_RESET_BUILD)/netlist_runs_13/reset_netlist_together,fault,$(call \
	  change2_reset_netlist_command,$(CHANGE2_RESET_SRC_13),$(CHANGE2_RESET_NETLISTS_13),,$(CHANGE2_RESET_BUILD)/netlist_runs_13),--cross \
	  sequence=together --cross "ring_phase_ps=$(CHANGE2_RESET_PHASES)") || failed=1; \
	[ -z "$$failed" ] || { echo "change2-reset-netlist-13: failed"; exit 1; }

# RESET SIMULATION OF THE PATCHED RTL
# The project's reset simulation (make reset-sim) on release 1.4's copy, with the define that tells
# the bench that the core holds the acknowledge while it sees the ring reset.
.PHONY: change2-reset-sim
change2-reset-sim: change2-sources
	$(MAKE) --no-print-directory -f $(CHECKS_ROOT)/Makefile reset-sim CHECKS_BUILD=$(CHECKS_ROOT)/build/checks_change2 \
	  CHECKS_RTL_DIR=$(CHANGE2_RESET_SRC)/rtl CHECKS_TB_DIR=$(CHANGE2_RESET_SRC)/tb \
	  CHECKS_SIM="$(CHECKS_SIM) +define+QAI_RING_RESET_CORE"
