# RELEASE 1.3: WRITE KEEP
# Release 1.1's slice as the hash select ECO builds it, and a top built afresh by the release's top flow
# from the patched spine, in a build folder of its own. The SDCs are the release's with the one new
# crossing. The slice's RTL does not change, so the slice
# files leave the top's file list by their names in the patched copy.
BUILD ?= build
WK_TOP_BUILD ?= $(BUILD)/lpm_top_write_keep
WK_SLICE_BUILD ?= $(BUILD)/lpm_slice_hash_select
WK_TOP_DESIGN ?= designs/lpm_top_write_keep.json
WK_SLICE_FILES = $(subst build/hash_select/src/,build/write_keep/src/,$(shell jq -r '.files[]' designs/lpm_slice_hash_select.json))
WK_TOP_RTL = $(filter-out $(WK_SLICE_FILES),$(shell jq -r '.files[]' $(WK_TOP_DESIGN)))

WK_TOP_VARIABLES = TOP_BUILD=$(abspath $(WK_TOP_BUILD)) TOP_ABSTRACT=$(abspath $(WK_SLICE_BUILD))/abstract \
    TOP_SLICE_GDS=$(abspath $(WK_SLICE_BUILD))/6_final.gds TOP_DESIGN=$(WK_TOP_DESIGN) \
    TOP_SLICE_DESIGN=designs/lpm_slice_hash_select.json 'TOP_RTL=$(WK_TOP_RTL)' \
    TOP_SDC=$(CURDIR)/constraints/lpm_top_write_keep_func.sdc TOP_SHIFT_SDC=$(CURDIR)/constraints/lpm_top_write_keep_shift.sdc \
    TOP_SLICE_RESET_DRIVER=INVx3_ASAP7_75t_L

WK_TOP_STAGES = synth floorplan place cts grt route eco final gds views
.PHONY: $(addprefix top-write-keep-,$(WK_TOP_STAGES))
$(addprefix top-write-keep-,$(WK_TOP_STAGES)): write-keep-sources
	$(MAKE) --no-print-directory $(subst -write-keep,,$@) $(WK_TOP_VARIABLES)
