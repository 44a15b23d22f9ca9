# Final layout checks

PYTHON ?= python3
FINAL_CHECK_LOGS := build/targets/logs

.PHONY: lane-check-final tracker-check-final

# Targets of the routed lane, on the final DEF as it stands
lane-check-final:
	@mkdir -p $(FINAL_CHECK_LOGS)
	LEVEL=lane DEF=build/lane/final/lane.def $(PYTHON) scripts/check_final.py 2>&1 \
	  | tee $(FINAL_CHECK_LOGS)/lane_check_final.log; test $${PIPESTATUS[0]} -eq 0

# Targets of the routed tracker, read with the lane views in TRACKER_LANE_VIEWS
tracker-check-final:
	@mkdir -p $(FINAL_CHECK_LOGS)
	LEVEL=tracker DEF=build/tracker/final/tracker.def $(PYTHON) scripts/check_final.py 2>&1 \
	  | tee $(FINAL_CHECK_LOGS)/tracker_check_final.log; test $${PIPESTATUS[0]} -eq 0

# Spare cell modules of each level, against the record of their insertion
.PHONY: lane-check-spares tracker-check-spares

lane-check-spares:
	@mkdir -p $(FINAL_CHECK_LOGS)
	LEVEL=lane DEF=build/lane/final/lane.def SPARES=build/lane/reports/spares.tsv \
	  REPORT=$(FINAL_CHECK_LOGS)/lane_check_spares.json $(PYTHON) scripts/check_spares.py 2>&1 \
	  | tee $(FINAL_CHECK_LOGS)/lane_check_spares.log; test $${PIPESTATUS[0]} -eq 0

# The tracker's figure over the whole subsystem reads the lane's final DEF as well
tracker-check-spares:
	@mkdir -p $(FINAL_CHECK_LOGS)
	LEVEL=tracker DEF=build/tracker/final/tracker.def SPARES=build/tracker/reports/spares.tsv \
	  LANE_DEF=build/lane/final/lane.def REPORT=$(FINAL_CHECK_LOGS)/tracker_check_spares.json \
	  $(PYTHON) scripts/check_spares.py 2>&1 | tee $(FINAL_CHECK_LOGS)/tracker_check_spares.log; \
	  test $${PIPESTATUS[0]} -eq 0

# Trial of release 1.3's counter fix on the final tracker
# The seven multiplexers nearest the fixed registers are taken as used, and the reach of every kind must
# hold. The pending list is read, since it holds no row for the reach.
TRIAL_REGISTERS ?= u_config.commit_count[0] u_config.commit_count[1] u_config.commit_count[2] \
  u_config.malformed_count[0] u_config.reject_count[0] u_config.reject_count[1] u_config.reject_count[2]
TRIAL_DEF ?= build/tracker/final/tracker.def
TRIAL_SPARES ?= build/tracker/reports/spares.tsv
TRIAL_LANE_DEF ?= build/lane/final/lane.def
TRIAL_OUT ?= build/tracker/trial
.PHONY: tracker-spare-trial

tracker-spare-trial:
	@mkdir -p $(TRIAL_OUT)
	LEVEL=tracker DEF=$(TRIAL_DEF) TRIAL_REGISTERS="$(TRIAL_REGISTERS)" TRIAL_USED=$(TRIAL_OUT)/tracker.used_spares \
	  $(PYTHON) scripts/check_spares.py 2>&1 | tee $(TRIAL_OUT)/pick.log; test $${PIPESTATUS[0]} -eq 0
	LEVEL=tracker DEF=$(TRIAL_DEF) SPARES=$(TRIAL_SPARES) LANE_DEF=$(TRIAL_LANE_DEF) \
	  USED_SPARES=$(TRIAL_OUT)/tracker.used_spares REPORT=$(TRIAL_OUT)/check.json \
	  $(PYTHON) scripts/check_spares.py 2>&1 | tee $(TRIAL_OUT)/check.log; test $${PIPESTATUS[0]} -eq 0

