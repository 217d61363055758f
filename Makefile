# ----------------------------------------------------------------------------
# Makefile : synthesis and layout of the top level nlc_b2
# ----------------------------------------------------------------------------

TOP            := nlc
LEVEL          := nlc_b2
# Layout threads of the top, pinned: the layout repeats exactly only at one count
NUM            ?= 8
BRANCHES       := 2
BUILD          ?= build/b2
RTL_LIST       ?= rtl/files.f
SDC            ?= constraints/nlc_func.sdc
SDC_SOURCE_DIR ?= /opt/signoff
SYNTH_EFFORT   ?= high

SHELL := /bin/bash
.DELETE_ON_ERROR:
.PHONY: all b2-synth b2-floorplan b2-place b2-picture b2-stub signoff clean-b2 FORCE

all: b2-place

# ----------------------------------------------------------------------------
# Hardened partition
# ----------------------------------------------------------------------------
# The top places nlc_branch twice from one set of views: final (the routed
# partition), early (its floorplan and placement) or stub (the port budgets,
# sized 168 x 74 um, for trials before the partition has a floorplan).
# BRANCH_DIR can name a copy of such views, which make then takes as it is.
HARD_BLOCKS   := nlc_branch
BRANCH_VIEWS  ?= final
BRANCH_BUILD  ?= build/branch
BRANCH_RTL    := rtl/nlc_branch.sv
BRANCH_DIR    ?= $(or $(if $(filter final,$(BRANCH_VIEWS)),$(BRANCH_BUILD)/views),\
                      $(if $(filter early,$(BRANCH_VIEWS)),$(BRANCH_BUILD)/early),\
                      $(if $(filter stub,$(BRANCH_VIEWS)),$(BUILD)/stub),\
                      $(error BRANCH_VIEWS is final, early or stub, not $(BRANCH_VIEWS)))
BRANCH_LEF    := $(BRANCH_DIR)/nlc_branch.lef
BRANCH_LIB_SS := $(BRANCH_DIR)/nlc_branch_SS.lib
BRANCH_LIB_FF := $(BRANCH_DIR)/nlc_branch_FF.lib
# Only the routed partition has a layout. The others stay empty cells in the
# top's GDS, which the merge then says.
BRANCH_GDS    := $(if $(filter final,$(BRANCH_VIEWS)),$(BRANCH_DIR)/nlc_branch.gds)

$(BUILD)/stub/nlc_branch.lef $(BUILD)/stub/nlc_branch_SS.lib $(BUILD)/stub/nlc_branch_FF.lib &: $(BRANCH_RTL) rtl/nlc_pkg.sv flow/branch_stub.py
	@mkdir -p $(BUILD)/stub
	python3 flow/branch_stub.py --rtl $(BRANCH_RTL) --package rtl/nlc_pkg.sv --lef $(BUILD)/stub/nlc_branch.lef --lib-prefix $(BUILD)/stub/nlc_branch

b2-stub: $(BUILD)/stub/nlc_branch.lef

