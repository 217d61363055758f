Runs 17 and 18: ECO 2 on layout revision B, release 2.1
========================================================

Release 2.1 adds ``STATUS[9]`` (COR_SAT) and ID version 2 as a change in the
metal layers alone, from revision B's spares (*Seremban-NLC Specification*,
section Output clamp flag (ECO 2)). rtl/ and tb/ stay revision B's, and the
RTL and bench changes are the patches ``eco/eco2_rtl.patch`` and
``eco/eco2_tb.patch``. The runs are listed below. Each ``make signoff`` ran on
a clean clone, with ``build/`` linked to an empty folder under
``/var/cache/nlc``, as::

    make signoff NUM=8 SIGNOFF_JOBS=12 SIGNOFF_OPTIONS=--record

and each exit status was captured by the shell that started the command.

.. list-table::
   :header-rows: 1
   :widths: 8 16 76

   * - Run
     - Commit
     - What ran and what it gave
   * - 17
     - 3e338e4
     - ``make signoff``: revision B rebuilt equal to run 16, the ECO stage,
       SIGNOFF PASS for ``signoff/nlc_eco2.toml`` (28 checks), every step
       after it passed; ``exit 0 after 3753 s``. Its record of 20 figures is
       commit 382c173.
   * - 17b
     - 382c173
     - ``signoff run signoff/nlc_eco2.toml --release`` on run 17's build:
       SIGNOFF PASS (29 checks, the record among them with 22 of 22
       figures); ``exit 0 after 2161 s``.
   * - 18
     - ed9724c
     - ``make signoff`` after one fix to an own check (below): revision B
       rebuilt equal to run 16, the same ECO layout as run 17 (equal DEF and
       netlist sums), SIGNOFF PASS for
       ``signoff/nlc_eco2.toml`` (28 checks) with the same 20 figures as the
       record, every step after it passed; ``exit 0 after 3981 s``.
   * - 18b
     - ed9724c
     - ``signoff run signoff/nlc_eco2.toml --release`` on run 18's build:
       SIGNOFF PASS (29 checks, the record among them with 22 of 22
       figures); ``exit 0 after 2107 s``.

Run 17 found one fault in the project's own checks, not in the design: the
clock tree check measured the ECO layout with wires estimated from placement,
since its list of routed stages, which read the stage's SPEF, did not name the
ECO 2 layout. It passed, but gave clk_smp a skew of 21.1 ps and insertion
delays about 80 ps below the extracted ones. Commit ed9724c adds the ECO 2
layout to the routed stages, and run 18 ran the whole of ``make signoff``
again on it. Release 2.1 is run 18's commit. The figures below are run 18's
where they come from the sign-off command or the checks that it runs after;
runs 17 and 18 gave the same layout and the same sign-off figures.

Continuous integration alone
----------------------------

At the start of the session, before any other run, ``.ci/run`` ran on a clean
clone of 17a6476 (the release's sources, before these notes) with an empty
HOME, alone on a newly started machine with 15 cores. It passed 19 of 19
steps, the ECO steps among them::

    exit 0 after 850 s

After runs 18 and 18b, ``.ci/run`` ran again on a clean clone of 5a898de
(these notes and the checks added after run 18) with an empty HOME, with no
other run on the machine, and passed 19 of 19 steps: ``exit 0 after 976 s``.

That is within CI's 30-minute aim (1.2 took 2,784 s and 2.0 1,376 s, both
beside a sign-off run, and release 2.0's CI alone took 966 s on a clean clone
of e5a715b at the start of the session before). The steps and their times,
from the log of the run, are: model 4 s, sign-off function checks 271 s,
bench at BRANCHES 2 and 3 137 s, the flow's remaining wait 215 s (it starts
at once in the background), revision B's sums and their failure case 2 s,
the spare and floorplan and scan checks on revision B 52 s with their
failure cases, the same checks on the ECO layout with the used list 65 s, the
patched bench at BRANCHES = 1 91 s, the OCC netlist check 9 s, and the proof
of the revision B layout netlist with its planted fault, which ran in the
background. CI builds the ECO after the repair rounds (``make eco2-sources
eco2-plan eco2-layout``), checks revision B's sums with the failure case,
holds the ECO's timing and router report to the layout gates, runs the spare
and floorplan and scan checks on the ECO layout with the used list, the
patched bench at BRANCHES = 1 and the two new failure cases on revision B.
It leaves out the equivalence proof of the ECO netlist (about 5 minutes with
the resynthesis of the patched RTL that guides it), the patched bench at
BRANCHES 2 and 3 and on the frozen RTL, and the sign-off checks of the
layout, which ``make signoff`` runs, so as to stay well inside the aim.

