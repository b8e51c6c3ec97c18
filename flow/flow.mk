BUILD ?= build
THREADS ?= 8

PART_DIR := $(BUILD)/tci_part
PART_ORFS := $(abspath $(PART_DIR)/orfs)
PART_RESULTS := $(PART_ORFS)/results/asap7/tci_part/base
PART_SDC := constraints/tci_part.sdc

# synthesis keeps to rvt, lvt and slvt are left to repair
PART_DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* *_ASAP7_75t_L *_ASAP7_75t_SL

# Stages rebuild on content, not dates, because a fresh checkout gives every source a new date. Each stage's stamp
# holds a sha256 of its inputs and the previous stage's stamp, and is rewritten only when that changes.
define part_stamp
	@mkdir -p $(@D)
	@{ echo '$(2)'; sha256sum $(1); } | sha256sum > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi
endef

# the partition's own sources, so that a change at the top leaves it alone
include flow/tci_part/rtl.mk

$(PART_DIR)/1_synth.sha256: FORCE
	$(call part_stamp,$(addprefix rtl/,$(PART_RTL)) flow/tci_part/rtl.mk flow/tci_part/config.mk,$(PART_DONT_USE))

$(PART_DIR)/1_synth.odb: $(PART_DIR)/1_synth.sha256
	rm -rf $(PART_ORFS)
	mkdir -p $(PART_DIR)/synth $(PART_DIR)/logs
	/usr/bin/time -f 'synthesis %e s' -a -o $(PART_DIR)/runtime.txt \
	  env -u MAKEFLAGS -u MAKELEVEL -u MFLAGS $(MAKE) -f $(FLOW_HOME)/Makefile \
	  DESIGN_CONFIG=$(abspath flow/tci_part/config.mk) WORK_HOME=$(PART_ORFS) NUM_CORES=$(THREADS) \
	  DONT_USE_CELLS='$(PART_DONT_USE)' synth > $(PART_DIR)/logs/1_synth.log 2>&1
	cp $(PART_RESULTS)/1_2_yosys.v $(PART_DIR)/synth/tci_part.v
	cp $(PART_ORFS)/reports/asap7/tci_part/base/synth_stat.txt $(PART_DIR)/synth/stat.txt
	awk '/=== design hierarchy ===/ {found = 1} found && /cells$$/ {print; exit}' $(PART_DIR)/synth/stat.txt
	cp $(PART_RESULTS)/1_synth.odb $@

# stage name, script, previous stage
PART_STAGES := \
  2_1_floorplan:floorplan:1_synth \
  2_2_macros:macro_place:2_1_floorplan \
  2_3_taps:tapcell:2_2_macros \
  2_4_pdn:pdn:2_3_taps \
  2_5_pins:pin_place:2_4_pdn \
  2_6_scan:scan_swap:2_5_pins \
  3_1_gpl:global_place:2_6_scan \
  3_2_stitch:scan_stitch:3_1_gpl \
  3_3_repair:place_repair:3_2_stitch \
  3_4_place:detail_place:3_3_repair \
  4_1_cts:clock_tree:3_4_place \
  4_2_repair:clock_repair:4_1_cts \
  5_1_grt:route_global:4_2_repair \
  5_2_route:route_detail:5_1_grt \
  5_3_fill:fill:5_2_route

# stages after the clock tree repair and report at SS and FF together
part_corners = OPEN_SCRIPT=open.tcl ROUTING_TOP=M6 M2_ADJUSTMENT=0.5 UPPER_ADJUSTMENT=0.25 \
  $(if $(filter 4_2% 5_% 6_%,$(1)),CORNERS='ss ff' CLOCK_TREE_BUILT=1,CORNERS=ss)

PART_COMMON := flow/scripts/open.tcl flow/scripts/vt_budget.tcl flow/tci_part/pin_order.tcl $(PART_SDC)

