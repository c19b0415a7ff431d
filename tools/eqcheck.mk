# ----------------------------------------------------------------------------
# eqcheck.mk  Equivalence checker command
# ----------------------------------------------------------------------------

# $(EQUIV) RUN_DIR NETLIST STAGES_DIR [--hold INPUT=0] [--remove-output PORT]
# exits 0 only on a proof, so a netlist that differs and an undecided proof
# both fail.
EQUIV_TOOL = eqcheck
EQUIV_WALL = 1200
EQUIV      = python3 tools/eqcheck.py --design $(DESIGN_JSON) --settings flow/settings.tcl \
             --threads $(THREADS) --wall $(EQUIV_WALL) \
             $(if $(PHASE_FRAC_BITS),--parameter PHASE_FRAC_BITS=$(PHASE_FRAC_BITS))
