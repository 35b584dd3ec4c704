# SPEED GRADE 1.2 GHZ SIGN-OFF AND OWN CHECKS
# The project's own checks on the 1.2 build and on its RTL copy, each in folders of its own.
# S1200_CHECK_SLICE and S1200_CHECK_TOP may name other builds of the grade.
BUILD ?= build
PYTHON ?= python3
SIGNOFF ?= signoff
SIGNOFF_CORES ?= 8
S1200_CHECK_SLICE ?= $(BUILD)/lpm_slice_1200
S1200_CHECK_TOP ?= $(BUILD)/lpm_top_1200
S1200_CHECK_BUILD ?= $(BUILD)/checks_1200
S1200_SIMS_BUILD ?= $(abspath $(BUILD))/sims_1200
S1200_CHECK_SOURCES ?= $(BUILD)/speed_1200/src
S1200_CHECK_DESIGN ?= designs/lpm_top_1200.json
S1200_CHECK_SLICE_CONFIG ?= signoff/lpm_slice_1200.toml

.PHONY: slice-1200-signoff slice-1200-release top-1200-signoff top-1200-release \
    function-slice-1200 function-top-1200 function-1200 speed-1200-checks

# SIGN-OFF
slice-1200-signoff: $(BUILD)/lpm_slice_1200/6_final.gds
	$(SIGNOFF) run signoff/lpm_slice_1200.toml -j $(SLICE_CORES) --out $(BUILD)/signoff/lpm_slice_1200

slice-1200-release: $(BUILD)/lpm_slice_1200/6_final.gds
	$(SIGNOFF) run signoff/lpm_slice_1200.toml -j $(SLICE_CORES) --release --out $(BUILD)/signoff/lpm_slice_1200.release

# The top's levels check reads the slice's sign-off run, so that run comes first.
top-1200-signoff: $(BUILD)/lpm_top_1200/6_final.gds
	$(SIGNOFF) run signoff/lpm_top_1200.toml -j $(NUM_CORES) --out $(BUILD)/signoff/lpm_top_1200

top-1200-release: $(BUILD)/lpm_top_1200/6_final.gds
	$(SIGNOFF) run signoff/lpm_top_1200.toml -j $(NUM_CORES) --release --out $(BUILD)/signoff/lpm_top_1200.release

# FUNCTION GROUP
# These and the RTL simulations below read the RTL copy, which speed-1200-sources writes beforehand.
function-slice-1200:
	$(SIGNOFF) run signoff/lpm_slice_1200.toml -j $(SIGNOFF_CORES) --only lock,design,bench,coverage,mutants \
	    --out $(BUILD)/signoff/lpm_slice_1200.function

function-top-1200:
	$(SIGNOFF) run signoff/lpm_top_1200.toml -j $(SIGNOFF_CORES) --only lock,design,bench,coverage,mutants \
	    --out $(BUILD)/signoff/lpm_top_1200.function

function-1200: function-slice-1200 function-top-1200

# CHECKS ON THE LAYOUT
# The targets of flow/checks.mk, with every view taken from the 1.2 build and the top timed flat under
# the 1.2 SDCs. The slice budgets come from the 1.2 slice configuration, whose clock is 0.833 ns.
S1200_CHECK_VARIABLES = CHECK_BUILD=$(S1200_CHECK_BUILD) \
    CHECK_TOP_NETLIST=$(S1200_CHECK_TOP)/views/lpm_top.v CHECK_SLICE_NETLIST=$(S1200_CHECK_SLICE)/views/lpm_slice.v \
    CHECK_SLICE_LEF=$(S1200_CHECK_SLICE)/views/lpm_slice.lef \
    CHECK_TOP_SPEF_slow=$(S1200_CHECK_TOP)/views/lpm_top_slow.spef \
    CHECK_TOP_SPEF_fast=$(S1200_CHECK_TOP)/views/lpm_top_fast.spef \
    CHECK_SLICE_SPEF_slow=$(S1200_CHECK_SLICE)/views/lpm_slice_slow.spef \
    CHECK_SLICE_SPEF_fast=$(S1200_CHECK_SLICE)/views/lpm_slice_fast.spef \
    CHECK_SLICE_LIB_slow=$(S1200_CHECK_SLICE)/views/lpm_slice_slow.lib \
    CHECK_SLICE_LIB_fast=$(S1200_CHECK_SLICE)/views/lpm_slice_fast.lib \
    CHECK_SDC_DIR_lpm_slice=$(S1200_CHECK_SLICE)/views CHECK_SDC_DIR_lpm_top=$(S1200_CHECK_TOP)/views \
    CHECK_SDC_RECORD_lpm_slice=$(S1200_CHECK_SLICE) CHECK_SDC_RECORD_lpm_top=$(S1200_CHECK_TOP) \
    CHECK_TOP_SDC_func=constraints/lpm_top_1200_func.sdc CHECK_TOP_SDC_shift=constraints/lpm_top_1200_shift.sdc \
    CHECK_SLICE_CONFIG=$(S1200_CHECK_SLICE_CONFIG)

S1200_LAYOUT_CHECKS := $(addprefix speed-1200-,flat-timing clock-report slice-budgets hold-buffers vt-share sdc-check \
    sdc-check-fault)
.PHONY: $(S1200_LAYOUT_CHECKS)
$(S1200_LAYOUT_CHECKS):
	$(MAKE) --no-print-directory $(patsubst speed-1200-%,%,$@) $(S1200_CHECK_VARIABLES)

