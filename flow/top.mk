TOP_DIR := $(BUILD)/tci_top
TOP_ORFS := $(abspath $(TOP_DIR)/orfs)
TOP_RESULTS := $(TOP_ORFS)/results/asap7/tci_top/base
TOP_SDC := constraints/tci_top.sdc
PART_VIEWS ?= $(BUILD)/tci_part/views

# synthesis keeps to rvt, as in the partition
TOP_DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* *_ASAP7_75t_L *_ASAP7_75t_SL

# content stamps, as for the partition
define top_stamp
	@mkdir -p $(@D)
	@{ echo '$(2)'; sha256sum $(1); } | sha256sum > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi
endef

# The partition is a black box in synthesis, so the top synthesizes without its views. yosys-slang gives the black
# box a parameter from a generate loop inside the partition, which the netlist reader rejects, so it is removed.
$(TOP_DIR)/1_synth.sha256: FORCE
	$(call top_stamp,$(sort $(wildcard rtl/*.sv)) flow/tci_top/config.mk,$(TOP_DONT_USE))

$(TOP_DIR)/1_synth.v: $(TOP_DIR)/1_synth.sha256
	rm -rf $(TOP_ORFS)
	mkdir -p $(TOP_DIR)/synth $(TOP_DIR)/logs
	/usr/bin/time -f 'synthesis %e s' -a -o $(TOP_DIR)/runtime.txt \
	  env -u MAKEFLAGS -u MAKELEVEL -u MFLAGS $(MAKE) -f $(FLOW_HOME)/Makefile \
	  DESIGN_CONFIG=$(abspath flow/tci_top/config.mk) WORK_HOME=$(TOP_ORFS) NUM_CORES=$(THREADS) \
	  DONT_USE_CELLS='$(TOP_DONT_USE)' $(TOP_RESULTS)/1_2_yosys.v > $(TOP_DIR)/logs/1_synth.log 2>&1 \
	  || { tail -n 20 $(TOP_DIR)/logs/1_synth.log; exit 1; }
	perl -0pe 's/\btci_part #\(\s*(\.\w+\([^()]*\),?\s*)*\)/tci_part/g' $(TOP_RESULTS)/1_2_yosys.v \
	  > $(TOP_DIR)/synth/tci_top.v
	cp $(TOP_ORFS)/reports/asap7/tci_top/base/synth_stat.txt $(TOP_DIR)/synth/stat.txt
	awk '/=== design hierarchy ===/ {found = 1} found && /cells$$/ {print; exit}' $(TOP_DIR)/synth/stat.txt
	cp $(TOP_DIR)/synth/tci_top.v $@

# Partition views from its placed database, one session a corner.
PART_VIEW_FILES := $(PART_VIEWS)/tci_part.lef $(PART_VIEWS)/tci_part_ss.lib $(PART_VIEWS)/tci_part_tt.lib \
  $(PART_VIEWS)/tci_part_ff.lib $(PART_VIEWS)/tci_part_latency.tcl

# The views come from the routed partition. The placed one serves where only the top's placement is wanted, as in
# CI, with its clocks ideal.
PART_VIEW_STAGE ?= final
ifeq ($(PART_VIEW_STAGE),placed)
PART_VIEW_STAMP := $(PART_DIR)/3_4_place.sha256
PART_VIEW_DB := $(PART_DIR)/3_4_place.odb
PART_VIEW_SPEF :=
else
PART_VIEW_STAMP := $(PART_DIR)/6_final.sha256
PART_VIEW_DB := $(PART_FINAL)/tci_part.odb
PART_VIEW_SPEF := $(PART_FINAL)/tci_part.spef
endif

$(TOP_DIR)/views.sha256: $(PART_VIEW_STAMP) FORCE
	$(call top_stamp,$(PART_VIEW_STAMP) flow/scripts/partition_abstract.tcl $(PART_SDC))

$(BUILD)/tci_part/views/tci_part.lef: $(TOP_DIR)/views.sha256 $(PART_VIEW_DB)
	@mkdir -p $(TOP_DIR)/logs
	for corner in ss tt ff; do \
	  VIEW_CORNER=$$corner STAGE_IN=$(PART_VIEW_DB) SPEF=$(PART_VIEW_SPEF) VIEWS=$(@D) \
	  PART_SDC=$(PART_SDC) THREADS=$(THREADS) \
	    openroad -no_init -exit flow/scripts/partition_abstract.tcl > $(TOP_DIR)/logs/views_$$corner.log 2>&1 \
	    || { tail -n 20 $(TOP_DIR)/logs/views_$$corner.log; exit 1; }; \
	done

$(BUILD)/tci_part/views/tci_part_%.lib: $(BUILD)/tci_part/views/tci_part.lef ;
$(BUILD)/tci_part/views/tci_part_latency.tcl: $(BUILD)/tci_part/views/tci_part.lef ;

# global placement
TOP_DENSITY := 0.65

# stage name, script, previous stage
TOP_STAGES := \
  2_1_floorplan:top_floorplan:1_synth \
  2_2_pdn:top_pdn:2_1_floorplan \
  2_3_pins:top_pin_place:2_2_pdn \
  2_4_scan:scan_swap:2_3_pins \
  3_1_gpl:top_global_place:2_4_scan \
  3_2_stitch:top_scan_stitch:3_1_gpl \
  3_3_repair:top_place_repair:3_2_stitch \
  3_4_place:top_detail_place:3_3_repair \
  4_1_cts:top_clock_tree:3_4_place \
  4_2_repair:top_clock_repair:4_1_cts \
  4_3_trunk:top_route_trunk:4_2_repair \
  5_1_grt:top_route_global:4_3_trunk \
  5_2_route:top_route_detail:5_1_grt \
  5_3_fill:fill:5_2_route

# stages after the clock tree repair and report at SS and FF together
top_corners = OPEN_SCRIPT=top_open.tcl ROUTING_TOP=M7 M2_ADJUSTMENT=0.25 UPPER_ADJUSTMENT=0.15 \
  $(if $(filter 4_2% 4_3% 5_% 6_%,$(1)),CORNERS='ss ff' CLOCK_TREE_BUILT=1,CORNERS=ss) \
  TRUNK_MODEL=$(TOP_DIR)/4_3_trunk_model.tcl

TOP_COMMON := flow/scripts/top_open.tcl flow/scripts/open.tcl flow/scripts/vt_budget.tcl $(TOP_SDC) $(PART_VIEW_FILES)

# scripts that only some stages source
TOP_CLOCK_SCRIPTS := flow/scripts/top_clock_regions.tcl flow/scripts/top_clock_balance.tcl
TOP_EXTRA_4_1_cts := $(TOP_CLOCK_SCRIPTS)
TOP_EXTRA_4_3_trunk := flow/scripts/top_trunk.tcl flow/scripts/top_clock_regions.tcl
TOP_EXTRA_5_1_grt := $(TOP_CLOCK_SCRIPTS) flow/scripts/top_trunk.tcl
TOP_EXTRA_5_2_route := flow/scripts/top_trunk.tcl

# the first stage reads the netlist, the others the previous database
top_input = $(if $(filter 1_synth,$(1)),$(TOP_DIR)/1_synth.v,$(TOP_DIR)/$(1).odb)

# scan_swap.tcl is the partition's own, loads through open.tcl and reads the constraints under PART_SDC
define top_stage
$(TOP_DIR)/$(1).sha256: $(TOP_DIR)/$(3).sha256 $(PART_VIEW_FILES) FORCE
	$$(call top_stamp,$(TOP_DIR)/$(3).sha256 flow/scripts/$(2).tcl $(TOP_COMMON) $(TOP_EXTRA_$(1)))

$(TOP_DIR)/$(1).odb: $(TOP_DIR)/$(1).sha256 $(call top_input,$(3))
	@mkdir -p $(TOP_DIR)/logs $(TOP_DIR)/reports
	STAGE_IN=$(call top_input,$(3)) STAGE_OUT=$(TOP_DIR)/$(1).odb STAGE_REPORT=$(TOP_DIR)/reports/$(1).rpt \
	  TOP_SDC=$(TOP_SDC) PART_SDC=$(TOP_SDC) PART_VIEWS=$(PART_VIEWS) TOP_DENSITY=$(TOP_DENSITY) THREADS=$(THREADS) \
	  $(call top_corners,$(1)) \
	  /usr/bin/time -f '$(1) %e s' -a -o $(TOP_DIR)/runtime.txt \
	  openroad -no_init -exit flow/scripts/$(2).tcl > $(TOP_DIR)/logs/$(1).log 2>&1 \
	  || { tail -n 20 $(TOP_DIR)/logs/$(1).log; exit 1; }
endef

$(foreach stage,$(TOP_STAGES),$(eval $(call top_stage,$(word 1,$(subst :, ,$(stage))),$(word 2,$(subst :, ,$(stage))),$(word 3,$(subst :, ,$(stage))))))

# timing at placement, SS with ideal clocks, and pictures of the placed top
$(TOP_DIR)/3_5_report.sha256: $(TOP_DIR)/3_4_place.sha256 FORCE
	$(call top_stamp,$(TOP_DIR)/3_4_place.sha256 flow/scripts/top_report.tcl $(TOP_COMMON))

$(TOP_DIR)/reports/3_timing.rpt: $(TOP_DIR)/3_5_report.sha256 $(TOP_DIR)/3_4_place.odb
	@mkdir -p $(@D)
	STAGE_IN=$(TOP_DIR)/3_4_place.odb STAGE_REPORT=$@ IMAGES=$(TOP_DIR) TOP_SDC=$(TOP_SDC) PART_VIEWS=$(PART_VIEWS) \
	  THREADS=$(THREADS) QT_QPA_PLATFORM=offscreen \
	  openroad -no_init -exit flow/scripts/top_report.tcl > $(TOP_DIR)/logs/3_5_report.log 2>&1 \
	  || { tail -n 20 $(TOP_DIR)/logs/3_5_report.log; exit 1; }
	grep -A1 -m1 'worst slack' $(TOP_DIR)/logs/3_5_report.log

# final database, netlist, parasitics and constraints, and the GDS with the partition's merged
TOP_FINAL := $(TOP_DIR)/final

# Timing ECO on the filled top: parasitics in a session of their own, then repair, legalization of the changed cells
# and incremental routing. The database is removed when the second session fails, since that session writes it
# before its last extraction.
$(TOP_DIR)/5_4_eco.sha256: $(TOP_DIR)/5_3_fill.sha256 $(PART_VIEW_FILES) FORCE
	$(call top_stamp,$(TOP_DIR)/5_3_fill.sha256 flow/scripts/part_extract.tcl flow/scripts/top_eco.tcl flow/scripts/port_skew.tcl \
	  flow/scripts/top_trunk.tcl $(TOP_COMMON))

top_eco_env = TOP_SDC=$(TOP_SDC) PART_VIEWS=$(PART_VIEWS) THREADS=$(THREADS) $(call top_corners,5_4_eco)

$(TOP_DIR)/5_4_eco.odb: $(TOP_DIR)/5_4_eco.sha256 $(TOP_DIR)/5_3_fill.odb
	@mkdir -p $(TOP_DIR)/logs $(TOP_DIR)/reports
	rm -f $@
	STAGE_IN=$(TOP_DIR)/5_3_fill.odb SPEF_OUT=$(TOP_DIR)/5_3_fill.spef $(top_eco_env) \
	  openroad -no_init -exit flow/scripts/part_extract.tcl > $(TOP_DIR)/logs/5_4_extract.log 2>&1 \
	  || { tail -n 20 $(TOP_DIR)/logs/5_4_extract.log; exit 1; }
	STAGE_IN=$(TOP_DIR)/5_3_fill.odb SPEF_IN=$(TOP_DIR)/5_3_fill.spef STAGE_OUT=$@ SPEF_OUT=$(TOP_DIR)/5_4_eco.spef \
	  STAGE_REPORT=$(TOP_DIR)/reports/5_4_eco.rpt $(top_eco_env) \
	  /usr/bin/time -f '5_4_eco %e s' -a -o $(TOP_DIR)/runtime.txt \
	  openroad -no_init -exit flow/scripts/top_eco.tcl > $(TOP_DIR)/logs/5_4_eco.log 2>&1 \
	  || { rm -f $@; tail -n 20 $(TOP_DIR)/logs/5_4_eco.log; exit 1; }
	grep -E '^(before|after|eco|port skew)' $(TOP_DIR)/logs/5_4_eco.log

# The ECO stage's reroute moves setup by up to 15 ps either way (T11: +5.1 to +3.6 ps, T12: +6.7 to -7.9 ps), so
# threshold-voltage swaps on the rerouted extraction follow, as in the partition's ECO. A swap keeps the cell's
# footprint and pins, so no wire changes.
$(TOP_DIR)/5_5_swap.sha256: $(TOP_DIR)/5_4_eco.sha256 FORCE
	$(call top_stamp,$(TOP_DIR)/5_4_eco.sha256 flow/scripts/part_eco.tcl flow/scripts/part_eco_apply.tcl \
	  flow/scripts/top_swap.tcl flow/scripts/top_swap_open.tcl flow/scripts/check_swaps.tcl $(TOP_COMMON))

# Swaps are found on the extraction in one session and applied to the routed database in another: stage, routed
# database, its extraction, environment.
define swap_recipe
	@mkdir -p $(TOP_DIR)/logs $(TOP_DIR)/reports
	STAGE_IN=$(2) SPEF_IN=$(3) SWAPS_OUT=$(TOP_DIR)/$(1).swaps $(4) OPEN_SCRIPT=top_swap_open.tcl \
	  /usr/bin/time -f '$(1) %e s' -a -o $(TOP_DIR)/runtime.txt \
	  openroad -no_init -exit flow/scripts/top_swap.tcl > $(TOP_DIR)/logs/$(1).log 2>&1 \
	  || { tail -n 20 $(TOP_DIR)/logs/$(1).log; exit 1; }
	tclsh flow/scripts/check_swaps.tcl $(TOP_DIR)/logs/$(1).log
	STAGE_IN=$(2) SWAPS_IN=$(TOP_DIR)/$(1).swaps STAGE_OUT=$@ $(4) \
	  openroad -no_init -exit flow/scripts/part_eco_apply.tcl > $(TOP_DIR)/logs/$(1)_apply.log 2>&1 \
	  || { tail -n 20 $(TOP_DIR)/logs/$(1)_apply.log; exit 1; }
	grep -E '^(before|after|hold)' $(TOP_DIR)/logs/$(1).log
	grep -E 'cells swapped' $(TOP_DIR)/logs/$(1)_apply.log
endef

$(TOP_DIR)/5_5_swap.odb: $(TOP_DIR)/5_5_swap.sha256 $(TOP_DIR)/5_4_eco.odb
	$(call swap_recipe,5_5_swap,$(TOP_DIR)/5_4_eco.odb,$(TOP_DIR)/5_4_eco.spef,$(top_eco_env))

$(TOP_DIR)/6_final.sha256: $(TOP_DIR)/5_5_swap.sha256 FORCE
	$(call top_stamp,$(TOP_DIR)/5_5_swap.sha256 flow/scripts/final.tcl flow/scripts/name_check.tcl $(TOP_COMMON))

$(TOP_FINAL)/tci_top.odb: $(TOP_DIR)/6_final.sha256 $(TOP_DIR)/5_5_swap.odb
	@mkdir -p $(TOP_DIR)/logs $(TOP_DIR)/reports
	STAGE_IN=$(TOP_DIR)/5_5_swap.odb FINAL_DIR=$(TOP_FINAL) STAGE_REPORT=$(TOP_DIR)/reports/6_final.rpt \
	  TOP_SDC=$(TOP_SDC) PART_VIEWS=$(PART_VIEWS) THREADS=$(THREADS) $(call top_corners,6_final) \
	  /usr/bin/time -f '6_final %e s' -a -o $(TOP_DIR)/runtime.txt \
	  openroad -no_init -exit flow/scripts/final.tcl > $(TOP_DIR)/logs/6_final.log 2>&1 \
	  || { tail -n 20 $(TOP_DIR)/logs/6_final.log; exit 1; }
	grep -E '^(corner|vt)' $(TOP_DIR)/logs/6_final.log

# netlist and parasitics come with the final database
$(TOP_FINAL)/tci_top.v $(TOP_FINAL)/tci_top.spef: $(TOP_FINAL)/tci_top.odb ;

$(TOP_FINAL)/tci_top.gds: $(TOP_FINAL)/tci_top.odb $(PART_FINAL)/tci_part.gds
	$(call stream_gds,tci_top,$(ASAP7)/lef/fakeram7_64x256.lef $(PART_VIEWS)/tci_part.lef,fakeram.*,$(abspath $(PART_FINAL)/tci_part.gds))

.PHONY: top-synth top-views top-floorplan top-gpl top-place top-cts top-route top-eco top-final

top-synth: $(TOP_DIR)/1_synth.v
top-views: $(PART_VIEW_FILES)
top-floorplan: $(TOP_DIR)/2_4_scan.odb
top-gpl: $(TOP_DIR)/3_1_gpl.odb
top-place: $(TOP_DIR)/reports/3_timing.rpt
top-cts: $(TOP_DIR)/4_2_repair.odb
top-route: $(TOP_DIR)/5_3_fill.odb
top-eco: $(TOP_DIR)/5_4_eco.odb
top-final: $(TOP_FINAL)/tci_top.gds

# floorplan targets on the placed top
TOP_CHECK_DB ?= $(TOP_DIR)/3_4_place.odb
.PHONY: top-check
top-check: $(TOP_CHECK_DB)
	@mkdir -p $(TOP_DIR)/logs
	CHECK_DB=$(TOP_CHECK_DB) openroad -no_init -exit flow/check_top_floorplan.tcl > $(TOP_DIR)/logs/check_top_floorplan.log 2>&1 \
	  || { cat $(TOP_DIR)/logs/check_top_floorplan.log; exit 1; }
	grep -E '^(PASS|FAIL)' $(TOP_DIR)/logs/check_top_floorplan.log

# supply feed points under the bumps, for the sign-off's drop analysis
.PHONY: bumps
bumps: $(TOP_DIR)/2_2_pdn.odb
	STAGE_IN=$< BUMPS=signoff/tci_top_bumps.toml openroad -no_init -exit flow/scripts/bump_sources.tcl

# Early static drop of the top's grid on the partition abstracts (VDD and VSS at SS, 0.63 V), each partition at the
# power of its last recorded sign-off run. Fails if either net drops more than the top's 2.5% share.
PART_POWER_MW = $(shell awk -F, '$$1 == "tci_part" && $$2 == "power_mw" {print $$3}' runs/signoff.csv)
.PHONY: top-early-ir
top-early-ir: $(TOP_DIR)/2_2_pdn.odb
	@test -n "$(PART_POWER_MW)" || { echo "top-early-ir: no partition power in runs/signoff.csv"; exit 1; }
	@mkdir -p $(TOP_DIR)/reports
	@for net in VDD VSS; do \
	  STAGE_IN=$< NET=$$net VOLTS=0.63 PARTITION_MW=$(PART_POWER_MW) BUMPS=signoff/tci_top_bumps.toml \
	    REPORT=$(TOP_DIR)/reports/early_ir_$$net THREADS=$(THREADS) \
	    openroad -no_init -exit flow/scripts/top_early_ir.tcl > $(TOP_DIR)/logs/early_ir_$$net.log 2>&1 \
	    || { tail -n 20 $(TOP_DIR)/logs/early_ir_$$net.log; exit 1; }; \
	  grep -E '^(u_part|early drop)' $(TOP_DIR)/logs/early_ir_$$net.log; \
	done
	@awk '/^early drop/ { if ($$5 + 0 > 2.5) bad = 1; seen++ } END { exit !(seen == 2 && !bad) }' \
	  $(TOP_DIR)/logs/early_ir_VDD.log $(TOP_DIR)/logs/early_ir_VSS.log \
	  && echo "top-early-ir: PASS" || { echo "top-early-ir: FAIL"; exit 1; }

# picture of the routed top, supply straps hidden
.PHONY: top-routed-picture
top-routed-picture: $(TOP_FINAL)/tci_top.odb
	@mkdir -p $(TOP_DIR)/picture
	QT_QPA_PLATFORM=offscreen STAGE_IN=$< IMAGE=$(TOP_DIR)/picture/routed.png RESOLUTION=0.3 \
	  openroad -no_init -exit flow/scripts/route_picture.tcl > $(TOP_DIR)/logs/routed_picture.log 2>&1

# trial report of the placed top, as for the partition
.PHONY: top-trial
top-trial: $(TOP_DIR)/3_2_stitch.odb $(TOP_DIR)/3_4_place.odb
	@mkdir -p $(TOP_DIR)/reports
	for stage in 3_2_stitch 3_4_place; do \
	  STAGE_IN=$(TOP_DIR)/$$stage.odb STAGE_REPORT=$(TOP_DIR)/reports/trial_$$stage.rpt TOP_SDC=$(TOP_SDC) \
	    PART_VIEWS=$(PART_VIEWS) THREADS=$(THREADS) OPEN_SCRIPT=top_open.tcl CORNERS=ss \
	    openroad -no_init -exit flow/scripts/trial_report.tcl > $(TOP_DIR)/logs/trial_$$stage.log 2>&1 \
	    || { tail -n 20 $(TOP_DIR)/logs/trial_$$stage.log; exit 1; }; \
	  head -n 2 $(TOP_DIR)/reports/trial_$$stage.rpt; \
	done
