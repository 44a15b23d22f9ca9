# Flat timing of the tracker with its four lanes

FLAT := build/flat
FLAT_LANE_DIR ?= build/signoff/lane
FLAT_TRACKER_DIR ?= build/signoff/tracker
FLAT_LANE_NETLIST ?= $(FLAT_LANE_DIR)/layout/final.v
FLAT_TRACKER_NETLIST ?= $(FLAT_TRACKER_DIR)/layout/final.v
FLAT_CORNER_NAME_slow := slow_1p08V_125C
FLAT_CORNER_NAME_fast := fast_1p32V_m40C
FLAT_LANE_SPEF_slow ?= $(FLAT_LANE_DIR)/parasitics/$(FLAT_CORNER_NAME_slow).spef
FLAT_LANE_SPEF_fast ?= $(FLAT_LANE_DIR)/parasitics/$(FLAT_CORNER_NAME_fast).spef
FLAT_TRACKER_SPEF_slow ?= $(FLAT_TRACKER_DIR)/parasitics/$(FLAT_CORNER_NAME_slow).spef
FLAT_TRACKER_SPEF_fast ?= $(FLAT_TRACKER_DIR)/parasitics/$(FLAT_CORNER_NAME_fast).spef
FLAT_BUDGETS ?= flow/constraints/lane_budgets.tcl
FLAT_MODES ?= func shift
FLAT_CORNERS ?= slow fast
FLAT_THREADS ?= 4
FLAT_INSERTION_LIMIT ?= 5.1
# Liberty set, platform as sign-off reads it or kit for comparison
FLAT_LIBERTY ?= platform
FLAT_PLATFORM_LIB ?= $(FLOW_HOME)/platforms/ihp-sg13g2/lib
FLAT_SESSIONS := $(foreach mode,$(FLAT_MODES),$(foreach corner,$(FLAT_CORNERS),$(mode)/$(corner)))
FLAT_PNR = $(subst -threads $(THREADS),-threads $(FLAT_THREADS),$(PNR))

.PHONY: flat-timing

# Run one session, keep its log and show its verdict
flat_session = mkdir -p $(FLAT)/$(1)/$(2); echo "flat-timing: $(1) mode at the $(2) corner"; \
  FLAT_MODE=$(1) FLAT_CORNER=$(2) FLAT_OUT=$(FLAT) FLAT_THREADS=$(FLAT_THREADS) \
  FLAT_LANE_NETLIST=$(FLAT_LANE_NETLIST) FLAT_TRACKER_NETLIST=$(FLAT_TRACKER_NETLIST) \
  FLAT_LANE_SPEF=$(FLAT_LANE_SPEF_$(2)) FLAT_TRACKER_SPEF=$(FLAT_TRACKER_SPEF_$(2)) \
  FLAT_BUDGETS=$(FLAT_BUDGETS) FLAT_INSERTION_LIMIT=$(FLAT_INSERTION_LIMIT) \
  FLAT_LIBERTY=$(FLAT_LIBERTY) FLAT_PLATFORM_LIB=$(FLAT_PLATFORM_LIB) \
  $(FLAT_PNR) scripts/flat_timing.tcl > $(FLAT)/$(1)/$(2)/session.log 2>&1; \
  echo "flat-timing: $(1)/$(2) exit $$?"; grep "^flat_timing: " $(FLAT)/$(1)/$(2)/session.log;

# One session for each mode and corner, then the summary over all of them
# A session that fails goes on to the next, so that the summary shows every failure at once.
flat-timing:
	@mkdir -p $(FLAT)
	@$(foreach mode,$(FLAT_MODES),$(foreach corner,$(FLAT_CORNERS),$(call flat_session,$(mode),$(corner)))) true
	@FLAT_SUMMARY=1 FLAT_OUT=$(FLAT) FLAT_SESSIONS="$(FLAT_SESSIONS)" \
	  FLAT_LOGS="$(foreach session,$(FLAT_SESSIONS),$(FLAT)/$(session)/session.log)" \
	  $(FLAT_PNR) scripts/flat_timing.tcl