The plan and its review
-----------------------

The plan was reviewed before any layout work by a reader who had only the
requirements and the plan (findings CS-1 to CS-10, *Seremban-NLC Design
Review*, section Output clamp flag (ECO 2)). CS-1 changed the plan most. With
vectors steered to the decodes and to addresses one bit away, the STATUS read
net that the first plan had taken turned out to decode 0x1000, 0x100C and
0x1018 as well, and the ID pair to decode FAB_STATUS too. The read is now a
pair of nets (NOT first AND second), and the ID read the local read AND the
old bit 8. The first sign-off of the equivalence check on a development
build failed on ``rdata_q[8]`` and ``rdata_q[9]``, because the edit of the
synthesized netlist had taken a pair that differs from the ID read on a
byte read at address 0, a vector that the queries did not yet steer to. With
every literal of the decode steered one at a time, both netlists take the
same function, and the check passed.

``flow/eco2_plan.py`` (``make eco2-plan``) reads revision B's routed netlist
and DEF, finds the tapped nets, takes the spares and picks the scan links. It
writes the edit as Tcl, the new chain report, the register map and the same
edit in revision B's synthesized netlist (files.synth). The tapped nets and
the spares that it took are listed below.

.. list-table:: Tapped nets, found by function
   :header-rows: 1

   * - Function
     - Nets
   * - No positive and no negative clamp, lanes 0 to 7
     - _056811_ _044498_, _044429_ _044430_, _061428_ _061333_,
       net3733 _027035_, _018206_ _018207_, _067321_ _067659_,
       net3722 net3724, _018267_ _018270_
   * - No STATUS write
     - _052590_
   * - STATUS read (NOT first AND second)
     - _052468_, _016469_
   * - smp reset, as the neighbouring flag reads it
     - net4472
   * - Local read of ID or FAB_STATUS (NOR)
     - _035388_, net3615

.. list-table:: Spares used and left, by group (spare check, run 18)
   :header-rows: 1

   * - Group
     - Used
     - Left
     - Use
   * - g009
     - nand2, nor2, xnor2
     - 14
     - STATUS[9] read
   * - g012
     - nand2, nor2, 2 xnor2
     - 13
     - ID version 2
   * - g020
     - dff_smp, 2 nand2
     - 14
     - lane 2, lanes 2 and 3
   * - g021
     - dff_smp, nand2, nor2
     - 14
     - lane 1, lanes 0 to 3
   * - g022
     - nand2
     - 16
     - lanes 0 and 1
   * - g023
     - dff_smp, inv, 2 nor2, oai21
     - 12
     - COR_SAT register and next state
   * - g035
     - dff_smp, nand2
     - 15
     - lane 3
   * - g039
     - dff_smp, nand2
     - 15
     - lane 0
   * - g051
     - dff_smp, nand2, aoi21
     - 14
     - lane 6, clamp event
   * - g052
     - nand2, nor2
     - 15
     - lanes 6 and 7, lanes 4 to 7
   * - g053
     - nand2
     - 16
     - lanes 4 and 5
   * - g054
     - 2 dff_smp, 2 nand2
     - 13
     - lanes 4 and 5
   * - g061
     - buf
     - 16
     - stage 10 valid, beside its register
   * - g064
     - dff_smp, nand2
     - 15
     - lane 7

