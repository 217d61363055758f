Run 13: ECO 1 on the layout of release 1.1, and release 1.2
==========================================================

Release 1.1 clocked the calibration macro through a gate whose test enable
was ``scan_en``, and in shift the chain data drove its enable, write, address
and data, so a scan test wrote over the 64 stored sets. ECO 1 closes the
macro while ``test_mode`` is high and until the first domain reset after it
(*Seremban-NLC Specification*, section Modes and test). rtl/ and tb/ stay as
release 1.1 froze them: the RTL change and the new bench run are patches in
``eco/`` that make applies to copies under ``build/eco1``.

``make signoff`` ran on a clean clone of commit 76575ed, with ``build/``
linked to an empty folder::

    make signoff NUM=8 SIGNOFF_JOBS=12 SIGNOFF_OPTIONS=--record

It rebuilt release 1.1's routed database from the frozen RTL and scripts,
found its DEF and netlist equal to run 12's by their sums
(``make eco1-start``), applied ECO 1 as a scripted stage, and signed off the
ECO configuration (``signoff/nlc_eco1.toml``). The frozen configuration
(``signoff/nlc.toml``) was not run again: its layout is run 12's byte for
byte. The record is commit 5f1686e, which adds only the recorded figures.
A release run on the same build at that commit::

    signoff run signoff/nlc_eco1.toml -j 10 --release --out build/signoff/release

was stopped after 38 minutes, with its first 21 checks passed, so that run
13b below could have the cores; run 13b applies the release bars itself.

The change
----------

The plan that was reviewed relied on a capture under reset before
``test_mode`` fell, to clear the store's enable and write registers. Findings
EC-1 and EC-3 of the review (*Seremban-NLC Design Review*, section
Calibration store through scan test) showed that a normal pattern end would
not do that. The arm register was added instead: a plain flop on the store's
clock, kept off the chains, that takes ``~test_mode & (armed | ~rst_n)``. The
macro's ``ce_in`` and its gate's enable are ``ram_enable & armed &
~test_mode``, and the gate's test enable is tied low.

The layout stage (``flow/eco1.tcl``, with the edit in
``flow/eco1_edit.tcl``) reads the database of ``build/flow/eco``, adds six
cells and places each in a run of filler cells of exactly its width, nearest
to its target, so that no start cell moves. It destroys the wires of the nets
whose pins changed (11) and routes them with the incremental global route and
``detailed_route``, which finished in 8 s with no violation. Sign-off counts
12 nets rerouted, so the router also moved one neighbouring wire. The picture below shows the cells and the wires of their
nets (``make eco1-picture``, ``runs/r13_eco1_region.png``).

.. image:: r13_eco1_region.png
   :width: 60 %

.. list-table:: New cells
   :header-rows: 1

   * - Cell
     - Function
     - Place (um)
   * - ``g_branch[0].u_cal_store.cal_armed`` (DFFHQNx1)
     - arm register, on the enable register's clock leaf
     - 165.348, 53.190
   * - ``eco1_cal_aoi_0`` (AOI21x1)
     - its next state
     - 165.348, 52.920
   * - ``eco1_reset_inv`` (INVx1)
     - the reset synchronizer's second stage, from its QN
     - 165.888, 52.920
   * - ``eco1_cal_nor_0`` (NOR2x1)
     - ``armed & ~test_mode``
     - 186.462, 91.530
   * - ``eco1_cal_and_0`` (AND2x2)
     - the macro's ``ce_in`` and the gate's enable
     - 186.138, 91.530
   * - ``eco1_cal_tie_0`` (TIELOx1)
     - the gate's test enable
     - 197.478, 142.560

The stage's report gave the slack of the touched paths before and after
(extracted, in ps):

.. list-table:: Touched paths, functional mode
   :header-rows: 1

   * - Endpoint
     - Setup SS, before
     - Setup SS, after
     - Hold FF, before
     - Hold FF, after
   * - Gate enable (ENA)
     - 225.3
     - 178.7
     - 126.4
     - 121.9
   * - Macro ``ce_in``
     - 284.7
     - 237.5
     - 39.4
     - 36.6
   * - Arm register D
     - new
     - 446.2
     - new
     - 8.1

In shift and capture mode ``test_mode`` is 1 by case analysis, so these ends
are constant and untimed, and the macro has no clock. The sign-off timing of
the arm register's hold at FF is 7.1 ps, from the second stage of the reset
synchronizer through the inverter and the AOI21. No exception was added.

Sign-off
--------

