# ----------------------------------------------------------------------------
# eco2.mk  ECO 2 in metal on the spare base of the revision
# ----------------------------------------------------------------------------

ECO2_NAME    = eco2
ECO2_DIR    ?= $(BUILD)/$(ECO2_NAME)
ECO2_SRC     = $(ECO2_DIR)/src
ECO2_PATCHES = $(sort $(wildcard eco/*.patch)) $(sort $(wildcard eco2/*.patch))
ECO2_SOURCES = $(wildcard rtl/*.sv tb/*.sv sim/*.v tests/cases/*.hex eco/cases/*.hex eco2/cases/*.hex)
ECO2_DESIGN  = eco2/$(DESIGN)_eco2.json
ECO2_CONFIG  = signoff/$(DESIGN)_eco2.toml

.PHONY: eco2-src

# ============================================================================
# Patched sources
# ============================================================================

# ECO 1's patches and then ECO 2's go onto a fresh copy of the 1.0 sources.
# A hunk that needs fuzz fails the build.
eco2-src: $(ECO2_SRC)/applied.sha256

$(ECO2_SRC)/inputs.sha256: FORCE
	$(call stamp,$(ECO2_SOURCES) $(ECO2_PATCHES) $(ECO2_DESIGN) eco2/eco2.mk,)

$(ECO2_SRC)/applied.sha256: $(ECO2_SRC)/inputs.sha256
	rm -rf $(ECO2_SRC)/rtl $(ECO2_SRC)/tb $(ECO2_SRC)/sim $(ECO2_SRC)/tests $(ECO2_SRC)/eco $(ECO2_SRC)/eco2
	cp -r rtl tb sim $(ECO2_SRC)/
	mkdir -p $(ECO2_SRC)/tests $(ECO2_SRC)/eco $(ECO2_SRC)/eco2
	cp -r tests/cases $(ECO2_SRC)/tests/
	cp -r eco/cases $(ECO2_SRC)/eco/
	if [ -d eco2/cases ]; then cp -r eco2/cases $(ECO2_SRC)/eco2/; fi
	for patch in $(ECO2_PATCHES); do \
	    patch -p1 -d $(ECO2_SRC) --fuzz=0 --no-backup-if-mismatch --batch --quiet < $$patch || { echo "FAIL  $$patch does not apply"; exit 1; }; \
	done
	sed 's#"$(ECO2_SRC)/#"#' $(ECO2_DESIGN) > $(ECO2_SRC)/design.json
	cd $(ECO2_SRC) && sha256sum rtl/*.sv tb/*.sv > applied.sha256
