# Hand-off views

PYTHON ?= python3
HANDOFF := build/handoff
HANDOFF_WORK := build/h_handoff
HANDOFF_SIGNOFF := build/signoff
HANDOFF_FLAT := build/flat
HANDOFF_CORNERS := slow_1p08V_125C typ_1p20V_25C fast_1p32V_m40C
HANDOFF_SPEF := $(foreach level,lane tracker,$(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_SIGNOFF)/$(level)/parasitics/$(corner).spef))
HANDOFF_SIGNOFF_FILES := $(HANDOFF_SPEF) $(foreach level,lane tracker,$(addprefix $(HANDOFF_SIGNOFF)/$(level)/,layout/final.odb layout/final.v report.json))
HANDOFF_COLLECT := $(PYTHON) scripts/handoff.py --build build --constraints flow/constraints --out $(HANDOFF) --work $(HANDOFF_WORK)

.PHONY: handoff handoff-inputs handoff-sdc handoff-sdc-check handoff-collect handoff-bad-input

# Each level as make signoff builds it, then the sign-off and flat timing outputs, the written
# constraints and their check, then the copy
# The tracker takes the routed lane's views by name, since they may not exist yet when make starts.
handoff:
	$(MAKE) --no-print-directory lane-final lane-routed-views THREADS=$(THREADS)
	$(MAKE) --no-print-directory tracker-final TRACKER_LANE_VIEWS=$(LANE)/views_routed THREADS=$(THREADS)
	$(MAKE) --no-print-directory handoff-inputs THREADS=$(THREADS)
	$(MAKE) --no-print-directory handoff-sdc TRACKER_LANE_VIEWS=$(LANE)/views_routed THREADS=$(THREADS)
	$(MAKE) --no-print-directory handoff-collect TRACKER_LANE_VIEWS=$(LANE)/views_routed

handoff-inputs: $(HANDOFF_SIGNOFF_FILES) $(HANDOFF_FLAT)/flat_timing.rpt

# Only a whole sign-off run writes these, and make handoff never starts one
$(HANDOFF_SIGNOFF_FILES):
	@echo "handoff: FAIL, $@ is missing; the sign-off run writes it, run make signoff"; exit 1

# Flat timing reads the sign-off run's netlists and parasitics
# A flat run that misses its budgets still writes every report, so its exit status is left to the
# collection, which checks each report and its date against the parasitics.
$(HANDOFF_FLAT)/flat_timing.rpt: $(HANDOFF_SIGNOFF_FILES)
	-$(MAKE) --no-print-directory flat-timing THREADS=$(THREADS)
	@test -s $@ || { echo "handoff: FAIL, flat timing wrote no $@"; exit 1; }

# Written constraints
# Each mode's SDC is read at the slow corner after the tree and written back by the timer, so the
# files source nothing. The sessions take their own thread count, since THREADS must stay as the
# stages' stamps have it.
HANDOFF_SDC := build/handoff_sdc
HANDOFF_SDC_THREADS ?= 4
HANDOFF_SDC_TOLERANCE ?= 5
HANDOFF_SDC_SESSIONS ?= $(foreach level,lane tracker,$(foreach mode,func shift,$(foreach corner,$(HANDOFF_CORNERS),$(level)/$(mode)/$(corner))))
HANDOFF_WRITTEN := $(foreach level,lane tracker,$(foreach mode,func shift,$(HANDOFF_SDC)/$(level)_$(mode).sdc))
HANDOFF_PNR = $(subst -threads $(THREADS),-threads $(HANDOFF_SDC_THREADS),$(PNR))
HANDOFF_HELPER := /opt/signoff/sdc.tcl

# Liberty of each corner as the sign-off reads it, the platform's cells and 1P SRAM and the kit's 2P SRAM
HANDOFF_PLATFORM = $(FLOW_HOME)/platforms/ihp-sg13g2
HANDOFF_KIT = $(PDK_ROOT)/ihp-sg13g2/libs.ref
handoff_libs = $(HANDOFF_PLATFORM)/lib/sg13g2_stdcell_$(1).lib \
  $(HANDOFF_KIT)/sg13g2_sram/lib/RM_IHPSG13_2P_512x32_c2_bm_bist_$(2).lib \
  $(HANDOFF_PLATFORM)/lib/RM_IHPSG13_1P_256x48_c2_bm_bist_$(2).lib
HANDOFF_LIBS_slow_1p08V_125C = $(call handoff_libs,slow_1p08V_125C,slow_1p08V_125C)
HANDOFF_LIBS_typ_1p20V_25C = $(call handoff_libs,typ_1p20V_25C,typ_1p20V_25C)
HANDOFF_LIBS_fast_1p32V_m40C = $(call handoff_libs,fast_1p32V_m40C,fast_1p32V_m55C)
# The check reads the netlists, SPEF, sign-off reports and lane views of HANDOFF_SDC_BUILD
HANDOFF_SDC_BUILD ?= build
HANDOFF_LANE_VIEW_slow_1p08V_125C := $(HANDOFF_SDC_BUILD)/lane/views_routed/lane_slow.lib
HANDOFF_LANE_VIEW_typ_1p20V_25C := $(HANDOFF_SDC_BUILD)/lane/views_routed/lane_typ.lib
HANDOFF_LANE_VIEW_fast_1p32V_m40C := $(HANDOFF_SDC_BUILD)/lane/views_routed/lane_fast.lib
HANDOFF_LEFS = $(HANDOFF_PLATFORM)/lef/sg13g2_tech.lef $(HANDOFF_PLATFORM)/lef/sg13g2_stdcell.lef \
  $(HANDOFF_KIT)/sg13g2_sram/lef/RM_IHPSG13_2P_512x32_c2_bm_bist.lef \
  $(HANDOFF_KIT)/sg13g2_sram/lef/RM_IHPSG13_1P_256x48_c2_bm_bist.lef

