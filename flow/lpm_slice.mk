# SLICE FLOW SETTINGS
BUILD ?= build
SLICE_BUILD := $(BUILD)/lpm_slice
SLICE_WORK = $(abspath $(SLICE_BUILD))
SLICE_CONFIG := flow/lpm_slice/config.mk
SLICE_SCRIPTS := flow/scripts
SLICE_CORES ?= $(or $(NUM_CORES),4)
SLICE_DESIGN ?= designs/lpm_slice.json
SLICE_RTL ?= $(shell jq -r '.files[]' $(SLICE_DESIGN))

# Empty keeps the RTL's KEYS; a value overrides it for a trial synthesis.
SLICE_KEYS ?=

# The platform file sets DONT_USE_CELLS itself, so the whole list goes on make's command line.
SLICE_DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7_75t_*
SLICE_VT := $(shell sed -n 's/^export ASAP7_USE_VT *= *//p' $(SLICE_CONFIG))

SLICE_ORFS = $(MAKE) -C $(FLOW_HOME) --no-print-directory \
    DESIGN_CONFIG=$(abspath $(SLICE_CONFIG)) WORK_HOME=$(SLICE_WORK)/orfs NUM_CORES=$(SLICE_CORES) \
    'DONT_USE_CELLS=$(SLICE_DONT_USE)' 'VERILOG_FILES=$(abspath $(SLICE_RTL))' SDC_FILE=$(abspath $(word 1,$(SLICE_SDC))) \
    $(if $(SLICE_KEYS),'VERILOG_TOP_PARAMS=KEYS $(SLICE_KEYS)')
SLICE_SDC := constraints/lpm_slice_func.sdc constraints/lpm_slice_flow.sdc
SLICE_SHIFT_SDC := constraints/lpm_slice_shift.sdc

# A speed grade replays an earlier release's outline, macro band and pins, and places without mirroring.
SLICE_FOOTPRINT ?=
SLICE_MIRRORING ?= 1
SLICE_ORFS_RESULTS = $(SLICE_WORK)/orfs/results/asap7/lpm_slice/base

SLICE_OPENROAD = env LPM_ROOT=$(CURDIR) SLICE_WORK=$(SLICE_WORK) SLICE_VT='$(SLICE_VT)' SLICE_DONT_USE='$(SLICE_DONT_USE)' \
    SLICE_FUNC_SDC=$(abspath $(word 1,$(SLICE_SDC))) SLICE_FLOW_SDC=$(abspath $(word 2,$(SLICE_SDC))) \
    $(if $(SLICE_FOOTPRINT),FOOTPRINT=$(abspath $(SLICE_FOOTPRINT))) SLICE_MIRRORING=$(SLICE_MIRRORING) \
    openroad -no_init -no_splash -exit -threads $(SLICE_CORES)

# Abstract views for the top. The stage is the routed slice unless named, and it is written into
# abstract/STAGE, so the top knows what its tree was balanced against.
SLICE_ABSTRACT_STAGE ?= 6_final
SLICE_ABSTRACT := $(SLICE_BUILD)/abstract
SLICE_CORNERS := slow typical fast

.PHONY: slice-synth slice-floorplan slice-place slice-cts slice-route slice-final slice-abstract slice-views \
    slice-signoff slice-release slice-check slice-image lpm-slice-always
slice-synth: $(SLICE_BUILD)/1_synth.v
slice-floorplan: $(SLICE_BUILD)/2_floorplan.odb
slice-place: $(SLICE_BUILD)/3_place.odb
slice-route: $(SLICE_BUILD)/5_2_route.odb
slice-final: $(SLICE_BUILD)/6_final.gds
slice-abstract: $(SLICE_ABSTRACT)/STAGE

# The top starts from an abstract of the slice with its tree built.
slice-cts: $(SLICE_BUILD)/4_cts.odb
	$(MAKE) --no-print-directory slice-abstract SLICE_ABSTRACT_STAGE=4_cts

