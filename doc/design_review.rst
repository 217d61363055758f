===========================
Seremban-NLC Design Review
===========================

.. sectnum::

Findings
========

The plan was reviewed before design work by readers who had only the
requirements and the plan, and who worked concrete cases through it. The
findings of that review are DR-1 to DR-10. A second review of the plan found
SR-1 to SR-5. Each finding was fixed in the plan, which is now *Seremban-NLC
Specification*. Bench tests are runs of the top-level testbench with the test
named, and pass in the sign-off bench check at BRANCHES = 1 (run 05). Model
tests are in ``model/test_model.py`` and run records are in ``runs/``.

The findings are listed below.

.. list-table::
   :header-rows: 1
   :widths: 7 31 9 31 22

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - DR-1
     - A DC residual of +8 LSB is cancelled by one pass, but three passes over
       the same capture move a0 by 24 and leave -16, and with two branches
       adapting a0 one pass already overshoots.
     - serious
     - One pass per capture, a new capture only after the swap and a flush,
       a0 adapted in branch 0 only, and step sizes within the stability bound
       of the specification, section 5.4.
     - model tests of repeated passes and of two branches in one pass, bench
       ``+test=adapt`` (four closed-loop iterations, state and residual
       against the model). The bench runs at BRANCHES = 1, 2 and 3 in
       sign-off (runs 08 and 10).
   * - DR-2
     - With a 40-cycle round trip programmed as 40 valid cycles and
       ``smp_valid`` low for 10 cycles from cycle 10, input word n is paired
       with the error of word n+10.
     - serious
     - Error capture starts ``ERR_OFFSET`` clk_smp cycles after input word 0
       and then writes on ``err_valid``.
     - bench ``+test=capture_gaps``, captured words read back against the
       model and ``ERR_OFFSET`` from 0 to 5 and 15
   * - DR-3
     - With b[7] at 6,000, inputs within 1,600 of zero and a biased error,
       b[7] climbs past 8,191 and wraps to -8,192, so the thermometer code is
       no longer monotone.
     - serious
     - Breakpoints stay within ``B_LO`` and ``B_HI``, which act as fixed
       neighbours in the minimum-gap rule, and compares are 15 bits wide.
     - model test driving a breakpoint to both limits, bench
       ``+test=limits`` (state against the model, set taken after the swap)
   * - DR-4
     - A set load that writes set B into the shadow just after set A swapped
       in lets the compare and select copies take B while the FIR keeps A's
       taps for a whole block.
     - serious
     - The swap copies a ready shadow into the active set in one cycle, the
       lane copies load from the active set as the flag passes, and only a
       whole converted set is ever ready.
     - bench ``+test=swap_window``, a LOAD at every cycle offset of the
       window and STATE writes at 16 offsets, each block checked against
       one whole set
   * - DR-5
     - An smp write during ``rst_smp_n`` is never acknowledged and hangs the
       bus, and a store request still high after an smp reset runs again with
       reset values.
     - serious
     - Each side sees the other's reset, the fab side answers ERROR and drops
       its request during an smp reset, the smp side acts only on a request
       edge after its reset, and the minimum reset length covers a handshake.
     - bench ``+test=resets``, rst_smp_n in each cycle of a read, a write
       and a STORE
   * - DR-6
     - With a1 at 0 and all eight weights at 4,096 the top slope is 32,768,
       which wraps in 16 bits, and its intercept lies far outside 16 bits.
     - moderate
     - Slopes of 18 bits and intercepts of 19 bits, derived from the canonical
       range, with clamping, saturation and the ``CONV_SAT`` flag.
     - model test of the converter at the extreme states, bench
       ``+test=limits`` (``CONV_SAT`` against the model)
   * - DR-7
     - Slopes and intercepts written directly into the shadow swap in, and a
       later store writes a canonical state that does not describe the active
       set.
     - moderate
     - AHB writes only the canonical state and the taps, and every shadow set
       comes from the converter.
     - bench ``+test=cal``, a STORE after a LOAD reproduces the set
   * - DR-8
     - Shares of 60, 60 and 260 ps reach 380 ps before the 5% derate (399 ps
       after), while the OCC path is about 95 ps and a 200 um trunk about
       270 ps.
     - serious
     - One gate and one OR cell per OCC path, trunk on M6 and M7 with a
       double-spacing rule (ASAP7 has no wider clock wire rule), budget 40, 65
       and 255 ps (360 ps, 378 ps with derate).
     - clock tree check at SS with derate in every mode on the ECO layout,
       run 04: at most 322 ps (clk_acq through the shift leg), 259 ps for
       clk_smp in func, skew at most 19 ps
   * - DR-9
     - Counted from the clock pin, an east output register 380 ps into the
       tree misses its 300 ps budget by about 140 ps and the inputs fail hold
       by about 115 ps.
     - serious
     - Port budgets count from the mean clock arrival at the port registers,
       and the integration notes publish the insertion delay.
     - sign-off slack check with the port budgets in func, shift and
       capture at SS and FF, runs 03 and 04 (54 of 54 items pass),
       *Seremban-NLC Integration Notes*, section 3
   * - DR-10
     - 544 bus pins on M5 at two-track spacing need 52 um, but the column was
       36 um wide.
     - moderate
     - The column is 40 um wide and the pins alternate between M5 and M7,
       which gives 728 slots.
     - floorplan check of pin edges and layers in CI, run on every landing
       and shown to fail on a moved pin
   * - SR-1
     - Without fraction bits the floor of each update loses up to 1 LSB per
       sample, so a weight or breakpoint drifts by thousands of LSB over the
       8,192 updates of a pass.
     - serious
     - 13 fraction bits on every adapted quantity, breakpoint compares on the
       upper 14 bits, rounding only for reads, storage and conversion.
     - model test of drift over one pass, bench ``+test=adapt`` (state
       after each pass equals the model)
   * - SR-2
     - Branches that swap at different block boundaries run a block with one
       branch's new set and another's old set.
     - serious
     - One swap decision for all branches, taken only when every shadow is
       ready.
     - bench ``+test=swap_window`` (one whole set in every block), which has
       two and three sets to mix in the sign-off bench runs at BRANCHES = 2
       and 3 (runs 08 and 10)
   * - SR-3
     - A calibration load or state write during a capture makes the next pass
       apply the error measured with the old set to the new set.
     - moderate
     - A state write or ABORT cancels the capture or pass, and LOAD starts
       only from idle.
     - bench ``+test=swap_window`` (STATE write and ABORT cancel a capture
       and a pass, LOAD refused while busy) and ``+test=cancel`` (a write or
       ABORT that meets the conversion waits for its end)
   * - SR-4
     - After a gap in ``smp_valid`` the FIR history came from a cycle with no
       samples, so the first word after the gap is filtered with wrong
       samples.
     - serious
     - Samples are numbered by valid cycle and the history is held through
       gaps.
     - model test, bench ``+test=gaps`` and ``+test=workload`` (every word
       against the model's vector across gaps of 1 to 100 cycles)
   * - SR-5
     - An smp reset during an AHB read can clear the held read data after
       the acknowledge, which the fab side then returns with OKAY.
     - serious
     - The held address, data and response registers of the handshake are
       not reset and change only when a new request or response is loaded.
     - bench ``+test=resets``, rst_smp_n in each cycle of a read handshake
       (OKAY only with the correct data)

Macro clock gates and grid
==========================

Release 1.0 drew 3.07 % static drop on VDD at SS, over the 3 % limit. The plan
was changed so that each SRAM is clocked through its own clock gate and the
M8 and M9 supply mesh is drawn at half its pitch. The changed plan was
reviewed before the layout runs by a reader who had only the requirements and
the plan. The findings are GR-1 to GR-9, listed below, and each was fixed in
*Seremban-NLC Specification*. Runs 11 and 12 are the layout trials of the
change and the release sign-off.

.. list-table::
   :header-rows: 1
   :widths: 7 31 9 31 22

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - GR-1
     - The drop estimate used the standard cell density only, so it did not
       show that the new mesh lowers the drop of the capture rows, where a
       clocked 256x32 draws 27.3 uA/um2 with or without the gate.
     - serious
     - Macro currents with the access share of the workload, an estimate for
       both releases calibrated on the map of release 1.0, and the static
       analysis of gating alone and of gating with the new mesh before the
       release, with straps over the capture rows held back for a drop still
       above 12.6 mV.
     - run 11 (drop per rail and per region for each step), run 12
   * - GR-2
     - The M8 row fell from 1.9 to 0.5 mV with the same cuts and spans, so
       the total of 11.3 mV could not be traced.
     - moderate
     - The table was redone level by level for both releases from
       j r L^2 / 8 with the spans of each mesh, with vias left out and
       stated.
     - specification, section on the grid and drop; run 11
   * - GR-3
     - The density of 8.7 uA/um2 was that of 0.7 V; at 0.63 V it is
       9.67 uA/um2.
     - moderate
     - The table was redone at 9.67 uA/um2, and 19.3 uA/um2 for the rails
       and M5.
     - specification, section on the grid and drop
   * - GR-4
     - The block's 2.0 % share was not read from any run, and the corner of
       the sign-off drop was not stated.
     - moderate
     - The locked limits name SS for power and drop. The share is read per
       rail from the sign-off command's drop at SS, which no own script
       repeats.
     - run 12, integration notes on static drop
   * - GR-5
     - The gate's delay was not budgeted, so the macro clock could lag the
       registers that exchange data with it and take hold margin at the
       macro inputs.
     - moderate
     - The gate takes the place of the leaf buffer at the macro clock pin and
       is sized in the layout for the pin's 25 fF. ICGx2 took 90 ps and put
       the macro clocks 50 ps after the registers (run 11, first trial);
       ICGx8DC takes about 33 ps.
     - run 11 (arrivals at the macro clock pins and their registers), hold
       at the macro inputs in every mode in the sign-off timing of run 12
   * - GR-6
     - The 200 mW sizing left out the clock pin energy and counted 26
       macros.
     - minor
     - The sizing counts 25 macros and 4.04 mW for each of the 7 that can be
       clocked at once, 181 mW at the gated peak, a margin of 10 %.
     - specification, section on the grid and drop
   * - GR-7
     - Data and address pin energy was left out of the macro currents.
     - minor
     - It is stated (at most about 0.4 mW per macro) and counted by the
       workload. No hold logic was added at the closed banks.
     - power of runs 11 and 12
   * - GR-8
     - The 25 gate test enables are new scan_en endpoints in capture mode,
       outside the bound that covers the scan enables.
     - minor
     - The capture-mode bound on scan_en and its hold exception now name the
       gates' test enables, with the reason that their clock is stopped
       from the last shift pulse to the launch pulse.
     - sign-off checks of constraints and exceptions in run 12, bench
       assertion of the OCC wait
   * - GR-9
     - The text gave 22 supply pins per net and did not locate the worst
       point.
     - minor
     - The pin count is read from the layout and the worst point is located.
     - integration notes, supply and grid

Calibration store through scan test (ECO 1)
===========================================

Release 1.2 keeps the calibration sets through scan test, as an ECO on the
layout of release 1.1. The changed plan (the RTL change, the specification
text and the layout and test plan) was reviewed before the layout runs by a
reader who had only the requirements and that plan. The findings are EC-1 to
EC-12, listed below. The plan reviewed relied on a four-step exit from test
mode, with a capture under reset to clear the store's registers. EC-1 and
EC-3 changed it: the arm register now keeps the macro closed until the first
domain reset after test mode, and the exit is the usual one. Run 13 is the
ECO and its sign-off.

.. list-table::
   :header-rows: 1
   :widths: 7 31 9 31 22

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - EC-1
     - The sets survive only if the tester ends with a capture under reset.
       A normal pattern end lowers ``test_mode`` with the registers that
       drive the macro still holding chain data, and the first functional
       edges can write with them.
     - major
     - An arm register, kept off the chains, closes the macro from the rise
       of ``test_mode`` until the first edge at which the domain reset is
       asserted after its fall. That edge also clears the store's enable
       and write registers. The exit is the usual one.
     - bench ``+test=scan_keep`` on the RTL and, through gate simulation,
       on the resynthesized and ECO netlists (run 13)
   * - EC-2
     - A STORE running when ``test_mode`` rises is cut, and an asynchronous
       rise could cut a gated clock pulse.
     - major
     - The entry rule is stated: ``test_mode`` rises only after the resets
       have been low for 80 ns, so the enable is low, and the host waits for
       the sequencer to be idle before a test.
     - specification and interface text; no timed simulation of a
       ``test_mode`` edge against the clock was run
   * - EC-3
     - The exit relied on the reset style, the reset path in test mode and
       the OCC trigger, which the plan did not state.
     - major
     - With the arm register the store no longer depends on a capture under
       reset. The reset style and the OCC are described in the
       specification, sections Resets and Modes and test.
     - scan shift check and OCC netlist check on the ECO netlist (run 13)
   * - EC-4
     - One clk_shift pulse in the exit cannot clear both stages of the fab
       reset synchronizer.
     - moderate
     - The exit no longer gives that pulse. The fab domain is reset by the
       80 ns of the bring-up, as before.
     - not simulated with preloaded synchronizer stages
   * - EC-5
     - The test could pass without exercising the case, since the 1.1 RTL
       fails from the shift alone, and it had no run without the capture
       under reset.
     - moderate
     - The new run issues a STORE over AHB-Lite in test mode and leaves test
       mode by the usual sequence. Cover points and half-fix mutants were not
       added, because with the arm register a half fix changes only power.
     - the new run fails on the frozen RTL and passes on the patched RTL and
       netlists (run 13)
   * - EC-6
     - A proof with ``test_mode`` held at 0 would pass against the frozen
       RTL too.
     - moderate
     - Both proofs hold only ``scan_en`` at 0. The proof against the frozen
       RTL must find a difference.
     - equivalence proofs of run 13
   * - EC-7
     - No structural test covers the new cells, the gate's enable or the
       macro pins in test mode, so a fault that removes the protection
       passes scan test.
     - moderate
     - None in this ECO. The macro and the protection are tested only by a
       functional write and read-back.
     - listed as a weakness in the release notes
   * - EC-8
     - The slack of the enable path and the limits on the new nets were not
       quoted.
     - moderate
     - The ECO stage reports the slack to the gate's enable, the macro's
       ``ce_in`` and the arm register before and after, and sign-off checks
       slew, capacitance and fanout.
     - run 13
   * - EC-9
     - Replaced fillers could be decaps, pin access could force more
       rerouting, and a driver could be left without load.
     - minor
     - The fill holds no decap. The new cells take filler runs of exactly
       their width, eleven nets are routed again, and no cell loses its last
       load.
     - ECO stage report and the [frozen] figures of run 13
   * - EC-10
     - The outcomes of STORE, LOAD and memory reads in test mode, and the
       state after a test, were not stated.
     - moderate
     - They are given in *Seremban-NLC Interface*, section 9.5.
     - interface text
   * - EC-11
     - The excerpt of the plan was garbled, and the exit sequence was given
       twice.
     - minor
     - The sequence is given once, in *Seremban-NLC Interface*, section 9.5.
     - documents
   * - EC-12
     - Scan flops on the gated clock, BRANCHES above 1, the identity of the
       rebuilt 1.1 layout and the views were not covered.
     - minor
     - No flop sits on the gated clock. The ECO stage finds each branch by
       name. The rebuilt DEF and netlist are checked against run 12's sums,
       and the views are written from the ECO layout.
     - scan shift check, ``make eco1-start``, view checks (run 13); the
       layout at BRANCHES = 2 and 3 was not built

Spare cells (layout revision B)
===============================

Layout revision B carries spare cells for a later change in metal alone. The
plan of the spares (specification, section Spare cells, with the floorplan
it sits in) was reviewed before the layout runs by a reader who had only the
requirements and that plan. The findings are SP-1 to SP-12, listed below.
Run 14 is the development of revision B's layout, and run 16 its sign-off.

.. list-table::
   :header-rows: 1
   :widths: 7 31 9 31 22

   * - Finding
     - Failing case
     - Severity
     - Fix or reason for none
     - Test or run
   * - SP-1
     - The clock section still budgeted 378 ps of insertion and 60 ps of
       skew, against revision B's aims of 338.3 ps and 30 ps, with 126
       spare flop sinks added.
     - major
     - The clock section states the aims of revision B. The tree builder
       is given 25 ps of skew with its routing reserve, and the SRAM gates
       are placed before the tree so that it balances the macros.
     - clock tree check in every mode, runs 14 and 16
   * - SP-2
     - An enable on a wide register needs a hold mux and inverters for every
       bit, and the set has no spare clock gate.
     - major
     - Not covered, and stated so. A spare clock gate would be a new sink of
       the tree in every group, and a metal change that moves clock pins
       needs the tree to be timed again anyway.
     - specification text
   * - SP-3
     - The load-enable recipe toggles, because SDFHx1 has only QN.
     - moderate
     - The recipes count the inverter from QN back to the mux, and the group
       holds two inverters.
     - specification text
   * - SP-4
     - The check could pass with a whole group missing, since the count and
       the reach still hold, and a used spare would fail it later.
     - moderate
     - The placement stage writes the group list, and the check finds every
       spare of every listed group by name. A later layout gives the check
       the list of used spares.
     - ``check-spares`` and its failure cases, run 16
   * - SP-5
     - The tile rule could put groups in the bus column, far from logic.
     - moderate
     - Tiles over the column hold too few cells for a group away from its
       two bands. The groups in the column come from the bands (acq flops)
       or from the reach rule, at registers that lie there.
     - group list and picture of run 14
   * - SP-6
     - An unscanned spare flop holds an uncontrolled value in capture, and
       joining it to a chain adds an inversion.
     - moderate
     - A change that uses a spare flop must join it to its domain's chain in
       metal, make the patterns and the shift simulation's expected data
       again, and time the new links for hold.
     - specification text; the next change
   * - SP-7
     - The equivalence check had no rule for the spare flops.
     - moderate
     - Unused spares drive nothing and add no compare point. A change must
       map each new register to its spare flop.
     - equivalence proof of run 16
   * - SP-8
     - Five to eight groups within 40 um holds only in the lane band.
     - moderate
     - The reach is stated by area. Outside the lane band a wider change
       takes wires over the macros.
     - specification text
   * - SP-9
     - A new crossing needs two abutting flops of the receiving domain and
       a synchronizer cell that the crossing checks expect.
     - moderate
     - Crossing changes are outside the set, and stated so.
     - specification text
   * - SP-10
     - The 30 um reach rested on legalization moving a group a few um, and
       the count had no cap.
     - minor
     - The check measures the reach in the legalized layout and holds the
       count to 1 to 2 %. Outside that band the tile size changes.
     - ``check-spares``, run 16
   * - SP-11
     - The utilization quoted for release 1.1 did not follow from the
       areas given.
     - minor
     - Revision B's utilization is quoted from its own layout, spares and
       ties included.
     - vt_utilization check, run 16
   * - SP-12
     - The requirements count 26 macros, the floorplan 25.
     - minor
     - The block is built with BRANCHES = 1, which has 25 macros (24 capture
       macros and one calibration macro). 26 is the count at the planned
       BRANCHES = 2.
     - none needed

Output clamp flag (ECO 2)
=========================

Release 2.1 adds ``STATUS[9]`` (COR_SAT) and ID version 2 in metal alone, from
the spares of layout revision B. Before any layout work the plan of the change
(its logic gate by gate, the spares taken, the new paths and their timing, the
scan join, the frozen table and the equivalence mapping) was reviewed once by
a reader who had only the requirements and that plan. The findings are CS-1
to CS-10, listed below. Runs 17 and 18 are the ECO's layout and sign-off
(both on the same ECO layout).

.. list-table::
   :header-rows: 1
   :widths: 7 31 9 31 22

   * - Finding
     - Failing case
     - Severity
     - Fix or reason for none
     - Test or run
   * - CS-1
     - The plan found its tapped decode nets by uniform random vectors. An ID
       read (HADDR 0 and six control terms) is hit about 10^-7 times in
       16,384 vectors, so a net that is never 1 would match, and a decode of
       a neighbouring address would match the STATUS read as well.
     - major
     - The queries steer three quarters of the vectors to the decode, a third
       of those one address bit away. With them the STATUS read decode that
       the plan had taken also decodes 0x1000, 0x100C and 0x1018, and the ID
       pair decodes FAB_STATUS too. The STATUS read is now taken as a pair of
       nets (NOT first AND second), and the ID read as the local read AND the
       old bit 8, each checked over every vector, and the equivalence proof
       covers the result.
     - plan script (make eco2-plan), equivalence proof, run 17
   * - CS-2
     - With an asynchronous reset in the RTL, a reset pulse between two
       clk_smp edges clears the RTL flag but not the spare flop, which has no
       reset pin.
     - none
     - Not a fault. Every register of the design resets synchronously from its
       domain's synchronized reset (the kit's scan flops have no
       asynchronous reset), and the patch writes ``cor_sat_flag`` the same
       way, as bits 6 to 8.
     - equivalence proof, run 17
   * - CS-3
     - The lane gates were placed by the lane's difference register, up to
       57 um from the tapped nets, which drive the clamp select of that
       register with +23.6 ps of slack in run 16.
     - medium
     - Each lane's gates go to the group nearest the drivers of its two
       tapped nets, and only the gate's own output runs to the flag flop. The
       stage reports every difference register's slack before and after.
     - stage report (touched paths), sign-off timing, run 17
   * - CS-4
     - Tapping the QN of ``difference_valid`` with about 107 um of wire slows
       every existing path from that register.
     - medium
     - A spare BUF in the group beside the register drives the long wire, so
       the register's net gains one short stub.
     - stage report, sign-off timing, run 17
   * - CS-5
     - A new scan link (the new flop's QN to the next flop's SI) is a short
       wire between two leaves of the tree, and the ECO can add no hold
       buffer.
     - medium
     - Each new flop lies on the course of the link that it splits (detour
       under 4 um), so the links keep their length. The new links are timed
       for hold at FF in shift mode by the stage and by sign-off.
     - stage report, sign-off timing (shift, FF), run 17
   * - CS-6
     - The bench list missed a STATUS access in the first cycle after the smp
       reset, a fab reset alone while COR_SAT is 1, and minimum-length
       resets.
     - medium
     - See the bench run ``cor_sat`` in the testbench description for the
       cases that it covers.
     - bench run cor_sat
   * - CS-7
     - A byte or halfword read of ID would still return version 1.
     - none
     - Not a fault. Every access that is not a word is answered with ERROR
       (*Seremban-NLC Interface*, section AHB-Lite slave), so no sub-word read returns ID.
     - bench run ahb
   * - CS-8
     - The event path's estimate left out the driver resistance of the long
       nets, and the lane 0 flag reaches the AOI21 through three nets of
       about 109 um.
     - minor
     - The path is timed with extracted wires by the stage and by sign-off.
       The bound of four cycles would allow one more register stage if it
       failed.
     - sign-off timing, run 17
   * - CS-9
     - The plan's count of nets with new pins added up to 98, not 125.
     - minor
     - The stage counts them (105 in run 17), and the sign-off figure
       ``nets_rerouted`` is held to 160.
     - sign-off goals, run 17
   * - CS-10
     - Nets of about 100 um end on minimum spare gate inputs, and no diode can
       be added.
     - minor
     - None possible in metal alone: no diode can be added. The kit has no
       antenna rules, so the router's antenna check after the stage reports
       nothing and sign-off's antenna check does not apply. The nets stay
       unchecked for antenna faults, which the release notes list.
     - stage's antenna report and sign-off (not applicable), runs 17 and 18

