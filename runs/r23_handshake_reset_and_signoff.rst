Run 23: the handshake's smp reset in test mode, a new top layout, and make signoff on a clean checkout
======================================================================================================

Run 23 is the new layout of the top for the mend of the register handshake
(commit 288517b). The partition's RTL did not change, and its layout was
rebuilt the same, file for file. The top was built in ``build`` of the
working checkout first, then by ``make signoff NUM=8 SIGNOFF_JOBS=8
SIGNOFF_OPTIONS=--record`` on clean clones with ``build`` linked to empty
folders under ``/var/cache``.

The fault
---------

In test mode the fab domain runs on clk_shift. The smp side showed its reset
state to the fab side only from the capture with rst_smp_n low to the first
clk_smp edge after it, so with clk_shift stopped until the next capture the
fab side never sampled it. A request that was high at the reset stayed
high: the smp side re-arms only on a low request, and the fab side drops it
only on an acknowledge, which the reset had cleared, or on the smp reset
state. The bench step of the fault report (section 2.7 of the bench README)
reproduced it in a direct build of the RTL and the bench of commit 7e917ef
at ``BRANCHES`` 1 and 2::

    ERROR test mode: FLUSH write 1 captures before rst_smp_n not answered after 40 captures

and the same for the write two captures before the reset. With only the
case of a write that waits for the armed flag, at ``BRANCHES`` 2::

    ERROR test mode: FLUSH write waiting for the armed flag at rst_smp_n ended with        OKAY, ERROR expected
    ERROR test mode: FLUSH reads 00000100 after the FLUSH write waiting for the armed flag at rst_smp_n, reset value 00000040 expected

The mend returns the fab side's view of the smp reset state to the smp side
through a third synchronizer, and the smp side leaves its reset state only
once that view shows the reset taken. With it all twelve runs of the bench
passed at ``BRANCHES`` 1 and 2 in the same direct build, and the handshake's
reply proof (``checks/mutant_handshake_proof.py``, run by hand) passed in
both modes. The other crossings of the handshake were read for the same
kind of fault. The request, the acknowledge, the armed flag and the fab
reset state are each held until the other side has answered, and the fab
side needs no sample of the fab reset pulse, since it waits for the armed
flag.

The spare reach
---------------

