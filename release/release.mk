# ---------------------------------------------------------------------------
# release.mk : sources of releases 1.0 and 1.1
# ---------------------------------------------------------------------------

RELEASE_TREES  := rtl tests designs

.PHONY: release-sources

# ===========================================================================
# Release 1.0
# ===========================================================================
# release/1.0.patch turns this checkout's rtl/, tests/ and designs/ into
# those of release 1.0, and the copy must then equal release/1.0.sha256 file
# for file. The benches read their cases from tests/cases of the checkout,
# which the copy leaves out, so the cases that the manifest lists must be
# unchanged there. The copy
# is synchronized by content, so that a file keeps its date while it stays
# the same.
RELEASE_MAIN := $(sort $(shell find $(RELEASE_TREES) -type f))

$(RELEASE_10)/sources.stamp: FORCE
	$(call stamp,$(RELEASE_MAIN) release/1.0.patch release/1.0.sha256,patch -p1)

$(RELEASE_10_SRC)/applied: $(RELEASE_10)/sources.stamp
	rm -rf $(RELEASE_10)/new
	mkdir -p $(RELEASE_10)/new
	cp -r $(RELEASE_TREES) $(RELEASE_10)/new/
	rm -rf $(RELEASE_10)/new/tests/cases
	patch -d $(RELEASE_10)/new -p1 --no-backup-if-mismatch --forward -s -E < release/1.0.patch
	cd $(RELEASE_10)/new && find $(RELEASE_TREES) -type f | LC_ALL=C sort | xargs sha256sum > ../new.sha256
	grep -v ' tests/cases/' release/1.0.sha256 | diff - $(RELEASE_10)/new.sha256 \
	    || { echo "the sources of release 1.0 differ from release/1.0.sha256"; exit 1; }
	grep ' tests/cases/' release/1.0.sha256 | sha256sum -c --quiet \
	    || { echo "cases of release 1.0 differ in tests/cases"; exit 1; }
	mkdir -p $(RELEASE_10_SRC)
	rsync -a --checksum --delete --exclude applied $(RELEASE_10)/new/ $(RELEASE_10_SRC)/
	rm -rf $(RELEASE_10)/new $(RELEASE_10)/new.sha256
	touch $@

$(addprefix $(RELEASE_10_SRC)/,$(sort $(SRC_det_group) $(SRC_tralee_rx))): $(RELEASE_10_SRC)/applied ;

# The sign-off command's designs of release 1.0 name the copies.
$(RELEASE_10)/designs/%.json: $(RELEASE_10_SRC)/applied scripts/eco_design.py
	@mkdir -p $(@D)
	python3 scripts/eco_design.py --source $(RELEASE_10_SRC) $(RELEASE_10_SRC)/designs/$*.json $@

release-sources: $(RELEASE_10)/designs/$(PARTITION).json $(RELEASE_10)/designs/$(TOP).json $(ECO_DIR)/src/applied
