Run 20: column floorplan of the top and the first sign-off of both levels
==========================================================================

Run 19 left the top with capture rows at 47.5 % over both levels
(``runs/r19_derivative_trials.rst``). This record covers the column floorplan
that replaced them, the work that routed it, and the first sign-off run of
each level on the layouts of the sources at commit 999d9dd's parents
(partition RTL cf4cce5, top flow aed8f2c), with ``build/`` linked to
``/var/cache/nlc3/build``. Both layouts were built at their pinned thread
counts (8). The runs were made in a working checkout, not yet by
``make signoff`` on a clean one.

Detailed routing of the columns
-------------------------------

The first detailed route of attempt 2 (run 19) held between 35 and 85
violations. All 78 of its last pass lay in one strip at x = 246.4 um, y = 83
to 112 um, the channel's east mouth at the pin edge of input slice 2. The
global router had flagged the same place::

    Tightest area (246.2, 94.6) (248.5, 96.9) um: 126% of what detailed routing can fill

About 740 buffers stood in that 9 x 26 um mouth, on three kinds of nets: the
544 bus nets, which repair had buffered around the partitions, the capture
read bank select, and the error read word on its way west. Two single changes
did not help: 25 % less M5 and M6 capacity in the strip (105 edges over at
global route) and off-track routing (33 to 41 violations). Three changes
cleared it:

- The bus nets are kept from repair and run straight over the partitions on
  M7, driven by SDFHx4 first-stage flops (with x1 flops their slew reached
  740 ps).
- The error read word's 96 registers stand in the pin channel between error
  slices 0 and 1, and the host read word's at the channel's west end.
- Port nets whose loads are all buffers are kept from later repairs: repair
  on global routes had tied ``rst_smp_n`` straight to the synchronizer's D
  pin, and three scan chains that end on a bus net had lost their port
  buffer.

.. list-table:: Top, column floorplan (``build/b2``)
   :header-rows: 1

   * - Stage
     - clk_smp setup at SS
     - Hold at FF
     - Other
   * - Placement, ideal clocks
     - -97 ps (capture read bank select)
     -
     - 59.9 % over both levels
   * - Clock tree
     - +31.2 ps
     - every mode met
     - clk_acq +133.1 ps
   * - Routed and final
     - +24.6 ps
     - +7.3 ps
     - 0 overflow, 0 router and 0 antenna violations, 60.7 % over both
       levels, die 294.624 x 184.140 um

Insertion at SS with the derates was 157.4 and 158.3 ps at the partition pins,
263.6 to 315.8 ps at partition registers and 255.3 to 309.4 ps at top
registers. The spread of clk_smp arrivals over both levels was 31.7 ps between
late arrivals and 60.5 ps from the earliest early to the latest late arrival
(``b2/final/clocks.rpt``, partitions by their models).

Sign-off of the partition
-------------------------

``signoff run signoff/nlc_branch.toml -j 8 --record`` on the routed partition
gave SIGNOFF PASS after 1,849 s, and wrote its 20 figures to
``runs/signoff.csv``::

    PASS  slack        45 of 45 items passed, 688 s
    PASS  drc          3 of 3 items passed, 1263 s
    PASS  ir           2 of 2 items passed, 1512 s
    PASS  gatesim      24 of 24 items passed, 1708 s
    PASS  mutants      2 of 2 items passed, 1834 s
    SIGNOFF PASS nlc_branch: 26 passed; not applicable: frozen, macros, antenna, rebuilt, levels, goals, faults, record

.. list-table:: Partition figures of run 20
   :header-rows: 1

   * - Figure
     - Value
   * - Setup, worst, SS (func and capture)
     - +20.7 ps
   * - Hold, worst, FF
     - +10.7 ps
   * - Static drop, VDD, from the M7 pins
     - 4.04 mV, 0.64 % (share 1.0 %)
   * - Power at SS, copy 0 in the top's workload
     - 27.6 mW (1.06 mW leakage)
   * - Utilization
     - 68.0 %
   * - Mutants, all and control
     - 26 of 30, 18 of 20
   * - Coverage
     - 9 of 9 items
   * - Clock latency, skew (sign-off's measure)
     - 159.5 ps, 9.7 ps

The equivalence check compared 25,833 points, of which 1,462 in the
adaptation engine rest on 20,000 random cycles rather than a proof, as the
command's note says. The mutant figure stays below release 2.1's 29 of 30.
The survivors are 2, 11, 18 and 24 of the whole pool and 91 and 99 of the
control pool, all in ``nlc_adapt`` (``signoff/nlc_branch/mutants/mutants.csv``).
