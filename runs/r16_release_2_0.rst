Run 16: sign-off of layout revision B, release 2.0
==================================================

Run 15 signed off a first layout of revision B in which scan insertion had
put the calibration store's arm register on chain 15 (``runs/r15_release_2_0.rst``).
Commit ec82f8e keeps that register a plain flop off the chains, as ECO 1
specifies, and samples the first chain of each domain in the shift-mode model
check. ``make signoff`` then ran on a clean clone of ec82f8e, with ``build/``
linked to an empty folder (``/var/cache/nlc/rel16_build``)::

    make signoff NUM=8 SIGNOFF_JOBS=12 SIGNOFF_OPTIONS=--record

It synthesized rtl/, built the layout through the repair rounds in under ten
minutes of layout time, gave SIGNOFF PASS for ``signoff/nlc.toml`` (27
checks passed, none failed), and then passed every step after the command.
The exit status was captured by the shell that started it::

    exit 0 after 4134 s

The record is commit 6d30772, which adds only ``runs/signoff.csv``. The
sign-off command then ran on the same build at that commit with the release
bars (run 16b)::

    signoff run signoff/nlc.toml -j 10 --release --out build/signoff/release

It gave SIGNOFF PASS with the release bars and exited 0 after 2,630 s::

    PASS  record       22 of 22 items passed, 0 s
    SIGNOFF PASS nlc: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults

Continuous integration
----------------------

``.ci/run`` ran on a clean clone of 23a9fcf with an empty HOME, at the
lowest priority beside run 16b, and passed 15 of 15 steps in 1,376 s. It
runs the flow through detailed routing and the repair rounds, with the slack
and router gates on both. The 30-minute aim was not timed alone, since run
16b had most of the cores.

The placement
-------------

With the arm register off the chains, the stitching by location gives
release 1.2's chains again: acq on bits 0 to 2 (363 and 364 flops), fab on
25, 26 and 28 (37 and 38), and smp on the other 26 (412 and 413). The floorplan
and scan check counts 11,933 scan flops on the 32 chains and 130 spare scan
flops off them. The plain flops kept by scan insertion are the 21 OCC control
registers and ``g_branch[0].u_cal_store.cal_armed``. The placement holds 65
spare groups (58 from the grid), 1,105 spares and 130 tie cells: 59 groups
with two smp flops, 3 with two acq flops, 2 with an smp and a fab flop and
1 with an acq and an smp flop.

The route stage's global routes had one end 11.6 ps inside the margin, so
its setup repair ran in the narrow form.

The sign-off command
--------------------

lock is not applicable in a clone without the lock folder beside it, and
``signoff lock`` in the working copy passes. The kit has no antenna rules,
and no frozen table, rebuilt view, hardened block or fault is listed.

::

    PASS  size         2 of 2 items passed, 58 s
    PASS  structure    7 of 7 items passed, 87 s
    PASS  bench        18 of 18 items passed, 182 s
    PASS  equiv        6 of 6 items passed, 230 s
    PASS  crossings    12 of 12 items passed, 246 s
    PASS  coverage     14 of 14 items passed, 256 s
    PASS  lvs          7 of 7 items passed, 488 s
    PASS  electrical   19 of 19 items passed, 669 s
    PASS  slack        54 of 54 items passed, 674 s
    PASS  routing      5 of 5 items passed, 966 s
    PASS  rtl          7 of 7 items passed, 1058 s
    PASS  power        6 of 6 items passed, 1417 s
    PASS  drc          3 of 3 items passed, 1464 s
    PASS  gatesim      24 of 24 items passed, 1599 s
    PASS  ir           2 of 2 items passed, 1609 s
    PASS  mutants      2 of 2 items passed, 1615 s
    PASS  clocks       27 of 27 items passed, 2402 s
    PASS  goals        3 of 3 items passed, 0 s
    SIGNOFF PASS nlc: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record

Figures against release 1.2
---------------------------

The figures of release 1.2 are those of run 13 (``signoff/nlc_eco1.toml``),
and those of run 15 are given for the first layout of revision B.

