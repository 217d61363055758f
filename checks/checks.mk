# ----------------------------------------------------------------------------
# checks.mk : project checks beside sign-off, with their failure cases
# ----------------------------------------------------------------------------
# Run from the repository root, for example make -f checks/checks.mk checks

SHELL := /bin/bash

CHECK_STAGE   ?= eco
FLOW_BUILD    ?= build/flow
# The routed stages, the ECO 2 layout among them, leave their extracted wires
# beside the DEF. The clock tree check estimates wires from placement only
# for the unrouted stages.
CHECK_ROUTED  := final eco eco2/layout
CHECK_SPEF    ?= $(if $(filter $(CHECK_ROUTED),$(CHECK_STAGE)),$(FLOW_BUILD)/$(CHECK_STAGE)/nlc.spef)
# Stage name in file names
CHECK_TAG     := $(subst /,_,$(CHECK_STAGE))
CHECK_BUILD   ?= build/checks
CHECK_THREADS ?= 4
OPENROAD      ?= openroad
PYTHON        ?= python3

include tools/checks_tools.mk

.PHONY: checks checks-bad check-scan-shift check-reset-x check-reset-x-synth check-reset-x-netlist \
        check-clock-tree check-vt-utilization check-floorplan-scan check-scan-shift-cut \
        check-reset-x-unreset check-clock-tree-late-sink check-vt-utilization-slvt \
        check-floorplan-scan-moved-pin check-occ-netlist check-occ-netlist-and-gate \
        check-spares check-spares-missing check-spares-open-input check-spares-unlisted \
        check-floorplan-scan-armed check-integration check-integration-moved-pin \
        check-mutant-drain check-mutant-drain-bad

checks: check-scan-shift check-reset-x check-reset-x-synth check-reset-x-netlist check-clock-tree \
        check-vt-utilization check-floorplan-scan check-occ-netlist check-spares

checks-bad: check-scan-shift-cut check-reset-x-unreset check-clock-tree-late-sink \
            check-vt-utilization-slvt check-floorplan-scan-moved-pin check-floorplan-scan-armed \
            check-occ-netlist-and-gate check-spares-missing check-spares-open-input check-spares-unlisted

# ----------------------------------------------------------------------------
# Inputs
# ----------------------------------------------------------------------------
# The layout is read from CHECK_STAGE, the repaired one by default
CHECK_SYNTH_NETLIST := $(FLOW_BUILD)/synth/nlc.v
CHECK_PLACED_DEF    := $(FLOW_BUILD)/place/nlc.def
CHECK_LAYOUT_DEF    := $(FLOW_BUILD)/$(CHECK_STAGE)/nlc.def
CHECK_FLOW_SETTINGS := flow/settings.tcl
CHECK_SPARE_GROUPS  := $(FLOW_BUILD)/place/spares.rpt
CHECK_SYNTH_COUNTS  := $(FLOW_BUILD)/synth/counts.rpt
CHECK_RTL_LIST      := rtl/files.f

# A change in metal on revision B gives its own chain report, netlist and list
# of the spares that it used. The defaults are revision B's, with no spare used.
CHECK_SPARES_USED      ?=
CHECK_CHAINS           ?= $(FLOW_BUILD)/place/scan_chains.rpt
CHECK_SPARES_REFERENCE ?= $(FLOW_BUILD)/eco/nlc.def
CHECK_NETLIST          ?=
# Such a change has no placed DEF, so the floorplan check then reads its layout
CHECK_FLOORPLAN_DEF    ?= $(if $(CHECK_SPARES_USED),$(CHECK_LAYOUT_DEF),$(CHECK_PLACED_DEF))