# Write one mode of one level: level, mode, the level's own inputs
define handoff_write
$(HANDOFF_SDC)/$(1)_$(2).sdc: flow/handoff/write_sdc.tcl flow/constraints/$(1)_$(2).sdc $(wildcard $(HANDOFF_HELPER)) \
    build/$(1)/final/$(1).v build/signoff/$(1)/parasitics/slow_1p08V_125C.spef $(3)
	@mkdir -p $(HANDOFF_SDC)/logs
	HANDOFF_LEVEL=$(1) HANDOFF_MODE=$(2) HANDOFF_OUT=$$@ HANDOFF_CONSTRAINTS=flow/constraints/$(1)_$(2).sdc \
	  HANDOFF_NETLIST=build/$(1)/final/$(1).v HANDOFF_SPEF=build/signoff/$(1)/parasitics/slow_1p08V_125C.spef \
	  HANDOFF_LEFS="$$(HANDOFF_LEFS) $(filter %.lef,$(3))" HANDOFF_LIBS="$$(HANDOFF_LIBS_slow_1p08V_125C) $(filter %.lib,$(3))" \
	  $$(HANDOFF_PNR) flow/handoff/write_sdc.tcl 2>&1 | tee $(HANDOFF_SDC)/logs/write_$(1)_$(2).log; \
	  test $$$${PIPESTATUS[0]} -eq 0 && test -s $$@
endef

$(foreach mode,func shift,$(eval $(call handoff_write,lane,$(mode),flow/constraints/lane_budgets.tcl)))
$(foreach mode,func shift,$(eval $(call handoff_write,tracker,$(mode),build/lane/views_routed/lane.lef build/lane/views_routed/lane_slow.lib)))

# Time each written SDC in OpenSTA at every corner against the sign-off's worst slacks
HANDOFF_SDC_CHECK = $(PYTHON) scripts/handoff_sdc.py --build $(HANDOFF_SDC_BUILD) --written $(HANDOFF_SDC) \
  --sessions "$(HANDOFF_SDC_SESSIONS)" --jobs $(HANDOFF_SDC_THREADS) --tolerance-ps $(HANDOFF_SDC_TOLERANCE) \
  $(foreach corner,$(HANDOFF_CORNERS),--libs $(corner) "$(HANDOFF_LIBS_$(corner))" --lane-view $(corner) $(HANDOFF_LANE_VIEW_$(corner)))

# Rerun the check when its settings, Liberty or OpenSTA change
HANDOFF_STA_VERSION := $(shell sta -version 2>&1 | head -1)

$(HANDOFF_SDC)/check.stamp: FORCE
	@mkdir -p $(@D)
	@$(STAMP) $@ $(foreach corner,$(HANDOFF_CORNERS),$(addprefix --file ,$(HANDOFF_LIBS_$(corner)))) \
	  --value "sta $(HANDOFF_STA_VERSION)" --value "sessions=$(HANDOFF_SDC_SESSIONS) tolerance=$(HANDOFF_SDC_TOLERANCE)"

$(HANDOFF_SDC)/check.rpt: $(HANDOFF_SDC)/check.stamp $(HANDOFF_WRITTEN) scripts/handoff_sdc.py flow/handoff/time_sdc.tcl \
    $(HANDOFF_SIGNOFF_FILES) build/lane/final/lane.v build/tracker/final/tracker.v \
    $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_LANE_VIEW_$(corner)))
	$(HANDOFF_SDC_CHECK) --out $@

handoff-sdc: $(HANDOFF_SDC)/check.rpt

# Check the files in HANDOFF_SDC as they are, without writing them
handoff-sdc-check:
	$(HANDOFF_SDC_CHECK) --out $(HANDOFF_SDC)/check.rpt

# Copy what is there, without building anything
handoff-collect:
	@mkdir -p $(HANDOFF_WORK)
	$(HANDOFF_COLLECT)

# The collection on small made-up build folders, which needs no build
handoff-bad-input:
	bash tests/handoff/run.sh

# The OpenSTA check on changed copies of the written constraints of make handoff in HANDOFF_SDC_BUILD
# It stops before any case where that run's outputs are missing, and names each one.
HANDOFF_SDC_TEST ?= $(HANDOFF_WORK)/sdc_test
.PHONY: handoff-sdc-test

handoff-sdc-test:
	BUILD=$(HANDOFF_SDC_BUILD) WORK=$(HANDOFF_SDC_TEST) bash tests/handoff/sdc_cases.sh
