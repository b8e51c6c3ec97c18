MODEL_SOURCE := model/murphi
MODEL_BUILD := build/model/murphi
MODEL_THREADS ?= 4
MODEL_NAMES := tci_messages tci_lane_pipeline

.PHONY: model model-rumur
.PRECIOUS: $(MODEL_BUILD)/%.c $(MODEL_BUILD)/%.verifier

model: $(MODEL_NAMES:%=$(MODEL_BUILD)/%.log)

model-rumur:
	@command -v rumur >/dev/null 2>&1 || { echo "model: rumur is not installed (Debian package rumur)" >&2; exit 1; }

$(MODEL_BUILD)/%.c: $(MODEL_SOURCE)/%.m | model-rumur
	@mkdir -p $(@D)
	rumur --threads $(MODEL_THREADS) --deadlock-detection stuck --output $@ $<

$(MODEL_BUILD)/%.verifier: $(MODEL_BUILD)/%.c
	$(CC) -std=c11 -O2 -mcx16 -o $@ $< -lpthread

# the verifier exits non-zero on a failed property, and the log is kept only on a pass
$(MODEL_BUILD)/%.log: $(MODEL_BUILD)/%.verifier
	@rm -f $@
	@$< > $@.run 2>&1 || { grep -v "explored in\|proved in" $@.run | tail -60; echo "model: $* failed, see $@.run" >&2; exit 1; }
	@grep -q "No error found" $@.run || { echo "model: $* gave no verdict, see $@.run" >&2; exit 1; }
	@mv $@.run $@
	@grep "states, " $@