In all, 36 spares were used (27 logic cells and 9 flops) and 1,069 are left:
129 inv, 129 buf, 116 nand2, 124 nor2, 64 aoi21, 64 oai21, 130 xor2, 127
xnor2, 65 ao22 and 121 flops (112 smp, 7 acq and 2 fab). The 51 other
groups are untouched.

The layout stage
----------------

``flow/eco2.tcl`` read revision B's database, applied the plan with odb
(each used spare's input taken off its tie net, outputs connected), destroyed
the wires of the 105 nets whose pins changed and routed them with the
incremental global route and ``detailed_route`` on M2 to M7, in 31 s in run
18 (32 s in run 17). The stage's report::

    cells added                           0
    cells moved                           0
    cells removed                         0
    cells resized                         0
    spares used                          36
    flops joined to chains                9
    new nets                             36
    nets with new pins                  105
    overflow gcell edges                  0
    router violations                     0
    antenna violations                    0

Its extracted timing of the changed ends (worst over modes, ps) is below.

.. list-table:: Changed ends, the stage's extraction
   :header-rows: 1

   * - End
     - Setup SS
     - Hold FF
   * - ``hs_rdata[9]`` (STATUS read through NOR2, NAND2, XNOR2)
     - 14.9
     - 
   * - COR_SAT register D (event path from the lane flags)
     - 135.1
     - 74.0
   * - ``rdata_q[8]`` and ``rdata_q[9]`` (clk_fab)
     - 126.8, 122.8
     - 67.8, 67.3
   * - Lane flag registers D
     - 77.2 and more
     - 
   * - New scan links (SI of new flops and of their successors, shift)
     - 
     - 20.2 and more
   * - Lane 0's difference registers (tapped nets loaded)
     - 32.3 (58.2 before)
     - 

The worst clk_smp setup slack in functional mode fell from 16.0 to 14.9 ps in
the stage's own extraction, at ``hs_rdata[9]``. The picture shows the used
spares in red, the unused ones in blue, and the wires of every net on a used
spare's pins in the colour of their layer (``make eco2-picture``, from run
17's ECO DEF, which equals run 18's).

.. image:: r17_eco2_region.png
   :width: 90 %

Sign-off
--------

The sign-off command's summary of run 18 (``build/signoff/nlc-eco2.log``),
with its notes and figures line left out and the text of the lock line
shortened::

    signoff 1.6d: nlc-eco2 (block, asap7); logs in build/signoff/nlc-eco2
    N/A   rebuilt      no [[rebuilt]] view is listed
    N/A   lock         (no locked copy beside the clean clone; the path in this line is left out)
    N/A   antenna      the kit has no antenna rules
    PASS  size         2 of 2 items passed, 64 s
    PASS  structure    7 of 7 items passed, 81 s
    PASS  equiv        6 of 6 items passed, 183 s
    PASS  design       14 of 14 items passed, 210 s
    PASS  placement    4 of 4 items passed, 274 s
    PASS  bench        18 of 18 items passed, 291 s
    PASS  frozen       11 of 11 items passed, 305 s
    PASS  coverage     14 of 14 items passed, 332 s
    PASS  grid         7 of 7 items passed, 350 s
    PASS  crossings    12 of 12 items passed, 435 s
    PASS  macros       11 of 11 items passed, 458 s
    PASS  lvs          7 of 7 items passed, 484 s
    PASS  parasitics   3 of 3 items passed, 539 s
    PASS  electrical   19 of 19 items passed, 540 s
    PASS  slack        54 of 54 items passed, 546 s
    PASS  corners      14 of 14 items passed, 546 s
    PASS  routing      5 of 5 items passed, 771 s
    PASS  power        6 of 6 items passed, 1192 s
    PASS  rtl          7 of 7 items passed, 1212 s
    PASS  gatesim      24 of 24 items passed, 1355 s
    PASS  drc          3 of 3 items passed, 1366 s
    PASS  ir           2 of 2 items passed, 1395 s
    PASS  mutants      2 of 2 items passed, 1422 s
    PASS  clocks       27 of 27 items passed, 2166 s
    PASS  exceptions   3 of 3 items passed, 2167 s
    PASS  sdc          32 of 32 items passed, 2172 s
    PASS  constrained  26 of 26 items passed, 2173 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        8 of 8 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    N/A   record       20 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS nlc-eco2: 28 passed; not applicable: lock, antenna, rebuilt, levels, faults, record

