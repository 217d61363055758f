# ----------------------------------------------------------------------------
# reach_tools.mk : command line of the pin reach route
# ----------------------------------------------------------------------------

LAYPNR ?= laypnr

# Fixed, so that the route repeats exactly
REACH_THREADS := 4

# $(call run_reach,SCRIPT,LOG)
run_reach = $(LAYPNR) -exit -no_splash -threads $(REACH_THREADS) -log $2 $1 > /dev/null 2>&1
