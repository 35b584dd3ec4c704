# SPEED GRADE 1.2 GHZ SOURCES
# The grade takes the hash select copy whole, patches its RTL, adds its own tests and takes release 1.3's
# ring node patch, so that a ring reset keeps an accepted write for the core. The function of the tables is
# unchanged, so the vectors stay the ones that the hash select model wrote.
BUILD ?= build
SPEED_1200_BUILD := $(BUILD)/speed_1200
SPEED_1200_SRC := $(SPEED_1200_BUILD)/src
SPEED_1200_PATCHES = $(sort $(wildcard eco/speed_1200/*.patch)) eco/write_keep/rtl.patch
SPEED_1200_INPUTS = $(HASH_SELECT_BUILD)/sources.stamp $(SPEED_1200_PATCHES) flow/speed_1200_sources.mk

.PHONY: speed-1200-sources speed-1200-always reset-equivalence-1200 reset-equivalence-1200-faults
speed-1200-always:
speed-1200-sources: $(SPEED_1200_BUILD)/sources.done

# CONTENT STAMP
# The hash select stamp stands for the whole of that copy. Its copy is brought up to date first, but
# only a change of content moves this stamp.
$(SPEED_1200_BUILD)/sources.stamp: speed-1200-always | $(HASH_SELECT_BUILD)/sources.done
	$(call hash_select_stamp,$(SPEED_1200_INPUTS),patches=$(notdir $(SPEED_1200_PATCHES)))

# PATCHED COPY
# Built beside the old copy and moved in only when every patch has applied without fuzz.
$(SPEED_1200_BUILD)/sources.done: $(SPEED_1200_BUILD)/sources.stamp
	rm -rf $(SPEED_1200_SRC).new
	cp -r $(HASH_SELECT_SRC) $(SPEED_1200_SRC).new
	set -e; for patch in $(SPEED_1200_PATCHES); do \
	  echo "applying $$patch"; \
	  patch -p1 --no-backup-if-mismatch --forward --fuzz=0 -d $(SPEED_1200_SRC).new -i $(CURDIR)/$$patch; \
	done
	rm -rf $(SPEED_1200_SRC)
	mv $(SPEED_1200_SRC).new $(SPEED_1200_SRC)
	touch $@

# SLICE RESET EQUIVALENCE
# The slice's own reset register against the spine's copy, in every cycle and on every slice.
reset-equivalence-1200: $(SPEED_1200_BUILD)/sources.done
	scripts/reset_equivalence.sh $(SPEED_1200_SRC) $(abspath $(BUILD))/sims/reset_equivalence_1200

# Passes only when the check fails on each fault planted in a copy of the patched RTL.
reset-equivalence-1200-faults: $(SPEED_1200_BUILD)/sources.done
	scripts/reset_equivalence.sh --faults $(SPEED_1200_SRC)/tests/speed_1200/reset_faults $(SPEED_1200_SRC) \
	  $(abspath $(BUILD))/sims/reset_equivalence_1200_faults
