# ----------------------------------------------------------------------------
# Makefile : synthesis and layout of nlc
# ----------------------------------------------------------------------------

TOP            := nlc
NUM            ?= 8
# Filtered branches, chosen from the cell counts of make synth-trials
BRANCHES       ?= 1
BUILD          ?= build/flow
RTL_LIST       ?= rtl/files.f
SDC            ?= constraints/nlc_func.sdc
SDC_SOURCE_DIR ?= /opt/signoff
SYNTH_EFFORT   ?= high

SHELL := /bin/bash
.DELETE_ON_ERROR:
.PHONY: all synth synth-trials floorplan place picture cts route final signoff clean-flow FORCE

all: place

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
LIB_FILES    := $(CELL_LIBS) $(MACRO_LIBS)
LEF_FILES    := $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef \
                $(foreach vt,R L SL,$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
                $(foreach macro,$(MACROS),$(PLATFORM_DIR)/lef/$(macro).lef)
KIT_SCRIPTS  := $(PLATFORM_DIR)/openRoad/make_tracks.tcl $(PLATFORM_DIR)/setRC.tcl

# Small cells crowd the pins, and DFFHQx4 and the set-reset flop have no scan twin.
# Scan flops enter only by the swap after the floorplan.
DONT_USE_COMMON := *x1p*_ASAP7* *xp*_ASAP7* ICG* DFFHQx4_* DFFLQx4_* DFFASRHQNx1_*
SYNTH_DONT_USE  := $(DONT_USE_COMMON) SDF*
LAYOUT_DONT_USE := $(DONT_USE_COMMON)

export PLATFORM_DIR LIB_FILES LEF_FILES LAYOUT_DONT_USE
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

# $(call synthesis_rules,DIR,BRANCHES)
define synthesis_rules
$(1)/inputs.sha256: FORCE
	@test -f $(RTL_LIST) || { echo "no file list $(RTL_LIST)"; exit 1; }
	@test -f $(SDC) || { echo "no constraints $(SDC)"; exit 1; }
	$$(call stamp,"top $(TOP)" "branches $(2)" "effort $(SYNTH_EFFORT)" "dont_use $(SYNTH_DONT_USE)" "tools $$(TOOL_VERSIONS)",$(RTL_LIST) $(RTL_FILES) $(RTL_INCLUDES) $(SDC_FILES) $(LIB_FILES) $(SYNTH_TOOL_FILES))

$(1)/$(TOP).v: $(1)/inputs.sha256
	@rm -f $$@
	@echo "synthesis, BRANCHES=$(2), in $(1)"
	@$$(call timed,$(1),$$(call run_synthesis,$(1),BRANCHES=$(2)))
	@cat $(1)/counts.rpt
endef

$(eval $(call synthesis_rules,$(SYNTH_DIR),$(BRANCHES)))
$(foreach trial,1 2 3,$(eval $(call synthesis_rules,$(BUILD)/trial/branches_$(trial),$(trial))))

synth: $(SYNTH_DIR)/$(TOP).v

synth-trials: $(foreach trial,1 2 3,$(BUILD)/trial/branches_$(trial)/$(TOP).v)
	@for trial in 1 2 3; do printf 'BRANCHES=%s ' $$trial; \
	  awk '{printf "%s %s  ", $$1, $$2} END {print ""}' $(BUILD)/trial/branches_$$trial/counts.rpt; done

# ----------------------------------------------------------------------------
# Floorplan: outline, macros, taps, power grid, pins and scan flops
# ----------------------------------------------------------------------------
FLOORPLAN_DIR     := $(BUILD)/floorplan
FLOORPLAN_SCRIPTS := flow/settings.tcl flow/floorplan.tcl flow/macros.tcl flow/pdn.tcl flow/pins.tcl flow/scan.tcl

$(FLOORPLAN_DIR)/inputs.sha256: FORCE $(SYNTH_DIR)/$(TOP).v
	$(call stamp,"top $(TOP)" "dont_use $(LAYOUT_DONT_USE)" "tools $(TOOL_VERSIONS)",$(SYNTH_DIR)/$(TOP).v $(SDC_FILES) $(FLOORPLAN_SCRIPTS) $(LEF_FILES) $(LIB_FILES) $(KIT_SCRIPTS) $(LAYOUT_TOOL_FILES))

$(FLOORPLAN_DIR)/$(TOP).odb $(FLOORPLAN_DIR)/$(TOP).def &: $(FLOORPLAN_DIR)/inputs.sha256 $(SYNTH_DIR)/$(TOP).v
	@rm -f $(FLOORPLAN_DIR)/$(TOP).odb $(FLOORPLAN_DIR)/$(TOP).def
	@echo "floorplan in $(FLOORPLAN_DIR)"
	@export STAGE_DIR=$(FLOORPLAN_DIR) LAYOUT_NETLIST=$(SYNTH_DIR)/$(TOP).v; \
	  $(call timed,$(FLOORPLAN_DIR),$(call run_layout,flow/floorplan.tcl,$(FLOORPLAN_DIR)/floorplan.log))
	@test -f $(FLOORPLAN_DIR)/$(TOP).odb || { tail -20 $(FLOORPLAN_DIR)/floorplan.log; exit 1; }
	@cat $(FLOORPLAN_DIR)/outline.rpt

floorplan: $(FLOORPLAN_DIR)/$(TOP).odb

# ----------------------------------------------------------------------------
# Placement: scan chains, global and detailed placement, placed timing
# ----------------------------------------------------------------------------
PLACE_DIR     := $(BUILD)/place
PLACE_SCRIPTS := flow/settings.tcl flow/place.tcl flow/scan.tcl flow/spares.tcl

$(PLACE_DIR)/inputs.sha256: FORCE $(FLOORPLAN_DIR)/$(TOP).odb
	$(call stamp,"top $(TOP)" "dont_use $(LAYOUT_DONT_USE)" "tools $(TOOL_VERSIONS)",$(FLOORPLAN_DIR)/$(TOP).odb $(SDC_FILES) $(PLACE_SCRIPTS) $(LIB_FILES) $(KIT_SCRIPTS) $(LAYOUT_TOOL_FILES))

$(PLACE_DIR)/$(TOP).odb $(PLACE_DIR)/$(TOP).def &: $(PLACE_DIR)/inputs.sha256 $(FLOORPLAN_DIR)/$(TOP).odb
	@rm -f $(PLACE_DIR)/$(TOP).odb $(PLACE_DIR)/$(TOP).def
	@echo "placement in $(PLACE_DIR)"
	@export STAGE_DIR=$(PLACE_DIR) LAYOUT_FLOORPLAN=$(FLOORPLAN_DIR)/$(TOP).odb; \
	  $(call timed,$(PLACE_DIR),$(call run_layout,flow/place.tcl,$(PLACE_DIR)/place.log))
	@test -f $(PLACE_DIR)/$(TOP).odb || { tail -20 $(PLACE_DIR)/place.log; exit 1; }
	@cat $(PLACE_DIR)/timing.rpt $(PLACE_DIR)/utilization.rpt

place: $(PLACE_DIR)/$(TOP).odb picture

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

picture: $(BUILD)/place.png

# ----------------------------------------------------------------------------
# Clock trees, routing, final views and ECO
# ----------------------------------------------------------------------------
include flow/backend.mk
include eco/eco2.mk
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
# Floorplan picture and pin map of the ECO layout (committed, made here)
# ----------------------------------------------------------------------------
PYTHON_EXE ?= python3

.PHONY: doc-picture doc-pin-map
doc-picture: $(ECO_DIR)/$(TOP).def
	$(PYTHON_EXE) flow/floorplan_picture.py --def $< --lef $(LEF_FILES) --output doc/nlc_layout.png --width 900

# Spare groups over the last layout, for the run record
SPARES_PICTURE_RUN ?= release
SPARES_PICTURE     ?= runs/spares_$(SPARES_PICTURE_RUN).png

.PHONY: doc-spares-picture
doc-spares-picture: $(ECO_DIR)/$(TOP).def
	$(PYTHON_EXE) flow/spares_picture.py --def $< --lef $(LEF_FILES) --groups $(PLACE_DIR)/spares.rpt \
	  --run "$(SPARES_PICTURE_RUN)" --output $(SPARES_PICTURE) --width 1600

doc-pin-map: $(ECO_DIR)/$(TOP).def
	python3 flow/pin_map.py --def $< --output doc/pin_map.rst

# Static drop maps of a sign-off run at the slow corner's 0.63 V, red at the
# block's share of 12.6 mV
IR_MAP_RUN  ?= $(SIGNOFF_OUT)
IR_MAP_NAME ?= release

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
# Release 2.1 is ECO 2 on the rebuilt layout revision B. The target rebuilds
# revision B from a clean checkout and checks it against run 16, applies the
# ECO, runs the sign-off command on the ECO configuration, and then the table
# of its worst paths, the patched bench at the other BRANCHES values and on
# the frozen RTL, the project's own checks on the ECO layout with their
# failure cases, the equivalence proof with its planted fault, and the
# hand-off views of the ECO layout with their checks, the pin reach route and
# the integration check against revision B. SIGNOFF_OPTIONS takes --record or
# --release. SIGNOFF_JOBS sets the cores of the sign-off command alone, since
# the layout repeats exactly only at a fixed NUM.
SIGNOFF_CONFIG  ?= signoff/nlc_eco2.toml
SIGNOFF_OUT     ?= build/signoff/nlc-eco2
SIGNOFF_OPTIONS ?=
SIGNOFF_JOBS    ?= $(NUM)

signoff: eco2
	$(MAKE) eco2-start eco2-start-bad
	@mkdir -p $(dir $(SIGNOFF_OUT))
	signoff run $(SIGNOFF_CONFIG) -j $(SIGNOFF_JOBS) --out $(SIGNOFF_OUT) $(SIGNOFF_OPTIONS) 2>&1 | tee $(SIGNOFF_OUT).log; \
	  test "$${PIPESTATUS[0]}" -eq 0
	@# Only a pass is signed off: an open verdict also exits 0
	@grep -q '^SIGNOFF PASS' $(SIGNOFF_OUT).log || { echo "make signoff: the verdict is not SIGNOFF PASS"; exit 1; }
	$(MAKE) -j 4 --output-sync=recurse signoff-after NUM=$(NUM) PATHS_RUN=$(SIGNOFF_OUT)

# The steps after the sign-off command, in four independent groups. Within a
# group the steps run one after the other (-j1), since a check and its failure
# case share their reference files.
.PHONY: signoff-after signoff-paths signoff-benches signoff-checks signoff-views
signoff-after: signoff-paths signoff-benches signoff-checks signoff-views

signoff-paths:
	$(MAKE) -j1 worst-paths worst-paths-bad check-variants check-variants-bad

signoff-benches:
	$(MAKE) -j1 eco2-branches-bench eco2-bench-frozen

signoff-checks:
	$(MAKE) -j1 eco2-checks
	$(MAKE) -j1 eco2-equivalence NUM=4

# Revision B's abstract, from its rebuilt layout, is the reference of the
# integration check
REVISION_B_VIEWS := build/views_revision_b

signoff-views:
	$(MAKE) -j1 views check-views check-views-bad views-reach views-reach-bad VIEWS_LAYOUT=$(ECO2_LAYOUT_DIR)
	$(MAKE) -j1 $(REVISION_B_VIEWS)/$(TOP).lef VIEWS_DIR=$(REVISION_B_VIEWS)
	$(MAKE) -j1 -f checks/checks.mk check-integration check-integration-moved-pin CHECK_STAGE=eco2/layout \
	  CHECK_BUILD=build/checks_eco2 INTEGRATION_REFERENCE_DEF=$(ECO_DIR)/$(TOP).def \
	  INTEGRATION_REFERENCE_LEF=$(REVISION_B_VIEWS)/$(TOP).lef

# Power and static drop of the ECO layout on the adapt run, which captures
# and passes, where the workload run leaves the capture macros idle
ADAPT_POWER_OUT ?= build/signoff/adapt

.PHONY: signoff-adapt-power
signoff-adapt-power: eco
	@mkdir -p $(dir $(ADAPT_POWER_OUT))
	signoff run signoff/nlc_adapt_power.toml --only power,ir -j $(SIGNOFF_JOBS) --out $(ADAPT_POWER_OUT)

clean-flow:
	rm -rf $(BUILD)/synth $(BUILD)/trial $(FLOORPLAN_DIR) $(PLACE_DIR) $(BUILD)/place.png
