# ----------------------------------------------------------------------------
# variants.mk : bench sign-off at the other branch counts
# ----------------------------------------------------------------------------
# Run from the repository root: make branches-bench, or
# make -f signoff/variants.mk branches-bench

BRANCHES_VARIANTS ?= 2 3
BRANCHES_CORES    ?= 3
BRANCHES_OUT      ?= build/signoff/branches

BRANCHES_TARGETS := $(foreach count,$(BRANCHES_VARIANTS),branches-bench-$(count))

.PHONY: branches-bench $(BRANCHES_TARGETS)

branches-bench: $(BRANCHES_TARGETS)

# Design and bench checks at one count
# A check that fails on a pending row still exits 0, so both check lines
# must read PASS as well.
$(BRANCHES_TARGETS): branches-bench-%:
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
