==========================
Seremban-NLC Release Notes
==========================

.. sectnum::

Release 3.1
===========

Release 3.1 is NLC-B2 with the register handshake mended for an smp reset in
test mode, and with the top laid out again for it. The partition's RTL and
layout are those of release 3.0. Function, ports, pin edges, clocks, modes,
the 12-cycle latency and every target are unchanged. Run 23 holds the
layouts of record, signed off at both levels by ``make signoff`` on a clean
checkout. Release 3.0 stays buildable from commit 79b7a37.

Changes from 3.0
----------------

The changes are listed below.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Change
     - Reason and effect
   * - The handshake's smp side returns the fab side's view of its reset
       state through a third two-flop synchronizer, and after its reset it
       stays not ready until that view shows the reset taken
     - In test mode, with clk_shift stopped from the capture with rst_smp_n
       low to the next one, the fab side never saw the reset. A request
       that was high at the reset was then never answered, and
       ``ahb_hreadyout`` stayed low until rst_fab_n. A transfer that waited
       for the armed flag was performed after the reset and answered OKAY.
       Both now end with ERROR, as the interface requires. In functional
       mode the release timing at the ports is unchanged.
   * - Placement measures the spare reach again after legalization and adds
       a group where a register lies more than 27 um from every group's
       centre
     - In the first layout of the top for this release, legalization had
       left a register in a channel between the macros 31.5 um from its
       group, beyond the spare check's 30 um. The top has 41 groups, one of
       them added so.
   * - New layout of the top on the same floorplan
     - The top's chains move: acq on bits 23, 27 and 29, fab on 24, 25 and
       26 (release 3.0: acq 23, 25 and 27, fab 24, 28 and 30), with the same
       lengths. The chip's scan patterns are made for release 3.1's netlist.
   * - The interface names WAIT_BLOCK beside CAPTURE and PASS for the
       capture memory read that answers ERROR
     - The RTL blocked that read in WAIT_BLOCK in release 3.0 too. Documents
       only.
   * - The integration notes of NLC-B2 give the signed-off layout
     - They gave run 21's figures and chain bits.

Figures
-------

The figures of run 23's layouts are listed below, from the sign-off runs of
both levels and, across the levels, from the project's own checks.

.. list-table::
   :header-rows: 1
   :widths: 46 24 30

   * - Figure
     - Target
     - Measured
   * - Setup slack, every mode, SS with 5 % OCV, partition and top
     - >= 0
     - +21.0 ps and +32.8 ps
   * - Hold slack, every mode, FF, partition and top
     - >= 0
     - +12.1 ps and +11.5 ps
   * - Setup and hold slack over both levels, flat (own check)
     - >= 0
     - +20.8 ps (SS) and +11.9 ps (FF)
   * - Router violations, DRC at both levels
     - 0
     - 0 and 0
   * - Worst insertion, clk_smp over both levels (own check, func, SS)
     - 380 ps
     - 321.5 ps
   * - clk_smp skew over both levels, late arrivals (own check, func, SS)
     - 60 ps
     - 36.6 ps
   * - Static drop, top and partition
     - 2.0 % and 1.0 %
     - 1.03 % (6.52 mV) and 0.58 % (3.69 mV)
   * - Power at the workload, SS, both copies
     - none
     - 137.1 mW
   * - Utilization over both levels (own check)
     - 63 %
     - 61.01 %, a miss
   * - Mutants of the partition, all and control
     - 26 of 30, 14 of 20
     - 26 of 30, 18 of 20
   * - Mutants of the top, all and control
     - 26 of 30, 14 of 20
     - 30 of 30, 17 of 20

Weaknesses that stand
---------------------

The weaknesses of release 3.0 stand, with run 23's figures in
``README.rst``, but for the request left unanswered after an smp reset in
test mode, which this release mends, and the capture read in WAIT_BLOCK,
which the interface now names. The clk_smp skew over both levels, 36.6 ps
in run 23, was 57.1 ps in this release's first layout of the top, so it
moves by tens of picoseconds from one layout of the top to the next.

Release 3.0
===========

Release 3.0 is the two-branch derivative NLC-B2, the block at the planned
``BRANCHES`` = 2 with 26 SRAMs. Its 118,691 synthesized cells are more than
the sign-off command fits in one level on ASAP7, so it is built in two
levels: the partition ``nlc_branch``, hardened once and placed twice, and the
top ``nlc_b2`` (*Seremban-NLC Specification*, section Two-branch derivative
NLC-B2). Function, ports, pin edges, clocks, modes, the 12-cycle latency and
every target are those of release 2.1. Run 19 holds the first syntheses and
floorplans of both levels, runs 20 and 21 the first layouts and sign-off
runs, and run 22 the layouts of record, signed off at both levels by
``make signoff`` on a clean checkout. Release 2.1 stays buildable from
commit ed9724c.

Changes from 2.1
----------------

