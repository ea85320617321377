# Proofs that surviving mutants change no output

PROOF_OUT ?= build/proofs
PROOF_SECONDS ?= 900
PROOF_ROOT ?=

.PHONY: check-proofs check-proofs-eco check-eco-mutants

# Prove each held mutant unseen and see each visible one found
# PROOF_ROOT can name another tree, such as the ECO's copy, whose RTL is read.
check-proofs:
	PROOF_OUT=$(PROOF_OUT) PROOF_SECONDS=$(PROOF_SECONDS) PROOF_ROOT=$(PROOF_ROOT) tests/proofs/run_proofs.sh

# The same proofs on the changed RTL of the ECO
check-proofs-eco: eco-src
	$(MAKE) check-proofs PROOF_ROOT=build/eco/src PROOF_OUT=build/proofs_eco

# Catch or prove each survivor of the ECO's sign-off on its changed RTL
check-eco-mutants: eco-src
	SIM_BUILD=$(SIM_BUILD) SIM_KIT_RUN='$(SIM_KIT_RUN)' PROOF_SECONDS=$(PROOF_SECONDS) \
	  ECO_SRC=build/eco/src bash tests/cases/eco_mutants.sh
