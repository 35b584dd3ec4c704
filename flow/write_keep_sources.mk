# WRITE KEEP SOURCES (RELEASE 1.3)
# Release 1.3 takes the hash select copy whole and patches the ring node, so that a ring reset keeps an
# accepted write for the core. The function of the tables is unchanged, so the vectors stay the ones that
# the hash select model wrote.
BUILD ?= build
WRITE_KEEP_BUILD := $(BUILD)/write_keep
WRITE_KEEP_SRC := $(WRITE_KEEP_BUILD)/src
WRITE_KEEP_PATCHES = $(sort $(wildcard eco/write_keep/*.patch))
WRITE_KEEP_INPUTS = $(HASH_SELECT_BUILD)/sources.stamp $(WRITE_KEEP_PATCHES) flow/write_keep_sources.mk

.PHONY: write-keep-sources write-keep-always
write-keep-always:
write-keep-sources: $(WRITE_KEEP_BUILD)/sources.done

# CONTENT STAMP
# The hash select stamp stands for the whole of that copy. Its copy is brought up to date first, but
# only a change of content moves this stamp.
$(WRITE_KEEP_BUILD)/sources.stamp: write-keep-always | $(HASH_SELECT_BUILD)/sources.done
	$(call hash_select_stamp,$(WRITE_KEEP_INPUTS),patches=$(notdir $(WRITE_KEEP_PATCHES)))

# PATCHED COPY
# Built beside the old copy and moved in only when every patch has applied without fuzz.
$(WRITE_KEEP_BUILD)/sources.done: $(WRITE_KEEP_BUILD)/sources.stamp
	rm -rf $(WRITE_KEEP_SRC).new
	cp -r $(HASH_SELECT_SRC) $(WRITE_KEEP_SRC).new
	set -e; for patch in $(WRITE_KEEP_PATCHES); do \
	  echo "applying $$patch"; \
	  patch -p1 --no-backup-if-mismatch --forward --fuzz=0 -d $(WRITE_KEEP_SRC).new -i $(CURDIR)/$$patch; \
	done
	rm -rf $(WRITE_KEEP_SRC)
	mv $(WRITE_KEEP_SRC).new $(WRITE_KEEP_SRC)
	touch $@
