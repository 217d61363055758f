# ----------------------------------------------------------------------------
# backend.mk : clock trees, routing and final views of nlc_b2
# ----------------------------------------------------------------------------

.PHONY: b2-cts b2-route b2-final b2-final-picture clean-backend

BACKEND_BUILD ?= $(BUILD)
PLACED_DB     ?= $(PLACE_DIR)/$(TOP).odb

# Modes timed and repaired together, the main one first
MODE_SDCS ?= func=$(SDC) shift=$(dir $(SDC))nlc_shift.sdc capture=$(dir $(SDC))nlc_capture.sdc
export LAYOUT_MODES := $(subst =, ,$(MODE_SDCS))
MODE_SDC_FILES := $(SDC_FILES) $(foreach entry,$(MODE_SDCS),$(lastword $(subst =, ,$(entry))))

# Skew aim of the tree builder within each clock (ps), its reserve for routing
# included. The specification allows 60 ps over the registers of both levels.
# In the flat block 25 ps put the acq domain 20 ps behind the smp domain once
# routed, and 40 ps gave 15 ps of routed skew (run 14).
CLOCK_SKEW_PS := 40

# Wall time of each stage (s)
CTS_SECONDS   ?= 3600
ROUTE_SECONDS ?= 7200
FINAL_SECONDS ?= 1800

# ----------------------------------------------------------------------------
# ASAP7 views at the fast corner, and the cell layouts
# ----------------------------------------------------------------------------
FAST_LIB_FILES := $(subst _SS_nldm_,_FF_nldm_,$(CELL_LIBS)) $(MACRO_LIBS) $(BRANCH_LIB_FF)
GDS_FILES      := $(foreach vt,R L SL,$(PLATFORM_DIR)/gds/asap7sc7p5t_28_$(vt)_220121a.gds) $(BRANCH_GDS)
LAYER_TECH     := $(PLATFORM_DIR)/KLayout/asap7.lyt

# The SRAMs ship without a layout and stay empty cells in the GDS, and so does
# the partition until its own layout is routed
GDS_ALLOW_EMPTY := fakeram.*$(if $(BRANCH_GDS),,|nlc_branch)
PYTHON_EXE      ?= python3

export FAST_LIB_FILES

include tools/backend_tools.mk

LAYOUT_VIEWS := $(LIB_FILES) $(FAST_LIB_FILES) $(KIT_SCRIPTS) $(BACKEND_TOOL_FILES)

# $(call merge_gds,DIR)
merge_gds = $(PYTHON_EXE) flow/gds_merge.py --def $1/$(TOP).def --tech $(LAYER_TECH) \
              --lef $(LEF_FILES) --gds $(GDS_FILES) --allow-empty '$(GDS_ALLOW_EMPTY)' \
              --output $1/$(TOP).gds > $1/gds.log 2>&1

# ----------------------------------------------------------------------------
# Clock trees and repair after them
# ----------------------------------------------------------------------------
CTS_DIR     := $(BACKEND_BUILD)/cts
CTS_SCRIPTS := flow/settings.tcl flow/cts.tcl flow/timing.tcl

$(CTS_DIR)/inputs.sha256: FORCE $(PLACED_DB) $(BRANCH_LIB_FF)
	$(call stamp,"top $(TOP)" "dont_use $(LAYOUT_DONT_USE)" "skew $(CLOCK_SKEW_PS)" "modes $(MODE_SDCS)" "tools $(TOOL_VERSIONS)",$(PLACED_DB) $(MODE_SDC_FILES) $(CTS_SCRIPTS) $(LAYOUT_VIEWS))

$(CTS_DIR)/$(TOP).odb $(CTS_DIR)/$(TOP).def &: $(CTS_DIR)/inputs.sha256 $(PLACED_DB)
	@rm -f $(CTS_DIR)/$(TOP).odb $(CTS_DIR)/$(TOP).def
	@echo "clock trees in $(CTS_DIR)"
	@export STAGE_DIR=$(CTS_DIR) LAYOUT_PLACED=$(PLACED_DB); \
	  ( $(call timed,$(CTS_DIR),$(call run_backend,flow/cts.tcl,$(CTS_DIR)/cts.log,$(CTS_SECONDS))) ) || \
	  { tail -20 $(CTS_DIR)/cts.log; exit 1; }
	@test -f $(CTS_DIR)/$(TOP).odb || { tail -20 $(CTS_DIR)/cts.log; exit 1; }
	@cat $(CTS_DIR)/timing.rpt $(CTS_DIR)/port_trees.rpt

b2-cts: $(CTS_DIR)/$(TOP).odb

