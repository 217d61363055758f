Run 21: the reset select as kit cells, and the first sign-off of the top
========================================================================

The top's first sign-off run, on run 20's column layout, failed its crossing
check on the reset of the smp domain::

    fail reset/rst_smp_n: rst_smp_n reaches g_branch[0].u_branch.rst_n, which is no flip-flop, ...
        rst_smp_n to g_branch[0].u_cal_store.cal_armed: stage 1 of 2 (g_branch[0].u_cal_store.cal_armed)
        must feed one flip-flop of its own clock and nothing else, ... and 471 more

In functional mode the raw pin reached 497 registers and both partition reset
pins around the synchronizer. The top's synthesis had built the test bypass
select of ``nlc_reset_sync`` as one OA222 cell::

    OA222x2_ASAP7_75t_SL _14246_ (.A1(~test_mode) .A2(pin) .B1(test_mode) .B2(second_stage)
                                  .C1(second_stage) .C2(pin) ...)

Its third term ORs the pin with the second stage. It is logically redundant
(the consensus of the other two), so the select is right, but case analysis
on ``test_mode`` cannot cut the pin there. Release 2.1's synthesis had not
built that form. The select is now an inverter and an AND-OR kit cell, as the
fab clock select has been since run 02 (commit ba66246), and the top's
configuration lists the scan inputs 0 to 19, which reach the partitions'
chain heads, with their reason.

The top was rebuilt from synthesis in ``build/b2`` (198 s of layout) and
again in a side folder; both gave the same netlist and DEF byte for byte at
8 threads.

.. list-table:: Top layout of run 21 against run 20 (flow reports, SS setup and FF hold)
   :header-rows: 1

   * - Figure
     - Run 20
     - Run 21
   * - clk_smp setup
     - +24.6 ps
     - +48.4 ps
   * - Hold
     - +7.3 ps
     - +11.3 ps
   * - Router violations, overflow
     - 0, 0
     - 0, 0
   * - Insertion, worst
     - 315.8 ps
     - 300.6 ps
   * - clk_smp spread over both levels, late arrivals
     - 31.7 ps
     - 32.5 ps
   * - Top cells with taps
     - 
     - 34,983 (3,920.9 um2)

Sign-off of the top
-------------------

``signoff run signoff/nlc_b2.toml -j 6 --record`` ran on run 21's layout,
beside a second run of the partition's sign-off. The crossings now pass (13
of 13), and so do clocks (27 of 27), the timing constraints, routing, LVS,
DRC, the grid and the drop. Two checks failed.

- slack, capture mode at SS::

      fail setup/capture/SS: -0.27501 ns (at least 0), scan_en to u_bus_pipe.south_stage[531]$_SDFF_PP0_/SE;
      215 of 14315 endpoints miss, by 32.58 ns in all

  ``scan_en`` reaches the SE pins of the 544 first-stage bus flops through
  about 55 buffers in series, built by the repairs (5.567 ns against the
  capture bound of 5.333 ns). Run 20's layout of the same flow had passed
  slack, so the chain is an artefact of the repairs on this placement, and a
  fanout tree for ``scan_en`` is the fix.
- gatesim, every run::

      fail synth/test=workload: fails from ones: %Error: nlc_adapt.sv:875: Assertion failed in
      nlc_tb.dut.u_g_branch[0].u_branch.u_adapt.sample_spacing

  At the top the partition is simulated as its RTL, with its assertions.
  From an all-ones start the top's synchronizer holds ``rst_n`` high for two
  cycles before the reset reaches the partition, and its port registers are
  full of ones, so ``sample_spacing`` fired before reset had acted. Both of
  the partition's assertions now judge only from the first reset on (commit
  d8b1efb). The synthesized partition netlist is the same byte for byte.

Cause of the scan_en chain
--------------------------

A walk of ``scan_en``'s fanout through buffers in each stage's database of run
21 gave the figures below.

.. list-table:: scan_en behind its buffers (run 21)
   :header-rows: 1

   * - Stage
     - Buffers
     - Sinks
     - Buffers in series, worst
   * - Placement
     - 447
     - 4,188
     - 46
   * - Clock tree
     - 553
     - 4,188
     - 46
   * - Route
     - 582
     - 4,188
     - 54

The chain is already there after placement. Only the functional constraints
are read at placement, where ``scan_en`` is held at 0 by case analysis, so
nothing there times the capture-mode bound, and the repairs inside the
timing-driven global placement buffer the net by wire length alone (their
``rebuffer`` names, and the placement log's growth of 46.69 % in area, point
there; this was read from the log and the names, not traced cell by cell).
The port net meets one buffer, so the port buffering adds none, and the rule
of run 20 that keeps port nets from later repairs protects only that first
net. The fix planned for the next layout: remove the buffers behind the
``scan_en`` port after global placement, rebuild the net by fanout and
distance, keep the new tree from later repairs (checking hold at FF on the
shift-domain loads), and add a depth column with a limit to the flow's port
tree report, which listed the 555 cells without their depth. It was not
built in this run.

After the run
-------------

The partition's assertions moved into ``nlc_branch`` (commit d03a0b6), where
``scan_en`` is seen: they judge only from a functional reset on, and again
only after the next reset once the chains have shifted. A run of the top's
design, bench and gate simulation alone on that commit
(``signoff/nlc_b2_gs2``) passed the bench (18 of 18) and 23 of 24 gate runs.
The occ run still fails on the scanned layout netlist, from every start::

    fail final/test=occ: fails from seed1, seed2, seed3, ones: BENCH FAIL, after: [5271.710 ns]
    ERROR test mode: STATE read after rst_smp_n in a LOAD answered ERROR

It passes on the RTL and on the synthesized netlist. The step is the bench's
newest (a reset in each capture of a LOAD, in test mode); its cause on the
layout netlist is not found yet, and it stands in ``signoff/pending``.

The project's checks on run 21's layouts gave the results below (logs
``checks_r21*.log`` beside the build).

.. list-table:: Own checks on run 21
   :header-rows: 1

   * - Check
     - Result
   * - Flat timing over both levels
     - func and shift pass at SS and FF, capture passes at FF and fails at
       SS by -274.9 ps on the ``scan_en`` paths
   * - Clock tree over both levels, func at SS
     - pass: insertion 303.1 ps, clk_smp skew 24.6 ps over 20,202 sinks,
       clk_acq 5.6 ps
   * - Clock tree, other modes
     - not judged: the views' parasitics were older than a rebuilt (equal)
       DEF, and the check refused them
   * - Scan shift through every chain of the linked netlist
     - pass, 32 chains
   * - Floorplan and layers, each level
     - pass
   * - OCC pulses on the layout netlist
     - pass
   * - Spares, each level
     - pass (1.51 % over the block, reach 22.77 um at the top)
   * - Four-state run after reset, RTL and both netlists
     - pass
   * - Levels (SLVT, utilization, drop, power over both levels)
     - pass: SLVT 16.56 % of 145,776 instances, utilization 60.92 %, drop
       1.079 % (top) + 0.642 % (partition) = 1.720 %, 138.50 mW with both
       copies (55.21 mW of it in the copies)

The partition's third sign-off run, on the RTL of commit d8b1efb, gave
SIGNOFF PASS again (26 checks, 1,733 s, the same figures).

``.ci/run`` passed on clean clones of 9ca1824 (17 of 17, 1,807 s), d8b1efb
(17 of 17, 1,123 s) and d03a0b6 (17 of 17, 1,392 s), each beside sign-off
runs and with an empty HOME.
