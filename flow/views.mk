# ----------------------------------------------------------------------------
# views.mk : hand-off views of nlc_b2 and their checks
# ----------------------------------------------------------------------------

.PHONY: views views-files check-views check-views-tables check-views-bad clean-views

VIEWS_DIR    ?= $(BUILD)/views
VIEWS_RUN    := $(VIEWS_DIR)/run
VIEWS_CHECK  := $(VIEWS_DIR)/checks
# Sessions side by side, one thread each
VIEWS_JOBS   ?= 4

# The views are made from the final stage. Another folder with the same files
# can be named, and is then taken as it is.
VIEWS_LAYOUT ?= $(FINAL_DIR)
VIEWS_DB     := $(VIEWS_LAYOUT)/$(TOP).odb
VIEWS_DEF    := $(VIEWS_LAYOUT)/$(TOP).def
VIEWS_GDS    := $(VIEWS_LAYOUT)/$(TOP).gds
VIEWS_RULES  := $(PLATFORM_DIR)/rcx_patterns.rules
LIMITS_FILE  := signoff/$(LEVEL).limits.toml
PYTHON       ?= python3
STA          ?= sta

include tools/views_tools.mk

# ----------------------------------------------------------------------------
# Corners, modes and timing models
# ----------------------------------------------------------------------------
VIEWS_CORNERS := SS TT FF
VIEWS_LIBS_SS := $(LIB_FILES)
VIEWS_LIBS_TT := $(subst _SS_nldm_,_TT_nldm_,$(CELL_LIBS)) $(MACRO_LIBS)
VIEWS_LIBS_FF := $(FAST_LIB_FILES)

VIEWS_MODES  := func shift capture
VIEWS_MODELS := func_SS func_TT func_FF capture_SS capture_FF shift_SS shift_FF

# $(call mode_sdc,MODE)
mode_sdc = $(lastword $(subst =, ,$(filter $(1)=%,$(MODE_SDCS))))

VIEWS_FILES := $(VIEWS_DIR)/$(TOP).gds $(VIEWS_DIR)/$(TOP).lef \
               $(VIEWS_DIR)/$(TOP).v $(VIEWS_DIR)/$(TOP)_physical.v \
               $(foreach corner,$(VIEWS_CORNERS),$(VIEWS_DIR)/$(TOP)_$(corner).spef) \
               $(foreach mode,$(VIEWS_MODES),$(VIEWS_DIR)/$(TOP)_$(mode).sdc) \
               $(foreach model,$(VIEWS_MODELS),$(VIEWS_DIR)/$(TOP)_$(model).lib)

# ----------------------------------------------------------------------------
# All views, then their sizes and run times
# ----------------------------------------------------------------------------
VIEWS_STEPS := gds lef netlist spef $(addprefix sdc_,$(VIEWS_MODES)) $(addprefix liberty_,$(VIEWS_MODELS))

views: $(VIEWS_GDS)
	@$(MAKE) --no-print-directory -j $(VIEWS_JOBS) views-files
	@{ printf '%-18s %-44s %9s %8s\n' step files MB seconds; \
	   for step in $(VIEWS_STEPS); do \
	     case $$step in \
	       gds)       files="$(TOP).gds";; \
	       lef)       files="$(TOP).lef";; \
	       netlist)   files="$(TOP).v $(TOP)_physical.v";; \
	       spef)      files="$(foreach corner,$(VIEWS_CORNERS),$(TOP)_$(corner).spef)";; \
	       sdc_*)     files="$(TOP)_$${step#sdc_}.sdc";; \
	       liberty_*) files="$(TOP)_$${step#liberty_}.lib";; \
	     esac; \
	     megabytes=$$(cd $(VIEWS_DIR) && stat -c %s $$files | awk '{ sum += $$1 } END { printf "%.1f", sum / 1e6 }'); \
	     printf '%-18s %-44s %9s %8s\n' $$step "$$files" $$megabytes "$$(cut -d' ' -f1 $(VIEWS_RUN)/$$step/runtime.txt)"; \
	   done; } | tee $(VIEWS_DIR)/views.rpt

views-files: $(VIEWS_FILES)