The verdict lines of the recorded run were::

    PASS  frozen       7 of 7 items passed, 458 s
    PASS  equiv        6 of 6 items passed, 338 s
    PASS  rtl          7 of 7 items passed, 1692 s
    PASS  gatesim      24 of 24 items passed, 1966 s
    PASS  goals        7 of 7 items passed, 0 s
    SIGNOFF PASS nlc-eco1: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
    figures: ... synth_cells=62970 die_area_um2=33635 core_area_um2=32826 cell_area_um2=10862
    power_mw=103.98 period_ns=0.6666 setup_slack_ns=0.026574 hold_slack_ns=0.007094
    timed_endpoints=89049 exceptions=34 excepted_endpoints=48748

The [frozen] figures of the run, against the goals of
``signoff/nlc_eco1.toml``, and the main figures against run 12 are listed
below. The frozen check kept ports, pins, pin order, outline, placement and
clock tree; its one entry is the arm register, a new sink on the leaf net of
the store's enable register. The 24 filler cells that the new cells replaced
are not counted as start cells.

.. list-table:: [frozen] figures
   :header-rows: 1

   * - Figure
     - Goal
     - Run 13
   * - cells_added
     - <= 10
     - 6
   * - cells_removed
     - 0
     - 0
   * - cells_moved
     - 0
     - 0
   * - cells_resized
     - none
     - 0
   * - nets_rerouted
     - <= 50
     - 12

.. list-table:: Run 12 and run 13
   :header-rows: 1

   * - Figure
     - Run 12 (release 1.1)
     - Run 13 (release 1.2)
   * - Verdict
     - SIGNOFF PASS, 28 checks
     - SIGNOFF PASS, 29 checks (frozen added)
   * - Setup slack, SS
     - +26.6 ps
     - +26.6 ps
   * - Hold slack, FF
     - +12.3 ps
     - +7.1 ps (the arm register; next +12.3 ps)
   * - Power at the workload, SS
     - 103.98 mW
     - 103.98 mW
   * - Static drop at SS, VDD
     - 1.42 % (8.92 mV)
     - 1.42 % (8.92 mV)
   * - Cell area, utilization
     - 10,861 um2, 63.62 %
     - 10,862 um2, 63.62 %
   * - Placed cells, registers
     - 74,383, 11,954
     - 74,389, 11,955
   * - Timed endpoints
     - 89,327
     - 89,049 (the calibration macro's inputs are untimed in the test
       modes, where it has no clock)
   * - Excepted endpoints
     - 48,750
     - 48,748 (the gate's test enable is tied low)
   * - Coverage, lines and branches, main bench alone
     - 99.4 %, 99.0 %
     - 99.4 %, 99.0 %
   * - Mutants, all and control, main bench alone
     - 30 of 30, 18 of 20
     - 30 of 30, 18 of 20 (the same two survivors)
   * - Router and DRC violations
     - 0 and 0
     - 0 and 0


Equivalence
-----------

The patched RTL was resynthesized with the script of release 1.1
(``make eco1-synth``). The change moved the synthesis elsewhere too: 64,980
cells against 62,989, with the products of the segment evaluator in another
form. Against that netlist as files.synth, the sign-off equivalence check
left 114 registers of lane 1 of the segment evaluator (``high_part`` and
``low_part``) undecided at its fixed conflict limit (run 13a, 2,128 s), and a
larger patience did not change the limit. files.synth is therefore release
1.1's synthesized netlist with the ECO's edit (``make eco1-netlist``, the same
``flow/eco1_edit.tcl``), against which equivalence passed in 150 s. The
resynthesis is used where its form does not matter:

- The equivalence tool proved the ECO netlist equal to the patched RTL, with
  the resynthesis's stages as hints (``make eco1-eqcheck``; only ``scan_en``
  held, ``test_mode`` free).
- Against the frozen RTL the proof fails (``make eco1-eqcheck-frozen``): the
  tool finds no relation between the registers, because of the added arm
  register, and ends with no proof (exit 2).
- The sign-off rtl check against the frozen RTL (``make eco1-rtl-frozen``)
  names the change::

      fail registers: 1 of 11983 registers' next states differ from the RTL: g_branch[0].u_cal_store.u_ram.u_clock_gate.u_cell
      fail macros: 1 of 1171 macro inputs differ from the RTL: g_branch[0].u_cal_store.u_ram.u_macro/ce_in

The new bench run
-----------------

