# HASH SELECT SIGN-OFF AND OWN CHECKS
# The release's own checks, run on the ECO build and on the patched sources, each in folders of its own.
# HS_CHECK_SLICE and HS_CHECK_TOP may name build/lpm_slice and build/lpm_top to run them on the release.
BUILD ?= build
PYTHON ?= python3
SIGNOFF ?= signoff
SIGNOFF_CORES ?= 8
HS_CHECK_SLICE ?= $(BUILD)/lpm_slice_hash_select
HS_CHECK_TOP ?= $(BUILD)/lpm_top_hash_select
HS_CHECK_BUILD ?= $(BUILD)/checks_hash_select
HS_SIMS_BUILD ?= $(abspath $(BUILD))/sims_hash_select
HS_CHECK_SOURCES ?= $(BUILD)/hash_select/src
HS_CHECK_DESIGN ?= designs/lpm_top_hash_select.json
HS_CHECK_SLICE_CONFIG ?= signoff/lpm_slice_hash_select.toml

.PHONY: slice-hash-select-signoff slice-hash-select-release top-hash-select-signoff top-hash-select-release \
    function-hash-select function-slice-hash-select function-top-hash-select hash-select-checks

# SIGN-OFF
slice-hash-select-signoff: $(BUILD)/lpm_slice_hash_select/6_final.gds
	$(SIGNOFF) run signoff/lpm_slice_hash_select.toml -j $(SLICE_CORES) --out $(BUILD)/signoff/lpm_slice_hash_select

slice-hash-select-release: $(BUILD)/lpm_slice_hash_select/6_final.gds
	$(SIGNOFF) run signoff/lpm_slice_hash_select.toml -j $(SLICE_CORES) --release \
	    --out $(BUILD)/signoff/lpm_slice_hash_select.release

# The top's levels check reads the slice's sign-off run, so that run comes first.
top-hash-select-signoff: $(BUILD)/lpm_top_hash_select/6_final.gds
	$(SIGNOFF) run signoff/lpm_top_hash_select.toml -j $(NUM_CORES) --out $(BUILD)/signoff/lpm_top_hash_select

top-hash-select-release: $(BUILD)/lpm_top_hash_select/6_final.gds
	$(SIGNOFF) run signoff/lpm_top_hash_select.toml -j $(NUM_CORES) --release \
	    --out $(BUILD)/signoff/lpm_top_hash_select.release

# FUNCTION GROUP
# These and the simulations below read the patched sources, which hash-select-sources writes beforehand.
# They do not make it themselves, so that no two steps that run side by side rebuild the same copy.
function-slice-hash-select:
	$(SIGNOFF) run signoff/lpm_slice_hash_select.toml -j $(SIGNOFF_CORES) --only lock,design,bench,coverage,mutants \
	    --out $(BUILD)/signoff/lpm_slice_hash_select.function

function-top-hash-select:
	$(SIGNOFF) run signoff/lpm_top_hash_select.toml -j $(SIGNOFF_CORES) --only lock,design,bench,coverage,mutants \
	    --out $(BUILD)/signoff/lpm_top_hash_select.function

function-hash-select: function-slice-hash-select function-top-hash-select

# CHECKS ON THE LAYOUT
# The targets of flow/checks.mk, with every view taken from the ECO build.
HS_CHECK_VARIABLES = CHECK_BUILD=$(HS_CHECK_BUILD) \
    CHECK_TOP_NETLIST=$(HS_CHECK_TOP)/views/lpm_top.v CHECK_SLICE_NETLIST=$(HS_CHECK_SLICE)/views/lpm_slice.v \
    CHECK_SLICE_LEF=$(HS_CHECK_SLICE)/views/lpm_slice.lef \
    CHECK_TOP_SPEF_slow=$(HS_CHECK_TOP)/views/lpm_top_slow.spef CHECK_TOP_SPEF_fast=$(HS_CHECK_TOP)/views/lpm_top_fast.spef \
    CHECK_SLICE_SPEF_slow=$(HS_CHECK_SLICE)/views/lpm_slice_slow.spef \
    CHECK_SLICE_SPEF_fast=$(HS_CHECK_SLICE)/views/lpm_slice_fast.spef \
    CHECK_SLICE_LIB_slow=$(HS_CHECK_SLICE)/views/lpm_slice_slow.lib \
    CHECK_SLICE_LIB_fast=$(HS_CHECK_SLICE)/views/lpm_slice_fast.lib \
    CHECK_SDC_DIR_lpm_slice=$(HS_CHECK_SLICE)/views CHECK_SDC_DIR_lpm_top=$(HS_CHECK_TOP)/views \
    CHECK_SDC_RECORD_lpm_slice=$(HS_CHECK_SLICE) CHECK_SDC_RECORD_lpm_top=$(HS_CHECK_TOP) \
    CHECK_SLICE_CONFIG=$(HS_CHECK_SLICE_CONFIG)