The changes are listed below.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Change
     - Reason and effect
   * - Two levels: ``nlc_branch`` (FIR, segment evaluator, coefficient bank
       and adaptation of one branch, no macro) and the top ``nlc_b2``
     - Each level stays inside what one sign-off run fits (53,064 and
       12,563 cells in run 19). One RTL serves ``BRANCHES`` 1 to 3, and
       ``nlc`` instantiates ``nlc_branch`` with no parameter override.
   * - Every data and control port of the partition is registered inside it
     - Every boundary path runs from a register of one level to a register
       of the other. The partition input register is a new stage, the east
       transport stage is removed and the delay line is one stage longer,
       so the latency stays exactly 12 cycles.
   * - ``adapt_a0_enable`` input in place of the parameter ``BRANCH_INDEX``
     - Both copies are one layout. The top ties it to 1 for branch 0.
   * - ECO 2 (``COR_SAT``, ID version 2) is part of rtl/ and tb/
     - ``ID`` reads 0x4E4C0202, whose low byte gives the branch count.
   * - The top registers the branches' ready bits, and a LOAD, a STORE and a
       conversion take two more clk_smp cycles
     - No path leaves one partition and enters one in the same cycle. The
       bounds of the interface are unchanged.
   * - Floorplan in columns of capture macros, partitions stacked in the
       middle on a 1.728 x 8.64 um grid, bus nets on M7 over the partitions
     - Die 294.624 x 184.140 um, against 231.984 x 144.990 um for release
       2.1. Pin edges, layers and prefixes are unchanged, and the offsets
       move with the outline.
   * - 10 smp chains in each copy on scan bits 0 to 19, and 6 smp, 3 acq
       and 3 fab chains of the top on bits 20 to 31
     - The longest chain has 855 flops instead of 414, so a scan load takes
       about twice as long. The chip's patterns are made for the new
       netlist.
   * - Static drop divided as 2.0 % for the top and 1.0 % for the partition
     - The levels' drops add. None of the 3 % is left for the chip grid.
   * - The project's checks cover both levels: flat timing and clock trees
       across the levels, scan shift through the copies, floorplan, layer,
       scan and spare checks of each level, and utilization, threshold mix,
       drop and power over both levels
     - The sign-off command times the top with the partition's models and
       counts skew over the top's own registers only. The spare share is
       judged over the block (1.60 % of its logic cells in run 22).
   * - ``make signoff`` builds and signs off the partition, then the top on
       the partition's views
     - Only SIGNOFF PASS at each level passes.
   * - The test bypass select of the reset synchronizers is an inverter and
       an AND-OR kit cell, as the fab clock select already was
     - The top's synthesis had folded the behavioural select into an OA222
       whose consensus term let the raw reset pin reach the domain around
       the synchronizer, which case analysis on ``test_mode`` cannot cut.
       The sign-off crossing check now passes.
   * - The partition's RTL assertions judge only from the first reset on
     - At the top the partition is simulated as RTL from an all-ones start,
       and its assertions fired before reset had reached it. The partition's
       netlist is unchanged.
   * - The adaptation takes SH_W, SH_A0 and STEP_B once for each pass
       sample (26 flops per branch)
     - A STEP or STEP_B write inside a pass gave the two halves of one
       sample's weight update, or its gap test and breakpoint add, different
       values. Every field now follows the new value from one sample.
   * - A STATE read waits for a LOAD, STORE or conversion to end
     - The read is answered with the loaded value, as the interface states,
       at any ratio of the clocks. Before, only the handshake's round trip
       kept it behind the load at the nominal clocks.
   * - The fab side raises a new request only once the smp side's armed
       flag, through a new two-flop synchronizer, shows the last request
       seen low
     - In test mode a read behind a fab reset that dropped a running access
       was answered with the dropped access's data. Functional timing is
       unchanged.
   * - scan_en gets a tree by place at both levels
     - Repair had strung its loads along the wire in chains of up to 46
       buffers, and the top missed its capture-mode bound by 275 ps.
   * - rst_fab_n is a clocked input of clk_shift in shift and capture, with
       the scan budget, and the flow's slack reports hold the bounded paths
     - Its 41 fab endpoints now have hold checks. The CI gate sees every
       ``set_max_delay`` bound, which the reports of each clock had left out.
   * - The routing stage adds a full setup repair where the narrow one leaves
       ends failing
     - Long nets of the register file's read data crossed the die and
       missed by 68 ps on global routes after the narrow repair.

Figures
-------

The figures of run 22's layouts are listed below, from the sign-off runs of
both levels and, across the levels, from the project's own checks.

.. list-table::
   :header-rows: 1
   :widths: 46 24 30

   * - Figure
     - Target
     - Measured
   * - Setup slack, every mode, SS with 5 % OCV, partition and top
     - >= 0
     - +21.0 ps and +42.8 ps
   * - Hold slack, every mode, FF, partition and top
     - >= 0
     - +12.1 ps and +9.2 ps
   * - Setup and hold slack over both levels, flat (own check)
     - >= 0
     - +20.9 ps (SS) and +10.1 ps (FF)
   * - Router violations, DRC at both levels
     - 0
     - 0 and 0
   * - Worst insertion, clk_smp over both levels (own check, func, SS)
     - 380 ps
     - 326.1 ps
   * - clk_smp skew over both levels, late arrivals (own check, func, SS)
     - 60 ps
     - 46.6 ps
   * - Static drop, top and partition
     - 2.0 % and 1.0 %
     - 0.98 % (6.18 mV) and 0.58 % (3.69 mV)
   * - Power at the workload, SS, both copies
     - none
     - 136.6 mW
   * - Mutants of the partition, all and control
     - 26 of 30, 14 of 20
     - 26 of 30, 18 of 20
   * - Mutants of the top, all and control
     - 26 of 30, 14 of 20
     - 30 of 30, 17 of 20

Weaknesses that stand
---------------------

The weaknesses below stand. ``README.rst`` lists them with the newest
figures.

- Utilization over both levels is 60.87 % against 63 %. The partitions, the macros and
  the channels fill most of the core, and the outline at 63 % (run 20,
  attempt 1) failed global route with 3,437 overflowed edges.
- The outline is 184.14 um high against the rule's 178.47 um (294.624 um
  wide against 285.552 um), because the stack of two partitions with a
  21.06 um channel on the 8.64 um grid and the two bus bands sets its height.
- The clk_smp skew over both levels is 46.6 ps of 60 ps, since copy 0's
  registers are clocked about 25 ps after copy 1's.
- In test mode, an smp reset across one capture with no clk_shift edge
  before the next capture leaves the fab side's request unserved until
  rst_fab_n, and ``FAB_STATUS[1]`` can read 0 after a fab reset while the
  next transfer still waits for the armed flag.
