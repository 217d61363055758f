# ----------------------------------------------------------------------------
# checks.mk : project checks of both levels, with their failure cases
# ----------------------------------------------------------------------------
# Run from the repository root, for example make -f checks/checks.mk checks

SHELL := /bin/bash

B2_BUILD      ?= build/b2
BRANCH_BUILD  ?= build/branch
CHECK_BUILD   ?= build/checks
CHECK_THREADS ?= 3
OPENROAD      ?= openroad
STA           ?= sta
PYTHON        ?= python3
SIGNOFF       ?= signoff

include tools/checks_tools.mk

CHECK_TARGETS := check-flat-timing check-clock-tree check-scan-shift check-floorplan-scan check-levels \
                 check-occ-netlist check-spares check-reset-x check-reset-x-synth check-reset-x-netlist \
                 check-reset-pins
CHECK_FAILURE_CASES := check-flat-timing-tight check-clock-tree-no-spef check-clock-tree-estimated \
                       check-scan-shift-cut check-floorplan-scan-m7 check-floorplan-scan-moved-pin \
                       check-floorplan-scan-armed check-levels-slvt check-occ-netlist-and-gate \
                       check-spares-unmarked check-spares-open-input check-reset-x-unreset \
                       check-layout-gates-bounded check-reset-pins-cut-hold

.PHONY: checks checks-bad $(CHECK_TARGETS) $(CHECK_FAILURE_CASES) check-mutant-drain check-mutant-drain-bad \
        check-mutant-slot check-mutant-slot-bad check-mutant-error check-mutant-error-bad

checks: $(CHECK_TARGETS)

checks-bad: $(CHECK_FAILURE_CASES)

# ----------------------------------------------------------------------------
# Levels and their layouts
# ----------------------------------------------------------------------------
# The top nlc (level nlc_b2) places BRANCHES copies of the partition
# nlc_branch. The checks read the final layout of each level by default.
CHECK_TOP          := nlc
CHECK_BLOCK        := nlc_branch
CHECK_COPIES       := 2
CHECK_B2_STAGE     ?= final
CHECK_BRANCH_STAGE ?= final

CHECK_B2_DEF     := $(B2_BUILD)/$(CHECK_B2_STAGE)/$(CHECK_TOP).def
CHECK_BRANCH_DEF := $(BRANCH_BUILD)/$(CHECK_BRANCH_STAGE)/$(CHECK_BLOCK).def
CHECK_B2_DB      := $(B2_BUILD)/$(CHECK_B2_STAGE)/$(CHECK_TOP).odb
CHECK_BRANCH_DB  := $(BRANCH_BUILD)/$(CHECK_BRANCH_STAGE)/$(CHECK_BLOCK).odb

# The partition's abstract, as the top's flow takes it: final, early or stub
CHECK_BRANCH_VIEWS ?= final
CHECK_BRANCH_LEF   ?= $(strip $(or $(if $(filter final,$(CHECK_BRANCH_VIEWS)),$(BRANCH_BUILD)/views/$(CHECK_BLOCK).lef),\
                           $(if $(filter early,$(CHECK_BRANCH_VIEWS)),$(BRANCH_BUILD)/early/$(CHECK_BLOCK).lef),\
                           $(B2_BUILD)/stub/$(CHECK_BLOCK).lef))

# Synthesis of each level, for the four-state run and the spare count
CHECK_B2_SYNTH     := $(B2_BUILD)/synth/$(CHECK_TOP).v
CHECK_BRANCH_SYNTH := $(BRANCH_BUILD)/synth/$(CHECK_BLOCK).v

# Settings, chain reports and spare groups of each level's flow
CHECK_B2_SETTINGS     := flow/settings.tcl
CHECK_BRANCH_SETTINGS := flow/branch/settings.tcl
CHECK_B2_CHAINS       ?= $(B2_BUILD)/place/scan_chains.rpt
CHECK_BRANCH_CHAINS   ?= $(BRANCH_BUILD)/place/scan_chains.rpt

# Sign-off runs of each level, for the static drop and the power
CHECK_B2_RUN     ?= build/signoff/nlc_b2
CHECK_BRANCH_RUN ?= build/signoff/nlc_branch

