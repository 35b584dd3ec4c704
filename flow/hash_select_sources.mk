# HASH SELECT SOURCES
# The released trees stay as they are. Their copy takes every patch of the change in name order, and
# its vectors are written again by the patched model, with the release's kept beside them (vectors_release)
# for the test that compares the two.
BUILD ?= build
PYTHON ?= python3
HASH_SELECT_BUILD := $(BUILD)/hash_select
HASH_SELECT_SRC := $(HASH_SELECT_BUILD)/src
HASH_SELECT_TREES := rtl tb model tests
HASH_SELECT_PATCHES = $(sort $(wildcard eco/hash_select/*.patch))
HASH_SELECT_INPUTS = $(shell find $(HASH_SELECT_TREES) -type f -not -path '*/__pycache__/*' -not -path '*/.pytest_cache/*' | LC_ALL=C sort) \
    $(HASH_SELECT_PATCHES) flow/hash_select_sources.mk

.PHONY: hash-select-sources model-test-hash-select hash-select-always
hash-select-always:
hash-select-sources: $(HASH_SELECT_BUILD)/sources.done

# CONTENT STAMP
# Rewritten only when the digest of the trees, the patches or this file changes.
define hash_select_stamp
	@mkdir -p $(dir $@)
	@new=$@.new.$$$$; { sha256sum $(1); echo '$(2)'; } > $$new || { rm -f $$new; exit 1; }; \
	if cmp -s $$new $@; then rm $$new; else mv $$new $@; echo "$(notdir $@): inputs changed"; fi
endef

$(HASH_SELECT_BUILD)/sources.stamp: hash-select-always
	$(call hash_select_stamp,$(HASH_SELECT_INPUTS),patches=$(notdir $(HASH_SELECT_PATCHES)))

# PATCHED COPY
# The copy is built beside the old one and moved in only when every patch has applied and the vectors
# are written, so a failed patch leaves no half-patched tree. Fuzz is refused because the patches are
# made against the released files exactly.
$(HASH_SELECT_BUILD)/sources.done: $(HASH_SELECT_BUILD)/sources.stamp
	rm -rf $(HASH_SELECT_SRC).new
	mkdir -p $(HASH_SELECT_SRC).new
	cp -r $(HASH_SELECT_TREES) $(HASH_SELECT_SRC).new/
	set -e; for patch in $(HASH_SELECT_PATCHES); do \
	  echo "applying $$patch"; \
	  patch -p1 --no-backup-if-mismatch --forward --fuzz=0 -d $(HASH_SELECT_SRC).new -i $(CURDIR)/$$patch; \
	done
	cp -r $(HASH_SELECT_SRC).new/tests/cases/vectors $(HASH_SELECT_SRC).new/tests/cases/vectors_release
	$(PYTHON) $(HASH_SELECT_SRC).new/model/gen_vectors.py --out $(HASH_SELECT_SRC).new/tests/cases/vectors
	rm -rf $(HASH_SELECT_SRC)
	mv $(HASH_SELECT_SRC).new $(HASH_SELECT_SRC)
	touch $@

# PATCHED MODEL TEST
model-test-hash-select: $(HASH_SELECT_BUILD)/sources.done
	cd $(HASH_SELECT_SRC) && $(PYTHON) -m pytest -q -p no:cacheprovider tests/test_model.py
