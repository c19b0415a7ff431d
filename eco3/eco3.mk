# ----------------------------------------------------------------------------
# eco3.mk  ECO 3, the configuration fields of the capture word
# ----------------------------------------------------------------------------

ECO3_NAME    = eco3
ECO3_DIR    ?= $(BUILD)/$(ECO3_NAME)
ECO3_SRC     = $(ECO3_DIR)/src
ECO3_PATCHES = $(sort $(wildcard eco/*.patch)) $(sort $(wildcard eco2/*.patch)) $(sort $(wildcard eco3/*.patch))
ECO3_SOURCES = $(wildcard rtl/*.sv tb/*.sv sim/*.v tests/cases/*.hex eco/cases/*.hex eco2/cases/*.hex eco3/cases/*.hex)
ECO3_DESIGN  = compact/$(DESIGN)_compact.json

.PHONY: eco3-src test-eco3-rtl-patch

# ============================================================================
# Patched sources
# ============================================================================

# ECO 1's patches, ECO 2's and then ECO 3's go onto a fresh copy of the 1.0
# sources. The compact derivative lays this copy out. A hunk that needs
# fuzz fails the build.
eco3-src: $(ECO3_SRC)/applied.sha256

$(ECO3_SRC)/inputs.sha256: FORCE
	$(call stamp,$(ECO3_SOURCES) $(ECO3_PATCHES) $(ECO3_DESIGN) eco3/eco3.mk,)

$(ECO3_SRC)/applied.sha256: $(ECO3_SRC)/inputs.sha256
	rm -rf $(ECO3_SRC)/rtl $(ECO3_SRC)/tb $(ECO3_SRC)/sim $(ECO3_SRC)/tests $(ECO3_SRC)/eco $(ECO3_SRC)/eco2 $(ECO3_SRC)/eco3
	cp -r rtl tb sim $(ECO3_SRC)/
	mkdir -p $(ECO3_SRC)/tests $(ECO3_SRC)/eco $(ECO3_SRC)/eco2 $(ECO3_SRC)/eco3
	cp -r tests/cases $(ECO3_SRC)/tests/
	cp -r eco/cases $(ECO3_SRC)/eco/
	cp -r eco2/cases $(ECO3_SRC)/eco2/
	if [ -d eco3/cases ]; then cp -r eco3/cases $(ECO3_SRC)/eco3/; fi
	for patch in $(ECO3_PATCHES); do \
	    patch -p1 -d $(ECO3_SRC) --fuzz=0 --no-backup-if-mismatch --batch --quiet < $$patch || { echo "FAIL  $$patch does not apply"; exit 1; }; \
	done
	sed 's#"$(ECO3_SRC)/#"#' $(ECO3_DESIGN) > $(ECO3_SRC)/design.json
	cd $(ECO3_SRC) && sha256sum rtl/*.sv tb/*.sv > applied.sha256

# ============================================================================
# Bad inputs
# ============================================================================

# The copy must fail on an RTL patch whose first context line no longer
# matches.
test-eco3-rtl-patch:
	@rm -rf $(ECO3_DIR)/bad_patch
	@mkdir -p $(ECO3_DIR)/bad_patch
	sed '0,/^ /s/^ \(.*\)$$/ \1 changed/' eco3/rtl.patch > $(ECO3_DIR)/bad_patch/rtl.patch
	@! cmp -s eco3/rtl.patch $(ECO3_DIR)/bad_patch/rtl.patch
	$(MAKE) --no-print-directory eco3-src ECO3_DIR=$(ECO3_DIR)/bad_patch \
	    ECO3_PATCHES='$(sort $(wildcard eco/*.patch)) $(sort $(wildcard eco2/*.patch)) $(ECO3_DIR)/bad_patch/rtl.patch' \
	    > $(ECO3_DIR)/bad_patch/make.log 2>&1; \
	status=$$?; grep 'FAIL' $(ECO3_DIR)/bad_patch/make.log; \
	test $$status -ne 0 && grep -q 'FAIL  $(ECO3_DIR)/bad_patch/rtl.patch does not apply' $(ECO3_DIR)/bad_patch/make.log \
	    && echo "test-eco3-rtl-patch: PASS (the stale patch is refused)"
