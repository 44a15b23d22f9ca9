# Jalori-NLP tracker build

include tools/tools.mk
ifneq ($(wildcard flow/tracker/tracker.mk),)
include flow/tracker/tracker.mk
endif
# The project's own checks of netlists, timing and layout
-include tests/netlist_checks.mk scripts/flat_timing.mk scripts/checks.mk scripts/handoff.mk

SHELL := /bin/bash
PYTHON ?= python3
STAMP := $(PYTHON) scripts/stamp.py
export PDK_ROOT ?= /opt/pdk
export FLOW_HOME ?= /opt/orfs/flow
export THREADS

KIT := $(PDK_ROOT)/ihp-sg13g2/libs.ref
CELL_LIB_SLOW := $(KIT)/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib
MACRO_LIB_SLOW := $(KIT)/sg13g2_sram/lib/RM_IHPSG13_2P_512x32_c2_bm_bist_slow_1p08V_125C.lib \
                  $(KIT)/sg13g2_sram/lib/RM_IHPSG13_1P_256x48_c2_bm_bist_slow_1p08V_125C.lib
# The platform's technology view, as the layout and sign-off read it
TECH_LEF := $(FLOW_HOME)/platforms/ihp-sg13g2/lef/sg13g2_tech.lef

# Run one tool at a time, since each takes THREADS threads
.NOTPARALLEL:

.PHONY: help lane-synth lane-floorplan lane-scan-swap lane-pdn lane-global-place \
        lane-scan-stitch lane-detail-place lane-place lane-views lane-check-floorplan lane-equiv \
        lane-cts lane-global-route lane-detail-route lane-fill lane-route lane-final lane-routed-views lane-equiv-final lane-script FORCE
.DEFAULT_GOAL := help

help:
	@echo "Lane targets (outputs under build/lane):"
	@echo "  lane-synth          synthesis of the lane"
	@echo "  lane-floorplan      outline, macro column, corridor, pins"
	@echo "  lane-scan-swap      flops swapped for their scan twins"
	@echo "  lane-pdn            power grid"
	@echo "  lane-global-place   timing-driven global placement"
	@echo "  lane-scan-stitch    four scan chains stitched by location"
	@echo "  lane-detail-place   repair, detailed placement and timing"
	@echo "  lane-place          all of the above and the picture"
	@echo "  lane-cts            clock tree, setup and hold repair at both corners"
	@echo "  lane-global-route   input diodes, global routing, repair, antenna repair"
	@echo "  lane-detail-route   detailed routing and timing on extracted wires"
	@echo "  lane-fill           fill cells"
	@echo "  lane-route          all of the above and the picture of the routed lane"
	@echo "  lane-final          final DEF, netlist and merged GDS of the filled lane"
	@echo "  lane-views          abstract LEF and Liberty of the placed lane"
	@echo "  lane-routed-views   abstract LEF and Liberty of the routed lane, for the top"
	@echo "  lane-check-floorplan floorplan and scan check after global placement"
	@echo "  lane-equiv          equivalence of the stitched netlist with the RTL"
	@echo "  lane-equiv-final    equivalence of the routed and filled netlist with the RTL"
	@echo "  signoff             every level to GDS, the sign-off command on each and the project's own checks"
	@echo "Settings: THREADS=$(THREADS), LANE_SDC=$(LANE_SDC), LANE_RTL_LIST=$(LANE_RTL_LIST)"
	@if [ -f flow/tracker/tracker.mk ]; then $(MAKE) --no-print-directory tracker-help; fi

