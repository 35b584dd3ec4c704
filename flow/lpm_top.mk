# TOP FLOW SETTINGS
BUILD ?= build
NUM_CORES ?= 4
TOP_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)
TOP_BUILD := $(abspath $(BUILD))/lpm_top
TOP_ABSTRACT ?= $(abspath $(BUILD))/lpm_slice/abstract
TOP_SDC := $(TOP_ROOT)/constraints/lpm_top_func.sdc
TOP_SHIFT_SDC := $(TOP_ROOT)/constraints/lpm_top_shift.sdc
TOP_DESIGN ?= designs/lpm_top.json
TOP_SLICE_DESIGN ?= designs/lpm_slice.json

# A speed grade replays an earlier release's outline, slice places and pins, trims after its ECO the
# delay cells that hold repair left beyond the routed top's need, and mends its last hold misses by
# endpoint.
TOP_FOOTPRINT ?=
TOP_TRIM_DELAY_CELLS ?= 0
TOP_HOLD_BY_ENDPOINT ?= 0
# Release 1.3 gives each slice's rst_n port a stronger driver in the ECO, and the grade moves a split clock
# leaf's buffer to the registers that it keeps.
TOP_SLICE_RESET_DRIVER ?=
TOP_LEAF_BUFFER_MOVE ?= 0
TOP_SCRIPTS := $(TOP_ROOT)/flow/scripts
TOP_DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7_75t_*

# The platform sets DONT_USE_CELLS with '=', so DFFHQx4 (no scan twin) is barred from the command line.
TOP_ORFS = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile -C $(FLOW_HOME) \
	DESIGN_CONFIG=$(TOP_ROOT)/flow/lpm_top/config.mk \
	WORK_HOME=$(TOP_BUILD)/orfs \
	SLICE_ABSTRACT=$(TOP_ABSTRACT) \
	NUM_CORES=$(NUM_CORES) \
	DONT_USE_CELLS='$(TOP_DONT_USE)' \
	'VERILOG_FILES=$(addprefix $(TOP_ROOT)/,$(TOP_RTL))' SDC_FILE=$(TOP_SDC)
TOP_ORFS_RESULTS = $(TOP_BUILD)/orfs/results/asap7/lpm_top/base

TOP_OPENROAD = env TOP_BUILD=$(TOP_BUILD) SLICE_ABSTRACT=$(TOP_ABSTRACT) TOP_SDC=$(TOP_SDC) \
	$(if $(TOP_FOOTPRINT),FOOTPRINT=$(abspath $(TOP_FOOTPRINT))) TOP_TRIM_DELAY_CELLS=$(TOP_TRIM_DELAY_CELLS) \
	TOP_HOLD_BY_ENDPOINT=$(TOP_HOLD_BY_ENDPOINT) TOP_SLICE_RESET_DRIVER=$(TOP_SLICE_RESET_DRIVER) \
	TOP_LEAF_BUFFER_MOVE=$(TOP_LEAF_BUFFER_MOVE) \
	PLATFORM_DIR=$(FLOW_HOME)/platforms/asap7 \
	openroad -no_init -no_splash -threads $(NUM_CORES) -exit

# SLICE ABSTRACT
# Synthesis, floorplan and placement see the slice through its pins and obstructions, and the stages from
# the clock tree on through its timing views. A new view of the routed slice therefore reruns the top from
# its clock tree, and a new LEF from synthesis.
TOP_SLICE_LEF = $(TOP_ABSTRACT)/lpm_slice.lef
TOP_SLICE_LIBS = $(TOP_ABSTRACT)/lpm_slice_slow.lib $(TOP_ABSTRACT)/lpm_slice_fast.lib
TOP_SLICE_TYPICAL = $(TOP_ABSTRACT)/lpm_slice_typical.lib
TOP_SLICE_CLOCK = $(foreach corner,slow typical fast,$(TOP_ABSTRACT)/lpm_slice_clock_$(corner).txt)
TOP_SLICE_GDS ?= $(abspath $(BUILD))/lpm_slice/6_final.gds

# CONTENT STAMPS
# A stamp holds the digest of each input and is rewritten only when one changes, so a stage reruns on new
# content and not on a new date. Paths are left out of the digest, so the abstract may be read from a copy.
define top_stamp
	@mkdir -p $(dir $@)
	@new=$@.new.$$$$; { for file in $(1); do sha256sum < $$file || exit 1; done; echo '$(2)'; } > $$new || { rm -f $$new; exit 1; }; \
	if cmp -s $$new $@; then rm $$new; else mv $$new $@; echo "$(notdir $@): inputs changed"; fi
endef