Run 18b, the same command with ``--release`` on run 18's build, ended::

    PASS  record       22 of 22 items passed, 0 s
    SIGNOFF PASS nlc-eco2: 29 passed; not applicable: lock, antenna, rebuilt, levels, faults

Run 17's summary had the same 28 passes. The three surviving mutants and
their reasons are discussed under Coverage and mutants below.

The [frozen] figures, against the goals of ``signoff/nlc_eco2.toml``, are
below. The check kept ports, pins, pin order, outline, base layers, clock tree
and placement against revision B's DEF, and the layers V7, M8, V8 and M9.

.. list-table:: [frozen] figures
   :header-rows: 1

   * - Figure
     - Goal
     - Run 18
   * - cells_added
     - 0
     - 0
   * - cells_removed
     - 0
     - 0
   * - cells_moved
     - 0
     - 0
   * - cells_resized
     - 0
     - 0
   * - nets_rerouted
     - <= 160
     - 110

The locked limits and run 16 (release 2.0) against run 18 are below. The
clock figures are the project's clock tree check on the extracted wires (SS,
5 % late derate); the others are the sign-off command's.

.. list-table:: Release 2.1 against release 2.0
   :header-rows: 1

   * - Figure
     - Limit
     - Run 16 (2.0)
     - Run 18 (2.1)
   * - Setup slack, every mode, SS with 5 % OCV
     - >= 0
     - +23.6 ps
     - +23.6 ps
   * - Hold slack, every mode, FF
     - >= 0
     - +12.7 ps
     - +12.7 ps
   * - clk_smp skew, func / shift / capture
     - 60 ps
     - 15.0 / 15.0 / 15.0 ps
     - 15.1 / 15.1 / 15.1 ps
   * - clk_acq skew
     - 60 ps
     - 9.4 ps
     - 9.4 ps
   * - Worst insertion
     - 380 ps
     - 331.4 ps (acq, shift)
     - 331.4 ps (acq, shift)
   * - SLVT share of instances
     - 35 %
     - 12.93 %
     - 12.93 %
   * - Utilization (spares included)
     - 60 to 66 %
     - 64.25 %
     - 64.25 %
   * - Static drop at SS, VDD / VSS
     - 3 %
     - 8.33 / 8.82 mV (1.40 %)
     - 8.33 / 8.82 mV (1.40 %)
   * - Power at the workload, SS
     - none
     - 102.37 mW (56.23 mW in the macros)
     - 102.38 mW (56.23 mW in the macros)
   * - Synthesized cells (files.synth)
     - 80,000 planned
     - 64,955
     - 64,991 (the 36 spares in use counted as logic)
   * - Coverage of lines and branches, main bench alone
     - 90 %
     - 99.4 / 99.0 %
     - 99.5 / 99.0 %
   * - Mutants caught, all and control, main bench alone
     - 26 of 30, 14 of 20
     - 30 of 30, 18 of 20
     - 29 of 30, 18 of 20
   * - Router and DRC violations
     - 0
     - 0 and 0
     - 0 and 0

