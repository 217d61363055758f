# ----------------------------------------------------------------------------
# eco1.mk : ECO 1 sources, synthesis and layout
# ----------------------------------------------------------------------------
# ECO 1 keeps the calibration store through scan test. rtl/ and tb/ stay as
# release 1.1 froze them: the change is a pair of patches, applied here to
# copies under build/eco1, and the layout change is a scripted stage on the
# rebuilt routed database of release 1.1 (build/flow/eco).

ECO1_SOURCES   ?= build/eco1
ECO1_RTL       := $(ECO1_SOURCES)/rtl
ECO1_TB        := $(ECO1_SOURCES)/tb
ECO1_PATCHES   := eco/eco1_rtl.patch eco/eco1_tb.patch
ECO1_RUNS      := scan_keep
ECO1_BRANCHES  := 1 2 3

.PHONY: eco1-sources eco1-synth eco1-netlist eco1-layout eco1

# ----------------------------------------------------------------------------
# Patched copies and their design descriptions
# ----------------------------------------------------------------------------
# design.json at BRANCHES 1 to 3, and design_frozen.json: the frozen RTL with
# the patched bench, on which the new run must fail.
ECO1_FROZEN_INPUTS := $(wildcard rtl/* tb/*.sv tb/models/*) design.json eco/eco_design.py

$(ECO1_SOURCES)/inputs.sha256: FORCE
	$(call stamp,"eco1 sources" "runs $(ECO1_RUNS)",$(ECO1_FROZEN_INPUTS) $(ECO1_PATCHES))

$(ECO1_SOURCES)/design.json: $(ECO1_SOURCES)/inputs.sha256
	@rm -rf $(ECO1_RTL) $(ECO1_TB) $(ECO1_SOURCES)/design*.json
	@cp -r rtl $(ECO1_RTL)
	@cp -r tb $(ECO1_TB)
	@patch -s -p1 -d $(ECO1_RTL) < eco/eco1_rtl.patch
	@patch -s -p1 -d $(ECO1_TB) < eco/eco1_tb.patch
	@sed -i 's:^rtl/:$(ECO1_RTL)/:' $(ECO1_RTL)/files.f
	@$(PYTHON_EXE) eco/eco_design.py design.json --rtl rtl --tb $(ECO1_TB) $(addprefix --run ,$(ECO1_RUNS)) \
	  --output $(ECO1_SOURCES)/design_frozen.json
	@for count in $(filter-out 1,$(ECO1_BRANCHES)); do \
	  $(PYTHON_EXE) eco/eco_design.py design.json --rtl $(ECO1_RTL) --tb $(ECO1_TB) $(addprefix --run ,$(ECO1_RUNS)) \
	    --branches $$count --output $(ECO1_SOURCES)/design$$count.json || exit 1; \
	done
	$(PYTHON_EXE) eco/eco_design.py design.json --rtl $(ECO1_RTL) --tb $(ECO1_TB) $(addprefix --run ,$(ECO1_RUNS)) \
	  --output $@

eco1-sources: $(ECO1_SOURCES)/design.json

# ----------------------------------------------------------------------------
# Synthesis of the patched RTL
# ----------------------------------------------------------------------------
# The same script and settings as release 1.1. Its netlist is the reference of
# the equivalence proof and of sign-off (files.synth). The layout takes only
# the change, by the scripted stage below.
ECO1_BUILD      := $(BUILD)/eco1
ECO1_SYNTH_DIR  := $(ECO1_BUILD)/synth
ECO1_RTL_LIST   := $(ECO1_RTL)/files.f
ECO1_RTL_FILES   = $(shell sed -e 's://.*::' $(ECO1_RTL_LIST) 2>/dev/null)

$(ECO1_SYNTH_DIR)/inputs.sha256: FORCE $(ECO1_SOURCES)/design.json
	$(call stamp,"top $(TOP)" "branches $(BRANCHES)" "effort $(SYNTH_EFFORT)" "dont_use $(SYNTH_DONT_USE)" "tools $(TOOL_VERSIONS)",$(ECO1_RTL_LIST) $(ECO1_RTL_FILES) $(SDC_FILES) $(LIB_FILES) $(SYNTH_TOOL_FILES))

$(ECO1_SYNTH_DIR)/$(TOP).v: RTL_LIST := $(ECO1_RTL_LIST)
$(ECO1_SYNTH_DIR)/$(TOP).v: $(ECO1_SYNTH_DIR)/inputs.sha256
	@rm -f $@
	@echo "synthesis of the ECO 1 RTL, BRANCHES=$(BRANCHES), in $(ECO1_SYNTH_DIR)"
	@$(call timed,$(ECO1_SYNTH_DIR),$(call run_synthesis,$(ECO1_SYNTH_DIR),BRANCHES=$(BRANCHES)))
	@cat $(ECO1_SYNTH_DIR)/counts.rpt

eco1-synth: $(ECO1_SYNTH_DIR)/$(TOP).v

# ----------------------------------------------------------------------------
# Edited netlist of release 1.1's synthesis
# ----------------------------------------------------------------------------
# The resynthesis builds the segment evaluator's products in another form, so
# the sign-off equivalence check leaves them undecided against the ECO
# layout. Its reference is therefore release 1.1's synthesized netlist with
# the edit that the layout takes. The resynthesis guides the proof of the ECO
# netlist against the patched RTL.
ECO1_NETLIST_DIR := $(ECO1_BUILD)/netlist
ECO1_NETLIST_SCRIPTS := flow/eco1_edit.tcl flow/eco1_netlist.tcl

$(ECO1_NETLIST_DIR)/inputs.sha256: FORCE $(SYNTH_DIR)/$(TOP).v
	$(call stamp,"top $(TOP)" "tools $(TOOL_VERSIONS)",$(SYNTH_DIR)/$(TOP).v $(ECO1_NETLIST_SCRIPTS) $(LEF_FILES) $(LIB_FILES) $(LAYOUT_TOOL_FILES))

$(ECO1_NETLIST_DIR)/$(TOP).v: $(ECO1_NETLIST_DIR)/inputs.sha256 $(SYNTH_DIR)/$(TOP).v
	@rm -f $@
	@export ECO1_NETLIST_IN=$(SYNTH_DIR)/$(TOP).v ECO1_NETLIST_OUT=$@; \
	  $(call run_layout,flow/eco1_netlist.tcl,$(ECO1_NETLIST_DIR)/netlist.log)
	@test -f $@ || { tail -20 $(ECO1_NETLIST_DIR)/netlist.log; exit 1; }
	@grep 'eco1_netlist.tcl:' $(ECO1_NETLIST_DIR)/netlist.log

eco1-netlist: $(ECO1_NETLIST_DIR)/$(TOP).v

# ----------------------------------------------------------------------------
# Layout: the scripted stage on release 1.1's routed database
# ----------------------------------------------------------------------------
ECO1_LAYOUT_DIR := $(ECO1_BUILD)/layout
ECO1_SCRIPTS    := flow/settings.tcl flow/eco1.tcl flow/eco1_edit.tcl flow/gds_merge.py
ECO1_SECONDS    ?= 3600

$(ECO1_LAYOUT_DIR)/inputs.sha256: FORCE $(ECO_DIR)/$(TOP).odb
	$(call stamp,"top $(TOP)" "modes $(MODE_SDCS)" "tools $(TOOL_VERSIONS)",$(ECO_DIR)/$(TOP).odb $(MODE_SDC_FILES) $(ECO1_SCRIPTS) $(LAYOUT_VIEWS) $(LEF_FILES) $(GDS_FILES) $(LAYER_TECH))

$(ECO1_LAYOUT_DIR)/$(TOP).odb $(ECO1_LAYOUT_DIR)/$(TOP).def $(ECO1_LAYOUT_DIR)/$(TOP).v $(ECO1_LAYOUT_DIR)/$(TOP).gds &: $(ECO1_LAYOUT_DIR)/inputs.sha256 $(ECO_DIR)/$(TOP).odb
	@rm -f $(ECO1_LAYOUT_DIR)/$(TOP).odb $(ECO1_LAYOUT_DIR)/$(TOP).def $(ECO1_LAYOUT_DIR)/$(TOP).v $(ECO1_LAYOUT_DIR)/$(TOP).gds
	@echo "ECO 1 in $(ECO1_LAYOUT_DIR)"
	@export STAGE_DIR=$(ECO1_LAYOUT_DIR) ECO1_START=$(ECO_DIR)/$(TOP).odb; \
	  ( $(call timed,$(ECO1_LAYOUT_DIR),$(call run_backend,flow/eco1.tcl,$(ECO1_LAYOUT_DIR)/eco1.log,$(ECO1_SECONDS))) ) || \
	  { tail -20 $(ECO1_LAYOUT_DIR)/eco1.log; exit 1; }
	@test -f $(ECO1_LAYOUT_DIR)/$(TOP).def || { tail -20 $(ECO1_LAYOUT_DIR)/eco1.log; exit 1; }
	@$(call merge_gds,$(ECO1_LAYOUT_DIR)) || { tail -5 $(ECO1_LAYOUT_DIR)/gds.log; exit 1; }
	@cat $(ECO1_LAYOUT_DIR)/eco1.rpt $(ECO1_LAYOUT_DIR)/touched_start.rpt $(ECO1_LAYOUT_DIR)/touched.rpt

eco1-layout: $(ECO1_LAYOUT_DIR)/$(TOP).gds

# Both halves of ECO 1: the reference netlist and the changed layout
eco1: eco1-synth eco1-netlist eco1-layout

# ----------------------------------------------------------------------------
# Start of the ECO
# ----------------------------------------------------------------------------
# The rebuilt database of release 1.1 must be the signed-off one. Its DEF and
# netlist are compared with the sums of run 12's build (eco/release_1_1.sha256,
# written by sha256sum there). The failure case alters one row of a copy.
ECO1_START_SUMS := eco/release_1_1.sha256

.PHONY: eco1-start eco1-start-bad

# $(call check_start,DIR)
check_start = cd $(1) && sha256sum --check --strict $(CURDIR)/$(ECO1_START_SUMS) && \
                echo "PASS eco1-start: the layout of release 1.1 in $(1) is run 12's" || \
                { echo "FAIL eco1-start: the layout of release 1.1 in $(1) differs from run 12's"; exit 1; }

eco1-start: $(ECO_DIR)/$(TOP).def
	@$(call check_start,$(ECO_DIR))

eco1-start-bad: $(ECO_DIR)/$(TOP).def
	@rm -rf $(ECO1_BUILD)/start_bad && mkdir -p $(ECO1_BUILD)/start_bad
	@sed '7s/ROW_1_1/ROW_1_X/' $(ECO_DIR)/$(TOP).def > $(ECO1_BUILD)/start_bad/$(TOP).def
	@cp $(ECO_DIR)/$(TOP).v $(ECO1_BUILD)/start_bad/
	@if ( $(call check_start,$(ECO1_BUILD)/start_bad) ) > $(ECO1_BUILD)/start_bad/check.log 2>&1; then \
	  echo "FAIL eco1-start-bad: a changed DEF passed"; exit 1; \
	fi; \
	grep -e '^FAIL' -e 'FAILED' $(ECO1_BUILD)/start_bad/check.log; \
	echo "PASS eco1-start-bad: the check fails the changed DEF, as it must"

# ----------------------------------------------------------------------------
# Bench of the patched copy
# ----------------------------------------------------------------------------
ECO1_BENCH_CORES ?= 4
ECO1_BENCH_OUT   ?= build/signoff/eco1_bench

.PHONY: eco1-branches-bench eco1-bench-frozen

# Design and bench checks at BRANCHES 2 and 3. A check that fails on a pending
# row still exits 0, so both lines must read PASS as well.
eco1-branches-bench: $(ECO1_SOURCES)/design.json
	@mkdir -p $(dir $(ECO1_BENCH_OUT))
	@for count in $(filter-out 1,$(ECO1_BRANCHES)); do \
	  out=$(ECO1_BENCH_OUT)_$$count; \
	  echo "patched bench at BRANCHES=$$count, in $$out"; \
	  signoff run signoff/nlc_eco1.toml -D branches=$$count --only design,bench -j $(ECO1_BENCH_CORES) \
	    --out $$out > $$out.log 2>&1; status=$$?; \
	  cat $$out.log; \
	  test $$status -eq 0 && grep -q '^PASS  design' $$out.log && grep -q '^PASS  bench' $$out.log || exit 1; \
	done

# The frozen RTL with the patched bench: the design check passes, and the
# bench fails on the new run alone
eco1-bench-frozen: $(ECO1_SOURCES)/design.json
	@mkdir -p $(dir $(ECO1_BENCH_OUT))
	@out=$(ECO1_BENCH_OUT)_frozen; \
	signoff run signoff/nlc_eco1.toml -D branches=_frozen --only design,bench -j $(ECO1_BENCH_CORES) \
	  --out $$out > $$out.log 2>&1; status=$$?; \
	cat $$out.log; \
	failed=$$(grep -c '^ *fail ' $$out.log); \
	if [ $$status -ne 0 ] && grep -q '^PASS  design' $$out.log && grep -q '^FAIL  bench' $$out.log && \
	   [ "$$failed" -eq 1 ] && grep '^ *fail ' $$out.log | grep -q '$(ECO1_RUNS)'; then \
	  echo "PASS eco1-bench-frozen: the frozen RTL fails the new run alone, as it must"; \
	else echo "FAIL eco1-bench-frozen: the frozen RTL must fail the new run and nothing else, see $$out.log"; exit 1; fi

# ----------------------------------------------------------------------------
# Own checks on the ECO layout
# ----------------------------------------------------------------------------
# Scan shift, OCC pulses, reset X, clock tree, Vt and floorplan checks read
# the ECO layout, its netlist and the patched RTL. The failure cases of the
# RTL check keep the frozen list, whose file names they rewrite.
ECO1_CHECK_SETTINGS := CHECK_STAGE=eco1/layout CHECK_BUILD=build/checks_eco1 \
                       CHECK_SYNTH_NETLIST=$(ECO1_SYNTH_DIR)/$(TOP).v

.PHONY: eco1-checks
eco1-checks: $(ECO1_LAYOUT_DIR)/$(TOP).def $(ECO1_SYNTH_DIR)/$(TOP).v
	$(MAKE) -f checks/checks.mk checks $(ECO1_CHECK_SETTINGS) CHECK_RTL_LIST=$(ECO1_RTL_LIST)
	$(MAKE) -f checks/checks.mk checks-bad $(ECO1_CHECK_SETTINGS)

# ----------------------------------------------------------------------------
# Picture of the changed region (committed to runs/, made here)
# ----------------------------------------------------------------------------
ECO1_PICTURE ?= runs/r13_eco1_region.png

.PHONY: eco1-picture
eco1-picture: $(ECO1_LAYOUT_DIR)/$(TOP).def
	PYTHONPATH=flow $(PYTHON_EXE) flow/eco1_picture.py --def $< --lef $(LEF_FILES) --output $(ECO1_PICTURE)

# The sign-off rtl check of the ECO netlist against the frozen RTL, which
# must fail and name the differing points
.PHONY: eco1-rtl-frozen
eco1-rtl-frozen: $(ECO1_SOURCES)/design.json $(ECO1_LAYOUT_DIR)/$(TOP).def
	@mkdir -p $(dir $(ECO1_BENCH_OUT))
	@out=build/signoff/eco1_rtl_frozen; \
	signoff run signoff/nlc_eco1.toml -D branches=_frozen --only rtl -j $(ECO1_BENCH_CORES) \
	  --out $$out > $$out.log 2>&1; status=$$?; \
	grep -e '^PASS' -e '^FAIL' -e '^ERROR' -e '^ *fail ' $$out.log | cut -c1-300; \
	if [ $$status -ne 0 ] && grep -q '^FAIL  rtl' $$out.log; then \
	  echo "PASS eco1-rtl-frozen: the ECO netlist differs from the frozen RTL, as it must"; \
	else echo "FAIL eco1-rtl-frozen: the rtl check did not fail against the frozen RTL, see $$out.log"; exit 1; fi