# ----------------------------------------------------------------------------
# GDS
# ----------------------------------------------------------------------------
$(VIEWS_RUN)/gds/inputs.sha256: FORCE $(VIEWS_GDS)
	$(call stamp,"view gds",$(VIEWS_GDS))

$(VIEWS_DIR)/$(TOP).gds: $(VIEWS_RUN)/gds/inputs.sha256
	@rm -f $@
	@$(call timed,$(VIEWS_RUN)/gds,cp $(VIEWS_GDS) $@)

# ----------------------------------------------------------------------------
# LEF abstract
# ----------------------------------------------------------------------------
$(VIEWS_RUN)/lef/inputs.sha256: FORCE $(VIEWS_DB)
	$(call stamp,"view lef" "tools $(TOOL_VERSIONS)",$(VIEWS_DB) flow/views_lef.tcl $(VIEWS_TOOL_FILES))

$(VIEWS_DIR)/$(TOP).lef: $(VIEWS_RUN)/lef/inputs.sha256
	@rm -f $@
	@echo "LEF abstract in $@"
	@export VIEWS_DB=$(VIEWS_DB) VIEWS_OUT=$@; \
	  ( $(call timed,$(VIEWS_RUN)/lef,$(call run_views,flow/views_lef.tcl,$(VIEWS_RUN)/lef/lef.log)) ) || \
	  { tail -20 $(VIEWS_RUN)/lef/lef.log; exit 1; }
	@test -f $@ || { tail -20 $(VIEWS_RUN)/lef/lef.log; exit 1; }

# ----------------------------------------------------------------------------
# Netlists
# ----------------------------------------------------------------------------
$(VIEWS_RUN)/netlist/inputs.sha256: FORCE $(VIEWS_DB)
	$(call stamp,"view netlist" "tools $(TOOL_VERSIONS)",$(VIEWS_DB) flow/views_netlist.tcl $(VIEWS_TOOL_FILES))

$(VIEWS_DIR)/$(TOP).v $(VIEWS_DIR)/$(TOP)_physical.v &: $(VIEWS_RUN)/netlist/inputs.sha256
	@rm -f $(VIEWS_DIR)/$(TOP).v $(VIEWS_DIR)/$(TOP)_physical.v
	@echo "netlists in $(VIEWS_DIR)"
	@export VIEWS_DB=$(VIEWS_DB) VIEWS_OUT=$(VIEWS_DIR)/$(TOP).v VIEWS_PHYSICAL_OUT=$(VIEWS_DIR)/$(TOP)_physical.v; \
	  ( $(call timed,$(VIEWS_RUN)/netlist,$(call run_views,flow/views_netlist.tcl,$(VIEWS_RUN)/netlist/netlist.log)) ) || \
	  { tail -20 $(VIEWS_RUN)/netlist/netlist.log; exit 1; }
	@test -f $(VIEWS_DIR)/$(TOP)_physical.v || { tail -20 $(VIEWS_RUN)/netlist/netlist.log; exit 1; }

# ----------------------------------------------------------------------------
# Parasitics
# ----------------------------------------------------------------------------
# The kit has one set of extraction rules, so the three corners get the same
# extracted wires, as in sign-off
$(VIEWS_RUN)/spef/inputs.sha256: FORCE $(VIEWS_DEF)
	$(call stamp,"view spef" "openroad $(OPENROAD_VERSION)",$(VIEWS_DEF) $(LEF_FILES) $(VIEWS_RULES) flow/views_spef.tcl $(VIEWS_TOOL_FILES))

$(foreach corner,$(VIEWS_CORNERS),$(VIEWS_DIR)/$(TOP)_$(corner).spef) &: $(VIEWS_RUN)/spef/inputs.sha256
	@rm -f $(foreach corner,$(VIEWS_CORNERS),$(VIEWS_DIR)/$(TOP)_$(corner).spef)
	@echo "parasitics in $(VIEWS_DIR)"
	@export VIEWS_DEF=$(VIEWS_DEF) VIEWS_EXTRACTION_RULES=$(VIEWS_RULES) VIEWS_SPEF=$(VIEWS_RUN)/spef/$(TOP).spef; \
	  ( $(call timed,$(VIEWS_RUN)/spef,$(call run_extraction,flow/views_spef.tcl,$(VIEWS_RUN)/spef/spef.log)) ) || \
	  { tail -20 $(VIEWS_RUN)/spef/spef.log; exit 1; }
	@grep -q '^\*D_NET' $(VIEWS_RUN)/spef/$(TOP).spef || { echo "no extracted net in $(VIEWS_RUN)/spef/$(TOP).spef"; exit 1; }
	@for corner in $(VIEWS_CORNERS); do cp $(VIEWS_RUN)/spef/$(TOP).spef $(VIEWS_DIR)/$(TOP)_$$corner.spef; done
	@rm -f $(VIEWS_RUN)/spef/$(TOP).spef

