# ----------------------------------------------------------------------------
# eco.mk  ECO 1 on the release 1.0 database
# ----------------------------------------------------------------------------

ECO_NAME    = eco1
ECO_DIR     = $(BUILD)/$(ECO_NAME)
ECO_SRC     = $(ECO_DIR)/src
ECO_PATCHES = $(sort $(wildcard eco/*.patch))
ECO_SOURCES = $(wildcard rtl/*.sv tb/*.sv)

.PHONY: eco1-src

# ============================================================================
# Patched sources
# ============================================================================

# The patches go onto a fresh copy of rtl/ and tb/, never onto the checkout.
# A hunk that needs fuzz fails, so a patch that no
# longer fits the 1.0 sources stops the build.
eco1-src: $(ECO_SRC)/applied.sha256

$(ECO_SRC)/inputs.sha256: FORCE
	$(call stamp,$(ECO_SOURCES) $(ECO_PATCHES) eco/eco.mk,)

$(ECO_SRC)/applied.sha256: $(ECO_SRC)/inputs.sha256
	rm -rf $(ECO_SRC)/rtl $(ECO_SRC)/tb
	cp -r rtl tb $(ECO_SRC)/
	for patch in $(ECO_PATCHES); do \
	    patch -p1 -d $(ECO_SRC) --fuzz=0 --no-backup-if-mismatch --batch --quiet < $$patch || { echo "FAIL  $$patch does not apply"; exit 1; }; \
	done
	cd $(ECO_SRC) && sha256sum rtl/*.sv tb/*.sv > applied.sha256
