# ----------------------------------------------------------------------------
# eco2.mk : ECO 2 sources, plan, layout and bench
# ----------------------------------------------------------------------------
# ECO 2 adds STATUS[9] (COR_SAT) and ID version 2 in metal alone, from the
# spares of layout revision B. rtl/ and tb/ stay as revision B froze them: the
# change is a pair of patches applied to copies under build/eco2, and the
# layout change is a scripted stage on the rebuilt routed database of
# revision B (build/flow/eco).

ECO2_SOURCES   ?= build/eco2
ECO2_RTL       := $(ECO2_SOURCES)/rtl
ECO2_TB        := $(ECO2_SOURCES)/tb
ECO2_PATCHES   := eco/eco2_rtl.patch eco/eco2_tb.patch
# The bench keeps its 12 runs, the most that the limits allow: the limits
# run, which drives the clamps, also runs the COR_SAT sequence (+test=cor_sat
# runs it alone)
ECO2_RUNS      :=
ECO2_BRANCHES  := 1 2 3

# Revision B's build that the ECO starts from
ECO2_BASE      ?= $(BUILD)
ECO2_START_DIR := $(ECO2_BASE)/eco
ECO2_BUILD     ?= $(BUILD)/eco2

.PHONY: eco2-sources eco2-synth eco2-plan eco2-layout eco2

