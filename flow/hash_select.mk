# HASH SELECT ECO ON THE RELEASED SLICE
# The ECO starts from release 1.0's routed slice before fill and works in a folder of its own. Its own
# stage patches the netlist, places the new cells and routes them; the folder then takes the release's
# stage names from routing on, so that the release's extraction, timing ECO, mending, fill and views run
# on it unchanged.
HS_SLICE ?= $(BUILD)/lpm_slice_hash_select
HS_SLICE_WORK = $(abspath $(HS_SLICE))
HS_PATCH_ARGS ?=
HS_SLICE_START := $(SLICE_BUILD)/5_4_mend.odb
HS_SLICE_RTL = $(shell jq -r '.files[]' designs/lpm_slice_hash_select.json)

HS_SLICE_ORFS = $(MAKE) -C $(FLOW_HOME) --no-print-directory \
    DESIGN_CONFIG=$(abspath $(SLICE_CONFIG)) WORK_HOME=$(HS_SLICE_WORK)/orfs NUM_CORES=$(SLICE_CORES) \
    'DONT_USE_CELLS=$(SLICE_DONT_USE)' 'VERILOG_FILES=$(abspath $(HS_SLICE_RTL))'
HS_SLICE_ORFS_RESULTS = $(HS_SLICE_WORK)/orfs/results/asap7/lpm_slice/base

HS_SLICE_OPENROAD = env LPM_ROOT=$(CURDIR) SLICE_WORK=$(HS_SLICE_WORK) SLICE_VT='$(SLICE_VT)' \
    SLICE_DONT_USE='$(SLICE_DONT_USE)' openroad -no_init -no_splash -exit -threads $(SLICE_CORES)

HS_SLICE_LEFS = $(FLOW_HOME)/platforms/asap7/lef/asap7_tech_1x_201209.lef \
    $(foreach vt,$(SLICE_VT),$(FLOW_HOME)/platforms/asap7/lef/asap7sc7p5t_28_$(subst VT,,$(vt))_1x_220121a.lef) \
    $(FLOW_HOME)/platforms/asap7/lef/fakeram_256x128.lef $(FLOW_HOME)/platforms/asap7/lef/fakeram7_256x32.lef

HS_LIBERTY = $(foreach vt,$(SLICE_VT),$(foreach group,AO_$(vt)_SS_nldm_211120.lib.gz INVBUF_$(vt)_SS_nldm_220122.lib.gz \
    OA_$(vt)_SS_nldm_211120.lib.gz SIMPLE_$(vt)_SS_nldm_211120.lib.gz SEQ_$(vt)_SS_nldm_220123.lib, \
    $(FLOW_HOME)/platforms/asap7/lib/NLDM/asap7sc7p5t_$(group)))

.PHONY: slice-hash-select slice-hash-select-synth slice-hash-select-views lpm-hash-select-always
lpm-hash-select-always:
slice-hash-select-synth: $(HS_SLICE)/1_synth.v
slice-hash-select: $(HS_SLICE)/5_2_route.odb

# STAMPS
$(HS_SLICE)/synth.stamp: hash-select-sources lpm-hash-select-always
	$(call slice_stamp,$(HS_SLICE_RTL) $(SLICE_CONFIG) $(SLICE_SCRIPTS)/synth.tcl constraints/lpm_slice_func.sdc,dont_use=$(SLICE_DONT_USE))

$(HS_SLICE)/start.stamp: $(HS_SLICE_START) lpm-hash-select-always
	$(call slice_stamp,$<,start)

$(HS_SLICE)/patch.stamp: $(HS_SLICE)/1_synth.v $(HS_SLICE)/start.v lpm-hash-select-always
	$(call slice_stamp,$^ $(SLICE_SCRIPTS)/hash_select_patch.py,vt=$(SLICE_VT) args=$(HS_PATCH_ARGS))

$(HS_SLICE)/route.stamp: $(HS_SLICE)/patch.tcl lpm-hash-select-always
	$(call slice_stamp,$< $(HS_SLICE_START) $(addprefix $(SLICE_SCRIPTS)/,slice_setup.tcl slice_hash_select.tcl hash_select_fence.tcl hash_select_names.tcl hash_select_wires.tcl route_retry.tcl route_retry_session.tcl),vt=$(SLICE_VT) dont_use=$(SLICE_DONT_USE))

# SYNTHESIS OF THE CHANGED RTL
$(HS_SLICE)/1_synth.v: $(HS_SLICE)/synth.stamp
	$(HS_SLICE_ORFS) clean_synth
	$(HS_SLICE_ORFS) synth
	cp $(HS_SLICE_ORFS_RESULTS)/1_2_yosys.v $@
	cp $(HS_SLICE_WORK)/orfs/reports/asap7/lpm_slice/base/synth_stat.txt $(HS_SLICE)/synth_stat.txt