- The partition's port registers have no reset, so an smp reset must last
  at least two cycles (the specified minimum is 80 ns).
- The partition's "all" mutant pool gives 26 of 30 and the top's control
  pool 17 of 20, below release 2.1's 29 and 18.
- The partition's timing models carry its 5 % derates, and the top applies
  its own 5 % to their arcs again, which is pessimistic.
- The drop along the partition's M7 straps between two of the top's M8
  crossings, about 0.1 %, is counted by neither level.
- Three port faults of copy 1 (``adapt_pass_busy`` and
  ``adapt_convert_busy`` stuck at 0, ``adapt_shadow_ready`` stuck at 1) are
  masked by copy 0 and cannot be shown at any port.
- All weaknesses of release 2.1 that the change does not touch stand.

Release 2.1
===========

Release 2.1 adds ``STATUS[9]`` (COR_SAT), which reports that the correction
has clamped its output, and reads 2 in ``ID[15:8]``, so that software can
tell the changed block. It is ECO 2, a change in the metal layers alone on
layout revision B, whose base layers were taped out. rtl/ and tb/ stay
revision B's, and the RTL and bench changes are patches in ``eco/`` that make
applies to copies under ``build/eco2``. The sign-off configuration is
``signoff/nlc_eco2.toml``. It is signed off in run 18. Release 2.0 stays
buildable from commit ec82f8e.

Changes from 2.0
----------------

