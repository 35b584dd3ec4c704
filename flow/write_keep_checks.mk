# RELEASE 1.3 SIGN-OFF AND OWN CHECKS
# The release's own checks, run on the 1.3 build and on its patched sources through the hash select
# targets, each in folders of its own.
BUILD ?= build
SIGNOFF ?= signoff
SIGNOFF_CORES ?= 8
WK_CHECK_VARIABLES = HS_CHECK_TOP=$(BUILD)/lpm_top_write_keep HS_CHECK_BUILD=$(BUILD)/checks_write_keep \
    HS_SIMS_BUILD=$(abspath $(BUILD))/sims_write_keep HS_CHECK_SOURCES=$(BUILD)/write_keep/src \
    HS_CHECK_DESIGN=designs/lpm_top_write_keep.json CHECK_TOP_SDC_func=constraints/lpm_top_write_keep_func.sdc \
    CHECK_TOP_SDC_shift=constraints/lpm_top_write_keep_shift.sdc

.PHONY: top-write-keep-signoff top-write-keep-release function-top-write-keep write-keep-checks \
    write-keep-top-floorplan

# SIGN-OFF
# The top's levels check reads the slice's sign-off run (slice-hash-select-signoff), so that run comes first.
top-write-keep-signoff: $(BUILD)/lpm_top_write_keep/6_final.gds
	$(SIGNOFF) run signoff/lpm_top_write_keep.toml -j $(NUM_CORES) --out $(BUILD)/signoff/lpm_top_write_keep

top-write-keep-release: $(BUILD)/lpm_top_write_keep/6_final.gds
	$(SIGNOFF) run signoff/lpm_top_write_keep.toml -j $(NUM_CORES) --release \
	    --out $(BUILD)/signoff/lpm_top_write_keep.release

# FUNCTION GROUP
# Reads the patched sources, which write-keep-sources writes beforehand.
function-top-write-keep:
	$(SIGNOFF) run signoff/lpm_top_write_keep.toml -j $(SIGNOFF_CORES) --only lock,design,bench,coverage,mutants \
	    --out $(BUILD)/signoff/lpm_top_write_keep.function

# OWN CHECKS
# The hash select targets, with the top, the sources and the design file of release 1.3.
WK_CHECKS := $(addprefix write-keep-,flat-timing clock-report slice-budgets hold-buffers vt-share sdc-check \
    sdc-check-fault scan-shift idle-power four-state clock-gating clock-gating-faults)
.PHONY: $(WK_CHECKS)
$(WK_CHECKS):
	$(MAKE) --no-print-directory $(patsubst write-keep-%,hash-select-%,$@) $(WK_CHECK_VARIABLES)

# The write keep bench by itself, on the patched sources. The sign-off command runs it only inside its coverage
# and mutant checks, which count a failing run as an error and not as a caught fault, so its planted fault is
# judged by this target.
.PHONY: write-keep-bench
write-keep-bench:
	scripts/write_keep_bench.sh $(abspath $(BUILD))/sims_write_keep/write_keep_bench

# The release's floorplan and scan check of the top, on the 1.3 top's floorplan and placement.
write-keep-top-floorplan:
	openroad -no_init -no_splash -exit -python scripts/check_floorplan.py \
	    $(BUILD)/lpm_top_write_keep/2_floorplan.odb $(BUILD)/lpm_top_write_keep/3_place.odb

# Every check runs, and the last line counts the checks that failed.
WK_ALL_CHECKS := $(WK_CHECKS) write-keep-bench write-keep-top-floorplan

write-keep-checks:
	@failed=""; for check in $(WK_ALL_CHECKS); do \
	  echo "=== $$check"; \
	  $(MAKE) --no-print-directory $$check || failed="$$failed $$check"; \
	done; \
	echo "$$(echo $$failed | wc -w) of $(words $(WK_ALL_CHECKS)) checks failed:$$failed"; \
	test -z "$$failed"