# ----------------------------------------------------------------------------
# Standalone constraints of each mode, and a copy without driving cells
# ----------------------------------------------------------------------------
# Port budgets are resolved against the clock arrivals of the slow corner
# $(call sdc_rules,MODE)
define sdc_rules
$(VIEWS_RUN)/sdc_$(1)/inputs.sha256: FORCE $(VIEWS_DB) $(VIEWS_DIR)/$(TOP)_SS.spef
	$$(call stamp,"view sdc $(1)" "tools $$(TOOL_VERSIONS)",$(VIEWS_DB) $(VIEWS_DIR)/$(TOP)_SS.spef $(VIEWS_LIBS_SS) $(MODE_SDC_FILES) flow/views_sdc.tcl $(VIEWS_TOOL_FILES))

$(VIEWS_DIR)/$(TOP)_$(1).sdc: $(VIEWS_RUN)/sdc_$(1)/inputs.sha256
	@rm -f $$@
	@echo "$(1) constraints in $$@"
	@export VIEWS_LIBS="$(VIEWS_LIBS_SS)" VIEWS_DB=$(VIEWS_DB) VIEWS_SPEF=$(VIEWS_DIR)/$(TOP)_SS.spef \
	        VIEWS_MODE_SDC=$(call mode_sdc,$(1)) VIEWS_OUT=$$@; \
	  ( $$(call timed,$(VIEWS_RUN)/sdc_$(1),$$(call run_views,flow/views_sdc.tcl,$(VIEWS_RUN)/sdc_$(1)/sdc.log)) ) || \
	  { tail -20 $(VIEWS_RUN)/sdc_$(1)/sdc.log; exit 1; }
	@test -f $$@ || { tail -20 $(VIEWS_RUN)/sdc_$(1)/sdc.log; exit 1; }

# A driving cell on the clock ports would be counted into every arc of a model
$(VIEWS_RUN)/$(TOP)_$(1)_undriven.sdc: $(VIEWS_DIR)/$(TOP)_$(1).sdc
	@awk '/^set_driving_cell / { skip = 1 } { if (!skip) print; if (!/\\$$$$/) skip = 0 }' $$< > $$@
	@! grep -q set_driving_cell $$@ || { echo "driving cells left in $$@"; rm -f $$@; exit 1; }
endef

$(foreach mode,$(VIEWS_MODES),$(eval $(call sdc_rules,$(mode))))

# ----------------------------------------------------------------------------
# Timing models, one session each
# ----------------------------------------------------------------------------
# A session with several corners would give every model the slow corner's
# clock-to-output. The model as the router writes it, without the derates in
# its delay arcs, stays in the run folder for the failure case.
# $(call liberty_rules,MODE,CORNER)
define liberty_rules
$(VIEWS_RUN)/liberty_$(1)_$(2)/inputs.sha256: FORCE $(VIEWS_DB) $(VIEWS_DIR)/$(TOP)_$(2).spef $(VIEWS_RUN)/$(TOP)_$(1)_undriven.sdc
	$$(call stamp,"view liberty $(1) $(2)" "tools $$(TOOL_VERSIONS)",$(VIEWS_DB) $(VIEWS_DIR)/$(TOP)_$(2).spef $(VIEWS_RUN)/$(TOP)_$(1)_undriven.sdc $(VIEWS_LIBS_$(2)) flow/views_liberty.tcl $(VIEWS_TOOL_FILES))