# PATCH
# The start database's netlist is compared with the new synthesis, and the patch holds the edits.
$(HS_SLICE)/start.v: $(HS_SLICE)/start.stamp
	@mkdir -p $(HS_SLICE)/logs $(HS_SLICE)/reports
	env HASH_SELECT_START=$(abspath $(HS_SLICE_START)) HASH_SELECT_NETLIST=$(abspath $@) \
	    $(HS_SLICE_OPENROAD) -log $(HS_SLICE)/logs/start_netlist.log $(SLICE_SCRIPTS)/hash_select_netlist.tcl
	test -f $@

$(HS_SLICE)/patch.tcl: $(HS_SLICE)/patch.stamp
	$(PYTHON) $(SLICE_SCRIPTS)/hash_select_patch.py --start $(HS_SLICE)/start.v --synth $(HS_SLICE)/1_synth.v \
	    --liberty $(HS_LIBERTY) --tcl $@.new --report $(HS_SLICE)/reports/patch.txt $(HS_PATCH_ARGS)
	mv $@.new $@

# ECO STAGE
$(HS_SLICE)/5_2_route.odb: $(HS_SLICE)/route.stamp
	rm -f $@
	env HASH_SELECT_START=$(shell realpath -m --relative-to=$(HS_SLICE_WORK) $(HS_SLICE_START)) HASH_SELECT_PATCH=$(abspath $(HS_SLICE))/patch.tcl \
	    $(HS_SLICE_OPENROAD) -log $(HS_SLICE)/logs/5_1_hash_select.log $(SLICE_SCRIPTS)/slice_hash_select.tcl
	env HASH_SELECT_STAGE=5_2_route $(HS_SLICE_OPENROAD) -log $(HS_SLICE)/logs/5_2_names.log $(SLICE_SCRIPTS)/hash_select_names.tcl
	test -f $@

# RELEASE STAGES ON THE ECO
# Extraction, the mending of router markers at macro pins, fill and extraction run as the release's
# scripts, each reading the stage before it from the ECO's folder. The timing repair after the route is
# the ECO's own, since the release's reroutes too many nets in the full strip at the request pins, and a
# design repair on the repaired route's extracted wires follows it.
$(HS_SLICE)/extract.stamp: $(HS_SLICE)/5_2_route.odb lpm-hash-select-always
	$(call slice_stamp,$< $(addprefix $(SLICE_SCRIPTS)/,slice_setup.tcl slice_extract.tcl),vt=$(SLICE_VT) dont_use=$(SLICE_DONT_USE))

$(HS_SLICE)/eco.stamp: $(HS_SLICE)/5_2_route.spef lpm-hash-select-always
	$(call slice_stamp,$(HS_SLICE)/5_2_route.odb $< $(HS_SLICE)/reports/route_drc.rpt $(SLICE_SDC) $(HS_SLICE_START) $(addprefix $(SLICE_SCRIPTS)/,slice_setup.tcl slice_hash_select_repair.tcl hash_select_markers.tcl hash_select_fence.tcl hash_select_place.tcl hash_select_wires.tcl route_retry.tcl route_retry_session.tcl),vt=$(SLICE_VT) dont_use=$(SLICE_DONT_USE))

HS_SLEW_SCRIPTS = $(addprefix $(SLICE_SCRIPTS)/,slice_setup.tcl slice_hash_select_slew.tcl hash_select_fence.tcl hash_select_place.tcl \
    hash_select_wires.tcl hash_select_markers.tcl route_retry.tcl route_retry_session.tcl)
$(HS_SLICE)/slew.stamp: $(HS_SLICE)/5_3_repair.odb lpm-hash-select-always
	$(call slice_stamp,$< $(SLICE_SDC) $(HS_SLICE_START) $(HS_SLEW_SCRIPTS),vt=$(SLICE_VT) dont_use=$(SLICE_DONT_USE))

$(HS_SLICE)/slew2.stamp: $(HS_SLICE)/5_3_slew.odb lpm-hash-select-always
	$(call slice_stamp,$< $(SLICE_SDC) $(HS_SLICE_START) $(HS_SLEW_SCRIPTS),vt=$(SLICE_VT) dont_use=$(SLICE_DONT_USE))