# Port traces of the RTL against release 1.3, cycle by cycle; against release 1.2 or 1.0 with expected_1.2.tsv
# BASE, RTL and EXPECTED given on the command line reach the script, as in make port-trace BASE=9fafaf1.
.PHONY: port-trace port-trace-bad-input

port-trace:
	@mkdir -p $(FINAL_CHECK_LOGS)
	bash tests/port_trace/run.sh 2>&1 | tee $(FINAL_CHECK_LOGS)/port_trace.log; test $${PIPESTATUS[0]} -eq 0

# The comparison on flipped, cut and missing traces, on wrong tables and on RTL with a planted change
port-trace-bad-input:
	@mkdir -p $(FINAL_CHECK_LOGS)
	bash tests/port_trace/bad_input.sh 2>&1 | tee $(FINAL_CHECK_LOGS)/port_trace_bad_input.log; \
	  test $${PIPESTATUS[0]} -eq 0

# Reciprocal, inverse square root and pivot unit against their release 1.0 versions, cycle by cycle
# UNIT_COMPARE_FULL=1 sweeps every mantissa and diagonal, which takes far longer.
UNIT_COMPARE_BUILD ?= build/unit_compare
UNIT_COMPARE_FULL ?= 0
.PHONY: unit-compare unit-compare-bad-input

unit-compare:
	@mkdir -p $(UNIT_COMPARE_BUILD)
	BUILD=$(UNIT_COMPARE_BUILD) FULL=$(UNIT_COMPARE_FULL) bash tests/unit_compare/run.sh 2>&1 \
	  | tee $(UNIT_COMPARE_BUILD)/unit_compare.log; test $${PIPESTATUS[0]} -eq 0

# The comparison on a copy of the units with one fault each, and without the release commit
unit-compare-bad-input:
	@mkdir -p $(UNIT_COMPARE_BUILD)
	BUILD=$(UNIT_COMPARE_BUILD)/bad_input bash tests/unit_compare/bad_input.sh 2>&1 \
	  | tee $(UNIT_COMPARE_BUILD)/unit_compare_bad_input.log; test $${PIPESTATUS[0]} -eq 0

# Power breakdown of each level from its sign-off power run
# POWER_SIGNOFF names the folder that holds the sign-off runs (build/signoff, or a release run's).
POWER_SIGNOFF ?= build/signoff
POWER_OUT ?= build/power
CELL_LIB_TYP := $(FLOW_HOME)/platforms/ihp-sg13g2/lib/sg13g2_stdcell_typ_1p20V_25C.lib
.PHONY: power-breakdown

power-breakdown:
	@mkdir -p $(POWER_OUT)
	$(PYTHON) scripts/power_breakdown.py --signoff $(POWER_SIGNOFF)/lane --netlist $(LANE)/final/lane.v --level lane \
	  --port-unit tone_out=u_tone_stage --port-unit res_=u_result_unit --gates $(POWER_OUT)/lane_gates.tsv \
	  --json $(POWER_OUT)/lane.json 2>&1 | tee $(POWER_OUT)/lane.txt; test $${PIPESTATUS[0]} -eq 0
	$(PYTHON) scripts/power_breakdown.py --signoff $(POWER_SIGNOFF)/tracker --netlist build/tracker/final/tracker.v --level tracker \
	  --port-unit coef_=u_egress --gates $(POWER_OUT)/tracker_gates.tsv \
	  --json $(POWER_OUT)/tracker.json 2>&1 | tee $(POWER_OUT)/tracker.txt; test $${PIPESTATUS[0]} -eq 0
	SIGNOFF_DIR=$(POWER_SIGNOFF)/lane CELL_LIB_TYP=$(CELL_LIB_TYP) openroad -no_init -no_splash -threads $(THREADS) -exit \
	  scripts/power_ports.tcl 2>&1 | tee $(POWER_OUT)/lane_ports.txt; test $${PIPESTATUS[0]} -eq 0 \
	  && grep -q "power_ports: done" $(POWER_OUT)/lane_ports.txt