# ----------------------------------------------------------------------------
# Patched copies and their design descriptions
# ----------------------------------------------------------------------------
# design.json at BRANCHES 1 to 3, and design_frozen.json: the frozen RTL with
# the patched bench, on which the new run must fail.
ECO2_FROZEN_INPUTS := $(wildcard rtl/* tb/*.sv tb/models/*) design.json eco/eco_design.py

$(ECO2_SOURCES)/inputs.sha256: FORCE
	$(call stamp,"eco2 sources" "runs $(ECO2_RUNS)",$(ECO2_FROZEN_INPUTS) $(ECO2_PATCHES))

$(ECO2_SOURCES)/design.json: $(ECO2_SOURCES)/inputs.sha256
	@rm -rf $(ECO2_RTL) $(ECO2_TB) $(ECO2_SOURCES)/design*.json
	@cp -r rtl $(ECO2_RTL)
	@cp -r tb $(ECO2_TB)
	@patch -s -p1 -d $(ECO2_RTL) < eco/eco2_rtl.patch
	@patch -s -p1 -d $(ECO2_TB) < eco/eco2_tb.patch
	@sed -i 's:^rtl/:$(ECO2_RTL)/:' $(ECO2_RTL)/files.f
	@$(PYTHON_EXE) eco/eco_design.py design.json --rtl rtl --tb $(ECO2_TB) $(addprefix --run ,$(ECO2_RUNS)) \
	  --output $(ECO2_SOURCES)/design_frozen.json
	@for count in $(filter-out 1,$(ECO2_BRANCHES)); do \
	  $(PYTHON_EXE) eco/eco_design.py design.json --rtl $(ECO2_RTL) --tb $(ECO2_TB) $(addprefix --run ,$(ECO2_RUNS)) \
	    --branches $$count --output $(ECO2_SOURCES)/design$$count.json || exit 1; \
	done
	$(PYTHON_EXE) eco/eco_design.py design.json --rtl $(ECO2_RTL) --tb $(ECO2_TB) $(addprefix --run ,$(ECO2_RUNS)) \
	  --output $@

eco2-sources: $(ECO2_SOURCES)/design.json

# ----------------------------------------------------------------------------
# Synthesis of the patched RTL
# ----------------------------------------------------------------------------
# The same script and settings as revision B. Its stages guide the
# equivalence proof of the ECO layout against the patched RTL. The layout
# takes only the change, by the scripted stage below.
ECO2_SYNTH_DIR  := $(ECO2_BUILD)/synth
ECO2_RTL_LIST   := $(ECO2_RTL)/files.f
ECO2_RTL_FILES   = $(shell sed -e 's://.*::' $(ECO2_RTL_LIST) 2>/dev/null)

$(ECO2_SYNTH_DIR)/inputs.sha256: FORCE $(ECO2_SOURCES)/design.json
	$(call stamp,"top $(TOP)" "branches $(BRANCHES)" "effort $(SYNTH_EFFORT)" "dont_use $(SYNTH_DONT_USE)" "tools $(TOOL_VERSIONS)",$(ECO2_RTL_LIST) $(ECO2_RTL_FILES) $(SDC_FILES) $(LIB_FILES) $(SYNTH_TOOL_FILES))

$(ECO2_SYNTH_DIR)/$(TOP).v: RTL_LIST := $(ECO2_RTL_LIST)
$(ECO2_SYNTH_DIR)/$(TOP).v: $(ECO2_SYNTH_DIR)/inputs.sha256
	@rm -f $@
	@echo "synthesis of the ECO 2 RTL, BRANCHES=$(BRANCHES), in $(ECO2_SYNTH_DIR)"
	@$(call timed,$(ECO2_SYNTH_DIR),$(call run_synthesis,$(ECO2_SYNTH_DIR),BRANCHES=$(BRANCHES)))
	@cat $(ECO2_SYNTH_DIR)/counts.rpt

eco2-synth: $(ECO2_SYNTH_DIR)/$(TOP).v

# ----------------------------------------------------------------------------
# Start of the ECO
# ----------------------------------------------------------------------------
# The rebuilt database of revision B must be the signed-off one. Its DEF and
# netlist are compared with the sums of run 16's build (eco/revision_b.sha256,
# written by sha256sum there). The failure case alters one row of a copy.
ECO2_START_SUMS := eco/revision_b.sha256

.PHONY: eco2-start eco2-start-bad

# $(call check_start,DIR)
check_eco2_start = cd $(1) && sha256sum --check --strict $(CURDIR)/$(ECO2_START_SUMS) && \
                   echo "PASS eco2-start: the layout of revision B in $(1) is run 16's" || \
                   { echo "FAIL eco2-start: the layout of revision B in $(1) differs from run 16's"; exit 1; }

eco2-start: $(ECO2_START_DIR)/$(TOP).def
	@$(call check_eco2_start,$(ECO2_START_DIR))

eco2-start-bad: $(ECO2_START_DIR)/$(TOP).def
	@rm -rf $(ECO2_BUILD)/start_bad && mkdir -p $(ECO2_BUILD)/start_bad
	@sed '7s/ROW_1_1/ROW_1_X/' $(ECO2_START_DIR)/$(TOP).def > $(ECO2_BUILD)/start_bad/$(TOP).def
	@cp $(ECO2_START_DIR)/$(TOP).v $(ECO2_BUILD)/start_bad/
	@if ( $(call check_eco2_start,$(ECO2_BUILD)/start_bad) ) > $(ECO2_BUILD)/start_bad/check.log 2>&1; then \
	  echo "FAIL eco2-start-bad: a changed DEF passed"; exit 1; \
	fi; \
	grep -e '^FAIL' -e 'FAILED' $(ECO2_BUILD)/start_bad/check.log; \
	echo "PASS eco2-start-bad: the check fails the changed DEF, as it must"

# ----------------------------------------------------------------------------
# Plan: tapped nets, spares, scan joins, and the reference netlist
# ----------------------------------------------------------------------------
# The plan reads revision B's routed netlist and DEF. It also writes the same
# edit into revision B's synthesized netlist, which is the reference of the
# sign-off equivalence check (files.synth): a resynthesis of the patched RTL
# builds unrelated logic in another form.
ECO2_PLAN_DIR     := $(ECO2_BUILD)/plan
ECO2_PLAN_SCRIPTS := flow/eco2_plan.py flow/netlist_logic.py
ECO2_PLAN_OUTPUTS := $(ECO2_PLAN_DIR)/plan.tcl $(ECO2_PLAN_DIR)/plan.rpt $(ECO2_PLAN_DIR)/scan_chains.rpt \
                     $(ECO2_PLAN_DIR)/$(TOP)_synth.v $(ECO2_PLAN_DIR)/registers.map

$(ECO2_PLAN_DIR)/inputs.sha256: FORCE $(ECO2_START_DIR)/$(TOP).def
	$(call stamp,"eco2 plan",$(ECO2_START_DIR)/$(TOP).v $(ECO2_START_DIR)/$(TOP).def $(ECO2_BASE)/place/scan_chains.rpt \
	  $(ECO2_BASE)/synth/$(TOP).v $(ECO2_PLAN_SCRIPTS))

$(ECO2_PLAN_OUTPUTS) &: $(ECO2_PLAN_DIR)/inputs.sha256
	@rm -f $(ECO2_PLAN_OUTPUTS)
	@echo "ECO 2 plan in $(ECO2_PLAN_DIR)"
	@PYTHONPATH=flow $(PYTHON_EXE) flow/eco2_plan.py --netlist $(ECO2_START_DIR)/$(TOP).v \
	  --def $(ECO2_START_DIR)/$(TOP).def --chains $(ECO2_BASE)/place/scan_chains.rpt --platform $(PLATFORM_DIR) \
	  --tcl $(ECO2_PLAN_DIR)/plan.tcl --report $(ECO2_PLAN_DIR)/plan.rpt --chains-out $(ECO2_PLAN_DIR)/scan_chains.rpt \
	  --synth-netlist $(ECO2_BASE)/synth/$(TOP).v --synth-output $(ECO2_PLAN_DIR)/$(TOP)_synth.v \
	  --registers $(ECO2_PLAN_DIR)/registers.map
	@sed -n '/^Spares taken/,/^Connections/p' $(ECO2_PLAN_DIR)/plan.rpt

eco2-plan: $(ECO2_PLAN_DIR)/plan.tcl

# ----------------------------------------------------------------------------
# Layout: the scripted stage on revision B's routed database
# ----------------------------------------------------------------------------
ECO2_LAYOUT_DIR := $(ECO2_BUILD)/layout
ECO2_SCRIPTS    := flow/settings.tcl flow/eco2.tcl flow/gds_merge.py
ECO2_SECONDS    ?= 3600
ECO2_OUTPUTS    := $(foreach kind,odb def v gds,$(ECO2_LAYOUT_DIR)/$(TOP).$(kind)) \
                   $(ECO2_LAYOUT_DIR)/spares_used.txt $(ECO2_LAYOUT_DIR)/scan_chains.rpt

$(ECO2_LAYOUT_DIR)/inputs.sha256: FORCE $(ECO2_START_DIR)/$(TOP).odb $(ECO2_PLAN_DIR)/plan.tcl
	$(call stamp,"top $(TOP)" "modes $(MODE_SDCS)" "tools $(TOOL_VERSIONS)",$(ECO2_START_DIR)/$(TOP).odb \
	  $(ECO2_PLAN_DIR)/plan.tcl $(MODE_SDC_FILES) $(ECO2_SCRIPTS) $(LAYOUT_VIEWS) $(LEF_FILES) $(GDS_FILES) $(LAYER_TECH))

$(ECO2_OUTPUTS) &: $(ECO2_LAYOUT_DIR)/inputs.sha256
	@rm -f $(ECO2_OUTPUTS)
	@echo "ECO 2 in $(ECO2_LAYOUT_DIR)"
	@export STAGE_DIR=$(ECO2_LAYOUT_DIR) ECO2_START=$(ECO2_START_DIR)/$(TOP).odb ECO2_PLAN=$(ECO2_PLAN_DIR)/plan.tcl; \
	  ( $(call timed,$(ECO2_LAYOUT_DIR),$(call run_backend,flow/eco2.tcl,$(ECO2_LAYOUT_DIR)/eco2.log,$(ECO2_SECONDS))) ) || \
	  { tail -20 $(ECO2_LAYOUT_DIR)/eco2.log; exit 1; }
	@test -f $(ECO2_LAYOUT_DIR)/$(TOP).def || { tail -20 $(ECO2_LAYOUT_DIR)/eco2.log; exit 1; }
	@cp $(ECO2_PLAN_DIR)/scan_chains.rpt $(ECO2_LAYOUT_DIR)/scan_chains.rpt
	@$(call merge_gds,$(ECO2_LAYOUT_DIR)) || { tail -5 $(ECO2_LAYOUT_DIR)/gds.log; exit 1; }
	@head -12 $(ECO2_LAYOUT_DIR)/eco2.rpt
	@cat $(ECO2_LAYOUT_DIR)/timing.rpt

eco2-layout: $(ECO2_LAYOUT_DIR)/$(TOP).gds

eco2: eco2-sources eco2-plan eco2-layout

# ----------------------------------------------------------------------------
# Bench of the patched copy
# ----------------------------------------------------------------------------
ECO2_BENCH_CORES ?= 4
ECO2_BENCH_OUT   ?= build/signoff/eco2_bench
ECO2_CONFIG      := signoff/nlc_eco2.toml

.PHONY: eco2-branches-bench eco2-bench-frozen

# Design and bench checks at BRANCHES 2 and 3. A check that fails on a pending
# row still exits 0, so both lines must read PASS as well.
eco2-branches-bench: $(ECO2_SOURCES)/design.json
	@mkdir -p $(dir $(ECO2_BENCH_OUT))
	@for count in $(filter-out 1,$(ECO2_BRANCHES)); do \
	  out=$(ECO2_BENCH_OUT)_$$count; \
	  echo "patched bench at BRANCHES=$$count, in $$out"; \
	  signoff run $(ECO2_CONFIG) -D branches=$$count --only design,bench -j $(ECO2_BENCH_CORES) \
	    --out $$out > $$out.log 2>&1; status=$$?; \
	  cat $$out.log; \
	  test $$status -eq 0 && grep -q '^PASS  design' $$out.log && grep -q '^PASS  bench' $$out.log || exit 1; \
	done

# The frozen RTL with the patched bench: the design check passes, and the
# bench fails on the limits run, which checks COR_SAT, and on the ahb run,
# whose ID check expects version 2, and on nothing else
ECO2_FROZEN_FAILS := limits ahb

eco2-bench-frozen: $(ECO2_SOURCES)/design.json
	@mkdir -p $(dir $(ECO2_BENCH_OUT))
	@out=$(ECO2_BENCH_OUT)_frozen; \
	signoff run $(ECO2_CONFIG) -D branches=_frozen --only design,bench -j $(ECO2_BENCH_CORES) \
	  --out $$out > $$out.log 2>&1; status=$$?; \
	cat $$out.log; \
	failed=$$(grep '^ *fail ' $$out.log | grep -o 'test=[a-z_]*' | sed 's/test=//' | sort -u | tr '\n' ' '); \
	expected=$$(echo $(ECO2_FROZEN_FAILS) | tr ' ' '\n' | sort -u | tr '\n' ' '); \
	if [ $$status -ne 0 ] && grep -q '^PASS  design' $$out.log && grep -q '^FAIL  bench' $$out.log && \
	   [ "$$failed" = "$$expected" ]; then \
	  echo "PASS eco2-bench-frozen: the frozen RTL fails exactly the runs $$expected"; \
	else echo "FAIL eco2-bench-frozen: runs failing on the frozen RTL: '$$failed', expected '$$expected', see $$out.log"; exit 1; fi

# ----------------------------------------------------------------------------
# Own checks on the ECO layout
# ----------------------------------------------------------------------------
ECO2_CHECK_SETTINGS := CHECK_STAGE=eco2/layout CHECK_BUILD=build/checks_eco2 \
                       CHECK_SPARES_USED=$(ECO2_LAYOUT_DIR)/spares_used.txt \
                       CHECK_CHAINS=$(ECO2_LAYOUT_DIR)/scan_chains.rpt CHECK_NETLIST=$(ECO2_LAYOUT_DIR)/$(TOP).v

.PHONY: eco2-checks
eco2-checks: $(ECO2_LAYOUT_DIR)/$(TOP).def $(ECO2_SOURCES)/design.json
	$(MAKE) -f checks/checks.mk checks $(ECO2_CHECK_SETTINGS) CHECK_RTL_LIST=$(ECO2_RTL)/files.f
	$(MAKE) -f checks/checks.mk checks-bad $(ECO2_CHECK_SETTINGS)

# ----------------------------------------------------------------------------
# Picture of the changed region (committed to runs/, made here)
# ----------------------------------------------------------------------------
ECO2_PICTURE ?= runs/r17_eco2_region.png

.PHONY: eco2-picture
eco2-picture: $(ECO2_LAYOUT_DIR)/$(TOP).def
	PYTHONPATH=flow $(PYTHON_EXE) flow/eco2_picture.py --def $< \
	  --used $(ECO2_LAYOUT_DIR)/spares_used.txt --lef $(LEF_FILES) --output $(ECO2_PICTURE)

# The sign-off rtl check of the ECO netlist against the frozen RTL, which
# must fail
.PHONY: eco2-rtl-frozen
eco2-rtl-frozen: $(ECO2_SOURCES)/design.json $(ECO2_LAYOUT_DIR)/$(TOP).def
	@mkdir -p $(dir $(ECO2_BENCH_OUT))
	@out=build/signoff/eco2_rtl_frozen; \
	signoff run $(ECO2_CONFIG) -D branches=_frozen --only rtl -j $(ECO2_BENCH_CORES) \
	  --out $$out > $$out.log 2>&1; status=$$?; \
	grep -e '^PASS' -e '^FAIL' -e '^ERROR' -e '^ *fail ' $$out.log | cut -c1-300; \
	if [ $$status -ne 0 ] && grep -q '^FAIL  rtl' $$out.log; then \
	  echo "PASS eco2-rtl-frozen: the ECO netlist differs from the frozen RTL, as it must"; \
	else echo "FAIL eco2-rtl-frozen: the rtl check did not fail against the frozen RTL, see $$out.log"; exit 1; fi
