# Tracker layout targets

TRACKER := build/tracker
TRACKER_TOP := tracker
FLOW_TRACKER := flow/tracker
TRACKER_COMMON := $(FLOW_TRACKER)/settings.tcl $(FLOW_TRACKER)/stage.tcl $(PNR_HOOKS)
TRACKER_SDC ?= flow/constraints/tracker_flow.sdc
TRACKER_SDC_FILES := $(TRACKER_SDC) flow/constraints/tracker_func.sdc flow/constraints/lane_budgets.tcl
TRACKER_NETLIST := $(TRACKER)/synth/$(TRACKER_TOP).v
TRACKER_FINAL := $(TRACKER)/final
TRACKER_RTL_FILES := rtl/tracker.sv rtl/reset_sync.sv rtl/skid_buffer.sv rtl/ingress_parser.sv \
                     rtl/config_regs.sv rtl/lane_distributor.sv rtl/egress_merge.sv rtl/clock_gate.sv \
                     rtl/revision_field.sv

# Take the routed lane's views, else the placed lane's, else the scratch abstract
TRACKER_LANE_VIEWS ?= $(firstword $(foreach views,build/lane/views_routed build/lane/views,$(if $(wildcard $(views)/lane.lef),$(views))) build/scratch_top)
TRACKER_LANE_FILES = $(TRACKER_LANE_VIEWS)/lane.lef $(foreach corner,slow typ fast,$(TRACKER_LANE_VIEWS)/lane_$(corner).lib)

export TRACKER_BUILD := $(TRACKER)
export TRACKER_NETLIST
export TRACKER_SDC
export TRACKER_LANE_VIEWS

.PHONY: tracker-help tracker-synth tracker-floorplan tracker-scan-swap tracker-pdn \
        tracker-global-place tracker-scan-stitch tracker-detail-place tracker-place \
        tracker-cts tracker-global-route tracker-detail-route tracker-fill tracker-route tracker-final

tracker-help:
	@echo "Tracker targets (outputs under $(TRACKER)):"
	@echo "  tracker-synth         synthesis with the lane as a black box"
	@echo "  tracker-floorplan     lane stack, strip, slice fences, pins"
	@echo "  tracker-scan-swap     strip flops swapped for their scan twins"
	@echo "  tracker-pdn           power grid joined to the lanes"
	@echo "  tracker-global-place  global placement of the strip"
	@echo "  tracker-scan-stitch   eight chains through the strip and the lanes"
	@echo "  tracker-detail-place  repair, detailed placement, timing"
	@echo "  tracker-place         all of the above and the picture"
	@echo "  tracker-cts           clock tree, setup and hold repair at both corners"
	@echo "  tracker-global-route  lane pin diodes, global routing, repair, antenna repair"
	@echo "  tracker-detail-route  detailed routing and timing on extracted wires"
	@echo "  tracker-fill          fill cells"
	@echo "  tracker-route         all of the above, which from the revised RTL is a new base-layer revision"
	@echo "  tracker-base          release 1.2's routed and filled tracker, rebuilt from its commit"
	@echo "  tracker-final         the metal revision on that base: final DEF, netlist, GDS and picture"
	@echo "Lane views from $(TRACKER_LANE_VIEWS)"

# RTL file list of the top's own modules
$(TRACKER)/rtl.f: FORCE
	@mkdir -p $(@D)
	@printf '%s\n' $(TRACKER_RTL_FILES) > $@.new; \
	if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "rtl.f: $$(wc -l < $@) files"; fi

# Synthesis, with the lane from its slow view
$(TRACKER)/synth.stamp: FORCE $(TRACKER)/rtl.f
	@$(STAMP) $@ --list $(TRACKER)/rtl.f $(addprefix --file ,$(TRACKER_SDC_FILES)) --file $(SYNTH_SCRIPT) \
	  --file $(CELL_LIB_SLOW) --file $(TRACKER_LANE_VIEWS)/lane_slow.lib --file $(TECH_LEF) \
	  --value "$(SYNTH_VERSION)" --value "threads=$(THREADS)"

$(TRACKER_NETLIST): $(TRACKER)/synth.stamp
	@mkdir -p $(TRACKER)/logs
	$(SYNTH) $(SYNTH_SCRIPT) top=$(TRACKER_TOP) files=$(TRACKER)/rtl.f sdc=$(TRACKER_SDC) \
	  out=$(TRACKER)/synth threads=$(THREADS) lef=$(TECH_LEF) sdc_dir=$(SDC_DIR) \
	  "libs=$(CELL_LIB_SLOW) $(TRACKER_LANE_VIEWS)/lane_slow.lib" 2>&1 | tee $(TRACKER)/logs/synth.log; \
	  test $${PIPESTATUS[0]} -eq 0

tracker-synth: $(TRACKER_NETLIST)

# Layout stages: each reads the checkpoint before it and writes its own .odb and .def
define tracker_stage
$(TRACKER)/$(1).stamp: FORCE $(2)
	@$$(STAMP) $$@ --file $(FLOW_TRACKER)/$(1).tcl $$(addprefix --file ,$$(TRACKER_COMMON) $(2)) \
	  $$(addprefix --file ,$$(TRACKER_SDC_FILES) $$(TRACKER_LANE_FILES)) \
	  --value "$$(PNR_VERSION)" --value "threads=$$(THREADS)"

$(TRACKER)/$(1).odb: $(TRACKER)/$(1).stamp
	@mkdir -p $(TRACKER)/logs
	$$(PNR) $(FLOW_TRACKER)/$(1).tcl 2>&1 | tee $(TRACKER)/logs/$(1).log; test $$$${PIPESTATUS[0]} -eq 0
endef

$(eval $(call tracker_stage,floorplan,$(TRACKER_NETLIST)))
$(eval $(call tracker_stage,scan_swap,$(TRACKER)/floorplan.odb))
$(eval $(call tracker_stage,pdn,$(TRACKER)/scan_swap.odb))
$(eval $(call tracker_stage,global_place,$(TRACKER)/pdn.odb))
$(eval $(call tracker_stage,scan_stitch,$(TRACKER)/global_place.odb))
$(eval $(call tracker_stage,detail_place,$(TRACKER)/scan_stitch.odb flow/spares.tcl))

tracker-floorplan: $(TRACKER)/floorplan.odb
tracker-scan-swap: $(TRACKER)/scan_swap.odb
tracker-pdn: $(TRACKER)/pdn.odb
tracker-global-place: $(TRACKER)/global_place.odb
tracker-scan-stitch: $(TRACKER)/scan_stitch.odb
tracker-detail-place: $(TRACKER)/detail_place.odb

# Picture of the placed tracker
$(TRACKER)/reports/tracker_placed.png: $(TRACKER)/detail_place.odb $(FLOW_TRACKER)/picture.tcl
	@mkdir -p $(@D) $(TRACKER)/logs
	@rm -f $@
	$(VIEWER) $(FLOW_TRACKER)/picture.tcl 2>&1 | tee $(TRACKER)/logs/picture.log; \
	  test $${PIPESTATUS[0]} -eq 0 && test -s $@

tracker-place: $(TRACKER)/detail_place.odb $(TRACKER)/reports/tracker_placed.png

# Stages after placement, timed at the slow and fast corners
# Each hashes the sections of the settings that it reads.
TRACKER_SETTINGS := $(FLOW_TRACKER)/settings.tcl
TRACKER_ROUTE_COMMON := $(FLOW_TRACKER)/stage.tcl $(FLOW_TRACKER)/route_stage.tcl
TRACKER_SET_PLACED := --section $(TRACKER_SETTINGS) Kit --section $(TRACKER_SETTINGS) "Lane abstract" \
  --section $(TRACKER_SETTINGS) Floorplan --section $(TRACKER_SETTINGS) "Detailed placement" \
  --section $(TRACKER_SETTINGS) "Clock tree"
TRACKER_SET_GLOBAL_ROUTE := --section $(TRACKER_SETTINGS) "Global routing"
TRACKER_SET_DETAIL_ROUTE := --section $(TRACKER_SETTINGS) "Detailed routing"

define tracker_route_stage
$(TRACKER)/$(1).stamp: FORCE $(2)
	@$$(STAMP) $$@ --file $(FLOW_TRACKER)/$(1).tcl $$(addprefix --file ,$$(TRACKER_ROUTE_COMMON) $(2)) \
	  $$(TRACKER_SET_PLACED) $(3) $$(addprefix --file ,$$(TRACKER_SDC_FILES) $$(TRACKER_LANE_FILES)) \
	  --value "$$(PNR_VERSION)" --value "threads=$$(THREADS)"

$(TRACKER)/$(1).odb: $(TRACKER)/$(1).stamp
	@mkdir -p $(TRACKER)/logs
	$$(PNR) $(FLOW_TRACKER)/$(1).tcl 2>&1 | tee $(TRACKER)/logs/$(1).log; test $$$${PIPESTATUS[0]} -eq 0
endef

$(eval $(call tracker_route_stage,cts,$(TRACKER)/detail_place.odb flow/spares.tcl,))
$(eval $(call tracker_route_stage,global_route,$(TRACKER)/cts.odb,$(TRACKER_SET_GLOBAL_ROUTE)))
$(eval $(call tracker_route_stage,detail_route,$(TRACKER)/global_route.odb,$(TRACKER_SET_GLOBAL_ROUTE) $(TRACKER_SET_DETAIL_ROUTE)))
$(eval $(call tracker_route_stage,fill,$(TRACKER)/detail_route.odb,$(TRACKER_SET_GLOBAL_ROUTE) $(TRACKER_SET_DETAIL_ROUTE)))

tracker-cts: $(TRACKER)/cts.odb
tracker-global-route: $(TRACKER)/global_route.odb
tracker-detail-route: $(TRACKER)/detail_route.odb
tracker-fill: $(TRACKER)/fill.odb

# Picture of the routed tracker, as released
$(TRACKER)/routed_picture.stamp: FORCE $(TRACKER_FINAL)/tracker.def
	@$(STAMP) $@ --file $(FLOW_TRACKER)/routed_picture.tcl --section $(TRACKER_SETTINGS) Kit \
	  --file $(TRACKER_FINAL)/tracker.def --file $(TRACKER_LANE_VIEWS)/lane.lef --value "$(VIEWER_VERSION)"

$(TRACKER)/reports/tracker_routed.png: $(TRACKER)/routed_picture.stamp
	@mkdir -p $(@D) $(TRACKER)/logs
	@rm -f $@
	$(VIEWER) $(FLOW_TRACKER)/routed_picture.tcl 2>&1 | tee $(TRACKER)/logs/routed_picture.log; \
	  test $${PIPESTATUS[0]} -eq 0 && test -s $@

tracker-route: $(TRACKER)/fill.odb

# Metal revision on the base layers of release 1.2
# The released tracker is the routed and filled layout of release 1.2, rebuilt from that commit's own
# files in a clone of this checkout, with the changes of the revised RTL made in the metal layers
# alone from spare cells. A build of the revised RTL through the stages above would be a new
# base-layer revision instead. The base shares the lane's build, which is unchanged.
BASE_COMMIT := f174f6f
BASE_SRC := build/base/src
BASE_TRACKER := $(BASE_SRC)/build/tracker
ECO := build/eco
FLOW_ECO := flow/eco
# The highest layer that the patch's new wires may take, and spare cells whose pins the router cannot
# reach without moving a held wire (spare_r36c02_mux: its A0 pin lies under other nets' Metal1 and Metal2)
ECO_LAYERS := Metal1-Metal3
ECO_AVOID := spare_r36c02_mux
export ECO_BUILD := $(ECO)
export ECO_LAYERS

$(BASE_SRC)/Makefile:
	@git cat-file -e $(BASE_COMMIT)^{commit} || { echo "base: commit $(BASE_COMMIT) is not in this checkout"; exit 1; }
	rm -rf $(BASE_SRC)
	git clone --quiet --shared --no-checkout . $(BASE_SRC)
	git -C $(BASE_SRC) checkout --quiet $(BASE_COMMIT)
	mkdir -p $(BASE_SRC)/build
	ln -s ../../../lane $(BASE_SRC)/build/lane

.PHONY: tracker-base tracker-eco
tracker-base: $(BASE_SRC)/Makefile
	$(MAKE) -C $(BASE_SRC) --no-print-directory tracker-final THREADS=$(THREADS)

# Plan the patch: compare the registers' cones and choose the spares
$(ECO)/plan.stamp: FORCE tracker-base $(TRACKER_NETLIST)
	@mkdir -p $(ECO)
	@$(STAMP) $@ --file scripts/eco_plan.py --file $(BASE_TRACKER)/final/tracker.v --file $(BASE_TRACKER)/final/tracker.def \
	  --file $(TRACKER_NETLIST) --file $(CELL_LIB_SLOW) --file $(TRACKER_LANE_VIEWS)/lane_slow.lib \
	  --value "avoid=$(ECO_AVOID) layers=$(ECO_LAYERS)"

$(ECO)/plan.tsv: $(ECO)/plan.stamp
	@mkdir -p $(ECO)/logs
	$(PYTHON) scripts/eco_plan.py --old $(BASE_TRACKER)/final/tracker.v --new $(TRACKER_NETLIST) \
	  --lib $(CELL_LIB_SLOW) --lib $(TRACKER_LANE_VIEWS)/lane_slow.lib --def $(BASE_TRACKER)/final/tracker.def \
	  --hold scan_en=0 --hold test_mode=0 --uncompared 'scan_out*' --top-layer $(lastword $(subst -, ,$(ECO_LAYERS))) \
	  $(addprefix --avoid ,$(ECO_AVOID)) --plan $@ 2>&1 | tee $(ECO)/logs/plan.log; test $${PIPESTATUS[0]} -eq 0

# Rewire the spares and ties on the base layout
$(ECO)/rewire.stamp: FORCE $(ECO)/plan.tsv
	@$(STAMP) $@ --file $(FLOW_ECO)/rewire.tcl $(addprefix --file ,$(TRACKER_COMMON) $(TRACKER_ROUTE_COMMON)) \
	  --file $(ECO)/plan.tsv --file $(BASE_TRACKER)/fill.odb $(addprefix --file ,$(TRACKER_SDC_FILES) $(TRACKER_LANE_FILES)) \
	  --value "$(PNR_VERSION)" --value "threads=$(THREADS)"

# The list of used spares is committed for the spare check and the next revision, so it must match
$(ECO)/rewired.def: $(ECO)/rewire.stamp
	@mkdir -p $(ECO)/logs
	TRACKER_BUILD=$(BASE_TRACKER) ECO_PLAN=$(ECO)/plan.tsv $(PNR) $(FLOW_ECO)/rewire.tcl 2>&1 | tee $(ECO)/logs/rewire.log; \
	  test $${PIPESTATUS[0]} -eq 0
	@grep -v '^#' signoff/tracker.used_spares | diff - $(ECO)/used_spares.txt \
	  || { echo "rewire: the spares used differ from signoff/tracker.used_spares"; exit 1; }

# Route the patch's nets with every other wire held
$(ECO)/route.stamp: FORCE $(ECO)/rewired.def
	@$(STAMP) $@ --file scripts/eco_hold.py --file $(FLOW_ECO)/route.tcl --file $(ECO)/rewired.def --file $(ECO)/patch_nets.txt \
	  --file $(TRACKER_LANE_VIEWS)/lane.lef --value "$(PNR_VERSION)" --value "threads=$(THREADS) layers=$(ECO_LAYERS)"

$(ECO)/spliced.def: $(ECO)/route.stamp
	@mkdir -p $(ECO)/logs
	$(PYTHON) scripts/eco_hold.py hold $(ECO)/rewired.def --nets $(ECO)/patch_nets.txt --tech-lef $(TECH_LEF) \
	  --out $(ECO)/held.def 2>&1 | tee $(ECO)/logs/hold.log; test $${PIPESTATUS[0]} -eq 0
	$(PNR) $(FLOW_ECO)/route.tcl 2>&1 | tee $(ECO)/logs/route.log; test $${PIPESTATUS[0]} -eq 0
	$(PYTHON) scripts/eco_hold.py splice $(ECO)/rewired.def --routed $(ECO)/held_routed.def --nets $(ECO)/patch_nets.txt \
	  --out $@ 2>&1 | tee $(ECO)/logs/splice.log; test $${PIPESTATUS[0]} -eq 0

# Check and time the whole patched layout, and write it as the tracker's final layout

$(TRACKER)/final.stamp: FORCE $(ECO)/spliced.def
	@$(STAMP) $@ --file $(FLOW_ECO)/finish.tcl $(addprefix --file ,$(TRACKER_COMMON) $(TRACKER_ROUTE_COMMON)) \
	  --file $(ECO)/spliced.def $(addprefix --file ,$(TRACKER_SDC_FILES) $(TRACKER_LANE_FILES)) --value "$(PNR_VERSION)"

$(TRACKER_FINAL)/tracker.def: $(TRACKER)/final.stamp
	@mkdir -p $(@D) $(ECO)/logs
	TRACKER_BUILD=$(BASE_TRACKER) ECO_FINAL=$(TRACKER_FINAL) $(PNR) $(FLOW_ECO)/finish.tcl 2>&1 | tee $(ECO)/logs/finish.log; \
	  test $${PIPESTATUS[0]} -eq 0 && test -s $@ && test -s $(TRACKER_FINAL)/tracker.v
	$(PYTHON) scripts/def_diff.py $(BASE_TRACKER)/final/tracker.def $@ --tech-lef $(TECH_LEF) \
	  --report $(ECO)/reports/changed_nets.tsv 2>&1 | tee $(ECO)/logs/diff.log; test $${PIPESTATUS[0]} -eq 0

$(TRACKER_FINAL)/tracker.v: $(TRACKER_FINAL)/tracker.def

tracker-eco: $(TRACKER_FINAL)/tracker.def

# GDS merged in the open layout viewer, with the lane's own GDS in place of its abstract
TRACKER_LANE_GDS ?= build/lane/final/lane.gds

$(TRACKER)/gds.stamp: FORCE $(TRACKER_FINAL)/tracker.def
	@$(STAMP) $@ --file $(FLOW_TRACKER)/gds.py --file $(TRACKER_FINAL)/tracker.def --file $(TRACKER_LANE_VIEWS)/lane.lef \
	  --file $(TRACKER_LANE_GDS) --value "$(GDS_MERGE_VERSION)"

$(TRACKER_FINAL)/tracker.gds: $(TRACKER)/gds.stamp
	@mkdir -p $(@D) $(TRACKER)/logs
	TRACKER_DEF=$(TRACKER_FINAL)/tracker.def TRACKER_GDS=$@ TRACKER_LANE_GDS=$(TRACKER_LANE_GDS) \
	  $(GDS_MERGE) $(FLOW_TRACKER)/gds.py 2>&1 | tee $(TRACKER)/logs/gds.log; \
	  test $${PIPESTATUS[0]} -eq 0 && test -s $@

tracker-final: $(TRACKER_FINAL)/tracker.def $(TRACKER_FINAL)/tracker.v $(TRACKER_FINAL)/tracker.gds $(TRACKER)/reports/tracker_routed.png