TOP_RTL := $(filter-out $(shell jq -r '.files[]' $(TOP_ROOT)/$(TOP_SLICE_DESIGN)), \
	$(shell jq -r '.files[]' $(TOP_ROOT)/$(TOP_DESIGN)))
TOP_SETUP := $(addprefix $(TOP_SCRIPTS)/,top_setup.tcl top_clock.tcl)

.PHONY: lpm-top-always
lpm-top-always:

# The slice abstract is a prerequisite here, so that the slice flow writes it before the first stamp reads it.
$(TOP_BUILD)/synth.stamp: $(TOP_SLICE_LEF) lpm-top-always
	$(call top_stamp,$(addprefix $(TOP_ROOT)/,$(TOP_RTL)) $(TOP_ROOT)/flow/lpm_top/config.mk $(TOP_SCRIPTS)/synth.tcl \
		$(TOP_SDC) $(TOP_SLICE_LEF),dont_use=$(TOP_DONT_USE))

$(TOP_BUILD)/floorplan.stamp: $(TOP_BUILD)/1_synth.v lpm-top-always
	$(call top_stamp,$< $(TOP_SDC) $(TOP_SLICE_LEF) $(TOP_SCRIPTS)/top_load.tcl $(TOP_SCRIPTS)/top_floorplan.tcl \
		$(if $(TOP_FOOTPRINT),$(TOP_FOOTPRINT) $(TOP_SCRIPTS)/footprint.tcl))

# Placement times the slice by its slow view too, but only to repair the spine by an estimate that the
# clock tree stage repeats, so a new view does not move the placement.
$(TOP_BUILD)/place.stamp: $(TOP_BUILD)/2_floorplan.odb lpm-top-always
	$(call top_stamp,$< $(TOP_SDC) $(TOP_SCRIPTS)/top_load.tcl $(TOP_SCRIPTS)/top_place.tcl)

$(TOP_BUILD)/cts.stamp: $(TOP_BUILD)/3_place.odb lpm-top-always
	$(call top_stamp,$< $(TOP_SDC) $(TOP_SLICE_LIBS) $(TOP_SETUP) $(TOP_SCRIPTS)/top_cts.tcl)

$(TOP_BUILD)/grt.stamp: $(TOP_BUILD)/4_cts.odb lpm-top-always
	$(call top_stamp,$< $(TOP_SDC) $(TOP_SLICE_LIBS) $(TOP_SETUP) $(TOP_SCRIPTS)/top_grt.tcl)

$(TOP_BUILD)/route.stamp: $(TOP_BUILD)/5_1_grt.odb lpm-top-always
	$(call top_stamp,$< $(TOP_SCRIPTS)/top_setup.tcl $(TOP_SCRIPTS)/top_droute.tcl)

$(TOP_BUILD)/extract.stamp: $(TOP_BUILD)/5_route.odb lpm-top-always
	$(call top_stamp,$< $(TOP_SETUP) $(TOP_SCRIPTS)/top_final.tcl)

$(TOP_BUILD)/eco.stamp: $(TOP_BUILD)/5_2_route.odb lpm-top-always
	$(call top_stamp,$< $(TOP_BUILD)/5_2_route_slow.spef $(TOP_BUILD)/5_2_route_fast.spef $(TOP_SDC) $(TOP_SLICE_LIBS) \
		$(TOP_SLICE_TYPICAL) $(TOP_SLICE_CLOCK) $(TOP_SETUP) $(TOP_SCRIPTS)/top_scene.tcl $(TOP_SCRIPTS)/top_eco.tcl \
		$(TOP_SCRIPTS)/route_retry.tcl $(TOP_SCRIPTS)/route_retry_session.tcl,$(if $(TOP_SLICE_RESET_DRIVER),reset_driver=$(TOP_SLICE_RESET_DRIVER))$(if $(filter 1,$(TOP_LEAF_BUFFER_MOVE)), leaf_buffer_move=1))

$(TOP_BUILD)/trim.stamp: $(TOP_BUILD)/5_3_eco.odb lpm-top-always
	$(call top_stamp,$< $(TOP_SDC) $(TOP_SLICE_LIBS) $(TOP_SLICE_TYPICAL) $(TOP_SLICE_CLOCK) $(TOP_SETUP) \
		$(TOP_SCRIPTS)/top_final.tcl $(TOP_SCRIPTS)/top_scene.tcl $(TOP_SCRIPTS)/top_trim.tcl \
		$(TOP_SCRIPTS)/route_retry.tcl $(TOP_SCRIPTS)/route_retry_session.tcl)