$(VIEWS_DIR)/$(TOP)_$(1)_$(2).lib $(VIEWS_RUN)/liberty_$(1)_$(2)/$(TOP)_$(1)_$(2)_underated.lib &: $(VIEWS_RUN)/liberty_$(1)_$(2)/inputs.sha256
	@rm -f $(VIEWS_DIR)/$(TOP)_$(1)_$(2).lib $(VIEWS_RUN)/liberty_$(1)_$(2)/$(TOP)_$(1)_$(2)_underated.lib
	@echo "$(1) timing model at $(2) in $(VIEWS_DIR)/$(TOP)_$(1)_$(2).lib"
	@export VIEWS_LIBS="$(VIEWS_LIBS_$(2))" VIEWS_DB=$(VIEWS_DB) VIEWS_SPEF=$(VIEWS_DIR)/$(TOP)_$(2).spef \
	        VIEWS_MODE_SDC=$(VIEWS_RUN)/$(TOP)_$(1)_undriven.sdc VIEWS_LIBRARY=$(TOP)_$(1)_$(2) \
	        VIEWS_UNDERATED=$(VIEWS_RUN)/liberty_$(1)_$(2)/$(TOP)_$(1)_$(2)_underated.lib VIEWS_OUT=$(VIEWS_DIR)/$(TOP)_$(1)_$(2).lib; \
	  ( $$(call timed,$(VIEWS_RUN)/liberty_$(1)_$(2),$$(call run_views,flow/views_liberty.tcl,$(VIEWS_RUN)/liberty_$(1)_$(2)/liberty.log)) ) || \
	  { tail -20 $(VIEWS_RUN)/liberty_$(1)_$(2)/liberty.log; exit 1; }
	@test -f $(VIEWS_DIR)/$(TOP)_$(1)_$(2).lib || { tail -20 $(VIEWS_RUN)/liberty_$(1)_$(2)/liberty.log; exit 1; }
	@grep 'views_liberty.tcl:' $(VIEWS_RUN)/liberty_$(1)_$(2)/liberty.log
endef

$(foreach model,$(VIEWS_MODELS),$(eval $(call liberty_rules,$(word 1,$(subst _, ,$(model))),$(word 2,$(subst _, ,$(model))))))

# ----------------------------------------------------------------------------
# Checks
# ----------------------------------------------------------------------------
# Ports timed in the models and in the flat block, as kind, clock and port
VIEWS_SAMPLES_COMMON := input clk_smp smp_data[0] input clk_smp smp_data[95] input clk_smp smp_valid \
                        input clk_smp err_data[0] input clk_smp err_valid \
                        output clk_smp cor_data[0] output clk_smp cor_data[127] output clk_smp cor_valid \
                        input clk_acq acq_bus_in[0] input clk_acq acq_bus_in[543] \
                        output clk_acq acq_bus_out[0] output clk_acq acq_bus_out[543]
VIEWS_SAMPLES_func    := $(VIEWS_SAMPLES_COMMON) \
                         input clk_fab ahb_hsel input clk_fab ahb_haddr[0] input clk_fab ahb_hwdata[31] \
                         output clk_fab ahb_hrdata[0] output clk_fab ahb_hreadyout
# The fab registers run on clk_shift in capture
VIEWS_SAMPLES_capture := $(VIEWS_SAMPLES_COMMON) \
                         input clk_shift ahb_hsel input clk_shift ahb_haddr[0] input clk_shift ahb_hwdata[31] \
                         output clk_shift ahb_hrdata[0] output clk_shift ahb_hreadyout
# Scan shift, the first chain of each domain in the placement's chain report,
# since stitching by location gives each layout its own order
VIEWS_SCAN_CHAINS      = $(shell awk 'NR > 1 && !seen[$$2]++ { print $$1 }' $(PLACE_DIR)/scan_chains.rpt)
VIEWS_SAMPLES_shift    = $(if $(filter 3,$(words $(VIEWS_SCAN_CHAINS))),\
                           $(foreach chain,$(VIEWS_SCAN_CHAINS),input clk_shift scan_in[$(chain)]) \
                           $(foreach chain,$(VIEWS_SCAN_CHAINS),output clk_shift scan_out[$(chain)]),\
                           $(error no chain of each domain in $(PLACE_DIR)/scan_chains.rpt))
# Two figures for each sample
view_sample_rows = $(shell echo $$(( $(words $(VIEWS_SAMPLES_$(1))) / 3 * 2 )))