CHECK_PLATFORM   ?= $(FLOW_HOME)/platforms/asap7
CHECK_LEF_FILES  := $(CHECK_PLATFORM)/lef/asap7_tech_1x_201209.lef \
                    $(foreach vt,R L SL,$(CHECK_PLATFORM)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
                    $(CHECK_PLATFORM)/lef/fakeram7_256x32.lef \
                    $(CHECK_PLATFORM)/lef/fakeram_256x128.lef

# Kit Liberty files by group and date, the versions that the platform reads
CHECK_LIB_GROUPS := AO_211120.lib.gz INVBUF_220122.lib.gz OA_211120.lib.gz SEQ_220123.lib SIMPLE_211120.lib.gz
check_libs       = $(foreach vt,LVT RVT SLVT,$(foreach group,$(CHECK_LIB_GROUPS),\
                     $(CHECK_PLATFORM)/lib/NLDM/asap7sc7p5t_$(subst _,_$(vt)_$(1)_nldm_,$(group)))) \
                   $(CHECK_PLATFORM)/lib/NLDM/fakeram7_256x32.lib \
                   $(CHECK_PLATFORM)/lib/NLDM/fakeram_256x128.lib
CHECK_LIBS_ss    := $(call check_libs,SS)
CHECK_LIBS_ff    := $(call check_libs,FF)

# A check never passes on a missing layout: it says so and fails
$(FLOW_BUILD)/%:
	@echo "FAIL checks: missing input $@, run the flow first"; exit 1

# ----------------------------------------------------------------------------
# Verdicts
# ----------------------------------------------------------------------------
# A run passes only with status 0 and a PASS line. Tool chatter stays in the log.
# $(call run_check,NAME,LOG,COMMAND)
define run_check
@mkdir -p $(dir $(2)); set -o pipefail; \
if $(3) 2>&1 | tee $(2) | grep -v -e '^\[INFO' -e '^\[WARNING'; then status=0; else status=1; fi; \
if [ $$status = 0 ] && grep -q '^PASS' $(2); then exit 0; fi; \
grep -q '^FAIL' $(2) || echo "FAIL $(1): no verdict, see $(2)"; exit 1
endef

# A comma inside an argument of call
comma := ,

# A bad input must fail the check, and for the planted fault
# $(call expect_failure,NAME,LOG,PATTERN,COMMAND)
define expect_failure
@mkdir -p $(dir $(2)); set -o pipefail; \
if $(4) > $(2) 2>&1; then echo "FAIL $(1): the check passed a bad input, see $(2)"; exit 1; fi; \
grep -e '^FAIL' -e '$(3)' $(2) | head -n 4; \
if grep -q -e '$(3)' $(2); then echo "PASS $(1): the check fails the bad input, as it must"; \
else echo "FAIL $(1): the check failed, but not on the planted fault ($(3)), see $(2)"; exit 1; fi
endef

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

# Scan netlist of the layout, since chains are stitched in placement, unless
# CHECK_NETLIST names the one that the layout stage wrote
CHECK_LAYOUT_NETLIST := $(or $(CHECK_NETLIST),$(CHECK_BUILD)/netlist/nlc_$(CHECK_TAG).v)

$(CHECK_BUILD)/netlist/nlc_$(CHECK_TAG).v: $(CHECK_LAYOUT_DEF)
	@mkdir -p $(@D)
	@{ $(foreach lef,$(CHECK_LEF_FILES),echo "read_lef $(lef)";) \
	   echo "read_def $<"; \
	   echo "write_verilog -remove_cells {TAPCELL* FILLER* DECAP*} $@"; } > $(@D)/write_$(CHECK_TAG).tcl
	@$(OPENROAD) -threads $(CHECK_THREADS) -no_init -no_splash -exit $(@D)/write_$(CHECK_TAG).tcl \
	  > $(@D)/write_$(CHECK_TAG).log 2>&1 || { tail -5 $(@D)/write_$(CHECK_TAG).log; rm -f $@; exit 1; }

# ----------------------------------------------------------------------------
# Scan shift through every chain
# ----------------------------------------------------------------------------
CHECK_SCAN_WORK := $(CHECK_BUILD)/scan_shift

# $(call scan_shift,NETLIST,WORK)
scan_shift = $(PYTHON) checks/scan_shift.py --netlist $(1) --lef $(CHECK_LEF_FILES) --work $(2) \
             $(if $(CHECK_SPARES_USED),--used $(CHECK_SPARES_USED)) -- \
             $(call check_simulation,$(1) $(CHECK_SRAM_MODELS) $(CHECK_CELL_MODELS) checks/scan_shift_tb.sv,\
             scan_shift_tb,+patterns=$(2)/patterns.hex +responses=$(2)/responses.txt)

check-scan-shift: $(CHECK_LAYOUT_NETLIST) $(CHECK_CELL_COPIES) $(CHECK_SPARES_USED)
	$(call run_check,scan_shift,$(CHECK_SCAN_WORK)/check.log,$(call scan_shift,$(CHECK_LAYOUT_NETLIST),$(CHECK_SCAN_WORK)))

# One chain cut: the 5000th scan input in the netlist is tied low
$(CHECK_BUILD)/bad/nlc_cut_chain.v: $(CHECK_LAYOUT_NETLIST)
	@mkdir -p $(@D)
	@perl -pe 's/\.SI\([^)]*\)/.SI(1\x27b0)/ if /\.SI\(/ && ++$$count == 5000' $< > $@
	@! cmp -s $< $@ || { echo "FAIL scan_shift cut: no scan input to cut"; exit 1; }

check-scan-shift-cut: $(CHECK_BUILD)/bad/nlc_cut_chain.v $(CHECK_CELL_COPIES) $(CHECK_SPARES_USED)
	$(call expect_failure,scan_shift cut chain,$(CHECK_BUILD)/bad/scan_shift.log,chains broken,\
	  $(call scan_shift,$<,$(CHECK_BUILD)/bad/scan_shift))

# ----------------------------------------------------------------------------
# OCC pulses of the scan netlist
# ----------------------------------------------------------------------------
# $(call occ_netlist,NETLIST)
occ_netlist = $(call check_simulation,$(1) $(CHECK_SRAM_MODELS) $(CHECK_CELL_MODELS) checks/occ_netlist_tb.sv,occ_netlist_tb)

check-occ-netlist: $(CHECK_LAYOUT_NETLIST) $(CHECK_CELL_COPIES)
	$(call run_check,occ_netlist,$(CHECK_BUILD)/occ_netlist.log,$(call occ_netlist,$(CHECK_LAYOUT_NETLIST)))

# The smp OCC's output OR becomes an AND, so neither leg passes alone
$(CHECK_BUILD)/bad/nlc_occ_and.v: $(CHECK_LAYOUT_NETLIST)
	@mkdir -p $(@D)
	@perl -pe 's/^(\s*)OR2x(\d+)_ASAP7_75t_(\w+)(\s+\\u_occ_smp\.u_clock_or\.u_cell)/$$1AND2x$$2_ASAP7_75t_$$3$$4/' $< > $@
	@! cmp -s $< $@ || { echo "FAIL occ_netlist and gate: no smp clock OR to change"; exit 1; }

check-occ-netlist-and-gate: $(CHECK_BUILD)/bad/nlc_occ_and.v $(CHECK_CELL_COPIES)
	$(call expect_failure,occ_netlist and gate,$(CHECK_BUILD)/bad/occ_netlist.log,smp and,\
	  $(call occ_netlist,$<))

# ----------------------------------------------------------------------------
# Four-state reset run
# ----------------------------------------------------------------------------
CHECK_RESET_SOURCES := $(CHECK_SRAM_MODELS) $(CHECK_CELL_MODELS) checks/reset_x_tb.sv

# $(call reset_x,LABEL,SOURCES,LOG)
reset_x = $(PYTHON) checks/reset_x.py --label $(1) --log $(3) -- \
          $(call check_simulation,$(2) $(CHECK_RESET_SOURCES),reset_x_tb)

check-reset-x: $(CHECK_CELL_COPIES)
	$(call run_check,reset_x rtl,$(CHECK_BUILD)/reset_x/rtl.log,\
	  $(call reset_x,rtl,-f $(CHECK_RTL_LIST),$(CHECK_BUILD)/reset_x/rtl_simulation.log))

check-reset-x-synth: $(CHECK_SYNTH_NETLIST) $(CHECK_CELL_COPIES)
	$(call run_check,reset_x synth,$(CHECK_BUILD)/reset_x/synth.log,\
	  $(call reset_x,synth,$(CHECK_SYNTH_NETLIST),$(CHECK_BUILD)/reset_x/synth_simulation.log))

check-reset-x-netlist: $(CHECK_LAYOUT_NETLIST) $(CHECK_CELL_COPIES)
	$(call run_check,reset_x netlist,$(CHECK_BUILD)/reset_x/netlist.log,\
	  $(call reset_x,netlist,$(CHECK_LAYOUT_NETLIST),$(CHECK_BUILD)/reset_x/netlist_simulation.log))

# A copy of the RTL whose cor_valid register is left out of reset
CHECK_UNRESET_RTL := $(CHECK_BUILD)/bad/rtl

$(CHECK_UNRESET_RTL)/files.f: $(CHECK_RTL_LIST) $(shell sed -e 's://.*::' $(CHECK_RTL_LIST) 2>/dev/null)
	@rm -rf $(@D) && mkdir -p $(@D)
	@cp $(shell sed -e 's://.*::' $(CHECK_RTL_LIST)) $(@D)/
	@perl -0pi -e 's/(transport_valid\s+<= 1.b0;\n)\s+cor_valid\s+<= 1.b0;\n/$$1/' $(@D)/nlc_correct.sv
	@! cmp -s rtl/nlc_correct.sv $(@D)/nlc_correct.sv || { echo "FAIL reset_x unreset: cor_valid reset not found"; exit 1; }
	@sed -e 's:^rtl/:$(@D)/:' $(CHECK_RTL_LIST) > $@

check-reset-x-unreset: $(CHECK_UNRESET_RTL)/files.f $(CHECK_CELL_COPIES)
	$(call expect_failure,reset_x unreset cor_valid,$(CHECK_BUILD)/bad/reset_x.log,cor_valid unknown,\
	  $(call reset_x,unreset,-f $<,$(CHECK_BUILD)/bad/reset_x_simulation.log))

# ----------------------------------------------------------------------------
# Clock insertion delay, skew and slew
# ----------------------------------------------------------------------------
CHECK_CLOCK_MODES   := func shift capture
CHECK_CLOCK_CORNERS := ss ff
CHECK_CLOCK_RUNS    := $(foreach mode,$(CHECK_CLOCK_MODES),$(foreach corner,$(CHECK_CLOCK_CORNERS),check-clock-tree-$(mode)-$(corner)))

# $(call clock_tree,MODE,CORNER,DEF)
clock_tree = env CHECK_MODE=$(1) CHECK_CORNER=$(2) CHECK_DEF=$(3) CHECK_SDC=constraints/nlc_$(1).sdc \
               CHECK_SPEF="$(CHECK_SPEF)" CHECK_PLATFORM_DIR=$(CHECK_PLATFORM) \
               CHECK_LEF_FILES="$(CHECK_LEF_FILES)" CHECK_LIB_FILES="$(CHECK_LIBS_$(2))" \
             $(OPENROAD) -threads $(CHECK_THREADS) -no_init -no_splash -exit checks/clock_tree.tcl

.PHONY: $(CHECK_CLOCK_RUNS)
check-clock-tree: $(CHECK_CLOCK_RUNS)

define clock_tree_rule
check-clock-tree-$(1)-$(2): $(CHECK_LAYOUT_DEF) $(CHECK_SPEF)
	$$(call run_check,clock_tree $(1) $(2),$(CHECK_BUILD)/clock_tree/$(1)_$(2).log,$$(call clock_tree,$(1),$(2),$(CHECK_LAYOUT_DEF)))
endef
$(foreach mode,$(CHECK_CLOCK_MODES),$(foreach corner,$(CHECK_CLOCK_CORNERS),$(eval $(call clock_tree_rule,$(mode),$(corner)))))

# Twelve buffers planted ahead of the cor_valid register's clock pin
define late_sink_tcl
$(foreach lef,$(CHECK_LEF_FILES),read_lef $(lef)
)read_def $(CHECK_LAYOUT_DEF)
set block [ord::get_db_block]
set target ""
foreach inst [$$block getInsts] {
  if {[string match u_correct.cor_valid* [$$inst getName]]} {
    set target $$inst
  }
}
if {$$target eq ""} {
  error "no cor_valid register"
}
set sink [$$target findITerm CLK]
set net  [$$sink getNet]
$$sink disconnect
for {set index 0} {$$index < 12} {incr index} {
  set buffer [odb::dbInst_create $$block [[ord::get_db] findMaster BUFx2_ASAP7_75t_R] late_sink_buffer_$$index]
  $$buffer setLocation {*}[$$target getLocation]
  $$buffer setPlacementStatus PLACED
  [$$buffer findITerm A] connect $$net
  set net [odb::dbNet_create $$block late_sink_net_$$index]
  [$$buffer findITerm Y] connect $$net
}
$$sink connect $$net
write_def $(CHECK_BUILD)/bad/late_sink.def
endef

$(CHECK_BUILD)/bad/late_sink.def: $(CHECK_LAYOUT_DEF)
	$(shell mkdir -p $(@D))$(file > $(@D)/late_sink.tcl,$(late_sink_tcl))
	@$(OPENROAD) -threads $(CHECK_THREADS) -no_init -no_splash -exit $(@D)/late_sink.tcl > $(@D)/late_sink.log 2>&1 \
	  || { tail -5 $(@D)/late_sink.log; rm -f $@; exit 1; }

check-clock-tree-late-sink: $(CHECK_BUILD)/bad/late_sink.def
	$(call expect_failure,clock_tree late sink,$(CHECK_BUILD)/bad/clock_tree.log,smp skew,\
	  $(call clock_tree,func,ss,$<))

# ----------------------------------------------------------------------------
# Threshold mix and utilization
# ----------------------------------------------------------------------------
# $(call vt_utilization,DEF)
vt_utilization = env CHECK_DEF=$(1) CHECK_LEF_FILES="$(CHECK_LEF_FILES)" \
                 $(OPENROAD) -threads $(CHECK_THREADS) -no_init -no_splash -exit checks/vt_utilization.tcl

check-vt-utilization: $(CHECK_LAYOUT_DEF)
	$(call run_check,vt_utilization,$(CHECK_BUILD)/vt_utilization.log,$(call vt_utilization,$(CHECK_LAYOUT_DEF)))

# Every L cell turned SL, which leaves the geometry as it is
$(CHECK_BUILD)/bad/all_slvt.def: $(CHECK_LAYOUT_DEF)
	@mkdir -p $(@D)
	@sed -e 's/_ASAP7_75t_L /_ASAP7_75t_SL /' $< > $@

check-vt-utilization-slvt: $(CHECK_BUILD)/bad/all_slvt.def
	$(call expect_failure,vt_utilization all SLVT,$(CHECK_BUILD)/bad/vt_utilization.log,SLVT share,\
	  $(call vt_utilization,$<))

# ----------------------------------------------------------------------------
# Floorplan and scan targets of the placed design
# ----------------------------------------------------------------------------
# $(call floorplan_scan,DEF,CHAIN REPORT)
floorplan_scan = env CHECK_DEF=$(1) CHECK_CHAINS=$(2) CHECK_SPARES_USED=$(CHECK_SPARES_USED) \
                   CHECK_SETTINGS=$(CHECK_FLOW_SETTINGS) CHECK_LEF_FILES="$(CHECK_LEF_FILES)" \
                 $(OPENROAD) -threads $(CHECK_THREADS) -no_init -no_splash -exit checks/floorplan_scan.tcl

check-floorplan-scan: $(CHECK_FLOORPLAN_DEF) $(CHECK_CHAINS) $(CHECK_SPARES_USED)
	$(call run_check,floorplan_scan,$(CHECK_BUILD)/floorplan_scan.log,\
	  $(call floorplan_scan,$(CHECK_FLOORPLAN_DEF),$(CHECK_CHAINS)))

# cor_valid moved from the east edge to the west edge
$(CHECK_BUILD)/bad/moved_pin.def: $(CHECK_FLOORPLAN_DEF)
	@mkdir -p $(@D)
	@perl -0pe 's/(- cor_valid .*?\+ (?:FIXED|PLACED) \( )\d+/$${1}42/s' $< > $@
	@! cmp -s $< $@ || { echo "FAIL floorplan_scan moved pin: no cor_valid pin to move"; exit 1; }

check-floorplan-scan-moved-pin: $(CHECK_BUILD)/bad/moved_pin.def $(CHECK_CHAINS) $(CHECK_SPARES_USED)
	$(call expect_failure,floorplan_scan moved pin,$(CHECK_BUILD)/bad/floorplan_scan.log,cor_valid on edge west,\
	  $(call floorplan_scan,$<,$(CHECK_CHAINS)))

# The arm register turned into its scan twin and put at the head of the first
# smp chain, between the chain's first flop and its scan input, in the DEF and
# in the chain report
CHECK_ARMED_DEF    := $(CHECK_BUILD)/bad/armed_on_chain.def
CHECK_ARMED_CHAINS := $(CHECK_BUILD)/bad/armed_on_chain.rpt

$(CHECK_ARMED_DEF) $(CHECK_ARMED_CHAINS) &: $(CHECK_FLOORPLAN_DEF) $(CHECK_CHAINS)
	@mkdir -p $(@D)
	@arm=$$(awk '/^COMPONENTS/ { inside = 1 } inside && $$1 == "-" && $$2 ~ /u_cal_store\.cal_armed/ { print $$2; exit }' $<); \
	 chain=$$(awk '$$2 == "smp" { print $$1; exit }' $(CHECK_CHAINS)); \
	 head=$$(awk '$$2 == "smp" { print $$4; exit }' $(CHECK_CHAINS)); \
	 [ -n "$$arm" ] && [ -n "$$head" ] || { echo "FAIL floorplan_scan armed: no arm register or smp chain"; exit 1; }; \
	 ARM="$$arm" HEAD="$$head" perl -pe \
	   's/^(\s*- \Q$$ENV{ARM}\E )DFFHQNx(\d+)_/$${1}SDFHx$$2_/; s/\( \Q$$ENV{HEAD}\E SI \)/( $$ENV{ARM} SI )/; s/(\( \Q$$ENV{ARM}\E QN \))/$$1 ( $$ENV{HEAD} SI )/' \
	   $< > $(CHECK_ARMED_DEF); \
	 test $$(grep -c -F -e "$$arm SDFHx" -e "( $$arm SI )" -e "( $$head SI )" $(CHECK_ARMED_DEF)) = 3 || \
	   { echo "FAIL floorplan_scan armed: the arm register was not put on chain $$chain"; rm -f $(CHECK_ARMED_DEF); exit 1; }; \
	 ARM="$$arm" awk -v chain=$$chain -v format='%-6s %-6s %7s  %-40s %s\n' \
	   'NR == 1 { print; next } $$1 == chain { $$3 += 1; $$4 = ENVIRON["ARM"] } { printf format, $$1, $$2, $$3, $$4, $$5 }' \
	   $(CHECK_CHAINS) > $(CHECK_ARMED_CHAINS)

check-floorplan-scan-armed: $(CHECK_ARMED_DEF) $(CHECK_ARMED_CHAINS) $(CHECK_SPARES_USED)
	$(call expect_failure,floorplan_scan armed on chain,$(CHECK_BUILD)/bad/floorplan_scan_armed.log,kept register .*cal_armed.* on a chain,\
	  $(call floorplan_scan,$(CHECK_ARMED_DEF),$(CHECK_ARMED_CHAINS)))

# ----------------------------------------------------------------------------
# Spare cells
# ----------------------------------------------------------------------------
CHECK_SPARE_INPUTS := $(CHECK_SPARE_GROUPS) $(CHECK_SYNTH_COUNTS) $(CHECK_SPARES_REFERENCE)

# $(call spares,DEF,USED LIST)
spares = $(PYTHON) checks/spares.py --def $(1) --groups $(CHECK_SPARE_GROUPS) --counts $(CHECK_SYNTH_COUNTS) \
           --settings $(CHECK_FLOW_SETTINGS) --reference-def $(CHECK_SPARES_REFERENCE) $(if $(2),--used $(2)) \
           --lef $(CHECK_LEF_FILES)

check-spares: $(CHECK_LAYOUT_DEF) $(CHECK_SPARE_INPUTS) $(CHECK_SPARES_USED)
	$(call run_check,spares,$(CHECK_BUILD)/spares.log,$(call spares,$(CHECK_LAYOUT_DEF),$(CHECK_SPARES_USED)))

# The first group's second NAND2 taken out, and its pins off the nets
$(CHECK_BUILD)/bad/spare_missing.def: $(CHECK_LAYOUT_DEF)
	@mkdir -p $(@D)
	@grep -q -e '^ *- spare_g000_nand2_1 ' $< || { echo "FAIL spares missing: no spare_g000_nand2_1 to take out"; exit 1; }
	@perl -pe 's/^COMPONENTS (\d+)/"COMPONENTS " . ($$1 - 1)/e;' \
	      -e '$$_ = "" if /^\s*- spare_g000_nand2_1 /;' \
	      -e 's/\( spare_g000_nand2_1 \S+ \) ?//g' $< > $@

check-spares-missing: $(CHECK_BUILD)/bad/spare_missing.def $(CHECK_SPARE_INPUTS) $(CHECK_SPARES_USED)
	$(call expect_failure,spares missing cell,$(CHECK_BUILD)/bad/spares_missing.log,spare_g000_nand2_1 missing,\
	  $(call spares,$<,$(CHECK_SPARES_USED)))

# Input B of the first group's first NOR2 taken off its tie net
$(CHECK_BUILD)/bad/spare_open_input.def: $(CHECK_LAYOUT_DEF)
	@mkdir -p $(@D)
	@perl -pe 's/\( spare_g000_nor2_0 B \) ?//' $< > $@
	@! cmp -s $< $@ || { echo "FAIL spares open input: no tie on spare_g000_nor2_0 B"; exit 1; }

check-spares-open-input: $(CHECK_BUILD)/bad/spare_open_input.def $(CHECK_SPARE_INPUTS) $(CHECK_SPARES_USED)
	$(call expect_failure,spares open input,$(CHECK_BUILD)/bad/spares_open_input.log,spare_g000_nor2_0 B open,\
	  $(call spares,$<,$(CHECK_SPARES_USED)))

# Inputs A of g005's first NAND2 and NOR2 moved off their tie net onto
# smp_valid, and a used list that adds the NAND2 alone to the given one
$(CHECK_BUILD)/bad/spare_unlisted.def: $(CHECK_LAYOUT_DEF)
	@mkdir -p $(@D)
	@perl -pe 's/\( spare_g005_(nand2|nor2)_0 A \) ?//g;' \
	      -e 's/(\( PIN smp_valid \))/$$1 ( spare_g005_nand2_0 A ) ( spare_g005_nor2_0 A )/' $< > $@
	@test $$(grep -c -F -e '( spare_g005_nand2_0 A )' -e '( spare_g005_nor2_0 A )' $@) = 1 && \
	 grep -q -F '( PIN smp_valid ) ( spare_g005_nand2_0 A )' $@ || \
	 { echo "FAIL spares unlisted: the g005 inputs were not moved onto smp_valid"; rm -f $@; exit 1; }

# The list follows CHECK_SPARES_USED, so it is written on every run
.PHONY: $(CHECK_BUILD)/bad/spares_used_nand2.txt
$(CHECK_BUILD)/bad/spares_used_nand2.txt: $(CHECK_SPARES_USED)
	@mkdir -p $(@D)
	@{ echo '# spares used in the layout spare_unlisted.def, the NOR2 left out'; \
	   $(if $(CHECK_SPARES_USED),grep -v -x -e spare_g005_nand2_0 -e spare_g005_nor2_0 $(CHECK_SPARES_USED);) \
	   echo spare_g005_nand2_0; } > $@

check-spares-unlisted: $(CHECK_BUILD)/bad/spare_unlisted.def $(CHECK_BUILD)/bad/spares_used_nand2.txt $(CHECK_SPARE_INPUTS)
	$(call expect_failure,spares unlisted,$(CHECK_BUILD)/bad/spares_unlisted.log,spare_g005_nor2_0 used$(comma) not listed,\
	  $(call spares,$<,$(CHECK_BUILD)/bad/spares_used_nand2.txt))

# ----------------------------------------------------------------------------
# Integration of a release
# ----------------------------------------------------------------------------
# The release's layout DEF and LEF abstract have no default and are given on
# the command line, INTEGRATION_REFERENCE_DEF=FILE INTEGRATION_REFERENCE_LEF=FILE
VIEWS_DIR       ?= build/views
INTEGRATION_LEF ?= $(VIEWS_DIR)/nlc.lef

# $(call integration,DEF,ABSTRACT OPTIONS)
integration = $(PYTHON) checks/same_integration.py --def $(1) --reference-def $(INTEGRATION_REFERENCE_DEF) $(2)

# $(call need_reference,VARIABLES)
need_reference = @$(foreach variable,$(1),[ -n "$($(variable))" ] || \
                   { echo "FAIL integration: $(variable) is not set, give the release's file on the command line"; exit 1; };)

check-integration: $(CHECK_LAYOUT_DEF)
	$(call need_reference,INTEGRATION_REFERENCE_DEF INTEGRATION_REFERENCE_LEF)
	$(call run_check,integration,$(CHECK_BUILD)/integration.log,\
	  $(call integration,$(CHECK_LAYOUT_DEF),--lef $(INTEGRATION_LEF) --reference-lef $(INTEGRATION_REFERENCE_LEF)))

# cor_valid moved up the east edge by one M4 track (48 nm)
$(CHECK_BUILD)/bad/integration_moved_pin.def: $(CHECK_LAYOUT_DEF)
	@mkdir -p $(@D)
	@perl -pe '$$pins = 1 if /^PINS /; $$pins = 0 if /^END PINS/; $$pin = 1 if $$pins && /^\s*- cor_valid /;' \
	      -e '$$pin = 0 if $$pin && s/\+ (FIXED|PLACED) \( (\d+) (\d+) \)/"+ $$1 ( $$2 " . ($$3 + 48) . " )"/e;' $< > $@
	@! cmp -s $< $@ || { echo "FAIL integration moved pin: no cor_valid pin to move"; exit 1; }

check-integration-moved-pin: $(CHECK_BUILD)/bad/integration_moved_pin.def
	$(call need_reference,INTEGRATION_REFERENCE_DEF)
	$(call expect_failure,integration moved pin,$(CHECK_BUILD)/bad/integration.log,pin cor_valid moved,\
	  $(call integration,$<))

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
