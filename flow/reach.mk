# ----------------------------------------------------------------------------
# reach.mk : routing from outside to every pin of the abstract
# ----------------------------------------------------------------------------

.PHONY: views-reach views-reach-bad

REACH_DIR ?= $(VIEWS_DIR)/reach
# The abstract of make views. Another file can be named, and is then taken as
# it is.
REACH_LEF ?= $(VIEWS_DIR)/$(TOP).lef

include tools/reach_tools.mk

# $(call reach_route,LEF,DIR)
define reach_route
@rm -rf $(2)
@mkdir -p $(2)
@echo "route to the pins of $(1) in $(2)"
@export STAGE_DIR=$(2) REACH_LEF=$(1); \
  ( $(call timed,$(2),$(call run_reach,flow/views_reach.tcl,$(2)/reach.log)) ) || \
  { tail -20 $(2)/reach.log; exit 1; }
@test -f $(2)/reach.rpt || { tail -20 $(2)/reach.log; exit 1; }
endef

# $(call reach_check,REPORT)
reach_check = awk -f flow/views_reach_check.awk $(1)

# ----------------------------------------------------------------------------
# The abstract
# ----------------------------------------------------------------------------
views-reach: $(REACH_LEF)
	$(call reach_route,$(REACH_LEF),$(REACH_DIR)/route)
	@cat $(REACH_DIR)/route/reach.rpt
	@$(call reach_check,$(REACH_DIR)/route/reach.rpt)

# ----------------------------------------------------------------------------
# Bad input
# ----------------------------------------------------------------------------
# A copy of the abstract has the shape of smp_valid moved 10 um into the
# block, under the obstructions of every layer. This target passes only when
# the check fails and names that pin.
views-reach-bad: $(REACH_LEF)
	@mkdir -p $(REACH_DIR)/bad
	@awk '/^  PIN smp_valid$$/ { pin = 1 } \
	      pin && $$1 == "RECT" { $$2 += 10; $$4 += 10; $$0 = "        " $$0; pin = 0 } \
	      { print }' $(REACH_LEF) > $(REACH_DIR)/bad/$(TOP).lef
	@test "$$(diff $(REACH_LEF) $(REACH_DIR)/bad/$(TOP).lef | grep -c '^>')" = 1 || \
	  { echo "views-reach-bad: ERROR, the copy of the abstract does not differ in exactly one shape"; exit 1; }
	$(call reach_route,$(REACH_DIR)/bad/$(TOP).lef,$(REACH_DIR)/bad/route)
	@cat $(REACH_DIR)/bad/route/reach.rpt
	@if $(call reach_check,$(REACH_DIR)/bad/route/reach.rpt) > $(REACH_DIR)/bad/check.txt 2>&1; then \
	  cat $(REACH_DIR)/bad/check.txt; \
	  echo "views-reach-bad: ERROR, the check passed a pin under the obstructions"; exit 1; \
	fi
	@cat $(REACH_DIR)/bad/check.txt
	@grep -q '^FAIL views reach: pin smp_valid: ' $(REACH_DIR)/bad/check.txt || \
	  { echo "views-reach-bad: ERROR, the check failed, but not on smp_valid"; exit 1; }
	@echo "views-reach-bad: the check failed on smp_valid, as it must"
