Run 10: sign-off of a clean checkout and release 1.0
====================================================

``make signoff`` ran on a clean clone of commit b80eaab, with ``build/``
linked to an empty folder, after the occ run (run 06), the views (run 07),
the BRANCHES variants (run 08) and the narrowed exceptions (run 09) had
landed::

    make signoff NUM=8 SIGNOFF_JOBS=14 SIGNOFF_OPTIONS=--record

The layout was built at 8 threads, at which it repeats exactly: an earlier
build of the same sources in another folder gave the same DEF byte for byte.
The layout took 21 minutes, the sign-off command 59, and the steps after it
(BRANCHES bench, own checks, equivalence, views and their checks) 31. Every
step passed. The sign-off command wrote ``runs/signoff.csv``, which is
committed as it wrote it.

A first call of the target, which built the layout, passed ``--release
--record`` together, which the command refuses (``SIGNOFF ERROR: CI and
releases compare figures with the record; write it in a run of your own``).
The target was called again with ``--record`` alone on the built layout, and
the release run was made apart, after the record was committed (commit
f5b2a76), on the same build::

    signoff run signoff/nlc.toml -j 10 --release --out build/signoff/release

Sign-off
--------

The verdict lines of the recorded run were::

    SIGNOFF PASS nlc: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    figures: ... synth_cells=62789 die_area_um2=33635 core_area_um2=32826 cell_area_um2=10707
    wire_length_um=5.9031e+05 power_mw=211.95 period_ns=0.6666 setup_slack_ns=0.019746
    hold_slack_ns=0.012641 timed_endpoints=89227 exceptions=34 excepted_endpoints=48700

The release run (folder ``build/signoff/release``, 55 minutes) ended::

    PASS  record       22 of 22 items passed, 0 s
    SIGNOFF PASS nlc: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

At the release bars the OCC bench does not count, and the main bench alone
gave 99.4 % of lines, 99.0 % of branches, 29 of 30 mutants and 18 of 20 in
control logic. The record check found every main figure within 2 % of
``runs/signoff.csv``.

The rest of ``make signoff`` printed the lines below (excerpts)::

    BRANCHES=2: exit 0 after 115 s        (design 14 of 14, bench 17 of 17)
    BRANCHES=3: exit 0 after 115 s        (design 14 of 14, bench 17 of 17)
    PASS scan_shift: all 32 chains return the pattern after their length, inverted as traced
    PASS reset_x rtl / synth / netlist: no control output unknown from the minimum reset length
    PASS clock_tree func ss: insertion, skew within the limits
    PASS vt_utilization: SLVT 12.65 % of instances, utilization 63.15 %
    PASS floorplan_scan: outline, keep-outs, pins, layers and 32 scan chains meet the targets
    PASS occ_netlist: shift pulses follow clk_shift, each capture gives one launch and one
         capture pulse per domain at full rate, smp then acq
    Verdict: EQUIVALENT (exit 0)          (the planted inverter: NOT-EQUIVALENT, exit 1)
    PASS views lef, netlist, sdc func, shift, capture
    PASS views liberty func_SS 0.75 ps, func_TT 0.45, func_FF 0.36, capture_SS 0.75,
         capture_FF 0.41 (largest difference of 34 figures, tolerance 1 ps)
    check-views-bad: each of the 4 checks failed on its planted fault, as it must

Every failure case of the own checks failed its bad input, as it must.

Figures
-------

The main figures against run 05 are listed below. The layout differs from
run 05 because synthesis reads the narrowed functional constraints (run 09).

.. list-table:: Run 05 and run 10
   :header-rows: 1

   * - Figure
     - Run 05
     - Run 10
   * - Verdict
     - SIGNOFF OPEN (gatesim on a pending row)
     - SIGNOFF PASS, nothing pending
   * - Gate runs
     - 21 of 22
     - 22 of 22
   * - Synthesized logic cells
     - 64,228
     - 62,668
   * - Die
     - 33,886 um2
     - 33,635 um2
   * - Utilization
     - 63.3 %
     - 63.1 %
   * - Setup slack, SS
     - +18.1 ps
     - +19.7 ps
   * - Hold slack, FF
     - +12.5 ps
     - +12.6 ps
   * - Insertion, worst (own check)
     - 321.8 ps
     - 321.7 ps
   * - Skew clk_smp, clk_acq (own check)
     - 18.7, 6.0 ps
     - 25.4, 5.2 ps
   * - SLVT share of instances (own check)
     - 22.1 %
     - 12.7 %
   * - Static IR drop, VDD
     - 2.73 %
     - 2.78 %
   * - Power at the workload
     - 213.0 mW
     - 211.9 mW
   * - Excepted endpoints
     - 70,280
     - 48,700
   * - Coverage, lines and branches
     - 99.6 %, 99.2 %
     - 99.6 %, 99.2 % (99.4 %, 99.0 % by the main bench alone)
   * - Mutants, all and control
     - 29 of 30, 18 of 20
     - 29 of 30, 18 of 20

CI time
-------

The last landing's CI took 2,148 s on a clean clone, over the 30-minute aim.
Its step timings showed the early sign-off of the placed design (594 s) and
the equivalence proof (216 s) run one after the other once the flow
(1,069 s, beside the function checks) had ended. CI now starts the early
sign-off in the background as soon as placement ends and runs the
equivalence proof beside the netlist checks. A rehearsal of ``.ci/run`` on a
clean clone with no HOME, made while the release run was still going, took
2,084 s: there the early run still waited for the function checks and the new
BRANCHES bench (206 s), and took 1,154 s at three cores on the loaded machine.
The early run was then moved to the background from the start.
A second rehearsal with that change, on a clean clone with no HOME and
nothing else running, passed all 12 steps in 1,152 s (19 minutes): model
10 s, function checks 435 s, BRANCHES bench 205 s, the rest of the flow
305 s after them, then the netlist checks and the equivalence proof (121 s),
with the early sign-off already done in the background.

Not checked
-----------

The BRANCHES = 2 and 3 runs cover design and bench only. The three surviving
mutants are those of run 05. The drop at the slow corner's supply was not
computed. The items of the release notes' list of weaknesses stand.