``+test=scan_keep`` writes every word of the 64 sets, enters test mode, shifts
random data into all 32 chains for three rounds of 450 cycles with captures
on both OCCs, issues a STORE over AHB-Lite in each shift (one of them still
writing at the capture pulses), leaves test mode after a last capture with
the resets high, reads back every word and corrects two blocks with a loaded
set at 12 cycles latency and one word per cycle. On the frozen RTL with the
patched bench (``make eco1-bench-frozen``) it fails alone::

    FAIL  bench        17 of 18 items passed
        fail run/test=scan_keep: ... ERROR after scan test: set 0 branch 0 word 0 read 0..0, stored 0..050e2f8607d00
    ERROR after scan test: 12 of 256 calibration words changed, in sets 0 22 63

On the RTL it fails through the STOREs, since the RTL has no chains. On the
netlists the gate runs of sign-off shift real chain data, from three random
starts and from all ones.

Steps after the sign-off command
-------------------------------

In run 13 the steps after the sign-off command ran in four groups side by
side. Three passed (excerpts)::

    PASS worst_paths: 18 paths from build/signoff/nlc-eco1 in build/paths/worst_paths.rst
    PASS design2.json / design3.json: equal to the output of design_variant.py from design.json
    BRANCHES=2: design 14 of 14, bench 18 of 18      BRANCHES=3: design 14 of 14, bench 18 of 18
    PASS eco1-bench-frozen: the frozen RTL fails the new run alone, as it must
    PASS scan_shift: all 32 chains return the pattern after their length, inverted as traced
    PASS reset_x rtl / synth / netlist: no control output unknown from the minimum reset length on
    clock_tree shift ss: 1 clock gates held closed by the mode's constants: g_branch[0].u_cal_store.u_ram.u_clock_gate.u_cell
    PASS clock_tree func, shift, capture ss: insertion, skew within the limits
    PASS vt_utilization: SLVT 25.02 % of instances, utilization 63.62 %
    PASS floorplan_scan: outline, keep-outs, pins, layers and 32 scan chains meet the targets
    PASS occ_netlist: shift pulses follow clk_shift, each capture gives one launch and one capture pulse per domain at full rate, smp then acq
    Verdict: EQUIVALENT (exit 0)            (ECO netlist against the patched RTL)
    Verdict: NOT-EQUIVALENT (exit 1)        (the same with the planted inverter)

Every failure case of the own checks failed its bad input, as it must. The
clock tree check now leaves out the sinks behind a gate whose enable and test
enable the mode's constants both hold at 0. In the test modes that is the
calibration gate, whose macro has no clock there by design, and in
functional mode the OCCs' shift-leg gates. Insertion and skew are those of
run 12 (338.3 ps worst, 38.2 ps and 5.3 ps).

The fourth group, the views, failed: under the outer ``-j 4`` the view check
and its failure case ran side by side, shared the files of the flat timing,
and the functional FF comparison stopped. The groups now run their steps one
after the other (commit 5de4579), and run 13b repeated ``make signoff`` on a
clean checkout of that commit::

    make signoff NUM=8 SIGNOFF_JOBS=12 SIGNOFF_OPTIONS=--release