The worst setup path is still the FIR's ``tap_code[0][47]`` to
``product[0][2][19]`` (+23.6 ps at SS) and the worst hold path still between
two south bus stages of clk_acq (+12.7 ps at FF), both outside the changed
region, so the change left the block's worst slacks as they were. The worst
drops are at the same cells as in run 16.

Coverage and mutants
--------------------

Coverage rose to 99.5 % of lines, from the patched RTL's new lines, which the
limits run reaches, and stays at 99.0 % of branches. The mutants are drawn
from the text of the patched RTL, and the draw differs from run 16's in one
mutant of the "all" pool. Three mutants survive:

- Mutant 3 (all) sticks bit 2 of the converter's state at 0 in its compare
  with ``CONVERT_SUM_DRAIN`` (code 2) in ``nlc_adapt``, so that ``summing``
  is also true in ``CONVERT_WRITE`` (code 6). By reasoning from the RTL, this
  changes no output: every use of ``summing`` is gated by ``feed_valid`` or
  ``term_valid``, the converter enters ``CONVERT_WRITE`` only from
  ``CONVERT_PREFIX_DRAIN`` when ``feed_valid``, ``multiply_valid`` and
  ``term_valid`` are all low, and in that cycle ``feed_valid`` is cleared and
  the other two take the low values before them, so all three are low
  throughout ``CONVERT_WRITE``. No bench can catch such a mutant. The sign-off
  command's own proof, which replaces a mutant that it proves to change no
  output, did not decide it within its time, so it counts as a survivor, and
  the figure of the "all" pool is 29 of 30 against 2.0's 30 of 30. The
  argument above was then proved with the open formal tools
  (``make -f checks/checks.mk check-mutant-drain``, on the patched RTL of
  run 18's build): the check finds the four uses of ``summing`` each ANDed
  with a valid flag, and k-induction at depth 3 from reset proves the write
  state quiet and both gated terms unchanged. Its planted fault (the drain
  exit no longer waiting for ``multiply_valid``) fails two assertions. The
  design and the draw are left as they are, and the sign-off figure still
  counts the mutant as a survivor. A mutant of the same compare survived in
  release 1.0's draw, where it was listed as not shown by any bench run.
- Mutants 95 and 102 (control) are the two handshake mutants that survive
  since release 1.2 (``nlc_cdc_handshake.sv`` line 230, and the access
  condition of ``nlc_smp_regs.sv``, line 254 in revision B and 257 in the
  patched copy).



The bench
---------

The bench patch extends the limits run and the ahb run and keeps the bench at
12 runs, the most that the limits allow. The limits run clamps each lane at
both signs, sets the flag in the cycle of a clearing write, feeds a word that
would clamp with valid low (the flag stays 0), checks bypass, clears bits 6 to
9 one at a time, and pulses the smp reset while a clamped word is in flight.
It sweeps the clamped word against a STATUS read and against a clearing write
from three cycles before to three after the word's ``cor_valid`` edge D. Run
18's limits run logged::

    read timing: COR_SAT read for cor_valid edges D-3 to D+3: 1111000
    clear timing: COR_SAT after a clear at D and a set from D-3 to D+3: 0001111

so a read performed at D or later returns bit 9 set, as *Seremban-NLC
Interface*, section Status flags, gives. The runs were:

.. list-table::
   :header-rows: 1

   * - Design under test
     - Result (run 18)
   * - Patched RTL, BRANCHES = 1 (sign-off bench)
     - 12 of 12 runs pass (bench 18 of 18 items)
   * - Patched RTL, BRANCHES = 2 and 3 (``make eco2-branches-bench``)
     - 12 of 12 runs pass at each value (bench 18 of 18 items)
   * - ECO layout netlist and files.synth, from three random starts and all
       ones (sign-off gatesim)
     - 24 of 24 items
   * - Revision B's RTL with the patched bench (``make eco2-bench-frozen``)
     - fails exactly the runs ahb and limits, as it must

Scan join and kept flops
------------------------

The nine new registers are spare flops of the smp domain, already sinks of
its tree. The plan joined each to a different smp chain in the link that it
lies on, so the chain count stays 32, one domain each. The floorplan and scan
check found, on the ECO layout::

    chains 32, scan flops 11933, on chains 11933, spare flops on chains 9 (used 9), spare flops off the chains 121, plain flops kept 22

The 22 kept plain flops are the 21 OCC control registers and the calibration
store's arm register, the list that the check holds, and its failure case with
the arm register on a chain failed as it must. The scan shift check traced the
chains of the ECO layout netlist, made its expected data again and found all
32 chains returning the pattern after their length, with the nine spare flops
at the places below. The new links' hold at FF in shift mode is in the
stage's report above (20.2 ps and more) and within sign-off's hold slack.

.. list-table::
   :header-rows: 1

   * - Spare flop
     - Register (``registers.map`` of the plan)
     - Chain
     - Place from scan_in
   * - spare_g020_dff_smp_0
     - lane 2 flag
     - 12
     - 2 of 414
   * - spare_g021_dff_smp_0
     - lane 1 flag
     - 21
     - 10 of 413
   * - spare_g023_dff_smp_0
     - COR_SAT
     - 18
     - 394 of 414
   * - spare_g035_dff_smp_0
     - lane 3 flag
     - 13
     - 88 of 414
   * - spare_g039_dff_smp_0
     - lane 0 flag
     - 29
     - 291 of 414
   * - spare_g051_dff_smp_0
     - lane 6 flag
     - 19
     - 242 of 414
   * - spare_g054_dff_smp_0
     - lane 4 flag
     - 30
     - 282 of 414
   * - spare_g054_dff_smp_1
     - lane 5 flag
     - 31
     - 168 of 414
   * - spare_g064_dff_smp_0
     - lane 7 flag
     - 24
     - 207 of 414

Spare groups: spread and reach
------------------------------

The spare check now gives every group's spread (its farthest cell from its
centre) and the reach of the worst register to the farthest cell of the mix
that it would use. On the ECO layout the widest group is g005 at 12.17 um,
whose centre lies on an error capture macro
(``u_capture.g_err_bank[1].g_err_slice[2].u_ram``), the only group with its
centre on a macro or its halo. Its worst register is 22.28 um from its centre
and 26.00 um from its farthest cell. Over all groups, the worst reach to the
centre is 25.37 um (limit 30 um) and the worst reach to the farthest cell
28.59 um (``g_branch[0].u_adapt.fir_product[2][8]`` to group g019), with no
register over 30 um; the second figure is reported, not judged. The rule for
a next layout, that a group's point is moved off macros and their halos
before its cells are placed, is in *Seremban-NLC Specification*, section
Spare cells; revision B's base layers are not changed for it.

