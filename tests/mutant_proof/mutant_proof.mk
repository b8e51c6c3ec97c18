.PHONY: mutant-proof

mutant-proof:
	tests/mutant_proof/run.sh $(BUILD)/mutant_proof