.. list-table::
   :header-rows: 1

   * - Figure
     - Limit or goal
     - Run 13 (1.2)
     - Run 15
     - Run 16 (2.0)
   * - Setup slack, every mode, SS with 5 % OCV
     - >= 0
     - +26.6 ps
     - +21.4 ps
     - +23.6 ps
   * - Hold slack, every mode, FF
     - >= 0
     - +7.1 ps
     - +12.9 ps
     - +12.7 ps
   * - clk_smp skew, func / shift / capture (own check, SS)
     - <= 30 ps (goal)
     - 38.2 ps in func
     - 14.9 / 14.7 / 14.7 ps
     - 15.0 / 15.0 / 15.0 ps
   * - clk_acq skew (own check, SS)
     - 60 ps
     - 5.3 ps
     - 8.1 ps
     - 9.4 ps
   * - Worst insertion (own check, SS with derate)
     - <= 338.3 ps (goal), 380 ps
     - 338.3 ps (smp, shift)
     - 327.8 ps (acq, shift)
     - 331.4 ps (clk_acq domain in shift mode)
   * - SLVT share of instances (own check)
     - 35 %
     - 25.02 %
     - 16.19 %
     - 12.93 %
   * - Utilization (spares included)
     - 60 to 66 %
     - 63.62 %
     - 64.22 %
     - 64.25 %
   * - Power at the workload, SS
     - none
     - 103.98 mW
     - 103.04 mW
     - 102.37 mW (56.23 mW in the macros)
   * - Static drop at SS, VDD / VSS
     - 3 % (block share 12.6 mV)
     - 8.92 / 7.88 mV
     - 8.32 / 11.65 mV
     - 8.33 / 8.82 mV (1.40 %)
   * - Synthesized cells
     - 80,000 planned
     - 62,970
     - 64,955
     - 64,955
   * - Coverage of lines and branches, main bench alone
     - 90 %
     - 99.4 / 99.0 %
     - 99.4 / 99.0 %
     - 99.4 / 99.0 %
   * - Mutants caught, all and control, main bench alone
     - 26 of 30, 14 of 20
     - 30 of 30, 18 of 20
     - 30 of 30, 18 of 20
     - 30 of 30, 18 of 20
   * - Router and DRC violations
     - 0
     - 0 and 0
     - 0 and 0
     - 0 and 0

The worst paths are in ``build/paths/worst_paths.rst`` of the run.
The worst setup path runs from ``g_branch[0].u_fir.tap_code[0][47]`` to
``product[0][2][19]`` of the FIR (+23.6 ps at SS), and the worst hold path
between two south bus stages of clk_acq (+12.7 ps at FF).

The VSS hot spot of run 15 (11.65 mV at a channel end) is gone. The worst
VSS drop is 8.82 mV at (97.79, 22.14) um and the worst VDD drop 8.33 mV at
(172.58, 134.73) um. The maps are ``runs/ir_r16_VDD.png`` and
``runs/ir_r16_VSS.png``.

Leakage by threshold
--------------------

The table below gives the leakage at SS by threshold from the sign-off power
tables (``power/instances.tsv``), fillers and taps left out.

.. list-table::
   :header-rows: 1

   * - Threshold
     - Run 13 (1.2)
     - Run 16 (2.0)
   * - LVT
     - 0.215 mW (17,785 cells)
     - 0.271 mW (26,081 cells)
   * - RVT
     - 0.063 mW (37,995 cells)
     - 0.069 mW (40,610 cells)
   * - SLVT
     - 1.421 mW (18,609 cells)
     - 0.861 mW (9,900 cells)
   * - Macros (25)
     - 3.222 mW
     - 3.222 mW
   * - Total
     - 4.922 mW
     - 4.423 mW

The 1,235 spare and tie cells leak 0.010 mW together. The spare flops are
clocked, and that counts in the internal power.

Spare cells
-----------

The spare check passed on the finished layout, and its two failure cases
failed as they must::

    PASS spares: 65 groups of the full mix, inputs tied, outputs open, flop
    clocks on their roots, worst reach 25.37 um, 1.71 % of the logic cells

The picture below was drawn by ``flow/spares_picture.py`` from the DEF of
this run.

.. image:: spares_r16.png
   :width: 90 %

Integration against release 1.2
-------------------------------

``make -f checks/checks.mk check-integration`` compared this run's DEF and
LEF abstract with those of run 13b's build of release 1.2 (a clean checkout
of 5de4579)::

    PASS integration: outline, 1584 pins, 25 macros and the supply mesh on M5
    M6 M7 M8 M9 equal to the reference, LEF abstract equal but for OBS

The rows, the M1 to M4 special wiring and the obstructions of the abstract
were equal as well, and the pin map drawn from this run's DEF is the same.
Its failure case (cor_valid moved by one track) failed as it must. Only the
timing models differ for the chip.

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
  exit 0) and its planted fault (NOT-EQUIVALENT, exit 1);
- the hand-off views, their eleven checks and failure cases, and the pin
  reach route with its failure case.

The seven timing models lie within 0.67 ps of the flat block (capture and
shift at SS), and the shift models were compared on chains 0, 3 and 25, one
of each domain.

What was not run
----------------

- The layout at BRANCHES = 2 and 3 was not built.
- No ATPG run covers the spare cells or the calibration store's protection.
- No change was made with the spares, so the recipes of the specification
  are not tried in metal.
- No check of the project asserts that the arm register stays off the
  chains; the scan insertion's report lists it among the plain flops kept.