It rebuilt the same layouts byte for byte and gave SIGNOFF PASS for the ECO
configuration with the release bars, 30 checks passed, the record among them
(22 of 22 figures within 2 % of run 13's)::

    SIGNOFF PASS nlc-eco1: 30 passed; not applicable: antenna, rebuilt, levels, faults
    PASS views liberty func_SS: 34 figures within 1 ps or 0.2 %, largest difference 0.53 ps
    check-views-bad: each of the 11 checks failed on its planted fault, as it must
    PASS views reach: 1582 of 1582 pins reached, 0 violations, 0 wiring faults

The worst-path, variant, bench and view groups passed after it. The own checks on ECO 1's layout with their failure cases and the equivalence proofs passed as in run 13, and ``make signoff`` ended after 116 minutes with no failed step (the exit status itself was not captured).

CI
--

A rehearsal of ``.ci/run`` on a clean clone of 958b95e with an empty
``HOME`` passed 13 of 13 steps in 2,784 s. It ran at the lowest priority
beside run 13b's sign-off command, so the time is not that of CI alone, and
the 30-minute aim was not measured. The steps are the model's tests, the
function checks of the ECO configuration with coverage and mutants, the
patched bench at BRANCHES = 2 and 3, the flow through ECO 1's route with the
slack and router gates of both ECO stages, the floorplan, scan, Vt and OCC
checks on ECO 1's layout with their failure cases, the proof of the ECO
netlist against the patched RTL and the early sign-off of the placed design.

The worst paths are those of run 12 but for hold, where the arm register's
path from the reset synchronizer's second stage is now the worst in
functional mode at FF (+7.1 ps). The data arrive at 181.1 ps (launch clock
138.4 ps, clock-to-QN 25.6 ps, inverter and AOI21 16.9 ps). The capture leaf
is 22.6 ps later than the launch leaf, 12.3 ps after the reconvergence
pessimism is taken off, and with the 13.3 ps hold time and the 10 ps
uncertainty the data are required at 174.0 ps. The next hold
paths are run 12's bus stages at +12.3 and +12.5 ps.

Timing models (finding R10)
---------------------------

In run 12 the hold of three AHB inputs in ``nlc_func_SS.lib`` was 1.05 to
1.07 ps below the flat block's. The cause is at the fab clock mux
``u_fab_clock_mux.u_cell`` (AO22x2). With ``test_mode`` at 0 its inputs A2 and
B2 are held. OpenSTA, which times the flat block, still counts their arcs
into the slew of Y, and the router, which writes the models, leaves them out.
In release 1.1 A2 is driven by a repair inverter with a 127 ps slew, so
OpenSTA gives Y 34.68 ps against the router's 30.10 ps, and the next clock
buffer is 1.01 ps slower. The capture clock of the AHB registers arrives at
103.99 ps flat and 102.93 ps in the model, which is the whole difference
(flat hold figure -16.65 ps, table entry at zero slews -17.71 ps). With the
A2 arc disabled OpenSTA gives 30.35 ps and -17.66 ps. In release 1.0 A2 was
driven by a 12 ps inverter and the two slews differed by 0.04 ps. The slew
axes, the derates and the driving cell were checked and are not involved.

``flow/views_liberty.tcl`` now sets, before writing a model, the slews of
every switching output whose gate has an input held by case analysis to the
router's own slews with the case settings lifted, on the output and its
loads. It checks that such a fixed slew stays the slowest for port slews up
to 320 ps and that the tables' slew axes stay within that range. On the ECO
layout an output that no arrival reaches under the case settings, the
calibration gate's in shift mode, keeps its slew. The largest differences
between model and flat block are now:

.. list-table:: Largest difference of model less flat block (ps), ECO 1's layout
   :header-rows: 1

   * - Model
     - Setup
     - Hold
     - Clock-to-output
   * - ``nlc_func_SS.lib``
     - 0.20
     - -0.20 (was -1.07)
     - 0.53
   * - ``nlc_func_TT.lib``
     - -0.08
     - 0.10
     - 0.44
   * - ``nlc_func_FF.lib``
     - -0.12
     - 0.08
     - 0.46
   * - ``nlc_capture_SS.lib``
     - 0.20
     - -0.20 (was -0.92)
     - 0.68
   * - ``nlc_capture_FF.lib``
     - -0.12
     - 0.08
     - 0.46
   * - ``nlc_shift_SS.lib``
     - 0.23
     - -0.20 (was -0.91)
     - 0.73
   * - ``nlc_shift_FF.lib``
     - 0.06
     - 0.03
     - 0.40

Every model passes the 1 ps tolerance, and ``make check-views-bad`` fails each
of its 11 planted faults. The outputs of the AHB registers now read up to
0.68 ps later in the capture model than in the flat block, the pessimistic
side, where the earlier clock had hidden it. The check compares at zero port
slew, the tables' first index. At 240 ps, between two indexes, the AHB holds
of the functional SS model differ by up to 0.84 ps, of which about 0.55 ps
comes from interpolating the router's tables; no check covers that. The fixed
slews are exact up to port slews of 320 ps, which the script checks, and the
guards were each seen to stop the script once on a changed copy; they have no
permanent failure case. Inputs held by tie cells rather than case analysis
are not lifted.

Untraced changes of release 1.1 (finding R11)
---------------------------------------------

The figures below were read from the flow's reports and databases of both
releases (release 1.0: the build of run 10; release 1.1: the build of run
12). No layout changes for them.

The SLVT share went from 12.65 % (9,271 of 73,294 cells) to 25.02 % (18,609
of 74,383). By the stage at which each cell last became SLVT: synthesis
3,029 and 3,585, placement 2,106 and 3,356, clock tree stage 4,130 and
5,210, route stage 6 and 6,458. In 1.1 the setup repair after global route
had no endpoint inside its 5 ps margin, yet its first pass resized 10,511
cells, 7,657 of them to another threshold, and kept them (``route.log``); in
1.0 the same pass made the worst slack worse and was taken back. Of the 6,458,
6,114 came from LVT and 344 from RVT. They lie in the FIR (2,960, of them
2,602 before its product registers), the adaptation engine (1,748) and the
segment evaluator (1,706), and all but 11 are on paths with 40 ps of setup
slack or more. Run 12's record quoted 23.2 % after the clock tree stage; that
figure is the final stage's, with taps, and the clock tree stage left 17.4 %.

.. list-table:: Leakage at SS, from the sign-off power tables
   :header-rows: 1

   * - Threshold
     - Release 1.0
     - Release 1.1
   * - LVT
     - 0.257 mW (23,430 cells)
     - 0.215 mW (17,785 cells)
   * - RVT
     - 0.067 mW (40,593 cells)
     - 0.063 mW (37,989 cells)
   * - SLVT
     - 0.806 mW (9,271 cells)
     - 1.421 mW (18,609 cells)
   * - Macros (25)
     - 3.223 mW
     - 3.223 mW
   * - Total
     - 4.352 mW
     - 4.921 mW

The worst clk_smp sink in functional mode at SS moved from 265.8 ps (an SRAM
pin) to 281.8 ps (a register), and the earliest from 240.4 to 243.6 ps, so the
skew grew from 25.4 to 38.2 ps. The worst insertion, clk_smp in shift mode,
went from 321.0 to 338.3 ps with it. The cause is the SRAM clock gates. The
clock tree stage hangs each on the parent net of the nearest register leaf.
In 1.0 that cell copied the leaf buffer (1.2 to 2.3 fF at its input), and the
25 sat on 13 nets. In 1.1 it is ICGx8DC (5.9 fF at CLK), the 25 share 8 parent
nets, and the tree has 372 leaf buffers instead of 273. Those 8 nets reach
43 to 108 ps of slew against 29 to 41 ps elsewhere, and the 3,086 registers
below them arrive at 252 to 282 ps, against 244 to 253 ps for the other
7,645. The rise is already in the clock tree stage's report (279.1 to
293.3 ps).

