BUILD ?= build
NUM_CORES ?= 4
PYTHON ?= python3
SIGNOFF ?= signoff
SIGNOFF_CORES ?= 8
export BUILD NUM_CORES

.PHONY: all ci model-test vectors lock function function-top function-slice early slice-early top-early flow-ci views signoff signoff-1.0 signoff-1.1 \
    signoff-1.2 clean

all: views

-include flow/lpm_slice.mk
-include flow/lpm_top.mk
-include flow/checks.mk
-include flow/sims.mk
-include flow/hash_select_sources.mk
-include flow/speed_1200_sources.mk
-include flow/hash_select.mk
-include flow/hash_select_checks.mk
-include flow/speed_1200.mk
-include flow/speed_1200_checks.mk
-include flow/write_keep_sources.mk
-include flow/write_keep.mk
-include flow/write_keep_checks.mk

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

# FULL SIGN-OFF OF RELEASE 1.0
# Builds both levels to GDS with their views, runs the sign-off command on each, every check of the
# project's own, and then the release runs of the sign-off command. Steps that share no input run side by
# side in two lanes, each step in its own make at a pinned thread count; a phase starts when both lanes of
# the one before have ended. Every step runs, its output goes to build/signoff_steps/STEP.log, and the
# last line counts the steps that failed.
#   phase 1: the slice to its views        | the simulations that need no layout
#   phase 2: the top to its views           | the slice's sign-off and release runs
#   phase 3: the top's sign-off run         | the own checks on the final views of both levels
#   phase 4: the top's release run
# The thread counts suit 15 cores: 12 for a flow with 3 beside it, 10 for the top's sign-off with the own
# checks beside it, 14 for the top's release run alone.
SIGNOFF_FLOW_CORES ?= 12
SIGNOFF_SIDE_CORES ?= 3
SIGNOFF_TOP_CORES ?= 10
SIGNOFF_RELEASE_CORES ?= 14
SIGNOFF_LOGS = $(BUILD)/signoff_steps

SIGNOFF_PHASE1_A = slice-views
SIGNOFF_PHASE1_B = four-state clock-gating clock-gating-faults
SIGNOFF_PHASE2_A = top-views
SIGNOFF_PHASE2_B = slice-signoff slice-release
SIGNOFF_PHASE3_A = top-signoff
SIGNOFF_PHASE3_B = flat-timing clock-report slice-budgets hold-buffers vt-share scan-shift idle-power \
    sdc-check sdc-check-fault
SIGNOFF_PHASE4_A = top-release

# $(1) steps, $(2) make arguments: the steps in order, each failure named in the list of failed steps
define signoff_lane
{ for step in $(1); do \
    echo "=== $$(date -u +%H:%M:%S) $$step"; \
    if $(MAKE) --no-print-directory $$step $(2) > $(SIGNOFF_LOGS)/$$step.log 2>&1; then \
      echo "=== $$(date -u +%H:%M:%S) $$step passed"; \
    else echo "=== $$(date -u +%H:%M:%S) $$step FAILED (tail of $(SIGNOFF_LOGS)/$$step.log)"; \
      tail -n 5 $(SIGNOFF_LOGS)/$$step.log; echo $$step >> $(SIGNOFF_LOGS)/failed; fi; \
  done; }
endef

signoff-1.0:
	@rm -rf $(SIGNOFF_LOGS); mkdir -p $(SIGNOFF_LOGS); touch $(SIGNOFF_LOGS)/failed; \
	echo "=== $$(date -u +%H:%M:%S) phase 1"; \
	$(call signoff_lane,$(SIGNOFF_PHASE1_A),SLICE_CORES=$(SIGNOFF_FLOW_CORES)) & \
	$(call signoff_lane,$(SIGNOFF_PHASE1_B),NUM_CORES=$(SIGNOFF_SIDE_CORES)); wait; \
	echo "=== $$(date -u +%H:%M:%S) phase 2"; \
	$(call signoff_lane,$(SIGNOFF_PHASE2_A),NUM_CORES=$(SIGNOFF_FLOW_CORES)) & \
	$(call signoff_lane,$(SIGNOFF_PHASE2_B),SLICE_CORES=$(SIGNOFF_SIDE_CORES)); wait; \
	echo "=== $$(date -u +%H:%M:%S) phase 3"; \
	$(call signoff_lane,$(SIGNOFF_PHASE3_A),NUM_CORES=$(SIGNOFF_TOP_CORES)) & \
	$(call signoff_lane,$(SIGNOFF_PHASE3_B),CHECK_THREADS=2 -j2); wait; \
	echo "=== $$(date -u +%H:%M:%S) phase 4"; \
	$(call signoff_lane,$(SIGNOFF_PHASE4_A),NUM_CORES=$(SIGNOFF_RELEASE_CORES)); \
	failed=$$(wc -l < $(SIGNOFF_LOGS)/failed); \
	echo "=== $$(date -u +%H:%M:%S) $$failed steps failed"; \
	test $$failed -eq 0

