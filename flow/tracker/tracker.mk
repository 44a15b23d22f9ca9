# Tracker layout targets

TRACKER := build/tracker
TRACKER_TOP := tracker
FLOW_TRACKER := flow/tracker
TRACKER_COMMON := $(FLOW_TRACKER)/settings.tcl $(FLOW_TRACKER)/stage.tcl
TRACKER_SDC ?= flow/constraints/tracker_flow.sdc
TRACKER_SDC_FILES := $(TRACKER_SDC) flow/constraints/tracker_func.sdc flow/constraints/lane_budgets.tcl
TRACKER_NETLIST := $(TRACKER)/synth/$(TRACKER_TOP).v
TRACKER_RTL_FILES := rtl/tracker.sv rtl/reset_sync.sv rtl/skid_buffer.sv rtl/ingress_parser.sv \
                     rtl/config_regs.sv rtl/lane_distributor.sv rtl/egress_merge.sv rtl/clock_gate.sv

# Take the placed lane's views, or the scratch abstract until they exist
TRACKER_LANE_VIEWS ?= $(if $(wildcard build/lane/views/lane.lef),build/lane/views,build/scratch_top)
TRACKER_LANE_FILES = $(TRACKER_LANE_VIEWS)/lane.lef $(foreach corner,slow typ fast,$(TRACKER_LANE_VIEWS)/lane_$(corner).lib)

export TRACKER_BUILD := $(TRACKER)
export TRACKER_NETLIST
export TRACKER_SDC
export TRACKER_LANE_VIEWS

.PHONY: tracker-help tracker-synth tracker-floorplan tracker-scan-swap tracker-pdn \
        tracker-global-place tracker-scan-stitch tracker-detail-place tracker-place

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
$(eval $(call tracker_stage,detail_place,$(TRACKER)/scan_stitch.odb))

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
