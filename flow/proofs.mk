# Proofs that surviving mutants change no output

PROOF_OUT ?= build/proofs
PROOF_SECONDS ?= 900

.PHONY: check-proofs

# Prove each held mutant unseen and see each visible one found
check-proofs:
	PROOF_OUT=$(PROOF_OUT) PROOF_SECONDS=$(PROOF_SECONDS) tests/proofs/run_proofs.sh
