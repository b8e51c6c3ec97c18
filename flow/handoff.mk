HANDOFF := $(BUILD)/handoff

PART_HANDOFF := $(addprefix $(BUILD)/tci_part/views/,tci_part.lef tci_part_ss.lib tci_part_tt.lib tci_part_ff.lib) \
  $(addprefix $(PART_FINAL)/,tci_part.v tci_part.spef tci_part.gds tci_part.odb)
TOP_HANDOFF := $(addprefix $(TOP_FINAL)/,tci_top.v tci_top.spef tci_top.gds tci_top.odb)

# Liberty model of the top, one session a corner, with the partition's views inside
TOP_MODEL_DIR := $(TOP_DIR)/model
TOP_MODEL := $(addprefix $(TOP_MODEL_DIR)/,tci_top_ss.lib tci_top_tt.lib tci_top_ff.lib)

$(TOP_DIR)/model.sha256: $(TOP_DIR)/6_final.sha256 $(PART_VIEW_FILES) FORCE
	$(call top_stamp,$(TOP_DIR)/6_final.sha256 flow/scripts/top_model.tcl $(TOP_SDC) $(PART_VIEW_FILES))

$(TOP_MODEL_DIR)/tci_top_%.lib: $(TOP_DIR)/model.sha256 $(TOP_FINAL)/tci_top.odb
	@mkdir -p $(TOP_DIR)/logs
	MODEL_CORNER=$* STAGE_IN=$(TOP_FINAL)/tci_top.odb SPEF=$(TOP_FINAL)/tci_top.spef PART_VIEWS=$(PART_VIEWS) \
	  TOP_SDC=$(TOP_SDC) MODEL_DIR=$(@D) THREADS=$(THREADS) \
	  /usr/bin/time -f 'model_$* %e s' -a -o $(TOP_DIR)/runtime.txt \
	  openroad -no_init -exit flow/scripts/top_model.tcl > $(TOP_DIR)/logs/model_$*.log 2>&1 \
	  || { rm -f $@; tail -n 20 $(TOP_DIR)/logs/model_$*.log; exit 1; }
	grep -E '^tci_top $*:' $(TOP_DIR)/logs/model_$*.log

.PHONY: top-model
top-model: $(TOP_MODEL)

# The top's Liberty model timed with the flat run's constraints, driver, derates and uncertainty, and compared with
# the flat run group by group of ports, at SS and FF in func, for scan also in shift, and at TT against a flat func
# session of its own. top-model-compare takes the flat reports as they stand, so that the hand-off, which has just
# run flat-timing, does not run it twice.
TOP_MODEL_CHECK := $(BUILD)/top_model
TOP_MODEL_GROUPS := grid candidates results axi resets scan

# The model's slack less the flat slack, in ps, may lie from the first figure below zero to the second above it.
# Both analyses count from the same reference arrival and carry the same driver, derates and uncertainty, and the
# model's setup and hold values hold the top's own derates, so what is left comes from the ideal edges behind the
# model. It is written with an ideal edge at clk, while the BUFx2 driver gives the flat clk_root a 23 ps edge, which
# makes it 8 ps slower late and 6 ps early at SS. A hold check therefore reads up to 8 ps high, and a setup check
# reads up to 6 ps low, less the up to 7 ps that the driver's 39 ps edge adds to the first cell behind an input.
# The figures scale with the corner's delays, by about 0.7 at TT and 0.5 at FF.
#
# The scan group has two limits of its own. The model holds one clock-to-output delay an edge, the late one, so the
# hold at scan_out[0] reads the spread between its longest and shortest path (33, 21 and 15 ps at SS, TT and FF).
# scan_in enters the partitions directly, and the partition views' own setup values hold no derate for the clock
# and data paths inside the partition (16 and 10 ps at SS and TT).
TOP_MODEL_TOLERANCES := ss {8 10} tt {6 7} ff {5 6} {ss scan setup} {8 19} {tt scan setup} {6 12} \
  {ss scan hold} {8 36} {tt scan hold} {6 23} {ff scan hold} {5 17}