A recovery was estimated with OpenSTA on the 1.1 layout (functional mode,
SS, sign-off parasitics): swapping to LVT every SLVT cell off the clock tree
whose paths keep 20 ps of setup slack would turn back 6,386 cells (SLVT
16.4 %) and save 0.30 mW of 104.0 mW, for 3.8 ps of setup slack (26.6 to
22.8 ps). With a 10 ps guard it would save 0.40 mW at 11.3 ps. That is too
little for an ECO of its own. Keeping the route stage's repair to failing
paths would avoid the swaps in the next layout, and one gate per parent net
would take the lateness away; neither was tried. Not traced: why the 1.1 tree
has more leaf buffers under fewer parent nets, its 3.2 ps later earliest
sink, and which paths the placement's own repair swapped, since its log
gives no count. Hold, the other modes and corners and the router checks were
not run after the what-if.

Drop maps (finding R12)
-----------------------

``flow/ir_map.py`` now draws a colour bar in mV beside each map, with the
block's share of 12.6 mV (2.0 % of 0.63 V) marked, and a title with the net,
the run and the worst point. The maps of this run are ``runs/ir_r13_VDD.png``
and ``runs/ir_r13_VSS.png`` (``make doc-ir-map IR_MAP_NAME=r13``). The maps
of run 12 and the release 1.0 map of run 11 were drawn again from their
voltage files with the scale. ``runs/ir_r11_gates_only_VDD.png`` stays as run
11 drew it, without the scale, because the voltage file of that trial was not
kept.

.. image:: ir_r13_VDD.png
   :width: 80 %

What was not run
----------------

- The layout at BRANCHES = 2 and 3 was not built, and the ECO stage ran for
  one branch only; its edit finds each branch's cells by name.
- No ATPG run covers the new cells, the gate's enable or the macro pins. In
  the test modes they are constant, so a fault that removes the protection
  passes scan test (finding EC-7).
- No timed simulation swept a ``test_mode`` edge across the clock (EC-2),
  and the exit with the fab synchronizer's stages preloaded was not
  simulated (EC-4).
- A development run of coverage and mutants on the same RTL drew one mutant
  that no input can show, ``convert_state`` bit 2 stuck at 0 in the compare
  with ``CONVERT_SUM_DRAIN`` (``nlc_adapt.sv`` line 786), which makes
  ``summing`` true in ``CONVERT_WRITE``, where every use of it is gated by
  ``feed_valid`` or ``term_valid``, both 0 there. It scored 29 of 30; the
  recorded run drew 30 of 30 caught.
- Sign-off timed 278 fewer endpoints than in run 12. The calibration macro's
  138 input pins have no clock in the two test modes, which accounts for 276
  of them; the rest were not traced.
