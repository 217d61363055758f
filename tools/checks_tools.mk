# ----------------------------------------------------------------------------
# checks_tools.mk : simulator and router command lines of the project checks
# ----------------------------------------------------------------------------

POPPY  ?= poppy
LAYPNR ?= laypnr

# Four-state run with zero delays, timing checks off
# $(call check_simulation,SOURCES,TOP,PLUSARGS)
check_simulation = $(POPPY) sim $(1) --top $(2) --seed 1 --threads $(CHECK_THREADS) \
                     --build-threads $(CHECK_THREADS) -nospecify $(3)

# A script on a layout database, which only the router reads
# $(call check_database,SCRIPT,LOG)
check_database = $(LAYPNR) -exit -no_splash -threads 1 -log $(2) $(1) > /dev/null 2>&1

# A script on a netlist that reads no layout
# $(call check_session,SCRIPT,LOG)
check_session = $(LAYPNR) -exit -no_splash -threads 1 -log $(2) $(1) > /dev/null 2>&1
