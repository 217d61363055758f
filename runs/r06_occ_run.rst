Run 06: occ bench run on the scanned layout netlist
===================================================

Run 05 (folder ``full3``) left one gate item open. The ``occ`` run of the
main bench failed on the layout netlist from all four starts, and passed on
the RTL and the synthesized netlist. The lines below are from
``gatesim/final/run.test=occ.seed1.log`` of that run::

    [344.710 ns] ERROR test mode: ahb_hrdata febfdffb before any clk_shift edge, the fab domain moved on clk_fab
    [346.710 ns] ERROR test mode: ID read on clk_shift gave 00808403 (hreadyout 1 hresp 0)
    [582.010 ns] ERROR capture 0: acq_bus_out moved 2 times, 1 expected for two pulses
    [812.380 ns] ERROR capture 1: 1 smp pulses seen at cor_data, 2 expected
    [1052.970 ns] ERROR during rst_fab_n the slave drives hreadyout 1 hresp 1 hrdata bc92cc22
    [1470.638 ns] run occ done with 8 error(s)

Diagnosis
---------

The run judged port values that only an unscanned netlist defines. It read
the ID register with ``scan_en`` high, counted ``cor_data`` moves during shift,
and counted port moves in captures whose start state had been shifted in. In
the layout netlist every register except the OCC control registers is a scan
flop, so with ``scan_en`` high the fab registers shift chain contents instead
of answering the read, and a reset pin has no effect. A capture then starts
from chain contents, so the acq launch pulse also moved ``acq_bus_out`` and an
smp pulse could move ``cor_data`` to the value it already held. The same
cause left the fab domain unreset on the way back to functional mode. The
design was not at fault, and the RTL was not changed.

Change
------

*Seremban-NLC Interface*, section 9, now gives the chain bits and lengths of
the layout, what the ports show while ``scan_en`` is high (the functional
outputs follow the chains and are not defined, only ``scan_out`` is), what a
capture pulse does with ``scan_en`` low, and the state in which each test-mode
check is made.

The ``occ`` run was rewritten to that section. Test mode is entered and the
fab checks are made with ``scan_en`` low, and the run also checks that no port
moves before the OCCs are armed. A shift with a toggling ``scan_in`` must move
``cor_data`` and ``acq_bus_out`` at 32 edges in a row within 1,000 edges,
which keeps a check on the shift legs. Each of the three rounds has 18 shift
edges, a capture with rst_smp_n and rst_acq_n low, seven captures with
clk_shift stopped that refill both pipelines from inputs that change in every
cycle, and the counted capture. Every pulse of the counted capture moves an
output to a known word, so both acq pulses are now seen at the port. Outputs
may not move while ``scan_en`` is high with clk_shift stopped. The counted
falls keep the phases of run 05, so the figures are unchanged. The resets
before the return to functional mode are taken with ``scan_en`` low.

Results
-------

The results before and after are listed in the table below. Run 05 is folder
``full3``, and the new runs are folders ``occfix_bench``, ``occfix_gatesim``,
``occfix_mutants`` and ``occfix_coverage``.

.. list-table:: occ run before and after
   :header-rows: 1
   :widths: 40 30 30

   * - Item
     - Run 05
     - This run
   * - Bench, 11 runs on the RTL
     - pass
     - pass, 11.6 s of wall time in all
   * - ``occ`` on the synthesized netlist, 3 random starts and all ones
     - pass
     - pass
   * - ``occ`` on the layout netlist, 3 random starts and all ones
     - fail from all four
     - pass
   * - Gate check, all runs on both netlists
     - 21 of 22 items
     - 22 of 22 items
   * - Launch after scan_en falls, smp and acq spacing
     - 7.349 ns, 0.666 ns, 0.8 ns
     - 7.349 ns, 0.666 ns, 0.8 ns
   * - Mutants in ``nlc_occ`` and ``nlc_test_clock_mux`` caught
     - 10, 13, 18, 19, 20, 106, all by ``occ``
     - 10, 13, 18, 19, 20, 106, all by ``occ``
   * - Mutants caught, all and control (main bench alone)
     - 29 of 30 (96.7 %), 18 of 20 (90.0 %)
     - 29 of 30 (96.7 %), 18 of 20 (90.0 %)
   * - Coverage of lines and branches, all benches
     - 99.6 %, 99.2 %
     - 99.6 %, 99.2 %
   * - Coverage of lines and branches, main bench alone
     - 99.4 %, 99.0 %
     - 99.4 %, 99.0 %

The gate check printed::

    PASS  gatesim      22 of 22 items passed, 1391 s
            note: nothing fails under the pending row nlc:gatesim:final/test=occ in signoff 1.6d:
            remove the row if its fault is mended

The 'tool:' row for this item in ``signoff/pending`` is therefore no longer
needed. The ``occ`` run printed the same three figures on both netlists from
every start.

The mutant check drew the same 53 mutants as run 05 and left the same
survivors (3, 94 and 101). For some mutants outside the OCCs another run was
the first to catch them, and mutant 23 now hangs the gaps run where run 05 saw
the ahb run fail, which counts as caught.

Checks seen to fail
-------------------

Outside sign-off, the new run was built against a copy of ``nlc_occ`` with
faults chosen at run time. It failed with a launch four PLL cycles early, a
third pulse, a missing capture pulse, a capture pulse one cycle late, an acq
pair ahead of the smp pair and a closed shift leg, and passed with none. The
mutants of run 05 that the old run caught in the OCCs, the fab clock select
and the fab reset bypass (10, 13, 17, 18, 19, 20 and 106) each failed it.
Mutant 18, a shift gate held closed, is caught only by the shift check above.

Not checked
-----------

The run does not read ``scan_out``, because the RTL ties it to 0. On the
layout netlist the shift check passed from its first edge on chain contents,
so its bound of 1,000 edges, which covers the longest chain, was not reached
there. The bench at ``BRANCHES`` = 2 and 3 passed on the RTL (folders
``occfix_bench_b2`` and ``occfix_bench_b3``), and no netlist at those values
was simulated. The chain contents are checked by the project's scan shift
check, and the OCC outputs of the layout netlist by its OCC netlist check.
