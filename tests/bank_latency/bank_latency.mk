BANK_LATENCY_TABLE := doc/bank_latency.rst
BANK_LATENCY_DIR := $(BUILD)/signoff/bank_latency
BANK_LATENCY_LOG ?= $(BUILD)/signoff/ci_top_function/bench/run.test=workload.log

.PHONY: bank-latency bank-latency-check

bank-latency:
	signoff run signoff/tci_top.toml --only lock,design,bench -j $(SIGNOFF_CORES) --out $(BANK_LATENCY_DIR)
	tclsh tests/bank_latency/bank_latency.tcl '$(BANK_LATENCY_DIR)/bench/run.test=workload.log' $(BANK_LATENCY_TABLE)

# reads the log of the last top-level function run, so it runs no simulation of its own
bank-latency-check:
	tclsh tests/bank_latency/bank_latency.tcl --check '$(BANK_LATENCY_LOG)' $(BANK_LATENCY_TABLE)