# The final stage takes the trimmed ECO where the grade trims delay cells.
TOP_FINAL_IN = $(if $(filter 1,$(TOP_TRIM_DELAY_CELLS)),5_4_trim,5_3_eco)

$(TOP_BUILD)/final.stamp: $(TOP_BUILD)/$(TOP_FINAL_IN).odb lpm-top-always
	$(call top_stamp,$< $(TOP_SDC) $(TOP_SLICE_LIBS) $(TOP_SLICE_TYPICAL) $(TOP_SLICE_CLOCK) $(TOP_SETUP) \
		$(TOP_SCRIPTS)/top_final.tcl $(TOP_SCRIPTS)/top_scene.tcl $(TOP_SCRIPTS)/top_hold.tcl,$(if $(filter 1,$(TOP_HOLD_BY_ENDPOINT)),hold_by_endpoint=1))

$(TOP_BUILD)/gds.stamp: $(TOP_BUILD)/6_final.odb lpm-top-always
	$(call top_stamp,$(TOP_BUILD)/6_final.def $(TOP_SLICE_LEF) $(TOP_SLICE_GDS))

$(TOP_BUILD)/views.stamp: $(TOP_BUILD)/6_final.gds lpm-top-always
	$(call top_stamp,$(TOP_BUILD)/6_final.odb $(TOP_BUILD)/6_final_slow.spef $(TOP_BUILD)/6_final_fast.spef $(TOP_SDC) \
		$(TOP_SHIFT_SDC) $(TOP_SLICE_LIBS) $(TOP_SLICE_TYPICAL) $(TOP_SCRIPTS)/top_setup.tcl \
		$(TOP_SCRIPTS)/top_views.tcl $(TOP_SCRIPTS)/write_sdc.tcl)

.PHONY: top-synth top-floorplan top-place top-bumps
top-synth: $(TOP_BUILD)/1_synth.v
top-floorplan: $(TOP_BUILD)/2_floorplan.odb
top-place: $(TOP_BUILD)/3_place.odb

# SYNTHESIS
$(TOP_BUILD)/1_synth.v: $(TOP_BUILD)/synth.stamp
	rm -f $@
	$(TOP_ORFS) clean_synth
	$(TOP_ORFS) synth
	cp $(TOP_ORFS_RESULTS)/1_2_yosys.v $@
	cp $(TOP_BUILD)/orfs/reports/asap7/lpm_top/base/synth_stat.txt $(TOP_BUILD)/synth_stat.txt

# FLOORPLAN
$(TOP_BUILD)/2_floorplan.odb: $(TOP_BUILD)/floorplan.stamp
	rm -f $@
	$(TOP_OPENROAD) -log $(TOP_BUILD)/2_floorplan.log $(TOP_SCRIPTS)/top_floorplan.tcl
	test -f $@

# PLACEMENT
$(TOP_BUILD)/3_place.odb: $(TOP_BUILD)/place.stamp
	rm -f $@
	$(TOP_OPENROAD) -log $(TOP_BUILD)/3_place.log $(TOP_SCRIPTS)/top_place.tcl
	test -f $@

# BUMP SOURCES FOR SIGN-OFF
top-bumps: $(TOP_BUILD)/2_floorplan.odb
	$(TOP_OPENROAD) $(TOP_SCRIPTS)/top_bumps.tcl
	@echo "bump sources written to $(TOP_BUILD)/bumps.toml"

# CLOCK TREE
.PHONY: top-cts top-grt top-route top-eco top-final top-gds top-views
top-cts: $(TOP_BUILD)/4_cts.odb
top-grt: $(TOP_BUILD)/5_1_grt.odb
top-route: $(TOP_BUILD)/5_route.odb
top-eco: $(TOP_BUILD)/5_3_eco.odb
top-final: $(TOP_BUILD)/6_final.odb
top-gds: $(TOP_BUILD)/6_final.gds

$(TOP_BUILD)/4_cts.odb: $(TOP_BUILD)/cts.stamp
	rm -f $@
	$(TOP_OPENROAD) -log $(TOP_BUILD)/4_cts.log $(TOP_SCRIPTS)/top_cts.tcl
	test -f $@

# ROUTING
$(TOP_BUILD)/5_1_grt.odb: $(TOP_BUILD)/grt.stamp
	rm -f $@
	$(TOP_OPENROAD) -log $(TOP_BUILD)/5_1_grt.log $(TOP_SCRIPTS)/top_grt.tcl
	test -f $@

$(TOP_BUILD)/5_route.odb: $(TOP_BUILD)/route.stamp
	rm -f $@
	$(TOP_OPENROAD) -log $(TOP_BUILD)/5_2_route.log $(TOP_SCRIPTS)/top_droute.tcl
	test -f $@

