# METAL-ONLY CHANGE: laypnr ON THE SCRATCH AND FINAL DEF
# Routes the changed nets of the scratch DEF that scripts/eco_route.mk writes, and checks the
# spliced result. Read together with that file.
ECO_ROUTE_EXE ?= $(or $(shell command -v laypnr),laypnr)

# No timing is loaded, and the antenna cure may only bridge with metal, so that no cell is added.
ECO_ROUTE_ARGS       ?= -no_timing -bridge_antennas
ECO_ROUTE_CHECK_HOOK ?= $(ECO_ROUTE_ROOT)/tools/hooks/eco_route_check.tcl

# laypnr writes its violation report only to a real path, so the folder is resolved first.
eco_route_session = set -o pipefail; out=$$(realpath $(ECO_ROUTE_OUT)); cd $$out && \
  QAI_ECO_LEFS="$(ECO_ROUTE_LEFS)" QAI_ECO_OUT=$$out QAI_ECO_THREADS=$(ECO_ROUTE_THREADS) \
  QAI_ECO_CHECK_HOOK=$(ECO_ROUTE_CHECK_HOOK) $(1) \
  $(ECO_ROUTE_EXE) -exit $(ECO_ROUTE_ROOT)/flow/eco/$(2).tcl 2>&1 | tee $$out/$(2).log

.PHONY: eco-route-nets eco-route-verify
eco-route-nets: eco-route-scratch
	$(call eco_route_session,QAI_ECO_SCRATCH_DEF=$$out/scratch.def QAI_ECO_ROUTED_DEF=$$out/routed.def \
	  QAI_ECO_MIN_LAYER=$(ECO_ROUTE_MIN_LAYER) QAI_ECO_MAX_LAYER=$(ECO_ROUTE_MAX_LAYER) \
	  QAI_ECO_ROUTE_ARGS="$(ECO_ROUTE_ARGS)",route)
	test -s $(ECO_ROUTE_OUT)/routed.def

eco-route-verify: eco-route-splice
	$(call eco_route_session,QAI_ECO_FINAL_DEF=$$out/final.def,check)
