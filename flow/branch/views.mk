# ----------------------------------------------------------------------------
# views.mk : early and final views of nlc_branch for the top
# ----------------------------------------------------------------------------

PARTITION_EARLY_DIR := $(PARTITION_BUILD)/early
PARTITION_VIEWS_DIR := $(PARTITION_BUILD)/views
PARTITION_VIEWS_RUN := $(PARTITION_VIEWS_DIR)/run
PARTITION_EARLY_RUN := $(PARTITION_EARLY_DIR)/run
PARTITION_CORNERS   := SS TT FF
PARTITION_VIEW_MODES := func shift capture
PARTITION_VIEW_SCRIPTS := flow/branch/views_lef.tcl flow/branch/views_sdc.tcl flow/branch/views_liberty.tcl \
                          flow/branch/views_netlist.tcl flow/branch/views_spef.tcl
# The top routes its bus over the partition on this layer
PARTITION_FREE_LAYER := M7

PARTITION_LIBS_SS := $(PARTITION_LIBS)
PARTITION_LIBS_TT := $(PARTITION_TT_LIBS)
PARTITION_LIBS_FF := $(PARTITION_FAST_LIBS)

# $(call partition_mode_sdc,MODE)
partition_mode_sdc = $(lastword $(subst =, ,$(filter $(1)=%,$(PARTITION_MODES))))

# $(call partition_undriven,SDC,OUT)
# A driving cell on a port would be counted into the model's arcs
partition_undriven = awk '/^set_driving_cell / { skip = 1 } { if (!skip) print; if (!/\\$$/) skip = 0 }' $(1) > $(2) && \
                     ! grep -q set_driving_cell $(2) || { echo "driving cells left in $(2)"; rm -f $(2); exit 1; }

# $(call partition_lef_rules,DIR,RUN,DB)
define partition_lef_rules
$(2)/lef/inputs.sha256: FORCE $(3)
	$$(call stamp,"view lef $(PARTITION_FREE_LAYER)" "tools $$(PARTITION_TOOL_VERSIONS)",$(3) flow/branch/views_lef.tcl $(PARTITION_TOOL_FILES))

$(1)/$(PARTITION_TOP).lef: $(2)/lef/inputs.sha256
	@rm -f $$@
	@echo "abstract of $(PARTITION_TOP) in $$@"
	@export VIEWS_DB=$(3) VIEWS_RUN_PREFIX=$(2)/lef/$(PARTITION_TOP) VIEWS_FREE_LAYER=$(PARTITION_FREE_LAYER) VIEWS_OUT=$$@; \
	  ( $$(call timed,$(2)/lef,$$(call partition_views,flow/branch/views_lef.tcl,$(2)/lef/lef.log)) ) || \
	  { tail -20 $(2)/lef/lef.log; exit 1; }
	@test -f $$@ || { tail -20 $(2)/lef/lef.log; exit 1; }
	@grep 'views_lef.tcl:' $(2)/lef/lef.log
endef

# $(call partition_sdc_rules,DIR,RUN,DB,SPEF,MODE)
define partition_sdc_rules
$(2)/sdc_$(5)/inputs.sha256: FORCE $(3) $(4)
	$$(call stamp,"view sdc $(5)" "tools $$(PARTITION_TOOL_VERSIONS)",$(3) $(4) $(PARTITION_LIBS_SS) $(PARTITION_SDC_FILES) flow/branch/views_sdc.tcl $(PARTITION_TOOL_FILES))

$(1)/$(PARTITION_TOP)_$(5).sdc: $(2)/sdc_$(5)/inputs.sha256
	@rm -f $$@
	@echo "$(5) constraints in $$@"
	@export VIEWS_LIBS="$(PARTITION_LIBS_SS)" VIEWS_DB=$(3) VIEWS_SPEF="$(4)" VIEWS_MODE_SDC=$(call partition_mode_sdc,$(5)) VIEWS_OUT=$$@; \
	  ( $$(call timed,$(2)/sdc_$(5),$$(call partition_views,flow/branch/views_sdc.tcl,$(2)/sdc_$(5)/sdc.log)) ) || \
	  { tail -20 $(2)/sdc_$(5)/sdc.log; exit 1; }
	@test -f $$@ || { tail -20 $(2)/sdc_$(5)/sdc.log; exit 1; }