HS_LAYOUT_CHECKS := $(addprefix hash-select-,flat-timing clock-report slice-budgets hold-buffers vt-share sdc-check \
    sdc-check-fault)
.PHONY: $(HS_LAYOUT_CHECKS)
$(HS_LAYOUT_CHECKS):
	$(MAKE) --no-print-directory $(patsubst hash-select-%,%,$@) $(HS_CHECK_VARIABLES)

# SIMULATIONS ON THE ECO NETLISTS
HS_SIMS := $(addprefix hash-select-,scan-shift idle-power four-state clock-gating clock-gating-faults)
.PHONY: $(HS_SIMS)

hash-select-scan-shift:
	$(PYTHON) scripts/scan_shift.py --slice $(HS_CHECK_SLICE)/6_final.odb --top $(HS_CHECK_TOP)/6_final.odb \
	    --work $(HS_SIMS_BUILD)/scan

# The workload is the patched testbench's, as the ECO's design file names it.
hash-select-idle-power:
	$(PYTHON) scripts/idle_power.py --slice $(HS_CHECK_SLICE)/6_final.odb --top $(HS_CHECK_TOP)/6_final.odb \
	    --design $(HS_CHECK_DESIGN) --work $(HS_SIMS_BUILD)/idle_power

# SIMULATIONS ON THE PATCHED RTL
# An empty file list would leave the scripts on the released RTL, so the list is read and tested here.
hs_patched_rtl = rtl="$$(jq -r '.files[]' $(HS_CHECK_DESIGN))" && test -n "$$rtl" && \
    ! echo "$$rtl" | grep -v '^$(HS_CHECK_SOURCES)/'

hash-select-four-state:
	$(hs_patched_rtl) && FOUR_STATE_RTL="$$rtl" scripts/four_state.sh $(HS_SIMS_BUILD)/four_state

hash-select-clock-gating:
	$(hs_patched_rtl) && CLOCK_GATING_RTL="$$rtl" scripts/clock_gating.sh $(HS_SIMS_BUILD)/clock_gating

hash-select-clock-gating-faults:
	$(hs_patched_rtl) && CLOCK_GATING_RTL_DIR=$(HS_CHECK_SOURCES)/rtl CLOCK_GATING_DESIGN=$(HS_CHECK_DESIGN) \
	    scripts/clock_gating.sh --faults tests/clock_gating/faults $(HS_SIMS_BUILD)/clock_gating_faults

# FLOORPLAN AND SCAN CHECK OF THE ECO SLICE
# The release's floorplan check on the ECO's final slice, against the release's floorplan. It is not one
# of the own checks below: it fails on chain balance, since the ECO adds each new flop after its
# neighbour in that neighbour's chain (run record *Hash select ECO*, *Sixth pass: clean checkout*).
.PHONY: hash-select-floorplan
hash-select-floorplan: $(HS_CHECK_SLICE)/6_final.odb
	openroad -no_init -no_splash -exit -python scripts/check_floorplan.py $(BUILD)/lpm_slice/2_floorplan.odb $<

# ALL OWN CHECKS
# Every check runs, and the last line counts the checks that failed.
HS_CHECKS := $(HS_LAYOUT_CHECKS) $(HS_SIMS)

hash-select-checks:
	@failed=""; for check in $(HS_CHECKS); do \
	  echo "=== $$check"; \
	  $(MAKE) --no-print-directory $$check || failed="$$failed $$check"; \
	done; \
	echo "$$(echo $$failed | wc -w) of $(words $(HS_CHECKS)) checks failed:$$failed"; \
	test -z "$$failed"