CHECK_PLATFORM  ?= $(FLOW_HOME)/platforms/asap7
CHECK_KIT_LEFS  := $(CHECK_PLATFORM)/lef/asap7_tech_1x_201209.lef \
                   $(foreach vt,R L SL,$(CHECK_PLATFORM)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
                   $(CHECK_PLATFORM)/lef/fakeram7_256x32.lef \
                   $(CHECK_PLATFORM)/lef/fakeram_256x128.lef
CHECK_LEF_FILES := $(CHECK_KIT_LEFS) $(CHECK_BRANCH_LEF)

# Kit Liberty files by group and date, the versions that the platform reads
CHECK_LIB_GROUPS := AO_211120.lib.gz INVBUF_220122.lib.gz OA_211120.lib.gz SEQ_220123.lib SIMPLE_211120.lib.gz
check_libs       = $(foreach vt,LVT RVT SLVT,$(foreach group,$(CHECK_LIB_GROUPS),\
                     $(CHECK_PLATFORM)/lib/NLDM/asap7sc7p5t_$(subst _,_$(vt)_$(1)_nldm_,$(group)))) \
                   $(CHECK_PLATFORM)/lib/NLDM/fakeram7_256x32.lib \
                   $(CHECK_PLATFORM)/lib/NLDM/fakeram_256x128.lib
CHECK_LIBS_ss    := $(call check_libs,SS)
CHECK_LIBS_ff    := $(call check_libs,FF)

# A check never passes on a missing input: it says so and fails
$(B2_BUILD)/% $(BRANCH_BUILD)/%:
	@echo "FAIL checks: missing input $@, build that level first"; exit 1

# ----------------------------------------------------------------------------
# Netlists and parasitics of the layouts
# ----------------------------------------------------------------------------
# The final stage writes its netlist, and the views give the parasitics that
# OpenROAD extracts from the final DEF, one file for each corner, as sign-off
# does. Another stage gets its netlist written from its DEF here. The routing
# stage's own SPEF serves for it, and with CHECK_PARASITICS=estimated an
# unrouted stage gets its wires estimated from placement; a routed layout is
# never timed so.
CHECK_PARASITICS        ?= extracted
CHECK_B2_PARASITICS     ?= $(CHECK_PARASITICS)
CHECK_BRANCH_PARASITICS ?= $(CHECK_PARASITICS)
CHECK_B2_NETLIST ?= $(strip $(if $(filter final,$(CHECK_B2_STAGE)),$(B2_BUILD)/final/$(CHECK_TOP).v,\
                      $(CHECK_BUILD)/layouts/$(CHECK_TOP)_$(CHECK_B2_STAGE).v))
CHECK_BRANCH_NETLIST ?= $(strip $(if $(filter final,$(CHECK_BRANCH_STAGE)),$(BRANCH_BUILD)/final/$(CHECK_BLOCK).v,\
                          $(CHECK_BUILD)/layouts/$(CHECK_BLOCK)_$(CHECK_BRANCH_STAGE).v))

# $(call spef,LEVEL BUILD,TOP,STAGE,CORNER,PARASITICS)
spef = $(strip $(if $(filter estimated,$(5)),$(CHECK_BUILD)/layouts/$(2)_$(3)_estimated.spef,\
         $(if $(filter final,$(3)),$(1)/views/$(2)_$(4).spef,$(1)/$(3)/$(2).spef)))
CHECK_B2_SPEF_ss     ?= $(call spef,$(B2_BUILD),$(CHECK_TOP),$(CHECK_B2_STAGE),SS,$(CHECK_B2_PARASITICS))
CHECK_B2_SPEF_ff     ?= $(call spef,$(B2_BUILD),$(CHECK_TOP),$(CHECK_B2_STAGE),FF,$(CHECK_B2_PARASITICS))
CHECK_BRANCH_SPEF_ss ?= $(call spef,$(BRANCH_BUILD),$(CHECK_BLOCK),$(CHECK_BRANCH_STAGE),SS,$(CHECK_BRANCH_PARASITICS))
CHECK_BRANCH_SPEF_ff ?= $(call spef,$(BRANCH_BUILD),$(CHECK_BLOCK),$(CHECK_BRANCH_STAGE),FF,$(CHECK_BRANCH_PARASITICS))

# Netlist and estimated wires of a DEF, without taps, fillers and decaps
define layout_views_tcl
$(foreach lib,$(CHECK_LIBS_ss),read_liberty $(lib)
)$(foreach lef,$(CHECK_LEF_FILES),read_lef $(lef)
)read_def $$::env(CHECK_DEF)
write_verilog -remove_cells {TAPCELL* FILLER* DECAP*} $$::env(CHECK_NETLIST_OUT)
source $(CHECK_PLATFORM)/setRC.tcl
estimate_parasitics -placement -spef_file $$::env(CHECK_SPEF_OUT)
endef

$(CHECK_BUILD)/layouts/views.tcl: checks/checks.mk
	$(shell mkdir -p $(@D))$(file > $@,$(layout_views_tcl))

# $(call layout_views,DEF,NETLIST,SPEF)
layout_views = @mkdir -p $(CHECK_BUILD)/layouts; \
  CHECK_DEF=$(1) CHECK_NETLIST_OUT=$(2) CHECK_SPEF_OUT=$(3) \
  $(OPENROAD) -threads $(CHECK_THREADS) -no_init -no_splash -exit $(CHECK_BUILD)/layouts/views.tcl \
    > $(basename $(2)).log 2>&1 || { tail -5 $(basename $(2)).log; rm -f $(2) $(3); exit 1; }

# Both are written in one session, as pattern rules with two targets
$(CHECK_BUILD)/layouts/$(CHECK_TOP)_%.v $(CHECK_BUILD)/layouts/$(CHECK_TOP)_%_estimated.spef: \
    $(B2_BUILD)/%/$(CHECK_TOP).def $(CHECK_BUILD)/layouts/views.tcl
	$(call layout_views,$<,$(CHECK_BUILD)/layouts/$(CHECK_TOP)_$*.v,$(CHECK_BUILD)/layouts/$(CHECK_TOP)_$*_estimated.spef)

$(CHECK_BUILD)/layouts/$(CHECK_BLOCK)_%.v $(CHECK_BUILD)/layouts/$(CHECK_BLOCK)_%_estimated.spef: \
    $(BRANCH_BUILD)/%/$(CHECK_BLOCK).def $(CHECK_BUILD)/layouts/views.tcl
	$(call layout_views,$<,$(CHECK_BUILD)/layouts/$(CHECK_BLOCK)_$*.v,$(CHECK_BUILD)/layouts/$(CHECK_BLOCK)_$*_estimated.spef)

# ----------------------------------------------------------------------------
# Verdicts
# ----------------------------------------------------------------------------
# A run passes only with status 0 and a PASS line. Tool chatter stays in the log.
# $(call run_check,NAME,LOG,COMMAND)
define run_check
@mkdir -p $(dir $(2)); set -o pipefail; \
if $(3) 2>&1 | tee $(2) | grep -v -e '^\[INFO' -e '^\[WARNING' -e '^Warning' -e '^ *[A-Za-z0-9_]*_ASAP7_75t_[LRS]*$$'; \
then status=0; else status=1; fi; \
if [ $$status = 0 ] && grep -q '^PASS' $(2); then exit 0; fi; \
grep -q '^FAIL' $(2) || echo "FAIL $(1): no verdict, see $(2)"; exit 1
endef

# A bad input must fail the check, and for the planted fault
# $(call expect_failure,NAME,LOG,PATTERN,COMMAND)
define expect_failure
@mkdir -p $(dir $(2)); set -o pipefail; \
if $(4) > $(2) 2>&1; then echo "FAIL $(1): the check passed a bad input, see $(2)"; exit 1; fi; \
grep -e '^FAIL' -e '$(3)' $(2) | head -n 4; \
if grep -q -e '$(3)' $(2); then echo "PASS $(1): the check fails the bad input, as it must"; \
else echo "FAIL $(1): the check failed, but not on the planted fault ($(3)), see $(2)"; exit 1; fi
endef

comma := ,

# ----------------------------------------------------------------------------
# Flat timing and the clock trees across both levels
# ----------------------------------------------------------------------------
CHECK_MODES   := func shift capture
CHECK_CORNERS := ss ff

# Environment of a run on the linked netlists: $(call linked,MODE,CORNER)
linked = CHECK_MODE=$(1) CHECK_CORNER=$(2) CHECK_SDC=$(CHECK_SDC_DIR)/nlc_$(1).sdc \
         CHECK_LIB_FILES="$(CHECK_LIBS_$(2))" \
         CHECK_TOP_PARASITICS=$(CHECK_B2_PARASITICS) CHECK_BLOCK_PARASITICS=$(CHECK_BRANCH_PARASITICS) \
         CHECK_TOP_NAME=$(CHECK_TOP) CHECK_TOP_NETLIST=$(CHECK_B2_NETLIST) CHECK_TOP_DEF=$(CHECK_B2_DEF) \
         CHECK_TOP_SPEF=$(CHECK_B2_SPEF_$(2)) \
         CHECK_BLOCK_MASTER=$(CHECK_BLOCK) CHECK_BLOCK_COPIES=$(CHECK_COPIES) CHECK_BLOCK_NETLIST=$(CHECK_BRANCH_NETLIST) \
         CHECK_BLOCK_DEF=$(CHECK_BRANCH_DEF) CHECK_BLOCK_SPEF=$(CHECK_BRANCH_SPEF_$(2))

CHECK_SDC_DIR ?= constraints
CHECK_LINKED_INPUTS = $(CHECK_B2_NETLIST) $(CHECK_BRANCH_NETLIST) $(CHECK_B2_DEF) $(CHECK_BRANCH_DEF)

# $(call flat_timing,MODE,CORNER,REPORT,MORE ENVIRONMENT)
flat_timing = env $(call linked,$(1),$(2)) CHECK_REPORT=$(3) $(4) \
              $(STA) -threads $(CHECK_THREADS) -no_init -no_splash -exit checks/flat_timing.tcl

# $(call clock_tree,MODE,CORNER,MORE ENVIRONMENT)
clock_tree = env $(call linked,$(1),$(2)) $(3) $(STA) -threads $(CHECK_THREADS) -no_init -no_splash -exit checks/clock_tree.tcl

CHECK_FLAT_RUNS  := $(foreach mode,$(CHECK_MODES),$(foreach corner,$(CHECK_CORNERS),check-flat-timing-$(mode)-$(corner)))
CHECK_CLOCK_RUNS := $(foreach mode,$(CHECK_MODES),$(foreach corner,$(CHECK_CORNERS),check-clock-tree-$(mode)-$(corner)))
.PHONY: $(CHECK_FLAT_RUNS) $(CHECK_CLOCK_RUNS)

check-flat-timing: $(CHECK_FLAT_RUNS)
check-clock-tree: $(CHECK_CLOCK_RUNS)

define linked_rules
check-flat-timing-$(1)-$(2): $(CHECK_LINKED_INPUTS) $(CHECK_B2_SPEF_$(2)) $(CHECK_BRANCH_SPEF_$(2))
	$$(call run_check,flat_timing $(1) $(2),$(CHECK_BUILD)/flat_timing/$(1)_$(2).log,\
	  $$(call flat_timing,$(1),$(2),$(CHECK_BUILD)/flat_timing/$(1)_$(2).rpt))

check-clock-tree-$(1)-$(2): $(CHECK_LINKED_INPUTS) $(CHECK_B2_SPEF_$(2)) $(CHECK_BRANCH_SPEF_$(2))
	$$(call run_check,clock_tree $(1) $(2),$(CHECK_BUILD)/clock_tree/$(1)_$(2).log,$$(call clock_tree,$(1),$(2)))
endef
$(foreach mode,$(CHECK_MODES),$(foreach corner,$(CHECK_CORNERS),$(eval $(call linked_rules,$(mode),$(corner)))))

# The constraints with a clk_smp period of 400 ps, which no smp path of the
# layouts meets
CHECK_TIGHT_SDC := $(CHECK_BUILD)/bad/constraints

$(CHECK_TIGHT_SDC)/nlc_func.sdc: $(wildcard constraints/*.sdc constraints/*.tcl)
	@rm -rf $(@D) && mkdir -p $(@D)
	@cp constraints/*.sdc constraints/*.tcl $(@D)/
	@sed -i -e 's/^set smp_period .*/set smp_period   400.0/' $(@D)/clocks.tcl
	@grep -q '^set smp_period   400.0' $(@D)/clocks.tcl || { echo "FAIL flat_timing tight: no smp period to change"; exit 1; }

check-flat-timing-tight: $(CHECK_TIGHT_SDC)/nlc_func.sdc $(CHECK_LINKED_INPUTS) $(CHECK_B2_SPEF_ss) $(CHECK_BRANCH_SPEF_ss)
	$(call expect_failure,flat_timing tight clock,$(CHECK_BUILD)/bad/flat_timing.log,FAIL flat_timing func ss: setup slack,\
	  $(call flat_timing,func,ss,$(CHECK_BUILD)/bad/flat_timing.rpt,CHECK_SDC=$(CHECK_TIGHT_SDC)/nlc_func.sdc))

# The routed top given without its extracted parasitics
check-clock-tree-no-spef: $(CHECK_LINKED_INPUTS)
	$(call expect_failure,clock_tree without parasitics,$(CHECK_BUILD)/bad/clock_tree_no_spef.log,no parasitics of $(CHECK_TOP),\
	  $(call clock_tree,func,ss,CHECK_TOP_SPEF=$(CHECK_BUILD)/bad/none.spef))

# The routed layouts offered for wires estimated from placement
check-clock-tree-estimated: $(CHECK_LINKED_INPUTS) $(CHECK_B2_SPEF_ss) $(CHECK_BRANCH_SPEF_ss)
	$(call expect_failure,clock_tree estimated wires,$(CHECK_BUILD)/bad/clock_tree_estimated.log,is routed$(comma) and a routed layout,\
	  $(call clock_tree,func,ss,CHECK_TOP_PARASITICS=estimated CHECK_BLOCK_PARASITICS=estimated))

# ----------------------------------------------------------------------------
# Simulation views
# ----------------------------------------------------------------------------
# The kit ships models of the R flavour only. The L and SL copies are renamed at
# run time and leave out the primitives, which the R files already hold.
CHECK_KIT_MODELS  := $(sort $(wildcard $(CHECK_PLATFORM)/verilog/stdcell/asap7sc7p5t_*_RVT_*.v))
CHECK_CELL_COPIES := $(foreach vt,L SL,$(foreach model,$(CHECK_KIT_MODELS),$(CHECK_BUILD)/cells/$(vt)_$(notdir $(model))))
CHECK_CELL_MODELS := $(CHECK_KIT_MODELS) $(CHECK_CELL_COPIES)
CHECK_SRAM_MODELS := tb/models/fakeram7_256x32.sv tb/models/fakeram_256x128.sv

$(CHECK_BUILD)/cells/L_%.v: $(CHECK_PLATFORM)/verilog/stdcell/%.v
	@mkdir -p $(@D)
	@sed -e '/^primitive/,/^endprimitive/d' -e 's/_ASAP7_75t_R\b/_ASAP7_75t_L/g' $< > $@

$(CHECK_BUILD)/cells/SL_%.v: $(CHECK_PLATFORM)/verilog/stdcell/%.v
	@mkdir -p $(@D)
	@sed -e '/^primitive/,/^endprimitive/d' -e 's/_ASAP7_75t_R\b/_ASAP7_75t_SL/g' $< > $@

# The linked layout netlist: the top's, then the partition's
CHECK_LAYOUT_NETLISTS = $(CHECK_B2_NETLIST) $(CHECK_BRANCH_NETLIST)

# ----------------------------------------------------------------------------
# Scan shift through every chain of the linked netlist
# ----------------------------------------------------------------------------
CHECK_SCAN_WORK := $(CHECK_BUILD)/scan_shift

# $(call scan_shift,NETLISTS,WORK)
scan_shift = $(PYTHON) checks/scan_shift.py --netlist $(1) --top $(CHECK_TOP) --lef $(CHECK_KIT_LEFS) --work $(2) -- \
             $(call check_simulation,$(1) $(CHECK_SRAM_MODELS) $(CHECK_CELL_MODELS) checks/scan_shift_tb.sv,\
             scan_shift_tb,+patterns=$(2)/patterns.hex +responses=$(2)/responses.txt)

check-scan-shift: $(CHECK_LAYOUT_NETLISTS) $(CHECK_CELL_COPIES)
	$(call run_check,scan_shift,$(CHECK_SCAN_WORK)/check.log,$(call scan_shift,$(CHECK_LAYOUT_NETLISTS),$(CHECK_SCAN_WORK)))

# One chain of the partition cut: the 500th scan input that is not a spare's
# tied low, which breaks that chain in both copies
$(CHECK_BUILD)/bad/$(CHECK_BLOCK)_cut_chain.v: $(CHECK_BRANCH_NETLIST)
	@mkdir -p $(@D)
	@perl -pe 's/\.SI\([^)]*\)/.SI(1\x27b0)/ if /\.SI\((?!spare_)/ && ++$$count == 500' $< > $@
	@! cmp -s $< $@ || { echo "FAIL scan_shift cut: no scan input to cut"; exit 1; }

check-scan-shift-cut: $(CHECK_BUILD)/bad/$(CHECK_BLOCK)_cut_chain.v $(CHECK_B2_NETLIST) $(CHECK_CELL_COPIES)
	$(call expect_failure,scan_shift cut chain,$(CHECK_BUILD)/bad/scan_shift.log,chains broken,\
	  $(call scan_shift,$(CHECK_B2_NETLIST) $<,$(CHECK_BUILD)/bad/scan_shift))

# ----------------------------------------------------------------------------
# OCC pulses of the layout netlist
# ----------------------------------------------------------------------------
# $(call occ_netlist,NETLISTS)
occ_netlist = $(call check_simulation,$(1) $(CHECK_SRAM_MODELS) $(CHECK_CELL_MODELS) checks/occ_netlist_tb.sv,occ_netlist_tb)

check-occ-netlist: $(CHECK_LAYOUT_NETLISTS) $(CHECK_CELL_COPIES)
	$(call run_check,occ_netlist,$(CHECK_BUILD)/occ_netlist.log,$(call occ_netlist,$(CHECK_LAYOUT_NETLISTS)))

# The smp OCC's output OR becomes an AND, so neither leg passes alone
$(CHECK_BUILD)/bad/$(CHECK_TOP)_occ_and.v: $(CHECK_B2_NETLIST)
	@mkdir -p $(@D)
	@perl -pe 's/^(\s*)OR2x(\d+)_ASAP7_75t_(\w+)(\s+\\u_occ_smp\.u_clock_or\.u_cell)/$$1AND2x$$2_ASAP7_75t_$$3$$4/' $< > $@
	@! cmp -s $< $@ || { echo "FAIL occ_netlist and gate: no smp clock OR to change"; exit 1; }

check-occ-netlist-and-gate: $(CHECK_BUILD)/bad/$(CHECK_TOP)_occ_and.v $(CHECK_BRANCH_NETLIST) $(CHECK_CELL_COPIES)
	$(call expect_failure,occ_netlist and gate,$(CHECK_BUILD)/bad/occ_netlist.log,smp and,\
	  $(call occ_netlist,$< $(CHECK_BRANCH_NETLIST)))

# ----------------------------------------------------------------------------
# Four-state reset run
# ----------------------------------------------------------------------------
CHECK_RTL_LIST      := rtl/files.f
CHECK_RTL_DEFINES   := +define+NLC_BRANCHES=$(CHECK_COPIES)
CHECK_RESET_SOURCES := $(CHECK_SRAM_MODELS) $(CHECK_CELL_MODELS) checks/reset_x_tb.sv

# $(call reset_x,LABEL,SOURCES,LOG)
reset_x = $(PYTHON) checks/reset_x.py --label $(1) --log $(3) -- \
          $(call check_simulation,$(2) $(CHECK_RESET_SOURCES),reset_x_tb)

check-reset-x: $(CHECK_CELL_COPIES)
	$(call run_check,reset_x rtl,$(CHECK_BUILD)/reset_x/rtl.log,\
	  $(call reset_x,rtl,$(CHECK_RTL_DEFINES) -f $(CHECK_RTL_LIST),$(CHECK_BUILD)/reset_x/rtl_simulation.log))

check-reset-x-synth: $(CHECK_B2_SYNTH) $(CHECK_BRANCH_SYNTH) $(CHECK_CELL_COPIES)
	$(call run_check,reset_x synth,$(CHECK_BUILD)/reset_x/synth.log,\
	  $(call reset_x,synth,$(CHECK_B2_SYNTH) $(CHECK_BRANCH_SYNTH),$(CHECK_BUILD)/reset_x/synth_simulation.log))

check-reset-x-netlist: $(CHECK_LAYOUT_NETLISTS) $(CHECK_CELL_COPIES)
	$(call run_check,reset_x netlist,$(CHECK_BUILD)/reset_x/netlist.log,\
	  $(call reset_x,netlist,$(CHECK_LAYOUT_NETLISTS),$(CHECK_BUILD)/reset_x/netlist_simulation.log))

# A copy of the RTL whose cor_valid register is left out of reset
CHECK_UNRESET_RTL := $(CHECK_BUILD)/bad/rtl

$(CHECK_UNRESET_RTL)/files.f: $(CHECK_RTL_LIST) $(shell sed -e 's://.*::' $(CHECK_RTL_LIST) 2>/dev/null)
	@rm -rf $(@D) && mkdir -p $(@D)
	@cp $(shell sed -e 's://.*::' $(CHECK_RTL_LIST)) $(@D)/
	@perl -0pi -e 's/(\n\s+)cor_valid(\s+)<= 1.b0;\n/\n/' $(@D)/nlc_correct.sv
	@! cmp -s rtl/nlc_correct.sv $(@D)/nlc_correct.sv || { echo "FAIL reset_x unreset: cor_valid reset not found"; exit 1; }
	@sed -e 's:^rtl/:$(@D)/:' $(CHECK_RTL_LIST) > $@

check-reset-x-unreset: $(CHECK_UNRESET_RTL)/files.f $(CHECK_CELL_COPIES)
	$(call expect_failure,reset_x unreset cor_valid,$(CHECK_BUILD)/bad/reset_x.log,cor_valid unknown,\
	  $(call reset_x,unreset,$(CHECK_RTL_DEFINES) -f $<,$(CHECK_BUILD)/bad/reset_x_simulation.log))

# ----------------------------------------------------------------------------
# Floorplan, layer and scan targets of each level
# ----------------------------------------------------------------------------
# The layout DEF of CHECK_*_STAGE holds the floorplan, the chains and, once
# routed, the wires whose layers are judged. The top counts the partition's
# cells from the partition's DEF.
# $(call floorplan_scan,LEVEL,DEF,CHAINS,SETTINGS,BLOCK DEF)
floorplan_scan = env CHECK_LEVEL=$(1) CHECK_DEF=$(2) CHECK_CHAINS=$(3) CHECK_SETTINGS=$(4) CHECK_BLOCK_DEF=$(5) \
                   CHECK_LEF_FILES="$(CHECK_LEF_FILES)" \
                 $(OPENROAD) -threads $(CHECK_THREADS) -no_init -no_splash -exit checks/floorplan_scan.tcl

.PHONY: check-floorplan-scan-b2 check-floorplan-scan-branch
check-floorplan-scan: check-floorplan-scan-b2 check-floorplan-scan-branch

check-floorplan-scan-b2: $(CHECK_B2_DEF) $(CHECK_B2_CHAINS) $(CHECK_BRANCH_DEF)
	$(call run_check,floorplan_scan nlc_b2,$(CHECK_BUILD)/floorplan_scan/nlc_b2.log,\
	  $(call floorplan_scan,nlc_b2,$(CHECK_B2_DEF),$(CHECK_B2_CHAINS),$(CHECK_B2_SETTINGS),$(CHECK_BRANCH_DEF)))

check-floorplan-scan-branch: $(CHECK_BRANCH_DEF) $(CHECK_BRANCH_CHAINS)
	$(call run_check,floorplan_scan nlc_branch,$(CHECK_BUILD)/floorplan_scan/nlc_branch.log,\
	  $(call floorplan_scan,nlc_branch,$(CHECK_BRANCH_DEF),$(CHECK_BRANCH_CHAINS),$(CHECK_BRANCH_SETTINGS),))

# A partition wire on M7: the first M5 segment of a signal net's routing
# moved to M7, which the top keeps free over the partition
$(CHECK_BUILD)/bad/$(CHECK_BLOCK)_m7.def: $(CHECK_BRANCH_DEF)
	@mkdir -p $(@D)
	@perl -pe '$$nets = 1 if /^NETS /; $$nets = 0 if /^END NETS/;' \
	      -e 'if ($$nets && !$$done && s/(\bNEW |\+ ROUTED )M5 \(/$${1}M7 (/) { $$done = 1 }' $< > $@
	@! cmp -s $< $@ || { echo "FAIL floorplan_scan m7: no M5 wire to move"; exit 1; }

check-floorplan-scan-m7: $(CHECK_BUILD)/bad/$(CHECK_BLOCK)_m7.def $(CHECK_BRANCH_CHAINS)
	$(call expect_failure,floorplan_scan partition wire on M7,$(CHECK_BUILD)/bad/floorplan_scan_m7.log,above M6,\
	  $(call floorplan_scan,nlc_branch,$<,$(CHECK_BRANCH_CHAINS),$(CHECK_BRANCH_SETTINGS),))

# cor_valid moved from the east edge to the west edge of the top
$(CHECK_BUILD)/bad/moved_pin.def: $(CHECK_B2_DEF)
	@mkdir -p $(@D)
	@perl -0pe 's/(- cor_valid .*?\+ (?:FIXED|PLACED) \( )\d+/$${1}42/s' $< > $@
	@! cmp -s $< $@ || { echo "FAIL floorplan_scan moved pin: no cor_valid pin to move"; exit 1; }

check-floorplan-scan-moved-pin: $(CHECK_BUILD)/bad/moved_pin.def $(CHECK_B2_CHAINS) $(CHECK_BRANCH_DEF)
	$(call expect_failure,floorplan_scan moved pin,$(CHECK_BUILD)/bad/floorplan_scan.log,cor_valid on edge west,\
	  $(call floorplan_scan,nlc_b2,$<,$(CHECK_B2_CHAINS),$(CHECK_B2_SETTINGS),$(CHECK_BRANCH_DEF)))

# The first arm register turned into its scan twin and put at the head of the
# top's first smp chain, between the chain's first flop and its scan input,
# in the DEF and in the chain report
CHECK_ARMED_DEF    := $(CHECK_BUILD)/bad/armed_on_chain.def
CHECK_ARMED_CHAINS := $(CHECK_BUILD)/bad/armed_on_chain.rpt

$(CHECK_ARMED_DEF) $(CHECK_ARMED_CHAINS) &: $(CHECK_B2_DEF) $(CHECK_B2_CHAINS)
	@mkdir -p $(@D)
	@arm=$$(awk '/^COMPONENTS/ { inside = 1 } inside && $$1 == "-" && $$2 ~ /u_cal_store\.cal_armed/ { print $$2; exit }' $<); \
	 chain=$$(awk '$$2 == "smp" { print $$1; exit }' $(CHECK_B2_CHAINS)); \
	 head=$$(awk '$$2 == "smp" { print $$4; exit }' $(CHECK_B2_CHAINS)); \
	 [ -n "$$arm" ] && [ -n "$$head" ] || { echo "FAIL floorplan_scan armed: no arm register or smp chain"; exit 1; }; \
	 ARM="$$arm" HEAD="$$head" perl -pe \
	   's/^(\s*- \Q$$ENV{ARM}\E )DFFHQNx(\d+)_/$${1}SDFHx$$2_/; s/\( \Q$$ENV{HEAD}\E SI \)/( $$ENV{ARM} SI )/; s/(\( \Q$$ENV{ARM}\E QN \))/$$1 ( $$ENV{HEAD} SI )/' \
	   $< > $(CHECK_ARMED_DEF); \
	 test $$(grep -c -F -e "$$arm SDFHx" -e "( $$arm SI )" -e "( $$head SI )" $(CHECK_ARMED_DEF)) = 3 || \
	   { echo "FAIL floorplan_scan armed: the arm register was not put on chain $$chain"; rm -f $(CHECK_ARMED_DEF); exit 1; }; \
	 ARM="$$arm" awk -v chain=$$chain -v format='%-6s %-6s %7s  %-40s %s\n' \
	   'NR == 1 { print; next } $$1 == chain { $$3 += 1; $$4 = ENVIRON["ARM"] } { printf format, $$1, $$2, $$3, $$4, $$5 }' \
	   $(CHECK_B2_CHAINS) > $(CHECK_ARMED_CHAINS)

check-floorplan-scan-armed: $(CHECK_ARMED_DEF) $(CHECK_ARMED_CHAINS) $(CHECK_BRANCH_DEF)
	$(call expect_failure,floorplan_scan armed on chain,$(CHECK_BUILD)/bad/floorplan_scan_armed.log,kept register .*cal_armed.* on a chain,\
	  $(call floorplan_scan,nlc_b2,$(CHECK_ARMED_DEF),$(CHECK_ARMED_CHAINS),$(CHECK_B2_SETTINGS),$(CHECK_BRANCH_DEF)))

# ----------------------------------------------------------------------------
# Threshold mix, utilization, static drop and power of both levels
# ----------------------------------------------------------------------------
# $(call levels,BLOCK DEF)
levels = $(PYTHON) checks/levels.py --top-def $(CHECK_B2_DEF) --block-def $(1) --block-master $(CHECK_BLOCK) \
           --copies $(CHECK_COPIES) --lef $(CHECK_LEF_FILES) --top-run $(CHECK_B2_RUN) --block-run $(CHECK_BRANCH_RUN) \
           --top-limits signoff/nlc_b2.limits.toml --block-limits signoff/nlc_branch.limits.toml

check-levels: $(CHECK_B2_DEF) $(CHECK_BRANCH_DEF)
	$(call run_check,levels,$(CHECK_BUILD)/levels.log,$(call levels,$(CHECK_BRANCH_DEF)))

# Every L cell of the partition turned SL, which leaves the geometry as it is.
# The sign-off report then no longer names this layout, so the check must
# fail on the share before it reads the reports.
$(CHECK_BUILD)/bad/$(CHECK_BLOCK)_slvt.def: $(CHECK_BRANCH_DEF)
	@mkdir -p $(@D)
	@sed -e 's/_ASAP7_75t_L /_ASAP7_75t_SL /' $< > $@

check-levels-slvt: $(CHECK_BUILD)/bad/$(CHECK_BLOCK)_slvt.def $(CHECK_B2_DEF)
	$(call expect_failure,levels all SLVT,$(CHECK_BUILD)/bad/levels.log,SLVT share,$(call levels,$<))

# ----------------------------------------------------------------------------
# Spare cells of each level
# ----------------------------------------------------------------------------
# The dont_touch marks stand in the layout database alone, which the
# router's own session reads
CHECK_B2_MARKS     := $(CHECK_BUILD)/marks/$(CHECK_TOP)_$(CHECK_B2_STAGE).txt
CHECK_BRANCH_MARKS := $(CHECK_BUILD)/marks/$(CHECK_BLOCK)_$(CHECK_BRANCH_STAGE).txt

# $(call marks,DATABASE,MARKS)
marks = @mkdir -p $(dir $(2)); \
  CHECK_DB=$(1) CHECK_MARKS=$(2) $(call check_database,checks/dont_touch.tcl,$(basename $(2)).log) || \
  { tail -5 $(basename $(2)).log; exit 1; }

$(CHECK_B2_MARKS): $(CHECK_B2_DB) checks/dont_touch.tcl
	$(call marks,$<,$@)

$(CHECK_BRANCH_MARKS): $(CHECK_BRANCH_DB) checks/dont_touch.tcl
	$(call marks,$<,$@)

# $(call spares,LEVEL,DEF GROUPS COUNTS,MARKS)
spares = $(PYTHON) checks/spares.py --level $(1) --def $(word 1,$(2)) --groups $(word 2,$(2)) --counts $(word 3,$(2)) \
           --marks $(3) --lef $(CHECK_LEF_FILES)

CHECK_B2_SPARES     := $(CHECK_B2_DEF) $(B2_BUILD)/place/spares.rpt $(B2_BUILD)/synth/counts.rpt
CHECK_BRANCH_SPARES := $(CHECK_BRANCH_DEF) $(BRANCH_BUILD)/place/spares.rpt $(BRANCH_BUILD)/synth/counts.rpt

.PHONY: check-spares-b2 check-spares-branch
check-spares: check-spares-b2 check-spares-branch

# The top's share of spares is judged over the block, with both copies
SPARES_COPIES := --copies 2 --block-groups $(BRANCH_BUILD)/place/spares.rpt --block-counts $(BRANCH_BUILD)/synth/counts.rpt

check-spares-b2: $(CHECK_B2_SPARES) $(CHECK_B2_MARKS)
	$(call run_check,spares nlc_b2,$(CHECK_BUILD)/spares/nlc_b2.log,$(call spares,nlc_b2,$(CHECK_B2_SPARES),$(CHECK_B2_MARKS)) $(SPARES_COPIES))

check-spares-branch: $(CHECK_BRANCH_SPARES) $(CHECK_BRANCH_MARKS)
	$(call run_check,spares nlc_branch,$(CHECK_BUILD)/spares/nlc_branch.log,\
	  $(call spares,nlc_branch,$(CHECK_BRANCH_SPARES),$(CHECK_BRANCH_MARKS)) --count-at-top)

# The partition's database with the mark of spare_g000_nand2_1 taken off
define unmarked_tcl
read_db $(CHECK_BRANCH_DB)
set inst [[ord::get_db_block] findInst spare_g000_nand2_1]
if {$$inst eq "NULL" || ![$$inst isDoNotTouch]} {
  puts "FAIL spares unmarked: no marked spare_g000_nand2_1"
  exit 1
}
$$inst setDoNotTouch 0
write_db $(CHECK_BUILD)/bad/$(CHECK_BLOCK)_unmarked.odb
endef

$(CHECK_BUILD)/bad/$(CHECK_BLOCK)_unmarked.odb: $(CHECK_BRANCH_DB)
	$(shell mkdir -p $(@D))$(file > $(@D)/unmarked.tcl,$(unmarked_tcl))
	@$(call check_database,$(@D)/unmarked.tcl,$(@D)/unmarked.log) || { tail -5 $(@D)/unmarked.log; rm -f $@; exit 1; }
	@test -f $@ || { tail -5 $(@D)/unmarked.log; exit 1; }

$(CHECK_BUILD)/bad/$(CHECK_BLOCK)_unmarked.txt: $(CHECK_BUILD)/bad/$(CHECK_BLOCK)_unmarked.odb checks/dont_touch.tcl
	$(call marks,$<,$@)

check-spares-unmarked: $(CHECK_BUILD)/bad/$(CHECK_BLOCK)_unmarked.txt $(CHECK_BRANCH_SPARES)
	$(call expect_failure,spares unmarked,$(CHECK_BUILD)/bad/spares_unmarked.log,spare_g000_nand2_1 (nand2) has no dont_touch mark,\
	  $(call spares,nlc_branch,$(CHECK_BRANCH_SPARES),$<) --count-at-top)

# Input B of the top's first NOR2 spare taken off its tie net
$(CHECK_BUILD)/bad/spare_open_input.def: $(CHECK_B2_DEF)
	@mkdir -p $(@D)
	@perl -pe 's/\( spare_g000_nor2_0 B \) ?//' $< > $@
	@! cmp -s $< $@ || { echo "FAIL spares open input: no tie on spare_g000_nor2_0 B"; exit 1; }

check-spares-open-input: $(CHECK_BUILD)/bad/spare_open_input.def $(B2_BUILD)/place/spares.rpt $(B2_BUILD)/synth/counts.rpt $(CHECK_B2_MARKS)
	$(call expect_failure,spares open input,$(CHECK_BUILD)/bad/spares_open_input.log,spare_g000_nor2_0 B open,\
	  $(call spares,nlc_b2,$< $(B2_BUILD)/place/spares.rpt $(B2_BUILD)/synth/counts.rpt,$(CHECK_B2_MARKS)) $(SPARES_COPIES))

# ----------------------------------------------------------------------------
# Proof that the converter's drain compare mutant changes no output
# ----------------------------------------------------------------------------
# Not part of checks: it reads the RTL alone and answers one survivor of the
# sign-off mutants
CHECK_RTL_DIR ?= rtl

check-mutant-drain:
	@mkdir -p $(CHECK_BUILD)
	$(PYTHON) checks/mutant_drain_proof.py --rtl $(CHECK_RTL_DIR) --work $(CHECK_BUILD)/mutant_drain 2>&1 | \
	  tee $(CHECK_BUILD)/mutant_drain.log; test "$${PIPESTATUS[0]}" -eq 0

check-mutant-drain-bad:
	@mkdir -p $(CHECK_BUILD)/bad
	$(PYTHON) checks/mutant_drain_proof.py --rtl $(CHECK_RTL_DIR) --work $(CHECK_BUILD)/bad/mutant_drain --bad 2>&1 | \
	  tee $(CHECK_BUILD)/bad/mutant_drain.log; test "$${PIPESTATUS[0]}" -eq 0

# Proofs of the partition's slot and error window mutants, under rules that
# the top keeps at the partition's ports
check-mutant-slot:
	@mkdir -p $(CHECK_BUILD)
	$(PYTHON) checks/mutant_slot_proof.py --rtl $(CHECK_RTL_DIR) --work $(CHECK_BUILD)/mutant_slot 2>&1 | \
	  tee $(CHECK_BUILD)/mutant_slot.log; test "$${PIPESTATUS[0]}" -eq 0

check-mutant-slot-bad:
	@mkdir -p $(CHECK_BUILD)/bad
	$(PYTHON) checks/mutant_slot_proof.py --rtl $(CHECK_RTL_DIR) --work $(CHECK_BUILD)/bad/mutant_slot --bad 2>&1 | \
	  tee $(CHECK_BUILD)/bad/mutant_slot.log; test "$${PIPESTATUS[0]}" -eq 0

check-mutant-error:
	@mkdir -p $(CHECK_BUILD)
	$(PYTHON) checks/mutant_error_proof.py --rtl $(CHECK_RTL_DIR) --work $(CHECK_BUILD)/mutant_error 2>&1 | \
	  tee $(CHECK_BUILD)/mutant_error.log; test "$${PIPESTATUS[0]}" -eq 0

check-mutant-error-bad:
	@mkdir -p $(CHECK_BUILD)/bad
	$(PYTHON) checks/mutant_error_proof.py --rtl $(CHECK_RTL_DIR) --work $(CHECK_BUILD)/bad/mutant_error --bad 2>&1 | \
	  tee $(CHECK_BUILD)/bad/mutant_error.log; test "$${PIPESTATUS[0]}" -eq 0

# ----------------------------------------------------------------------------
# Slack reports of the flow
# ----------------------------------------------------------------------------
# A path bounded by set_max_delay -ignore_clock_latency lies in the timer's
# path delay group, outside every clock's group. The case misses such a bound
# by about 3 ns, and the slack gate must fail on the report of each level.
BOUNDED_CASE := tests/cases/layout_gates
BOUNDED_DIR  := $(CHECK_BUILD)/bad/bounded

$(BOUNDED_DIR)/top_timing.rpt: $(BOUNDED_CASE)/bounded.tcl $(BOUNDED_CASE)/bounded.v $(BOUNDED_CASE)/bounded.sdc \
                               flow/timing.tcl flow/branch/reports.tcl
	@mkdir -p $(@D)
	@rm -f $@ $(@D)/branch_timing.rpt
	@BOUNDED_OUT=$(@D) BOUNDED_LIBS="$(CHECK_LIBS_ss)" $(call check_session,$<,$(@D)/bounded.log) || \
	  { tail -5 $(@D)/bounded.log; exit 1; }
	@test -f $(@D)/branch_timing.rpt || { echo "FAIL layout gates bounded: no partition report"; exit 1; }

check-layout-gates-bounded: $(BOUNDED_DIR)/top_timing.rpt
	$(call expect_failure,layout_gates bounded top,$(BOUNDED_DIR)/top_gate.log,layout_gates.setup.func.slow.path_delay,\
	  $(PYTHON) checks/layout_gates.py $< $(BOUNDED_CASE)/clean_route.rpt signoff/pending)
	$(call expect_failure,layout_gates bounded partition,$(BOUNDED_DIR)/branch_gate.log,layout_gates.setup.func.slow.path_delay,\
	  $(PYTHON) checks/layout_gates.py $(BOUNDED_DIR)/branch_timing.rpt $(BOUNDED_CASE)/clean_route.rpt signoff/pending)

# ----------------------------------------------------------------------------
# Reset pins in test mode
# ----------------------------------------------------------------------------
# The synthesized top with the partition's slow view, in shift and capture
CHECK_BRANCH_SLOW_LIB ?= $(BRANCH_BUILD)/views/$(CHECK_BLOCK)_SS.lib

# $(call reset_pins,SDC_DIR,REPORT)
reset_pins = env CHECK_LIB_FILES="$(CHECK_LIBS_ss) $(CHECK_BRANCH_SLOW_LIB)" CHECK_NETLIST=$(CHECK_B2_SYNTH) \
               CHECK_TOP_NAME=$(CHECK_TOP) CHECK_SDC_DIR=$(1) CHECK_REPORT=$(2) \
               $(STA) -threads $(CHECK_THREADS) -no_init -no_splash -exit checks/reset_pins.tcl

check-reset-pins: $(CHECK_B2_SYNTH) $(CHECK_BRANCH_SLOW_LIB)
	$(call run_check,reset_pins,$(CHECK_BUILD)/reset_pins/reset_pins.log,\
	  $(call reset_pins,constraints,$(CHECK_BUILD)/reset_pins/reset_pins.rpt))

# The constraints with rst_fab_n bounded and its hold cut in test mode, as
# for the other two pins
CHECK_CUT_HOLD_SDC := $(CHECK_BUILD)/bad/reset_pins_constraints

$(CHECK_CUT_HOLD_SDC)/crossings.tcl: $(wildcard constraints/*.sdc constraints/*.tcl)
	@rm -rf $(@D) && mkdir -p $(@D)
	@cp constraints/*.sdc constraints/*.tcl $(@D)/
	@perl -0pi -e 's/set reset_domains \{smp acq\}\n/set reset_domains {smp acq fab}\n/; s/(array set reset_bound \[list smp \$$test_bound acq \$$test_bound)\]/$$1 fab \$$test_bound]/; s/\n  set_input_delay [^\n]*rst_fab_n\]//g' $@
	@grep -q 'set reset_domains {smp acq fab}' $@ && ! grep -q 'set_input_delay.*rst_fab_n' $@ || \
	  { echo "FAIL reset_pins cut hold: the planted constraints did not change"; exit 1; }

check-reset-pins-cut-hold: $(CHECK_CUT_HOLD_SDC)/crossings.tcl $(CHECK_B2_SYNTH) $(CHECK_BRANCH_SLOW_LIB)
	$(call expect_failure,reset_pins cut hold,$(CHECK_BUILD)/bad/reset_pins.log,rst_fab_n has no hold check,\
	  $(call reset_pins,$(CHECK_CUT_HOLD_SDC),$(CHECK_BUILD)/bad/reset_pins.rpt))