# ----------------------------------------------------------------------------
# Global and detailed routing
# ----------------------------------------------------------------------------
ROUTE_DIR     := $(BACKEND_BUILD)/route
ROUTE_SCRIPTS := flow/settings.tcl flow/route.tcl flow/timing.tcl

$(ROUTE_DIR)/inputs.sha256: FORCE $(CTS_DIR)/$(TOP).odb
	$(call stamp,"top $(TOP)" "dont_use $(LAYOUT_DONT_USE)" "modes $(MODE_SDCS)" "tools $(TOOL_VERSIONS)",$(CTS_DIR)/$(TOP).odb $(MODE_SDC_FILES) $(ROUTE_SCRIPTS) $(LAYOUT_VIEWS))

$(ROUTE_DIR)/$(TOP).odb $(ROUTE_DIR)/$(TOP).def &: $(ROUTE_DIR)/inputs.sha256 $(CTS_DIR)/$(TOP).odb
	@rm -f $(ROUTE_DIR)/$(TOP).odb $(ROUTE_DIR)/$(TOP).def
	@echo "routing in $(ROUTE_DIR)"
	@export STAGE_DIR=$(ROUTE_DIR) LAYOUT_CTS=$(CTS_DIR)/$(TOP).odb; \
	  ( $(call timed,$(ROUTE_DIR),$(call run_backend,flow/route.tcl,$(ROUTE_DIR)/route.log,$(ROUTE_SECONDS))) ) || \
	  { tail -20 $(ROUTE_DIR)/route.log; exit 1; }
	@test -f $(ROUTE_DIR)/$(TOP).odb || { tail -20 $(ROUTE_DIR)/route.log; exit 1; }
	@cat $(ROUTE_DIR)/timing.rpt $(ROUTE_DIR)/route.rpt

b2-route: $(ROUTE_DIR)/$(TOP).odb

# ----------------------------------------------------------------------------
# Fillers, final database, DEF, netlist, GDS and picture
# ----------------------------------------------------------------------------
FINAL_DIR     := $(BACKEND_BUILD)/final
FINAL_SCRIPTS := flow/settings.tcl flow/final.tcl flow/timing.tcl flow/gds_merge.py

$(FINAL_DIR)/inputs.sha256: FORCE $(ROUTE_DIR)/$(TOP).odb $(BRANCH_GDS)
	$(call stamp,"top $(TOP)" "modes $(MODE_SDCS)" "tools $(TOOL_VERSIONS)",$(ROUTE_DIR)/$(TOP).odb $(MODE_SDC_FILES) $(FINAL_SCRIPTS) $(LAYOUT_VIEWS) $(LEF_FILES) $(GDS_FILES) $(LAYER_TECH))

$(FINAL_DIR)/$(TOP).odb $(FINAL_DIR)/$(TOP).def $(FINAL_DIR)/$(TOP).v $(FINAL_DIR)/$(TOP).gds &: $(FINAL_DIR)/inputs.sha256 $(ROUTE_DIR)/$(TOP).odb
	@rm -f $(FINAL_DIR)/$(TOP).odb $(FINAL_DIR)/$(TOP).def $(FINAL_DIR)/$(TOP).v $(FINAL_DIR)/$(TOP).gds
	@echo "final views in $(FINAL_DIR)"
	@export STAGE_DIR=$(FINAL_DIR) LAYOUT_ROUTED=$(ROUTE_DIR)/$(TOP).odb; \
	  ( $(call timed,$(FINAL_DIR),$(call run_backend,flow/final.tcl,$(FINAL_DIR)/final.log,$(FINAL_SECONDS))) ) || \
	  { tail -20 $(FINAL_DIR)/final.log; exit 1; }
	@test -f $(FINAL_DIR)/$(TOP).def || { tail -20 $(FINAL_DIR)/final.log; exit 1; }
	@$(call merge_gds,$(FINAL_DIR)) || { tail -5 $(FINAL_DIR)/gds.log; exit 1; }
	@cat $(FINAL_DIR)/timing.rpt $(FINAL_DIR)/utilization.rpt

$(BACKEND_BUILD)/final.png: $(FINAL_DIR)/$(TOP).def
	@export PICTURE_DEF=$< PICTURE_FILE=$@; $(call run_picture,$(FINAL_DIR)/picture.log)
	@test -f $@ || { tail -5 $(FINAL_DIR)/picture.log; exit 1; }

b2-final: $(FINAL_DIR)/$(TOP).gds b2-final-picture

b2-final-picture: $(BACKEND_BUILD)/final.png

clean-backend:
	rm -rf $(CTS_DIR) $(ROUTE_DIR) $(FINAL_DIR) $(BACKEND_BUILD)/final.png
