# ----------------------------------------------------------------------------
# paths.mk : worst timing paths of a sign-off run
# ----------------------------------------------------------------------------
# Run from the repository root: make -f signoff/paths.mk worst-paths
# PATHS_RUN is the sign-off run's folder, with timing/ and report.json.

SHELL := /bin/bash

PATHS_RUN   ?= build/signoff/nlc_b2
PATHS_BUILD ?= build/paths
PYTHON      ?= python3

.PHONY: worst-paths worst-paths-bad worst-paths-truncated worst-paths-missing-corner

worst_paths = $(PYTHON) checks/worst_paths.py --run $(1) --output $(2)

# ----------------------------------------------------------------------------
# Table for the run record
# ----------------------------------------------------------------------------
worst-paths:
	@mkdir -p $(PATHS_BUILD)
	@$(call worst_paths,$(PATHS_RUN),$(PATHS_BUILD)/worst_paths.rst)

# ----------------------------------------------------------------------------
# Failure cases
# ----------------------------------------------------------------------------
PATHS_BAD     := $(PATHS_BUILD)/bad
PATHS_REPORTS := $(foreach mode,func shift capture,$(foreach corner,SS FF,\
                   $(foreach check,setup hold,timing/$(mode)/$(corner)/$(check).rpt)))

# The reports and report.json of the run, copied into $(1)
define paths_copy_run
@rm -rf $(1)
@mkdir -p $(1)
@cp $(PATHS_RUN)/report.json $(1)/
@$(foreach report,$(PATHS_REPORTS),mkdir -p $(dir $(1)/$(report)) && cp $(PATHS_RUN)/$(report) $(1)/$(report) &&) true
endef

# $(call paths_expect_failure,NAME,FOLDER,PATTERN)
define paths_expect_failure
@if $(call worst_paths,$(2),$(2)/worst_paths.rst) > $(2)/worst_paths.log 2>&1; then \
  echo "FAIL $(1): the table was written from a bad run, see $(2)/worst_paths.log"; exit 1; fi; \
cat $(2)/worst_paths.log; \
if grep -q -e '$(3)' $(2)/worst_paths.log; then echo "PASS $(1): the generator fails, as it must"; \
else echo "FAIL $(1): the generator failed, but not on the planted fault ($(3))"; exit 1; fi
endef

worst-paths-bad: worst-paths-truncated worst-paths-missing-corner

# func setup at SS cut after its second path
worst-paths-truncated:
	$(call paths_copy_run,$(PATHS_BAD)/truncated)
	@awk '/^Startpoint:/ { count++ } count <= 2' $(PATHS_RUN)/timing/func/SS/setup.rpt \
	  > $(PATHS_BAD)/truncated/timing/func/SS/setup.rpt
	$(call paths_expect_failure,worst-paths truncated report,$(PATHS_BAD)/truncated,func SS setup: .* holds 2 paths)

# No hold reports at FF in capture mode
worst-paths-missing-corner:
	$(call paths_copy_run,$(PATHS_BAD)/missing_corner)
	@rm -r $(PATHS_BAD)/missing_corner/timing/capture/FF
	$(call paths_expect_failure,worst-paths missing corner,$(PATHS_BAD)/missing_corner,capture/FF/hold.rpt is missing)