endef

# $(call partition_model_sdc_rules,DIR,RUN)
# The models hold every arc, so they come from the mode that leaves scan_en free
define partition_model_sdc_rules
$(2)/$(PARTITION_TOP)_model.sdc: $(1)/$(PARTITION_TOP)_capture.sdc
	@$$(call partition_undriven,$$<,$$@)
endef

# $(call partition_liberty_rules,DIR,RUN,DB,SPEF,CORNER)
# One session for each corner: with several loaded, every model would get the
# slow corner's clock to output
define partition_liberty_rules
$(2)/liberty_$(5)/inputs.sha256: FORCE $(3) $(4) $(2)/$(PARTITION_TOP)_model.sdc
	$$(call stamp,"view liberty $(5)" "tools $$(PARTITION_TOOL_VERSIONS)",$(3) $(4) $(2)/$(PARTITION_TOP)_model.sdc $(PARTITION_LIBS_$(5)) flow/branch/views_liberty.tcl $(PARTITION_TOOL_FILES))

$(1)/$(PARTITION_TOP)_$(5).lib: $(2)/liberty_$(5)/inputs.sha256
	@rm -f $$@
	@echo "timing model at $(5) in $$@"
	@export VIEWS_LIBS="$(PARTITION_LIBS_$(5))" VIEWS_DB=$(3) VIEWS_SPEF="$(4)" VIEWS_MODEL_SDC=$(2)/$(PARTITION_TOP)_model.sdc \
	        VIEWS_LIBRARY=$(PARTITION_TOP)_$(5) VIEWS_UNDERATED=$(2)/liberty_$(5)/$(PARTITION_TOP)_$(5)_underated.lib VIEWS_OUT=$$@; \
	  ( $$(call timed,$(2)/liberty_$(5),$$(call partition_views,flow/branch/views_liberty.tcl,$(2)/liberty_$(5)/liberty.log)) ) || \
	  { tail -20 $(2)/liberty_$(5)/liberty.log; exit 1; }
	@test -f $$@ || { tail -20 $(2)/liberty_$(5)/liberty.log; exit 1; }
	@grep 'views_liberty.tcl:' $(2)/liberty_$(5)/liberty.log
endef

# ----------------------------------------------------------------------------
# Early views: abstract of the floorplan, models of the placement
# ----------------------------------------------------------------------------
# The models are written on an estimated tree, which the clock tree stage
# builds alike, and on wires estimated from the placement.
PARTITION_EARLY_TREE := $(PARTITION_EARLY_RUN)/tree/$(PARTITION_TOP)_tree.odb

$(PARTITION_EARLY_RUN)/tree/inputs.sha256: FORCE $(PARTITION_PLACE_DIR)/$(PARTITION_TOP).odb
	$(call stamp,"early tree" "skew $(PARTITION_SKEW_PS)" "tools $(PARTITION_TOOL_VERSIONS)",$(PARTITION_PLACE_DIR)/$(PARTITION_TOP).odb flow/branch/settings.tcl flow/branch/early_tree.tcl $(PARTITION_LAYOUT_INPUTS))

$(PARTITION_EARLY_TREE): $(PARTITION_EARLY_RUN)/tree/inputs.sha256
	@rm -f $@
	@echo "estimated clock tree in $(@D)"
	@$(call partition_stage_env,$(@D)) PARTITION_INPUT_DB=$(PARTITION_PLACE_DIR)/$(PARTITION_TOP).odb; \
	  ( $(call timed,$(@D),$(call partition_layout,flow/branch/early_tree.tcl,$(@D)/tree.log,$(PARTITION_EARLY_SECONDS))) ) || \
	  { tail -20 $(@D)/tree.log; exit 1; }
	@test -f $@ || { tail -20 $(@D)/tree.log; exit 1; }