define part_stage
$(PART_DIR)/$(1).sha256: $(PART_DIR)/$(3).sha256 FORCE
	$$(call part_stamp,$(PART_DIR)/$(3).sha256 flow/scripts/$(2).tcl $(PART_COMMON))

$(PART_DIR)/$(1).odb: $(PART_DIR)/$(1).sha256 $(PART_DIR)/$(3).odb
	@mkdir -p $(PART_DIR)/logs $(PART_DIR)/reports
	STAGE_IN=$(PART_DIR)/$(3).odb STAGE_OUT=$(PART_DIR)/$(1).odb STAGE_REPORT=$(PART_DIR)/reports/$(1).rpt \
	  PART_SDC=$(PART_SDC) THREADS=$(THREADS) $(call part_corners,$(1)) \
	  /usr/bin/time -f '$(1) %e s' -a -o $(PART_DIR)/runtime.txt \
	  openroad -no_init -exit flow/scripts/$(2).tcl > $(PART_DIR)/logs/$(1).log 2>&1 \
	  || { tail -n 20 $(PART_DIR)/logs/$(1).log; exit 1; }
endef

$(foreach stage,$(PART_STAGES),$(eval $(call part_stage,$(word 1,$(subst :, ,$(stage))),$(word 2,$(subst :, ,$(stage))),$(word 3,$(subst :, ,$(stage))))))

# timing at placement, SS with ideal clocks
$(PART_DIR)/3_5_timing.sha256: $(PART_DIR)/3_4_place.sha256 FORCE
	$(call part_stamp,$(PART_DIR)/3_4_place.sha256 flow/scripts/timing_report.tcl $(PART_COMMON))

$(PART_DIR)/reports/3_timing.rpt: $(PART_DIR)/3_5_timing.sha256 $(PART_DIR)/3_4_place.odb
	@mkdir -p $(@D)
	STAGE_IN=$(PART_DIR)/3_4_place.odb STAGE_REPORT=$@ PART_SDC=$(PART_SDC) THREADS=$(THREADS) \
	  openroad -no_init -exit flow/scripts/timing_report.tcl > $(PART_DIR)/logs/3_5_timing.log 2>&1 \
	  || { tail -n 20 $(PART_DIR)/logs/3_5_timing.log; exit 1; }
	grep -A1 -m1 'worst slack' $(PART_DIR)/logs/3_5_timing.log

# Threshold-voltage ECO on the filled partition: parasitics, then the swaps, then the swaps on the routed database,
# each in a session of its own
$(PART_DIR)/5_4_eco.sha256: $(PART_DIR)/5_3_fill.sha256 FORCE
	$(call part_stamp,$(PART_DIR)/5_3_fill.sha256 flow/scripts/part_extract.tcl flow/scripts/part_eco.tcl \
	  flow/scripts/part_eco_apply.tcl $(PART_COMMON))

