# OWN SIMULATIONS
# Stage of the netlists that scan-shift and idle-power read: final (6_final.odb) or place (3_place.odb).
# Idle-power also reads the SPEF beside a final database. The placed stage has none, so it gives an estimate.
SIMS_STAGE ?= final
SIMS_BUILD = $(abspath $(BUILD))/sims
PYTHON ?= python3

.PHONY: scan-shift four-state idle-power clock-gating clock-gating-faults sims
scan-shift:
	$(PYTHON) scripts/scan_shift.py --stage $(SIMS_STAGE) --work $(SIMS_BUILD)/scan

four-state:
	scripts/four_state.sh $(SIMS_BUILD)/four_state

idle-power:
	$(PYTHON) scripts/idle_power.py --stage $(SIMS_STAGE) --work $(SIMS_BUILD)/idle_power

clock-gating:
	scripts/clock_gating.sh $(SIMS_BUILD)/clock_gating

# Passes only when the check fails on each fault planted in a copy of the RTL.
clock-gating-faults:
	scripts/clock_gating.sh --faults tests/clock_gating/faults $(SIMS_BUILD)/clock_gating_faults

sims: scan-shift four-state idle-power clock-gating