# Lane inputs
LANE := build/lane
LANE_TOP := lane
LANE_KEEP := tone_stage reset_sync clock_gate
LANE_SDC ?= flow/constraints/lane_func.sdc
# The views read the same SDC, which leaves out its driving cell in their sessions
LANE_VIEW_SDC ?= $(LANE_SDC)
LANE_RTL_LIST ?= $(if $(wildcard rtl/lane.f),rtl/lane.f,$(LANE)/rtl.f)
LANE_NETLIST := $(LANE)/synth/$(LANE_TOP).v
SDC_DIR := /opt/signoff
LANE_SDC_FILES := $(LANE_SDC) $(wildcard flow/constraints/lane_budgets.tcl $(SDC_DIR)/sdc.tcl)
FLOW_LANE := flow/lane
LANE_COMMON := $(FLOW_LANE)/stage.tcl $(PNR_HOOKS)
LANE_RTL_EXCLUDE := rtl/tracker.sv rtl/ingress_parser.sv rtl/config_regs.sv rtl/lane_distributor.sv \
                    rtl/egress_merge.sv rtl/revision_field.sv rtl/sg13g2_tiehi.sv rtl/sg13g2_tielo.sv

# Each stage hashes the sections of the settings that it reads
SETTINGS := $(FLOW_LANE)/settings.tcl
SET_KIT := --section $(SETTINGS) Kit
SET_FLOORPLAN := --section $(SETTINGS) Floorplan
# The outline reads the tracker's stack sizes
SET_STACK := --section flow/tracker/settings.tcl Floorplan
SET_GRID := --section $(SETTINGS) "Power grid"
SET_SCAN := --section $(SETTINGS) Scan
SET_GLOBAL := --section $(SETTINGS) "Global placement"
SET_DETAIL := --section $(SETTINGS) "Detailed placement"
SET_SPARES := --section $(SETTINGS) "Spare cells" --file flow/spares.tcl
SET_TREE := --section $(SETTINGS) "Clock tree"
SET_GLOBAL_ROUTE := --section $(SETTINGS) "Global routing"
SET_DETAIL_ROUTE := --section $(SETTINGS) "Detailed routing"
ROUTE_COMMON := --file $(FLOW_LANE)/route_stage.tcl

export LANE_BUILD := $(LANE)
export LANE_NETLIST
export LANE_SDC

