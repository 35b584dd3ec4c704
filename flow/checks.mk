# OWN CHECKS ON BOTH LEVELS
BUILD ?= build
PYTHON ?= python3
CHECK_BUILD ?= $(BUILD)/checks
CHECK_THREADS ?= 2

# Hand-off views of each level. Point these at other files to judge an earlier stage.
CHECK_TOP_NETLIST ?= $(BUILD)/lpm_top/views/lpm_top.v
CHECK_SLICE_NETLIST ?= $(BUILD)/lpm_slice/views/lpm_slice.v
CHECK_SLICE_LEF ?= $(BUILD)/lpm_slice/views/lpm_slice.lef
CHECK_TOP_SPEF_slow ?= $(BUILD)/lpm_top/views/lpm_top_slow.spef
CHECK_TOP_SPEF_fast ?= $(BUILD)/lpm_top/views/lpm_top_fast.spef
CHECK_SLICE_SPEF_slow ?= $(BUILD)/lpm_slice/views/lpm_slice_slow.spef
CHECK_SLICE_SPEF_fast ?= $(BUILD)/lpm_slice/views/lpm_slice_fast.spef

# Ideal clocks serve only a database without its tree, and no run on them passes.
CHECK_CLOCKS ?= propagated

CHECK_LEFS = $(wildcard $(FLOW_HOME)/platforms/asap7/lef/asap7sc7p5t_28_*_1x_220121a.lef) \
    $(FLOW_HOME)/platforms/asap7/lef/fakeram_256x128.lef $(FLOW_HOME)/platforms/asap7/lef/fakeram7_256x32.lef \
    $(CHECK_SLICE_LEF)

.PHONY: flat-timing clock-report slice-budgets hold-buffers vt-share sdc-check sdc-check-fault

# FLAT TIMING
# One sta session for each mode and corner. A session that finds a miss still writes its reports and exits with 2.
FLAT_RUNS := func_slow func_fast shift_slow shift_fast
FLAT_DIRS := $(addprefix $(CHECK_BUILD)/flat/,$(FLAT_RUNS))

FLAT_VIEWS = $(CHECK_TOP_NETLIST) $(CHECK_SLICE_NETLIST) \
    $(CHECK_TOP_SPEF_slow) $(CHECK_TOP_SPEF_fast) $(CHECK_SLICE_SPEF_slow) $(CHECK_SLICE_SPEF_fast)

# A missing view forces the run, so that the session names the file and fails.
.PHONY: flat-view-missing
flat-view-missing:

$(CHECK_BUILD)/flat/%/summary.txt: scripts/flat_timing.tcl constraints/lpm_top_func.sdc constraints/lpm_top_shift.sdc \
		$(wildcard $(FLAT_VIEWS)) $(if $(filter-out $(wildcard $(FLAT_VIEWS)),$(FLAT_VIEWS)),flat-view-missing)
	rm -f $@
	mkdir -p $(dir $@)
	env FLAT_MODE=$(word 1,$(subst _, ,$*)) FLAT_CORNER=$(word 2,$(subst _, ,$*)) FLAT_CLOCKS=$(CHECK_CLOCKS) \
	    FLAT_TOP_NETLIST=$(CHECK_TOP_NETLIST) FLAT_SLICE_NETLIST=$(CHECK_SLICE_NETLIST) \
	    FLAT_TOP_SPEF=$(CHECK_TOP_SPEF_$(word 2,$(subst _, ,$*))) \
	    FLAT_SLICE_SPEF=$(CHECK_SLICE_SPEF_$(word 2,$(subst _, ,$*))) \
	    FLAT_OUT=$(dir $@) \
	    sta -no_init -no_splash -threads $(CHECK_THREADS) -exit scripts/flat_timing.tcl > $(dir $@)sta.log 2>&1 \
	    || test $$? -eq 2 || { tail -n 3 $(dir $@)sta.log; exit 1; }
	test -f $@

flat-timing: $(addsuffix /summary.txt,$(FLAT_DIRS))
	@status=0; for summary in $^; do \
	  grep -H '_wns_ps\|_tns_ps\|_violations\|verdict' $$summary; \
	  grep -qx 'verdict met' $$summary || status=1; \
	done; exit $$status

# CLOCK INSERTION AND SKEW
clock-report: $(CHECK_BUILD)/flat/func_slow/summary.txt $(CHECK_BUILD)/flat/func_fast/summary.txt
	$(PYTHON) scripts/clock_report.py --report $(CHECK_BUILD)/clock_report.txt \
	    $(CHECK_BUILD)/flat/func_slow $(CHECK_BUILD)/flat/func_fast

# SLICE PORT BUDGETS
slice-budgets: $(addsuffix /summary.txt,$(FLAT_DIRS))
	$(PYTHON) scripts/slice_budgets.py --report $(CHECK_BUILD)/slice_budgets.txt signoff/lpm_slice.toml $(FLAT_DIRS)

# HOLD BUFFERS
hold-buffers:
	$(PYTHON) scripts/hold_buffers.py --lef $(CHECK_LEFS) \
	    --level $(CHECK_SLICE_NETLIST) --level $(CHECK_TOP_NETLIST)