Views and the integration check
-------------------------------

The hand-off views are those of the ECO layout (``build/views``). Their
checks passed in run 18: the LEF abstract against the DEF, the netlists and
the three SPEF against the DEF's 81,743 routed nets, the three SDC files, and
the seven timing models against the flat block within 1 ps or 0.2 % (largest
differences 0.49, 0.39, 0.30, 0.66, 0.46, 0.67 and 0.40 ps for func SS, TT, FF, capture SS, FF and shift SS, FF),
each check with its planted fault. The pin reach route reached all 1,582
signal pins with no overflow and no violation. The integration check compared
the ECO layout and its abstract with revision B, rebuilt in the same build and
equal to run 16's by its sums: outline, rows, 1,584 pins, 25 macros, the supply
mesh on M5 to M9 are equal, and so are the abstract's statements and its
1,584 pins. The special wiring on M1 to M4 and the abstract's obstructions
are shown, not judged ("equal but for OBS"): the wiring counts are equal,
and the obstructions are one rectangle per layer in both. Its failure case
with one pin moved failed as it must.

Equivalence
-----------

files.synth is revision B's synthesized netlist with the ECO's edit, made by
the plan with the same functional queries (new cells named as the spares that
they stand for, the nine registers as plain flops on the smp clock). A full
resynthesis of the patched RTL builds unrelated logic in another form, which
left 114 registers undecided in ECO 1. The sign-off equiv check passed
against it, and the rtl check against the patched RTL.