Two-branch derivative NLC-B2
============================

NLC-B2 is built in two levels, with the branch hardened as a partition and
placed twice (*Seremban-NLC Specification*, section Two-branch derivative
NLC-B2). That plan was reviewed before design work by readers who had only the
requirements and the plan. The findings are DB-1 to DB-4, listed below, and
each was fixed in the plan. Run 19 holds the trial syntheses and floorplans of
both levels, run 20 the column floorplan of the top and the partition's
first sign-off run, and run 21 the top's layout on the same floorplan and
its first sign-off run. The tests and runs that have not run yet are
named as such.

.. list-table::
   :header-rows: 1
   :widths: 7 31 9 31 22

   * - Finding
     - Failing case
     - Severity
     - Fix or reason for none
     - Test or run
   * - DB-1
     - Two partitions of 168 x 85.1 um, each holding its 16.72 x 84 um
       calibration SRAM, fill 170.2 um of a 176 um core. M7 over them is
       vertical and M8 and M9 carry supply, so about 190 nets (delay-matched
       samples, capture and register paths, clock branches) must cross
       168 um inside the two bus stage bands, 5.8 um tall in all, beside
       the 1,088 bus flops. A 5 um channel makes the core 181 x 290 um at
       58.7 %.
     - serious
     - The calibration stores and their SRAMs stay at the top. The
       partition is logic alone, 74 um high, and a channel of about 20 um
       between the copies carries the west-to-east nets. Scan pins go on the
       west or east edge.
     - Trial floorplan of both levels, run 19: the partition is 178.794 x
       73.980 um, and the top places both copies with the 20 um channel
       (stack 181.16 um of a 205.2 um die). In run 20 the top's column
       floorplan, with a 21.06 um channel, routed with no overflow in global
       route and no violation in detailed routing, the 544 bus nets on M7
       over the partitions. Its outline is larger than the rule's
       (specification, section Utilization and outline).
   * - DB-2
     - With the input port register at the top and a register at every
       partition input, the estimate path has 13 register stages and a
       latency of 13, so the band combiner is off by one cycle (8 samples),
       while a latency goal of at most 14 still passes. Unregistered
       inputs would put up to 100 um of route in front of the FIR products,
       the flat block's worst path (+23.6 ps).
     - serious
     - The partition input register joins the stage table, the east
       transport stage is removed and the delay line grows by one stage, so
       the latency stays exactly 12 at every ``BRANCHES`` value.
     - Bench assertion of a latency of exactly 12 cycles, run at
       ``BRANCHES`` 1, 2 and 3 in the sign-off bench check. It passed at all
       three in trial bench checks of the derivative's RTL
       (``bench_latency_cycles`` = 12), which have no run record yet.
   * - DB-3
     - With ``scan_en`` registered inside each copy, the last shift edge
       leaves it high in the copy while the OCC sends the launch pulse, so
       about 8,000 flops of each copy shift instead of launching, and every
       expected capture response in the copies is wrong. A registered
       ``test_mode`` at clock gates fails alike.
     - serious
     - ``clk``, ``rst_n``, ``scan_en``, ``scan_in`` and ``scan_out`` are not
       registered at the partition boundary, and ``scan_en`` keeps the flat
       block's bounded path and written exception in capture mode. The
       partition has no ``test_mode`` pin, because nothing in it reads test
       mode.
     - Scan shift simulation through every chain of the linked netlist, and
       the OCC and capture bench on the derivative's layout netlist. Neither
       has run yet.
   * - DB-4
     - The top routes the 544 bus nets south to north on M7 over the
       partitions. A partition whose router uses M7 for long nets passes its
       own sign-off, and its abstract then blocks M7 over 168 um, where the
       bus cannot jog to the side blocks.
     - moderate
     - The partition keeps its signals on M1 to M6 by its flow settings, and
       the floorplan check holds each level to its layers and fails
       otherwise. The locked limits keep the statement of work's M7 for
       signals and name M7 as the partition's top supply layer, below the
       top's M8 and M9 mesh.
     - Floorplan check on the partition's routed layout, with a failure case,
       and the top's route of the bus. Neither has run yet.

