# ----------------------------------------------------------------------------
# equivalence.mk : equivalence of each level's last netlist and its RTL
# ----------------------------------------------------------------------------

EQCHECK         ?= eqcheck
EQCHECK_THREADS ?= 4

empty :=
space := $(empty) $(empty)
comma := ,
# $(call eqcheck_liberty,FILES)
eqcheck_liberty = $(subst $(space),$(comma)$(space),$(strip $(realpath $(1))))

# ----------------------------------------------------------------------------
# Top nlc_b2
# ----------------------------------------------------------------------------
EQCHECK_TOP     := $(TOP)
EQCHECK_NETLIST ?= $(FINAL_DIR)/$(TOP).v
EQCHECK_STAGES  ?= $(SYNTH_DIR)/stages
EQCHECK_DIR     ?= $(BUILD)/eqcheck
EQCHECK_SECONDS ?= 1800
EQCHECK_LIBS    := $(LIB_FILES)
EQCHECK_CLOCKS  := clk_smp, clk_acq, clk_fab, clk_shift
# Four clocks need the pulse rule off. Glitches on clocks and resets, and the
# crossings between the domains, then go unchecked.
EQCHECK_CONTROL_RULE := off
# More options of the netlist copy, for example --rename FILE
EQCHECK_NETLIST_OPTIONS ?=

# The RTL ties the scan outputs low, and stitching drives them from the chains
EQCHECK_REMOVED_PORTS := scan_out

# The bad copy swaps the cell that drives this net for its opposite
EQCHECK_BAD_NET := cor_data[0]

# The RTL of the reference has its own list, so that a check of a patched
# copy leaves the flow's synthesis alone
EQCHECK_RTL_LIST  ?= $(RTL_LIST)
EQCHECK_RTL_FILES := $(if $(filter $(RTL_LIST),$(EQCHECK_RTL_LIST)),$(RTL_FILES) $(RTL_INCLUDES),$(shell sed -e 's://.*::' $(EQCHECK_RTL_LIST) 2>/dev/null))
EQCHECK_REFERENCE := $(EQCHECK_DIR)/reference/reference.v
EQCHECK_REFERENCE_OPTIONS := -G BRANCHES=$(BRANCHES) -f $(EQCHECK_RTL_LIST)

# ----------------------------------------------------------------------------
# Partition nlc_branch
# ----------------------------------------------------------------------------
# The partition's last netlist is that of its final layout, from which the
# views are written. Its one clock and synchronous reset leave the pulse rule on.
PARTITION_EQCHECK_TOP          := $(PARTITION_TOP)
PARTITION_EQCHECK_NETLIST      ?= $(PARTITION_FINAL_DIR)/$(PARTITION_TOP).v
PARTITION_EQCHECK_STAGES       ?= $(PARTITION_SYNTH_DIR)/stages
PARTITION_EQCHECK_DIR          ?= $(PARTITION_BUILD)/eqcheck
PARTITION_EQCHECK_SECONDS      ?= 600
PARTITION_EQCHECK_LIBS         := $(PARTITION_LIBS)
PARTITION_EQCHECK_CLOCKS       := clk
PARTITION_EQCHECK_CONTROL_RULE := on
PARTITION_EQCHECK_NETLIST_OPTIONS ?=
PARTITION_EQCHECK_REMOVED_PORTS := scan_out
PARTITION_EQCHECK_BAD_NET      := est_data[0]
PARTITION_EQCHECK_RTL_FILES    := $(PARTITION_RTL)
PARTITION_EQCHECK_REFERENCE    := $(PARTITION_EQCHECK_DIR)/reference/reference.v
PARTITION_EQCHECK_REFERENCE_OPTIONS := $(PARTITION_RTL)

EQUIVALENCE_CHECKS := eqcheck-bad eqcheck eqcheck-branch-bad eqcheck-branch

.PHONY: eqcheck eqcheck-bad eqcheck-branch eqcheck-branch-bad

# ----------------------------------------------------------------------------
# Reference from the RTL
# ----------------------------------------------------------------------------
# $(call eqcheck_reference,LEVEL), where LEVEL is the prefix of the variables
define eqcheck_reference
@rm -f $@ $@.boxes
@mkdir -p $(@D)
@echo "reference of the RTL of $($(1)_TOP) in $(@D)"
@$(GATESYN) ref --top $($(1)_TOP) --threads $(EQCHECK_THREADS) $(addprefix --lib ,$($(1)_LIBS)) \
  $(addprefix --remove-port ,$($(1)_REMOVED_PORTS)) --findings $(@D)/findings.txt \
  -o $@ $($(1)_REFERENCE_OPTIONS) > $(@D)/reference.log 2>&1 || { tail -20 $(@D)/reference.log; exit 1; }
@test -f $@.boxes || { echo "no box list $@.boxes"; exit 1; }
@! grep '^stop ' $(@D)/findings.txt
endef

