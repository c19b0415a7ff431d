# ----------------------------------------------------------------------------
# tools.mk  Commands of the synthesis and layout tools
# ----------------------------------------------------------------------------

# Synthesis: tools/synth.tcl OUT_DIR PHASE_FRAC_BITS THREADS SOURCES..
SYNTH_TOOL   = gatesyn
SYNTH        = $(SYNTH_TOOL) tools/synth.tcl

# The 1.26 GHz grade synthesizes at high effort, which at 793 ps gave 52,025
# cells and 27.3% SLVT against 53,495 and 34.9% at medium, for the same
# estimated miss (run 17).
SYNTH_EFFORT ?= medium
GRADE_SYNTH_EFFORT = high
export SYNTH_EFFORT

# Threshold voltages of the logic; the low-power revision adds RVT.
SYNTH_VTS ?=
export SYNTH_VTS

# Layout: OpenROAD commands in flow/*.tcl, one session a stage
LAYOUT_TOOL  = laypnr
LAYOUT       = $(LAYOUT_TOOL) -exit

# Pictures: the layout tool draws none, so OpenROAD reads the DEF.
PICTURE      = QT_QPA_PLATFORM=offscreen openroad -no_init -no_splash -exit

# Cells are drawn only above about a pixel each, so the picture is made
# large and shrunk for the documents.
SHRINK       = convert -resize 600x -colors 16

# Four-state simulation: $(call FOUR_STATE_SIM,TOP,FILE_LIST,THREADS)
SIM_TOOL       = poppy
FOUR_STATE_SIM = $(SIM_TOOL) sim --top $(1) -f $(2) --threads $(3) --build-threads $(3)

# Equivalence: tools/eqcheck.py writes the job and runs the checker.
include tools/eqcheck.mk

TOOL_VERSIONS = $(SYNTH_TOOL) --version; $(LAYOUT_TOOL) -version; openroad -version; $(EQUIV_TOOL) --version; $(SIM_TOOL) --version