# CONTENT STAMPS
# A stamp is rewritten only when the digest of its inputs changes, so a stage reruns on new content and
# not on a new timestamp.
define slice_stamp
	@mkdir -p $(dir $@)
	@new=$@.new.$$$$; { sha256sum $(1); echo '$(2)'; } > $$new || { rm -f $$new; exit 1; }; \
	if cmp -s $$new $@; then rm $$new; else mv $$new $@; echo "$(notdir $@): inputs changed"; fi
endef

$(SLICE_BUILD)/synth.stamp: lpm-slice-always
	$(call slice_stamp,$(SLICE_RTL) $(SLICE_CONFIG) $(SLICE_SCRIPTS)/synth.tcl $(word 1,$(SLICE_SDC)),keys=$(SLICE_KEYS) dont_use=$(SLICE_DONT_USE))

$(SLICE_BUILD)/floorplan.stamp: $(SLICE_BUILD)/1_synth.v lpm-slice-always
	$(call slice_stamp,$< $(SLICE_SDC) $(addprefix $(SLICE_SCRIPTS)/,slice_setup.tcl slice_floorplan.tcl slice_macros.tcl slice_pins.tcl slice_pdn.tcl) \
	    $(if $(SLICE_FOOTPRINT),$(SLICE_FOOTPRINT) $(SLICE_SCRIPTS)/footprint.tcl),vt=$(SLICE_VT) dont_use=$(SLICE_DONT_USE))

$(SLICE_BUILD)/place.stamp: $(SLICE_BUILD)/2_floorplan.odb lpm-slice-always
	$(call slice_stamp,$< $(SLICE_SDC) $(addprefix $(SLICE_SCRIPTS)/,slice_setup.tcl slice_place.tcl slice_report.tcl),vt=$(SLICE_VT) dont_use=$(SLICE_DONT_USE)$(if $(filter 0,$(SLICE_MIRRORING)), mirroring=0))

$(SLICE_BUILD)/cts.stamp: $(SLICE_BUILD)/3_place.odb lpm-slice-always
	$(call slice_stamp,$< $(SLICE_SDC) $(addprefix $(SLICE_SCRIPTS)/,slice_setup.tcl slice_cts.tcl slice_clock_report.tcl slice_report.tcl),vt=$(SLICE_VT) dont_use=$(SLICE_DONT_USE))

$(SLICE_BUILD)/grt.stamp: $(SLICE_BUILD)/4_cts.odb lpm-slice-always
	$(call slice_stamp,$< $(SLICE_SDC) $(addprefix $(SLICE_SCRIPTS)/,slice_setup.tcl slice_grt.tcl slice_clock_report.tcl slice_report.tcl),vt=$(SLICE_VT) dont_use=$(SLICE_DONT_USE))

$(SLICE_BUILD)/route.stamp: $(SLICE_BUILD)/5_1_grt.odb lpm-slice-always
	$(call slice_stamp,$< $(addprefix $(SLICE_SCRIPTS)/,slice_setup.tcl slice_route.tcl),vt=$(SLICE_VT) dont_use=$(SLICE_DONT_USE))

$(SLICE_BUILD)/extract.stamp: $(SLICE_BUILD)/5_2_route.odb lpm-slice-always
	$(call slice_stamp,$< $(addprefix $(SLICE_SCRIPTS)/,slice_setup.tcl slice_extract.tcl),vt=$(SLICE_VT) dont_use=$(SLICE_DONT_USE))

$(SLICE_BUILD)/eco.stamp: $(SLICE_BUILD)/5_2_route.spef lpm-slice-always
	$(call slice_stamp,$(SLICE_BUILD)/5_2_route.odb $< $(SLICE_BUILD)/reports/route_drc.rpt $(SLICE_SDC) $(addprefix $(SLICE_SCRIPTS)/,slice_setup.tcl slice_eco.tcl slice_report.tcl route_retry.tcl route_retry_session.tcl),vt=$(SLICE_VT) dont_use=$(SLICE_DONT_USE))

