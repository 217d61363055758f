Run 15: first sign-off of layout revision B (superseded by run 16)
==================================================================

Run 15 signed off the first layout of revision B. Its figures stand below.
Reading its layout netlist for the integration notes afterwards showed that
scan insertion had swapped the calibration store's arm register
(``cal_armed``) for a scan flop and stitched it into chain 15, where ECO 1
keeps it a plain flop off the chains. A test that ended on a shift could then
arm the macro before the reset after the test. No check of the project or
of the sign-off command covers that rule. Commit ec82f8e keeps the register
off the chains, which also gives back release 1.2's order of chains by
domain (fab on bits 25, 26 and 28), and run 16 signed off that layout for
release 2.0.

``make signoff`` ran on a clean clone of commit 0d55037, with ``build/``
linked to an empty folder (``/var/cache/nlc/rel15_build``)::

    make signoff NUM=8 SIGNOFF_JOBS=12 SIGNOFF_OPTIONS=--record

It synthesized rtl/, built the layout through the repair rounds, gave
SIGNOFF PASS for ``signoff/nlc.toml`` (27 checks passed, none failed) and
then passed every step after the command. The exit status was captured
by the shell that started it::

    exit 0 after 5028 s

The record is commit 2a38325, which adds only ``runs/signoff.csv``. The same
build then ran at that commit (run 15b)::

    make signoff NUM=8 SIGNOFF_JOBS=12 SIGNOFF_OPTIONS=--release SIGNOFF_OUT=build/signoff/release

It gave SIGNOFF PASS with the release bars (28 checks, the record among
them). Its steps after the command were stopped once the arm register was
found on a chain, so that run 16 had the cores.

The sign-off command
--------------------

The lines of the command's verdict are quoted below. lock is not applicable
in a clone without the lock folder beside it; ``signoff lock`` in the
working copy passes. The kit has no antenna rules, and no frozen table,
rebuilt view, hardened block or fault is listed.

::

    PASS  size         2 of 2 items passed, 70 s
    PASS  structure    7 of 7 items passed, 101 s
    PASS  equiv        6 of 6 items passed, 283 s
    PASS  bench        18 of 18 items passed, 290 s
    PASS  crossings    12 of 12 items passed, 347 s
    PASS  coverage     14 of 14 items passed, 369 s
    PASS  lvs          7 of 7 items passed, 630 s
    PASS  electrical   19 of 19 items passed, 807 s
    PASS  slack        54 of 54 items passed, 819 s
    PASS  routing      5 of 5 items passed, 1144 s
    PASS  power        6 of 6 items passed, 1286 s
    PASS  rtl          7 of 7 items passed, 1565 s
    PASS  ir           2 of 2 items passed, 1768 s
    PASS  drc          3 of 3 items passed, 1893 s
    PASS  mutants      2 of 2 items passed, 2040 s
    PASS  gatesim      24 of 24 items passed, 2071 s
    PASS  clocks       27 of 27 items passed, 3028 s
    PASS  goals        3 of 3 items passed, 0 s
    SIGNOFF PASS nlc: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record

The reference netlist is the flow's own synthesis of the patched RTL (64,955
cells by the command's count), and equiv passed on it with the spares in the
layout. The bench ran ``scan_keep`` among its 12 runs.

Figures against release 1.2
---------------------------

The figures of release 1.2 are those of run 13 (``signoff/nlc_eco1.toml``).

.. list-table::
   :header-rows: 1

   * - Figure
     - Limit or goal
     - Run 13 (1.2)
     - Run 15 (2.0)
   * - Setup slack, every mode, SS with 5 % OCV
     - >= 0
     - +26.6 ps
     - +21.4 ps
   * - Hold slack, every mode, FF
     - >= 0
     - +7.1 ps
     - +12.9 ps
   * - clk_smp skew, func / shift / capture (own check, SS)
     - <= 30 ps (goal)
     - 38.2 ps in func
     - 14.9 / 14.7 / 14.7 ps
   * - clk_acq skew (own check, SS)
     - 60 ps
     - 5.3 ps
     - 8.1 ps
   * - Worst insertion (own check, SS with derate)
     - <= 338.3 ps (goal), 380 ps
     - 338.3 ps (smp, shift)
     - 327.8 ps (acq, shift); smp 311.7 ps in shift, 257.4 ps in func
   * - SLVT share of instances (own check)
     - 35 %
     - 25.02 %
     - 16.19 %
   * - Utilization (own check, spares included)
     - 60 to 66 %
     - 63.62 %
     - 64.22 %
   * - Power at the workload, SS
     - none
     - 103.98 mW
     - 103.04 mW (56.23 mW in the macros)
   * - Static drop at SS, VDD / VSS
     - 3 % (block share 12.6 mV)
     - 8.92 / 7.88 mV
     - 8.32 / 11.65 mV (1.85 %)
   * - Synthesized cells
     - 80,000 planned
     - 62,970
     - 64,955
   * - Coverage of lines and branches, main bench alone
     - 90 %
     - 99.4 / 99.0 %
     - 99.4 / 99.0 % (99.6 / 99.2 % with the OCC bench)
   * - Mutants caught, all and control, main bench alone
     - 26 of 30, 14 of 20
     - 30 of 30, 18 of 20
     - 100 % and 90 % (30 of 30, 18 of 20)
   * - Router and DRC violations
     - 0
     - 0 and 0
     - 0 and 0

