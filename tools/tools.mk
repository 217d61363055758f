# ----------------------------------------------------------------------------
# tools.mk : command lines of the synthesis and layout tools
# ----------------------------------------------------------------------------

GATESYN  ?= gatesyn
LAYPNR   ?= laypnr

TOOL_VERSIONS = $(shell $(GATESYN) --version 2>&1 | head -1) / $(shell $(LAYPNR) -version 2>&1 | head -1)

# ----------------------------------------------------------------------------
# Synthesis
# ----------------------------------------------------------------------------
# $(call run_synthesis,OUT_DIR,PARAMETERS)
run_synthesis = env SYNTH_TOP=$(TOP) \
                    SYNTH_FILE_LIST=$(RTL_LIST) \
                    SYNTH_PARAMETERS="$2" \
                    SYNTH_SDC=$(SYNTH_SDC) \
                    SYNTH_SDC_DIR=$(SDC_SOURCE_DIR) \
                    SYNTH_LIBS="$(LIB_FILES)" \
                    SYNTH_BLOCKS="$(HARD_BLOCKS)" \
                    SYNTH_DONT_USE="$(SYNTH_DONT_USE)" \
                    SYNTH_EFFORT=$(SYNTH_EFFORT) \
                    SYNTH_OUT_DIR=$1 \
                    NUM=$(NUM) \
                $(GATESYN) tools/synth.tcl > $1/synth.log 2>&1

SYNTH_TOOL_FILES = tools/synth.tcl tools/tools.mk

# ----------------------------------------------------------------------------
# Layout
# ----------------------------------------------------------------------------
# $(call run_layout,SCRIPT,LOG)
# The router's own repair_design option that also buffers inputs held by case
# analysis (scan_en, test_mode), which the OpenROAD command skips
export REPAIR_DESIGN_OPTIONS := -case_ports

run_layout = $(LAYPNR) -exit -no_splash -threads $(NUM) -log $2 $1 > /dev/null 2>&1

LAYOUT_TOOL_FILES = tools/tools.mk
