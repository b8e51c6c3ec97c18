SCAN_SHIFT_PART_NETLIST ?= $(BUILD)/tci_part/final/tci_part.v
SCAN_SHIFT_TOP_NETLIST ?= $(BUILD)/tci_top/final/tci_top.v
SCAN_SHIFT_JOBS ?= 4
SCAN_SHIFT_BREAK ?= cut
SCAN_SHIFT_DIR := $(BUILD)/scan_shift

scan_shift_part = python3 tests/scan_shift/scan_shift.py --level part --part $(SCAN_SHIFT_PART_NETLIST) \
  --jobs $(SCAN_SHIFT_JOBS) --out $(SCAN_SHIFT_DIR)/part
scan_shift_top = python3 tests/scan_shift/scan_shift.py --level top --part $(SCAN_SHIFT_PART_NETLIST) \
  --top $(SCAN_SHIFT_TOP_NETLIST) --jobs $(SCAN_SHIFT_JOBS) --out $(SCAN_SHIFT_DIR)/top

.PHONY: scan-shift scan-shift-part scan-shift-top scan-shift-break

# Both levels run one after the other, so that no more than SCAN_SHIFT_JOBS simulations run at once, and the top
# runs even when the partition fails.
scan-shift:
	$(scan_shift_part); part=$$?; $(scan_shift_top); top=$$?; test $$part -eq 0 && test $$top -eq 0

scan-shift-part:
	$(scan_shift_part)

scan-shift-top:
	$(scan_shift_top)

# Fails on purpose. One flop of partition chain 3 has its scan input (cut) or its scan enable (enable) tied low.
scan-shift-break:
	python3 tests/scan_shift/scan_shift.py --level part --part $(SCAN_SHIFT_PART_NETLIST) --break $(SCAN_SHIFT_BREAK) \
	  --jobs $(SCAN_SHIFT_JOBS) --out $(SCAN_SHIFT_DIR)/break_$(SCAN_SHIFT_BREAK)