Review of the derived floorplans and budgets
--------------------------------------------

Before the routed layouts of record, the derivative's section of the
specification, with run 19's derived outlines and budgets, was reviewed once by
one reader who had only the statement of work and the specification. The
findings are DB-5 to DB-12 below.

.. list-table::
   :header-rows: 1
   :widths: 7 31 9 31 22

   * - Finding
     - Failing case
     - Severity
     - Fix or reason for none
     - Test or run
   * - DB-5
     - At the rule's outline the core is 283.392 um wide, and the partition
       takes 178.794 um of it, which leaves 104.6 um for both side blocks. A
       row of three back-to-back capture pairs needs 68.5 um, so the two
       sides need 137 um. The trial outline of run 19 therefore holds
       31,457 / 66,223.5 um2 = 47.5 %, against 63 %.
     - serious
     - The capture macros stand in columns of back-to-back pairs, four pairs
       high (172.3 um within the 176.3 um core), and the top is drawn at the
       rule's outline.
     - Run 20. At the rule's outline (288.576 x 180.360 um, 63.2 %
       placed) the columns failed global route with 3,437 overflowed edges.
       The committed outline of 294.624 x 184.140 um holds 59.9 % placed and
       60.7 % final. The utilization check over both levels gives 60.92 %
       on run 21's layout of the same outline, a miss of the 63 % by 2.1
       points, which stands.
   * - DB-6
     - Copy 1 at y = 111.26 um lies on no row (408.07 rows), no M4 track
       (2,317.9) and no M6 track (1,738.4), so its 664 west and east pins are
       off the top's tracks, while copy 0 at 17.28 um is on all three grids.
     - moderate
     - The partition origins are snapped to 8.64 um in y, the common
       multiple of the row height and the M4 and M6 pitches, and to 1.728 um
       in x.
     - The top's floorplan script places the copies at (58.752, 8.640) and
       (58.752, 103.680) um in run 20, on the grid. The floorplan check of
       the top has not run on the column layout yet.
   * - DB-7
     - The budget split leaves no room for the 5 % derates: with the top
       using its 300 ps to the partition inputs and the partition using its
       346.6 ps, the path needs 676.6 ps against 646.6 ps. At the outputs the
       stage-9 branch-sum adder lies on the top's side of the path.
     - moderate
     - No change of the budgets. The budgets bound each side's share for its
       own sign-off, but the top's sign-off times every boundary path whole,
       through the partition's models, which carry its derates, and the flat
       timing check times it through both netlists and parasitics. A path that
       does not fit fails there. The partition's boundary paths use little of
       their share: its input registers sit at the pins, and its outputs leave
       registers.
     - The top's sign-off (slack in every mode and corner) and the flat timing
       check over both levels, run 21. Both miss setup in capture mode at SS
       (-275.0 and -274.9 ps) on the ``scan_en`` paths to the first bus
       stage, which are no boundary paths. No boundary path fails.
   * - DB-8
     - Each level can meet 60 ps alone, with its registers within 30 ps of
       its own mean, and the partition's clock pin balanced to within about
       10 ps by its model, which together spread 70 ps.
     - moderate
     - Shares: 30 ps inside the partition, 20 ps over the top's registers and
       the balanced partition pins, 10 ps for the model and the copies. The
       clock tree check over both levels holds the whole 60 ps.
     - Clock tree check over both levels, every mode, SS. The top's flow
       report of run 21 gives 32.5 ps between the late arrivals over both
       levels (64.2 ps from the earliest early to the latest late).
   * - DB-9
     - The partition's scan_in and scan_out budgets of 4 ns count from clk_smp
       in capture mode (-3.35 ns of slack), and in shift mode the block's own
       4 ns leaves no time for the top's route to copy 1's west edge.
     - moderate
     - Already in the partition's constraints: at speed the chain ends are
       bounded by one clk_shift period, with the reason written beside the
       bound. In shift mode the top times each route from its scan port through
       the partition's model to the first flop, against the block's own 4 ns.
     - Partition sign-off (constrained, exceptions, slack), the top's sign-off
       in shift mode.
   * - DB-10
     - The two levels take the whole 3 % (2.0 % and 1.0 %), and release
       2.1's plan had kept 1.0 % of the chip's drop outside the block.
     - moderate
     - None in the limits. The statement of work sets 3 % per rail for the
       block, from its supply pins, and the locked shares add up to it. The
       integration notes give the measured drop of each level, so that the
       chip's grid budget can be drawn from it.
     - Drop of each level in its sign-off, and their sum in the own check.
       Run 21: 1.08 % at the top and 0.64 % in the partition, 1.72 % in
       sum.
   * - DB-11
     - The partition's drop is taken from its whole M7 straps, which treats
       them as ideal along their length, while the top feeds them only where
       its M8 crosses, every 10.8 um per net. About 0.1 % is counted by neither
       level.
     - minor
     - Accepted as a known gap of the method. It is listed among the
       weaknesses, with the estimate.
     - None.
   * - DB-12
     - The top tree reaches 1.7 times release 2.1's distance from the OCC,
       and the partition tree gets 140 ps on M1 to M6 alone, with 7 ps of
       margin on 380 ps.
     - moderate
     - A trial tree on both levels before the layouts of record: the
       partition's tree measured 119.7 to 150.0 ps at SS with the derates
       (run 19). The top's tree is built to the partition's insertion delay,
       and the clock tree check over both levels holds the 380 ps.
     - Run 21, the top's final clock report at SS with the derates, the
       partitions timed by their models: 144.0 and 145.7 ps at the
       partition clock pins, at most 300.6 ps at a register in func and
       301.3 ps in shift, against 380 ps.
