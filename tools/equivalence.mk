# ----------------------------------------------------------------------------
# equivalence.mk : equivalence of the last netlist and the RTL
# ----------------------------------------------------------------------------

EQCHECK         ?= eqcheck
EQCHECK_NETLIST ?= $(FINAL_DIR)/$(TOP).v
EQCHECK_STAGES  ?= $(SYNTH_DIR)/stages
EQCHECK_DIR     ?= $(BUILD)/eqcheck
EQCHECK_THREADS ?= 4
EQCHECK_SECONDS ?= 1800
# More options of the netlist copy, for example --rename FILE
EQCHECK_NETLIST_OPTIONS ?=

# The RTL ties the scan outputs low, and stitching drives them from the chains
EQCHECK_REMOVED_PORTS := scan_out

# The bad copy swaps the cell that drives this net for its opposite
EQCHECK_BAD_NET := cor_data[0]

EQUIVALENCE_CHECKS := eqcheck-bad eqcheck

.PHONY: eqcheck eqcheck-bad

empty :=
space := $(empty) $(empty)
comma := ,
EQCHECK_LIBERTY = $(subst $(space),$(comma)$(space),$(strip $(realpath $(LIB_FILES))))

# ----------------------------------------------------------------------------
# Reference from the RTL
# ----------------------------------------------------------------------------
# The RTL of the reference has its own list, so that a check of a patched
# copy leaves the flow's synthesis alone
EQCHECK_RTL_LIST  ?= $(RTL_LIST)
EQCHECK_RTL_FILES := $(if $(filter $(RTL_LIST),$(EQCHECK_RTL_LIST)),$(RTL_FILES) $(RTL_INCLUDES),$(shell sed -e 's://.*::' $(EQCHECK_RTL_LIST) 2>/dev/null))
EQCHECK_REFERENCE := $(EQCHECK_DIR)/reference/reference.v

$(EQCHECK_REFERENCE): $(EQCHECK_RTL_LIST) $(EQCHECK_RTL_FILES) $(LIB_FILES) tools/equivalence.mk
	@rm -f $@ $@.boxes
	@mkdir -p $(@D)
	@echo "reference of the RTL, BRANCHES=$(BRANCHES), in $(@D)"
	@$(GATESYN) ref --top $(TOP) -G BRANCHES=$(BRANCHES) $(addprefix --lib ,$(LIB_FILES)) \
	  $(addprefix --remove-port ,$(EQCHECK_REMOVED_PORTS)) --findings $(@D)/findings.txt \
	  -o $@ -f $(EQCHECK_RTL_LIST) > $(@D)/reference.log 2>&1 || { tail -20 $(@D)/reference.log; exit 1; }
	@test -f $@.boxes || { echo "no box list $@.boxes"; exit 1; }
	@! grep '^stop ' $(@D)/findings.txt

# ----------------------------------------------------------------------------
# One run
# ----------------------------------------------------------------------------
# eqcheck refuses a path through a link and inputs in its own folder, so it runs
# in the real folder of DIR with every input copied into DIR/in.
# $(call eqcheck_run,DIR,NETLIST_OPTIONS)
define eqcheck_run
@test -f $(EQCHECK_NETLIST) || { echo "no netlist $(EQCHECK_NETLIST)"; exit 1; }
@test -f $(EQCHECK_STAGES)/hints.lec || { echo "no synthesis stages in $(EQCHECK_STAGES)"; exit 1; }
@test $(words $(realpath $(LIB_FILES))) -eq $(words $(LIB_FILES)) || { echo "missing Liberty files"; exit 1; }
@rm -rf $(1)
@mkdir -p $(1)/in
@cp -r $(EQCHECK_STAGES) $(1)/in/stages
@cp $(EQCHECK_REFERENCE) $(EQCHECK_REFERENCE).boxes $(1)/in/
@sha256sum $(EQCHECK_NETLIST) > $(1)/netlist.sha256
@$(PYTHON_EXE) tools/eqcheck_netlist.py --input $(EQCHECK_NETLIST) --output $(1)/in/netlist.v \
  $(addprefix --remove-port ,$(EQCHECK_REMOVED_PORTS)) $(EQCHECK_NETLIST_OPTIONS) $(2)
@sed -e 's|@TOP@|$(TOP)|' -e 's|@LIBERTY_FILES@|$(EQCHECK_LIBERTY)|' \
  -e 's|@THREADS@|$(EQCHECK_THREADS)|' -e 's|@SECONDS@|$(EQCHECK_SECONDS)|' \
  tools/eqcheck_job.yaml > $(1)/job.yaml
@echo "equivalence of $(EQCHECK_NETLIST) and the RTL in $(1)"
@cd "$$(realpath $(1))" && start=$$(date +%s); \
  timeout --kill-after=60 $$(( $(EQCHECK_SECONDS) + 300 )) $(EQCHECK) --config job.yaml > eqcheck.out 2>&1; \
  echo $$? > exit_code.txt; \
  echo "$$(( $$(date +%s) - start )) s" > runtime.txt
@grep -h 'Verdict' $(1)/eqcheck.out | tail -1 | sed 's/^.*Verdict/Verdict/'
@echo "exit $$(cat $(1)/exit_code.txt) after $$(cat $(1)/runtime.txt)"
endef

# ----------------------------------------------------------------------------
# Targets
# ----------------------------------------------------------------------------
# Only exit 0 passes. An undecided answer (2), a refused input or a time-out is
# a failure like a difference.
eqcheck: $(EQCHECK_NETLIST) $(EQCHECK_REFERENCE)
	$(call eqcheck_run,$(EQCHECK_DIR)/netlist,)
	@test "$$(cat $(EQCHECK_DIR)/netlist/exit_code.txt)" = 0 || \
	  { grep -v 'is at work' $(EQCHECK_DIR)/netlist/eqcheck.out | tail -20; exit 1; }

# Passes only on a found difference (exit 1), not on an undecided answer
eqcheck-bad: $(EQCHECK_NETLIST) $(EQCHECK_REFERENCE)
	$(call eqcheck_run,$(EQCHECK_DIR)/bad_netlist,--change-driver-of '$(EQCHECK_BAD_NET)')
	@test "$$(cat $(EQCHECK_DIR)/bad_netlist/exit_code.txt)" = 1 || \
	  { echo "the check missed the changed cell at $(EQCHECK_BAD_NET)"; exit 1; }