# The grid input that sets the group's worst setup at SS on the model takes 20 ps more setup, which puts the group
# below the band from anywhere inside it. The pin is read from the model's own report, since it differs from build to build (grid_data[96]
# on run R2's top, grid_last on run R3's).
TOP_MODEL_RAISE := 20

# mode, corner, model, flat ports report for the reference arrival, report
define top_model_timing
	MODEL=$(3) MODEL_REFERENCE=$(4) MODEL_SDC=$(FLAT_SDC_$(1)) MODEL_MODE=$(1) MODEL_CORNER=$(2) MODEL_REPORT=$(5) \
	  THREADS=1 sta -no_init -no_splash -exit flow/scripts/top_model_timing.tcl > $(basename $(5)).log 2>&1 \
	  || { tail -n 20 $(basename $(5)).log; exit 1; }
endef

# mode, corner, model report, flat report, groups
top_model_comparison = '$(1) $(2) $(3) $(4) {$(5)}'

.PHONY: top-model-check top-model-compare
top-model-check:
	-$(MAKE) --no-print-directory flat-timing
	$(MAKE) --no-print-directory top-model-compare

top-model-compare: $(TOP_MODEL)
	rm -rf $(TOP_MODEL_CHECK)
	mkdir -p $(TOP_MODEL_CHECK)/raised
	-$(MAKE) --no-print-directory FLAT_DIR=$(TOP_MODEL_CHECK)/flat FLAT_SESSIONS=func_tt $(TOP_MODEL_CHECK)/flat/func_tt.line
	-cat $(TOP_MODEL_CHECK)/flat/func_tt.line
	$(call top_model_timing,func,ss,$(TOP_MODEL_DIR)/tci_top_ss.lib,$(FLAT_DIR)/func_ss_ports.rpt,$(TOP_MODEL_CHECK)/func_ss.rpt)
	$(call top_model_timing,func,tt,$(TOP_MODEL_DIR)/tci_top_tt.lib,$(TOP_MODEL_CHECK)/flat/func_tt_ports.rpt,$(TOP_MODEL_CHECK)/func_tt.rpt)
	$(call top_model_timing,func,ff,$(TOP_MODEL_DIR)/tci_top_ff.lib,$(FLAT_DIR)/func_ff_ports.rpt,$(TOP_MODEL_CHECK)/func_ff.rpt)
	$(call top_model_timing,shift,ss,$(TOP_MODEL_DIR)/tci_top_ss.lib,$(FLAT_DIR)/shift_ss_ports.rpt,$(TOP_MODEL_CHECK)/shift_ss.rpt)
	$(call top_model_timing,shift,ff,$(TOP_MODEL_DIR)/tci_top_ff.lib,$(FLAT_DIR)/shift_ff_ports.rpt,$(TOP_MODEL_CHECK)/shift_ff.rpt)
	tclsh flow/scripts/top_model_compare.tcl '$(TOP_MODEL_TOLERANCES)' \
	  $(call top_model_comparison,func,ss,$(TOP_MODEL_CHECK)/func_ss.rpt,$(FLAT_DIR)/func_ss_ports.rpt,$(TOP_MODEL_GROUPS)) \
	  $(call top_model_comparison,func,tt,$(TOP_MODEL_CHECK)/func_tt.rpt,$(TOP_MODEL_CHECK)/flat/func_tt_ports.rpt,$(TOP_MODEL_GROUPS)) \
	  $(call top_model_comparison,func,ff,$(TOP_MODEL_CHECK)/func_ff.rpt,$(FLAT_DIR)/func_ff_ports.rpt,$(TOP_MODEL_GROUPS)) \
	  $(call top_model_comparison,shift,ss,$(TOP_MODEL_CHECK)/shift_ss.rpt,$(FLAT_DIR)/shift_ss_ports.rpt,scan) \
	  $(call top_model_comparison,shift,ff,$(TOP_MODEL_CHECK)/shift_ff.rpt,$(FLAT_DIR)/shift_ff_ports.rpt,scan) \
	  > $(TOP_MODEL_CHECK)/top_model_check.rpt; \
	status=$$?; cat $(TOP_MODEL_CHECK)/top_model_check.rpt; exit $$status
	pin=$$(awk '$$1 == "grid" && $$2 == "in" && $$3 == "setup" {print $$6}' $(TOP_MODEL_CHECK)/func_ss.rpt); \
	test -n "$$pin" || { echo "top-model-check: no grid setup row in $(TOP_MODEL_CHECK)/func_ss.rpt"; exit 1; }; \
	tclsh flow/scripts/liberty_raise_setup.tcl $(TOP_MODEL_DIR)/tci_top_ss.lib $(TOP_MODEL_CHECK)/raised/tci_top_ss.lib \
	  "$$pin" $(TOP_MODEL_RAISE)
	$(call top_model_timing,func,ss,$(TOP_MODEL_CHECK)/raised/tci_top_ss.lib,$(FLAT_DIR)/func_ss_ports.rpt,$(TOP_MODEL_CHECK)/raised/func_ss.rpt)
	! tclsh flow/scripts/top_model_compare.tcl '$(TOP_MODEL_TOLERANCES)' \
	  $(call top_model_comparison,func,ss,$(TOP_MODEL_CHECK)/raised/func_ss.rpt,$(FLAT_DIR)/func_ss_ports.rpt,$(TOP_MODEL_GROUPS)) \
	  > $(TOP_MODEL_CHECK)/raised/top_model_check.rpt
	grep -E '^ss func  grid .* setup .* FAIL ' $(TOP_MODEL_CHECK)/raised/top_model_check.rpt
	@echo "top-model-check: the SS model with the worst grid input's setup raised by $(TOP_MODEL_RAISE) ps fails as it must"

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
handoff: $(PART_HANDOFF) $(TOP_HANDOFF) $(TOP_MODEL) flow/scripts/partition_pin_table.py flow/check_top_gds.py \
  flow/scripts/write_mode_sdc.tcl flow/scripts/write_top_lef.tcl flow/scripts/handoff_drop.py
	rm -rf $(HANDOFF)
	mkdir -p $(HANDOFF)/tci_part $(HANDOFF)/tci_top $(HANDOFF)/flat_timing $(HANDOFF)/logs
	cp $(BUILD)/tci_part/views/tci_part.lef $(BUILD)/tci_part/views/tci_part_*.lib $(PART_FINAL)/tci_part.v \
	  $(PART_FINAL)/tci_part.gds $(HANDOFF)/tci_part/
	for corner in ss ff; do cp $(PART_FINAL)/tci_part.spef $(HANDOFF)/tci_part/tci_part_$$corner.spef; done
	$(call mode_sdc,tci_part,$(PART_FINAL)/tci_part.odb,$(PART_FINAL)/tci_part.spef,func,$(HANDOFF)/tci_part/tci_part_func.sdc)
	$(call mode_sdc,tci_part,$(PART_FINAL)/tci_part.odb,$(PART_FINAL)/tci_part.spef,shift,$(HANDOFF)/tci_part/tci_part_shift.sdc)
	python3 flow/scripts/partition_pin_table.py $(HANDOFF)/tci_part/tci_part.lef $(HANDOFF)/tci_part/partition_pins.rst
	cp $(TOP_FINAL)/tci_top.v $(TOP_FINAL)/tci_top.gds $(TOP_MODEL) $(HANDOFF)/tci_top/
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
	$(MAKE) --no-print-directory top-model-compare
	cp $(TOP_MODEL_CHECK)/top_model_check.rpt $(HANDOFF)/tci_top/tci_top_model_check.rpt
	@echo "handoff: $(HANDOFF)"; tail -n 1 $(HANDOFF)/flat_timing/flat_timing.rpt
