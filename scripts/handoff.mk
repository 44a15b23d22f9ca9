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

.PHONY: handoff handoff-inputs handoff-collect handoff-bad-input

# Each level as make signoff builds it, then the sign-off and flat timing outputs, then the copy
# The tracker takes the routed lane's views by name, since they may not exist yet when make starts.
handoff:
	$(MAKE) --no-print-directory lane-final lane-routed-views THREADS=$(THREADS)
	$(MAKE) --no-print-directory tracker-final TRACKER_LANE_VIEWS=$(LANE)/views_routed THREADS=$(THREADS)
	$(MAKE) --no-print-directory handoff-inputs THREADS=$(THREADS)
	$(MAKE) --no-print-directory handoff-collect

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

# Copy what is there, without building anything
handoff-collect:
	@mkdir -p $(HANDOFF_WORK)
	$(HANDOFF_COLLECT)

handoff-bad-input:
	bash tests/handoff/run.sh
