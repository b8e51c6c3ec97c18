HANDOFF := $(BUILD)/handoff

PART_HANDOFF := $(addprefix $(BUILD)/tci_part/views/,tci_part.lef tci_part_ss.lib tci_part_tt.lib tci_part_ff.lib) \
  $(addprefix $(PART_FINAL)/,tci_part.v tci_part.spef tci_part.gds)
PART_HANDOFF_SDC := $(addprefix constraints/,tci_part.sdc tci_part_func.sdc tci_part_shift.sdc)
TOP_HANDOFF := $(addprefix $(TOP_FINAL)/,tci_top.v tci_top.spef tci_top.gds)
TOP_HANDOFF_SDC := $(addprefix constraints/,tci_top.sdc tci_top_func.sdc tci_top_shift.sdc)

# The placed partition's views have ideal clocks and are for CI only, so they are refused before anything is built.
ifneq ($(filter handoff,$(MAKECMDGOALS)),)
ifneq ($(PART_VIEW_STAGE),final)
$(error handoff takes the views of the routed partition, not PART_VIEW_STAGE=$(PART_VIEW_STAGE))
endif
endif

# The mode files source their level's constraints by the path constraints/, so each level gets all three there.
.PHONY: handoff
handoff: $(PART_HANDOFF) $(PART_HANDOFF_SDC) $(TOP_HANDOFF) $(TOP_HANDOFF_SDC) flow/scripts/partition_pin_table.py \
  flow/check_top_gds.py
	rm -rf $(HANDOFF)
	mkdir -p $(HANDOFF)/tci_part/constraints $(HANDOFF)/tci_top/constraints
	cp $(PART_HANDOFF) $(HANDOFF)/tci_part/
	cp $(PART_HANDOFF_SDC) $(HANDOFF)/tci_part/constraints/
	python3 flow/scripts/partition_pin_table.py $(HANDOFF)/tci_part/tci_part.lef $(HANDOFF)/tci_part/partition_pins.rst
	cp $(TOP_HANDOFF) $(HANDOFF)/tci_top/
	cp $(TOP_HANDOFF_SDC) $(HANDOFF)/tci_top/constraints/
	$(PYTHON_EXE) flow/check_top_gds.py $(HANDOFF)/tci_top/tci_top.gds