$(PART_DIR)/5_4_eco.odb: $(PART_DIR)/5_4_eco.sha256 $(PART_DIR)/5_3_fill.odb
	@mkdir -p $(PART_DIR)/logs $(PART_DIR)/reports
	STAGE_IN=$(PART_DIR)/5_3_fill.odb SPEF_OUT=$(PART_DIR)/5_4_eco.spef PART_SDC=$(PART_SDC) THREADS=$(THREADS) \
	  $(call part_corners,5_4_eco) openroad -no_init -exit flow/scripts/part_extract.tcl > $(PART_DIR)/logs/5_4_extract.log 2>&1 \
	  || { tail -n 20 $(PART_DIR)/logs/5_4_extract.log; exit 1; }
	STAGE_IN=$(PART_DIR)/5_3_fill.odb SPEF_IN=$(PART_DIR)/5_4_eco.spef SWAPS_OUT=$(PART_DIR)/5_4_eco.swaps \
	  PART_SDC=$(PART_SDC) THREADS=$(THREADS) $(call part_corners,5_4_eco) \
	  /usr/bin/time -f '5_4_eco %e s' -a -o $(PART_DIR)/runtime.txt \
	  openroad -no_init -exit flow/scripts/part_eco.tcl > $(PART_DIR)/logs/5_4_eco.log 2>&1 \
	  || { tail -n 20 $(PART_DIR)/logs/5_4_eco.log; exit 1; }
	tclsh flow/scripts/check_swaps.tcl $(PART_DIR)/logs/5_4_eco.log
	STAGE_IN=$(PART_DIR)/5_3_fill.odb SWAPS_IN=$(PART_DIR)/5_4_eco.swaps STAGE_OUT=$@ PART_SDC=$(PART_SDC) \
	  THREADS=$(THREADS) $(call part_corners,5_4_eco) \
	  openroad -no_init -exit flow/scripts/part_eco_apply.tcl > $(PART_DIR)/logs/5_4_apply.log 2>&1 \
	  || { tail -n 20 $(PART_DIR)/logs/5_4_apply.log; exit 1; }
	grep -E '^(before|after|hold)' $(PART_DIR)/logs/5_4_eco.log
	grep -E 'cells swapped' $(PART_DIR)/logs/5_4_apply.log

# Final database, netlist, parasitics and constraints, with timing on extracted parasitics at SS and FF, after the
# threshold-voltage ECO
PART_FINAL := $(PART_DIR)/final

$(PART_DIR)/6_final.sha256: $(PART_DIR)/5_4_eco.sha256 FORCE
	$(call part_stamp,$(PART_DIR)/5_4_eco.sha256 flow/scripts/final.tcl flow/scripts/name_check.tcl $(PART_COMMON))

$(PART_FINAL)/tci_part.odb: $(PART_DIR)/6_final.sha256 $(PART_DIR)/5_4_eco.odb
	@mkdir -p $(PART_DIR)/logs $(PART_DIR)/reports
	STAGE_IN=$(PART_DIR)/5_4_eco.odb FINAL_DIR=$(PART_FINAL) STAGE_REPORT=$(PART_DIR)/reports/6_final.rpt \
	  PART_SDC=$(PART_SDC) THREADS=$(THREADS) $(call part_corners,6_final) \
	  /usr/bin/time -f '6_final %e s' -a -o $(PART_DIR)/runtime.txt \
	  openroad -no_init -exit flow/scripts/final.tcl > $(PART_DIR)/logs/6_final.log 2>&1 \
	  || { tail -n 20 $(PART_DIR)/logs/6_final.log; exit 1; }
	grep -E '^(corner|vt)' $(PART_DIR)/logs/6_final.log

# netlist and parasitics come with the final database
$(PART_FINAL)/tci_part.v $(PART_FINAL)/tci_part.spef: $(PART_FINAL)/tci_part.odb ;

# GDS from the final DEF, with the cells' layouts merged. The srams have no layout in the kit.
ASAP7 := $(FLOW_HOME)/platforms/asap7
CELL_LEFS := $(ASAP7)/lef/asap7_tech_1x_201209.lef $(foreach vt,R L SL,$(ASAP7)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef)
CELL_GDS := $(foreach vt,R L SL,$(ASAP7)/gds/asap7sc7p5t_28_$(vt)_220121a.gds)

define stream_gds
	$(PYTHON_EXE) $(FLOW_HOME)/util/generate_klayout_tech.py --template $(ASAP7)/KLayout/asap7.lyt \
	  --output $(@D)/klayout.lyt --lef-files $(abspath $(CELL_LEFS) $(2)) --reference-dir $(abspath $(@D))
	GDS_ALLOW_EMPTY='$(3)' klayout -zz -rd design_name=$(1) -rd in_def=$(@D)/$(1).def \
	  -rd in_files="$(CELL_GDS) $(4)" -rd seal_file="" -rd out_file=$@ -rd tech_file=$(@D)/klayout.lyt \
	  -rd layer_map="" -r $(FLOW_HOME)/util/def2stream.py > $(@D)/gds.log 2>&1 || { tail -n 20 $(@D)/gds.log; exit 1; }
