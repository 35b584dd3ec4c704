# SPEED GRADE 1.2 GHZ
# Release 1.1's function closed at 0.833 ns in release 1.1's footprint. Each level runs its release
# flow in a build folder of its own, with the grade's RTL, SDC and footprint.
BUILD ?= build
S1200_SLICE_BUILD ?= $(BUILD)/lpm_slice_1200
S1200_TOP_BUILD ?= $(BUILD)/lpm_top_1200
S1200_SLICE_DESIGN ?= designs/lpm_slice_1200.json
S1200_TOP_DESIGN ?= designs/lpm_top_1200.json

S1200_SLICE_VARIABLES = SLICE_BUILD=$(S1200_SLICE_BUILD) SLICE_DESIGN=$(S1200_SLICE_DESIGN) \
    'SLICE_SDC=constraints/lpm_slice_1200_func.sdc constraints/lpm_slice_1200_flow.sdc' \
    SLICE_FOOTPRINT=flow/lpm_slice_1200/footprint.tcl SLICE_MIRRORING=0

S1200_SLICE_STAGES = synth floorplan place cts route final abstract views
.PHONY: $(addprefix slice-1200-,$(S1200_SLICE_STAGES))
$(addprefix slice-1200-,$(S1200_SLICE_STAGES)):
	$(MAKE) --no-print-directory $(subst -1200,,$@) $(S1200_SLICE_VARIABLES)

S1200_TOP_VARIABLES = TOP_BUILD=$(abspath $(S1200_TOP_BUILD)) TOP_ABSTRACT=$(abspath $(S1200_SLICE_BUILD))/abstract \
    TOP_SLICE_GDS=$(abspath $(S1200_SLICE_BUILD))/6_final.gds TOP_DESIGN=$(S1200_TOP_DESIGN) TOP_SLICE_DESIGN=$(S1200_SLICE_DESIGN) \
    TOP_SDC=$(CURDIR)/constraints/lpm_top_1200_func.sdc TOP_SHIFT_SDC=$(CURDIR)/constraints/lpm_top_1200_shift.sdc \
    TOP_FOOTPRINT=flow/lpm_top_1200/footprint.tcl TOP_TRIM_DELAY_CELLS=1 TOP_HOLD_BY_ENDPOINT=1 TOP_LEAF_BUFFER_MOVE=1

S1200_TOP_STAGES = synth floorplan place cts grt route eco final gds views
.PHONY: $(addprefix top-1200-,$(S1200_TOP_STAGES))
$(addprefix top-1200-,$(S1200_TOP_STAGES)):
	$(MAKE) --no-print-directory $(subst -1200,,$@) $(S1200_TOP_VARIABLES)
