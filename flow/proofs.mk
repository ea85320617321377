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

# Search the pair relation's rules over every order of port enables,
# disables and frame errors, and see the search fail on the former rules
.PHONY: relation-search
relation-search:
	mkdir -p $(PROOF_OUT)
	python3 scripts/relation_search.py --steps 12 --tie 1/12 --depth 400 --bound 7/3
	python3 scripts/relation_search.py --steps 4 --depth 400 --frame-errors 1 --bound 13/4
	python3 scripts/relation_search.py --steps 4 --depth 40 --rules former --bound 3/2 \
	  > $(PROOF_OUT)/relation_search_former.log; \
	  status=$$?; tail -n 1 $(PROOF_OUT)/relation_search_former.log; \
	  [ $$status -eq 1 ] && grep -q '^FAIL: running partitions lie further apart' $(PROOF_OUT)/relation_search_former.log
