HANDOFF := $(BUILD)/handoff

PART_HANDOFF := $(addprefix $(BUILD)/tci_part/views/,tci_part.lef tci_part_ss.lib tci_part_tt.lib tci_part_ff.lib) \
  $(addprefix $(PART_FINAL)/,tci_part.v tci_part.spef tci_part.gds tci_part.odb)
TOP_HANDOFF := $(addprefix $(TOP_FINAL)/,tci_top.v tci_top.spef tci_top.gds tci_top.odb)

# The placed partition's views have ideal clocks and are for CI only, so they are refused before anything is built.
ifneq ($(filter handoff,$(MAKECMDGOALS)),)
ifneq ($(PART_VIEW_STAGE),final)
$(error handoff takes the views of the routed partition, not PART_VIEW_STAGE=$(PART_VIEW_STAGE))
endif
endif

# one mode's constraints as a file that stands alone: LEVEL, database, parasitics, mode, output
define mode_sdc
	LEVEL=$(1) STAGE_IN=$(2) SPEF=$(3) MODE=$(4) SDC_IN=constraints/$(1)_$(4).sdc SDC_OUT=$(5) \
	  PART_VIEWS=$(PART_VIEWS) THREADS=$(THREADS) \
	  openroad -no_init -exit flow/scripts/write_mode_sdc.tcl > $(HANDOFF)/logs/$(1)_$(4)_sdc.log 2>&1 \
	  || { tail -n 20 $(HANDOFF)/logs/$(1)_$(4)_sdc.log; exit 1; }
	grep -E '^$(1) $(4):' $(HANDOFF)/logs/$(1)_$(4)_sdc.log
endef

# A level's static drop comes from its full sign-off run when there is one, otherwise from a run of the ir check
# alone.
define drop_report
	if [ -s $(BUILD)/signoff/$(1)/report.json ] && grep -q '"ir"' $(BUILD)/signoff/$(1)/report.json; then \
	  run=$(BUILD)/signoff/$(1); \
	else \
	  run=$(BUILD)/signoff/$(1)_ir; \
	  signoff run signoff/$(1).toml --only ir -j $(SIGNOFF_CORES) --out $$run || true; \
	fi; \
	python3 flow/scripts/handoff_drop.py $$run $(HANDOFF)/$(1)/$(1)_drop.txt
endef

# The flat timing reports are handed off as they are, met or not: their summary line says which.
.PHONY: handoff
handoff: $(PART_HANDOFF) $(TOP_HANDOFF) flow/scripts/partition_pin_table.py flow/check_top_gds.py \
  flow/scripts/write_mode_sdc.tcl flow/scripts/write_top_lef.tcl flow/scripts/handoff_drop.py
	rm -rf $(HANDOFF)
	mkdir -p $(HANDOFF)/tci_part $(HANDOFF)/tci_top $(HANDOFF)/flat_timing $(HANDOFF)/logs
	cp $(BUILD)/tci_part/views/tci_part.lef $(BUILD)/tci_part/views/tci_part_*.lib $(PART_FINAL)/tci_part.v \
	  $(PART_FINAL)/tci_part.gds $(HANDOFF)/tci_part/
	for corner in ss ff; do cp $(PART_FINAL)/tci_part.spef $(HANDOFF)/tci_part/tci_part_$$corner.spef; done
	$(call mode_sdc,tci_part,$(PART_FINAL)/tci_part.odb,$(PART_FINAL)/tci_part.spef,func,$(HANDOFF)/tci_part/tci_part_func.sdc)
	$(call mode_sdc,tci_part,$(PART_FINAL)/tci_part.odb,$(PART_FINAL)/tci_part.spef,shift,$(HANDOFF)/tci_part/tci_part_shift.sdc)
	python3 flow/scripts/partition_pin_table.py $(HANDOFF)/tci_part/tci_part.lef $(HANDOFF)/tci_part/partition_pins.rst
	cp $(TOP_FINAL)/tci_top.v $(TOP_FINAL)/tci_top.gds $(HANDOFF)/tci_top/
	for corner in ss ff; do cp $(TOP_FINAL)/tci_top.spef $(HANDOFF)/tci_top/tci_top_$$corner.spef; done
	$(call mode_sdc,tci_top,$(TOP_FINAL)/tci_top.odb,$(TOP_FINAL)/tci_top.spef,func,$(HANDOFF)/tci_top/tci_top_func.sdc)
	$(call mode_sdc,tci_top,$(TOP_FINAL)/tci_top.odb,$(TOP_FINAL)/tci_top.spef,shift,$(HANDOFF)/tci_top/tci_top_shift.sdc)
	STAGE_IN=$(TOP_FINAL)/tci_top.odb LEF_OUT=$(HANDOFF)/tci_top/tci_top.lef \
	  openroad -no_init -exit flow/scripts/write_top_lef.tcl > $(HANDOFF)/logs/tci_top_lef.log 2>&1 \
	  || { tail -n 20 $(HANDOFF)/logs/tci_top_lef.log; exit 1; }
	$(PYTHON_EXE) flow/check_top_gds.py $(HANDOFF)/tci_top/tci_top.gds
	-$(MAKE) --no-print-directory flat-timing
	cp $(FLAT_DIR)/*.rpt $(HANDOFF)/flat_timing/
	$(call drop_report,tci_part)
	$(call drop_report,tci_top)
	@echo "handoff: $(HANDOFF)"; tail -n 1 $(HANDOFF)/flat_timing/flat_timing.rpt
