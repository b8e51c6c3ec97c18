.PHONY: lane-proof

lane-proof:
	tests/lane_proof/run.sh $(BUILD)/lane_proof