# The router's delay calculation reads long output wires up to 0.16 % slower
# than the sign-off timer (scan_out[0] in shift at SS, 1.1 ps of 691 ps), so
# the tolerance grows with the figure.
VIEWS_TOLERANCE_PS  := 1
VIEWS_TOLERANCE_PCT := 0.2

# $(call views_table,SIDE,MODE,CORNER,MODEL,TABLE)
define views_table
@mkdir -p $(dir $(5))
@rm -f $(5)
@export VIEWS_CHECK_SIDE=$(1) VIEWS_CHECK_NETLIST=$(VIEWS_DIR)/$(TOP).v VIEWS_CHECK_SPEF=$(VIEWS_DIR)/$(TOP)_$(3).spef \
        VIEWS_CHECK_LIBS="$(VIEWS_LIBS_$(3))" VIEWS_CHECK_MODEL=$(4) VIEWS_CHECK_SDC=$(VIEWS_RUN)/$(TOP)_$(2)_undriven.sdc \
        VIEWS_CHECK_SAMPLES='$(VIEWS_SAMPLES_$(2))' VIEWS_CHECK_TABLE=$(5); \
  $(STA) -no_init -no_splash -threads 1 -exit checks/views_liberty.tcl > $(basename $(5)).log 2>&1 || \
  { grep -i error $(basename $(5)).log | tail -5; rm -f $(5); exit 1; }
@test -f $(5) || { tail -5 $(basename $(5)).log; exit 1; }
endef

# $(call table_rules,MODE,CORNER)
define table_rules
$(VIEWS_CHECK)/liberty_$(1)_$(2)/flat.txt: $(VIEWS_DIR)/$(TOP).v $(VIEWS_DIR)/$(TOP)_$(2).spef \
    $(VIEWS_RUN)/$(TOP)_$(1)_undriven.sdc checks/views_liberty.tcl flow/views.mk
	@echo "flat timing of the $(1) samples at $(2)"
	$$(call views_table,flat,$(1),$(2),,$$@)

$(VIEWS_CHECK)/liberty_$(1)_$(2)/model.txt: $(VIEWS_DIR)/$(TOP)_$(1)_$(2).lib $(VIEWS_DIR)/$(TOP).v \
    $(VIEWS_RUN)/$(TOP)_$(1)_undriven.sdc checks/views_liberty.tcl flow/views.mk
	$$(call views_table,model,$(1),$(2),$(VIEWS_DIR)/$(TOP)_$(1)_$(2).lib,$$@)

$(VIEWS_CHECK)/liberty_$(1)_$(2)_underated/model.txt: $(VIEWS_RUN)/liberty_$(1)_$(2)/$(TOP)_$(1)_$(2)_underated.lib $(VIEWS_DIR)/$(TOP).v \
    $(VIEWS_RUN)/$(TOP)_$(1)_undriven.sdc checks/views_liberty.tcl flow/views.mk
	$$(call views_table,model,$(1),$(2),$(VIEWS_RUN)/liberty_$(1)_$(2)/$(TOP)_$(1)_$(2)_underated.lib,$$@)
endef

$(foreach model,$(VIEWS_MODELS),$(eval $(call table_rules,$(word 1,$(subst _, ,$(model))),$(word 2,$(subst _, ,$(model))))))

# The fast model stands in for the slow one
$(VIEWS_CHECK)/liberty_bad/model.txt: $(VIEWS_DIR)/$(TOP)_func_FF.lib $(VIEWS_DIR)/$(TOP).v \
    $(VIEWS_RUN)/$(TOP)_func_undriven.sdc checks/views_liberty.tcl flow/views.mk
	$(call views_table,model,func,SS,$(VIEWS_DIR)/$(TOP)_func_FF.lib,$@)

VIEWS_TABLES := $(foreach model,$(VIEWS_MODELS),$(VIEWS_CHECK)/liberty_$(model)/flat.txt $(VIEWS_CHECK)/liberty_$(model)/model.txt)

check-views-tables: $(VIEWS_TABLES)

# $(call liberty_check,NAME,MODE,FLAT,MODEL,SUMMARY)
liberty_check = $(PYTHON) checks/views_liberty.py --name '$(1)' --flat $(3) --model $(4) \
                  --tolerance-ps $(VIEWS_TOLERANCE_PS) --tolerance-pct $(VIEWS_TOLERANCE_PCT) --samples $(call view_sample_rows,$(2)) --summary $(5)

