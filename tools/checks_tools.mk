# ----------------------------------------------------------------------------
# checks_tools.mk : simulator command lines of the project checks
# ----------------------------------------------------------------------------

POPPY ?= poppy

# Four-state run with zero delays, timing checks off
# $(call check_simulation,SOURCES,TOP,PLUSARGS)
check_simulation = $(POPPY) sim $(1) --top $(2) --seed 1 --threads $(CHECK_THREADS) \
                     --build-threads $(CHECK_THREADS) -nospecify $(3)