# The router reports that the mending reads come from the same runs as the databases.
$(SLICE_BUILD)/mend.stamp: $(SLICE_BUILD)/5_3_eco.odb lpm-slice-always
	$(call slice_stamp,$< $(addprefix $(SLICE_SCRIPTS)/,slice_setup.tcl slice_mend.tcl),vt=$(SLICE_VT) dont_use=$(SLICE_DONT_USE))

$(SLICE_BUILD)/final.stamp: $(SLICE_BUILD)/5_4_mend.odb lpm-slice-always
	$(call slice_stamp,$< $(SLICE_SDC) $(addprefix $(SLICE_SCRIPTS)/,slice_setup.tcl slice_final.tcl slice_slew.tcl slice_clock_report.tcl slice_report.tcl),vt=$(SLICE_VT) dont_use=$(SLICE_DONT_USE))

$(SLICE_BUILD)/abstract.stamp: $(SLICE_BUILD)/$(SLICE_ABSTRACT_STAGE).odb lpm-slice-always
	$(call slice_stamp,$< $(if $(filter 6_final,$(SLICE_ABSTRACT_STAGE)),$(foreach corner,$(SLICE_CORNERS),$(SLICE_BUILD)/6_final_$(corner).spef)) $(word 1,$(SLICE_SDC)) $(addprefix $(SLICE_SCRIPTS)/,slice_setup.tcl slice_abstract.tcl),stage=$(SLICE_ABSTRACT_STAGE) vt=$(SLICE_VT) dont_use=$(SLICE_DONT_USE))

# SYNTHESIS
$(SLICE_BUILD)/1_synth.v: $(SLICE_BUILD)/synth.stamp
	$(SLICE_ORFS) clean_synth
	$(SLICE_ORFS) synth
	cp $(SLICE_ORFS_RESULTS)/1_2_yosys.v $@
	cp $(SLICE_WORK)/orfs/reports/asap7/lpm_slice/base/synth_stat.txt $(SLICE_BUILD)/synth_stat.txt

# FLOORPLAN
$(SLICE_BUILD)/2_floorplan.odb: $(SLICE_BUILD)/floorplan.stamp
	@mkdir -p $(SLICE_BUILD)/logs $(SLICE_BUILD)/reports
	$(SLICE_OPENROAD) -log $(SLICE_BUILD)/logs/2_1_floorplan.log $(SLICE_SCRIPTS)/slice_floorplan.tcl
	$(SLICE_OPENROAD) -log $(SLICE_BUILD)/logs/2_2_macros.log $(SLICE_SCRIPTS)/slice_macros.tcl
	$(SLICE_OPENROAD) -log $(SLICE_BUILD)/logs/2_3_pins.log $(SLICE_SCRIPTS)/slice_pins.tcl
	$(SLICE_OPENROAD) -log $(SLICE_BUILD)/logs/2_4_pdn.log $(SLICE_SCRIPTS)/slice_pdn.tcl
	cp $(SLICE_BUILD)/2_4_pdn.odb $@

# PLACEMENT
$(SLICE_BUILD)/3_place.odb: $(SLICE_BUILD)/place.stamp
	@mkdir -p $(SLICE_BUILD)/logs $(SLICE_BUILD)/reports
	$(SLICE_OPENROAD) -log $(SLICE_BUILD)/logs/3_place.log $(SLICE_SCRIPTS)/slice_place.tcl
	test -f $@

# CLOCK TREE
$(SLICE_BUILD)/4_cts.odb: $(SLICE_BUILD)/cts.stamp
	$(SLICE_OPENROAD) -log $(SLICE_BUILD)/logs/4_cts.log $(SLICE_SCRIPTS)/slice_cts.tcl
	test -f $@

# ROUTING
$(SLICE_BUILD)/5_1_grt.odb: $(SLICE_BUILD)/grt.stamp
	$(SLICE_OPENROAD) -log $(SLICE_BUILD)/logs/5_1_grt.log $(SLICE_SCRIPTS)/slice_grt.tcl
	test -f $@