$(eval $(call partition_lef_rules,$(PARTITION_EARLY_DIR),$(PARTITION_EARLY_RUN),$(PARTITION_FLOORPLAN_DIR)/$(PARTITION_TOP).odb))
$(eval $(call partition_sdc_rules,$(PARTITION_EARLY_DIR),$(PARTITION_EARLY_RUN),$(PARTITION_EARLY_TREE),,capture))
$(eval $(call partition_model_sdc_rules,$(PARTITION_EARLY_DIR),$(PARTITION_EARLY_RUN)))
$(foreach corner,SS FF,$(eval $(call partition_liberty_rules,$(PARTITION_EARLY_DIR),$(PARTITION_EARLY_RUN),$(PARTITION_EARLY_TREE),,$(corner))))

branch-early-lef: $(PARTITION_EARLY_DIR)/$(PARTITION_TOP).lef

branch-early-views: $(PARTITION_EARLY_DIR)/$(PARTITION_TOP).lef \
                    $(PARTITION_EARLY_DIR)/$(PARTITION_TOP)_SS.lib $(PARTITION_EARLY_DIR)/$(PARTITION_TOP)_FF.lib

# ----------------------------------------------------------------------------
# Final views of the routed, filled layout
# ----------------------------------------------------------------------------
PARTITION_FINAL_DB  := $(PARTITION_FINAL_DIR)/$(PARTITION_TOP).odb
PARTITION_FINAL_DEF := $(PARTITION_FINAL_DIR)/$(PARTITION_TOP).def
PARTITION_FINAL_GDS := $(PARTITION_FINAL_DIR)/$(PARTITION_TOP).gds

# GDS
$(PARTITION_VIEWS_DIR)/$(PARTITION_TOP).gds: $(PARTITION_FINAL_GDS)
	@mkdir -p $(@D)
	cp $< $@

# Netlists
$(PARTITION_VIEWS_RUN)/netlist/inputs.sha256: FORCE $(PARTITION_FINAL_DB)
	$(call stamp,"view netlist" "tools $(PARTITION_TOOL_VERSIONS)",$(PARTITION_FINAL_DB) flow/branch/views_netlist.tcl $(PARTITION_TOOL_FILES))

$(PARTITION_VIEWS_DIR)/$(PARTITION_TOP).v $(PARTITION_VIEWS_DIR)/$(PARTITION_TOP)_physical.v &: $(PARTITION_VIEWS_RUN)/netlist/inputs.sha256
	@rm -f $(PARTITION_VIEWS_DIR)/$(PARTITION_TOP).v $(PARTITION_VIEWS_DIR)/$(PARTITION_TOP)_physical.v
	@echo "netlists in $(PARTITION_VIEWS_DIR)"
	@export VIEWS_DB=$(PARTITION_FINAL_DB) VIEWS_OUT=$(PARTITION_VIEWS_DIR)/$(PARTITION_TOP).v \
	        VIEWS_PHYSICAL_OUT=$(PARTITION_VIEWS_DIR)/$(PARTITION_TOP)_physical.v; \
	  ( $(call timed,$(PARTITION_VIEWS_RUN)/netlist,$(call partition_views,flow/branch/views_netlist.tcl,$(PARTITION_VIEWS_RUN)/netlist/netlist.log)) ) || \
	  { tail -20 $(PARTITION_VIEWS_RUN)/netlist/netlist.log; exit 1; }
	@test -f $(PARTITION_VIEWS_DIR)/$(PARTITION_TOP)_physical.v || { tail -20 $(PARTITION_VIEWS_RUN)/netlist/netlist.log; exit 1; }