The worst setup paths are FIR products (``g_branch[0].u_fir.tap_code`` to
``product``, +21.4 ps) and the worst hold paths the bus stages of clk_acq
(+12.9 ps at FF), from ``build/paths/worst_paths.rst``.

The drop on VSS rose to 11.65 mV, below the block's 12.6 mV share, at a
clock leaf buffer and its registers at the north end of the channel at x =
97.7 um, between two input-capture macro pairs. 128 of 446,500 pins lie over
run 13's worst of 7.9 mV, all at that channel end. The cause was not traced
further. The maps are ``runs/ir_r15_VDD.png`` and ``runs/ir_r15_VSS.png``.

.. image:: ir_r15_VSS.png
   :width: 70 %

Leakage by threshold
--------------------

The table below gives the leakage at SS by threshold from the sign-off power
tables (``power/instances.tsv``), fillers and taps left out, against run
13's.

.. list-table::
   :header-rows: 1

   * - Threshold
     - Run 13 (1.2)
     - Run 15 (2.0)
   * - LVT
     - 0.215 mW (17,785 cells)
     - 0.273 mW (25,298 cells)
   * - RVT
     - 0.063 mW (37,995 cells)
     - 0.065 mW (39,108 cells)
   * - SLVT
     - 1.421 mW (18,609 cells)
     - 0.991 mW (12,442 cells)
   * - Macros (25)
     - 3.222 mW
     - 3.222 mW
   * - Total
     - 4.922 mW
     - 4.552 mW

The 1,197 spare and tie cells leak 0.010 mW together.

Spare cells
-----------

The layout holds 63 groups: 56 with two smp flops, 3 with two acq flops, 2
with one acq and one smp flop, and 2 with one fab and one smp flop, 1,071
spares and 126 tie cells. The spare check passed on the finished layout::

    PASS spares: 63 groups of the full mix, inputs tied, outputs open, flop
    clocks on their roots, worst reach 25.46 um, 1.65 % of the logic cells

Its two failure cases failed as they must (``spare_g000_nand2_1 missing``
and ``spare_g000_nor2_0 B open``). The mix of a group is given in
*Seremban-NLC Specification*, section Spare cells. The picture below was
drawn by ``flow/spares_picture.py`` from the DEF of this run.

.. image:: spares_r15.png
   :width: 90 %

Integration against release 1.2
-------------------------------

``make -f checks/checks.mk check-integration`` compared this run's DEF and
LEF abstract with those of run 13b's build of release 1.2 (a clean checkout
of 5de4579)::

    PASS integration: outline, 1584 pins, 25 macros and the supply mesh on M5
    M6 M7 M8 M9 equal to the reference, LEF abstract equal but for OBS

The rows, the M1 to M4 special wiring and the obstructions of the abstract
were equal as well. Its failure case (cor_valid moved by one track) failed
as it must. Only the timing models differ for the chip.

Steps after the command
-----------------------

Each of the steps below passed, and each failure case failed on its planted
fault:

- worst-path table and its two failure cases, the variant check and its
  failure case;
- the bench at BRANCHES = 2 and 3 (design and bench, ``scan_keep`` among the
  runs);
- scan shift (32 chains), reset X on RTL, synthesized and layout netlists,
  clock tree in three modes at SS and FF, Vt and utilization, floorplan and
  scan, OCC netlist, spares, each with its failure case;
- the equivalence proof of the layout netlist against the RTL (EQUIVALENT,
  exit 0) and its planted fault
  (NOT-EQUIVALENT, exit 1);
- the hand-off views, their eleven checks and failure cases, and the pin
  reach route (1,582 pins, no violation) with its failure case.

The timing models all lie within 0.87 ps of the flat block (shift at SS).
The model writer first stopped on the fab clock mux, whose free input gave a
0.07 ps slower slew at the tables' 320 ps port slews than its held input.
That output now takes the slower slew (commit 0d55037).

What was not run
----------------

- The layout at BRANCHES = 2 and 3 was not built.
- No ATPG run covers the spare cells or the calibration store's protection.
- No change was made with the spares, so the recipes of the specification
  are not tried in metal.
- The drop hot spot on VSS was not traced.