$(HS_SLICE)/mend.stamp: $(HS_SLICE)/5_3_eco.odb lpm-hash-select-always
	$(call slice_stamp,$< $(SLICE_SDC) $(addprefix $(SLICE_SCRIPTS)/,slice_setup.tcl slice_mend.tcl hash_select_mend.tcl hash_select_ports.tcl),vt=$(SLICE_VT) dont_use=$(SLICE_DONT_USE))

$(HS_SLICE)/final.stamp: $(HS_SLICE)/5_4_mend.odb lpm-hash-select-always
	$(call slice_stamp,$< $(SLICE_SDC) $(addprefix $(SLICE_SCRIPTS)/,slice_setup.tcl slice_final.tcl slice_slew.tcl slice_clock_report.tcl slice_report.tcl hash_select_bounds.tcl),vt=$(SLICE_VT) dont_use=$(SLICE_DONT_USE))

$(HS_SLICE)/abstract.stamp: $(HS_SLICE)/6_final.odb lpm-hash-select-always
	$(call slice_stamp,$< $(foreach corner,$(SLICE_CORNERS),$(HS_SLICE)/6_final_$(corner).spef) constraints/lpm_slice_func.sdc $(addprefix $(SLICE_SCRIPTS)/,slice_setup.tcl slice_abstract.tcl),stage=6_final vt=$(SLICE_VT) dont_use=$(SLICE_DONT_USE))

$(HS_SLICE)/5_2_route.spef: $(HS_SLICE)/extract.stamp
	$(HS_SLICE_OPENROAD) -log $(HS_SLICE)/logs/5_2_extract.log $(SLICE_SCRIPTS)/slice_extract.tcl
	test -f $@

$(HS_SLICE)/5_3_repair.odb: $(HS_SLICE)/eco.stamp
	env HASH_SELECT_START=$(abspath $(HS_SLICE_START)) \
	    $(HS_SLICE_OPENROAD) -log $(HS_SLICE)/logs/5_3_eco.log $(SLICE_SCRIPTS)/slice_hash_select_repair.tcl
	test -f $@

# Slew and capacitance on the repaired route's extracted wires, and the nets that changed routed again;
# then once more on that route's extracted wires.
HS_SLEW = $(foreach step,extract repair,env HASH_SELECT_SLEW_STEP=$(step) HASH_SELECT_SLEW_IN=$(1) HASH_SELECT_SLEW_OUT=$(2) \
    HASH_SELECT_START=$(abspath $(HS_SLICE_START)) $(HS_SLICE_OPENROAD) -log $(HS_SLICE)/logs/$(2)_$(step).log \
    $(SLICE_SCRIPTS)/slice_hash_select_slew.tcl &&) test -f $(HS_SLICE)/$(2).odb
$(HS_SLICE)/5_3_slew.odb: $(HS_SLICE)/slew.stamp
	rm -f $@
	$(call HS_SLEW,5_3_repair,5_3_slew)

$(HS_SLICE)/5_3_eco.odb: $(HS_SLICE)/slew2.stamp
	rm -f $@
	$(call HS_SLEW,5_3_slew,5_3_eco)

# The release's mending, then the ECO's own rule for a shared access track whose feeder comes from the
# pin's side, on the same database; then SLVT twins on the worst paths of output ports under 20 ps at
# SS (hash_select_ports.tcl), on that database's extraction.
$(HS_SLICE)/5_4_mend.odb: $(HS_SLICE)/mend.stamp
	$(HS_SLICE_OPENROAD) -log $(HS_SLICE)/logs/5_4_mend.log $(SLICE_SCRIPTS)/slice_mend.tcl
	$(HS_SLICE_OPENROAD) -log $(HS_SLICE)/logs/5_4_hash_select_mend.log $(SLICE_SCRIPTS)/hash_select_mend.tcl
	$(foreach step,extract swap,env HASH_SELECT_PORTS_STEP=$(step) \
	    $(HS_SLICE_OPENROAD) -log $(HS_SLICE)/logs/5_4_ports_$(step).log $(SLICE_SCRIPTS)/hash_select_ports.tcl &&) true
	test -f $@

$(HS_SLICE)/6_final.odb $(HS_SLICE)/6_final.def $(HS_SLICE)/6_final.v \
    $(foreach corner,$(SLICE_CORNERS),$(HS_SLICE)/6_final_$(corner).spef) &: $(HS_SLICE)/final.stamp
	$(HS_SLICE_OPENROAD) -log $(HS_SLICE)/logs/6_final.log $(SLICE_SCRIPTS)/slice_final.tcl
	$(HS_SLICE_OPENROAD) -log $(HS_SLICE)/logs/6_slew.log $(SLICE_SCRIPTS)/slice_slew.tcl
	env HASH_SELECT_BOUNDS_STEP=def $(HS_SLICE_OPENROAD) -log $(HS_SLICE)/logs/6_bounds_def.log $(SLICE_SCRIPTS)/hash_select_bounds.tcl
	env HASH_SELECT_BOUNDS_STEP=db HASH_SELECT_LEFS='$(HS_SLICE_LEFS)' \
	    $(HS_SLICE_OPENROAD) -log $(HS_SLICE)/logs/6_bounds_db.log $(SLICE_SCRIPTS)/hash_select_bounds.tcl
	test -f $(HS_SLICE)/6_final.odb

