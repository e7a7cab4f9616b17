# MUTANT PROOFS
# Formal proofs that the surviving mutants of the sign-off draw change no data that the
# interface qualifies, with the expected counterexamples of each. Outside CI.
MUTANT_PROOFS_DIR := $(dir $(lastword $(MAKEFILE_LIST)))
MUTANT_PROOFS_BUILD ?= $(BUILD)/formal_mutants
MUTANT_PROOFS_JOBS ?= 4

.PHONY: mutant-proofs
mutant-proofs:
	MUTANT_PROOFS_BUILD=$(abspath $(MUTANT_PROOFS_BUILD)) MUTANT_PROOFS_JOBS=$(MUTANT_PROOFS_JOBS) \
	  PYTHON=$(PYTHON) $(MUTANT_PROOFS_DIR)run_proofs.sh