$(SLICE_BUILD)/5_2_route.odb: $(SLICE_BUILD)/route.stamp
	$(SLICE_OPENROAD) -log $(SLICE_BUILD)/logs/5_2_route.log $(SLICE_SCRIPTS)/slice_route.tcl
	test -f $@

# ECO ON THE ROUTED SLICE
$(SLICE_BUILD)/5_2_route.spef: $(SLICE_BUILD)/extract.stamp
	$(SLICE_OPENROAD) -log $(SLICE_BUILD)/logs/5_2_extract.log $(SLICE_SCRIPTS)/slice_extract.tcl
	test -f $@

$(SLICE_BUILD)/5_3_eco.odb: $(SLICE_BUILD)/eco.stamp
	$(SLICE_OPENROAD) -log $(SLICE_BUILD)/logs/5_3_eco.log $(SLICE_SCRIPTS)/slice_eco.tcl
	test -f $@

# A router marker left at a macro's pin is mended on the ECO's database by a scripted wire edit.
$(SLICE_BUILD)/5_4_mend.odb: $(SLICE_BUILD)/mend.stamp
	$(SLICE_OPENROAD) -log $(SLICE_BUILD)/logs/5_4_mend.log $(SLICE_SCRIPTS)/slice_mend.tcl
	test -f $@

# FILL, EXTRACTION AND GDS
# The GDS is streamed as ORFS streams its final stage: the DEF through the platform's KLayout
# technology and layer map, with the cells kept as instances of their own GDS. The platform's fakeram
# macros have no layout and stay empty cells.
SLICE_LYT := $(SLICE_BUILD)/klayout/lpm_slice.lyt
SLICE_GDS_FILES = $(foreach vt,$(SLICE_VT),$(FLOW_HOME)/platforms/asap7/gds/asap7sc7p5t_28_$(subst VT,,$(vt))_220121a.gds)

$(SLICE_BUILD)/6_final.odb $(SLICE_BUILD)/6_final.def $(SLICE_BUILD)/6_final.v \
    $(foreach corner,$(SLICE_CORNERS),$(SLICE_BUILD)/6_final_$(corner).spef) &: $(SLICE_BUILD)/final.stamp
	$(SLICE_OPENROAD) -log $(SLICE_BUILD)/logs/6_final.log $(SLICE_SCRIPTS)/slice_final.tcl
	$(SLICE_OPENROAD) -log $(SLICE_BUILD)/logs/6_slew.log $(SLICE_SCRIPTS)/slice_slew.tcl
	test -f $(SLICE_BUILD)/6_final.odb

$(SLICE_LYT): $(SLICE_BUILD)/6_final.def
	@mkdir -p $(dir $@)
	cp $(FLOW_HOME)/platforms/asap7/lef/asap7_tech_1x_201209.lef $(dir $@)/tech.lef
	$(PYTHON_EXE) $(FLOW_HOME)/util/generate_klayout_tech.py --template $(FLOW_HOME)/platforms/asap7/KLayout/asap7.lyt \
	    --output $@ --lef-files $(dir $@)/tech.lef \
	    $(foreach vt,$(SLICE_VT),$(FLOW_HOME)/platforms/asap7/lef/asap7sc7p5t_28_$(subst VT,,$(vt))_1x_220121a.lef) \
	    $(FLOW_HOME)/platforms/asap7/lef/fakeram_256x128.lef $(FLOW_HOME)/platforms/asap7/lef/fakeram7_256x32.lef \
	    --reference-dir $(abspath $(SLICE_BUILD))

$(SLICE_BUILD)/6_final.gds: $(SLICE_BUILD)/6_final.def $(SLICE_LYT)
	env GDS_ALLOW_EMPTY='fakeram.*' klayout -zz -rd design_name=lpm_slice \
	    -rd in_def=$(abspath $(SLICE_BUILD))/6_final.def -rd in_files="$(SLICE_GDS_FILES)" -rd seal_file="" -rd out_file=$(abspath $@) \
	    -rd tech_file=$(abspath $(SLICE_LYT)) -rd layer_map= -r $(FLOW_HOME)/util/def2stream.py \
	    > $(SLICE_BUILD)/logs/6_gds.log 2>&1 || { tail -20 $(SLICE_BUILD)/logs/6_gds.log; rm -f $@; exit 1; }
	test -f $@

