# Tool invocations, included by the top-level Makefile

THREADS := 8

# Synthesis: the script reads its inputs from the environment
SYNTHESIS := gatesyn tools/synth.tcl

# Extraction: the open OpenROAD's extractor, since laypnr's own gave other
# capacitance than the sign-off's on most nets (tools/README.rst)
EXTRACTION := openroad -no_splash -threads 1 -exit

# Layout: one stage script a run, with the hooks that hold laypnr's own commands
LAYOUT := env LAYOUT_HOOKS=tools/layout_hooks.tcl EXTRACTION='$(EXTRACTION)' laypnr -threads $(THREADS) -exit

# Pictures: the layout tool draws none, so the open OpenROAD reads the DEF
PICTURE := env QT_QPA_PLATFORM=offscreen openroad -no_splash -threads $(THREADS) -exit

# GDS: KLayout's Python module streams the DEF and merges the cell layouts
KLAYOUT_PYTHON := $(or $(PYTHON_EXE),python3)

# Versions, for tools/README.rst
TOOL_VERSIONS := gatesyn --version; laypnr --version; poppy --version; eqcheck --version
EQUIVALENCE := tools/equivalence.sh
