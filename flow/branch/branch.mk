# ----------------------------------------------------------------------------
# branch.mk : synthesis, layout and views of the partition nlc_branch
# ----------------------------------------------------------------------------
# Included from the root Makefile, whose stamp and timed macros it uses.

.PHONY: branch-synth branch-floorplan branch-place branch-cts branch-route branch-final \
        branch-views branch-early-views branch-early-lef branch-pictures

PARTITION_TOP   := nlc_branch
PARTITION_BUILD ?= build/branch
PARTITION_RTL   := rtl/nlc_pkg.sv rtl/nlc_fir.sv rtl/nlc_segment_eval.sv rtl/nlc_coef_bank.sv \
                   rtl/nlc_adapt.sv rtl/nlc_branch.sv

# ----------------------------------------------------------------------------
# ASAP7 views, constraints and modes
# ----------------------------------------------------------------------------
PARTITION_PLATFORM_DIR ?= $(FLOW_HOME)/platforms/asap7
PARTITION_LIB_DIR      := $(PARTITION_PLATFORM_DIR)/lib/NLDM
PARTITION_CELL_GROUPS  := AO INVBUF OA SIMPLE SEQ
PARTITION_LIBS      := $(foreach vt,LVT RVT SLVT,$(foreach group,$(PARTITION_CELL_GROUPS),\
                         $(wildcard $(PARTITION_LIB_DIR)/asap7sc7p5t_$(group)_$(vt)_SS_nldm_*.lib*)))