# ----------------------------------------------------------------------------
# ASAP7 views at the slow corner
# ----------------------------------------------------------------------------
PLATFORM_DIR ?= $(FLOW_HOME)/platforms/asap7
LIB_DIR      := $(PLATFORM_DIR)/lib/NLDM
VT_FLAVOURS  := LVT RVT SLVT
LIB_GROUPS   := AO INVBUF OA SIMPLE SEQ
CELL_LIBS    := $(foreach vt,$(VT_FLAVOURS),$(foreach group,$(LIB_GROUPS),$(wildcard $(LIB_DIR)/asap7sc7p5t_$(group)_$(vt)_SS_nldm_*.lib*)))
MACROS       := fakeram7_256x32 fakeram_256x128
MACRO_LIBS   := $(foreach macro,$(MACROS),$(LIB_DIR)/$(macro).lib)
LIB_FILES    := $(CELL_LIBS) $(MACRO_LIBS) $(BRANCH_LIB_SS)
LEF_FILES    := $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef \
                $(foreach vt,R L SL,$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
                $(foreach macro,$(MACROS),$(PLATFORM_DIR)/lef/$(macro).lef) $(BRANCH_LEF)
KIT_SCRIPTS  := $(PLATFORM_DIR)/openRoad/make_tracks.tcl $(PLATFORM_DIR)/setRC.tcl

# Small cells crowd the pins, and DFFHQx4 and the set-reset flop have no scan twin.
# Scan flops enter only by the swap after the floorplan.
DONT_USE_COMMON := *x1p*_ASAP7* *xp*_ASAP7* ICG* DFFHQx4_* DFFLQx4_* DFFASRHQNx1_*
SYNTH_DONT_USE  := $(DONT_USE_COMMON) SDF*
LAYOUT_DONT_USE := $(DONT_USE_COMMON)

export PLATFORM_DIR LIB_FILES LEF_FILES LAYOUT_DONT_USE BRANCHES
export LAYOUT_SDC := $(SDC)
SYNTH_SDC := $(SDC)

include tools/tools.mk

# ----------------------------------------------------------------------------
# Content stamps
# ----------------------------------------------------------------------------
# A stage runs again only when the sums of its inputs change: the stamp is
# rewritten, and so made newer than the stage's outputs, only then. The sums
# go to a file of the shell's own, since makes that run side by side check
# the same stamps.
# $(call stamp,WORDS,FILES)
define stamp
@mkdir -p $(@D); new=$@.new.$$$$; \
  { printf '%s\n' $(1); sha256sum $(2); } > $$new || { rm -f $$new; exit 1; }; \
  if cmp -s $$new $@; then rm -f $$new; else mv $$new $@; echo "$@: inputs changed"; fi
endef

# $(call timed,DIR,COMMAND)
timed = start=$$(date +%s); $(2); status=$$?; echo "$$(( $$(date +%s) - start )) s" > $(1)/runtime.txt; exit $$status

SDC_FILES := $(SDC) $(wildcard $(dir $(SDC))*.tcl) $(SDC_SOURCE_DIR)/sdc.tcl

# ----------------------------------------------------------------------------
# Synthesis
# ----------------------------------------------------------------------------
RTL_WORDS := $(shell sed -e 's://.*::' $(RTL_LIST) 2>/dev/null)
RTL_FILES := $(foreach word,$(filter-out +%,$(RTL_WORDS)),$(firstword $(wildcard $(word)) $(dir $(RTL_LIST))$(word)))
RTL_INCLUDES := $(foreach word,$(filter +incdir+%,$(RTL_WORDS)),$(wildcard $(patsubst %+,%,$(patsubst +incdir+%,%,$(word)))/*))

SYNTH_DIR := $(BUILD)/synth

$(SYNTH_DIR)/inputs.sha256: FORCE $(BRANCH_LIB_SS)
	@test -f $(RTL_LIST) || { echo "no file list $(RTL_LIST)"; exit 1; }
	@test -f $(SDC) || { echo "no constraints $(SDC)"; exit 1; }
	$(call stamp,"top $(TOP)" "branches $(BRANCHES)" "blocks $(HARD_BLOCKS)" "effort $(SYNTH_EFFORT)" "dont_use $(SYNTH_DONT_USE)" "tools $(TOOL_VERSIONS)",$(RTL_LIST) $(RTL_FILES) $(RTL_INCLUDES) $(SDC_FILES) $(LIB_FILES) $(SYNTH_TOOL_FILES))

$(SYNTH_DIR)/$(TOP).v: $(SYNTH_DIR)/inputs.sha256
	@rm -f $@
	@echo "synthesis of $(LEVEL), BRANCHES=$(BRANCHES), in $(SYNTH_DIR)"
	@$(call timed,$(SYNTH_DIR),$(call run_synthesis,$(SYNTH_DIR),BRANCHES=$(BRANCHES)))
	@cat $(SYNTH_DIR)/counts.rpt

b2-synth: $(SYNTH_DIR)/$(TOP).v

# ----------------------------------------------------------------------------
# Floorplan: outline, macros, partitions, taps, power grid, pins and scan flops
# ----------------------------------------------------------------------------
FLOORPLAN_DIR     := $(BUILD)/floorplan
FLOORPLAN_SCRIPTS := flow/settings.tcl flow/floorplan.tcl flow/macros.tcl flow/pdn.tcl flow/pins.tcl flow/scan.tcl

$(FLOORPLAN_DIR)/inputs.sha256: FORCE $(SYNTH_DIR)/$(TOP).v $(BRANCH_LEF) $(BRANCH_LIB_SS)
	$(call stamp,"top $(TOP)" "dont_use $(LAYOUT_DONT_USE)" "tools $(TOOL_VERSIONS)",$(SYNTH_DIR)/$(TOP).v $(SDC_FILES) $(FLOORPLAN_SCRIPTS) $(LEF_FILES) $(LIB_FILES) $(KIT_SCRIPTS) $(LAYOUT_TOOL_FILES))

$(FLOORPLAN_DIR)/$(TOP).odb $(FLOORPLAN_DIR)/$(TOP).def &: $(FLOORPLAN_DIR)/inputs.sha256 $(SYNTH_DIR)/$(TOP).v
	@rm -f $(FLOORPLAN_DIR)/$(TOP).odb $(FLOORPLAN_DIR)/$(TOP).def
	@echo "floorplan in $(FLOORPLAN_DIR)"
	@export STAGE_DIR=$(FLOORPLAN_DIR) LAYOUT_NETLIST=$(SYNTH_DIR)/$(TOP).v; \
	  $(call timed,$(FLOORPLAN_DIR),$(call run_layout,flow/floorplan.tcl,$(FLOORPLAN_DIR)/floorplan.log))
	@test -f $(FLOORPLAN_DIR)/$(TOP).odb || { tail -20 $(FLOORPLAN_DIR)/floorplan.log; exit 1; }
	@cat $(FLOORPLAN_DIR)/outline.rpt

b2-floorplan: $(FLOORPLAN_DIR)/$(TOP).odb

# ----------------------------------------------------------------------------
# Placement: scan chains, global and detailed placement, placed timing
# ----------------------------------------------------------------------------
PLACE_DIR     := $(BUILD)/place
PLACE_SCRIPTS := flow/settings.tcl flow/place.tcl flow/scan.tcl flow/scan_tree.tcl flow/spares.tcl flow/timing.tcl

$(PLACE_DIR)/inputs.sha256: FORCE $(FLOORPLAN_DIR)/$(TOP).odb
	$(call stamp,"top $(TOP)" "dont_use $(LAYOUT_DONT_USE)" "tools $(TOOL_VERSIONS)",$(FLOORPLAN_DIR)/$(TOP).odb $(SDC_FILES) $(PLACE_SCRIPTS) $(LIB_FILES) $(KIT_SCRIPTS) $(LAYOUT_TOOL_FILES))

$(PLACE_DIR)/$(TOP).odb $(PLACE_DIR)/$(TOP).def &: $(PLACE_DIR)/inputs.sha256 $(FLOORPLAN_DIR)/$(TOP).odb
	@rm -f $(PLACE_DIR)/$(TOP).odb $(PLACE_DIR)/$(TOP).def
	@echo "placement in $(PLACE_DIR)"
	@export STAGE_DIR=$(PLACE_DIR) LAYOUT_FLOORPLAN=$(FLOORPLAN_DIR)/$(TOP).odb; \
	  $(call timed,$(PLACE_DIR),$(call run_layout,flow/place.tcl,$(PLACE_DIR)/place.log))
	@test -f $(PLACE_DIR)/$(TOP).odb || { tail -20 $(PLACE_DIR)/place.log; exit 1; }
	@cat $(PLACE_DIR)/timing.rpt $(PLACE_DIR)/utilization.rpt

b2-place: $(PLACE_DIR)/$(TOP).odb b2-picture

# ----------------------------------------------------------------------------
# Picture of the placed layout
# ----------------------------------------------------------------------------
OPENROAD ?= openroad

$(BUILD)/place.png: $(PLACE_DIR)/$(TOP).def
	@{ $(foreach lef,$(LEF_FILES),echo "read_lef $(lef)";) \
	   echo "read_def $<"; \
	   echo "save_image -width 2000 -display_option {Nets/Power false} -display_option {Nets/Ground false} $@"; } > $(PLACE_DIR)/picture.tcl
	@QT_QPA_PLATFORM=offscreen $(OPENROAD) -no_init -no_splash -exit $(PLACE_DIR)/picture.tcl > $(PLACE_DIR)/picture.log 2>&1
	@test -f $@ || { tail -5 $(PLACE_DIR)/picture.log; exit 1; }

b2-picture: $(BUILD)/place.png

# ----------------------------------------------------------------------------
# Clock trees, routing, final views
# ----------------------------------------------------------------------------
include flow/backend.mk
include flow/views.mk
include flow/reach.mk
include signoff/variants.mk
include signoff/paths.mk
include constraints/constraints.mk
include flow/branch/branch.mk

# ----------------------------------------------------------------------------
# Equivalence of the last netlist and the RTL
# ----------------------------------------------------------------------------
include tools/equivalence.mk

.PHONY: equivalence
equivalence: $(EQUIVALENCE_CHECKS)

# ----------------------------------------------------------------------------
# Floorplan picture and pin map of the final layout (committed, made here)
# ----------------------------------------------------------------------------
PYTHON_EXE ?= python3

.PHONY: doc-picture doc-pin-map
doc-picture: $(FINAL_DIR)/$(TOP).def
	$(PYTHON_EXE) flow/floorplan_picture.py --def $< --lef $(LEF_FILES) --output doc/nlc_b2_layout.png --width 900

doc-pin-map: $(FINAL_DIR)/$(TOP).def
	python3 flow/pin_map.py --def $< --output doc/pin_map.rst

# Static drop maps of a sign-off run at the slow corner's 0.63 V, red at the
# top's share of 12.6 mV
IR_MAP_RUN  ?= build/signoff/$(LEVEL)
IR_MAP_NAME ?= $(LEVEL)

.PHONY: doc-ir-map
doc-ir-map:
	python3 flow/ir_map.py --voltage $(IR_MAP_RUN)/ir/VDD.voltage.csv --supply 0.63 --scale-mv 12.6 \
	  --run "$(IR_MAP_NAME)" --output runs/ir_$(IR_MAP_NAME)_VDD.png
	python3 flow/ir_map.py --voltage $(IR_MAP_RUN)/ir/VSS.voltage.csv --supply 0 --ground --nominal-v 0.63 \
	  --scale-mv 12.6 --run "$(IR_MAP_NAME)" --output runs/ir_$(IR_MAP_NAME)_VSS.png

# ----------------------------------------------------------------------------
# Continuous integration
# ----------------------------------------------------------------------------
.PHONY: ci
ci:
	NUM=$(NUM) bash checks/ci.sh

# ----------------------------------------------------------------------------
# Sign-off
# ----------------------------------------------------------------------------
# Both levels are built from the sources and signed off in turn: the
# partition on its routed layout, then the top on the partition's views, whose
# levels check reads the partition's report. Only SIGNOFF PASS passes each.
# The project's own checks across the levels, both equivalence proofs, the
# bench at the other BRANCHES values and the hand-off views follow.
# SIGNOFF_OPTIONS takes --record or --release, SIGNOFF_JOBS sets the cores of
# the sign-off command alone, since a layout repeats exactly only at its pinned
# thread count.
SIGNOFF_OPTIONS ?=
SIGNOFF_JOBS    ?= $(NUM)
SIGNOFF_ROOT    ?= build/signoff

# $(call signoff_level,LEVEL)
define signoff_level
@mkdir -p $(SIGNOFF_ROOT)
signoff run signoff/$(1).toml -j $(SIGNOFF_JOBS) --out $(SIGNOFF_ROOT)/$(1) $(SIGNOFF_OPTIONS) 2>&1 | \
  tee $(SIGNOFF_ROOT)/$(1).log; test "$${PIPESTATUS[0]}" -eq 0
@# Only a pass is signed off: an open verdict also exits 0
@grep -q '^SIGNOFF PASS' $(SIGNOFF_ROOT)/$(1).log || { echo "make signoff: $(1) is not SIGNOFF PASS"; exit 1; }
endef

.PHONY: signoff signoff-branch signoff-b2
signoff:
	$(MAKE) branch-views NUM=$(NUM)
	$(MAKE) b2-final NUM=$(NUM)
	$(MAKE) signoff-branch signoff-b2
	$(MAKE) -j 2 --output-sync=recurse signoff-after NUM=$(NUM) PATHS_RUN=$(SIGNOFF_ROOT)/nlc_b2

signoff-branch:
	$(call signoff_level,nlc_branch)

signoff-b2:
	@test "$(BRANCH_VIEWS)" = final || { echo "make signoff: the top is signed off on the final partition views only"; exit 1; }
	$(call signoff_level,nlc_b2)

# The steps after the sign-off command, in two independent groups. Within a
# group the steps run one after the other (-j1), since a check and its failure
# case share their reference files, and the checks across the levels read the
# top's parasitics from its views.
.PHONY: signoff-after signoff-paths signoff-checks
signoff-after: signoff-paths signoff-checks

signoff-paths:
	$(MAKE) -j1 worst-paths worst-paths-bad check-variants check-variants-bad branches-bench

signoff-checks:
	$(MAKE) -j1 views check-views check-views-bad views-reach views-reach-bad
	$(MAKE) -j1 -f checks/checks.mk checks checks-bad
	$(MAKE) -j1 equivalence NUM=4

# Early sign-off of the placed top: constraints and taps
EARLY_OUT ?= $(BUILD)/signoff/early

.PHONY: b2-early
b2-early: $(PLACE_DIR)/$(TOP).def
	@mkdir -p $(dir $(EARLY_OUT))
	signoff run signoff/$(LEVEL).toml -j $(NUM) --early $< --out $(EARLY_OUT) 2>&1 | tee $(EARLY_OUT).log; \
	  test "$${PIPESTATUS[0]}" -eq 0

clean-b2:
	rm -rf $(BUILD)/synth $(FLOORPLAN_DIR) $(PLACE_DIR) $(BUILD)/place.png
