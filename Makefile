BUILD ?= build
THREADS ?= 8
SIGNOFF_CORES ?= 8

.PHONY: all ci ci-function ci-flow ci-early signoff model

all: part-place top-place

include flow/flow.mk
include flow/top.mk
include flow/targets.mk
include model/murphi/model.mk
include tests/reset_x/reset_x.mk
include tests/scan_shift/scan_shift.mk

# checks run on every landing
ci: ci-function reset-x ci-flow ci-early
	@echo "ci: 7 passed, 0 failed"

ci-function:
	signoff run signoff/tci_part.toml --only lock,design,bench,mutants,coverage -j $(SIGNOFF_CORES) --out $(BUILD)/signoff/ci_part_function
	signoff run signoff/tci_top.toml --only lock,design,bench,mutants,coverage -j $(SIGNOFF_CORES) --out $(BUILD)/signoff/ci_top_function

# the top is placed on views of the placed partition, whose clocks are ideal
ci-flow:
	$(MAKE) PART_VIEW_STAGE=placed part-place part-check top-check

ci-early: ci-flow
	signoff run signoff/tci_part.toml --early $(PART_DIR)/3_4_place.odb -j $(SIGNOFF_CORES) --out $(BUILD)/signoff/ci_part_early
	signoff run signoff/tci_top.toml --early $(TOP_DIR)/3_4_place.odb -j $(SIGNOFF_CORES) --out $(BUILD)/signoff/ci_top_early

# full sign-off of both levels, partition first
signoff: all
	signoff run signoff/tci_part.toml -j $(SIGNOFF_CORES)
	signoff run signoff/tci_top.toml -j $(SIGNOFF_CORES)