The changes are listed below.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Change
     - Reason and effect
   * - ``STATUS[9]`` COR_SAT, sticky, write 1 to clear, reset by the smp
       reset
     - Set by a clamp of any lane of a word with valid high, at the branch
       sum or at the subtraction. The flag register is set one clk_smp cycle
       before the word's ``cor_valid`` edge (*Seremban-NLC Interface*,
       section Status flags).
   * - ``ID[15:8]`` reads 2
     - Software tells release 2.1 from earlier blocks. ID reads 0x4E4C0201
       at BRANCHES = 1.
   * - The change made from 36 of revision B's 1,105 spares (27 logic cells
       and 9 flops in 14 groups)
     - No cell is added, moved, removed or resized. 105 nets are routed
       again on M2 to M7, and V7, M8, V8 and M9 with the supply mesh are
       unchanged (sign-off's [frozen] check). The outline, pins and LEF
       abstract are revision B's.
   * - Nine spare flops joined to smp chains
     - Nine smp chains gain one flop each (413 or 414), the chain count and
       domains are unchanged, and the scan patterns are made again.
   * - The bench's limits run also checks COR_SAT, and the ahb run expects
       ID version 2
     - The bench keeps its 12 runs, the most that the limits allow. On
       revision B's RTL exactly these two runs fail.
   * - The spare check takes the list of used spares and gives each group's
       spread and the reach to its farthest cell; the floorplan and scan
       check holds the list of kept plain flops
     - A used spare that is not listed, a kept register on a chain, or a
       chain count other than 32 fails, each with a failure case. The scan
       shift check traces the joined spare flops.
   * - The clock tree check reads the ECO layout's extracted wires
     - Run 17 had measured the ECO layout with wires estimated from
       placement (clk_smp skew 21.1 ps); run 18 measured it on the SPEF.

Figures
-------

The figures come from run 18, ``make signoff`` on a clean checkout of commit
ed9724c with ``SIGNOFF_OPTIONS=--record`` (``runs/r17_release_2_1.rst``),
which exited 0 after 66 minutes. Its verdict was SIGNOFF PASS for
``signoff/nlc_eco2.toml`` with 28 checks passed, the [frozen] goals among them,
and every step after it passed. The sign-off command ran on the same build
with ``--release`` (run 18b) and gave SIGNOFF PASS with the release bars (29
checks, the record among them with 22 of 22 figures), exit 0 after 2,107 s. The record
is commit 382c173, written by run 17 on commit 3e338e4 with the same figures.
Run 17 had also passed, but its clock tree check had estimated the wires from
placement; commit ed9724c reads the ECO layout's SPEF.

.. list-table::
   :header-rows: 1
   :widths: 40 22 19 19

   * - Figure
     - Limit, plan or goal
     - Run 16 (2.0)
     - Run 18 (2.1)
   * - Setup slack, every mode, SS with 5% OCV
     - >= 0
     - +23.6 ps
     - +23.6 ps
   * - Hold slack, every mode, FF
     - >= 0
     - +12.7 ps
     - +12.7 ps
   * - clk_smp and clk_acq skew (own check)
     - 60 ps
     - 15.0 and 9.4 ps
     - 15.1 and 9.4 ps
   * - Worst insertion (own check)
     - 380 ps
     - 331.4 ps
     - 331.4 ps (acq, shift)
   * - SLVT share of instances (own check)
     - 35 %
     - 12.9 %
     - 12.93 %
   * - Static IR drop at SS, VDD and VSS
     - 3 %
     - 8.3 and 8.8 mV
     - 8.33 / 8.82 mV (1.40 %)
   * - Power at the workload, SS
     - none
     - 102.4 mW
     - 102.38 mW (56.23 mW in the macros)
   * - [frozen] cells added, removed, moved, resized
     - 0 each
     - 
     - 0, 0, 0, 0
   * - [frozen] nets rerouted
     - <= 160 (the plan's bound)
     - 
     - 110
   * - Spares used and left
     - 
     - 0 and 1,105
     - 36 and 1,069
   * - Coverage of lines and branches, main bench alone
     - 90 %
     - 99.4 % and 99.0 %
     - 99.5 / 99.0 %
   * - Mutants caught, main bench alone, all and control
     - 26 of 30, 14 of 20
     - 30 of 30, 18 of 20
     - 29 of 30, 18 of 20
   * - Router and DRC violations
     - 0
     - 0 and 0
     - 0 and 0

Weaknesses that stand
---------------------

Nothing is open in ``signoff/pending``. The weaknesses below stand.

- The "all" mutant pool gives 29 of 30, below 2.0's 30 of 30. The patched
  RTL's draw holds a mutant of the converter's drain compare in
  ``nlc_adapt.sv`` (line 786) that makes ``summing`` true in the write
  state, where every use of it is gated by valid flags that are low, so it
  changes no output: the project's proof (``make -f checks/checks.mk
  check-mutant-drain``) shows this by k-induction from reset. The sign-off
  command's proof did not decide it, so its figure counts it as a survivor,
  and 2.0's figure is not met. The two control survivors of earlier
  releases stand.
- The exact cycle of the flag is checked from the ports only, by sweeping
  the clamped word against a STATUS read and a clearing write, and rests on
  the assumption, written in the bench, that accesses launched at the same
  phase are performed at the same edge.
- No bench case clamps at stage 8 and stage 9 in the same word, and stage 8
  exists only at BRANCHES 2 and 3, where only the design and bench checks
  run and whose layout is not built.
- The tapped nets were found by simulation of their cones. The equivalence
  proof of the layout netlist against the patched RTL covers the choice. The
  proof needs the nine spare flops renamed to the new registers in the
  checker's copy, and without that it ended undecided.
- Group g005 of revision B lies split across an error capture macro. Its
  registers lie within 26.0 um of its farthest cell, and the rule that keeps
  a group's point off macros waits for a next layout.
- The spare cells' dont_touch marks are held in the database, not the DEF,
  so no project check reads them.
- The kit has no antenna rules, so the ECO's long nets onto minimum spare
  gate inputs are not checked for antenna faults.
- The clock tree check does not fail when it is given a routed DEF without
  its SPEF; it estimates the wires, as it did for the ECO layout in run 17.
- The adapt run's power and drop and the AHB slew allowance of the timing
  models were measured for 2.0 and not again for 2.1.
- CI leaves out the ECO's equivalence proof, the patched bench at BRANCHES 2
  and 3 and on revision B's RTL, and the ECO's sign-off, which
  ``make signoff`` runs.
- All weaknesses of release 2.0 that the change does not touch stand: no
  ATPG of the calibration store's protection or of the spares, the drop
  during a capture not isolated, and no antenna rules in the kit.

Release 2.0
===========

Release 2.0 is layout revision B of the block, with ECO 1 in the RTL. rtl/
and tb/ are release 1.2's patched copies, and the flow synthesizes them
itself, so the sign-off configuration is ``signoff/nlc.toml`` again and the
reference netlist is the flow's own. The outline, pins, macro places and
supply mesh are those of release 1.2, so the chip's integration does not
change. The layout carries spare cells for a later change in metal alone,
and two causes traced in release 1.1 are removed. It is signed off in run 16.
Release 1.2 stays buildable from commit 5de4579.

Changes from 1.2
----------------

The changes are listed below.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Change
     - Reason and effect
   * - ECO 1 in the RTL, and ``scan_keep`` a run of the main bench
     - A new layout takes the change from the RTL. The ECO stage, the
       patches and the edited netlist leave the flow. The bench runs
       ``scan_keep`` at BRANCHES = 1, 2 and 3.
   * - Full synthesis of the patched RTL as the sign-off reference
     - 64,980 cells against 62,989, with the segment evaluator's products in
       another form. The 114 undecided registers of run 13a do not arise,
       since the layout is built from this netlist.
   * - Spare cells: 65 groups of 17 (LVT logic, two SDFHx1 of the local
       domain, two TIELO), 1,105 spares
     - A later change can be made in the metal layers alone
       (*Seremban-NLC Specification*, section Spare cells). The spare check
       finds every spare by name with its inputs tied and its output open.
   * - Setup repair on global routes only where an end lies inside its
       margin, and then only on those paths
     - In 1.1 the repair took 6,458 cells to SLVT on paths with 40 ps to
       spare. The SLVT share fell from 25.0 % to 12.9 %, and the
       leakage at SS from 4.92 to 4.42 mW (run 16).
   * - SRAM clock gates placed at their macros before the tree, and the
       tree builder's skew aim at 40 ps
     - The builder balances the macros behind their gates with the gates'
       real load. In 1.1 the gates hung on register leaves' parents and
       delayed 3,086 registers. clk_smp skew fell from 38.2 to 15.0 ps and
       the worst insertion from 338.3 to 331.4 ps (run 16).
   * - Outline fixed at release 1.2's rows and sites
     - The floorplan computed a larger outline from the new netlist. The
       chip places the block at release 1.2's outline.
   * - Timing models take the free input's slower slew at a gate with a
       held input where the tables' steepest port slews need it
     - The fab clock mux by 0.07 ps; the model writer had stopped on it.

Figures
-------

The figures come from run 16, ``make signoff`` on a clean checkout of commit
ec82f8e with ``SIGNOFF_OPTIONS=--record`` (``runs/r16_release_2_0.rst``),
which exited 0 after 69 minutes. Its verdict was SIGNOFF PASS for
``signoff/nlc.toml`` with 27 checks passed, and every step after it passed.
The record is commit 6d30772, on which the sign-off command ran on the same
build with ``--release`` (run 16b) and gave SIGNOFF PASS with the release bars (28 checks, the record among them with 22 of 22 figures), exit 0 after 2,630 s. Run 15 signed off an
earlier layout, in which scan insertion had put the calibration store's arm
register on a chain, against ECO 1. Commit ec82f8e keeps it off the chains.

.. list-table::
   :header-rows: 1
   :widths: 46 22 32

   * - Figure
     - Limit, plan or goal
     - Run 16
   * - Setup slack, every mode, SS with 5% OCV
     - >= 0
     - +23.6 ps
   * - Hold slack, every mode, FF
     - >= 0
     - +12.7 ps
   * - clk_smp skew in func, shift and capture (own check)
     - 60 ps (goal 30 ps)
     - 15.0, 15.0 and 15.0 ps
   * - Worst insertion (own check)
     - 380 ps (goal 338.3 ps)
     - 331.4 ps (clk_acq domain in shift mode)
   * - SLVT share of instances (own check)
     - 35 %
     - 12.9 %
   * - Static IR drop at SS, VDD and VSS
     - 3 % (block share 2.0 %, 12.6 mV)
     - 8.3 mV and 8.8 mV (1.40 %)
   * - Power at the workload, SS
     - none
     - 102.4 mW, 56.2 mW of it in the macros
   * - Die, utilization
     - <= 34,000 um2, 60 to 66 %
     - 33,635 um2, 64.3 %
   * - Spares
     - 1 to 2 % of the logic cells, every register within 30 um
     - 1,105 (1.71 %) in 65 groups, worst reach 25.4 um
   * - Coverage of lines and branches, main bench alone
     - 90 %
     - 99.4 % and 99.0 %
   * - Mutants caught, main bench alone, all and control
     - 26 of 30, 14 of 20
     - 30 of 30, 18 of 20
   * - Router and DRC violations
     - 0
     - 0 and 0

Known weaknesses
----------------

Nothing is open in ``signoff/pending``, and no check is listed as missed.
The weaknesses below stand.

.. list-table::
   :header-rows: 1
   :widths: 35 65

   * - Item
     - Reason
   * - Two surviving control mutants
     - ``nlc_cdc_handshake.sv`` line 230 (``smp_state == SMP_IDLE`` stuck
       at 1) and ``nlc_smp_regs.sv`` line 254 (the access condition
       inverted). No legal sequence at the ports was found that shows them
       within a bench run, and they wait for the bench to be opened. The
       bars allow them.
   * - Test of the calibration store's protection (EC-7)
     - In the test modes its cells, the gate's enable and the macro pins are
       constant, so no scan pattern tests them. No ATPG was run, on them or
       on the spares.
   * - ``test_mode`` edges (EC-2)
     - No timed simulation swept a ``test_mode`` edge across the clock.
   * - Fab reset at the exit from test mode (EC-4)
     - The second stage of the fab reset synchronizer may hold chain data for
       one clk_fab edge after ``test_mode`` falls. No simulation preloaded
       it.
   * - Drop during a capture
     - The static drop is taken on the mean power of the workload run, which
       leaves the capture macros idle. No run isolates the 1,024 cycles of a
       capture, in which one bank of each row draws three times its idle
       current.
   * - No antenna data
     - The kit has no antenna rules, so the sign-off command judges no
       antenna and the LEF abstract carries no antenna data.
   * - Spares untried
     - No change has been made with them. Spare flops are off the chains,
       and a change that uses one must join it to a chain in metal
       (*Seremban-NLC Specification*, section Spare cells). Multi-bit
       enables, new clock gates and new crossings are outside the set.
   * - Per-branch ready and busy, BRANCHES = 2 and 3 (design and bench
       only), bus column, scan_out in the bench, coverage exclusions
     - As for release 1.1 below.

Release 1.2
===========

Release 1.2 is release 1.1 with one functional change, ECO 1, made as an ECO
on the routed layout of release 1.1: the calibration store keeps its 64 sets
per branch through scan test. make rebuilds release 1.1's layout from the
frozen RTL and scripts, checks it against run 12, and applies the change as a
scripted stage. The RTL and bench changes are patches in ``eco/``. It is
signed off under ``signoff/nlc_eco1.toml`` (run 13). Release 1.1 stays
buildable from commit 99fc2ce.

Changes from 1.1
----------------

The changes are listed below.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Change
     - Reason and effect
   * - ECO 1: the calibration macro is neither clocked nor enabled while
       ``test_mode`` is high, and stays closed until the first smp-domain
       reset after it, through an arm register kept off the chains
     - In 1.1 a scan test wrote chain data over the stored sets. The sets now
       survive any test, and test mode is left as before (*Seremban-NLC
       Interface*, section 9.5). Six cells added in filler runs, no start
       cell moved, 12 nets routed again.
   * - The host waits for the sequencer to be idle before a test, and loads
       the set of the present range after it
     - The entry reset cuts a running STORE, and the active sets are reset
       by a test.
   * - Sign-off reference netlist (files.synth) is release 1.1's synthesis
       with the ECO's edit
     - The full resynthesis of the patched RTL builds the segment evaluator's
       products in another form, which the sign-off equivalence check could
       not decide (run 13). The equivalence tool proves the ECO netlist equal
       to the patched RTL.
   * - Timing models take the slews that the flat analysis gives behind
       inputs held by case analysis
     - The 1.1 miss of the model check (AHB input hold 1.07 ps below the flat
       block at SS) is closed; every model lies within 0.8 ps (run 13).
   * - Drop maps with a colour scale in mV and the block's share marked
     - ``runs/ir_r13_VDD.png`` and ``runs/ir_r13_VSS.png``.
   * - Content stamps written through a file of each shell
     - makes that run side by side cannot start a stage again.

Figures
-------

The figures come from run 13, ``make signoff`` on a clean checkout of commit
76575ed with ``SIGNOFF_OPTIONS=--record`` (``runs/r13_eco1_release_1_2.rst``).
Its verdict was SIGNOFF PASS for ``signoff/nlc_eco1.toml`` with 29 checks
passed, frozen among them. The steps after it passed: the worst-path table,
the variant check, the patched bench at BRANCHES = 2 and 3, the new run's
failure on the frozen RTL, the own checks on the ECO layout with their failure
cases, both equivalence proofs, and the views of the ECO layout with their
checks and the pin reach route. The sign-off command with ``--release`` then
ran on the same build at commit 5f1686e, which adds only the recorded figures.

.. list-table::
   :header-rows: 1
   :widths: 46 22 32

   * - Figure
     - Limit, plan or goal
     - Run 13
   * - Cells added, removed, moved by ECO 1
     - <= 10, 0, 0
     - 6, 0, 0
   * - Nets routed again
     - <= 50
     - 12
   * - Setup slack, every mode, SS with 5% OCV
     - >= 0
     - +26.6 ps
   * - Hold slack, every mode, FF
     - >= 0
     - +7.1 ps (the arm register; +12.3 ps elsewhere)
   * - Static IR drop at SS, VDD
     - 3 % (block share 2.0 %)
     - 1.42 % (8.9 mV)
   * - Power at the workload, SS
     - none
     - 104.0 mW, 56.2 mW of it in the macros
   * - Die, utilization
     - <= 34,000 um2, 63 %
     - 33,635 um2, 63.6 %
   * - Coverage of lines and branches, main bench alone
     - 90 %
     - 99.4 % and 99.0 %
   * - Mutants caught, main bench alone, all and control
     - 26 of 30, 14 of 20
     - 30 of 30, 18 of 20
   * - Router and DRC violations
     - 0
     - 0 and 0

Known weaknesses
----------------

Nothing is open in ``signoff/pending``, and no check is listed as missed.
The weaknesses below stand.

.. list-table::
   :header-rows: 1
   :widths: 35 65

   * - Item
     - Reason
   * - Sign-off reference netlist
     - files.synth is release 1.1's synthesized netlist with the ECO's edit,
       not the full resynthesis of the patched RTL, against which 114
       registers stayed undecided. The resynthesis guides the equivalence
       tool's proof of the ECO netlist against the patched RTL.
   * - Test of the protection
     - In the test modes the new cells, the gate's enable and the macro pins
       are constant, so no scan pattern tests them, and a fault that removes
       the protection would pass scan test. Only a functional write and read
       back shows it. No ATPG was run.
   * - Bench run scan_keep
     - At RTL it fails on 1.1 only through the STOREs it issues in test
       mode, since the RTL has no chains. One STORE meets the capture pulses
       only within a window of 8 to 12 shift edges, found by a sweep, and the
       run does not check it. The bench now holds 12 runs, the most that
       sign-off takes.
   * - ``test_mode`` edges
     - No timed simulation swept a ``test_mode`` edge across the clock. The
       entry rule keeps the store's enable low at the rise.
   * - Fab reset at the exit
     - The second stage of the fab reset synchronizer may hold chain data for
       one clk_fab edge after ``test_mode`` falls, as in 1.1. No simulation
       preloaded it.
   * - Hold of the arm register
     - 7.1 ps at FF, the lowest of the block (the next is 12.3 ps).
   * - Drop during a capture, two surviving mutants, per-branch ready and
       busy, BRANCHES = 2 and 3 (design and bench only), LEF without antenna
       data, bus column, scan_out in the bench, coverage exclusions
     - As for release 1.1 below.
   * - SLVT share and clock skew of 1.1
     - Traced in run 13. A swap back to LVT would save 0.30 mW and was not
       made.

Release 1.1
===========

Release 1.1 is the nlc block at BRANCHES = 1 on ASAP7, one flat level of
62,839 synthesized cells and 25 SRAM macros, signed off with power and
static drop at the slow corner (SS, 0.63 V, 100 C), as the locked limits now
name it. Release 1.0 passed sign-off with the drop taken at the typical
corner and gives 3.07 % on VDD at SS, over the 3 % limit (run 11). It stays
buildable from commit b80eaab.

Changes from 1.0
----------------

The changes are listed below.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Change
     - Reason and effect
   * - Each SRAM wrapper clocks its macro through a clock gate opened by the
       access enable, with ``scan_en`` as test enable
     - The macro's clock pin draws 1.345 pJ per edge whether enabled or not,
       101 mW for 25 macros. Power at SS fell from 203 to 104 mW. This is
       the second RTL change after the freeze (run 11).
   * - The gates sit at the macro clock pins in place of the leaf buffer and
       are sized to ICGx8DC in the layout
     - ICGx2 put the macro clocks 50 ps after their registers; ICGx8DC keeps
       them within the registers' arrivals (run 11).
   * - M8 and M9 supply mesh at 10.8 um per net, 21 supply pins per net
     - Halves the spans that set the drop, with no signal track taken. VDD
       drop at SS 1.63 % with the gates alone, 1.42 % with the mesh (run 11).
   * - Capture-mode bound and hold exception on ``scan_en`` extended to the
       gates' test enables
     - The gates are new scan_en endpoints. Their clock is stopped from the
       last shift pulse to the launch pulse.
   * - Timing models carry the block's derates in every arc, and shift-mode
       models at SS and FF are added
     - A chip timing the block from its models sees its sign-off timing; the
       chip must not derate the block's arcs again.
   * - Pin reach of the LEF abstract (``make views-reach``)
     - The router reaches all 1,582 signal pins from outside the outline with
       no violation.
   * - ``design2.json`` and ``design3.json`` generated from ``design.json``
       and checked (``make check-variants``)
     - The variants can no longer drift from the base description.
   * - Worst paths of each mode in the run record (``make worst-paths``)
     - Run 12 quotes them.
   * - Power and drop on the adapt run (``make signoff-adapt-power``)
     - The workload run leaves the capture macros idle; the adapt run
       captures and gives 1.43 % on VDD (run 11).

Figures
-------

The figures come from run 12, ``make signoff`` on a clean checkout of commit
9155ce5 with ``SIGNOFF_OPTIONS=--record`` (``runs/r12_release_1_1.rst``). Its
verdict was SIGNOFF PASS with 28 checks passed. The worst-path table, the
variant check, the bench at BRANCHES = 2 and 3, the project's own checks and
the equivalence proof passed after it. ``make signoff`` then stopped at the
check of the timing models (the listed miss below), and the view checks'
failure cases and the pin reach route passed when run on the same build. The
sign-off command with ``--release`` then ran on the same build at commit
12b5ac0, which adds only the recorded figures, and gave SIGNOFF PASS with 29
checks passed, the record check among them.

.. list-table::
   :header-rows: 1
   :widths: 46 22 32

   * - Figure
     - Limit or plan
     - Run 12
   * - Setup slack, every mode, SS with 5% OCV
     - >= 0
     - +26.6 ps
   * - Hold slack, every mode, FF
     - >= 0
     - +12.3 ps
   * - Static IR drop at SS, VDD and VSS
     - 3 % (block share 2.0 %)
     - 1.42 % (8.9 mV) and 1.25 % (7.9 mV)
   * - Share of the 3 % left for the chip grid
     - 1.0 % planned
     - 1.58 % (9.9 mV) on VDD
   * - Power at the workload, SS
     - none
     - 104.0 mW, 56.2 mW of it in the macros
   * - Die
     - <= 34,000 um2
     - 231.984 x 144.990 um, 33,635 um2
   * - Utilization
     - 63 %
     - 63.6 %
   * - SLVT share of instances
     - 35 %
     - 25.0 % (12.7 % in release 1.0)
   * - Insertion delay, worst, and skew in clk_smp and clk_acq
     - 380 ps, 60 ps
     - 338.3 ps, 38.2 ps and 5.3 ps
   * - Coverage of lines and branches, main bench alone
     - 90 %
     - 99.4 % and 99.0 %
   * - Mutants caught, main bench alone, all and control
     - 26 of 30, 14 of 20
     - 30 of 30, 18 of 20
   * - Router and DRC violations
     - 0
     - 0 and 0

The macro power is the fakeram Liberty's plus the specification's assumed
2 mW per 256x32 and 5 mW per 256x128, so power and drop are taken on more
macro current than the specification assumes.

Known weaknesses and listed misses
----------------------------------

Nothing is open in ``signoff/pending``. The weaknesses below still stand.

.. list-table::
   :header-rows: 1
   :widths: 35 65

   * - Item
     - Reason
   * - Drop during a capture
     - The static drop is taken on the mean power of a whole run. Neither the
       workload run (no capture) nor the adapt run (access share 0.022)
       isolates the 1,024 cycles of a capture, in which one bank of each row
       draws three times its idle current.
   * - Two surviving mutants
     - ``nlc_cdc_handshake.sv`` line 230 (the idle compare of the smp side
       stuck at 1) and ``nlc_smp_regs.sv`` line 254 (the access condition
       inverted). No legal sequence at the ports was found that shows them
       within a bench run, and the bars allow them.
   * - Clock gate test enable
     - Shift mode clocks every SRAM, and the shifting flops drive their
       enables, so stored calibration sets are lost after scan, as in 1.0.
       A mutant that holds a gate open would change power only, and no bench
       run could show it.
   * - BRANCHES = 2 and 3
     - Only the design and bench checks run at these values. Coverage,
       mutants, gate runs, equivalence and layout run at BRANCHES = 1 only.
   * - Per-branch ready and busy
     - The bench cannot delay one branch, so a fault that holds one branch's
       shadow_ready high or pass_busy low is not seen (run 08).
   * - Timing model check fails at SS (listed miss)
     - ``make check-views`` fails for ``nlc_func_SS.lib``: the hold of the
       sampled AHB inputs is 1.05 to 1.07 ps lower in the model than in the
       flat block, over the 1 ps tolerance, so ``make signoff`` stops at that
       step (run 12). The capture and shift models at SS differ by 0.92 ps at
       the same fab-domain inputs, and TT and FF by at most 0.41 ps. The hold
       tables are the router's own and the cause was not found. Hold is
       signed off at FF.
   * - Timing models
     - Checked at sampled ports, 0 clock slew and 5 fF only, within 1 ps or
       0.2 %. Minimum period and pulse width are not derated. Pin
       capacitances, limits and power were not compared, and only OpenSTA
       read the models.
   * - LEF abstract
     - It carries no antenna data, since the kit has no antenna rules. The
       pin reach route used straight wires at the pins' offsets on M2 to M7
       and did not join the M9 supply straps.
   * - Bus column
     - The soft blockage of the column holds buffers and small gates, where
       the plan keeps it free of logic.
   * - Scan
     - The bench does not read ``scan_out``, which the RTL ties low. The
       project's scan shift check flushes every chain on the layout netlist.
   * - Coverage exclusions
     - The ``nlc_correct`` exclusion assumes that BRANCHES = 2 and 3 reach the
       overflow arm, which was not measured.

Release 1.0
===========

Contents
--------

Release 1.0 is the nlc block at BRANCHES = 1, signed off on ASAP7 as one flat
level of 62,668 synthesized cells and 25 SRAM macros. It contains the items
listed below.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Item
     - Where
   * - RTL, one module per file
     - ``rtl/``, listed in ``rtl/files.f``
   * - Testbench with eleven runs, the OCC bench and the model vectors
     - ``tb/``, ``tests/cases/``
   * - Bit-exact reference model and its tests
     - ``model/``
   * - Constraints of the func, shift and capture modes, with the exception
       table
     - ``constraints/``
   * - Synthesis, scan, floorplan, power grid, placement, clock tree,
       routing, ECO and view scripts
     - ``flow/``, with the tool command lines in ``tools/``
   * - Sign-off configuration and locked limits
     - ``signoff/``
   * - The project's own checks and CI
     - ``checks/``, ``.ci/run``
   * - Specification, interface, integration notes, design review
     - ``doc/``
   * - Run records and the run table
     - ``runs/``

No database, GDS, netlist, SPEF or Liberty file is committed. Every view is
built from a clean checkout.

Views
-----

``make views`` builds the hand-off views from the ECO stage into
``build/views``, and ``make check-views`` checks each against the layout
(``make check-views-bad`` shows each check failing on a planted fault). ``make
signoff`` builds the layout, runs the sign-off command and then builds and
checks the views. The views are listed below.

.. list-table::
   :header-rows: 1
   :widths: 30 30 40

   * - View
     - File in build/views
     - Check
   * - GDS, merged
     - ``nlc.gds``
     - copy of the ECO stage's GDS, which sign-off's drc and lvs read
   * - LEF abstract
     - ``nlc.lef``
     - size, pins, layers, shapes and supply pins against the DEF
   * - Timing models, func at SS, TT and FF, capture at SS and FF
     - ``nlc_func_SS.lib`` and others
     - setup, hold and clock-to-output of 17 sampled ports per model against
       the flat block with the corner's SPEF, within 1 ps
   * - Netlists, without and with physical cells
     - ``nlc.v``, ``nlc_physical.v``
     - instances and cells against the DEF
   * - SPEF of each corner
     - ``nlc_SS.spef``, ``nlc_TT.spef``, ``nlc_FF.spef``
     - routed nets present
   * - Standalone SDC of each mode
     - ``nlc_func.sdc``, ``nlc_shift.sdc``, ``nlc_capture.sdc``
     - no sourced file, every budget a number equal to the limits

Signed-off figures
------------------

The figures come from run 10, ``make signoff`` on a clean checkout of commit
b80eaab with ``SIGNOFF_OPTIONS=--record`` (``runs/r10_release_signoff.rst``).
Its verdict was SIGNOFF PASS with 28 checks passed. The worst-path table, the
variant check, the bench at BRANCHES = 2 and 3, the project's own checks and
the equivalence proof passed after it. ``make signoff`` then stopped at the
check of the timing models (the listed miss below), and the view checks'
failure cases and the pin reach route passed when run on the same build. The
sign-off command with
``--release`` then ran on the same build at commit f5b2a76, which adds only
the recorded figures, and gave SIGNOFF PASS with 29 checks passed, the record
check among them.

.. list-table::
   :header-rows: 1
   :widths: 50 25 25

   * - Figure
     - Limit
     - Run 10
   * - Setup slack, every mode, SS with 5% OCV
     - >= 0
     - +19.7 ps
   * - Hold slack, every mode, FF
     - >= 0
     - +12.6 ps
   * - Die
     - <= 34,000 um2
     - 231.984 x 144.990 um, 33,635 um2
   * - Utilization
     - 63%
     - 63.1%
   * - Static IR drop, VDD and VSS
     - 3%
     - 2.78% and 2.45%
   * - Power at the workload, TT
     - none
     - 212 mW, 157 mW of it in the macros
   * - Coverage of lines and branches, main bench alone
     - 90%
     - 99.4% and 99.0%
   * - Mutants caught, main bench alone, all and control
     - 26 of 30, 14 of 20
     - 29 of 30, 18 of 20
   * - Router and DRC violations
     - 0
     - 0 and 0

Known weaknesses and listed misses
----------------------------------

Nothing is open in ``signoff/pending``. The weaknesses below are known, and
none is hidden by a waiver.

.. list-table::
   :header-rows: 1
   :widths: 35 65

   * - Item
     - Reason
   * - Three surviving mutants
     - ``nlc_adapt.sv`` line 786 (a bit of the conversion state stuck at 0 in
       the drain compare), ``nlc_cdc_handshake.sv`` line 230 (the idle compare
       of the smp side stuck at 1) and ``nlc_smp_regs.sv`` line 254 (the
       access condition inverted). No legal sequence at the ports was found
       that shows them within a bench run, and the bars allow them.
   * - IR drop share
     - The block uses 2.78% of the 3% limit, at the typical supply of 0.7 V.
       The drops of the block and the chip grid add, so the chip grid may
       drop only 0.22% at the workload, or the limit must be shared out
       again. At the slow corner's 0.63 V the same drop is 3.08%, and the
       drop at that corner was not computed.
   * - BRANCHES = 2 and 3
     - Only the design and bench checks run at these values (run 08 and
       ``make branches-bench``). Coverage, mutants, gate runs, equivalence and
       layout run at BRANCHES = 1 only, and both larger counts exceed what the
       sign-off command fits on one machine.
   * - Per-branch ready and busy
     - The bench cannot delay one branch, so a fault that holds one branch's
       shadow_ready high or pass_busy low is not seen (run 08).
   * - Timing models
     - The clock-to-output arcs leave out the block's 5% derate, which the
       top must apply to them as to its own cells. Pin capacitances, limits,
       power and clock-tree arcs were not compared with the layout. There is
       no model for shift mode or for capture at TT.
   * - LEF abstract
     - It blocks M1 to M9 over the whole outline and carries no antenna data.
       Whether a top's router reaches its pins was not tried.
   * - Bus column
     - The soft blockage of the column holds about 2,200 buffers and small
       gates (run 05), where the plan keeps it free of logic.
   * - Scan
     - The chain bits of each domain follow placement (*Seremban-NLC
       Interface*, section 9). The bench does not read ``scan_out``, which
       the RTL ties low. The project's scan shift check flushes every chain
       on the layout netlist.
   * - Variant design files
     - ``design2.json`` and ``design3.json`` copy ``design.json`` apart from
       the define, and nothing checks that they stay in step.
   * - Coverage exclusions
     - 17 of 683 points are excluded with reasons in ``signoff/nlc.toml``. The
       ``nlc_correct`` exclusion assumes that BRANCHES = 2 and 3 reach the
       overflow arm, which was not measured.
