BUILD ?= build
THREADS ?= 8
SIGNOFF_CORES ?= 8

.PHONY: all ci ci-function ci-flow ci-early signoff model

# hand-off views of both levels: GDS, LEF, Liberty, netlists, SPEF and SDC
all: part-final top-views top-final

include flow/flow.mk
include flow/top.mk
include flow/targets.mk
include flow/flat.mk
include flow/handoff.mk
include model/murphi/model.mk
include tests/reset_x/reset_x.mk
include tests/scan_shift/scan_shift.mk
include tests/bank_latency/bank_latency.mk
include tests/mutant_proof/mutant_proof.mk
include tests/lane_proof/lane_proof.mk

# checks run on every landing
ci: ci-function reset-x ci-flow ci-early
	@echo "ci: every step passed"

ci-function:
	signoff run signoff/tci_part.toml --only lock,design,bench,mutants,coverage -j $(SIGNOFF_CORES) --out $(BUILD)/signoff/ci_part_function
	signoff run signoff/tci_top.toml --only lock,design,bench,mutants,coverage -j $(SIGNOFF_CORES) --out $(BUILD)/signoff/ci_top_function
	$(MAKE) bank-latency-check
	$(MAKE) mutant-proof
	$(MAKE) lane-proof

# the top is placed on views of the placed partition, whose clocks are ideal
ci-flow:
	$(MAKE) PART_VIEW_STAGE=placed part-place part-check top-check

ci-early: ci-flow
	signoff run signoff/tci_part.toml --early $(PART_DIR)/3_4_place.odb -j $(SIGNOFF_CORES) --out $(BUILD)/signoff/ci_part_early
	signoff run signoff/tci_top.toml --early $(TOP_DIR)/3_4_place.odb -j $(SIGNOFF_CORES) --out $(BUILD)/signoff/ci_top_early

# Full sign-off of both levels, then the project's own checks. Every step runs even when an earlier one fails, and
# the target fails at the end if any did.
signoff: all
	status=0; \
	signoff run signoff/tci_part.toml --record -j $(SIGNOFF_CORES) || status=1; \
	signoff run signoff/tci_top.toml --record -j $(SIGNOFF_CORES) || status=1; \
	$(MAKE) flat-timing || status=1; \
	$(MAKE) scan-shift || status=1; \
	$(MAKE) targets || status=1; \
	$(MAKE) reset-x || status=1; \
	exit $$status
