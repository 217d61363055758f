# ----------------------------------------------------------------------------
# backend_tools.mk : layout and picture command lines after placement
# ----------------------------------------------------------------------------

OPENROAD ?= openroad

# Options beyond OpenROAD's that the layout tool's clock tree builder needs.
# Without a skew limit it spends skew on data paths.
export TREE_OPTIONS = -max_skew $(CLOCK_SKEW_PS)

# Setup repair on global routes changes only cells of the paths inside its
# margin. Without the option the layout tool's repair sizes every cell
# together before detailed routing, which took 6,458 cells to SLVT on paths
# with 40 ps to spare in release 1.1. After the tree, where paths fail, the
# option changed 2 cells and left 222 ends failing, so that stage keeps the
# full repair.
export ROUTE_REPAIR_OPTIONS ?= -few_cells

# $(call run_backend,SCRIPT,LOG,SECONDS)
# Long steps end early once the time is up and the run then fails, so a stage
# that does not converge stops. The hard limit behind it allows for the save.
run_backend = timeout --kill-after=60 $$(( $3 + 900 )) \
                $(LAYPNR) -exit -no_splash -threads $(NUM) -deadline $3 -log $2 $1 > /dev/null 2>&1

# $(call run_picture,LOG)
run_picture = QT_QPA_PLATFORM=offscreen $(OPENROAD) -no_init -no_splash -exit flow/picture.tcl > $1 2>&1

BACKEND_TOOL_FILES = tools/tools.mk tools/backend_tools.mk