# ECO ON THE ROUTED TOP
# The routed top is extracted once, then the ECO rebalances the branches against the current slice view,
# repairs, and routes the change.
$(TOP_BUILD)/5_2_route.odb $(TOP_BUILD)/5_2_route_slow.spef $(TOP_BUILD)/5_2_route_fast.spef &: $(TOP_BUILD)/extract.stamp
	rm -f $(TOP_BUILD)/5_2_route.odb
	env TOP_STAGE_IN=5_route TOP_STAGE_OUT=5_2_route $(TOP_OPENROAD) -log $(TOP_BUILD)/5_2_extract.log $(TOP_SCRIPTS)/top_final.tcl
	test -f $(TOP_BUILD)/5_2_route.odb

$(TOP_BUILD)/5_3_eco.odb: $(TOP_BUILD)/eco.stamp
	rm -f $@
	$(TOP_OPENROAD) -log $(TOP_BUILD)/5_3_eco.log $(TOP_SCRIPTS)/top_eco.tcl
	test -f $@

# DELAY CELLS OVER THE HOLD NEED
# The routed ECO is extracted, the delay cells beyond its hold need come out on paths near a setup miss,
# and their nets are routed again.
$(TOP_BUILD)/5_4_trim.odb: $(TOP_BUILD)/trim.stamp
	rm -f $@
	env TOP_STAGE_IN=5_3_eco TOP_STAGE_OUT=5_4_extract $(TOP_OPENROAD) -log $(TOP_BUILD)/5_4_extract.log $(TOP_SCRIPTS)/top_final.tcl
	$(TOP_OPENROAD) -log $(TOP_BUILD)/5_4_trim.log $(TOP_SCRIPTS)/top_trim.tcl
	test -f $@

# FINAL DATABASE, NETLIST AND PARASITICS
$(TOP_BUILD)/6_final.odb $(TOP_BUILD)/6_final.def $(TOP_BUILD)/6_final.v \
		$(TOP_BUILD)/6_final_slow.spef $(TOP_BUILD)/6_final_fast.spef &: $(TOP_BUILD)/final.stamp
	rm -f $(TOP_BUILD)/6_final.odb
	env TOP_STAGE_IN=$(TOP_FINAL_IN) TOP_STAGE_OUT=6_final $(TOP_OPENROAD) -log $(TOP_BUILD)/6_final.log $(TOP_SCRIPTS)/top_final.tcl
	env TOP_STAGE_OUT=6_final $(TOP_OPENROAD) -log $(TOP_BUILD)/6_hold.log $(TOP_SCRIPTS)/top_hold.tcl
	test -f $(TOP_BUILD)/6_final.odb

# GDS
# The DEF is streamed through the platform's KLayout technology with the cells kept as instances of their
# own GDS, and the routed slice enters as a child cell from its own GDS. The fakeram macros inside it have no
# layout and stay empty cells.
TOP_LYT := $(TOP_BUILD)/klayout/lpm_top.lyt
TOP_PLATFORM := $(FLOW_HOME)/platforms/asap7
TOP_GDS_FILES := $(TOP_PLATFORM)/gds/asap7sc7p5t_28_R_220121a.gds $(TOP_PLATFORM)/gds/asap7sc7p5t_28_L_220121a.gds

$(TOP_BUILD)/6_final.gds: $(TOP_BUILD)/gds.stamp
	rm -f $@
	mkdir -p $(dir $(TOP_LYT))
	cp $(TOP_PLATFORM)/lef/asap7_tech_1x_201209.lef $(dir $(TOP_LYT))/tech.lef
	$(PYTHON_EXE) $(FLOW_HOME)/util/generate_klayout_tech.py --template $(TOP_PLATFORM)/KLayout/asap7.lyt \
		--output $(TOP_LYT) --lef-files $(dir $(TOP_LYT))/tech.lef \
		$(TOP_PLATFORM)/lef/asap7sc7p5t_28_R_1x_220121a.lef $(TOP_PLATFORM)/lef/asap7sc7p5t_28_L_1x_220121a.lef \
		$(TOP_SLICE_LEF) \
		--reference-dir $(TOP_BUILD)
	env GDS_ALLOW_EMPTY='fakeram.*' KLAYOUT_CMD=klayout $(FLOW_HOME)/scripts/klayout.sh -zz -rd design_name=lpm_top \
		-rd in_def=$(TOP_BUILD)/6_final.def -rd in_files="$(TOP_GDS_FILES) $(TOP_SLICE_GDS)" -rd seal_file="" \
		-rd out_file=$@ -rd tech_file=$(TOP_LYT) -rd layer_map= -r $(FLOW_HOME)/util/def2stream.py \
		> $(TOP_BUILD)/6_gds.log 2>&1 || { tail -20 $(TOP_BUILD)/6_gds.log; rm -f $@; exit 1; }
	test -f $@