# THRESHOLD VOLTAGE MIX
vt-share:
	$(PYTHON) scripts/vt_share.py --lef $(CHECK_LEFS) \
	    --level $(CHECK_SLICE_NETLIST) --level $(CHECK_TOP_NETLIST)

# HAND-OFF SDC
# Each plain SDC is read once in a fresh sta session on its level's views alone, and its coverage and worst
# slack are held to those of the views session that wrote it under the committed SDC.
CHECK_SLICE_LIB_slow ?= $(BUILD)/lpm_slice/views/lpm_slice_slow.lib
CHECK_SLICE_LIB_fast ?= $(BUILD)/lpm_slice/views/lpm_slice_fast.lib
CHECK_SDC_DIR_lpm_slice ?= $(BUILD)/lpm_slice/views
CHECK_SDC_DIR_lpm_top ?= $(BUILD)/lpm_top/views
CHECK_SDC_RECORD_lpm_slice ?= $(BUILD)/lpm_slice
CHECK_SDC_RECORD_lpm_top ?= $(BUILD)/lpm_top
SDC_RUNS := lpm_slice:func lpm_slice:shift lpm_top:func lpm_top:shift

# A session that fails leaves no record, and the verdict names the missing file.
# $(1) level, $(2) plain SDC, $(3) record of the session
define sdc_session
	rm -f $(3)
	env SDC_CHECK_LEVEL=$(1) SDC_CHECK_SDC=$(2) SDC_CHECK_OUT=$(3) \
	    SDC_CHECK_NETLIST=$(CHECK_$(if $(filter lpm_top,$(1)),TOP,SLICE)_NETLIST) \
	    SDC_CHECK_SPEF_slow=$(CHECK_$(if $(filter lpm_top,$(1)),TOP,SLICE)_SPEF_slow) \
	    SDC_CHECK_SPEF_fast=$(CHECK_$(if $(filter lpm_top,$(1)),TOP,SLICE)_SPEF_fast) \
	    SDC_CHECK_SLICE_LIB_slow=$(CHECK_SLICE_LIB_slow) SDC_CHECK_SLICE_LIB_fast=$(CHECK_SLICE_LIB_fast) \
	    sta -no_init -no_splash -threads $(CHECK_THREADS) -exit scripts/sdc_check.tcl > $(basename $(3)).log 2>&1 \
	    || tail -n 3 $(basename $(3)).log

endef

# $(1) level:mode
sdc_level = $(word 1,$(subst :, ,$(1)))
sdc_mode = $(word 2,$(subst :, ,$(1)))
sdc_plain = $(CHECK_SDC_DIR_$(call sdc_level,$(1)))/$(call sdc_level,$(1))_$(call sdc_mode,$(1)).sdc
sdc_record = $(CHECK_BUILD)/sdc/$(call sdc_level,$(1))_$(call sdc_mode,$(1)).txt
sdc_final = $(CHECK_SDC_RECORD_$(call sdc_level,$(1)))/views_sdc_$(call sdc_mode,$(1)).txt
sdc_run = --run $(call sdc_level,$(1)) $(call sdc_mode,$(1)) $(call sdc_plain,$(1)) $(call sdc_record,$(1)) $(call sdc_final,$(1))

sdc-check:
	mkdir -p $(CHECK_BUILD)/sdc
	$(foreach run,$(SDC_RUNS),$(call sdc_session,$(call sdc_level,$(run)),$(call sdc_plain,$(run)),$(call sdc_record,$(run))))
	$(PYTHON) scripts/sdc_check.py --report $(CHECK_BUILD)/sdc_check.txt $(foreach run,$(SDC_RUNS),$(call sdc_run,$(run)))

# The check must fail on copies of the slice's func SDC broken by tests/cases/sdc_check_bad_*.sed, for each
# fault planted there. A renamed reference pin stops the read, so the other faults sit in a copy of their own.
SDC_BAD := $(CHECK_BUILD)/sdc_bad

# $(1) name of the broken copy
define sdc_fault
	sed -f tests/cases/sdc_check_bad_$(1).sed $(call sdc_plain,lpm_slice:func) > $(SDC_BAD)/$(1).sdc
	$(call sdc_session,lpm_slice,$(SDC_BAD)/$(1).sdc,$(SDC_BAD)/$(1).txt)
	if $(PYTHON) scripts/sdc_check.py --report $(SDC_BAD)/$(1)_check.txt --run lpm_slice func $(SDC_BAD)/$(1).sdc \
	    $(SDC_BAD)/$(1).txt $(call sdc_final,lpm_slice:func) > /dev/null; then \
	    echo "sdc_check.py passed $(SDC_BAD)/$(1).sdc"; exit 1; fi
endef

sdc-check-fault:
	mkdir -p $(SDC_BAD)
	$(call sdc_fault,delay)
	grep -q "'set' is no SDC command" $(SDC_BAD)/delay_check.txt
	grep -q "no_input_delay 1 against 0" $(SDC_BAD)/delay_check.txt
	$(call sdc_fault,reference)
	grep -q "pin '[^']*/CLKX' not found" $(SDC_BAD)/reference_check.txt
	grep -q "CLKX is no register clock pin" $(SDC_BAD)/reference_check.txt
	@echo "sdc_check.py fails on each planted fault"