# Parasitics: the kit has one set of extraction rules, so the three corners
# get the same extracted wires, as in sign-off
PARTITION_SPEFS := $(foreach corner,$(PARTITION_CORNERS),$(PARTITION_VIEWS_DIR)/$(PARTITION_TOP)_$(corner).spef)

$(PARTITION_VIEWS_RUN)/spef/inputs.sha256: FORCE $(PARTITION_FINAL_DEF)
	$(call stamp,"view spef" "openroad $(PARTITION_OPENROAD_VERSION)",$(PARTITION_FINAL_DEF) $(PARTITION_LEFS) $(PARTITION_KIT_FILES) flow/branch/views_spef.tcl $(PARTITION_TOOL_FILES))

$(PARTITION_SPEFS) &: $(PARTITION_VIEWS_RUN)/spef/inputs.sha256
	@rm -f $(PARTITION_SPEFS)
	@echo "parasitics in $(PARTITION_VIEWS_DIR)"
	@export VIEWS_DEF=$(PARTITION_FINAL_DEF) VIEWS_EXTRACTION_RULES=$(PARTITION_PLATFORM_DIR)/rcx_patterns.rules \
	        VIEWS_SPEF=$(PARTITION_VIEWS_RUN)/spef/$(PARTITION_TOP).spef PARTITION_LEFS="$(PARTITION_LEFS)"; \
	  ( $(call timed,$(PARTITION_VIEWS_RUN)/spef,$(call partition_extraction,flow/branch/views_spef.tcl,$(PARTITION_VIEWS_RUN)/spef/spef.log)) ) || \
	  { tail -20 $(PARTITION_VIEWS_RUN)/spef/spef.log; exit 1; }
	@grep -q '^\*D_NET' $(PARTITION_VIEWS_RUN)/spef/$(PARTITION_TOP).spef || { echo "no extracted net in $(PARTITION_VIEWS_RUN)/spef"; exit 1; }
	@for corner in $(PARTITION_CORNERS); do cp $(PARTITION_VIEWS_RUN)/spef/$(PARTITION_TOP).spef $(PARTITION_VIEWS_DIR)/$(PARTITION_TOP)_$$corner.spef; done
	@rm -f $(PARTITION_VIEWS_RUN)/spef/$(PARTITION_TOP).spef

$(eval $(call partition_lef_rules,$(PARTITION_VIEWS_DIR),$(PARTITION_VIEWS_RUN),$(PARTITION_FINAL_DB)))
$(foreach mode,$(PARTITION_VIEW_MODES),$(eval $(call partition_sdc_rules,$(PARTITION_VIEWS_DIR),$(PARTITION_VIEWS_RUN),$(PARTITION_FINAL_DB),$(PARTITION_VIEWS_DIR)/$(PARTITION_TOP)_SS.spef,$(mode))))
$(eval $(call partition_model_sdc_rules,$(PARTITION_VIEWS_DIR),$(PARTITION_VIEWS_RUN)))
$(foreach corner,$(PARTITION_CORNERS),$(eval $(call partition_liberty_rules,$(PARTITION_VIEWS_DIR),$(PARTITION_VIEWS_RUN),$(PARTITION_FINAL_DB),$(PARTITION_VIEWS_DIR)/$(PARTITION_TOP)_$(corner).spef,$(corner))))

PARTITION_VIEW_FILES := $(foreach suffix,gds lef v,$(PARTITION_VIEWS_DIR)/$(PARTITION_TOP).$(suffix)) \
                        $(PARTITION_VIEWS_DIR)/$(PARTITION_TOP)_physical.v $(PARTITION_SPEFS) \
                        $(foreach mode,$(PARTITION_VIEW_MODES),$(PARTITION_VIEWS_DIR)/$(PARTITION_TOP)_$(mode).sdc) \
                        $(foreach corner,$(PARTITION_CORNERS),$(PARTITION_VIEWS_DIR)/$(PARTITION_TOP)_$(corner).lib)

branch-views: $(PARTITION_VIEW_FILES)