# RTL file list, rewritten only when the set of files changes
$(LANE)/rtl.f: FORCE
	@mkdir -p $(@D)
	@printf '%s\n' $(filter-out $(LANE_RTL_EXCLUDE),$(wildcard rtl/*.sv rtl/*.v)) > $@.new; \
	if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "rtl.f: $$(wc -l < $@) files"; fi

# Synthesis
$(LANE)/synth.stamp: FORCE $(filter $(LANE)/%,$(LANE_RTL_LIST))
	@$(STAMP) $@ --list $(LANE_RTL_LIST) --file $(SYNTH_SCRIPT) \
	  --file $(CELL_LIB_SLOW) $(addprefix --file ,$(MACRO_LIB_SLOW)) --file $(TECH_LEF) \
	  $(addprefix --file ,$(LANE_SDC_FILES)) --value "$(SYNTH_VERSION)" --value "keep=$(LANE_KEEP) reset=rst_n threads=$(THREADS)"

$(LANE_NETLIST): $(LANE)/synth.stamp
	@mkdir -p $(LANE)/logs
	$(SYNTH) $(SYNTH_SCRIPT) top=$(LANE_TOP) files=$(LANE_RTL_LIST) sdc=$(LANE_SDC) \
	  out=$(LANE)/synth threads=$(THREADS) lef=$(TECH_LEF) "keep=$(LANE_KEEP)" sdc_dir=$(SDC_DIR) reset=rst_n \
	  "libs=$(CELL_LIB_SLOW) $(MACRO_LIB_SLOW)" 2>&1 | tee $(LANE)/logs/synth.log; \
	  test $${PIPESTATUS[0]} -eq 0

lane-synth: $(LANE_NETLIST)

# Layout stages: each reads the checkpoint before it and writes its own .odb and .def
define pnr_stage
$(LANE)/$(1).stamp: FORCE $(3)
	@$$(STAMP) $$@ --file $(FLOW_LANE)/$(2).tcl $$(addprefix --file ,$$(LANE_COMMON) $(3)) $(4) \
	  $$(addprefix --file ,$$(LANE_SDC_FILES)) --value "$$(PNR_VERSION)" --value "threads=$$(THREADS)"

$(LANE)/$(1).odb: $(LANE)/$(1).stamp
	@mkdir -p $(LANE)/logs
	$$(PNR) $(FLOW_LANE)/$(2).tcl 2>&1 | tee $(LANE)/logs/$(1).log; test $$$${PIPESTATUS[0]} -eq 0
endef

$(eval $(call pnr_stage,1_floorplan,floorplan,$(LANE_NETLIST),$(SET_KIT) $(SET_FLOORPLAN) $(SET_STACK) $(SET_SCAN)))
$(eval $(call pnr_stage,2_scan_swap,scan_swap,$(LANE)/1_floorplan.odb,$(SET_KIT) $(SET_SCAN)))
$(eval $(call pnr_stage,3_pdn,pdn,$(LANE)/2_scan_swap.odb,$(SET_KIT) $(SET_FLOORPLAN) $(SET_GRID)))
$(eval $(call pnr_stage,4_global_place,global_place,$(LANE)/3_pdn.odb,$(SET_KIT) $(SET_GLOBAL) --value seed=$(PLACE_SEED)))
$(eval $(call pnr_stage,5_scan_stitch,scan_stitch,$(LANE)/4_global_place.odb,$(SET_KIT) $(SET_SCAN)))
$(eval $(call pnr_stage,6_detail_place,detail_place,$(LANE)/5_scan_stitch.odb,$(SET_KIT) $(SET_DETAIL) $(SET_SPARES)))

lane-floorplan: $(LANE)/1_floorplan.odb
lane-scan-swap: $(LANE)/2_scan_swap.odb
lane-pdn: $(LANE)/3_pdn.odb
lane-global-place: $(LANE)/4_global_place.odb
lane-scan-stitch: $(LANE)/5_scan_stitch.odb
lane-detail-place: $(LANE)/6_detail_place.odb

# Seed check: the same grid placed with each seed and carried on to a later stage, each seed in a
# folder of its own. The seeds run side by side on LANE_SEED_THREADS threads each.
PLACE_SEED ?= 1
export PLACE_SEED
LANE_SEEDS ?= 1 2 3
LANE_SEED_STAGE ?= 9_detail_route
LANE_SEED_THREADS ?= 4
LANE_SEED_FOLDER = build/lane_seed

.PHONY: lane-seed-check
lane-seed-check: $(LANE)/3_pdn.odb
	@for seed in $(LANE_SEEDS); do \
	  folder=$(LANE_SEED_FOLDER)$$seed; mkdir -p $$folder/synth; \
	  cp -p $(LANE)/synth/* $$folder/synth/ 2>/dev/null; \
	  cp -p $(LANE)/rtl.f $(LANE)/synth.stamp $(LANE)/[123]_*.stamp $(LANE)/[123]_*.odb $(LANE)/[123]_*.def $$folder/; \
	  echo "lane-seed-check: seed $$seed in $$folder, to $(LANE_SEED_STAGE)"; \
	  $(MAKE) --no-print-directory LANE=$$folder PLACE_SEED=$$seed THREADS=$(LANE_SEED_THREADS) \
	    $$folder/$(LANE_SEED_STAGE).odb > $$folder/make.log 2>&1 & \
	done; \
	failed=0; for job in $$(jobs -p); do wait $$job || failed=1; done; \
	test $$failed -eq 0 || { echo "lane-seed-check: FAIL, a seed stopped (logs $(LANE_SEED_FOLDER)*/make.log)"; exit 1; }
	@for seed in $(LANE_SEEDS); do \
	  folder=$(LANE_SEED_FOLDER)$$seed; \
	  printf 'seed %s' $$seed; \
	  for stage in 4_global_place 5_scan_stitch 6_detail_place; do \
	    slack=$$(awk '/^worst slack/ {print $$NF; exit}' $$folder/reports/$${stage}_timing.rpt); \
	    test -n "$$slack" || { echo; echo "lane-seed-check: FAIL, no worst slack in $$folder/reports/$${stage}_timing.rpt"; exit 1; }; \
	    printf '  %s %s' $$stage $$slack; \
	  done; \
	  for stage in 7_cts 8_global_route 9_detail_route; do \
	    test -f $$folder/$$stage.odb || continue; \
	    slack=$$(awk '/^slow: setup/ {print $$3; exit}' $$folder/reports/$${stage}_timing.rpt); \
	    hold=$$(awk '/^fast: setup/ {print $$8; exit}' $$folder/reports/$${stage}_timing.rpt); \
	    test -n "$$slack" && test -n "$$hold" || { echo; echo "lane-seed-check: FAIL, no slack in $$folder/reports/$${stage}_timing.rpt"; exit 1; }; \
	    printf '  %s %s/%s' $$stage $$slack $$hold; \
	  done; echo; \
	done

# Stages after placement, timed at the slow and fast corners
$(eval $(call pnr_stage,7_cts,cts,$(LANE)/6_detail_place.odb,$(ROUTE_COMMON) $(SET_KIT) $(SET_FLOORPLAN) $(SET_DETAIL) $(SET_TREE) --file flow/spares.tcl))
$(eval $(call pnr_stage,8_global_route,global_route,$(LANE)/7_cts.odb,$(ROUTE_COMMON) $(SET_KIT) $(SET_FLOORPLAN) $(SET_DETAIL) $(SET_TREE) $(SET_GLOBAL_ROUTE)))
$(eval $(call pnr_stage,9_detail_route,detail_route,$(LANE)/8_global_route.odb,$(ROUTE_COMMON) $(SET_KIT) $(SET_FLOORPLAN) $(SET_TREE) $(SET_DETAIL_ROUTE)))
$(eval $(call pnr_stage,10_fill,fill,$(LANE)/9_detail_route.odb,$(ROUTE_COMMON) $(SET_KIT) $(SET_FLOORPLAN) $(SET_TREE) $(SET_DETAIL_ROUTE)))

lane-cts: $(LANE)/7_cts.odb
lane-global-route: $(LANE)/8_global_route.odb
lane-detail-route: $(LANE)/9_detail_route.odb
lane-fill: $(LANE)/10_fill.odb

# Picture of the routed lane
$(LANE)/routed_picture.stamp: FORCE $(LANE)/10_fill.odb
	@$(STAMP) $@ --file $(FLOW_LANE)/picture.tcl $(SET_KIT) --file $(LANE)/10_fill.def --value "$(VIEWER_VERSION)"

$(LANE)/reports/lane_routed.png: $(LANE)/routed_picture.stamp
	@mkdir -p $(@D) $(LANE)/logs
	LANE_DEF=$(LANE)/10_fill.def LANE_IMAGE=$@ $(VIEWER) $(FLOW_LANE)/picture.tcl 2>&1 | tee $(LANE)/logs/routed_picture.log; \
	  test $${PIPESTATUS[0]} -eq 0 && test -s $@

lane-route: $(LANE)/10_fill.odb $(LANE)/reports/lane_routed.png

# Final DEF and netlist, written from the filled database before any extraction
LANE_FINAL := $(LANE)/final

$(LANE)/final.stamp: FORCE $(LANE)/10_fill.odb
	@$(STAMP) $@ --file $(FLOW_LANE)/final.tcl $(addprefix --file ,$(LANE_COMMON)) $(SET_KIT) \
	  --file $(LANE)/10_fill.odb --value "$(PNR_VERSION)"

$(LANE_FINAL)/lane.def: $(LANE)/final.stamp
	@mkdir -p $(@D) $(LANE)/logs
	$(PNR) $(FLOW_LANE)/final.tcl 2>&1 | tee $(LANE)/logs/final.log; \
	  test $${PIPESTATUS[0]} -eq 0 && test -s $@ && test -s $(LANE_FINAL)/lane.v

$(LANE_FINAL)/lane.v: $(LANE_FINAL)/lane.def

# GDS merged in the open layout viewer, from the platform's layer map and the kit's cell and SRAM layouts
GDS_MERGE := klayout -zz -r
GDS_MERGE_VERSION := $(shell klayout -v 2>&1 | head -1)

$(LANE)/gds.stamp: FORCE $(LANE_FINAL)/lane.def
	@$(STAMP) $@ --file $(FLOW_LANE)/gds.py --file $(LANE_FINAL)/lane.def --value "$(GDS_MERGE_VERSION)"

$(LANE_FINAL)/lane.gds: $(LANE)/gds.stamp
	@mkdir -p $(@D) $(LANE)/logs
	LANE_DEF=$(LANE_FINAL)/lane.def LANE_GDS=$@ $(GDS_MERGE) $(FLOW_LANE)/gds.py 2>&1 | tee $(LANE)/logs/gds.log; \
	  test $${PIPESTATUS[0]} -eq 0 && test -s $@

lane-final: $(LANE_FINAL)/lane.def $(LANE_FINAL)/lane.v $(LANE_FINAL)/lane.gds

# Picture of the placed lane
$(LANE)/picture.stamp: FORCE $(LANE)/6_detail_place.odb
	@$(STAMP) $@ --file $(FLOW_LANE)/picture.tcl $(SET_KIT) --file $(LANE)/6_detail_place.def \
	  --value "$(VIEWER_VERSION)"

$(LANE)/reports/lane_placed.png: $(LANE)/picture.stamp
	@mkdir -p $(@D) $(LANE)/logs
	LANE_DEF=$(LANE)/6_detail_place.def LANE_IMAGE=$@ $(VIEWER) $(FLOW_LANE)/picture.tcl 2>&1 | tee $(LANE)/logs/picture.log; \
	  test $${PIPESTATUS[0]} -eq 0 && test -s $@

lane-place: $(LANE)/6_detail_place.odb $(LANE)/reports/lane_placed.png

# Views for the top, one session a corner
LANE_VIEWS := $(LANE)/views/lane.lef $(foreach corner,slow typ fast,$(LANE)/views/lane_$(corner).lib)

$(LANE)/views.stamp: FORCE $(LANE)/6_detail_place.odb
	@$(STAMP) $@ --file $(FLOW_LANE)/views.tcl $(addprefix --file ,$(LANE_COMMON)) $(SET_KIT) \
	  --file $(LANE)/6_detail_place.odb $(addprefix --file ,$(LANE_SDC_FILES)) --value "$(PNR_VERSION)"

$(LANE)/views/lane_%.lib: $(LANE)/views.stamp
	@mkdir -p $(@D) $(LANE)/logs
	LANE_CORNER=$* LANE_VIEW_SDC=$(LANE_VIEW_SDC) $(PNR) $(FLOW_LANE)/views.tcl 2>&1 | tee $(LANE)/logs/views_$*.log; \
	  test $${PIPESTATUS[0]} -eq 0 && test -s $@

$(LANE)/views/lane.lef: $(LANE)/views/lane_slow.lib

lane-views: $(LANE_VIEWS)

# Views of the routed lane, with its tree and extracted wires, one session a corner
LANE_ROUTED_VIEWS := $(LANE)/views_routed/lane.lef $(foreach corner,slow typ fast,$(LANE)/views_routed/lane_$(corner).lib)

$(LANE)/views_routed.stamp: FORCE $(LANE)/10_fill.odb
	@$(STAMP) $@ --file $(FLOW_LANE)/views.tcl $(addprefix --file ,$(LANE_COMMON)) $(SET_KIT) \
	  --file $(LANE)/10_fill.odb $(addprefix --file ,$(LANE_SDC_FILES)) --value "$(PNR_VERSION)"

$(LANE)/views_routed/lane_%.lib: $(LANE)/views_routed.stamp
	@mkdir -p $(@D) $(LANE)/logs
	LANE_CORNER=$* LANE_VIEW_STAGE=10_fill LANE_VIEW_DIR=$(@D) LANE_VIEW_SDC=$(LANE_VIEW_SDC) $(PNR) $(FLOW_LANE)/views.tcl 2>&1 \
	  | tee $(LANE)/logs/views_routed_$*.log; test $${PIPESTATUS[0]} -eq 0 && test -s $@

$(LANE)/views_routed/lane.lef: $(LANE)/views_routed/lane_slow.lib

lane-routed-views: $(LANE_ROUTED_VIEWS)

# Floorplan and scan check of the globally placed lane, the last stage that CI reaches
FLOORPLAN_CHECK := openroad -no_init -no_splash -threads $(THREADS) -exit

lane-check-floorplan: $(LANE)/4_global_place.odb
	@mkdir -p $(LANE)/logs
	STAGE=global LEVEL=lane DEF=$(LANE)/4_global_place.def $(FLOORPLAN_CHECK) scripts/check_floorplan.tcl 2>&1 \
	  | tee $(LANE)/logs/check_floorplan.log; test $${PIPESTATUS[0]} -eq 0

# Floorplan and scan check of the placed tracker
tracker-check-floorplan: tracker-place
	@mkdir -p build/tracker/logs
	LEVEL=tracker DEF=build/tracker/detail_place.def $(FLOORPLAN_CHECK) scripts/check_floorplan.tcl 2>&1 \
	  | tee build/tracker/logs/check_floorplan.log; test $${PIPESTATUS[0]} -eq 0

# Equivalence of the stitched netlist with the RTL
# The RTL ties the scan outputs to zero, so they are left out of both sides, and scan_en is held low.
LANE_EQUIV := $(LANE)/equiv

lane-equiv: $(LANE)/5_scan_stitch.odb $(LANE_NETLIST)
	@mkdir -p $(LANE_EQUIV) $(LANE)/logs
	LANE_NETLIST_OUT=$(LANE)/5_scan_stitch.v LANE_COMPARED_OUT=$(LANE_EQUIV)/compared.v LANE_UNCOMPARED_PORTS='scan_out*' \
	  $(PNR) $(FLOW_LANE)/netlist.tcl 2>&1 | tee $(LANE)/logs/netlist.log; test $${PIPESTATUS[0]} -eq 0
	$(EQUIV_CHECK) top=$(LANE_TOP) files=$(LANE_RTL_LIST) netlist=$(LANE_EQUIV)/compared.v hints=$(LANE)/synth/hints \
	  "libs=$(CELL_LIB_SLOW) $(MACRO_LIB_SLOW)" clock=clk hold=scan_en=0 remove=scan_out \
	  out=$(LANE_EQUIV)/run threads=$(THREADS) wall=1800 2>&1 | tee $(LANE)/logs/equiv.log; test $${PIPESTATUS[0]} -eq 0

# Every level from the checkout to GDS, the sign-off command on each, then the project's own checks
.PHONY: signoff
signoff:
	$(MAKE) --no-print-directory lane-final lane-routed-views THREADS=$(THREADS)
	$(MAKE) --no-print-directory tracker-final TRACKER_LANE_VIEWS=$(LANE)/views_routed THREADS=$(THREADS)
	RELEASE=$(RELEASE) RECORD=$(RECORD) THREADS=$(THREADS) bash scripts/signoff.sh

# A release is make signoff under the release bars, which fail on any open item, then the hand-off views
# and the test of their constraint check on them
.PHONY: release
release:
	$(MAKE) --no-print-directory signoff RELEASE=1 THREADS=$(THREADS)
	$(MAKE) --no-print-directory handoff THREADS=$(THREADS)
	$(MAKE) --no-print-directory handoff-sdc-test THREADS=$(THREADS)

# Equivalence of the routed and filled netlist with the RTL
# Repair after the tree and after routing rebuilds cones, so the final netlist is proved on its own.
lane-equiv-final: $(LANE)/10_fill.odb $(LANE_NETLIST)
	@mkdir -p $(LANE)/equiv_final $(LANE)/logs
	LANE_NETLIST_STAGE=10_fill LANE_NETLIST_OUT=$(LANE)/equiv_final/netlist.v LANE_COMPARED_OUT=$(LANE)/equiv_final/compared.v \
	  LANE_UNCOMPARED_PORTS='scan_out*' $(PNR) $(FLOW_LANE)/netlist.tcl 2>&1 | tee $(LANE)/logs/netlist_final.log; \
	  test $${PIPESTATUS[0]} -eq 0
	$(EQUIV_CHECK) top=$(LANE_TOP) files=$(LANE_RTL_LIST) netlist=$(LANE)/equiv_final/compared.v hints=$(LANE)/synth/hints \
	  "libs=$(CELL_LIB_SLOW) $(MACRO_LIB_SLOW)" clock=clk hold=scan_en=0 remove=scan_out \
	  out=$(LANE)/equiv_final/run threads=$(THREADS) wall=1800 2>&1 | tee $(LANE)/logs/equiv_final.log; test $${PIPESTATUS[0]} -eq 0

# Run one script in the router on the checkpoints in LANE, as the flow checks' tests do
lane-script:
	@test -n "$(SCRIPT)" || { echo "lane-script: set SCRIPT to a layout script"; exit 1; }
	$(PNR) $(SCRIPT)

# Checks of continuous integration, the README's test command
.PHONY: ci doc-images tracker-check-floorplan
ci:
	bash scripts/ci.sh

# Pictures of the spare modules on the final layouts
SPARE_PICTURE := $(PYTHON) scripts/spare_picture.py --lef $(FLOW_HOME)/platforms/ihp-sg13g2/lef/sg13g2_stdcell.lef \
  $(foreach macro,RM_IHPSG13_2P_512x32_c2_bm_bist RM_IHPSG13_1P_256x48_c2_bm_bist,--lef $(KIT)/sg13g2_sram/lef/$(macro).lef)

.PHONY: spare-pictures
spare-pictures: $(LANE_FINAL)/lane.def
	@mkdir -p $(LANE)/reports build/tracker/reports
	$(SPARE_PICTURE) --def $(LANE_FINAL)/lane.def --out $(LANE)/reports/lane_spares.png --width 800
	$(SPARE_PICTURE) --lef $(TRACKER_LANE_VIEWS)/lane.lef --def build/tracker/final/tracker.def \
	  --out build/tracker/reports/tracker_spares.png --width 400

# Small copies of the layout pictures for the documents, written from the build's pictures
doc-images: $(LANE)/reports/lane_placed.png $(LANE)/reports/lane_routed.png
	@mkdir -p doc/images
	convert $(LANE)/reports/lane_placed.png -resize 480x -colors 64 doc/images/lane_placed.png
	convert $(LANE)/reports/lane_routed.png -resize 480x -colors 64 doc/images/lane_routed.png
	if [ -f build/tracker/reports/tracker_placed.png ]; then \
	  convert build/tracker/reports/tracker_placed.png -resize 300x -colors 64 doc/images/tracker_placed.png; fi
	if [ -f build/tracker/reports/tracker_routed.png ]; then \
	  convert build/tracker/reports/tracker_routed.png -resize 160x -colors 64 doc/images/tracker_routed.png; fi
	for level in lane tracker; do \
	  if [ -f build/$$level/reports/$${level}_spares.png ]; then \
	    convert build/$$level/reports/$${level}_spares.png -colors 16 doc/images/$${level}_spares.png; fi; \
	done

FORCE:
