# Tracker layout targets

TRACKER := build/tracker
TRACKER_TOP := tracker
FLOW_TRACKER := flow/tracker
TRACKER_COMMON := $(FLOW_TRACKER)/settings.tcl $(FLOW_TRACKER)/stage.tcl $(PNR_HOOKS)
TRACKER_SDC ?= flow/constraints/tracker_flow.sdc
TRACKER_SDC_FILES := $(TRACKER_SDC) flow/constraints/tracker_func.sdc flow/constraints/lane_budgets.tcl
# Synthesis times the lane pins by the lanes' views. The layout's budgets at those pins would leave
# every enable that reads a lane output untimed, and such an enable keeps its multiplexer.
TRACKER_SYNTH_SDC := flow/constraints/tracker_func.sdc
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
	@echo "  tracker-route         all of the above"
	@echo "  tracker-final         final DEF, netlist, GDS and picture"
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
	  --value "$(SYNTH_VERSION)" --value "sdc=$(TRACKER_SYNTH_SDC) reset=rst_n threads=$(THREADS)"

$(TRACKER_NETLIST): $(TRACKER)/synth.stamp
	@mkdir -p $(TRACKER)/logs
	$(SYNTH) $(SYNTH_SCRIPT) top=$(TRACKER_TOP) files=$(TRACKER)/rtl.f sdc=$(TRACKER_SYNTH_SDC) \
	  out=$(TRACKER)/synth threads=$(THREADS) lef=$(TECH_LEF) sdc_dir=$(SDC_DIR) reset=rst_n \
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

# Final DEF and netlist, written from the filled database
$(TRACKER)/final.stamp: FORCE $(TRACKER)/fill.odb
	@$(STAMP) $@ --file $(FLOW_TRACKER)/final.tcl $(addprefix --file ,$(TRACKER_COMMON)) \
	  --file $(TRACKER)/fill.odb --file $(TRACKER_LANE_VIEWS)/lane.lef --value "$(PNR_VERSION)"

$(TRACKER_FINAL)/tracker.def: $(TRACKER)/final.stamp
	@mkdir -p $(@D) $(TRACKER)/logs
	$(PNR) $(FLOW_TRACKER)/final.tcl 2>&1 | tee $(TRACKER)/logs/final.log; \
	  test $${PIPESTATUS[0]} -eq 0 && test -s $@ && test -s $(TRACKER_FINAL)/tracker.v

$(TRACKER_FINAL)/tracker.v: $(TRACKER_FINAL)/tracker.def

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