# ABSTRACT
# Each corner's view is written in a session of its own.
$(SLICE_ABSTRACT)/STAGE: $(SLICE_BUILD)/abstract.stamp
	@mkdir -p $(SLICE_BUILD)/logs $(SLICE_ABSTRACT)
	rm -f $@
	$(foreach corner,$(SLICE_CORNERS),env SLICE_CORNER=$(corner) SLICE_ABSTRACT_STAGE=$(SLICE_ABSTRACT_STAGE) SLICE_VIEW_DIR=$(abspath $(SLICE_ABSTRACT)) \
	    $(SLICE_OPENROAD) -log $(SLICE_BUILD)/logs/abstract_$(SLICE_ABSTRACT_STAGE)_$(corner).log $(SLICE_SCRIPTS)/slice_abstract.tcl &&) true
	test -f $@

# HAND-OFF VIEWS
# The SDC of each mode is written by the timer from the committed one, with its port references resolved,
# so that it reads without the sign-off's helper.
SLICE_VIEWS := $(SLICE_BUILD)/views
slice-views: $(SLICE_BUILD)/6_final.gds
	$(MAKE) --no-print-directory slice-abstract SLICE_ABSTRACT_STAGE=6_final
	@mkdir -p $(SLICE_VIEWS)
	cp $(SLICE_ABSTRACT)/lpm_slice.lef $(foreach corner,$(SLICE_CORNERS),$(SLICE_ABSTRACT)/lpm_slice_$(corner).lib) \
	    $(foreach corner,$(SLICE_CORNERS),$(SLICE_ABSTRACT)/lpm_slice_clock_$(corner).txt) $(SLICE_ABSTRACT)/STAGE $(SLICE_VIEWS)/
	cp $(SLICE_BUILD)/6_final.v $(SLICE_VIEWS)/lpm_slice.v
	$(foreach corner,slow fast,cp $(SLICE_BUILD)/6_final_$(corner).spef $(SLICE_VIEWS)/lpm_slice_$(corner).spef &&) true
	cp $(SLICE_BUILD)/6_final.gds $(SLICE_VIEWS)/lpm_slice.gds
	$(foreach mode,func shift,env VIEWS_LEVEL=lpm_slice VIEWS_MODE=$(mode) \
	    VIEWS_SDC=$(if $(filter func,$(mode)),$(word 1,$(SLICE_SDC)),$(SLICE_SHIFT_SDC)) $(SLICE_OPENROAD) -log $(SLICE_BUILD)/logs/views_sdc_$(mode).log $(SLICE_SCRIPTS)/write_sdc.tcl &&) true

# SIGN-OFF
slice-signoff: $(SLICE_BUILD)/6_final.gds
	$(SIGNOFF) run signoff/lpm_slice.toml -j $(SLICE_CORES) --out $(BUILD)/signoff/lpm_slice

# The release run: every check, the faults that need a layout too, and nothing may be open.
slice-release: $(SLICE_BUILD)/6_final.gds
	$(SIGNOFF) run signoff/lpm_slice.toml -j $(SLICE_CORES) --release --out $(BUILD)/signoff/lpm_slice.release

# PICTURES
slice-image: $(SLICE_BUILD)/6_final.odb
	openroad -no_init -no_splash -exit -python $(SLICE_SCRIPTS)/slice_image.py $(SLICE_BUILD)/3_place.odb runs/lpm_slice_placed.png
	openroad -no_init -no_splash -exit -python $(SLICE_SCRIPTS)/slice_image.py $< runs/lpm_slice_routed.png

# FLOORPLAN AND SCAN CHECK
slice-check: $(SLICE_BUILD)/3_place.odb
	openroad -no_init -no_splash -exit -python scripts/check_floorplan.py $(SLICE_BUILD)/2_floorplan.odb $<
