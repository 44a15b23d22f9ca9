# Netlist simulation checks

NETSIM := build/netsim
NETSIM_THREADS ?= 4
NETSIM_LANE_NETLIST ?= build/lane/final/lane.v
NETSIM_TRACKER_NETLIST ?= build/tracker/final/tracker.v
NETSIM_RUN := SIM_THREADS=$(NETSIM_THREADS) bash

# The placed tracker's netlist, for use until the routed one exists
NETSIM_TRACKER_DATABASE ?= build/tracker/detail_place.odb
NETSIM_TRACKER_PLACED := $(NETSIM)/tracker_placed/tracker.v
NETSIM_PNR := $(subst -threads $(THREADS),-threads $(NETSIM_THREADS),$(PNR))

.PHONY: scan-shift-lane scan-shift-tracker four-state-lane four-state-tracker \
        scan-shift-bad-input four-state-bad-input netsim-tracker-placed netsim-always

# Write the netlist again on every call, since the database has no stamp of its own here
$(NETSIM_TRACKER_PLACED): netsim-always
	@test -n "$(NETSIM_PNR)" || { echo "netlist_checks.mk: PNR is not defined, include tools/tools.mk first"; exit 1; }
	@test -s $(NETSIM_TRACKER_DATABASE) || { echo "netlist_checks.mk: $(NETSIM_TRACKER_DATABASE) not found"; exit 1; }
	@mkdir -p $(@D)
	cp $(NETSIM_TRACKER_DATABASE) $(@D)/tracker.odb
	NETLIST_DATABASE=$(@D)/tracker.odb NETLIST_OUT=$@ $(NETSIM_PNR) tests/netlist_checks/write_netlist.tcl \
	  > $(@D)/write_netlist.log 2>&1; status=$$?; cat $(@D)/write_netlist.log; test $$status -eq 0 && test -s $@

netsim-tracker-placed: $(NETSIM_TRACKER_PLACED)

# Scan shift through every chain
scan-shift-lane:
	$(NETSIM_RUN) tests/scan_shift/run.sh lane $(NETSIM_LANE_NETLIST)

scan-shift-tracker: $(filter $(NETSIM_TRACKER_PLACED),$(NETSIM_TRACKER_NETLIST))
	$(NETSIM_RUN) tests/scan_shift/run.sh tracker $(NETSIM_TRACKER_NETLIST) $(NETSIM_LANE_NETLIST)

# Control outputs after reset, from X
four-state-lane:
	$(NETSIM_RUN) tests/four_state/run.sh lane $(NETSIM_LANE_NETLIST)

four-state-tracker: $(filter $(NETSIM_TRACKER_PLACED),$(NETSIM_TRACKER_NETLIST))
	$(NETSIM_RUN) tests/four_state/run.sh tracker $(NETSIM_TRACKER_NETLIST) $(NETSIM_LANE_NETLIST)

# Both checks on broken copies of the lane netlist
scan-shift-bad-input:
	$(NETSIM_RUN) tests/scan_shift/bad_input.sh $(NETSIM_LANE_NETLIST)

four-state-bad-input:
	$(NETSIM_RUN) tests/four_state/bad_input.sh $(NETSIM_LANE_NETLIST)