# $(call liberty_summary,SUMMARY)
liberty_summary = { echo "largest difference of model and flat block (ps), tolerance $(VIEWS_TOLERANCE_PS) ps or $(VIEWS_TOLERANCE_PCT) %"; \
                    printf '%-34s %7s %9s %9s %15s  %s\n' model figures setup hold clock-to-output result; } > $(1)

# $(call lef_check,LEF)
lef_check = $(PYTHON) checks/views_lef.py --lef $(1) --def $(VIEWS_DEF) --macro $(TOP)

# $(call sdc_check,MODE,SDC)
sdc_check = $(PYTHON) checks/views_sdc.py --sdc $(2) --mode $(1) --limits $(LIMITS_FILE) --netlist $(VIEWS_DIR)/$(TOP).v

# $(call netlist_check,NETLIST)
netlist_check = $(PYTHON) checks/views_netlist.py --def $(VIEWS_DEF) --netlist $(1) \
                  --physical-netlist $(VIEWS_DIR)/$(TOP)_physical.v \
                  --spef $(foreach corner,$(VIEWS_CORNERS),$(VIEWS_DIR)/$(TOP)_$(corner).spef)

check-views: views
	@$(MAKE) --no-print-directory -j $(VIEWS_JOBS) check-views-tables
	@$(call liberty_summary,$(VIEWS_CHECK)/liberty.rpt)
	@failed=0; \
	$(call lef_check,$(VIEWS_DIR)/$(TOP).lef) || failed=$$((failed + 1)); \
	$(call netlist_check,$(VIEWS_DIR)/$(TOP).v) || failed=$$((failed + 1)); \
	for mode in $(VIEWS_MODES); do \
	  $(call sdc_check,$$mode,$(VIEWS_DIR)/$(TOP)_$$mode.sdc) || failed=$$((failed + 1)); \
	done; \
	$(foreach model,$(VIEWS_MODELS),$(call liberty_check,views liberty $(model),$(firstword $(subst _, ,$(model))),\
	  $(VIEWS_CHECK)/liberty_$(model)/flat.txt,$(VIEWS_CHECK)/liberty_$(model)/model.txt,$(VIEWS_CHECK)/liberty.rpt) \
	  || failed=$$((failed + 1));) \
	cat $(VIEWS_CHECK)/liberty.rpt; \
	test $$failed = 0 || { echo "check-views: $$failed checks failed"; exit 1; }

# ----------------------------------------------------------------------------
# Bad inputs
# ----------------------------------------------------------------------------
# This target passes only when every check fails on its planted fault:
# a pin moved to M2 in the LEF, one cell of the netlist swapped for its SLVT
# twin, the fast model read as the slow one, each model as the router wrote
# it (no derate in its delay arcs), and a sourced file, an expression and a
# wrong budget added to the SDC. If a check passes its bad input, the target
# says so and fails.
VIEWS_BAD_SDC := tests/cases/views/nlc_func_bad_tail.sdc

# Output whose clock-to-output each underated model must get wrong. In shift
# mode it is any sampled scan_out bit, since the sample follows the top's
# chains, which follow its placement.
VIEWS_FAULT_PORT_func    := cor_valid
VIEWS_FAULT_PORT_capture := cor_valid
VIEWS_FAULT_PORT_shift   := scan_out\[[0-9]*\]

VIEWS_FAULTS := 4 + $(words $(VIEWS_MODELS))
VIEWS_FAULT_TABLES := $(VIEWS_CHECK)/liberty_func_SS/flat.txt $(VIEWS_CHECK)/liberty_bad/model.txt \
                      $(foreach model,$(VIEWS_MODELS),$(VIEWS_CHECK)/liberty_$(model)/flat.txt \
                        $(VIEWS_CHECK)/liberty_$(model)_underated/model.txt)

