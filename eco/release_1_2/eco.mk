# Release 1.2 is release 1.1's routed top with the AXI4-Lite error responses added by a functional ECO. The start is
# built from release 1.1's commit by that commit's own flow, in a tree of its own, at the thread count of its release
# run, so that its database is the one that was signed off. Its partition is release 1.1's and is used as it is.
START_COMMIT := accdd68a89fb78466c9f5b552ffcfd9d58a70a19
START_THREADS := 8
START_DIR := $(BUILD)/start
START_TREE := $(START_DIR)/tree
START_TOP := $(START_TREE)/build/tci_top/final
START_PART := $(START_TREE)/build/tci_part

$(START_DIR)/commit.txt: FORCE
	@mkdir -p $(@D)
	@echo $(START_COMMIT) > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

$(START_TREE)/Makefile: $(START_DIR)/commit.txt
	rm -rf $(START_TREE)
	mkdir -p $(START_TREE)
	git archive $(START_COMMIT) | tar -x -C $(START_TREE)
	touch $@

# The start's make decides what it rebuilds. It runs with its own default build folder, because its stamps hold their
# inputs' paths, which then read as they do here, so this tree's make finds the partition up to date. The partition's
# folder is then linked into this build, and the checksums of its final files and views are kept for the check below.
PART_RELEASE_FILES := final/tci_part.v final/tci_part.odb final/tci_part.def final/tci_part.spef final/tci_part.gds \
  views/tci_part.lef views/tci_part_ss.lib views/tci_part_tt.lib views/tci_part_ff.lib views/tci_part_latency.tcl

.PHONY: start part-release-check
start: $(START_TREE)/Makefile
	@if [ -e $(BUILD)/tci_part ] && [ ! -L $(BUILD)/tci_part ]; then \
	  echo "start: $(BUILD)/tci_part is a folder of this tree's own partition flow; build the release in an empty build"; \
	  exit 1; fi
	env -u MAKEFLAGS -u MAKELEVEL -u MFLAGS $(MAKE) -C $(START_TREE) THREADS=$(START_THREADS) \
	  SIGNOFF_CORES=$(SIGNOFF_CORES) part-final top-views top-final
	ln -sfn $(abspath $(START_PART)) $(BUILD)/tci_part
	mkdir -p $(TOP_DIR)
	cp -p $(START_TREE)/build/tci_top/views.sha256 $(TOP_DIR)/views.sha256
	cd $(START_PART) && sha256sum $(PART_RELEASE_FILES) > $(abspath $(START_DIR))/partition.sha256

# The partition's sources are those of release 1.1, and its files are still those that the start built.
PART_SCRIPTS := $(foreach stage,$(PART_STAGES),flow/scripts/$(word 2,$(subst :, ,$(stage))).tcl) \
  $(addprefix flow/scripts/,open.tcl timing_report.tcl part_extract.tcl part_eco.tcl part_eco_apply.tcl final.tcl \
  partition_abstract.tcl)

part-release-check:
	git diff --quiet $(START_COMMIT) HEAD -- $(addprefix rtl/,$(PART_RTL)) flow/tci_part flow/flow.mk $(PART_SCRIPTS) \
	  $(PART_SDC) constraints/tci_part_func.sdc constraints/tci_part_shift.sdc \
	  || { echo "part-release-check: FAIL, the partition's sources differ from release 1.1's"; exit 1; }
	cd $(BUILD)/tci_part && sha256sum --check --quiet $(abspath $(START_DIR))/partition.sha256 \
	  || { echo "part-release-check: FAIL, the partition's files differ from the start's"; exit 1; }
	@echo "part-release-check: PASS, $(words $(PART_RELEASE_FILES)) files of release 1.1's partition"

# cones of the added registers, from the new RTL's netlist
ECO_ENV = TOP_SDC=$(TOP_SDC) PART_VIEWS=$(PART_VIEWS) THREADS=$(THREADS) OPEN_SCRIPT=top_open.tcl ROUTING_TOP=M7 \
  M2_ADJUSTMENT=0.25 UPPER_ADJUSTMENT=0.15 CORNERS='ss ff' CLOCK_TREE_BUILT=1 \
  TRUNK_MODEL=$(START_TREE)/build/tci_top/4_3_trunk_model.tcl

$(TOP_DIR)/7_0_cones.sha256: $(TOP_DIR)/1_synth.sha256 $(START_DIR)/commit.txt FORCE
	$(call top_stamp,$(TOP_DIR)/1_synth.sha256 $(START_DIR)/commit.txt flow/scripts/eco_cones.tcl $(TOP_COMMON))

$(TOP_DIR)/7_0_cones.txt: $(TOP_DIR)/7_0_cones.sha256 $(TOP_DIR)/1_synth.v
	@mkdir -p $(TOP_DIR)/logs
	STAGE_IN=$(TOP_DIR)/1_synth.v START_NETLIST=$(START_TOP)/tci_top.v PATCH_OUT=$@ TOP_SDC=$(TOP_SDC) \
	  PART_VIEWS=$(PART_VIEWS) THREADS=$(THREADS) \
	  openroad -no_init -exit flow/scripts/eco_cones.tcl > $(TOP_DIR)/logs/7_0_cones.log 2>&1 \
	  || { rm -f $@; tail -n 20 $(TOP_DIR)/logs/7_0_cones.log; exit 1; }
	grep '^eco cones' $(TOP_DIR)/logs/7_0_cones.log

# the patch on the start's database, and its incremental route around the held trunk
$(TOP_DIR)/7_2_route.sha256: $(TOP_DIR)/7_0_cones.sha256 FORCE
	$(call top_stamp,$(TOP_DIR)/7_0_cones.sha256 flow/scripts/eco_patch.tcl flow/scripts/eco_route.tcl \
	  flow/scripts/top_trunk.tcl $(TOP_COMMON))

