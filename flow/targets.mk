BUILD ?= build

TARGETS_DIR := $(BUILD)/targets
TARGETS_PART_DB ?= $(BUILD)/tci_part/final/tci_part.odb
TARGETS_TOP_DB ?= $(BUILD)/tci_top/final/tci_top.odb
TARGETS_BENCH_LOG ?= $(BUILD)/signoff/tci_top/bench/run.test=workload.log

# the specification's limits
TARGETS_UTILIZATION_MIN ?= 56
TARGETS_CHANNEL_MAX ?= 10
TARGETS_SLVT_MAX ?= 32
# the flow's threshold-voltage budget (flow/scripts/vt_budget.tcl), below the specification's SLVT limit
TARGETS_LVT_BUDGET ?= 30
TARGETS_SLVT_BUDGET ?= 8
TARGETS_LATENCY_MAX ?= 12
TARGETS_PART_LAYER_MAX ?= M6
TARGETS_TOP_LAYER_MAX ?= M7

TARGETS_LIMITS := TARGETS_UTILIZATION_MIN=$(TARGETS_UTILIZATION_MIN) TARGETS_CHANNEL_MAX=$(TARGETS_CHANNEL_MAX) \
  TARGETS_SLVT_MAX=$(TARGETS_SLVT_MAX) TARGETS_LATENCY_MAX=$(TARGETS_LATENCY_MAX) \
  TARGETS_LVT_BUDGET=$(TARGETS_LVT_BUDGET) TARGETS_SLVT_BUDGET=$(TARGETS_SLVT_BUDGET)

# One session reads one database. A session that stops without a FAIL line, or without any result, gets a FAIL
# line added, so that a crash never reads as a pass.
targets_session = TARGETS_LEVEL=$(1) TARGETS_DB='$(2)' TARGETS_LAYER_MAX=$(3) TARGETS_LOG='$(TARGETS_BENCH_LOG)' \
  TARGETS_REPORT=$(TARGETS_DIR)/$(1).rpt $(TARGETS_LIMITS) \
  openroad -no_init -threads 1 -exit flow/targets.tcl > $(TARGETS_DIR)/$(1).log 2>&1; \
  status=$$?; \
  grep -q '^FAIL' $(TARGETS_DIR)/$(1).rpt 2>/dev/null \
  || { [ $$status -eq 0 ] && grep -q '^PASS' $(TARGETS_DIR)/$(1).rpt; } \
  || echo "FAIL $(1) session stopped with status $$status, see $(TARGETS_DIR)/$(1).log" >> $(TARGETS_DIR)/$(1).rpt

.PHONY: targets
targets:
	@mkdir -p $(TARGETS_DIR)
	@rm -f $(TARGETS_DIR)/tci_part.rpt $(TARGETS_DIR)/tci_top.rpt $(TARGETS_DIR)/bench.rpt $(TARGETS_DIR)/targets.rpt
	@$(call targets_session,tci_part,$(TARGETS_PART_DB),$(TARGETS_PART_LAYER_MAX))
	@$(call targets_session,tci_top,$(TARGETS_TOP_DB),$(TARGETS_TOP_LAYER_MAX))
	@$(call targets_session,bench,,)
	@cat $(TARGETS_DIR)/tci_part.rpt $(TARGETS_DIR)/tci_top.rpt $(TARGETS_DIR)/bench.rpt > $(TARGETS_DIR)/targets.rpt
	@passed=$$(grep -c '^PASS' $(TARGETS_DIR)/targets.rpt); \
	  failed=$$(grep -c '^FAIL' $(TARGETS_DIR)/targets.rpt); \
	  echo "targets: $$passed passed, $$failed failed" >> $(TARGETS_DIR)/targets.rpt; \
	  cat $(TARGETS_DIR)/targets.rpt; \
	  [ $$failed -eq 0 ]