# SIMULATIONS ON THE 1.2 NETLISTS
# Every top chain holds its slice chain or spine flops and two pipeline registers.
S1200_SIMS := $(addprefix speed-1200-,scan-shift idle-power four-state clock-gating clock-gating-faults write-keep-bench)
.PHONY: $(S1200_SIMS)

speed-1200-scan-shift:
	$(PYTHON) scripts/scan_shift.py --slice $(S1200_CHECK_SLICE)/6_final.odb --top $(S1200_CHECK_TOP)/6_final.odb \
	    --balance 1 --pipeline 2 --work $(S1200_SIMS_BUILD)/scan

# The clocks, the functional SDC and the workload are the 1.2 design file's, so the run is at 0.833 ns.
speed-1200-idle-power:
	$(PYTHON) scripts/idle_power.py --slice $(S1200_CHECK_SLICE)/6_final.odb --top $(S1200_CHECK_TOP)/6_final.odb \
	    --design $(S1200_CHECK_DESIGN) --work $(S1200_SIMS_BUILD)/idle_power

# SIMULATIONS ON THE 1.2 RTL
# An empty file list would leave the scripts on the released RTL, so the list is read and tested here.
s1200_rtl = rtl="$$(jq -r '.files[]' $(S1200_CHECK_DESIGN))" && test -n "$$rtl" && \
    ! echo "$$rtl" | grep -v '^$(S1200_CHECK_SOURCES)/'

speed-1200-four-state:
	$(s1200_rtl) && FOUR_STATE_RTL="$$rtl" scripts/four_state.sh $(S1200_SIMS_BUILD)/four_state

speed-1200-clock-gating:
	$(s1200_rtl) && CLOCK_GATING_RTL="$$rtl" scripts/clock_gating.sh $(S1200_SIMS_BUILD)/clock_gating

speed-1200-clock-gating-faults:
	$(s1200_rtl) && CLOCK_GATING_RTL_DIR=$(S1200_CHECK_SOURCES)/rtl CLOCK_GATING_DESIGN=$(S1200_CHECK_DESIGN) \
	    scripts/clock_gating.sh --faults tests/clock_gating/faults $(S1200_SIMS_BUILD)/clock_gating_faults

# Kept writes against ring and core resets, at the grade's clock.
speed-1200-write-keep-bench:
	scripts/write_keep_bench.sh $(S1200_SIMS_BUILD)/write_keep_bench $(S1200_CHECK_SOURCES) $(S1200_CHECK_DESIGN) 0.833

# FLOORPLAN AND SCAN CHECKS
# The 1.2 slice keeps release 1.1's core, so its utilization at the floorplan is what the new synthesis
# fills in that outline and not the 53% that sized the release's core. Release 1.1's RTL at 0.833 ns
# filled 53.45% of it in the trial, whose global route then showed no overflow.
S1200_SLICE_UTILIZATION ?= 53.0 54.0
S1200_FLOORPLAN_CHECK = openroad -no_init -no_splash -exit -python scripts/check_floorplan.py
S1200_CHECKS_FLOORPLAN := $(addprefix speed-1200-,slice-floorplan top-floorplan top-floorplan-fault)
.PHONY: $(S1200_CHECKS_FLOORPLAN)

speed-1200-slice-floorplan:
	$(S1200_FLOORPLAN_CHECK) --utilization $(S1200_SLICE_UTILIZATION) \
	    $(S1200_CHECK_SLICE)/2_floorplan.odb $(S1200_CHECK_SLICE)/3_place.odb

speed-1200-top-floorplan:
	$(S1200_FLOORPLAN_CHECK) --scan-pipeline $(S1200_CHECK_TOP)/2_floorplan.odb $(S1200_CHECK_TOP)/3_place.odb

# The check must fail on a copy whose tail register of chain 5 is taken out of its chain.
speed-1200-top-floorplan-fault:
	mkdir -p $(S1200_CHECK_BUILD)
	rm -f $(S1200_CHECK_BUILD)/3_place_pipeline_bad.odb
	env FROM_ODB=$(S1200_CHECK_TOP)/3_place.odb BAD_ODB=$(S1200_CHECK_BUILD)/3_place_pipeline_bad.odb \
	    openroad -no_init -no_splash -exit tests/cases/scan_pipeline_bad.tcl
	if $(S1200_FLOORPLAN_CHECK) --scan-pipeline $(S1200_CHECK_TOP)/2_floorplan.odb \
	    $(S1200_CHECK_BUILD)/3_place_pipeline_bad.odb > $(S1200_CHECK_BUILD)/floorplan_pipeline_bad.log; then \
	  echo "check_floorplan.py passed a top whose chain 5 skips its tail register"; exit 1; fi
	grep -E '^FAIL slice scan chains: .*chain 5: ' $(S1200_CHECK_BUILD)/floorplan_pipeline_bad.log

# ALL OWN CHECKS
# Every check runs, and the last line counts the checks that failed.
S1200_CHECKS := $(S1200_LAYOUT_CHECKS) $(S1200_SIMS) $(S1200_CHECKS_FLOORPLAN)

speed-1200-checks:
	@failed=""; for check in $(S1200_CHECKS); do \
	  echo "=== $$check"; \
	  $(MAKE) --no-print-directory $$check || failed="$$failed $$check"; \
	done; \
	echo "$$(echo $$failed | wc -w) of $(words $(S1200_CHECKS)) checks failed:$$failed"; \
	test -z "$$failed"