$(EQCHECK_REFERENCE): $(EQCHECK_RTL_LIST) $(EQCHECK_RTL_FILES) $(LIB_FILES) tools/equivalence.mk
	$(call eqcheck_reference,EQCHECK)

$(PARTITION_EQCHECK_REFERENCE): $(PARTITION_EQCHECK_RTL_FILES) $(PARTITION_EQCHECK_LIBS) tools/equivalence.mk
	$(call eqcheck_reference,PARTITION_EQCHECK)

# ----------------------------------------------------------------------------
# One run
# ----------------------------------------------------------------------------
# eqcheck refuses a path through a link and inputs in its own folder, so it runs
# in the real folder of DIR with every input copied into DIR/in.
# $(call eqcheck_run,LEVEL,DIR,NETLIST_OPTIONS)
define eqcheck_run
@test -f $($(1)_NETLIST) || { echo "no netlist $($(1)_NETLIST)"; exit 1; }
@test -f $($(1)_STAGES)/hints.lec || { echo "no synthesis stages in $($(1)_STAGES)"; exit 1; }
@test $(words $(realpath $($(1)_LIBS))) -eq $(words $($(1)_LIBS)) || { echo "missing Liberty files"; exit 1; }
@rm -rf $(2)
@mkdir -p $(2)/in
@cp -r $($(1)_STAGES) $(2)/in/stages
@cp $($(1)_REFERENCE) $($(1)_REFERENCE).boxes $(2)/in/
@sha256sum $($(1)_NETLIST) > $(2)/netlist.sha256
@$(PYTHON_EXE) tools/eqcheck_netlist.py --input $($(1)_NETLIST) --output $(2)/in/netlist.v \
  $(addprefix --remove-port ,$($(1)_REMOVED_PORTS)) $($(1)_NETLIST_OPTIONS) $(3)
@sed -e 's|@TOP@|$($(1)_TOP)|' -e 's|@LIBERTY_FILES@|$(call eqcheck_liberty,$($(1)_LIBS))|' \
  -e 's|@CLOCKS@|$($(1)_CLOCKS)|' -e 's|@CONTROL_RULE@|$($(1)_CONTROL_RULE)|' \
  -e 's|@THREADS@|$(EQCHECK_THREADS)|' -e 's|@SECONDS@|$($(1)_SECONDS)|' \
  tools/eqcheck_job.yaml > $(2)/job.yaml
@echo "equivalence of $($(1)_NETLIST) and the RTL in $(2)"
@cd "$$(realpath $(2))" && start=$$(date +%s); \
  timeout --kill-after=60 $$(( $($(1)_SECONDS) + 300 )) $(EQCHECK) --config job.yaml > eqcheck.out 2>&1; \
  echo $$? > exit_code.txt; \
  echo "$$(( $$(date +%s) - start )) s" > runtime.txt
@grep -h 'Verdict' $(2)/eqcheck.out | tail -1 | sed 's/^.*Verdict/Verdict/'
@echo "exit $$(cat $(2)/exit_code.txt) after $$(cat $(2)/runtime.txt)"
endef

# Only exit 0 passes. An undecided answer (2), a refused input or a time-out is
# a failure like a difference.
# $(call eqcheck_pass,LEVEL)
define eqcheck_pass
$(call eqcheck_run,$(1),$($(1)_DIR)/netlist,)
@test "$$(cat $($(1)_DIR)/netlist/exit_code.txt)" = 0 || \
  { grep -v 'is at work' $($(1)_DIR)/netlist/eqcheck.out | tail -20; exit 1; }
endef

# Passes only on a found difference (exit 1), not on an undecided answer
# $(call eqcheck_fault,LEVEL)
define eqcheck_fault
$(call eqcheck_run,$(1),$($(1)_DIR)/bad_netlist,--change-driver-of '$($(1)_BAD_NET)')
@test "$$(cat $($(1)_DIR)/bad_netlist/exit_code.txt)" = 1 || \
  { echo "the check missed the changed cell at $($(1)_BAD_NET)"; exit 1; }
endef

# ----------------------------------------------------------------------------
# Targets
# ----------------------------------------------------------------------------
eqcheck: $(EQCHECK_NETLIST) $(EQCHECK_REFERENCE)
	$(call eqcheck_pass,EQCHECK)

eqcheck-bad: $(EQCHECK_NETLIST) $(EQCHECK_REFERENCE)
	$(call eqcheck_fault,EQCHECK)

eqcheck-branch: $(PARTITION_EQCHECK_NETLIST) $(PARTITION_EQCHECK_REFERENCE)
	$(call eqcheck_pass,PARTITION_EQCHECK)

eqcheck-branch-bad: $(PARTITION_EQCHECK_NETLIST) $(PARTITION_EQCHECK_REFERENCE)
	$(call eqcheck_fault,PARTITION_EQCHECK)
