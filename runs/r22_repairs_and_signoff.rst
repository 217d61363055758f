Run 22: scan enable trees, the repairs of the register path, and make signoff on clean checkouts
================================================================================================

Run 22 is the new layout of both levels for the repairs of this release: the
adaptation's copy of its step inputs for each pass sample (partition), the
STATE read that waits for a LOAD, the handshake's armed flag, the test-mode
timing of rst_fab_n and the slack reports that see the bounded paths (top).
Both levels were built in ``build`` of the working checkout first, then by
``make signoff NUM=8 SIGNOFF_JOBS=8 SIGNOFF_OPTIONS=--record`` on clean
clones with ``build`` linked to empty folders under ``/var/cache``.

Scan enable trees
-----------------

With the bounded group in the stage reports, the routed top of run 21's
sources showed the capture-mode miss that sign-off had found::

    capture  slow   path_delay       -262.5   -28617.3      215       none

A walk of the ``scan_en`` net on the placed database found 446 buffers up to
46 deep over 4,188 pins. Placement times the functional mode, where case
analysis holds ``scan_en``, so repair buffered the net for slew alone and
strung the buffers along the wire. ``flow/scan_tree.tcl`` now removes them
and builds a tree by place (groups of 24, 8, 4 and 2 under a BUFx16f root,
repeaters on wires over 40 um, nets kept from later buffering). On run 21's
placed database the worst capture end went from -262 ps to +373 ps at
placement. The first top layout with the tree, on the old partition, then
missed by 18.6 ps at sign-off on the path to ``g_branch[0].u_branch/scan_en``,
whose setup time in the partition's model was 770 ps: the partition's own
``scan_en`` chain. The partition now calls the same builder, and its
capture-mode bound rose from +239.9 ps to +738.7 ps. The builder also removes
inverter pairs, fails on a pin that would take the enable inverted, and places
its own port buffer, because ``buffer_ports`` skips an input under case
analysis.

The register file's read data
-----------------------------

With the new register file and handshake the top's placement put
``u_smp_regs.hs_rdata`` at the west end of the middle channel, 216 um from the
capture unit's error read data. Placement estimated +20.4 ps after the tree,
but the routing stage's log gave::

    route.tcl: worst setup slack -188.032226 ps, under the margin of 5 ps: setup repair
    route.tcl: worst setup slack -68.129333 ps after the narrow repair: full setup repair

and before the second line existed the routed top missed by 19.2 ps at
sign-off on 50 ends (``u_capture.read_error_data[67]`` to
``u_smp_regs.hs_rdata[3]``, eleven repair buffers on the wire). The routing
stage now follows the narrow repair with a full one where ends still fail.

Occ run on the layout netlist
-----------------------------

The occ run's failure on the top's scanned layout netlist (run 21) came from
the bench. The step of resets inside a LOAD began with an access while
``scan_en`` was still high from the step before, so its first clk_shift edge
was a shift in the netlist. A monitor on run 21's netlist showed the
handshake and register file state move at that edge (``fab_ready`` low,
the smp side busy from then on), after which every STATE read answered ERROR.
The RTL takes that edge as a functional one, so it passed. Both test-mode
steps after a shift now start with a capture.

Figures
-------

The table compares run 21's layouts with run 22's, from the sign-off runs.

.. list-table:: Sign-off figures, runs 21 and 22
   :header-rows: 1

   * - Figure
     - Run 21
     - Run 22
   * - nlc_branch setup, hold
     - +20.7 ps, +10.7 ps
     - +21.0 ps, +12.1 ps
   * - nlc_branch drop, power
     - 0.64 %, 27.6 mW
     - 0.58 %, 27.1 mW
   * - nlc_branch mutants, all and control
     - 26 of 30, 18 of 20
     - 26 of 30, 18 of 20 (17 in run 22a)
   * - nlc_b2 setup (worst mode)
     - -275.0 ps (capture)
     - +42.8 ps (func and capture)
   * - nlc_b2 hold (FF)
     - +10.1 ps
     - +9.2 ps
   * - nlc_b2 drop, power with both copies
     - 1.08 %, 138.5 mW
     - 0.98 %, 136.6 mW
   * - nlc_b2 mutants, all and control
     - 30 of 30, 17 of 20
     - 30 of 30, 17 of 20
   * - nlc_b2 gate simulation
     - 23 of 24
     - 24 of 24
   * - Top cells with taps, SLVT share of the top's cells
     - 34,983, 17.4 %
     - 34,081, 10.1 %

In the first clean run the partition's control pool gave 17 of 20. Its new
survivor, mutant 109, moved the load of ``a0_shift_held`` alone by a cycle.
The trials with a STEP write inside a pass changed SH_A0 from 17 to 20, where
one sample's a0 update is a few fraction LSBs and never shows in the rounded
field. A pair of trials at SH_A0 3 to 5 (commit 8a53d26) kills it, and the
record run gave 18 of 20.

Sign-off runs
-------------

Four clean runs of ``make signoff`` were started, each in a new clone with an
empty build folder. The layouts of all of them are the same files: the DEFs
of both levels had the same SHA-256 in the first and the last run.

.. list-table:: Clean runs of make signoff
   :header-rows: 1
   :widths: 12 16 72

   * - Run
     - Commit
     - Result
   * - 22a
     - e8f7ab5
     - SIGNOFF PASS at ``nlc_branch`` (25 checks). ``nlc_b2`` passed 27
       checks and failed ``levels`` on its stale pending row
       (``nothing fails under the pending row nlc_b2:levels: remove the
       row``). The own checks, run on its build afterwards, failed twice:
       the views failure case expected the shift models to miss on
       ``scan_out[0]``, which the sampling no longer picks, and the clock
       tree check found no clock at one capture macro in shift mode, where
       the tree builder had put a buffer between the macro and its gate.
       Both checks were mended (commits a5c09d4, 79b7a37), and every own
       check and failure case then passed on that build.
   * - 22b, 22c
     - 8f350c5, a5c09d4
     - stopped by hand once the own-check faults above were found, since
       their checkouts held the old checks
   * - 22d
     - 79b7a37
     - SIGNOFF PASS at ``nlc_branch`` (25 checks) and at ``nlc_b2`` (28
       checks), with ``--record``. After them every own check across the levels, every failure
       case, both equivalence proofs, the worst paths, the variant check and
       the bench at ``BRANCHES`` 1, 2 and 3 passed, and ``make signoff``
       exited 0 after 6,511 s.

``signoff run signoff/nlc_branch.toml --release`` in the same checkout, on
run 22d's build, gave SIGNOFF PASS (26 checks, the record compared).
``signoff run signoff/nlc_b2.toml --release`` then gave SIGNOFF PASS (29
checks).

The lock check was not applicable in the clean clones, which have no locked
limits beside them; ``signoff lock`` passed in the working checkout. The
partition's RTL comparison rested on random cycles for 1,460 of 25,911
points in run 22d (391 in run 22a); the project's own proof of the
partition's netlist passed.