# FULL SIGN-OFF OF RELEASE 1.1 (make signoff-1.1)
# Release 1.0's databases are built as the start of the hash select ECO, both ECOs run, and the ECO's
# configurations are signed off and release-run, with every own check on the ECO build. Lanes and logs
# as for release 1.0.
#   phase 1: the released slice to its views    | the patched sources and their RTL simulations
#   phase 2: the released top to its views      | the slice ECO to its views, its sign-off and release runs
#   phase 3: the top ECO to its views
#   phase 4: the ECO top's sign-off run, then   | the own checks on the ECO build
#            its release run
HS_PHASE1_A = slice-views
HS_PHASE1_B = hash-select-sources hash-select-four-state hash-select-clock-gating hash-select-clock-gating-faults
HS_PHASE2_A = top-views
HS_PHASE2_B = slice-hash-select-views slice-hash-select-signoff slice-hash-select-release
HS_PHASE3_A = top-hash-select-views
HS_PHASE4_B = hash-select-checks
# Phase 2 runs the released top at 8 threads beside the slice ECO at 7, the count at which the ECO's
# working build was signed off (run record *Hash select ECO*, *Fifth pass*); at 3 threads beside the
# top at 12 the slice ECO alone would take most of the five hours. The slice ECO (about 1 h 20 min)
# ends before the top, so the ECO slice's sign-off and release runs follow it in the same lane. The
# top built at 8 threads is not release 1.0's own top (12 threads): it is the start that this run's
# clean build gives.
HS_TOP_FLOW_CORES ?= 8
HS_ECO_CORES ?= 7
# The top's ECO runs at 7 threads, as in the working build, alone in its phase. The own checks (about
# 20 minutes at 2 threads) end during the top's sign-off run (10 threads), so its release run that
# follows takes 12, the count of the working build's release run.
HS_TOP_ECO_CORES ?= 7
HS_TOP_RELEASE_CORES ?= 12

signoff-1.1:
	@rm -rf $(SIGNOFF_LOGS); mkdir -p $(SIGNOFF_LOGS); touch $(SIGNOFF_LOGS)/failed; \
	echo "=== $$(date -u +%H:%M:%S) phase 1"; \
	$(call signoff_lane,$(HS_PHASE1_A),SLICE_CORES=$(SIGNOFF_FLOW_CORES)) & \
	$(call signoff_lane,$(HS_PHASE1_B),NUM_CORES=$(SIGNOFF_SIDE_CORES)); wait; \
	echo "=== $$(date -u +%H:%M:%S) phase 2"; \
	$(call signoff_lane,$(HS_PHASE2_A),NUM_CORES=$(HS_TOP_FLOW_CORES)) & \
	$(call signoff_lane,$(HS_PHASE2_B),SLICE_CORES=$(HS_ECO_CORES)); wait; \
	echo "=== $$(date -u +%H:%M:%S) phase 3"; \
	$(call signoff_lane,$(HS_PHASE3_A),NUM_CORES=$(HS_TOP_ECO_CORES)); \
	echo "=== $$(date -u +%H:%M:%S) phase 4"; \
	{ $(call signoff_lane,top-hash-select-signoff,NUM_CORES=$(SIGNOFF_TOP_CORES)); \
	  $(call signoff_lane,top-hash-select-release,NUM_CORES=$(HS_TOP_RELEASE_CORES)); } & \
	$(call signoff_lane,$(HS_PHASE4_B),CHECK_THREADS=2 SIM_THREADS=2); wait; \
	failed=$$(wc -l < $(SIGNOFF_LOGS)/failed); \
	echo "=== $$(date -u +%H:%M:%S) $$failed steps failed"; \
	test $$failed -eq 0

# FULL SIGN-OFF OF RELEASE 1.2 (make signoff-1.2)
# Both levels are built afresh at 0.833 ns, both configurations are signed off and release-run, and every
# own check runs on the 1.2 build. Lanes and logs as for release 1.0.
#   phase 1: the slice to its views              | the 1.2 sources
#   phase 2: the top to its views                | the slice's sign-off and release runs
#   phase 3: the top's sign-off run, then        | the own checks on the 1.2 build
#            its release run
# The top's levels check reads the slice's sign-off run, which phase 2 ends with.
S1200_PHASE1_A = slice-1200-views
S1200_PHASE1_B = speed-1200-sources
S1200_PHASE2_A = top-1200-views
S1200_PHASE2_B = slice-1200-signoff slice-1200-release
S1200_PHASE3_B = speed-1200-checks
S1200_SLICE_SIDE_CORES ?= 4
S1200_TOP_FLOW_CORES ?= 10

