BUILD ?= build
NUM_CORES ?= 4
PYTHON ?= python3
SIGNOFF ?= signoff
SIGNOFF_CORES ?= 8
export BUILD NUM_CORES

.PHONY: all ci model-test vectors lock function function-top function-slice early slice-early top-early flow-ci views signoff clean

all: views

-include flow/lpm_slice.mk
-include flow/lpm_top.mk
-include flow/checks.mk
-include flow/sims.mk

# REFERENCE MODEL
model-test:
	$(PYTHON) -m pytest -q tests/test_model.py

vectors:
	$(PYTHON) model/gen_vectors.py

# SIGN-OFF, FUNCTION GROUP
lock:
	$(SIGNOFF) lock

function-top:
	$(SIGNOFF) run signoff/lpm_top.toml -j $(SIGNOFF_CORES) --only lock,design,bench,coverage,mutants --out $(BUILD)/signoff/lpm_top.function

function-slice:
	$(SIGNOFF) run signoff/lpm_slice.toml -j $(SIGNOFF_CORES) --only lock,design,bench,coverage,mutants --out $(BUILD)/signoff/lpm_slice.function

function: function-slice function-top

clean:
	rm -rf $(BUILD)/*

# HAND-OFF VIEWS
# GDS, LEF, Liberty for each corner, netlist, SPEF and SDC of each level, under build/LEVEL/views.
views: slice-views top-views

# FULL SIGN-OFF
# Builds the slice to GDS with its views and runs the sign-off command on it, then does the same for the
# top, whose levels check reads the slice's run, and then runs every check of the project's own. The
# slice's sign-off does not wait for the top's build. Every step runs, and the last line counts the
# steps that failed.
SIGNOFF_STEPS = slice-views slice-signoff top-views top-signoff flat-timing clock-report slice-budgets \
    hold-buffers vt-share scan-shift four-state clock-gating clock-gating-faults idle-power sdc-check sdc-check-fault

signoff:
	@failed=0; \
	for step in $(SIGNOFF_STEPS); do \
	  echo "=== $$step"; \
	  $(MAKE) --no-print-directory $$step || { failed=$$((failed + 1)); echo "=== $$step FAILED"; }; \
	done; \
	echo "$$failed steps failed"; \
	test $$failed -eq 0

# SLICE ABSTRACT FOR THE TOP
# The top names the abstract's files by absolute path; the slice flow writes them together with abstract/STAGE.
$(abspath $(BUILD))/lpm_slice/abstract/lpm_slice%: $(BUILD)/lpm_slice/abstract/STAGE ;

# EARLY SIGN-OFF ON THE PLACED DATABASES
slice-early: $(BUILD)/lpm_slice/3_place.odb
	$(SIGNOFF) run signoff/lpm_slice.toml -j $(SIGNOFF_CORES) --early $< --out $(BUILD)/signoff/lpm_slice.early

top-early: $(BUILD)/lpm_top/3_place.odb
	$(SIGNOFF) run signoff/lpm_top.toml -j $(SIGNOFF_CORES) --early $< --out $(BUILD)/signoff/lpm_top.early

early: slice-early top-early

# CONTINUOUS INTEGRATION
flow-ci: slice-place slice-check slice-early top-place top-check top-early

CI_STEPS = lock model-test four-state clock-gating clock-gating-faults function-slice function-top slice-place slice-check slice-early top-place top-check top-early

# Every step runs, and the last line counts the steps that passed and failed. The top is placed on an
# abstract of the placed slice, so CI never routes.
ci:
	@passed=0; failed=0; \
	for step in $(CI_STEPS); do \
	  echo "=== $$step"; \
	  if $(MAKE) --no-print-directory $$step SLICE_ABSTRACT_STAGE=3_place; then passed=$$((passed + 1)); \
	  else failed=$$((failed + 1)); echo "=== $$step FAILED"; fi; \
	done; \
	echo "$$passed passed, $$failed failed"; \
	test $$failed -eq 0