# GDS, ABSTRACT AND VIEWS
# As the release streams and abstracts its slice, from the ECO's folder.
HS_SLICE_LYT := $(HS_SLICE)/klayout/lpm_slice.lyt

$(HS_SLICE_LYT): $(HS_SLICE)/6_final.def
	@mkdir -p $(dir $@)
	cp $(FLOW_HOME)/platforms/asap7/lef/asap7_tech_1x_201209.lef $(dir $@)/tech.lef
	$(PYTHON_EXE) $(FLOW_HOME)/util/generate_klayout_tech.py --template $(FLOW_HOME)/platforms/asap7/KLayout/asap7.lyt \
	    --output $@ --lef-files $(dir $@)/tech.lef \
	    $(foreach vt,$(SLICE_VT),$(FLOW_HOME)/platforms/asap7/lef/asap7sc7p5t_28_$(subst VT,,$(vt))_1x_220121a.lef) \
	    $(FLOW_HOME)/platforms/asap7/lef/fakeram_256x128.lef $(FLOW_HOME)/platforms/asap7/lef/fakeram7_256x32.lef \
	    --reference-dir $(HS_SLICE_WORK)

$(HS_SLICE)/6_final.gds: $(HS_SLICE)/6_final.def $(HS_SLICE_LYT)
	env GDS_ALLOW_EMPTY='fakeram.*' klayout -zz -rd design_name=lpm_slice \
	    -rd in_def=$(HS_SLICE_WORK)/6_final.def -rd in_files="$(SLICE_GDS_FILES)" -rd seal_file="" -rd out_file=$(abspath $@) \
	    -rd tech_file=$(abspath $(HS_SLICE_LYT)) -rd layer_map= -r $(FLOW_HOME)/util/def2stream.py \
	    > $(HS_SLICE)/logs/6_gds.log 2>&1 || { tail -20 $(HS_SLICE)/logs/6_gds.log; rm -f $@; exit 1; }
	test -f $@

HS_SLICE_ABSTRACT := $(HS_SLICE)/abstract
$(HS_SLICE_ABSTRACT)/STAGE: $(HS_SLICE)/abstract.stamp
	@mkdir -p $(HS_SLICE_ABSTRACT)
	rm -f $@
	$(foreach corner,$(SLICE_CORNERS),env SLICE_CORNER=$(corner) SLICE_ABSTRACT_STAGE=6_final SLICE_VIEW_DIR=$(abspath $(HS_SLICE_ABSTRACT)) \
	    $(HS_SLICE_OPENROAD) -log $(HS_SLICE)/logs/abstract_6_final_$(corner).log $(SLICE_SCRIPTS)/slice_abstract.tcl &&) true
	test -f $@

HS_SLICE_VIEWS := $(HS_SLICE)/views
slice-hash-select-views: $(HS_SLICE)/6_final.gds $(HS_SLICE_ABSTRACT)/STAGE
	@mkdir -p $(HS_SLICE_VIEWS)
	cp $(HS_SLICE_ABSTRACT)/lpm_slice.lef $(foreach corner,$(SLICE_CORNERS),$(HS_SLICE_ABSTRACT)/lpm_slice_$(corner).lib) \
	    $(foreach corner,$(SLICE_CORNERS),$(HS_SLICE_ABSTRACT)/lpm_slice_clock_$(corner).txt) $(HS_SLICE_ABSTRACT)/STAGE $(HS_SLICE_VIEWS)/
	cp $(HS_SLICE)/6_final.v $(HS_SLICE_VIEWS)/lpm_slice.v
	$(foreach corner,slow fast,cp $(HS_SLICE)/6_final_$(corner).spef $(HS_SLICE_VIEWS)/lpm_slice_$(corner).spef &&) true
	cp $(HS_SLICE)/6_final.gds $(HS_SLICE_VIEWS)/lpm_slice.gds
	$(foreach mode,func shift,env VIEWS_LEVEL=lpm_slice VIEWS_MODE=$(mode) \
	    $(HS_SLICE_OPENROAD) -log $(HS_SLICE)/logs/views_sdc_$(mode).log $(SLICE_SCRIPTS)/write_sdc.tcl &&) true

