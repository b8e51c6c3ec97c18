BUILD ?= build
FLAT_DIR := $(BUILD)/flat

FLAT_TOP_NETLIST ?= $(BUILD)/tci_top/final/tci_top.v
FLAT_PART_NETLIST ?= $(BUILD)/tci_part/final/tci_part.v
FLAT_TOP_SPEF ?= $(BUILD)/tci_top/final/tci_top.spef
FLAT_PART_SPEF ?= $(BUILD)/tci_part/final/tci_part.spef

# func holds scan_en low as sign-off does. shift leaves it free, because a clock gate whose test enable is held at 1
# passes no edge in OpenSTA and the gated registers' shift paths would go untimed.
FLAT_SDC_func ?= constraints/tci_top_func.sdc
FLAT_SDC_shift ?= constraints/tci_top.sdc

# four sessions at once, one thread each
FLAT_THREADS ?= 1
FLAT_SESSIONS := func_ss func_ff shift_ss shift_ff
FLAT_LINES := $(FLAT_SESSIONS:%=$(FLAT_DIR)/%.line)

.PHONY: flat-timing $(FLAT_LINES)

# Every session runs even when another fails, and the summary is written from what they left.
flat-timing:
	@mkdir -p $(FLAT_DIR)
	@rm -f $(FLAT_LINES) $(FLAT_DIR)/flat_timing.rpt
	-@$(MAKE) --no-print-directory -k -j 4 -f $(firstword $(MAKEFILE_LIST)) $(FLAT_LINES)
	@for session in $(FLAT_SESSIONS); do \
	  test -s $(FLAT_DIR)/$$session.line || echo "$$session FAIL (no result)" > $(FLAT_DIR)/$$session.line; \
	done
	@cat $(FLAT_LINES) > $(FLAT_DIR)/flat_timing.rpt
	@failed=$$(awk '$$NF != "PASS" { printf "%s%s", separator, $$1; separator = ", " }' $(FLAT_LINES)); \
	if [ -z "$$failed" ]; then echo "flat_timing: PASS"; else echo "flat_timing: FAIL ($$failed)"; fi \
	  >> $(FLAT_DIR)/flat_timing.rpt
	@cat $(FLAT_DIR)/flat_timing.rpt
	@tail -n 1 $(FLAT_DIR)/flat_timing.rpt | grep -qx 'flat_timing: PASS'

# one session a mode and corner, named like func_ss
$(FLAT_LINES): $(FLAT_DIR)/%.line:
	@mkdir -p $(@D)
	@rm -f $@
	@FLAT_MODE=$(word 1,$(subst _, ,$*)) FLAT_CORNER=$(word 2,$(subst _, ,$*)) \
	  FLAT_SDC=$(FLAT_SDC_$(word 1,$(subst _, ,$*))) FLAT_DIR=$(FLAT_DIR) \
	  TOP_NETLIST=$(FLAT_TOP_NETLIST) PART_NETLIST=$(FLAT_PART_NETLIST) \
	  TOP_SPEF=$(FLAT_TOP_SPEF) PART_SPEF=$(FLAT_PART_SPEF) THREADS=$(FLAT_THREADS) \
	  sta -no_init -no_splash -exit flow/scripts/flat_timing.tcl > $(FLAT_DIR)/$*.log 2>&1; \
	status=$$?; \
	if [ ! -s $@ ]; then \
	  printf '%-9s FAIL (%s)\n' $* "$$(grep -m1 '^Error' $(FLAT_DIR)/$*.log || echo "sta exit $$status")" > $@; \
	  status=1; \
	fi; \
	exit $$status

# The top's share of every partition crossing on the flat netlists, against the partition's budget
PART_BUDGET_PS ?= 480
.PHONY: partition-budget
partition-budget:
	@mkdir -p $(FLAT_DIR)
	TOP_NETLIST=$(FLAT_TOP_NETLIST) PART_NETLIST=$(FLAT_PART_NETLIST) TOP_SPEF=$(FLAT_TOP_SPEF) \
	  PART_SPEF=$(FLAT_PART_SPEF) FLAT_SDC=$(FLAT_SDC_func) PART_BUDGET_PS=$(PART_BUDGET_PS) \
	  BUDGET_REPORT=$(FLAT_DIR)/partition_budget.rpt THREADS=4 \
	  sta -no_init -no_splash -exit flow/scripts/partition_budget.tcl > $(FLAT_DIR)/partition_budget.log 2>&1 \
	  || { tail -n 20 $(FLAT_DIR)/partition_budget.log; exit 1; }
	@cat $(FLAT_DIR)/partition_budget.rpt