The first top layout of the mend (run 23a) passed the sign-off command in
every check but the two that a working checkout cannot pass (``levels``,
whose partition report predated the RTL change, and ``record``, against run
22's figures), with setup +12.2 ps and hold +11.9 ps. The project's spare
check then failed it::

    reach: 1 register beyond 30 um, worst u_correct.difference\[2\]\[9\]$_DFF_P_ at 31.52 um from g031
    FAIL spares nlc_b2: 1 fault (reach 1)

The register lies in the channel east of the upper partition. Its place is
the same in the placed and the final DEF, so the distance arose within the
placement stage: between the insertion of the groups after global placement
and the end of the stage, legalization moved the register, the group's
cells, or both, by more than the 5 um between the insertion reach of 25 um
and the check's 30 um. Placement now measures the reach again after legalization, as the
check does, and adds a group at a register beyond 27 um (commit df92602). On
the same sources it added one group::

    spares.tcl: 40 groups (35 from the grid), 680 spare cells
    spares.tcl: 1 groups added for reach after legalization
    spares.tcl: every register within 27.0 um of a group centre

and the spare check passed at 23.54 um. The new cells changed the top's
legalization and everything after it (run 23b): the flow's final setup slack
of clk_smp at SS went from +6.8 ps to +27.8 ps, and the clk_smp skew over
both levels from 57.1 ps to 36.6 ps.

Figures
-------

The table compares run 22's layouts with run 23's, from the sign-off runs
and the project's checks across the levels.

.. list-table:: Sign-off figures, runs 22 and 23
   :header-rows: 1

   * - Figure
     - Run 22
     - Run 23
   * - nlc_branch setup, hold, drop, power
     - +21.0 ps, +12.1 ps, 0.58 %, 27.1 mW
     - the same layout and figures
   * - nlc_branch mutants, all and control
     - 26 of 30, 18 of 20
     - 26 of 30, 18 of 20, the same survivors
   * - nlc_b2 setup (func and capture, SS), hold (FF)
     - +42.8 ps, +9.2 ps
     - +32.8 ps, +11.5 ps (run 23a: +12.2 ps, +11.9 ps)
   * - nlc_b2 drop, power with both copies
     - 0.98 %, 136.6 mW
     - 1.03 %, 137.1 mW
   * - nlc_b2 mutants, all and control
     - 30 of 30, 17 of 20
     - 30 of 30, 17 of 20, the same survivors
   * - Flat timing over both levels, setup (SS), hold (FF)
     - +20.9 ps, +10.1 ps
     - +20.8 ps, +11.9 ps
   * - clk_smp insertion and skew over both levels (func, SS)
     - 326.1 ps, 46.6 ps
     - 321.5 ps, 36.6 ps (run 23a: 331.2 ps, 57.1 ps)
   * - Utilization, SLVT share, drop in sum over both levels
     - 60.87 %, 13.21 %, 1.565 %
     - 61.01 %, 13.60 %, 1.620 %
   * - Top spare groups, worst reach
     - 51
     - 41, 23.54 um (run 23a: 40, 31.52 um)
   * - Top cell area (sign-off), synthesized cells
     - 3,667.1 um2, 12,433
     - 3,741.8 um2, 12,413

The top's scan chains keep their lengths, and their bits follow the new
placement: acq 23, 27 and 29 and fab 24, 25 and 26, against acq 23, 25 and
27 and fab 24, 28 and 30 in run 22.

Sign-off runs
-------------

Two clean runs of ``make signoff`` were started, each in a new clone with an
empty build folder.

.. list-table:: Clean runs of make signoff
   :header-rows: 1
   :widths: 12 16 72

   * - Run
     - Commit
     - Result
   * - 23a
     - bf82f49
     - the sources of run 23a; stopped by hand once the partition had given
       SIGNOFF PASS (25 checks, the same survivors as run 22), because its
       top layout, the same DEF as run 23a's in the working checkout, is
       the one whose spare check failed
   * - 23c
     - df92602
     - SIGNOFF PASS at ``nlc_branch`` (25 checks) and at ``nlc_b2`` (28
       checks), with ``--record``. After them every own check across the
       levels, every failure case, both equivalence proofs, the worst paths,
       the variant check and the bench at ``BRANCHES`` 1, 2 and 3 passed,
       and ``make signoff`` exited 0 after 6,723 s.

The partition's DEF of run 23c has the SHA-256 of run 22d's, and the top's
DEF that of run 23b in the working checkout. Excerpts of run 23c's own
checks::

    PASS levels: SLVT 13.60 % of the instances of both levels, utilization 61.01 %, drop 1.035 + 0.585 %, power 137.12 mW
    PASS spares nlc_b2: 41 groups of the full mix, tied and open, marked dont_touch, flop clocks on their roots, worst reach 23.54 um, 5.62 % of the level's logic cells, 1.46 % of the block's
    PASS clock_tree func ss: insertion, skew over both levels within the limits
    PASS flat_timing func ss: setup and hold slack not negative over both levels
    PASS scan_shift: all 32 chains of the linked netlist return the pattern after their length, inverted as traced, 12 at the top and 20 through g_branch[0].u_branch, g_branch[1].u_branch

The verdicts of the record run were::

    SIGNOFF PASS nlc_branch: 25 passed; not applicable: lock, frozen, macros, antenna, rebuilt, levels, goals, faults, record
    SIGNOFF PASS nlc_b2: 28 passed; not applicable: lock, frozen, antenna, rebuilt, faults, record

``signoff run signoff/nlc_branch.toml --release`` in the same checkout, on
run 23c's build, gave SIGNOFF PASS (26 checks, the record compared).
``signoff run signoff/nlc_b2.toml --release`` then gave SIGNOFF PASS (29
checks, the record compared)::

    N/A   lock         there is no ../shared/lock, so nothing was compared
    N/A   frozen       the configuration freezes nothing
    N/A   rebuilt      no [[rebuilt]] view is listed
    N/A   antenna      the kit has no antenna rules
    PASS  size         2 of 2 items passed, 28 s
    PASS  structure    7 of 7 items passed, 30 s
    PASS  design       14 of 14 items passed, 46 s
    PASS  equiv        6 of 6 items passed, 79 s
    PASS  placement    4 of 4 items passed, 94 s
    PASS  rtl          6 of 6 items passed, 113 s
    PASS  grid         7 of 7 items passed, 142 s
    PASS  parasitics   3 of 3 items passed, 177 s
    PASS  electrical   19 of 19 items passed, 220 s
    PASS  slack        54 of 54 items passed, 229 s
    PASS  corners      14 of 14 items passed, 232 s
    PASS  crossings    13 of 13 items passed, 234 s
    PASS  routing      5 of 5 items passed, 251 s
    PASS  lvs          7 of 7 items passed, 323 s
    PASS  bench        18 of 18 items passed, 426 s
    PASS  clocks       27 of 27 items passed, 436 s
    PASS  exceptions   3 of 3 items passed, 436 s
    PASS  constrained  26 of 26 items passed, 439 s
    PASS  sdc          32 of 32 items passed, 440 s
    PASS  power        6 of 6 items passed, 460 s
    PASS  coverage     13 of 13 items passed, 489 s
    PASS  macros       15 of 15 items passed, 514 s
    PASS  ir           2 of 2 items passed, 636 s
    PASS  gatesim      24 of 24 items passed, 686 s
    PASS  drc          3 of 3 items passed, 952 s
    PASS  mutants      2 of 2 items passed, 1130 s
    PASS  levels       1 of 1 items passed, 0 s
    PASS  goals        2 of 2 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    PASS  record       22 of 22 items passed, 0 s
    SIGNOFF PASS nlc_b2: 29 passed; not applicable: lock, frozen, antenna, rebuilt, faults

The lock check was not applicable in the clean clones, which have no locked
limits beside them; ``signoff lock`` passed in the working checkout. The
partition's RTL comparison rested on random cycles for 1,460 of 25,911
points, as in run 22; the project's own proof of the partition's netlist
passed.
