# ----------------------------------------------------------------------------
# views_tools.mk : command lines of the hand-off views
# ----------------------------------------------------------------------------

OPENROAD ?= openroad
OPENROAD_VERSION = $(shell $(OPENROAD) -version 2>&1 | head -1)

# Sessions run side by side, so each holds one thread
VIEWS_THREADS := 1

# $(call run_views,SCRIPT,LOG)
# The router's database holds the final layout, so it writes every view that
# needs more than the DEF.
run_views = $(LAYPNR) -exit -no_splash -threads $(VIEWS_THREADS) -log $2 $1 > /dev/null 2>&1

# $(call run_extraction,SCRIPT,LOG)
# The sign-off command extracts the DEF with OpenROAD, so the parasitics view
# is made the same way.
run_extraction = $(OPENROAD) -no_init -no_splash -threads $(VIEWS_THREADS) -exit $1 > $2 2>&1

# The router's timer takes the inputs of a gate that carry one net as
# switching together, so its early paths through them are faster than OpenSTA
# finds them. Models written so asked up to 15 ps more hold at AHB inputs that
# reach an AO32x1 with A2 and A3 tied (SS) than the flat block has in sign-off's
# timer. The models time such inputs one by one.
export VIEWS_TIMER_COMMANDS := set_joint_inputs 0

VIEWS_TOOL_FILES = tools/tools.mk tools/views_tools.mk