$(TOP_DIR)/7_2_route.odb: $(TOP_DIR)/7_2_route.sha256 $(TOP_DIR)/7_0_cones.txt
	@mkdir -p $(TOP_DIR)/logs $(TOP_DIR)/reports
	rm -f $@
	STAGE_IN=$(START_TOP)/tci_top.odb SPEF_IN=$(START_TOP)/tci_top.spef PATCH_IN=$(TOP_DIR)/7_0_cones.txt \
	  PATCH_OUT=$(TOP_DIR)/7_1_patch.odb STAGE_OUT=$@ STAGE_REPORT=$(TOP_DIR)/reports/7_2_route.rpt \
	  $(ECO_ENV) \
	  /usr/bin/time -f '7_2_route %e s' -a -o $(TOP_DIR)/runtime.txt \
	  openroad -no_init -exit flow/scripts/eco_patch.tcl > $(TOP_DIR)/logs/7_2_route.log 2>&1 \
	  || { rm -f $@; tail -n 20 $(TOP_DIR)/logs/7_2_route.log; exit 1; }
	grep -E '^(start|eco|clock|scan|placement|route)' $(TOP_DIR)/logs/7_2_route.log

# repair of setup, hold and slew on the extraction of the routed patch, the start's cells held
$(TOP_DIR)/7_3_repair.sha256: $(TOP_DIR)/7_2_route.sha256 FORCE
	$(call top_stamp,$(TOP_DIR)/7_2_route.sha256 flow/scripts/part_extract.tcl flow/scripts/eco_repair.tcl \
	  flow/scripts/eco_route.tcl flow/scripts/top_trunk.tcl $(TOP_COMMON))

$(TOP_DIR)/7_3_repair.odb: $(TOP_DIR)/7_3_repair.sha256 $(TOP_DIR)/7_2_route.odb
	@mkdir -p $(TOP_DIR)/logs $(TOP_DIR)/reports
	rm -f $@
	STAGE_IN=$(TOP_DIR)/7_2_route.odb SPEF_OUT=$(TOP_DIR)/7_2_route.spef $(ECO_ENV) \
	  openroad -no_init -exit flow/scripts/part_extract.tcl > $(TOP_DIR)/logs/7_3_extract.log 2>&1 \
	  || { tail -n 20 $(TOP_DIR)/logs/7_3_extract.log; exit 1; }
	STAGE_IN=$(TOP_DIR)/7_2_route.odb SPEF_IN=$(TOP_DIR)/7_2_route.spef PATCH_IN=$(TOP_DIR)/7_0_cones.txt STAGE_OUT=$@ \
	  SPEF_OUT=$(TOP_DIR)/7_3_repair.spef STAGE_REPORT=$(TOP_DIR)/reports/7_3_repair.rpt \
	  $(ECO_ENV) \
	  /usr/bin/time -f '7_3_repair %e s' -a -o $(TOP_DIR)/runtime.txt \
	  openroad -no_init -exit flow/scripts/eco_repair.tcl > $(TOP_DIR)/logs/7_3_repair.log 2>&1 \
	  || { rm -f $@; tail -n 20 $(TOP_DIR)/logs/7_3_repair.log; exit 1; }
	grep -E '^(before|repair|after|route)' $(TOP_DIR)/logs/7_3_repair.log

.PHONY: eco-cones eco-route eco-repair
eco-cones: $(TOP_DIR)/7_0_cones.txt
eco-route: $(TOP_DIR)/7_2_route.odb
eco-repair: $(TOP_DIR)/7_3_repair.odb

# The ECO's wire length and run time against the start's. Sign-off's frozen check gives the cell and net counts.
.PHONY: eco-report
eco-report: $(TOP_FINAL)/tci_top.odb
	@for def in $(START_TOP)/tci_top.def $(TOP_FINAL)/tci_top.def; do \
	  python3 flow/scripts/wire_length.py $$def || exit 1; \
	done | awk '{print; length_um[NR] = $$3} \
	  END {if (NR != 2) exit 1; printf "wire length change %+.1f um (%+.4f%%)\n", \
	  length_um[2] - length_um[1], 100 * (length_um[2] - length_um[1]) / length_um[1]}'
	@awk '/^(synthesis|[2-6]_)/ {total += $$(NF - 1)} \
	  END {printf "start top build, synthesis to final %.0f s (%.1f min)\n", total, total / 60}' \
	  $(START_TREE)/build/tci_top/runtime.txt
	@awk '/^(synthesis|7_)/ {total += $$(NF - 1)} \
	  END {printf "ECO, synthesis to final %.0f s (%.1f min)\n", total, total / 60}' \
	  $(TOP_DIR)/runtime.txt

# the patch's corner of the final top, its new cells highlighted
.PHONY: eco-picture
eco-picture: $(TOP_FINAL)/tci_top.odb $(TOP_DIR)/7_0_cones.txt
	@mkdir -p $(TOP_DIR)/picture
	QT_QPA_PLATFORM=offscreen STAGE_IN=$< PATCH_IN=$(TOP_DIR)/7_0_cones.txt IMAGE=$(TOP_DIR)/picture/eco_patch.png \
	  openroad -gui -no_init -exit flow/scripts/eco_picture.tcl > $(TOP_DIR)/logs/eco_picture.log 2>&1 \
	  || { tail -n 20 $(TOP_DIR)/logs/eco_picture.log; exit 1; }
	grep '^picture' $(TOP_DIR)/logs/eco_picture.log