# HASH SELECT ECO ON THE RELEASED TOP
# The top keeps its placement, pins and wires. Its ECO stage times the released final database on the
# ECO slice's views and, where needed, repairs it by sizes and buffers; the release's final stage, hold
# swaps, GDS and views then run on the ECO's folder, which holds that database under the release's name.
HS_TOP := $(abspath $(BUILD))/lpm_top_hash_select
HS_TOP_START := $(TOP_BUILD)/6_final.odb
HS_TOP_SLICE = TOP_ABSTRACT=$(HS_SLICE_WORK)/abstract TOP_SLICE_GDS=$(HS_SLICE_WORK)/6_final.gds

.PHONY: top-hash-select top-hash-select-views
top-hash-select: $(HS_TOP)/5_3_eco.odb

$(HS_TOP)/eco.stamp: $(HS_TOP_START) $(HS_SLICE_ABSTRACT)/STAGE lpm-hash-select-always
	$(call top_stamp,$(HS_TOP_START) $(TOP_BUILD)/6_final_slow.spef $(TOP_BUILD)/6_final_fast.spef $(TOP_SDC) \
		$(foreach corner,slow typical fast,$(HS_SLICE_WORK)/abstract/lpm_slice_$(corner).lib) $(HS_SLICE_WORK)/abstract/lpm_slice.lef $(TOP_SETUP) \
		$(addprefix $(TOP_SCRIPTS)/,top_scene.tcl top_hash_select.tcl top_hash_select_abstract.tcl route_retry.tcl route_retry_session.tcl))

# The released top is first rebuilt from its DEF with the ECO slice's LEF (top_hash_select_abstract.tcl),
# beside links to its SPEF files, under the name release_6_final.
HS_TOP_LEFS = $(FLOW_HOME)/platforms/asap7/lef/asap7_tech_1x_201209.lef \
    $(FLOW_HOME)/platforms/asap7/lef/asap7sc7p5t_28_R_1x_220121a.lef $(FLOW_HOME)/platforms/asap7/lef/asap7sc7p5t_28_L_1x_220121a.lef \
    $(HS_SLICE_WORK)/abstract/lpm_slice.lef

$(HS_TOP)/5_3_eco.odb: $(HS_TOP)/eco.stamp
	rm -f $@
	env HASH_SELECT_ABSTRACT_STEP=def HASH_SELECT_RELEASE=$(basename $(abspath $(HS_TOP_START))) HASH_SELECT_OUT=$(HS_TOP)/release_6_final \
	    openroad -no_init -no_splash -exit -log $(HS_TOP)/5_2_abstract_def.log $(TOP_SCRIPTS)/top_hash_select_abstract.tcl
	env HASH_SELECT_ABSTRACT_STEP=db HASH_SELECT_LEFS='$(HS_TOP_LEFS)' HASH_SELECT_OUT=$(HS_TOP)/release_6_final \
	    openroad -no_init -no_splash -exit -log $(HS_TOP)/5_2_abstract_db.log $(TOP_SCRIPTS)/top_hash_select_abstract.tcl
	$(foreach corner,slow fast,ln -sfn $(abspath $(basename $(HS_TOP_START)))_$(corner).spef $(HS_TOP)/release_6_final_$(corner).spef &&) true
	env TOP_BUILD=$(HS_TOP) SLICE_ABSTRACT=$(HS_SLICE_WORK)/abstract TOP_SDC=$(TOP_SDC) \
	    PLATFORM_DIR=$(FLOW_HOME)/platforms/asap7 HASH_SELECT_START=release_6_final \
	    openroad -no_init -no_splash -threads $(NUM_CORES) -exit -log $(HS_TOP)/5_3_hash_select.log $(TOP_SCRIPTS)/top_hash_select.tcl
	test -f $@

top-hash-select-views: $(HS_TOP)/5_3_eco.odb
	$(MAKE) --no-print-directory top-views TOP_BUILD=$(HS_TOP) $(HS_TOP_SLICE) -o $(HS_TOP)/5_3_eco.odb

# PICTURE
# The ECO'd slice with the cells that the release lacks drawn in green.
.PHONY: slice-hash-select-image
slice-hash-select-image: $(HS_SLICE)/6_final.odb
	openroad -no_init -no_splash -exit -python $(SLICE_SCRIPTS)/slice_image.py $< runs/lpm_slice_hash_select_routed.png \
	    $(HS_SLICE_START)