# Activity of the workload run on the RTL, for the power estimates
POWER_BUILD ?= build/power
POWER_BENCH := tb/tracker_tb.sv tb/tracker_ref_pkg.sv tb/models/sg13g2_slgcp_1.v
.PHONY: workload-activity

$(POWER_BUILD)/workload.saif: $(wildcard rtl/*.sv) $(POWER_BENCH) scripts/workload_activity.sh
	BUILD=$(POWER_BUILD) THREADS=$(THREADS) bash scripts/workload_activity.sh

workload-activity: $(POWER_BUILD)/workload.saif

# The activity on the instance names of each level's netlist
$(POWER_BUILD)/lane.saif: $(POWER_BUILD)/workload.saif $(LANE_NETLIST) scripts/workload_saif.py
	$(PYTHON) scripts/workload_saif.py --saif $< --scope tracker_tb/dut/u_lane0 --netlist $(LANE_NETLIST) \
	  --top $(LANE_TOP) --out $@

$(POWER_BUILD)/tracker.saif: $(POWER_BUILD)/workload.saif $(TRACKER_NETLIST) scripts/workload_saif.py
	$(PYTHON) scripts/workload_saif.py --saif $< --scope tracker_tb/dut --netlist $(TRACKER_NETLIST) \
	  --top $(TRACKER_TOP) --out $@

# Power estimate of a layout stage on the workload's activity
# The estimate runs in OpenROAD on the stage's DEF. The router's own timer counts a flop's clock pin
# at half the power that the sign-off's timer gives it (2.50 against 5.04 uW for a quiet flop), so
# clock gating would show at half its worth there. POWER_TIMER='$(PNR)' runs the same scripts in the
# router, several times faster.
POWER_TIMER ?= openroad -no_init -no_splash -threads $(THREADS) -exit
.PHONY: lane-power-estimate tracker-power-estimate

lane-power-estimate: $(POWER_BUILD)/lane.saif
	@test -n "$(STAGE)" || { echo "lane-power-estimate: set STAGE to a stage of $(LANE), such as 7_cts"; exit 1; }
	@test -f $(LANE)/$(STAGE).def || { echo "lane-power-estimate: no $(LANE)/$(STAGE).def"; exit 1; }
	@mkdir -p $(LANE)/logs && rm -f $(LANE)/reports/power_$(STAGE).rpt
	LANE_POWER_STAGE=$(STAGE) POWER_SAIF=$(POWER_BUILD)/lane.saif POWER_SCOPE=tracker_tb/dut/u_lane0 \
	  $(POWER_TIMER) flow/lane/power.tcl 2>&1 | tee $(LANE)/logs/power_$(STAGE).log; \
	  test $${PIPESTATUS[0]} -eq 0 && test -s $(LANE)/reports/power_$(STAGE).rpt

# Each lane counts with the lane's estimate of its final stage, where that has been run
tracker-power-estimate: $(POWER_BUILD)/tracker.saif
	@test -n "$(STAGE)" || { echo "tracker-power-estimate: set STAGE to a stage of build/tracker, such as cts"; exit 1; }
	@test -f build/tracker/$(STAGE).def || { echo "tracker-power-estimate: no build/tracker/$(STAGE).def"; exit 1; }
	@mkdir -p build/tracker/logs && rm -f build/tracker/reports/power_$(STAGE).rpt
	TRACKER_POWER_STAGE=$(STAGE) TRACKER_POWER_LANE=$(LANE)/reports/power_10_fill.rpt \
	  POWER_SAIF=$(POWER_BUILD)/tracker.saif POWER_SCOPE=tracker_tb/dut \
	  $(POWER_TIMER) flow/tracker/power.tcl 2>&1 | tee build/tracker/logs/power_$(STAGE).log; \
	  test $${PIPESTATUS[0]} -eq 0 && test -s build/tracker/reports/power_$(STAGE).rpt
