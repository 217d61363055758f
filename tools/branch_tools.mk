# ----------------------------------------------------------------------------
# branch_tools.mk : command lines of the nlc_branch flow
# ----------------------------------------------------------------------------

GATESYN  ?= gatesyn
LAYPNR   ?= laypnr
OPENROAD ?= openroad

# Layout runs repeat exactly only at a fixed thread count
PARTITION_THREADS := 8

PARTITION_TOOL_VERSIONS = $(shell $(GATESYN) --version 2>&1 | head -1) / $(shell $(LAYPNR) -version 2>&1 | head -1)
PARTITION_OPENROAD_VERSION = $(shell $(OPENROAD) -version 2>&1 | head -1)

# ----------------------------------------------------------------------------
# Synthesis
# ----------------------------------------------------------------------------
# $(call partition_synthesis,OUT_DIR)
partition_synthesis = env SYNTH_TOP=$(PARTITION_TOP) \
                          SYNTH_SOURCES="$(PARTITION_RTL)" \
                          SYNTH_SDC=$(PARTITION_SDC) \
                          SYNTH_SDC_DIR=$(PARTITION_SDC_SOURCE_DIR) \
                          SYNTH_LIBS="$(PARTITION_LIBS)" \
                          SYNTH_DONT_USE="$(PARTITION_SYNTH_DONT_USE)" \
                          SYNTH_EFFORT=$(PARTITION_SYNTH_EFFORT) \
                          SYNTH_OUT_DIR=$1 \
                          NUM=$(PARTITION_THREADS) \
                      $(GATESYN) tools/branch_synth.tcl > $1/synth.log 2>&1

# ----------------------------------------------------------------------------
# Layout
# ----------------------------------------------------------------------------
# Options beyond OpenROAD's. The tree builder gets a skew limit, without which
# it spends skew on data paths. The repair on global routes changes only cells
# of the paths inside its margin, and the repair of the placement and the tree
# also buffers inputs held by case analysis (scan_en).
export PARTITION_TREE_OPTIONS         = -max_skew $(PARTITION_SKEW_PS)
export PARTITION_ROUTE_REPAIR_OPTIONS = -few_cells
export PARTITION_DESIGN_REPAIR_OPTIONS = -case_ports

# $(call partition_layout,SCRIPT,LOG,SECONDS)
# Long steps end early once the time is up and the run then fails. The hard
# limit behind it allows for the save.
partition_layout = timeout --kill-after=60 $$(( $3 + 900 )) \
                     $(LAYPNR) -exit -no_splash -threads $(PARTITION_THREADS) -deadline $3 -log $2 $1 > /dev/null 2>&1

# ----------------------------------------------------------------------------
# Views
# ----------------------------------------------------------------------------
# $(call partition_views,SCRIPT,LOG)
# Sessions run side by side, one thread each
partition_views = $(LAYPNR) -exit -no_splash -threads 1 -log $2 $1 > /dev/null 2>&1

# $(call partition_extraction,SCRIPT,LOG)
# The sign-off command extracts the DEF with OpenROAD, so the parasitics view
# is made the same way.
partition_extraction = $(OPENROAD) -no_init -no_splash -threads 1 -exit $1 > $2 2>&1

# $(call partition_picture,LOG)
partition_picture = QT_QPA_PLATFORM=offscreen $(OPENROAD) -no_init -no_splash -exit flow/branch/picture.tcl > $1 2>&1

# The router's timer takes the inputs of a gate that carry one net as
# switching together, and its early paths through them are then faster than
# OpenSTA finds them. The models time such inputs one by one.
export PARTITION_TIMER_COMMANDS := set_joint_inputs 0

PARTITION_TOOL_FILES := tools/branch_tools.mk tools/branch_synth.tcl