check-views-bad: views
	@$(MAKE) --no-print-directory -j $(VIEWS_JOBS) $(VIEWS_FAULT_TABLES)
	@mkdir -p $(VIEWS_CHECK)/bad
	@awk '/^ *PIN smp_valid$$/ { pin = 1 } pin && /LAYER M[0-9]+/ { sub(/LAYER M[0-9]+/, "LAYER M2"); pin = 0 } { print }' \
	  $(VIEWS_DIR)/$(TOP).lef > $(VIEWS_CHECK)/bad/$(TOP).lef
	@awk '!done && /^ [A-Za-z0-9]+_ASAP7_75t_R / { sub(/_ASAP7_75t_R /, "_ASAP7_75t_SL "); done = 1 } { print }' \
	  $(VIEWS_DIR)/$(TOP).v > $(VIEWS_CHECK)/bad/$(TOP).v
	@cat $(VIEWS_DIR)/$(TOP)_func.sdc $(VIEWS_BAD_SDC) > $(VIEWS_CHECK)/bad/$(TOP)_func.sdc
	@$(call liberty_summary,$(VIEWS_CHECK)/bad/liberty.rpt)
	@caught=0; \
	$(call lef_check,$(VIEWS_CHECK)/bad/$(TOP).lef) > $(VIEWS_CHECK)/bad/lef.txt 2>&1; \
	grep FAIL $(VIEWS_CHECK)/bad/lef.txt; \
	grep -q 'FAIL views lef: pin smp_valid: layers M2' $(VIEWS_CHECK)/bad/lef.txt && caught=$$((caught + 1)); \
	$(call netlist_check,$(VIEWS_CHECK)/bad/$(TOP).v) > $(VIEWS_CHECK)/bad/netlist.txt 2>&1; \
	grep FAIL $(VIEWS_CHECK)/bad/netlist.txt; \
	grep -q 'FAIL views netlist: the plain netlist: 1 instances have another cell' $(VIEWS_CHECK)/bad/netlist.txt && caught=$$((caught + 1)); \
	$(call liberty_check,views liberty func_FF as func_SS,func,$(VIEWS_CHECK)/liberty_func_SS/flat.txt,$(VIEWS_CHECK)/liberty_bad/model.txt,$(VIEWS_CHECK)/bad/liberty.rpt) \
	  > $(VIEWS_CHECK)/bad/liberty.txt 2>&1; \
	grep FAIL $(VIEWS_CHECK)/bad/liberty.txt | head -4; \
	grep -q 'FAIL views liberty func_FF as func_SS: smp_data\[0\] setup' $(VIEWS_CHECK)/bad/liberty.txt && caught=$$((caught + 1)); \
	$(foreach model,$(VIEWS_MODELS),\
	  $(call liberty_check,views liberty $(model) underated,$(firstword $(subst _, ,$(model))),\
	    $(VIEWS_CHECK)/liberty_$(model)/flat.txt,$(VIEWS_CHECK)/liberty_$(model)_underated/model.txt,$(VIEWS_CHECK)/bad/liberty.rpt) \
	    > $(VIEWS_CHECK)/bad/liberty_$(model)_underated.txt 2>&1; \
	  grep FAIL $(VIEWS_CHECK)/bad/liberty_$(model)_underated.txt | head -2; \
	  grep -q 'FAIL views liberty $(model) underated: $(VIEWS_FAULT_PORT_$(firstword $(subst _, ,$(model)))) late' \
	    $(VIEWS_CHECK)/bad/liberty_$(model)_underated.txt && caught=$$((caught + 1));) \
	$(call sdc_check,func,$(VIEWS_CHECK)/bad/$(TOP)_func.sdc) > $(VIEWS_CHECK)/bad/sdc.txt 2>&1; \
	grep FAIL $(VIEWS_CHECK)/bad/sdc.txt; \
	grep -q 'sources constraints/ports.tcl' $(VIEWS_CHECK)/bad/sdc.txt && \
	grep -q 'budget .* of smp_valid is not a number' $(VIEWS_CHECK)/bad/sdc.txt && \
	grep -q 'cor_valid: output max delays 300, 310 ps' $(VIEWS_CHECK)/bad/sdc.txt && caught=$$((caught + 1)); \
	cat $(VIEWS_CHECK)/bad/liberty.rpt; \
	expected=$$(( $(VIEWS_FAULTS) )); \
	if [ $$caught = $$expected ]; then echo "check-views-bad: each of the $$expected checks failed on its planted fault, as it must"; exit 0; fi; \
	echo "check-views-bad: ERROR, only $$caught of $$expected checks failed on their planted faults"; exit 1

clean-views:
	rm -rf $(VIEWS_DIR)