endef

$(PART_FINAL)/tci_part.gds: $(PART_FINAL)/tci_part.odb
	$(call stream_gds,tci_part,$(ASAP7)/lef/fakeram_256x128.lef,fakeram.*,)

.PHONY: part-synth part-floorplan part-gpl part-place part-cts part-route part-final part-check part-picture FORCE
FORCE:

part-synth: $(PART_DIR)/1_synth.odb
part-floorplan: $(PART_DIR)/2_6_scan.odb
part-gpl: $(PART_DIR)/3_2_stitch.odb
part-place: $(PART_DIR)/reports/3_timing.rpt
part-cts: $(PART_DIR)/4_2_repair.odb
part-route: $(PART_DIR)/5_3_fill.odb
part-final: $(PART_FINAL)/tci_part.gds

# floorplan and scan targets on the placed database
PART_CHECK_DB ?= $(PART_DIR)/3_4_place.odb
part-check: $(PART_CHECK_DB)
	CHECK_DB=$(PART_CHECK_DB) openroad -no_init -exit flow/check_floorplan.tcl > $(PART_DIR)/logs/check_floorplan.log 2>&1 \
	  || { cat $(PART_DIR)/logs/check_floorplan.log; exit 1; }
	grep -E '^(PASS|FAIL)' $(PART_DIR)/logs/check_floorplan.log

# pictures of the placed partition
part-picture: $(PART_DIR)/3_4_place.odb
	@mkdir -p $(PART_DIR)/picture
	STAGE_IN=$< PICTURE_DIR=$(PART_DIR)/picture openroad -no_init -exit flow/scripts/picture_data.tcl \
	  > $(PART_DIR)/logs/picture.log 2>&1
	python3 flow/scripts/layout_picture.py $(PART_DIR)/picture

# picture of the routed partition, supply straps hidden
.PHONY: part-routed-picture
part-routed-picture: $(PART_FINAL)/tci_part.odb
	@mkdir -p $(PART_DIR)/picture
	QT_QPA_PLATFORM=offscreen STAGE_IN=$< IMAGE=$(PART_DIR)/picture/routed.png RESOLUTION=0.15 \
	  openroad -no_init -exit flow/scripts/route_picture.tcl > $(PART_DIR)/logs/routed_picture.log 2>&1

# pin order table of the routed partition, from its abstract
.PHONY: partition-pin-table
partition-pin-table: $(BUILD)/tci_part/views/tci_part.lef
	python3 flow/scripts/partition_pin_table.py $< doc/partition_pins.rst

# Trial report of the placed partition at SS with ideal clocks: worst endpoint groups, endpoints under 0, 30 and
# 60 ps, and the cells by threshold voltage, before placement repair (3_2) and after it (3_4)
.PHONY: part-trial
part-trial: $(PART_DIR)/3_2_stitch.odb $(PART_DIR)/3_4_place.odb
	@mkdir -p $(PART_DIR)/reports
	for stage in 3_2_stitch 3_4_place; do \
	  STAGE_IN=$(PART_DIR)/$$stage.odb STAGE_REPORT=$(PART_DIR)/reports/trial_$$stage.rpt PART_SDC=$(PART_SDC) \
	    THREADS=$(THREADS) OPEN_SCRIPT=open.tcl CORNERS=ss \
	    openroad -no_init -exit flow/scripts/trial_report.tcl > $(PART_DIR)/logs/trial_$$stage.log 2>&1 \
	    || { tail -n 20 $(PART_DIR)/logs/trial_$$stage.log; exit 1; }; \
	  head -n 2 $(PART_DIR)/reports/trial_$$stage.rpt; \
	done