The equivalence tool proved the ECO layout netlist against the patched RTL,
guided by the stages of a resynthesis of the patched RTL
(``make eco2-equivalence``). The nine spare flops are renamed in the
checker's copy to the names that the resynthesis gives the new registers
(``registers.map`` of the plan). On a development build, a first proof
guided by revision B's stages and without the renaming ended undecided
(exit 2) after about 14 minutes, and an undecided proof is not a pass.
In run 18 the proof of the ECO layout netlist (``make eco2-equivalence``)
found it equivalent to the patched RTL at BRANCHES = 1 (exit 0, 80 s), with
the registers free rather than paired one to one, ``scan_en`` held at 0, any
power-up state that serves, glitches on clocks and resets not looked for, and
the 25 macros compared at their pins. Its planted fault, one output buffer
of ``cor_data[0]`` replaced by an inverter, was found not equivalent (exit 1,
103 s), as it must be.

What was not run or not covered
-------------------------------

The items below were not run, not covered, or stand as weaknesses.

- The "all" mutant pool gives 29 of 30, below release 2.0's 30 of 30, since
  the patched RTL's draw holds mutant 3, which the project's own proof shows
  to change no output; the sign-off command did not decide it and counts it
  as a survivor, so the figure of 2.0 is not met. The two control survivors of earlier
  releases stand (18 of 20, as in 2.0).
- The exact cycle of the flag is checked from the ports only, by the sweep
  above, and rests on the assumption, written in the bench, that accesses
  launched at the same phase are performed at the same edge.
- No bench case clamps at stage 8 and stage 9 in the same word. Stage 8
  exists only at BRANCHES 2 and 3, where only the design and bench checks
  run; no layout is built at those values.
- The tapped nets were found by simulation of their cones with steered
  vectors. The equivalence proof covers the choice, but only with the nine
  spare flops renamed in the checker's copy; without the renaming it ended
  undecided. The proof frees the registers and the power-up state, so it
  does not show equivalence from reset alone.
- Group g005 lies split across an error capture macro. The rule that keeps a
  group's point off macros waits for a next layout.
- The spare cells' dont_touch marks are held in the database, not in the DEF,
  so no project check reads them.
- The kit has no antenna rules. The ECO's long nets onto minimum spare gate
  inputs (finding CS-10) are therefore not checked for antenna faults, by the
  router or by sign-off.
- The clock tree check estimated wires from placement for a routed stage that
  its list did not name (run 17). The list now names the ECO 2 layout, but
  the check still does not fail when it is given a routed DEF without its
  SPEF.
- No ATPG was run, on the calibration store's protection (EC-7), on the
  spares or on the new flops; ``test_mode`` edges (EC-2) and the fab reset at
  the exit from test mode (EC-4) were not simulated with timing.
- The static drop is taken on the mean power of the workload run; the drop
  during a capture is not isolated, and the adapt run's power and drop
  (``make signoff-adapt-power``) were not run again for 2.1.
- The views check compares the timing models at zero port slew. The
  allowance of about 1.9 ps on the AHB input holds and 1.5 ps on the AHB
  outputs for slews between the table indexes was measured on run 16's views
  and not again on run 18's.
- CI leaves out the equivalence proof of the ECO netlist, the patched bench at
  BRANCHES 2 and 3 and on revision B's RTL, and the ECO's sign-off, which
  ``make signoff`` runs.
- In a clean clone there is no locked copy beside the checkout, so the
  sign-off command's lock check did not apply in runs 17 and 18.
  ``signoff lock`` in the working checkout passed (67 locked files equal,
  no pending row).
