# ----------------------------------------------------------------------------
# variants.mk : descriptions and bench at the other branch counts
# ----------------------------------------------------------------------------
# Run from the repository root: make branches-bench, or
# make -f signoff/variants.mk branches-bench

BRANCHES_VARIANTS ?= 2 3
BRANCHES_CORES    ?= 3
BRANCHES_OUT      ?= build/signoff/branches
VARIANTS_BUILD    ?= build/variants
PYTHON            ?= python3

BRANCHES_TARGETS := $(foreach count,$(BRANCHES_VARIANTS),branches-bench-$(count))
VARIANT_FILES    := $(foreach count,$(BRANCHES_VARIANTS),design$(count).json)
VARIANT_CHECKS   := $(foreach count,$(BRANCHES_VARIANTS),check-variant-$(count))

.PHONY: branches-bench $(BRANCHES_TARGETS) variants check-variants $(VARIANT_CHECKS) check-variants-bad

# ----------------------------------------------------------------------------
# Variant descriptions
# ----------------------------------------------------------------------------
# design2.json, design3.json and the descriptions of the two levels in designs/
# are generated from design.json and committed. Edit design.json, then run
# make variants and commit the result.
LEVEL_FILES := designs/nlc_b2.json designs/nlc_branch.json

variants: $(VARIANT_FILES) $(LEVEL_FILES)

$(VARIANT_FILES): design%.json: design.json signoff/design_variant.py
	$(PYTHON) signoff/design_variant.py design.json --branches $* --output $@

designs/nlc_b2.json: design.json signoff/design_variant.py
	$(PYTHON) signoff/design_variant.py design.json --top --output $@

designs/nlc_branch.json: design.json signoff/design_variant.py
	$(PYTHON) signoff/design_variant.py design.json --partition --output $@

# Committed against generated, byte for byte
# VARIANTS_COMMITTED is the folder of the committed files, with its slash.
VARIANTS_COMMITTED ?=

check_variant = $(PYTHON) signoff/design_variant.py design.json --branches $(1) \
                --check $(VARIANTS_COMMITTED)design$(1).json

check-variants:
	@failed=0; \
	$(foreach count,$(BRANCHES_VARIANTS),$(call check_variant,$(count)) || failed=$$((failed + 1));) \
	$(PYTHON) signoff/design_variant.py design.json --top --check $(VARIANTS_COMMITTED)designs/nlc_b2.json || failed=$$((failed + 1)); \
	$(PYTHON) signoff/design_variant.py design.json --partition --check $(VARIANTS_COMMITTED)designs/nlc_branch.json || failed=$$((failed + 1)); \
	test $$failed = 0 || { echo "check-variants: $$failed of $$(( $(words $(BRANCHES_VARIANTS)) + 2 )) differ"; exit 1; }

$(VARIANT_CHECKS): check-variant-%:
	@$(call check_variant,$*)

# Failure case: copies of the variants, design2.json with the wrong count
VARIANTS_BAD := $(VARIANTS_BUILD)/bad

check-variants-bad:
	@mkdir -p $(VARIANTS_BAD)
	@mkdir -p $(VARIANTS_BAD)/designs
	@cp $(VARIANT_FILES) $(VARIANTS_BAD)/
	@cp $(LEVEL_FILES) $(VARIANTS_BAD)/designs/
	@sed 's/"NLC_BRANCHES": 2/"NLC_BRANCHES": 3/' design2.json > $(VARIANTS_BAD)/design2.json
	@if $(MAKE) --no-print-directory -f signoff/variants.mk check-variants PYTHON=$(PYTHON) \
	      BRANCHES_VARIANTS="$(BRANCHES_VARIANTS)" VARIANTS_COMMITTED=$(VARIANTS_BAD)/ \
	      > $(VARIANTS_BAD)/check.log 2>&1; then \
	  echo "FAIL check-variants-bad: the check passed a changed design2.json, see $(VARIANTS_BAD)/check.log"; exit 1; \
	fi; \
	grep -e '^FAIL' $(VARIANTS_BAD)/check.log; \
	if grep -q -e '^FAIL $(VARIANTS_BAD)/design2.json: differs' $(VARIANTS_BAD)/check.log; then \
	  echo "PASS check-variants-bad: the check fails the changed copy, as it must"; \
	else echo "FAIL check-variants-bad: the check failed, but not on the planted change"; exit 1; fi

# ----------------------------------------------------------------------------
# Bench at each count
# ----------------------------------------------------------------------------
branches-bench: $(BRANCHES_TARGETS)

# Design and bench checks at one count
# A check that fails on a pending row still exits 0, so both check lines
# must read PASS as well. A stale description fails before the run.
$(BRANCHES_TARGETS): branches-bench-%: check-variant-%
	@mkdir -p $(dir $(BRANCHES_OUT))
	@echo "bench at BRANCHES=$*, in $(BRANCHES_OUT)_$*"
	@start=$$(date +%s); \
	  signoff run signoff/nlc.toml -D branches=$* --only design,bench -j $(BRANCHES_CORES) \
	    --out $(BRANCHES_OUT)_$* > $(BRANCHES_OUT)_$*.log 2>&1; \
	  status=$$?; \
	  cat $(BRANCHES_OUT)_$*.log; \
	  echo "BRANCHES=$*: exit $$status after $$(( $$(date +%s) - start )) s"; \
	  test $$status -eq 0 && \
	    grep -q '^PASS  design' $(BRANCHES_OUT)_$*.log && \
	    grep -q '^PASS  bench' $(BRANCHES_OUT)_$*.log
