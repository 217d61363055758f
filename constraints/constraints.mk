# ----------------------------------------------------------------------------
# constraints.mk : exception table of the three modes
# ----------------------------------------------------------------------------
# Included from the root Makefile, which gives TOP, BUILD and LIB_FILES (the
# slow corner). The table reads the layout in TABLE_STAGE as it stands and never
# rebuilds it, so a missing layout stops the target.

TABLE_STAGE  ?= $(BUILD)/final
TABLE_BUILD  ?= build/constraints
TABLE_MODES  := func shift capture
TABLE_OUTPUT := constraints/exception_table.rst
STA          ?= sta
PYTHON       ?= python3

.PHONY: exception-table

exception-table:
	@test -n "$(LIB_FILES)" || { echo "FAIL exception-table: no Liberty files in LIB_FILES"; exit 1; }
	@for file in $(TABLE_STAGE)/$(TOP).v $(TABLE_STAGE)/$(TOP).spef; do \
	  test -f $$file || { echo "FAIL exception-table: missing $$file, run the flow first"; exit 1; }; \
	done
	@mkdir -p $(TABLE_BUILD)
	@for mode in $(TABLE_MODES); do \
	  echo "exception table: $$mode mode"; \
	  rm -f $(TABLE_BUILD)/$$mode.tsv; \
	  TABLE_SDC=constraints/nlc_$$mode.sdc TABLE_LIBS="$(LIB_FILES)" \
	  TABLE_NETLIST=$(TABLE_STAGE)/$(TOP).v TABLE_SPEF=$(TABLE_STAGE)/$(TOP).spef \
	  TABLE_OUT=$(TABLE_BUILD)/$$mode.tsv \
	    $(STA) -no_splash -threads 1 -exit constraints/table/exception_table.tcl \
	    > $(TABLE_BUILD)/$$mode.log 2>&1 || { tail -5 $(TABLE_BUILD)/$$mode.log; exit 1; }; \
	done
	$(PYTHON) constraints/table/exception_table.py --stage $(TABLE_STAGE) --out $(TABLE_OUTPUT) \
	  $(foreach mode,$(TABLE_MODES),$(TABLE_BUILD)/$(mode).tsv)