signoff-1.2:
	@rm -rf $(SIGNOFF_LOGS); mkdir -p $(SIGNOFF_LOGS); touch $(SIGNOFF_LOGS)/failed; \
	echo "=== $$(date -u +%H:%M:%S) phase 1"; \
	$(call signoff_lane,$(S1200_PHASE1_A),SLICE_CORES=$(SIGNOFF_FLOW_CORES)) & \
	$(call signoff_lane,$(S1200_PHASE1_B),NUM_CORES=$(SIGNOFF_SIDE_CORES)); wait; \
	echo "=== $$(date -u +%H:%M:%S) phase 2"; \
	$(call signoff_lane,$(S1200_PHASE2_A),NUM_CORES=$(S1200_TOP_FLOW_CORES)) & \
	$(call signoff_lane,$(S1200_PHASE2_B),SLICE_CORES=$(S1200_SLICE_SIDE_CORES)); wait; \
	echo "=== $$(date -u +%H:%M:%S) phase 3"; \
	{ $(call signoff_lane,top-1200-signoff,NUM_CORES=$(SIGNOFF_TOP_CORES)); \
	  $(call signoff_lane,top-1200-release,NUM_CORES=$(HS_TOP_RELEASE_CORES)); } & \
	$(call signoff_lane,$(S1200_PHASE3_B),CHECK_THREADS=2 SIM_THREADS=2); wait; \
	failed=$$(wc -l < $(SIGNOFF_LOGS)/failed); \
	echo "=== $$(date -u +%H:%M:%S) $$failed steps failed"; \
	test $$failed -eq 0

# FULL SIGN-OFF OF RELEASE 1.3 (make signoff)
# Release 1.0's slice is built as the start of the hash select ECO, whose slice release 1.3 takes; the top
# is built afresh from the patched spine on that slice's abstract. Both configurations are signed off and
# release-run, with every own check on the 1.3 build. Lanes and logs as for release 1.0.
#   phase 1: the released slice to its views      | the 1.3 sources and their RTL simulations
#   phase 2: the slice ECO to its views            | the 1.3 top's function checks
#   phase 3: the 1.3 top to its views              | the slice ECO's sign-off and release runs
#   phase 4: the top's sign-off run, then          | the own checks on the 1.3 build
#            its release run
# The slice ECO runs at 7 threads and the top at 8, the counts of release 1.1's clean build, so that the
# slice is release 1.1's and the top is placed as in the working build.
WK_PHASE1_B = write-keep-sources write-keep-four-state write-keep-clock-gating write-keep-clock-gating-faults
WK_PHASE3_B = slice-hash-select-signoff slice-hash-select-release
WK_TOP_FLOW_CORES ?= 8
WK_SLICE_SIDE_CORES ?= 4

signoff:
	@rm -rf $(SIGNOFF_LOGS); mkdir -p $(SIGNOFF_LOGS); touch $(SIGNOFF_LOGS)/failed; \
	echo "=== $$(date -u +%H:%M:%S) phase 1"; \
	$(call signoff_lane,slice-views,SLICE_CORES=$(SIGNOFF_FLOW_CORES)) & \
	$(call signoff_lane,$(WK_PHASE1_B),NUM_CORES=$(SIGNOFF_SIDE_CORES)); wait; \
	echo "=== $$(date -u +%H:%M:%S) phase 2"; \
	$(call signoff_lane,slice-hash-select-views,SLICE_CORES=$(HS_ECO_CORES)) & \
	$(call signoff_lane,function-top-write-keep,SIGNOFF_CORES=$(WK_SLICE_SIDE_CORES)); wait; \
	echo "=== $$(date -u +%H:%M:%S) phase 3"; \
	$(call signoff_lane,top-write-keep-views,NUM_CORES=$(WK_TOP_FLOW_CORES)) & \
	$(call signoff_lane,$(WK_PHASE3_B),SLICE_CORES=$(WK_SLICE_SIDE_CORES)); wait; \
	echo "=== $$(date -u +%H:%M:%S) phase 4"; \
	{ $(call signoff_lane,top-write-keep-signoff,NUM_CORES=$(SIGNOFF_TOP_CORES)); \
	  $(call signoff_lane,top-write-keep-release,NUM_CORES=$(HS_TOP_RELEASE_CORES)); } & \
	$(call signoff_lane,write-keep-checks,CHECK_THREADS=2 SIM_THREADS=2); wait; \
	failed=$$(wc -l < $(SIGNOFF_LOGS)/failed); \
	echo "=== $$(date -u +%H:%M:%S) $$failed steps failed"; \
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

CI_STEPS = lock model-test four-state clock-gating clock-gating-faults function-slice function-top \
    hash-select-sources model-test-hash-select hash-select-four-state hash-select-clock-gating hash-select-clock-gating-faults \
    function-hash-select speed-1200-sources function-slice-1200 function-top-1200 speed-1200-write-keep-bench \
    write-keep-sources write-keep-four-state write-keep-clock-gating write-keep-bench function-top-write-keep \
    slice-place slice-check slice-early top-place top-check top-early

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
