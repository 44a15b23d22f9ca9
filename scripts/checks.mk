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
