# Mutant proofs and survivor cases

PROOF_OUT ?= build/proofs
PROOF_SECONDS ?= 900

.PHONY: check-proofs check-mutants

# Prove each held mutant unseen and see each visible one found
check-proofs:
	PROOF_OUT=$(PROOF_OUT) PROOF_SECONDS=$(PROOF_SECONDS) tests/proofs/run_proofs.sh

# Catch or prove each survivor of the sign-off's mutants on a copy of the tree
check-mutants:
	SIM_BUILD=$(SIM_BUILD) SIM_KIT_RUN='$(SIM_KIT_RUN)' PROOF_SECONDS=$(PROOF_SECONDS) bash tests/cases/mutants.sh