PARTITION_TT_LIBS   := $(subst _SS_nldm_,_TT_nldm_,$(PARTITION_LIBS))
PARTITION_FAST_LIBS := $(subst _SS_nldm_,_FF_nldm_,$(PARTITION_LIBS))
PARTITION_LEFS      := $(PARTITION_PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef \
                       $(foreach vt,R L SL,$(PARTITION_PLATFORM_DIR)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef)
PARTITION_GDS_FILES := $(foreach vt,R L SL,$(PARTITION_PLATFORM_DIR)/gds/asap7sc7p5t_28_$(vt)_220121a.gds)
PARTITION_LAYER_TECH := $(PARTITION_PLATFORM_DIR)/KLayout/asap7.lyt
PARTITION_KIT_FILES := $(PARTITION_PLATFORM_DIR)/openRoad/make_tracks.tcl $(PARTITION_PLATFORM_DIR)/setRC.tcl \
                       $(PARTITION_PLATFORM_DIR)/rcx_patterns.rules

# As in the flat block: small cells crowd the pins, DFFHQx4 and the set-reset
# flop have no scan twin, and scan flops enter only by the swap after the
# floorplan.
PARTITION_DONT_USE       := *x1p*_ASAP7* *xp*_ASAP7* ICG* DFFHQx4_* DFFLQx4_* DFFASRHQNx1_*
PARTITION_SYNTH_DONT_USE := $(PARTITION_DONT_USE) SDF*
PARTITION_SYNTH_EFFORT   ?= high

PARTITION_SDC_DIR        := constraints/branch
PARTITION_SDC_SOURCE_DIR := /opt/signoff
PARTITION_SDC            := $(PARTITION_SDC_DIR)/nlc_branch_func.sdc
PARTITION_SDC_FILES      := $(wildcard $(PARTITION_SDC_DIR)/*.sdc $(PARTITION_SDC_DIR)/*.tcl) \
                            $(PARTITION_SDC_SOURCE_DIR)/sdc.tcl
# Modes timed and repaired together, the main one first
PARTITION_MODES := func=$(PARTITION_SDC) shift=$(PARTITION_SDC_DIR)/nlc_branch_shift.sdc \
                   capture=$(PARTITION_SDC_DIR)/nlc_branch_capture.sdc
# Skew aim of the tree builder (ps), its routing reserve included
PARTITION_SKEW_PS := 30

# Wall time of each stage (s)
PARTITION_SYNTH_SECONDS     ?= 1800
PARTITION_FLOORPLAN_SECONDS ?= 1200
PARTITION_PLACE_SECONDS     ?= 3600
PARTITION_CTS_SECONDS       ?= 3600
PARTITION_ROUTE_SECONDS     ?= 7200
PARTITION_FINAL_SECONDS     ?= 1800
PARTITION_EARLY_SECONDS     ?= 1800

include tools/branch_tools.mk

export PARTITION_PLATFORM_DIR PARTITION_LIBS PARTITION_FAST_LIBS PARTITION_LEFS PARTITION_DONT_USE

PARTITION_LAYOUT_INPUTS := $(PARTITION_SDC_FILES) $(PARTITION_LIBS) $(PARTITION_LEFS) $(PARTITION_KIT_FILES) \
                           $(PARTITION_TOOL_FILES)
PARTITION_BACKEND_INPUTS := $(PARTITION_LAYOUT_INPUTS) $(PARTITION_FAST_LIBS)

# $(call partition_stage_env,STAGE_DIR)
partition_stage_env = export STAGE_DIR=$(1) PARTITION_SDC=$(PARTITION_SDC) PARTITION_MODES="$(subst =, ,$(PARTITION_MODES))"

# ----------------------------------------------------------------------------
# Synthesis
# ----------------------------------------------------------------------------
PARTITION_SYNTH_DIR := $(PARTITION_BUILD)/synth

$(PARTITION_SYNTH_DIR)/inputs.sha256: FORCE
	$(call stamp,"top $(PARTITION_TOP)" "effort $(PARTITION_SYNTH_EFFORT)" "dont_use $(PARTITION_SYNTH_DONT_USE)" "tools $(PARTITION_TOOL_VERSIONS)",$(PARTITION_RTL) $(PARTITION_SDC_FILES) $(PARTITION_LIBS) $(PARTITION_TOOL_FILES))

$(PARTITION_SYNTH_DIR)/$(PARTITION_TOP).v: $(PARTITION_SYNTH_DIR)/inputs.sha256
	@rm -f $@
	@echo "synthesis of $(PARTITION_TOP) in $(PARTITION_SYNTH_DIR)"
	@$(call timed,$(PARTITION_SYNTH_DIR),timeout $(PARTITION_SYNTH_SECONDS) $(call partition_synthesis,$(PARTITION_SYNTH_DIR)))
	@test -f $@ || { tail -20 $(PARTITION_SYNTH_DIR)/synth.log; exit 1; }
	@cat $(PARTITION_SYNTH_DIR)/counts.rpt $(PARTITION_SYNTH_DIR)/area.rpt

branch-synth: $(PARTITION_SYNTH_DIR)/$(PARTITION_TOP).v

# ----------------------------------------------------------------------------
# Floorplan: outline, taps, grid, pins and scan flops
# ----------------------------------------------------------------------------
PARTITION_FLOORPLAN_DIR     := $(PARTITION_BUILD)/floorplan
PARTITION_FLOORPLAN_SCRIPTS := flow/branch/settings.tcl flow/branch/floorplan.tcl flow/branch/pdn.tcl \
                               flow/branch/pins.tcl flow/branch/scan.tcl

$(PARTITION_FLOORPLAN_DIR)/inputs.sha256: FORCE $(PARTITION_SYNTH_DIR)/$(PARTITION_TOP).v
	$(call stamp,"top $(PARTITION_TOP)" "dont_use $(PARTITION_DONT_USE)" "tools $(PARTITION_TOOL_VERSIONS)",$(PARTITION_SYNTH_DIR)/$(PARTITION_TOP).v $(PARTITION_FLOORPLAN_SCRIPTS) $(PARTITION_LAYOUT_INPUTS))

$(PARTITION_FLOORPLAN_DIR)/$(PARTITION_TOP).odb $(PARTITION_FLOORPLAN_DIR)/$(PARTITION_TOP).def &: \
    $(PARTITION_FLOORPLAN_DIR)/inputs.sha256 $(PARTITION_SYNTH_DIR)/$(PARTITION_TOP).v
	@rm -f $(PARTITION_FLOORPLAN_DIR)/$(PARTITION_TOP).odb $(PARTITION_FLOORPLAN_DIR)/$(PARTITION_TOP).def
	@echo "floorplan of $(PARTITION_TOP) in $(PARTITION_FLOORPLAN_DIR)"
	@$(call partition_stage_env,$(PARTITION_FLOORPLAN_DIR)) PARTITION_NETLIST=$(PARTITION_SYNTH_DIR)/$(PARTITION_TOP).v; \
	  ( $(call timed,$(PARTITION_FLOORPLAN_DIR),$(call partition_layout,flow/branch/floorplan.tcl,$(PARTITION_FLOORPLAN_DIR)/floorplan.log,$(PARTITION_FLOORPLAN_SECONDS))) ) || \
	  { tail -20 $(PARTITION_FLOORPLAN_DIR)/floorplan.log; exit 1; }
	@test -f $(PARTITION_FLOORPLAN_DIR)/$(PARTITION_TOP).def || { tail -20 $(PARTITION_FLOORPLAN_DIR)/floorplan.log; exit 1; }
	@cat $(PARTITION_FLOORPLAN_DIR)/outline.rpt $(PARTITION_FLOORPLAN_DIR)/scan_swap.rpt

branch-floorplan: $(PARTITION_FLOORPLAN_DIR)/$(PARTITION_TOP).odb

# ----------------------------------------------------------------------------
# Placement: scan chains, spares, global and detailed placement
# ----------------------------------------------------------------------------
PARTITION_PLACE_DIR     := $(PARTITION_BUILD)/place
PARTITION_PLACE_SCRIPTS := flow/branch/settings.tcl flow/branch/place.tcl flow/branch/scan.tcl flow/scan_tree.tcl \
                           flow/branch/spares.tcl flow/branch/reports.tcl

$(PARTITION_PLACE_DIR)/inputs.sha256: FORCE $(PARTITION_FLOORPLAN_DIR)/$(PARTITION_TOP).odb
	$(call stamp,"top $(PARTITION_TOP)" "dont_use $(PARTITION_DONT_USE)" "modes $(PARTITION_MODES)" "tools $(PARTITION_TOOL_VERSIONS)",$(PARTITION_FLOORPLAN_DIR)/$(PARTITION_TOP).odb $(PARTITION_PLACE_SCRIPTS) $(PARTITION_BACKEND_INPUTS))

$(PARTITION_PLACE_DIR)/$(PARTITION_TOP).odb $(PARTITION_PLACE_DIR)/$(PARTITION_TOP).def &: \
    $(PARTITION_PLACE_DIR)/inputs.sha256 $(PARTITION_FLOORPLAN_DIR)/$(PARTITION_TOP).odb
	@rm -f $(PARTITION_PLACE_DIR)/$(PARTITION_TOP).odb $(PARTITION_PLACE_DIR)/$(PARTITION_TOP).def
	@echo "placement of $(PARTITION_TOP) in $(PARTITION_PLACE_DIR)"
	@$(call partition_stage_env,$(PARTITION_PLACE_DIR)) PARTITION_INPUT_DB=$(PARTITION_FLOORPLAN_DIR)/$(PARTITION_TOP).odb; \
	  ( $(call timed,$(PARTITION_PLACE_DIR),$(call partition_layout,flow/branch/place.tcl,$(PARTITION_PLACE_DIR)/place.log,$(PARTITION_PLACE_SECONDS))) ) || \
	  { tail -20 $(PARTITION_PLACE_DIR)/place.log; exit 1; }
	@test -f $(PARTITION_PLACE_DIR)/$(PARTITION_TOP).def || { tail -20 $(PARTITION_PLACE_DIR)/place.log; exit 1; }
	@cat $(PARTITION_PLACE_DIR)/timing.rpt $(PARTITION_PLACE_DIR)/utilization.rpt

branch-place: $(PARTITION_PLACE_DIR)/$(PARTITION_TOP).odb

# ----------------------------------------------------------------------------
# Clock tree and repair after it
# ----------------------------------------------------------------------------
PARTITION_CTS_DIR     := $(PARTITION_BUILD)/cts
PARTITION_CTS_SCRIPTS := flow/branch/settings.tcl flow/branch/cts.tcl flow/branch/reports.tcl

$(PARTITION_CTS_DIR)/inputs.sha256: FORCE $(PARTITION_PLACE_DIR)/$(PARTITION_TOP).odb
	$(call stamp,"top $(PARTITION_TOP)" "dont_use $(PARTITION_DONT_USE)" "skew $(PARTITION_SKEW_PS)" "modes $(PARTITION_MODES)" "tools $(PARTITION_TOOL_VERSIONS)",$(PARTITION_PLACE_DIR)/$(PARTITION_TOP).odb $(PARTITION_CTS_SCRIPTS) $(PARTITION_BACKEND_INPUTS))

$(PARTITION_CTS_DIR)/$(PARTITION_TOP).odb $(PARTITION_CTS_DIR)/$(PARTITION_TOP).def &: \
    $(PARTITION_CTS_DIR)/inputs.sha256 $(PARTITION_PLACE_DIR)/$(PARTITION_TOP).odb
	@rm -f $(PARTITION_CTS_DIR)/$(PARTITION_TOP).odb $(PARTITION_CTS_DIR)/$(PARTITION_TOP).def
	@echo "clock tree of $(PARTITION_TOP) in $(PARTITION_CTS_DIR)"
	@$(call partition_stage_env,$(PARTITION_CTS_DIR)) PARTITION_INPUT_DB=$(PARTITION_PLACE_DIR)/$(PARTITION_TOP).odb; \
	  ( $(call timed,$(PARTITION_CTS_DIR),$(call partition_layout,flow/branch/cts.tcl,$(PARTITION_CTS_DIR)/cts.log,$(PARTITION_CTS_SECONDS))) ) || \
	  { tail -20 $(PARTITION_CTS_DIR)/cts.log; exit 1; }
	@test -f $(PARTITION_CTS_DIR)/$(PARTITION_TOP).def || { tail -20 $(PARTITION_CTS_DIR)/cts.log; exit 1; }
	@cat $(PARTITION_CTS_DIR)/timing.rpt $(PARTITION_CTS_DIR)/clocks.rpt

branch-cts: $(PARTITION_CTS_DIR)/$(PARTITION_TOP).odb

# ----------------------------------------------------------------------------
# Global and detailed routing
# ----------------------------------------------------------------------------
PARTITION_ROUTE_DIR     := $(PARTITION_BUILD)/route
PARTITION_ROUTE_SCRIPTS := flow/branch/settings.tcl flow/branch/route.tcl flow/branch/reports.tcl

$(PARTITION_ROUTE_DIR)/inputs.sha256: FORCE $(PARTITION_CTS_DIR)/$(PARTITION_TOP).odb
	$(call stamp,"top $(PARTITION_TOP)" "dont_use $(PARTITION_DONT_USE)" "modes $(PARTITION_MODES)" "tools $(PARTITION_TOOL_VERSIONS)",$(PARTITION_CTS_DIR)/$(PARTITION_TOP).odb $(PARTITION_ROUTE_SCRIPTS) $(PARTITION_BACKEND_INPUTS))

$(PARTITION_ROUTE_DIR)/$(PARTITION_TOP).odb $(PARTITION_ROUTE_DIR)/$(PARTITION_TOP).def &: \
    $(PARTITION_ROUTE_DIR)/inputs.sha256 $(PARTITION_CTS_DIR)/$(PARTITION_TOP).odb
	@rm -f $(PARTITION_ROUTE_DIR)/$(PARTITION_TOP).odb $(PARTITION_ROUTE_DIR)/$(PARTITION_TOP).def
	@echo "routing of $(PARTITION_TOP) in $(PARTITION_ROUTE_DIR)"
	@$(call partition_stage_env,$(PARTITION_ROUTE_DIR)) PARTITION_INPUT_DB=$(PARTITION_CTS_DIR)/$(PARTITION_TOP).odb; \
	  ( $(call timed,$(PARTITION_ROUTE_DIR),$(call partition_layout,flow/branch/route.tcl,$(PARTITION_ROUTE_DIR)/route.log,$(PARTITION_ROUTE_SECONDS))) ) || \
	  { tail -20 $(PARTITION_ROUTE_DIR)/route.log; exit 1; }
	@test -f $(PARTITION_ROUTE_DIR)/$(PARTITION_TOP).def || { tail -20 $(PARTITION_ROUTE_DIR)/route.log; exit 1; }
	@cat $(PARTITION_ROUTE_DIR)/timing.rpt $(PARTITION_ROUTE_DIR)/route.rpt

branch-route: $(PARTITION_ROUTE_DIR)/$(PARTITION_TOP).odb

# ----------------------------------------------------------------------------
# Fillers, final database, DEF, netlist and GDS
# ----------------------------------------------------------------------------
PARTITION_FINAL_DIR     := $(PARTITION_BUILD)/final
PARTITION_FINAL_SCRIPTS := flow/branch/settings.tcl flow/branch/final.tcl flow/branch/reports.tcl flow/gds_merge.py
PARTITION_FINAL_FILES   := $(foreach suffix,odb def v gds,$(PARTITION_FINAL_DIR)/$(PARTITION_TOP).$(suffix))
PYTHON_EXE ?= python3

$(PARTITION_FINAL_DIR)/inputs.sha256: FORCE $(PARTITION_ROUTE_DIR)/$(PARTITION_TOP).odb
	$(call stamp,"top $(PARTITION_TOP)" "modes $(PARTITION_MODES)" "tools $(PARTITION_TOOL_VERSIONS)",$(PARTITION_ROUTE_DIR)/$(PARTITION_TOP).odb $(PARTITION_FINAL_SCRIPTS) $(PARTITION_BACKEND_INPUTS) $(PARTITION_GDS_FILES) $(PARTITION_LAYER_TECH))

$(PARTITION_FINAL_FILES) &: $(PARTITION_FINAL_DIR)/inputs.sha256 $(PARTITION_ROUTE_DIR)/$(PARTITION_TOP).odb
	@rm -f $(PARTITION_FINAL_FILES)
	@echo "final layout of $(PARTITION_TOP) in $(PARTITION_FINAL_DIR)"
	@$(call partition_stage_env,$(PARTITION_FINAL_DIR)) PARTITION_INPUT_DB=$(PARTITION_ROUTE_DIR)/$(PARTITION_TOP).odb; \
	  ( $(call timed,$(PARTITION_FINAL_DIR),$(call partition_layout,flow/branch/final.tcl,$(PARTITION_FINAL_DIR)/final.log,$(PARTITION_FINAL_SECONDS))) ) || \
	  { tail -20 $(PARTITION_FINAL_DIR)/final.log; exit 1; }
	@test -f $(PARTITION_FINAL_DIR)/$(PARTITION_TOP).def || { tail -20 $(PARTITION_FINAL_DIR)/final.log; exit 1; }
	@$(PYTHON_EXE) flow/gds_merge.py --def $(PARTITION_FINAL_DIR)/$(PARTITION_TOP).def --tech $(PARTITION_LAYER_TECH) \
	  --lef $(PARTITION_LEFS) --gds $(PARTITION_GDS_FILES) --output $(PARTITION_FINAL_DIR)/$(PARTITION_TOP).gds \
	  > $(PARTITION_FINAL_DIR)/gds.log 2>&1 || { tail -5 $(PARTITION_FINAL_DIR)/gds.log; exit 1; }
	@cat $(PARTITION_FINAL_DIR)/timing.rpt $(PARTITION_FINAL_DIR)/utilization.rpt

branch-final: $(PARTITION_FINAL_FILES)

# ----------------------------------------------------------------------------
# Pictures of the placed and the final layout
# ----------------------------------------------------------------------------
$(PARTITION_BUILD)/%.png: $(PARTITION_BUILD)/%/$(PARTITION_TOP).def flow/branch/picture.tcl
	@export PICTURE_DEF=$< PICTURE_FILE=$@; $(call partition_picture,$(PARTITION_BUILD)/$*/picture.log)
	@test -f $@ || { tail -5 $(PARTITION_BUILD)/$*/picture.log; exit 1; }

branch-pictures: $(PARTITION_BUILD)/place.png $(PARTITION_BUILD)/final.png

include flow/branch/views.mk