# HAND-OFF VIEWS
# Each corner's timing view is written in a session of its own. The typical view has no parasitics of its
# own, so it reads the extraction of the slow corner. The SDC of each mode is written by the timer from
# the committed one, with its port references resolved, so that it reads without the sign-off's helper.
TOP_VIEWS := $(TOP_BUILD)/views
top-views: $(TOP_VIEWS)/lpm_top.gds

$(TOP_VIEWS)/lpm_top.gds: $(TOP_BUILD)/views.stamp
	mkdir -p $(TOP_VIEWS)
	rm -f $@
	for corner in slow typical fast; do \
		env TOP_CORNER=$$corner $(TOP_OPENROAD) -log $(TOP_BUILD)/views_$$corner.log $(TOP_SCRIPTS)/top_views.tcl || exit 1; \
	done
	cp $(TOP_BUILD)/6_final.v $(TOP_VIEWS)/lpm_top.v
	cp $(TOP_BUILD)/6_final_slow.spef $(TOP_VIEWS)/lpm_top_slow.spef
	cp $(TOP_BUILD)/6_final_fast.spef $(TOP_VIEWS)/lpm_top_fast.spef
	for mode in func shift; do \
		if [ $$mode = func ]; then sdc=$(TOP_SDC); else sdc=$(TOP_SHIFT_SDC); fi; \
		env VIEWS_LEVEL=lpm_top VIEWS_MODE=$$mode VIEWS_SDC=$${sdc#$(TOP_ROOT)/} $(TOP_OPENROAD) -log $(TOP_BUILD)/views_sdc_$$mode.log \
			$(TOP_SCRIPTS)/write_sdc.tcl || exit 1; \
	done
	cp $(TOP_BUILD)/6_final.gds $@

# FLOORPLAN AND SCAN CHECK
# The check must pass on the placed top and fail on a copy broken by tests/cases/floorplan_bad_top.tcl.
.PHONY: top-check
top-check: $(TOP_BUILD)/3_place.odb
	openroad -no_init -no_splash -exit -python scripts/check_floorplan.py $(TOP_BUILD)/2_floorplan.odb $<
	env PLACED_ODB=$< BAD_ODB=$(TOP_BUILD)/3_place_bad.odb openroad -no_init -no_splash -exit tests/cases/floorplan_bad_top.tcl
	if openroad -no_init -no_splash -exit -python scripts/check_floorplan.py $(TOP_BUILD)/2_floorplan.odb \
		$(TOP_BUILD)/3_place_bad.odb > $(TOP_BUILD)/check_bad.log; then \
		echo "check_floorplan.py passed a broken top"; exit 1; fi
	grep -E '^FAIL (slice orientation|slice mirror|clock pin|spine scan chains):' $(TOP_BUILD)/check_bad.log

# FLAT CLOCK INSERTION
# Both levels' routed netlists and SPEF, timed flat in sta at each corner.
.PHONY: top-flat-clock
top-flat-clock: $(TOP_BUILD)/6_final.odb
	for corner in slow fast; do \
		env TOP_BUILD=$(TOP_BUILD) SLICE_BUILD=$(abspath $(BUILD))/lpm_slice TOP_SDC=$(TOP_SDC) FLAT_CORNER=$$corner \
			sta -no_init -no_splash -exit $(TOP_SCRIPTS)/top_flat_clock.tcl | tee $(TOP_BUILD)/flat_clock_$$corner.rpt || exit 1; \
	done

# ROUTED PICTURE
.PHONY: top-image
top-image: $(TOP_BUILD)/6_final.odb
	openroad -no_init -no_splash -exit -python $(TOP_SCRIPTS)/top_image.py $< runs/lpm_top_routed.png

# SIGN-OFF
.PHONY: top-signoff top-release
top-signoff: $(TOP_BUILD)/6_final.gds
	$(SIGNOFF) run signoff/lpm_top.toml -j $(NUM_CORES) --out $(BUILD)/signoff/lpm_top

# The release run: every check, the faults that need a layout too, and nothing may be open. Its levels check
# reads the slice's sign-off run.
top-release: $(TOP_BUILD)/6_final.gds
	$(SIGNOFF) run signoff/lpm_top.toml -j $(NUM_CORES) --release --out $(BUILD)/signoff/lpm_top.release
